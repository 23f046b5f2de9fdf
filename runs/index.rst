Runs of Mollymawk-2SB
=====================

One row per run that decided something. Slack is setup at ``slow_1p08V_125C``
with the functional constraints (5% derates, uncertainty), for ``clk_core``
unless stated: with ideal clocks and placement parasitics up to r03, and from
r04 on as the sign-off command measures it on the routed, extracted design
with propagated clocks. Hold is not judged before the clock trees exist.
Overflow is the global placer's density overflow until a run reaches global
routing. Area is standard-cell area as sign-off gives it, without fill and
decap cells. From r07 on it holds the spare cells and their tie cells
(2,727 um\ :sup:`2`), which the instance column counts apart.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - instances
   * - `r01 <r01_first_synthesis.rst>`_ first synthesis, W = 16
     - placement
     - -0.99
     - -2.45
     - not judged
     - 0.0996
     - not run
     - 394,600 (synthesis)
     - 29,967 synthesized, 34,050 placed
   * - `r02 <r02_pipeline_and_weight_width.rst>`_ W = 16
     - placement
     - -0.76
     - -4.17
     - not judged
     - about 0.10
     - not run
     - not recorded
     - 30,078 synthesized, 34,295 placed
   * - r02, W = 15
     - placement
     - -0.69
     - -2.31
     - not judged
     - about 0.10
     - not run
     - not recorded
     - 30,037 synthesized, 34,297 placed
   * - r02, W = 14
     - placement
     - -0.48
     - -4.21
     - not judged
     - about 0.10
     - not run
     - not recorded
     - 29,706 synthesized, 33,882 placed
   * - `r03 <r03_synthesis_margin.rst>`_ W = 14, 1.0 ns margin
     - placement
     - +0.21
     - 0.00
     - not judged
     - 0.0994
     - not run
     - 408,779 (synthesis), 489,097 (placed)
     - 29,863 synthesized, 34,071 placed
   * - r03, same with high synthesis effort
     - placement
     - -0.35
     - not recorded
     - not judged
     - about 0.10
     - not run
     - not recorded
     - 28,926 synthesized, 33,060 placed
   * - `r04 <r04_first_full_signoff.rst>`_ first whole sign-off, commit ba3e33d
     - GDS, sign-off
     - +1.261 (func, slow)
     - 0.00
     - +0.065 (fast, both modes)
     - 0 (global route)
     - 0
     - 524,402 (routed)
     - 29,857 synthesized, 36,659 placed and routed
   * - `r05 <r05_signoff_pass.rst>`_ whole sign-off, SIGNOFF PASS
     - GDS, sign-off
     - +1.261 (func, slow)
     - 0.00
     - +0.065 (fast, both modes)
     - 0 (global route)
     - 0
     - 524,402 (routed)
     - 29,857 synthesized, 36,659 placed and routed
   * - `r06 <r06_release_1_0.rst>`_ release 1.0, clean checkout of 344b90f,
       with the ECO stage and the windows run
     - GDS, ECO (no change), sign-off, hand-off
     - +1.261 (func, slow)
     - 0.00
     - +0.065 (fast, both modes)
     - 0 (global route)
     - 0
     - 524,402 (routed)
     - 29,857 synthesized, 36,659 placed and routed
   * - `r07 <r07_release_1_1_first_attempt.rst>`_ first release run of 1.1,
       clean checkout of 738794c, with decap and spare cells and the setup
       margin
     - GDS, ECO (no change), sign-off failed on the record, clock targets
       stopped on the spares
     - +1.507 (func, slow)
     - 0.00
     - +0.055 (fast, both modes)
     - 0 (global route)
     - 0
     - 529,988 (routed)
     - 29,857 synthesized, 37,087 design cells routed, 198 spare and tie,
       36,117 decap
   * - `r08 <r08_release_1_1.rst>`_ release 1.1, clean checkout of 7a046aa
     - GDS, ECO (no change), sign-off, hand-off
     - +1.507 (func, slow)
     - 0.00
     - +0.055 (fast, both modes)
     - 0 (global route)
     - 0
     - 529,988 (routed)
     - 29,857 synthesized, 37,087 design cells routed, 198 spare and tie,
       36,117 decap
   * - `r09 <r09_revision_b_trials.rst>`_ revision B's ECO on a rebuild of
       1.1: routing trials, first sign-off checks, whole sign-off of the
       revised layout
     - revised GDS, sign-off (SIGNOFF PASS on the last trial)
     - +1.507 (func, slow)
     - 0.00
     - +0.055 (fast, both modes)
     - no global route (incremental routing of 62 nets)
     - 0
     - 529,988 (routed, no cell changed)
     - 29,962 synthesized (revised RTL), 20 spare cells wired in
   * - `r10 <r10_release_1_2.rst>`_ release 1.2, clean checkout of ac0566f,
       1.1 and revision B
     - both GDS, both sign-offs, both hand-offs
     - +1.507 (func, slow)
     - 0.00
     - +0.055 (fast, both modes)
     - no global route (incremental routing of 62 nets)
     - 0
     - 529,988 (routed, no cell changed)
     - 29,962 synthesized (revised RTL), 37,087 design cells, 20 of 144
       spare cells in use
   * - `r11 <r11_respin_trials.rst>`_ respin of revision B, three layouts
     - GDS, whole sign-off of layouts 1 (power goal missed) and 3 (pass)
     - +1.454 (func, slow, layout 3)
     - 0.00
     - +0.017 (slow, both modes, layout 3)
     - no overflow after global routing
     - 0
     - 520,420 (layout 3)
     - 29,962 synthesized (revision B's RTL), 851 hold cells (layout 3)
   * - `r12 <r12_release_1_3.rst>`_ release 1.3, clean checkout of 4cf8b06,
       1.1, revision B and the respin
     - three GDS, three sign-offs, respin hand-off
     - +1.454 (respin, func, slow)
     - 0.00
     - +0.017 (respin, fast, both modes)
     - no overflow after global routing
     - 0
     - 520,423 (respin)
     - 29,962 synthesized (revision B's RTL), 36,397 design cells, 851 hold
       cells
   * - `r13 <r13_release_1_4.rst>`_ release 1.4, clean checkout of 92b93d2,
       1.1, revision B, the respin and revision C
     - four GDS, four sign-offs, late edges and long runs, revision C's
       hand-off, picture and changed layers
     - +1.454 (revision C, func, slow)
     - 0.00
     - +0.017 (revision C, fast, both modes)
     - no overflow after global routing (respin); revision C routes 27 nets
       again with no rule violation
     - 0
     - 520,423 (revision C)
     - 30,057 synthesized (revision C's RTL), 10 spare cells in use, 851
       hold cells
   * - `r14 <r14_release_1_5.rst>`_ release 1.5, clean checkout of 7e34eb5,
       1.1, revision B, the respin and revision C, with the core and fmt
       reset runs
     - four GDS (DEFs equal to r13's), four sign-offs, late edges, long runs
       and four hand-offs
     - +1.454 (revision C, func, slow)
     - 0.00
     - +0.017 (revision C, fast, both modes)
     - as r13
     - 0
     - 520,423 (revision C)
     - as r13
   * - `r15 <r15_release_1_6.rst>`_ release 1.6, clean checkout of 3ea9127,
       1.1, revision B, the respin and revision C, with the bench at any
       clock ratio and revision C's 120 MHz clock cases
     - four GDS (DEFs equal to r14's), four sign-offs, revision C's clock
       cases, late edges and long runs
     - +1.454 (revision C, func, slow)
     - 0.00
     - +0.017 (revision C, fast, both modes)
     - as r14
     - 0
     - 520,423 (revision C)
     - as r14
   * - `r16 <r16_release_1_7.rst>`_ speed grade, first layout: read
       registers at their SRAM pins, timing ECO with 0.03 ns of hold in hand
     - GDS and a whole sign-off (FAIL on hold alone)
     - +0.190 (func, slow)
     - 0.00
     - -0.016 (slow, ``pt_in_data[1]`` into pass-through stage 1)
     - routed, 0 router violations
     - 0
     - 522,290
     - 30,936 synthesized, 760 hold cells by the project's count
   * - `r16 <r16_release_1_7.rst>`_ speed grade, second layout: the hook
       limited to the registers on ``clk_core``
     - routed; timing ECO stopped (an unchanged cell moved)
     - -0.027 (routed, the flow's estimate)
     - not kept
     - not judged
     - routed
     - not judged
     - not kept
     - not kept
   * - `r16 <r16_release_1_7.rst>`_ release 1.7, clean checkout of 1eaa498,
       1.1, revision B, the respin, revision C and the 120 MHz speed grade
       (first layout, timing ECO with 0.08 ns of hold in hand)
     - five GDS (four DEFs equal to r15's), five sign-offs, the clock cases
       of revision C and of the speed grade, the speed grade's hand-off
     - +0.190 (speed grade, func, slow, at 8.333 ns); +1.454 (revision C)
     - 0.00
     - +0.040 (speed grade, slow); +0.017 (revision C, fast)
     - as r15 for revision C; the speed grade routed with 0 router
       violations
     - 0
     - 524,222 (speed grade); 520,423 (revision C)
     - 30,936 synthesized (speed grade), 982 hold cells, none of the spare
       cells in use
   * - `r17 <r17_compact_outline.rst>`_ compact outline, first layout: die
       2320.32 x 1288.98 um, south row split after the constant macro,
       timing ECO with the LEF's via resistance (working build)
     - GDS and a whole sign-off with its record (FAIL on the power goal
       alone, 59.014 mW against 58.82)
     - +1.454 (func, slow)
     - 0.00
     - +0.026 (fast)
     - 0 at global routing (16.98% used, band 23.1%)
     - 0
     - 517,042
     - 30,057 synthesized, 661 hold cells
   * - `r17 <r17_compact_outline.rst>`_ release run of 7c4cfc3, six
       configurations side by side, with a trial sign-off beside it
     - six GDS (five DEFs equal to r16's), then stopped: memory ran out,
       1.1's DRC and the speed grade's sign-off were killed
     - not judged
     - not judged
     - not judged
     - as r16 for the earlier five
     - 1.1: DRC run killed
     - not judged
     - not judged
   * - `r17 <r17_compact_outline.rst>`_ compact outline, second layout:
       clock leaf clusters up to 400 um (working build)
     - GDS, a whole sign-off with its record, and a whole sign-off that
       passed (SIGNOFF PASS)
     - +1.108 (func, slow)
     - 0.00
     - +0.028 (fast)
     - 0 at global routing (band 23.1%)
     - 0
     - 515,204
     - 30,057 synthesized, 663 hold cells, 58.503 mW
   * - `r17 <r17_compact_outline.rst>`_ release run of f99c5ef, six
       configurations side by side (``make -j6``), the machine alone
     - six GDS (five DEFs equal to r16's, the compact outline's equal to
       its second layout's), then stopped: free memory fell to 0.26 GB,
       1.1's DRC and the speed grade's sign-off were killed
     - not judged
     - not judged
     - not judged
     - as r16 for the earlier five
     - 1.1: DRC run killed
     - not judged
     - not judged
   * - `r17 <r17_compact_outline.rst>`_ release 1.8, clean checkout of
       f4fe4aa, six configurations four at a time (``make -j4``), then the
       compact outline's hand-off
     - six GDS (five DEFs equal to r16's, the compact outline's equal to
       its second layout's), six sign-offs (SIGNOFF PASS for revision C,
       the speed grade and the compact outline), the clock cases, the
       compact outline's hand-off
     - +1.108 (compact, func, slow); +1.454 (revision C); +0.190 (speed
       grade)
     - 0.00
     - +0.028 (compact, fast); +0.017 (revision C, fast); +0.040 (speed
       grade, slow)
     - as the second layout's for the compact outline, as r16 for the
       earlier five
     - 0
     - 515,204 (compact)
     - 663 hold cells and 58.503 mW (compact); exit 0 after 14,196 s
   * - `r18 <r18_revision_d.rst>`_ revision D's first layouts (second slot,
       no clock gates), three parts, working build
     - GDS, ``signoff run --only slack,power,goals``
     - +1.640 (revision D); +0.164 (speed grade); +1.624 (compact)
     - 0.00
     - +0.018; +0.028; +0.024
     - 0
     - not run
     - not judged
     - power 59.263, 70.808 and 59.231 mW, over the goals of 58.82, 70.6
       and 58.82 mW
   * - `r18 <r18_revision_d.rst>`_ revision D with gated held values, three
       parts, working build
     - GDS, ``signoff run --only slack,power,goals``
     - +1.483 (revision D); +0.175 (speed grade)
     - 0.00
     - +0.028; +0.069
     - 0
     - not run
     - not judged
     - power 58.383 and 69.258 mW; the sequencer's second spare flip-flop on
       a gated clock (review J6)
   * - `r18 <r18_revision_d.rst>`_ release 1.9's layouts, working build,
       whole sign-off with ``--record``
     - three GDS, three sign-offs (SIGNOFF PASS each), project checks,
       placed checks, clock checks
     - +1.610 (revision D); +0.175 (speed grade); +1.659 (compact)
     - 0.00
     - +0.027; +0.047; +0.029
     - 0 (router); 0 markers (DRC deck)
     - 0
     - 532,998; 538,880; 532,211
     - 795, 1,032 and 714 hold cells; 57.931, 69.237 and 57.946 mW
   * - `r18 <r18_revision_d.rst>`_ release 1.9, clean checkout of 5f1ea04,
       three parts side by side (``make -j3 signoff THREADS=4``), then the
       three hand-offs
     - three GDS (DEFs equal to the working build's), three sign-offs
       (SIGNOFF PASS each, ``lock`` and ``record`` applied), project checks,
       hand-offs
     - +1.610 (revision D); +0.175 (speed grade); +1.659 (compact)
     - 0.00
     - +0.027; +0.047; +0.029
     - 0 (router); 0 markers (DRC deck)
     - 0
     - 532,998; 538,880; 532,211
     - exit 0 after 8,189 s
   * - `r19 <r19_speed_grade_period.rst>`_ speed grade, timing ECO with
       0.12 ns of setup margin, working build, whole sign-off with
       ``--record``
     - GDS, sign-off (SIGNOFF PASS), project checks, placed checks, clock
       checks, hand-off
     - +0.238 (speed grade; +0.168 in the ECO, view's minimum period
       8.166 ns)
     - 0.00
     - +0.047
     - 0 (router); 0 markers (DRC deck)
     - 0
     - 538,886
     - 1,032 hold cells; 69.237 mW
   * - `r19 <r19_speed_grade_period.rst>`_ release 1.10, clean checkout of
       e213e35, three parts side by side (``make -j3 signoff THREADS=4``),
       then the three hand-offs
     - three GDS (DEFs equal to the working builds'), three sign-offs
       (SIGNOFF PASS each, ``lock`` and ``record`` applied), project checks,
       hand-offs
     - +1.610 (revision D); +0.238 (speed grade); +1.659 (compact)
     - 0.00
     - +0.027; +0.047; +0.029
     - 0 (router); 0 markers (DRC deck)
     - 0
     - 532,998; 538,886; 532,211
     - exit 0 after 8,479 s
