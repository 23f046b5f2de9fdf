r09: trials of revision B's ECO on a rebuild of 1.1
==================================================

Revision B wires the weight hold into the finished 1.1 database from spare
cells (``eco/hold_eco.tcl``). The trials ran on a rebuild of 1.1 from main at
8 threads, whose final DEF equals run r08's byte for byte. Each routing trial
takes about 4 s, and the sign-off checks of timing, logic and the frozen
layout about 4 minutes.

Routing
-------

The first trial tore up every net whose pins changed and routed them again.
No cell moved, and the router moved no neighbour: only those nets differed
from 1.1's DEF. But 15 of them now ran on Metal5, among them the canceller's
taps of ``cfg_apply_now``, ``valid_3_q`` and ``tags_3_q[6]``. The canceller's
HOLD was then taken with mu at stage 3 and carried to stage 4 in a second
flip-flop, so it reads only the mu load's select, a local net.

Three ways to keep new wires off Metal5 were tried:

- ``set_routing_layers -signal Metal2-Metal4`` before the incremental route
  made the router route every net with Metal5 wire again: 4,035 nets changed
  and 173 got antenna jumpers. Dropped.
- A net that only gains pins keeps its wires and gets a branch; only a net
  that loses a pin is torn up. That is kept: 43 nets of 1.1 changed and 20
  are new, and Metal5 differs on 6 of them.
- Metal5 blocked in the global router's capacity (adjustment 1.0) still left
  Metal5 on 8 nets, so the detailed router does not keep to it. Dropped.

So the revised layout holds TopMetal1 and every base layer, and Metal5 is
not held (see the plan's ECO section).

Sign-off checks
---------------

The first check of timing, logic and the frozen layout failed three ways::

    FAIL  electrical   11 of 19 items passed, 96 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst
          u_weight_ram.u_macro/B_WEN 0.6276 ns (at most 0.5952)
        fail fanout/func/slow_1p08V_125C: 2 pins over; worst _46061_/Y 9
          (at most 8), rebuffer6714/Y 9 (at most 8)
    FAIL  frozen       8 of 9 items passed, 118 s
        fail listed: 19 frozen.except names that match no change
    figures: period_ns=10 setup_slack_ns=1.5068 hold_slack_ns=0.031995

A ``sg13g2_nor2_1`` drove both enable pins of the weight memory over 190 um,
so the cluster's ``sg13g2_buf_2`` now drives them. The fix had added a ninth
load to the complement of the commit-taken select, to a reset net and to a
scan-enable net. The HOLD in use now loads through a multiplexer cell with
the select itself, the three NAND gates form the next spectrum's HOLD from
the cfg_load decode and its complement, and resets and scan enables are
taken only from nets with room. The spare cells change none of the kept
items, so the frozen table names none. The worst hold, 0.032 ns at the fast
corner, was the HOLD crossing from the ring node's cluster to the
sequencer's, timed as a synchronous path because the trial read 1.1's
constraints. The revised constraints make its capture register a crossing
end. With them every check passed::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  electrical   19 of 19 items passed, 98 s
    PASS  slack        42 of 42 items passed, 99 s
    PASS  frozen       8 of 8 items passed, 106 s
    figures: period_ns=10 setup_slack_ns=1.5068 hold_slack_ns=0.055312
      timed_endpoints=19170 exceptions=19 excepted_endpoints=1030

Project checks and repeatability
--------------------------------

The first ``make hold-checks`` ran 1.1's check rules with the revised folders
given on make's command line. make then took 1.1's layout rules for the
revised database, rebuilt 1.1's layout with revision B's constraints and
copied it over the revised one. The rules now take the revised files as
built (``-o``), and the ECO names 1.1's database and spare list by fixed
paths. The build folder was emptied and rebuilt, and 1.1's DEF again equals
r08's. Then every check passed on the revised database: the scan shift of
all 12 chains (274, 275 and 275 flip-flops in chains 0, 4 and 5), the
four-state simulation, the clock targets in both modes at every corner (core
skew 0.511 ns at the slow corner, as in r08), hold buffers 4.22%, and the
floorplan check with 20 spares listed in use.

Two runs of the ECO script by hand and one by make, all at 8 threads, gave
the same revised DEF byte for byte. ``make hold-masks`` found Metal2 to
Metal5 and Via1 to Via4 changed and the other 25 layers of the GDS the same.

The timing ECO of 1.1 (``flow/eco.tcl``) had reported 563 added cells in one
demonstration and 1 in another. Its decap stage, sourced at the script's top
level, set its own count in the variable that held the list of added cells,
so the report printed the length of one number. The stage now runs in a
scope of its own, as it does as a hook of the flow. With the core clock's
setup uncertainty raised to 1.9 ns to force a repair, two runs at 4 threads
on one database then gave the same table and the same database: 155 cells
added, 90 resized, 501 nets routed again, and setup at the slow corner from
-0.215 to -0.045 ns (9 misses left, as the demonstration meant). One run at 2
threads gave the same. The layout is as before the fix, since only the
report was wrong.
