r12: release 1.3, the respin of revision B, sign-off from a clean checkout
===========================================================================

Release 1.3 lays revision B's RTL and constraints out anew with clock arrival
planned for hold (the plan's section on clock arrival for hold, run r11 for
the trials). A fresh clone of commit 4cf8b06, with an empty build folder, ran
``make -j3 signoff THREADS=5``, which builds 1.1, revision B and the respin
from the sources to GDS at 8 layout threads and then signs off each and runs
the project's checks on each database, the three side by side. ``make
respin-handoff`` and ``make respin-picture`` followed. 1.1's and revision B's
DEFs have the same sha256 as the builds of the working checkout before the
respin's changes to the shared scripts, and the respin's DEF equals that of
r11's layout 3.

::

    SIGNOFF PASS mollymawk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mollymawk_hold: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_respin: 31 passed; not applicable: rebuilt, levels, faults
    pass: hold-buffer area 9991.9 um2, 44.9% of 22257.2 um2 in build/hold/final/mollymawk.odb (50% at most)
    pass: hold buffers 1.93% of standard-cell area (8% at most)
    pass: func hand-off views read back
    pass: shift hand-off views read back
    pass: spare list read back, 198 rows in 9 clusters, 0 in use

The first attempt, on commit 89ef42a, failed at once: under ``make -j3`` the
stock flow's call with several stage targets ran the fill step before
detailed routing had written its database (``5_2_route.odb does not exist``).
Commit 4cf8b06 gives that call ``-j1``, and the run above followed.

Before and after
----------------

Revision B's figures are this run's (the same layout as r10). Setup, hold,
power and wire length are the sign-off's, hold buffers and clocks the
project's checks.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - respin
   * - setup, func, slow / typical / fast
     - 1.507 / 3.554 / 3.788 ns
     - 1.454 / 3.514 / 3.752 ns
   * - setup, shift, slow / typical / fast
     - 8.650 / 9.193 / 9.496 ns
     - 8.530 / 9.137 / 9.461 ns
   * - hold, func and shift, slow / typical / fast
     - 0.106 / 0.077 / 0.055 ns
     - 0.080 / 0.057 / 0.017 ns
   * - hold buffers, cells and um\ :sup:`2`
     - 1,573, 22,257.2 (4.22%)
     - 851, 9,991.9 (1.93%), 44.9% of revision B's
   * - by class: ports, SRAM pins, scan, crossings, other (cells)
     - 1,193, 358, 18, 0, 4
     - 531, 319, 1, 0, 0
   * - by class, um\ :sup:`2`
     - 17,714.0, 4,360.0, 154.2, 0, 29.0
     - 6,227.0, 3,748.6, 16.3, 0, 0
   * - by domain: core, fmt, ring (cells)
     - 541, 1,028, 4
     - 420, 431, 0
   * - standard-cell area (sign-off)
     - 529,988 um\ :sup:`2`
     - 520,423 um\ :sup:`2`
   * - skew, core / fmt / ring, slow
     - 0.511 / 0.456 / 0.041 ns
     - 0.503 / 0.476 / 0.061 ns
   * - skew, typical
     - 0.326 / 0.285 / 0.023 ns
     - 0.314 / 0.309 / 0.053 ns
   * - skew, fast
     - 0.219 / 0.192 / 0.019 ns
     - 0.216 / 0.215 / 0.053 ns
   * - insertion delay, core / fmt / ring, slow
     - 1.649 / 1.696 / 1.184 ns
     - 1.720 / 1.734 / 1.430 ns
   * - insertion delay, typical
     - 1.047 / 1.089 / 0.755 ns
     - 1.081 / 1.120 / 0.917 ns
   * - insertion delay, fast
     - 0.708 / 0.753 / 0.518 ns
     - 0.724 / 0.778 / 0.627 ns
   * - port registers from the mean, core / fmt / ring, slow
     - 0.052 / 0.098 / 0.028 ns
     - 0.069 / 0.297 / 0.044 ns
   * - the same, typical
     - 0.038 / 0.063 / 0.016 ns
     - 0.044 / 0.190 / 0.036 ns
   * - the same, fast
     - 0.029 / 0.043 / 0.010 ns
     - 0.026 / 0.131 / 0.036 ns
   * - power of the workload
     - 59.12 mW, clock network 4.86
     - 58.82 mW, clock network 4.76
   * - sequential, combinational, macros
     - 13.26, 7.98, 33.03 mW
     - 13.30, 7.72, 33.04 mW
   * - wire length
     - 1,897,074 um
     - 1,861,701 um
   * - DRC, LVS, antennas, router violations
     - 0, passed, 0, 0
     - 0, passed, 0, 0
   * - static drop, worst rail
     - 0.042%
     - 0.039%
   * - scan chains
     - 272 to 275
     - 273 and 274, hops on chains 0 and 9 latched

The port-register figure of ``clk_fmt`` is pass-through stage 1, clocked
ahead on purpose; sign-off's own figure, over its port registers, is
0.295 ns against 0.75 ns. The worst setup path is the canceller to the
kurtosis stage in both (``u_canceller.z_im_3_q[7]`` to
``u_kurtosis.power_1_q[27]``, 0.05 ns less in the respin, from placement and
the tree's spread). The worst SRAM read path at slow, by a timing query on
the project's extraction (not a sign-off figure), is 1.531 ns in revision B
(``u_sqsum_ram``) and 1.673 ns in the respin (``u_acc_ram``). The respin's
worst hold paths are SRAM address pins at the fast corner
(``u_canceller.addr_4_q[8]`` to ``u_weight_ram``, 0.017 ns).

Clock arrival by sink group at each corner, before and after, is in r11
(``make clock-groups`` on the same two layouts).

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - three builds, sources to GDS, side by side
     - about 8 min
   * - sign-off of 1.1, revision B, the respin, side by side at 5 threads
     - DRC 47, 52 and 58 min of them
   * - ``make -j3 signoff`` in all, checks included
     - 61 min
   * - respin hand-off and its read-back
     - 31 s

Not run in this run: 1.1's and revision B's hand-offs, ``make hold-masks``,
``make long-run`` and ``make late-edges`` (their sources and layouts did not
change since r10).
