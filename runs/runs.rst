Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and at the fast corner for hold, in ns. Area is the standard-cell area
in um2, without fill, decap or macros. A dash means the stage did not reach
that figure. Records of each run are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 22 16 9 9 9 9 9 17

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - ``sizing`` macs1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 458,851
   * - ``sizing`` macs2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 539,186
   * - ``sizing`` macs3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 624,533
   * - ``place_trial_1`` pass 1 (2 units)
     - global placement
     - +0.95
     - 0
     - -
     - 0
     - -
     - 653,859
   * - ``place_trial_1`` pass 2 (2 units)
     - global placement
     - +1.00
     - 0
     - -
     - 0
     - -
     - 654,276
   * - ``place_trial_1`` pass 3 (2 units)
     - global placement
     - +1.07
     - 0
     - -
     - 0
     - -
     - 647,815
   * - ``route_trial_1`` (1 unit)
     - GDS
     - +0.747
     - 0
     - -0.094
     - 0
     - 0
     - 591,211
   * - ``signoff_run_1`` on route trial 1
     - sign-off
     - +0.747
     - 0
     - -0.094
     - 0
     - 0
     - 591,211
   * - ``route_trial_2``, sign-off run 2
     - sign-off
     - +0.688
     - 0
     - +0.023
     - 0
     - 0
     - 600,864
   * - ``route_trial_3`` (slew repair after hold repair)
     - timing and layout sign-off
     - +0.679
     - 0
     - +0.022
     - 0
     - 0
     - -
   * - ``route_trial_4``, rebuilt as trial 6 (30% slew margin)
     - timing and layout sign-off
     - +0.600
     - 0
     - +0.015
     - 0
     - 0
     - 599,911
   * - ``route_trial_5`` (50% slew margin, dropped)
     - timing and layout sign-off
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``route_trial_6`` (clean rebuild of trial 4)
     - timing and layout sign-off
     - +0.600
     - 0
     - +0.015
     - 0
     - 0
     - 599,911
   * - ``route_trial_7`` (fitted wire model, decap, ``scan_en`` timed)
     - timing and layout sign-off
     - +1.054
     - 0
     - +0.002
     - 0
     - 0
     - 603,284
   * - ``eco_flight_dev`` (flight round on a copy of trial 6)
     - timing, layout and frozen sign-off
     - +0.611
     - 0
     - +0.031
     - 0
     - 0
     - -
   * - ``signoff_run_3``, engineering model (two closure rounds on trial 7's base)
     - sign-off, SIGNOFF PASS
     - +1.050
     - 0
     - +0.031
     - 0
     - 0
     - 603,620
   * - ``signoff_run_3``, flight stepping (two ECO rounds on em)
     - sign-off, SIGNOFF PASS
     - +1.098
     - 0
     - +0.032
     - 0
     - 0
     - 603,849
   * - ``signoff_run_4``, engineering model (one ``make signoff`` from empty, commit 1cbd3e5)
     - sign-off, SIGNOFF PASS, every own and hand-off check
     - +1.050
     - 0
     - +0.031
     - 0
     - 0
     - 603,620
   * - ``signoff_run_4``, flight stepping
     - sign-off, SIGNOFF PASS, every own and hand-off check
     - +1.098
     - 0
     - +0.032
     - 0
     - 0
     - 603,849
   * - ``signoff_run_4``, revision 1.1 engineering model (``eco_rev11``, commit d77f51d)
     - sign-off, SIGNOFF PASS
     - +1.049
     - 0
     - +0.031
     - 0
     - 0
     - 604,104
   * - ``signoff_run_4``, revision 1.1 flight stepping (flight ECO on ``em_rev11``)
     - sign-off, SIGNOFF PASS
     - +1.098
     - 0
     - +0.032
     - 0
     - 0
     - 604,333
   * - ``signoff_run_5``, first attempt (commit 85dc6c5)
     - stopped by hand after the first sign-off run, whose log could not be read
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff_run_5``, engineering model (one ``make signoff`` of all four steppings from empty, commit 113ff7a)
     - sign-off, SIGNOFF PASS, every own and hand-off check
     - +1.050
     - 0
     - +0.031
     - 0
     - 0
     - 603,620
   * - ``signoff_run_5``, flight stepping
     - sign-off, SIGNOFF PASS, every own and hand-off check
     - +1.098
     - 0
     - +0.032
     - 0
     - 0
     - 603,849
   * - ``signoff_run_5``, revision 1.1 engineering model
     - sign-off, SIGNOFF PASS, every own and hand-off check
     - +1.049
     - 0
     - +0.031
     - 0
     - 0
     - 604,104
   * - ``signoff_run_5``, revision 1.1 flight stepping
     - sign-off, SIGNOFF PASS, every own and hand-off check
     - +1.098
     - 0
     - +0.032
     - 0
     - 0
     - 604,333
   * - revision 1.2 tree trials (``sg13g2_buf_8``, ``_4``, ``_2`` leaves), estimates
     - clock tree
     - +0.81, +0.34, +0.06
     - 0
     - -0.12, -0.18, -0.19
     - -
     - -
     - 586,706, 586,175, 581,599
   * - revision 1.2 flow, development build
     - global route
     - -0.12
     - -0.12
     - +0.10
     - 0
     - -
     - -
   * - ``em_rev12``, development build, three closure rounds
     - sign-off, SIGNOFF FAIL on clock-pin slew (168 ps against 150 ps at four flip-flops)
     - +0.243
     - 0
     - +0.045
     - 0
     - 0
     - 589,711
   * - ``signoff_run_6`` first attempt, ``em`` and ``flight``
     - sign-off, SIGNOFF PASS (``em`` also ``--release``), databases equal to a rebuild of run 5's commit
     - +1.050, +1.098
     - 0
     - +0.031, +0.032
     - 0
     - 0
     - 603,620, 603,849
   * - ``signoff_run_6`` first attempt, ``em_rev12``, sign-off by hand
     - sign-off, SIGNOFF PASS with ``--record`` (by hand, not ``--release``)
     - +0.312
     - 0
     - +0.047
     - 0
     - 0
     - 588,811
   * - ``signoff_run_6`` first attempt, ``flight_rev12``
     - second flight round stopped on RSZ-0074; made again by hand with the fixed round, sign-off by hand, SIGNOFF PASS with ``--record``
     - +0.312
     - 0
     - +0.033
     - 0
     - 0
     - 589,023
   * - ``signoff_run_6``, all six steppings (one ``make signoff SIGNOFF_FLAGS=--release``, commit 6d5bf5d, base flows kept from the first attempt)
     - sign-off, SIGNOFF PASS with ``--release`` on all six, every own check; every hand-off check after the revision 1.2 SDC fix (second call, 3f945c5); databases equal to the first attempt's
     - +1.050, +1.098, +1.049, +1.098, +0.312, +0.312
     - 0
     - +0.031, +0.032, +0.031, +0.032, +0.047, +0.033
     - 0
     - 0
     - 603,620, 603,849, 604,104, 604,333, 588,811, 589,023
   * - flight rounds on ``em`` with no hold margin in the first (trial)
     - routed ECO, change count and flight SDC checks pass; not signed off
     - +1.097
     - 0
     - +0.000
     - 0
     - -
     - -
   * - ``spare_base_1``, release 1.3 base, tree with no repair margin
     - tree; stopped in routing for the tree trial below
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``spare_base_1``, tree trial with a 0.6 ns repair margin
     - tree (loop +1.195 against +0.548 without the margin)
     - -
     - -
     - +0.133 at ``B_DIN``
     - -
     - -
     - 605,748
   * - ``spare_base_1``, ``em_rev12_spare`` (development build, three closure rounds, commit efebea8)
     - sign-off by hand: setup goal missed (+0.154 against +0.5, pending); ``grid`` failed on 34 supply pins of balance buffers, passed with them joined by hand
     - +0.154
     - 0
     - +0.050
     - 0
     - - (sign-off drc not finished)
     - 613,568 (own final check, fill included)
   * - ``rev12_hold_resets``, ``em_rev12_3`` (run 6's ``em_rev12``) timed with the revision 1.2 constraints
     - sign-off timing only: removal misses at both reset synchronizers, 69 shift-mode hold misses into ``clk_core``
     - +0.077
     - 0
     - -1.604 (removal, slow); -0.261 (shift hold, fast)
     - 0
     - -
     - -
   * - ``rev12_hold_resets``, shift-mode round ``em_rev12_4``, attempts 1 to 3
     - stopped in slew repair after 120 hold buffers (RSZ-0074)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``rev12_hold_resets``, ``em_rev12_4`` (hold repair only)
     - routed, 120 delay cells
     - +19.816 (shift)
     - 0
     - +0.021 (shift)
     - 0
     - 0
     - -
   * - ``rev12_hold_resets``, ``em_rev12`` (reset removal, hold repair only)
     - routed, 6 delay cells
     - +0.093
     - 0
     - +0.047
     - 0
     - 0
     - -
   * - ``rev12_hold_resets``, ``em_rev12`` and ``flight_rev12``, sign-off in the development build
     - sign-off, SIGNOFF PASS with ``--record`` and with ``--release`` on both, own checks and hand-off read-backs pass
     - +0.093, +0.094
     - 0
     - +0.022, +0.002 (shift)
     - 0
     - 0
     - 590,868, 591,081
