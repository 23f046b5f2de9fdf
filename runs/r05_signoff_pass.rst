r05: whole sign-off run, SIGNOFF PASS
=====================================

After r04 the acknowledges' crossing entries took their built names, and the
bench gained checks for three surviving mutants and full coverage (tests
only: the RTL is that of r04, frozen at 31598b8). The same routed database,
rebuilt by ``make layout`` from commit 31598b8's RTL and flow, was signed off
with ``signoff run signoff/mollymawk.toml -j 8 --record`` at the sources of
commit 70b6210 (23 minutes at 8 cores, 22 of them in the DRC deck), and the
project's own checks (``make layout_checks``) passed on it.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  crossings    17 of 17 items passed, 70 s
    PASS  placement    3 of 3 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  electrical   19 of 19 items passed, 87 s
    PASS  slack        42 of 42 items passed, 89 s
    PASS  corners      12 of 12 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  clocks       22 of 22 items passed, 152 s
    PASS  constrained  19 of 19 items passed, 152 s
    PASS  exceptions   3 of 3 items passed, 153 s
    PASS  sdc          24 of 24 items passed, 154 s
    PASS  macros       11 of 11 items passed, 237 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  gatesim      22 of 22 items passed, 329 s
    PASS  power        5 of 5 items passed, 337 s
    PASS  rtl          7 of 7 items passed, 365 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  lvs          11 of 11 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 501 s
    PASS  drc          3 of 3 items passed, 1387 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mollymawk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the run are in ``runs/signoff.csv``; every later run is held
within 2% of them. The timing and layout figures are those of r04, since the
database is the same: setup +1.261 ns (func, slow), hold +0.065 ns (fast, both
modes), skew over every sink 0.499, 0.412 and 0.080 ns and insertion delay
1.591, 1.441 and 1.267 ns for core, fmt and ring at the slow corner, hold
buffers 4.16% of standard-cell area, static IR drop 0.036%, no DRC marker and
LVS clean.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - checks passed
     - 28
     - 29
   * - crossings items
     - 12 of 17
     - 17 of 17
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 97.2%, 95.6%
     - 100%, 100%

One mutant still survives: the lost reset of ``pending_q`` in the snapshot
request's core side. The core reset is asserted through its synchronizer and
so always spans a clock edge at which the responder's request input is 0,
which clears the bit by itself. A sweep of 1 to 3 cycle core resets across
60 points around the snapshot capture read the same values over the ring with
and without the mutant (a scratch run, not kept in the repository).

What was not checked: the SRAM macros are black boxes in LVS and their fast
view is characterized at -55 C, the drop analysis rests on the assumed chip
straps, and the scan shift and four-state simulations have no delays, so
shift timing rests on the sign-off's timing of the shift mode.

A fresh clone of commit 198eccb then ran ``make signoff`` from an empty build
folder: synthesis to GDS, the whole sign-off and the project's checks in 28
minutes. It gave SIGNOFF PASS with 30 checks passed, the record check among
them (18 of 18 figures within 2% of ``runs/signoff.csv``), the regenerated
feed points equal to the committed ones, and every own check passed.
