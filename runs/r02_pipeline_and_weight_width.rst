r02: pipeline stages and the weight width
=========================================

The separator's products and the estimator's bound products moved into
stages of their own, and the same RTL was synthesized and placed with
``WEIGHT_WIDTH`` at 16, 15 and 14 to set the size.

.. list-table::
   :header-rows: 1

   * - ``WEIGHT_WIDTH``
     - synthesized cells
     - placed instances
     - core WNS (ns)
   * - 16
     - 30,078
     - 34,295
     - -0.76
   * - 15
     - 30,037
     - 34,297
     - -0.69
   * - 14
     - 29,706
     - 33,882
     - -0.48

Every width lands above the planned 29,000 placed instances, and 14 comes
nearest, so the RTL takes 14. The weight width moves the count by about 400
instances only, because the canceller's weight products are a small part of
the design next to the estimator's exact products. The remaining misses were
still on the estimator's comparison and on the separator's products, which
synthesis built small because it believed the clock met with a little to
spare.
