r01: first synthesis and placement
==================================

The first synthesis of the whole RTL, with ``WEIGHT_WIDTH`` = 16 and the
100 MHz clock, gave 29,967 cells, 2,859 of them registers, and 1,865,604
um\ :sup:`2` with the macros (about 394,600 um\ :sup:`2` of standard cells).
The flow then sized the core to 2575.68 by 1432.62 um (aspect 1.798) at 51.7%
utilization, swapped 2,851 flip-flops for scan flip-flops (8 reset
synchronizer flops stay plain), stitched 12 chains of 237 and 238 flops with
two lockup latches, and placed 34,050 standard-cell instances.

Placed setup at the slow corner missed by 0.99 ns on ``clk_core``::

    u_kurtosis.u_estimator.flag$_DFF_P_/D    9.21   10.19   -0.99 (VIOLATED)
    u_separator.y_re_3_q[14]$_DFF_P_/D       9.35    9.72   -0.38 (VIOLATED)
    u_separator.y_im_3_q[14]$_DFF_P_/D       9.33    9.59   -0.26 (VIOLATED)

The estimator formed both 16 by 52 bit bound products and the 73-bit
comparison in one stage, and the separator formed the four products of cQ and
the sums in one stage behind the constant memory's read register. Both got a
stage of their own in r02. ``clk_fmt`` and ``clk_ring`` had several
nanoseconds to spare. Synthesis had reported the clock met by 0.05 ns, so the
layout lost about a nanosecond on these paths.
