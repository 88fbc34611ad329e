=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported faults that could be shown. A second reading of
the plan added six cases later. Every case below was checked against the plan
and the plan was changed where it failed. No requirement was eased.

The last column names the test or run that covers each row. Where it says
"not yet", that test or run does not exist at the time of writing and the
case stands in the known issues of the README.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - derate-outside-stock-repair
     - A 5% derate that only the tool and sign-off apply reads a stock WNS
       of -0.07T as about -0.12T, and turns fast-corner hold slacks under
       about 5 ps into misses that the stock flow never saw.
     - serious
     - The derate is written in every mode's SDC, so the stock flow, the
       tool and sign-off time alike. The period is chosen on the derated
       figure.
     - the start's sign-off record (runs/core-start)
   * - setup-spends-bar1-area
     - Setup spends 2.5% of area first, and commit 1 leaves 30 hold and 4
       slew misses as ``area_budget``. A large batch overshoots 3%.
     - serious
     - The hold, slew and capacitance bill and the drift reserve are reserved
       before setup spends, and every batch is capped at what is left.
     - ``test_setup_cannot_spend_the_reserve``, ``test_batch_is_capped_at_the_area_left``,
       ``test_past_the_budget_only_moves_without_area_pass`` (unit tests)
   * - reasons-that-prove-nothing
     - ``area_budget``, ``reroute_drift`` and a radius-bound ``no_site`` only
       show where the tool stopped.
     - serious
     - Only ``protected``, ``constraint``, a radius-free ``no_site`` and
       ``no_setup_room`` excuse a bar-1 violation, each with its proof.
     - ``test_report.py``, one case per reason (unit tests)
   * - wns-floor-not-tracked
     - Twelve side-branch upsizes each cost mode B's unfixable worst path
       0.8 ps and each passes a per-batch tolerance of 2 ps, so mode B's WNS
       goes from -30 to -39.6 ps.
     - serious
     - Each scene's start WNS is a floor. Candidates near it are refused and
       losses count against the start.
     - ``test_floor_losses_count_cumulatively``,
       ``test_a_broken_floor_undoes_only_an_edit_on_a_path_below_it`` (unit
       tests); the judged runs of both blocks, two modes each, end with
       worst slack above the start's in both modes (runs/eco-core-small,
       runs/eco-core)
   * - arrival-weights-on-exceptions
     - A two-cycle multiply and a single-cycle bypass meet at a mux. The
       multiply sets the arrival, so an arrival-based sweep gives the
       failing bypass no weight.
     - serious
     - Fan-in shares follow each fan-in pin's slack under the exceptions,
       never arrival.
     - ``test_failing_bypass_gets_the_weight_and_late_multicycle_none``,
       ``test_false_path_gets_no_share`` (unit tests)
   * - batch-double-spends-room
     - Two hold cells at levels 4 and 9 of a +30 ps path each qualify alone
       (22 + 5 < 30) and together leave -14 ps.
     - serious
     - A per-scene room ledger is charged by every accepted candidate of a
       batch, and only the rest is booked as estimate error.
     - ``test_two_hold_cells_cannot_spend_the_same_setup_room`` (unit test)
   * - last-commit-drift
     - Commit 3 reroutes 400 unedited nets, six hold slacks go to -1 ps, no
       commit is left and the worse result is written.
     - serious
     - Every commit's rechecked result is kept and the best is written.
       Further commits are made while the last created a bar-1 miss, up to
       four.
     - the reduced core's run 7 (runs/eco-core-small): commit 1's reroute
       left three hold misses, commit 2 repaired them and was written
   * - clock-nets-rerouted
     - A hold buffer beside a leaf clock net gets that net rerouted, latency
       moves by 0.5 to 2 ps, and the loop never settles.
     - serious
     - Clock and dont-touch nets are held while routing and their geometry is
       compared afterwards. Any change fails the run, and ``check`` refuses
       a database where they cannot be held.
     - every commit of the reduced and full core runs, which compare the held
       nets with the input (runs/eco-core-small, runs/eco-core);
       ``test_a_held_net_that_lost_its_wire_is_reported`` and
       ``test_a_routing_session_gives_every_held_net_its_wires_and_pins_back``
       (tests on the reduced start, ``make input-checks``);
       ``test_no_other_net_changes_its_wire`` (six nets of the reduced start
       routed with every other wire held, ``make input-checks``) and
       ``test_a_held_net_changed_by_the_router_takes_no_wire_into_the_session``
       (unit test)
   * - reference-reroutes-nothing
     - An empty change list reroutes nothing, so bar 4's reference moves no
       net while the run reroutes hundreds.
     - serious
     - The reference destroys and reroutes, on the unedited start, the nets
       that the run rerouted (``replay --reroute-only``).
     - the reduced core's reference runs (runs/eco-core-small) and the full
       core's drift reference, which rerouted 2,820 nets (specification,
       Drift measurement)
   * - register-clone-on-clock
     - Cloning a register with 64 loads puts a new pin on a protected clock
       net and adds a register that equivalence cannot pair.
     - serious
     - Only combinational drivers are cloned. A register's load is split by
       a buffer or by cloning its first gate.
     - ``test_setup_never_clones_a_register``, ``test_electrical_never_clones_a_register``,
       ``test_setup_splits_a_register_load_by_a_buffer_instead`` (unit tests)
   * - sram-hold-bill
     - 888 SRAM input pins needing about 50 ps of hold would cost about
       390 um2 of delay cells against about 112 um2 of budget.
     - serious
     - The hold bill is derived from the start's report and reserved first.
       The stock flow's hold repair covers the macro pins. A bill beyond the
       budget is listed with its arithmetic.
     - the specification's Budgets section, from both starts' figures
   * - unmeasured-drift-margin
     - About 1,000 endpoints at the margin, each drifting 2 ps, need about
       6 ps of margin, which costs area and was never measured.
     - serious
     - Margins come from the tail of the per-endpoint drift between the start
       and its reroute-only reference, measured before tuning.
     - the drift measurement on both frozen starts (specification, Drift
       measurement)
   * - runtime-one-and-a-half-commits
     - About 22 minutes per commit buys one and a half commits in the
       one-hour aim, and three commits take about 97 minutes.
     - moderate
     - The aim is about 60 to 70 minutes for two commits, and a miss is
       listed.
     - the reduced core's time table (runs/eco-core-small); the full core's
       run record (runs/eco-core)
   * - ci-over-an-hour
     - A 4,000-cell flow, repair, reference and three judgements take about
       21 minutes, and serial fault copies bring CI to about 64.
     - moderate
     - The reduced block has 2,000 to 3,000 cells, fault copies run in
       parallel, and the constraint fault is planted in a file that the tool
       or the judge reads.
     - the CI trial on the CI block ``core_ci`` (3,166 cells, two SRAMs)
       beside the IHP CI block: 62 minutes, over the aim (runs/core-ci-start,
       CI trial at 650 ps; README, known issues)
   * - tns-compared-with-wns
     - The judge required the script's total negative slack to equal
       sign-off's worst slack, which fails whenever two endpoints fail.
     - minor
     - The script's worst slack is compared with sign-off's, and the total is
       taken from the script.
     - ``tests/judge``, a worst-slack mismatch over 1 ps fails the judge
   * - split-hold-delay
     - A hold fix needs 30 ps at the slow corner with a 3 ps margin. Pins P
       and Q each have 20 ps of setup room, so each alone fails, and the
       violation would be excused as ``no_setup_room``. 15 ps at each fixes
       it. ``no_site`` has the same fault when a gap opens by moving one
       unlocked neighbour.
     - serious
     - Splits over several points are tried, the blocking setup paths are
       offered to the setup pass and neighbours are unlocked before either
       excuse is granted. Otherwise the reason is ``no_candidate``.
     - ``test_split_over_two_points_fixes_what_no_single_point_can``,
       ``test_split_is_refused_when_one_path_runs_through_both_points``,
       ``test_the_setup_pass_frees_room_and_the_hold_fix_then_passes``,
       ``test_no_setup_room_stands_with_its_proof_when_the_setup_pass_finds_nothing``,
       ``test_a_no_setup_room_that_was_never_offered_excuses_nothing``,
       ``test_a_shifted_neighbour_gives_a_site``,
       ``test_no_site_stands_when_no_neighbour_can_move``,
       ``test_no_neighbour_moves_past_the_displacement_bound``,
       ``test_no_site_without_a_neighbour_search_excuses_nothing``,
       ``test_cells_pushed_in_a_train_all_move`` (unit tests);
       ``make hold-resorts`` on two cases cut from the reduced start. In the
       first, the setup search finds no move for any hold miss of the start,
       all of which sit on the bus bridge, and ``no_setup_room`` stands with
       the offer in its proof. A fix that
       passes once the setup pass has made room is shown by the unit test
       alone. In the second, a miss 3.8 um from a RAM gets its site from
       three moved neighbours, and the moves are placed and replayed but not
       routed.
   * - rvt-cannot-slow-down
     - The last commit may use only Vt swaps, but an all-RVT start has no
       slower flavour, so hold drift of -3 ps on an unedited RVT path cannot
       be mended and ends as ``reroute_drift``.
     - serious
     - The last commit inserts a delay cell where no swap clears the
       violation, routing only the nets it touches.
     - ``test_the_last_commit_keeps_delay_cells_for_hold_where_rvt_has_no_slower_flavour``,
       ``test_the_last_commit_offers_the_setup_pass_vt_swaps_only``,
       ``test_the_last_commit_keeps_the_route_with_every_other_wire_held`` and
       ``test_a_held_route_that_cannot_stand_falls_back_to_the_ordinary_route``
       (unit tests); a run of the reduced core with ``max_commits = 2``,
       whose last commit inserted one delay cell and routed its two nets with
       every other wire held in 12 s, with no marker and no fallback
       (build/phys-small-3 at ``149a47c``)
   * - baseline-without-vt-swap
     - The plan gave the stock flow RVT only and the tool all three flavours,
       so the baseline lacked the stock Vt swapping that the requirements
       count as a repair step.
     - serious
     - The stock flow gets RVT, LVT and SLVT with its Vt swapping on, and
       the period is chosen on that start, which stays mostly RVT.
     - the core's flow configuration and start record (runs/core-start)
   * - fractional-hold-reserve
     - 400 endpoints that each need 20 ps were reserved as 80 units of a
       200 ps cell's area, where whole cells cost 400.
     - serious
     - The reserve counts whole cells, the smallest one covering each miss
       plus margin, and sharing only where a shared point was found.
     - ``test_area_reserve_counts_whole_cells``,
       ``test_area_reserve_counts_a_shared_point_once`` (unit tests)
   * - replay-without-recheck
     - A replay routes once where the run routed twice, so an unedited net can
       move from +2 to -2 ps while the run's report says zero.
     - serious
     - Replay extracts, times every scene, writes its own report and fails on
       a violation that the run's report does not list.
     - the replay of the reduced core's run 9, which stopped before its
       recheck because four cells were legalized elsewhere than the list
       says (README, known issues)
   * - dirty-commit-chosen
     - Commit 2 is equal to commit 1 on bar 1 and floors and better on TNS,
       but has a new spacing or antenna fault, and is written.
     - serious
     - Routing, antenna and connectivity faults are counted in every commit,
       and a result with a new one ranks below every clean result.
     - ``test_commit_choice.py`` (unit tests of the ranking)

Timer sessions
==============

The plan timed every mode at every corner in one OpenSTA session. On the
reduced core that session read the ``func`` mode's slow-corner hold worst
slack as -194 ps, where sign-off, which loads one corner at a time, reads
-44.5 ps, because OpenSTA gives generated and forwarded clocks latencies that
mix the corners. The tool now times the first corner beside the database and
every further corner in a child session that mirrors each edit. The change
was reviewed in the same way before it was run, and each case below was fixed.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - corners-in-one-session
     - Two corners in one timer session give the divided bus clock and the
       forwarded clock mixed latencies, so hold misses that sign-off does not
       see are repaired and real ones are missed.
     - serious
     - One timer session per corner, each with every mode.
     - the reduced core's recheck against sign-off (runs/eco-core-small)
   * - facade-drops-design-view
     - The facade inherited the design view's abstract methods, so the
       estimator's questions about nets and masters raised instead of
       reaching the main session, and every candidate search stopped.
     - serious
     - The facade answers every design view question from the main session.
     - ``test_the_facade_answers_every_design_view_question_from_the_main_session``
       (unit test)
   * - child-keeps-old-wires
     - After a commit the child session still held the input's wires, so
       per-micrometre resistance and capacitance of rerouted and new nets at
       the fast corner came from stale lengths.
     - moderate
     - Each child starts afresh on the commit's database and SPEF, and its
       netlist digest must equal the main session's.
     - the reduced core's repair run (runs/eco-core-small)
   * - lost-timer-taken-for-stale-edit
     - A child that stopped during an edit was counted as a stale candidate,
       and the next edit left the netlists apart.
     - moderate
     - A lost child is an error of its own that ends the run, with the end
       of its log in the message.
     - ``test_a_child_lost_in_mid_run_stops_every_later_call``,
       ``test_the_log_named_by_a_lost_child_outlives_close`` (unit tests with
       a stand-in child; the second found the log deleted on close after a
       loss outside an edit, since fixed)
   * - silent-child-start
     - A child that died at start was waited for two minutes, and its log
       was deleted before anyone read it.
     - moderate
     - The start is polled each second, and the logs are kept after a
       failure.
     - ``test_a_child_that_cannot_start_stops_the_run_with_its_log``,
       ``test_a_child_that_cannot_restart_after_a_commit_stops_the_run``
       (unit tests with a stand-in child)
   * - hung-child
     - A child that stays alive but never answers held the run forever,
       and closing the run waited for it too.
     - moderate
     - An answer is awaited in one-second polls that watch the child. A
       child that has died, or that gives no answer within an hour, is
       stopped and ends the run with its log.
     - ``test_a_child_that_hangs_is_stopped_after_the_answer_timeout`` (unit
       test with a stand-in child)
   * - replay-figures-from-two-designs
     - A replay that failed midway took its figures from two sessions that
       held different designs.
     - minor
     - A replay that succeeds is timed in fresh sessions on what it wrote.
       A failed replay reports the failure, and its figures stay those of
       the sessions it had.
     - the replay of run 11 of the reduced core (runs/eco-core-small) and
       CI's ``make eco-replay``, both timed afresh on what they wrote; a
       replay that fails midway has no test yet

Netlist drop
============

The drop takes the core through the same flow and the same tool
configuration with a reworked ``core_cache``, whose refill is
critical-word-first with early restart (Core test block, section Netlist
drop). Building it brought the cases below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - drop-builds-core-cache
     - The drop's RTL list is the core's with ``rtl/core_cache.sv``
       replaced. A renamed cache file leaves the list equal to the core's,
       and the drop builds and is judged on the core's own cache under the
       drop's name.
     - serious
     - The drop's stamp waits on a check that its list holds the drop's
       file, and sign-off's design file for the drop names that file, so
       ``rtl`` compares the layout with the drop's RTL.
     - ``make core-drop-rtl-check``, seen failing on a list without the
       drop's file; ``rtl`` and ``equiv`` in the drop's start record
       (runs/core-drop-start)
   * - restart-on-redirected-fetch
     - Early restart that serves the first word of the refill to whatever
       read is waiting hands a fetch redirected by a branch during the refill
       the word of the old address.
     - serious
     - A read is served from the bus only when its current word address
       equals the word on the bus.
     - the drop's smoke test, which a copy serving every waiting read failed
       (runs/core-drop-start)
   * - wrapped-refill-ends-early
     - A refill that starts at the missed word but still ends on word
       ``LINE_WORDS - 1`` marks the line valid with words missing, and a
       later read hits stale data.
     - serious
     - The refill keeps its first word and ends on the word before it.
     - the drop's smoke test, which copies ending at word ``LINE_WORDS - 1``
       or starting at word 0 failed (runs/core-drop-start)
   * - restart-never-taken
     - The smoke test checks results, not cycles, so a drop whose early
       restart never fires passes it as well as one that works.
     - moderate
     - The restarts were counted once in the smoke test with a probe in a
       copy of the drop. The bench has no figure for them.
     - the probe's counts in runs/core-drop-start; no standing test
   * - drop-start-outside-window
     - The restart puts the bridge's done and a word-address compare into
       ``ready``, which drives ``mem_stall`` and the data cache's
       next-address mux on the start's failing paths. At the core's period
       the drop's start may leave the 5 to 10% window.
     - moderate
     - None in the flow, since the drop keeps the core's settings and
       period. The window is checked and recorded as it stands.
     - the drop's start record (runs/core-drop-start), whose worst slack
       is -61.2 ps in ``alt`` (5.6% of the period) and -46.2 ps in ``func``
       (4.2%)
   * - drop-margins-unmeasured
     - The drop's margins are the core's, from the core's drift
       measurement. The drop is placed and routed afresh, and a hold loss
       over 15.1 ps after its reroute would leave a miss.
     - moderate
     - None, since the tool runs on the drop with no change of
       configuration. A miss that this causes is reported as
       ``reroute_drift`` and stays open under bar 1.
     - not yet (the tool's judged run on the drop)

Setup moves for deep paths
==========================

The full core's remaining setup misses run through 37 to 39 SLVT stages, and
their capturing registers are RVT (runs/eco-core, section Remaining setup in
alt). The plan added two setup moves, a Vt swap of registers and joint sizing
of two consecutive cells, and was read before any code by a reviewer who had
no part in it. Each case below was fixed.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - capture-swap-never-estimated
     - ``pc_q[63]`` (DFFHQx4 RVT) has a slow-corner setup time of 14.78 ps
       at 20 ps slews and 8.11 ps as SLVT, but the arc into its data pin is
       a net arc, which the search never visits, and the estimate gave
       changes at the clock and output pins only.
     - serious
     - The registers that capture failing endpoints are offered faster
       flavours at their data pins. The estimate reads the setup and hold
       checks of the old and new masters at the data and clock slews and
       adds the driver's slowdown from the larger data pin.
     - ``test_a_faster_capturing_register_gains_its_setup_time_at_its_data_pin``,
       ``test_the_setup_search_offers_the_capturing_register_a_faster_flavour``
       (unit tests)
   * - register-swap-moves-failing-clock-slew
     - Sign-off's clock slew at the typical corner already fails at 92.62 ps
       on one leaf, and bar 4 compares it with the reference's at its printed
       precision. An RVT to SLVT swap adds 0.03 fF to a clock pin of that
       leaf and moves the figure.
     - serious
     - A register keeps its flavour where any clock pin on its clock net
       reaches 85% of the worst clock-pin slew at the slow corner.
     - ``test_a_register_on_the_clock_net_with_the_worst_slew_keeps_its_flavour``
       (unit test); sign-off's typical corner is not timed by the tool
       (README, known issues)
   * - divider-admitted-as-register
     - The bus clock divider ``u_bus_div`` has only its clock pin protected,
       since the bus clock is defined after it, and an SLVT swap would move
       every bus-clock register by 35 ps at the slow corner.
     - minor
     - A register that drives any cell with a protected pin keeps its
       flavour, as does one with any protected pin other than a clock input.
     - ``test_a_register_that_drives_a_clock_cell_keeps_its_flavour``,
       ``test_a_register_with_a_protected_data_pin_keeps_its_flavour`` (unit
       tests)
   * - swap-back-credits-clock-to-q-at-capture
     - A hold miss at a swapped capturing register was credited with the
       15.18 ps that the swap back adds to its clock-to-output, while the
       endpoint gains only the 3.27 ps change of its hold time.
     - moderate
     - A swap back is credited only with the predicted hold change at the
       path's own pin of that cell.
     - ``test_a_swap_back_between_flavours_is_a_vt_swap_credited_at_the_paths_pin``,
       ``test_a_swap_back_that_falls_short_at_the_paths_pin_is_not_offered``
       (unit tests)
   * - swap-back-of-resized-member-reroutes
     - A setup resize enters the list of cells sped up, and its swap back
       was labelled a Vt swap, so the last commit kept it and rerouted its
       nets.
     - minor
     - A swap back between masters that differ in more than Vt is a resize,
       which a drift commit does not make.
     - ``test_a_swap_back_between_sizes_is_a_resize`` (unit test)
   * - pair-gain-skips-upstream-driver
     - P (AND3x1 SLVT) drives D, which grows from AND2x2 to AND2x6 and takes
       0.54 fF more at its A pin, and D drives X, which grows from AND3x1 to
       AND3x4. Timed at D's present input slew the pair gains 2.21 ps and
       beats X alone by 0.81 ps, but P slows by 2.55 ps and its slew grows by
       5 ps, so the path loses 1.78 ps.
     - serious
     - The pair is timed as the chain P -> D' -> X' at each corner. P's
       delay change counts in the gain and D' is timed at P's new slew.
     - ``test_a_pair_that_slows_the_upstream_driver_is_not_predicted_to_gain``
       (unit test on this triple, which gives the 1.78 ps loss)
   * - shared-driver-loss-unseen
     - D (AND3x1 to AND3x2) also drives X2 on a second path. The pair gains
       5.07 ps on the first, but X's larger pin slows D by 1.95 ps towards
       X2, where only D's faster slew was counted. A second path at +1 ps
       ends at -0.95 ps, and no ledger sees it.
     - moderate
     - D's change at its new load and slew, with the slew term, is recorded
       at every other load of D's net, where the gain, the room ledger and
       the check after the batch see it.
     - ``test_the_loss_on_the_other_load_of_the_driver_is_recorded_and_refused``
       (unit test)
   * - pair-room-checked-per-member
     - Both halves of a pair lose 2.5 ps of fast hold at ``ff/D``, which has
       19 ps against a 15.1 ps margin. Checked one at a time against the
       uncharged ledger, both pass and leave 14 ps.
     - moderate
     - The halves are tried on a copy of the ledger, the second against the
       room that the first leaves, and both are charged.
     - ``test_the_halves_of_a_pair_cannot_spend_the_same_hold_room``,
       ``test_an_accepted_pair_charges_both_halves`` (unit tests)
   * - pair-split-by-single-edit-paths
     - As two candidates, a pair could lose one half alone to legalization,
       to an undone single with the same master, to the last commit's
       filter or as a stale edit. D alone then costs its path 4.35 ps.
     - moderate
     - A pair is one candidate. The session makes it as two master changes
       at consecutive indices and the change list writes two ordinary lines.
       Filtering, stale edits, undo, refund and unplaced cells act on the
       pair whole, and its identity is its own, so an undone pair bars
       neither single.
     - ``test_a_pair_and_its_singles_bar_each_other_only_by_their_own_identity``,
       ``test_the_last_commit_takes_a_pair_only_when_both_halves_are_vt_swaps``,
       ``test_a_pair_whose_second_half_no_longer_applies_leaves_nothing_made``,
       ``test_a_pair_with_an_unplaced_cell_is_dropped_whole``,
       ``test_a_pair_is_written_as_two_lines_of_one_commit_and_read_back_as_two_edits``,
       ``test_a_replayed_pair_gives_the_runs_masters_and_the_same_cells_to_place``
       (unit tests); no replay of a run with pairs yet
   * - pair-search-bound-circular
     - Searching pairs only where they could beat the singles needs their
       gain first, so every heavy arc is searched. That is up to 8,000 pair
       estimates per setup search, each asking the timer once per pin and
       corner around D.
     - minor
     - Pairs are searched at the 200 heaviest arcs whose best single at the
       sink gains under a quarter of the arc's worth, with two masters per
       cell, and D's neighbourhood is read in one call per corner.
     - ``test_no_pair_is_searched_where_a_single_gains_enough_or_past_the_cap``,
       ``test_the_pair_search_asks_for_the_drivers_neighbourhood_in_one_call``
       (unit tests); the search time on the full core is not measured

L2 slice flow
=============

Taking the L2 slice through the stock flow of IHP SG13G2 brought the cases
below. Each was found before or during the runs of its start record, and the
flow was changed before the start's run.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - l2-sram-read-sets-period
     - At the slow corner the 4096x16 data SRAM's clock-to-output is
       8.89 ns, 9.3 ns with the derate. Read in one cycle, its path into a
       register sets the period, and the start's failing endpoints are macro
       paths that neither the flow's repair nor the tool can shorten.
     - serious
     - The data SRAMs are read over two cycles and idle in the second, which
       an assertion and the testbench's SRAM model hold, and the constraints
       give those paths two cycles. Logic paths set the period.
     - the start's worst setup path, from ``u_ctrl.l_set_q`` to
       ``u_ctrl.ev_refill_tag_q`` (runs/l2-start); the smoke test's data
       SRAM model, which fails an access in the idle cycle
   * - l2-gray-bit-merged
     - Synthesis keeps one flip-flop for the top bit of the refill FIFO's
       Gray read pointer and of its binary count
       (``u_rsp_fifo.rd_bin_q[3]``). A bound written from the Gray register
       misses that bit, whose crossing is then timed as a synchronous path
       with a hold check.
     - serious
     - Pointer and link crossings are bounded from the other domain's clock
       to the synchronizers' first flip-flops, and sign-off's crossing list
       names the merged flip-flop.
     - sign-off's ``crossings`` and ``constrained`` checks of the start,
       and a trial of ``crossings`` that listed the bit as unlisted before
       the fix (runs/l2-start)
   * - l2-sram-grid-unreached
     - The stock grid has straps on Metal1, TopMetal1 and TopMetal2 only and
       never reaches the SRAMs' supply pins, which run upright on Metal4.
     - serious
     - A macro grid puts Metal5 straps across each SRAM, joined to its
       Metal4 pins and to the TopMetal1 straps above.
     - sign-off's ``grid`` and ``macros`` checks of the start
       (runs/l2-start)
   * - l2-sram-liberty-unit
     - The platform's copies of the SRAM Liberty give the read data's
       capacitance limit as 6.4e-14 in a library whose unit is pF, so every
       read data net reads as a violation to the flow's repair.
     - moderate
     - The flow reads the PDK's own copies, which give 0.064 pF. Sign-off
       corrects the platform's copy itself.
     - sign-off's ``electrical`` check of the start, which still finds one
       data SRAM read data pin at 81 fF that the flow's repair left
       (runs/l2-start)
   * - l2-ports-among-srams
     - Ports placed by default also land on the top and bottom edges, where
       the SRAM rows leave only 70 um channels, and a stub with the block's
       SRAMs overflowed global routing there.
     - moderate
     - The ports stand on the left (core side) and right (memory side)
       edges, between the macros that touch those edges.
     - the global route of the first 11.6 ns run, which ended with no
       overflow (runs/l2-start)
   * - l2-repair-outlasts-session
     - At 11.0 ns, inside the 5 to 10% window, the repair after the clock
       tree stalls at -0.64 ns on thousands of valid, dirty and MSHR
       endpoints behind one shared cone. It had not ended after 1,370 passes
       and 75 minutes, so the flow does not finish in a working session.
     - moderate
     - None in the flow, which keeps its repair whole. The start is at
       11.6 ns, where the flow's repair ends, and sign-off reads it at
       -0.878 ns (7.6%), inside the window.
     - the period table of runs/l2-start
   * - l2-workload-off-period
     - The bench's default run lets both clocks drift (5.135 and 4.228 ns at
       ``+seed=1``), so sign-off cannot read power at the 11.6 ns period and
       fails ``power`` and ``ir`` on the start.
     - minor
     - ``signoff/l2.toml`` reads power from the run ``seed=1
       +fixed_clocks``, which holds both clocks at the period. The start's
       design and flow are unchanged.
     - the judgement of runs/l2-start (63.2 mW, both checks passed)

Drift commits and wire scaling
==============================

Three later changes were read by a reviewer who had no part in them: the
scaling of an edited net's wire by its own routing, drift commits after the
first, and the repair round that falls back from a held route. Rows whose
fix column says "none" stand in the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - swap-back-resize-blocks-drift-hold
     - Commit 1 upsized ``u1``. In a drift commit the hold search took its
       swap back, a resize, charged 20 ps of setup room for it, and the
       drift filter then dropped it, so one miss on its net ended
       ``no_candidate`` and another ``no_setup_room``.
     - serious
     - A drift commit offers the hold search only swap backs between
       flavours of one size.
     - ``test_a_drift_commit_offers_the_hold_search_only_swap_backs_between_flavours``
       (unit test)
   * - drift-commit-cannot-mend-electrical
     - A reroute loads a BUFx2 net to 95 fF against 92.16 fF in every
       flavour, and a drift commit kept Vt swaps only.
     - serious
     - Slew and capacitance misses may take a larger driver or a buffer in
       a drift commit, routed with every other wire held.
     - ``test_a_drift_commit_leaves_setup_to_vt_swaps_and_mends_electrical_misses_with_drivers_and_buffers``
       (unit test)
   * - vt-only-offer-excuses-hold
     - A hold miss made by commit 1's reroute lacks 8 to 11 ps of setup
       room on SLVT cells, and the drift commit's offer, Vt swaps only,
       found nothing, so ``no_setup_room`` excused it.
     - serious
     - In a drift commit ``no_setup_room`` becomes ``no_candidate``, which
       excuses nothing, with the reason in its proof.
     - ``test_a_drift_commit_excuses_no_hold_miss_for_want_of_setup_room``
       (unit test)
   * - held-round-key-collision
     - A held round made a marker of the same rule and nets as an old one
       20 um away and counted as known.
     - moderate
     - A marker is known only where an old one has the same rule, layer and
       nets and a touching box, and a held round is undone for a new marker
       that no later round would repair.
     - ``test_a_held_round_whose_new_marker_only_shares_an_old_ones_nets_is_routed_again``
       (unit test); the full core's run 11, whose round kept 14 such markers
       before the rule, in runs/eco-core
   * - stray-route-line-accepted
     - ``eco_route 2 held`` in a list of one commit was read.
     - minor
     - A route line whose commit has no ``eco_commit`` is refused.
     - ``test_a_route_line_of_a_commit_that_the_list_never_closes_is_refused``
       (unit test)
   * - origin-factors-on-average-rc
     - A net split off ``n88`` (20 ohm/um) by a hold cell is estimated at
       the design's average 35 ohm/um times ``n88``'s factors.
     - moderate
     - none yet (README, known issues)
     - not yet
   * - split-of-split-takes-median
     - A split net edited again in a later batch takes the session's median
       factors instead of its origin's.
     - moderate
     - none yet (README, known issues)
     - not yet
   * - sum-factor-misplaces-load-delay
     - One delay factor per net, from the sum over its loads, gives a
       12-load net's near load 0.3 ps against 1.9 ps routed and its far
       load 21.3 ps against 11.9 ps.
     - moderate
     - none yet (README, known issues)
     - not yet
   * - predictor-ignores-wire-factors
     - The candidate estimator still uses the unscaled wire, so a hold cell
       that fits the room ledger is undone once the timer sees the scaled
       wire, and is barred for the pass.
     - moderate
     - none yet (README, known issues)
     - not yet
   * - held-commit-ordinary-round-unrecorded
     - A drift commit's repair round that falls back to an ordinary route
       can move nets that the list's ``eco_reroute`` lines do not name,
       while the list says the commit was held.
     - moderate
     - none yet (README, known issues)
     - not yet
   * - fallback-route-time
     - Each repair round can now cost a held and an ordinary route with
       their checks, three rounds a commit.
     - moderate
     - none yet; the times are in the run records (README, known issues)
     - runs/eco-core-small, run 16 (13 minutes of repair)
   * - vt-only-commit-routes-and-extracts
     - A drift commit of Vt swaps alone still routes, extracts and times
       every corner.
     - minor
     - none yet
     - not yet
   * - split-medians-diverge
     - The fast corner's child restarts at each commit and its median with
       it, while the slow session keeps its own, and a net tried many
       times weighs on the median each time.
     - minor
     - none yet
     - not yet

Setup sizing in drift commits
=============================

The full core's fifth run promised alt TNS of -0.3611 ns before commit 1's
routing and measured -0.4089 ns after it, and its drift commit could only
swap Vt on paths that were already SLVT (runs/eco-core, Fourth and fifth
runs). The second attempt lets a drift commit resize cells on the setup
paths, routed with every other wire held, and records for every commit
where its routing lost or gained setup against the promise. The plan was
read before the run by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - last-commit-resize-drift
     - On the core, commit 2 is the last (``max_commits = 2``). An upsized
       AND3 has its input nets rerouted too, and another load of one of
       them sits at +4 ps of hold. A reroute drift of up to 15.1 ps leaves
       it failing, and no commit follows to repair it.
     - serious
     - A drift commit's setup resize is refused where any pin of a net that
       it reroutes has hold slack under the hold margin in any scene.
     - ``test_drift_setup.py`` (unit tests); full core, sixth run
   * - drift-resize-promised-on-old-wire
     - A resize keeps the previous commit's parasitics and pin positions in
       the estimate, while the legalizer may move the wider cell up to
       5 um, which can cancel a 3.4 ps gain.
     - moderate
     - A drift commit's setup resize is made only where the new master fits
       at the cell's own origin, over free sites to its right.
     - ``test_drift_setup.py`` (unit tests)
   * - drift-resize-unchecked-against-held-signal-wires
     - The clearance from held wires reads only the clock and dont-touch
       nets, but a drift commit holds every signal net. A grown cell can
       put a pin under a neighbour's held M2 wire, the held route fails and
       the commit falls back to the ordinary route.
     - moderate
     - none yet; the fallback is recorded in the commit's row (README,
       known issues)
     - not yet
   * - drift-resort-offers-no-sizing
     - A drift commit turns ``no_setup_room`` into ``no_candidate`` before
       the offer of setup paths is made, and the offer keeps Vt swaps only,
       so a resize that would now be allowed is never offered for a hold
       miss.
     - moderate
     - none yet (README, known issues)
     - not yet
   * - promise-arrivals-rounded
     - The timer's JSON report prints arrivals to three digits, 1 ps at a
       nanosecond, against wire arcs of 0.1 to 0.9 ps.
     - moderate
     - Times and slack are read from the full report at five decimals of
       the library's unit, and the JSON report gives only pins, instances
       and nets.
     - ``test_promise.py`` (unit tests)
   * - promise-baseline-incomplete
     - With more than 200 failing endpoints the record's TNS is not the
       scene's. Edits dropped for want of a legal site stay in the paths
       read before routing. A slow scene timed in a child process is read
       from the first corner's session.
     - minor
     - The scene's own TNS is read, and what the endpoints read do not
       explain is ``beyond_limit``. Paths are read in the session that
       times the scene's corner. Dropped edits are left (README, known
       issues).
     - ``test_promise.py`` (unit tests)

Setup guard in the first commit
===============================

After the full core's sixth run, the first commit's setup pass was made to
count an endpoint as failing below the setup margin, the third attempt at
bar 2 in alt. The change was read by a reviewer who had no part in it while
its first run started, and that run was stopped and made again with the
fixes below. The guard lost TNS on both blocks (full core's seventh run,
reduced core's run 20: more endpoints changed their worst path in routing,
and as many failed only after it), and it was taken out again, so the rows
below describe code that the tool no longer has.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - hold-overrun-loses-setup-leftover
     - Hold cells have taken more than their reserve (reduced core run 7:
       11.07 against 10.63 um2), covered only by what setup left unspent.
       Padding endpoints that pass lets setup spend its whole share, and a
       hold miss then ends ``area_budget`` with no later commit in CI.
     - serious
     - Resizes, buffers, clones and pairs are judged on the worth from zero,
       and only moves that cost no area see the guard.
     - ``test_setup_guard.py`` (unit tests); full core, seventh run
   * - band-gains-outrank-failing-tns
     - An endpoint failing at -2 ps and two passing at +2 ps: with a
       6.9 ps guard the move that pads the passing ones ranks at 8 ps
       against 4 ps, and its hold cost can bar the move on the failing
       path.
     - moderate
     - Area-costing moves are ranked on the worth from zero. Zero-area
       moves still rank on the guarded worth (README, known issues).
     - ``test_setup_guard.py`` (unit tests)
   * - band-entry-not-charged
     - A move that pads one endpoint takes a side endpoint from +8 to
       +0.5 ps, which no check charges, and the next round pays to pad it
       again.
     - moderate
     - none yet (README, known issues)
     - not yet
   * - guard-not-the-measured-drift
     - The drift measurement's near endpoints lost at most 2.2 ps on the
       full core and none on the reduced one, so the reroute of unedited
       wires does not explain a guard of 6.9 ps. The four endpoints lost
       4.9 ps each, which is promise error on edited paths.
     - moderate
     - The specification now gives the promise record's figure as the
       reason. The guard stays at the setup margin, which is the measured
       figure that the run configuration already holds.
     - full core, seventh run
   * - capture-moves-count-from-zero
     - Register swaps at endpoints between zero and the margin are never
       offered, since the capture search counts from zero.
     - minor
     - none yet
     - not yet
   * - pair-search-on-inflated-worth
     - An arc of a -2 ps endpoint whose best single gains 1 ps would take
       one of the 200 pair arcs under the guarded worth.
     - minor
     - Pairs are searched and weighed on the worth from zero.
     - ``test_setup_guard.py`` (unit tests)
   * - spec-cites-missing-record
     - The specification cited a run record section that did not yet exist.
     - minor
     - The sixth run's record gives the promise split.
     - run record of the full core, section Sixth run

Second block: extraction, ports and fixed drivers
=================================================

For the L2 slice, the corners gained extraction settings, nets on ports were
freed, and a driver that cannot change got a buffer-only repair. A reviewer
who had no part in the changes worked cases on the L2 start through them
before the first judged run. Five faults were shown, and each was fixed
with the tests below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - port-name-hides-free-net
     - Every port of both blocks shares its net's name, and protection was
       one table by name, so with ``port_nets = false`` 346 of the L2
       slice's 348 port nets stayed protected and held. ``output3790``
       (``sg13g2_buf_1``) drives ``core_rsp_rdata[23]`` over 1,455 um at
       405 fF against 300 fF, and the miss was excused as protected
       although ``sg13g2_buf_2`` clears it.
     - serious
     - Ports are kept in a table of their own. A free net keeps its name
       and a port's pin still reads as protected.
     - ``test_fixed_drivers.py`` (ports and their nets)
   * - bus-bit-has-no-pin
     - The SRAMs' Liberty gives ``A_DOUT`` as one bus, so ``A_DOUT[8]``
       had no pin and no arc, and the buffer offered at a read-data net
       (90 fF against 64 fF) failed to estimate and ended ``no_candidate``.
     - serious
     - A bit of a bus reads the bus's limits, arcs and checks, and a pin
       written per bit comes first.
     - ``test_liberty_bus.py``
   * - buffer-at-far-end-of-fixed-driver
     - A read-data net of 380 um with one load: the only buffer trial was at
       the load, which leaves the macro the whole wire after the reroute.
     - moderate
     - A fixed driver's buffer is tried first beside the driver with every
       load behind it, then by its loads.
     - ``test_fixed_drivers.py`` (fixed drivers)
   * - retry-keeps-dependent-edits
     - A buffer's edit is undone for want of a legal site while a later
       hold cell on the buffer's net is kept, which leaves that cell
       floating and the change list naming a net that no longer exists.
     - moderate
     - Every later edit on a cell or net that a dropped edit made is
       dropped with it, in reverse order.
     - ``test_fixed_drivers.py`` (legalization retry)
   * - documents-lag-the-change
     - The specification still listed ports' nets as protected and did
       not name the extraction settings.
     - moderate
     - Specification sections Protected objects, Electrical and Physical
       commit, and the user guide's tables, rewritten.
     - this table
   * - diodes-left-out-of-area
     - The tool's cell area left out the 59 antenna diodes that sign-off
       counts (321 um2).
     - minor
     - Antenna diodes count in the tool's cell area.
     - ``test_fixed_drivers.py`` (cell area)
   * - bit-outside-bus
     - ``A_DOUT[16]`` of a 16-bit bus reads as the bus.
     - minor
     - none, since no netlist names such a pin
     - ``test_liberty_bus.py`` (expected failure)

The same pass of tests found the ASAP7 fakeram's tables, which close their
values without a semicolon, read as zero in the tool's estimator, so every
RAM arc and check of the core had read as 0 ps. The reader now takes the
values either way (``test_liberty_bus.py``), so the core's figures from this
commit on can differ from release 1.0's near its RAM pins.

Antenna diodes
==============

The antenna repair places the library's diode at the gates of nets that a
commit routed and that break an antenna rule. A reviewer who had no part in
it worked cases through it on the IHP CI block, with the antenna ratio of a
copy of its technology cut to 60 so that its commits make faults, and on the
L2 slice's reports, before any run of the L2 slice with it. Nine faults
were shown. One was fixed before the first full-size run, and the others
stay open in the README's known issues with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - diodes-spend-bar1-reserve
     - A budget of 2,817.7 um2 with a 7.3 um2 hold bill and 40 um2 of drift
       reserve: setup spends what it may, the diode search is handed the
       40 um2 and places seven diodes, and the next commit's rebilled hold
       cell no longer fits, so its miss becomes ``area_budget``.
     - moderate
     - Diodes take only the area that setup may still spend.
     - ``test_diode_area.py``
   * - replay-leaves-its-own-faults
     - The replay of the planted run's list makes the four listed diodes
       and looks for no others. Its own routing leaves ``u_l2.mem_up_q``
       over the limit, a net that the run's result does not have, and the
       replay still says ``same netlist, masters and placement``.
     - moderate
     - none yet. A replay's routing differs from the run's in slack too,
       and its antenna faults are judged by sign-off like any other check.
     - known issue 30
   * - diode-round-unchecked-limits
     - A diode round keeps a net on the antenna check and the router's
       markers alone. On an SRAM's read-data net the diode pins and the new
       route add about 6.6 fF at the slow corner, leaving it at 59.8 fF
       against 64 fF, past the tool's 5% margin, and in the last commit no
       repair follows.
     - moderate
     - none yet. The commit's extraction and timing that follow count the
       diode, so a violation it makes shows in the report.
     - known issue 30
   * - no-site-beside-sram-and-in-full-rows
     - SRAM input pins lie 13.3 um from the nearest row centre, beyond the
       10 um search from the pin's centre, and hold cells at SRAM inputs sit
       in full rows, so 8 of the planted block's 36 faulty nets can never
       get a diode.
     - moderate
     - none yet. The neighbour shift of the hold repair is not used for
       diodes.
     - known issue 30
   * - held-m2-over-diode-pin
     - Nearby signal wires are checked for spacing only, so 7 of 30 planned
       diode sites have a Metal2 wire over the diode's pin. The round of all
       30 was kept, so no failure was seen.
     - minor
     - none yet
     - known issue 30
   * - diode-counted-as-fanout
     - The diode's pin counts as a fanout load in the tool (default fanout
       load 1), where sign-off counts it as capacitance only, so a net of
       eight loads that gets a diode reads as nine of eight.
     - minor
     - none yet
     - known issue 28
   * - new-faults-by-count
     - New faults are counts against the input's, so diodes that clear
       input faults hide a new one: the planted replay has 31 faulty nets
       against the input's 37, one of them new.
     - minor
     - none yet
     - known issue 30
   * - run-time-not-budgeted
     - Each round is a held route of the whole block, two region checks
       and two antenna checks: 4 to 6 minutes on the L2 slice, up to three
       rounds a commit.
     - minor
     - The cost is stated in the known issues and measured in the next
       L2 run.
     - known issue 30
   * - stale-docs-and-state
     - The README still said that the tool has no antenna repair, and the
       reroute-only reference records the antenna state ``listed``.
     - minor
     - README rewritten. The reference's state is left as it is.
     - this table

Reset crossings of the L2 slice
===============================

The L2 slice's reset crossings were mended at ``c9eea1a``: the memory
side's link state reads the cleared synchronizer of ``core_up`` through one
more stage, a core reset reaches the controller through a second
synchronizer at a ``clk_core`` edge, and ``core_up``, which still falls at
once, closes the core port. A reviewer who had no part in the change worked
cases through it with the specification, the RTL and the requirements, and
ran the testbench on 14 more seeds of the full bench and 22 of the reduced
one. No case gave a wrong word, a hang, a lost or invented command or a port
open during a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - reset-clear-arcs-untimed
     - The change needs the controller's reset, from the edge at which
       ``u_ctrl_rst_sync.q`` falls, to pass the clear pins of about 5,000
       flip-flops into ``cmd_push``, ``rsp_pop`` and ``rsp_flush`` and settle
       at the FIFO pointers within one ``clk_core`` cycle. OpenSTA times
       paths through clear pins only with preset and clear arcs enabled,
       which neither the flow nor sign-off does, so neither the setup at the
       next edge nor the hold at that edge was checked.
     - serious
     - Timed with those arcs enabled on the L2 start of ``c9eea1a``, the
       clear reached the command FIFO's write pointer 3.46 ns after the next
       edge at the slow corner, through the reset tree and the allocate
       cone. From ``84227dc`` the flip-flop of ``u_ctrl_rst_sync`` itself
       gates ``cmd_push`` and ``rsp_pop`` and forces ``rsp_flush``, so the
       kept pointers never wait for the clear. ``signoff/reset_gate.tcl``
       (``make l2-reset-gate``) times the gate's paths, with clear arcs off
       as in sign-off, and fails unless they reach both FIFOs' kept pointers
       and meet at every corner.
     - CI, on the IHP CI block's start and result; the L2 slice's run
       record; the start of ``c9eea1a``, which has no gate, fails it
   * - command-pushed-after-assertion
     - ``clk_core`` at 4 ns and ``clk_mem`` at 11.6 ns, with a route from
       ``rst_core_n`` to ``u_mem.u_core_up_sync`` of more than about 4.1 ns,
       which the one-period bound allows. The core side pushes a refill at
       the first ``clk_core`` edge after the assertion, and the memory side
       starts it at its third edge, before it sees the reset. The memory
       sees a whole command, whose beats are discarded in ``DRAIN``.
     - moderate
     - The specification lets the memory side start, until it sees a core
       reset, any whole command that the core side pushed before the reset
       reached its controller, and the testbench allows a new command up to
       the fourth ``clk_mem`` edge after a core reset.
     - the testbench's check of commands after a core reset
   * - reduced-bench-search-limit
     - ``l2_small_tb`` with ``+seed=10`` fails with "no miss in flight to
       reset into": with one MSHR and a slow memory, a miss is seldom owed
       at the moments when the bench looks for one. The design is not at
       fault.
     - minor
     - none yet
     - known issue 32

The reviewer also checked and found true that the controller's reset always
takes hold before ``rst_core_n`` rises, that every clear that the change
touches is released with its input at the cleared value, that a core reset
changes between edges only signals that reach flip-flops it clears and the
two synchronizer stages, that a memory reset leaves alone only data that is
written before it is read, and that the memory side's action on a high of
``core_up`` from before a core reset ends before the core side's first
sample of ``mem_up`` in ``DOWN`` at every ratio of the two clocks, given
the minimum reset length and a skew on the route of ``rst_core_n`` under
four ``clk_core`` cycles.
