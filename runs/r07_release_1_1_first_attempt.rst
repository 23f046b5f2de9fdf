r07: first release run of 1.1, failed on the record and the clock targets
=========================================================================

Release 1.1 adds decap and spare cells to the layout, a late-edge hook to
the synchronizers' simulation, and a setup repair margin of 1.2 ns. A fresh
clone of commit 738794c with an empty build folder ran ``make signoff`` at 8
threads. Synthesis to GDS took about 2 minutes, and the whole run 48 minutes,
46 of them in the DRC deck. Every check that judges the design passed, but
the sign-off failed on its record, and the project's clock-target check
stopped in shift mode::

    PASS  drc          3 of 3 items passed, 2755 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 1.5071, recorded as 1.2609 (within 0.2)
    SIGNOFF FAIL mollymawk (not signed off): 29 passed; failed: record
    Error: clock_targets.tcl, 320 Clock targets: the scan input of
      spare_chan_input_sdfrbpq_1_0 comes from spare_chan_input_tielo_0

The record failed because the setup repair margin raised the slow-corner
setup slack from 1.261 ns (r06) to 1.507 ns, more than 2% of the period above
the recorded figure. The layout is right, and the recorded figures are
stale. They were renewed from this layout with ``signoff run --only
slack,placement,routing,power --record`` (setup, hold, cell area, wire length
and power), and the file was committed.

The clock-target check looks for every scan flip-flop whose scan input comes
from another tree, and stopped with an error on the first spare flip-flop,
whose scan input is on a tie cell. The check now passes over the spare
flip-flops, which are on no chain. Run on this layout, it then met every
target in both modes at the three corners. Because the check stopped, make
did not reach the hold-buffer and floorplan checks in this run. Both passed
when run by hand on the same database afterwards (hold buffers 4.22%, decap
1,230 pF in 68 of 68 bins with free sites).

``make handoff`` (35 s), ``make late-edges`` and ``make long-run`` passed
on this clone. Since no source of the layout changed, the release run r08
builds the same layout.
