=====================
Design review of teco
=====================

The plan was reviewed by reading it against the requirements, and a second reading added R12 to
R15. The setup pass by batches was read the same way, which gave R29 to R33, and the release
run's prediction error gave R34. The plan for the second release was read the same way, which gave
R35 to R39. Every finding is fixed in the design as it stands. A row whose covering run has not
been made says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - high
     - A no-edit rerun that destroys no wire reroutes nothing, so the slack noise reads near 0 ps,
       while a real ECO reroute moves an untouched FF endpoint from +3 ps to -4 ps.
     - The no-edit rerun destroys every signal net's wires, keeps the guides and reroutes. Noise
       is taken over every endpoint, and the hold margin applies to every endpoint.
     - ``flow/eco_route.tcl`` with ``ECO_ALL_SIGNAL=1``; the reduced block's no-edit rerun and
       noise (run record of the reduced packet buffer at 1150 ps); the full-size one (not run yet)
   * - R2
     - high
     - With zero tolerance, upsizing a gate that shares an INVx1 with a -12 ps path adds 5.6 ps
       there and is rejected, and a hold cell that moves a failing flop's arrival by 1.3 ps is
       rejected too.
     - A bounded worsening tolerance counted from each endpoint's start slack, no new violation
       under the guard or margin, and no growth of a scene's TNS for setup edits.
     - ``tests/unit/test_accept.py`` (``test_hold_cell_moving_a_failing_flop_by_1_3_ps_is_accepted``
       and the guard cases)
   * - R3
     - high
     - OpenSTA drops a pi and Elmore annotation when a cell on the net is replaced, and an undo
       that restores the start annotation loses an earlier commit's estimate on a split net.
     - Every tool-owned annotation on an edited cell's nets is re-sent, the undo journal restores
       the annotation in force before the trial, and net capacitances are compared after every
       commit.
     - ``test_parasitics_model.py::test_undo_restores_the_annotation_in_force_before_the_trial``,
       ``test_engine.py::test_workers_and_master_agree_after_every_commit``, ``tests/unit/test_workers.py``
   * - R4
     - high
     - An in-place upsize with different pin shapes puts a new pin under the old wires, and the
       kept vias short two pins.
     - A resize to a master with different pin shapes touches every net of the cell, so the ECO
       route destroys their wires. A Vt swap with identical pin shapes touches none.
     - ``test_engine.py::test_vt_swap_touches_no_net_and_resize_touches_every_net_of_the_cell``;
       the reduced block's routing check after the ECO route
   * - R5
     - high
     - Stopping when one pass commits nothing ends a run after an empty DRV pass, and an unlimited
       setup pass spends the area and time that hold needs.
     - Rounds of four passes, stopped when a whole round commits nothing. Hold area and a third of
       the time are set aside before setup, and setup stops at a predicted 20% of its start TNS.
     - ``test_engine.py::test_start_without_drv_goes_on_to_hold_and_stops_after_an_empty_round``,
       ``test_hold_reservation_keeps_area_for_hold``, ``test_setup_pass_stops_at_a_fifth_of_the_start_tns``
   * - R6
     - high
     - Taps and fillers have no Liberty and would stop every block, a 95% annotation threshold lets
       thousands of nets through, and a stale SPEF with matching names passes.
     - Physical-only masters are exempt, every net with a driver and a load must be annotated,
       SPEF pins must match and capacitance must fit the routed length.
     - ``tests/unit/test_inputs.py``
   * - R7
     - medium
     - An ECO DEF holding only changed components cannot be read onto the start, since the reader
       skips unknown components and the start's fillers overlap moved cells.
     - ``eco.def`` is a complete DEF of the edited block with fillers removed.
     - ``tests/unit/test_replay.py``
   * - R8
     - medium
     - Six insertions each push a cell 5 sites, so it ends 30 sites away while no single push
       breaks the 20-site cap.
     - The cap is measured from each cell's start place.
     - ``tests/unit/test_placement.py``
   * - R9
     - medium
     - Gain per area divides by zero for a Vt swap, and a tie broken by name commits a 2 ps gain
       before a 15 ps one.
     - Cost is added area (never below zero) plus weighted displacement plus a constant, and ties
       go to the larger gain, then the name.
     - ``tests/unit/test_accept.py``
   * - R10
     - medium
     - A release run from a clean checkout takes about four hours, more than the budget counted.
     - Every stage is one cached make step, and the DRT-1231 retry is part of the ECO route.
     - The release run from a clean checkout: 8 h 19 min of stage time, resumed from the stage
       cache across two sessions, with one DRT-1231 retry in its ECO route (its run record)
   * - R11
     - medium
     - Planted faults run one after another take about an hour beyond the clean CI run.
     - Fault runs go side by side, tool faults reuse the clean start, and CI prints its wall time.
     - ``tests/ci.py``
   * - R12
     - high
     - After the setup pass, a hold cell whose input capacitance slows a failing setup path by
       0.1 ps grows that scene's setup TNS and is rejected in every round, so a fixable hold
       failure stays against a bar of zero.
     - Hold and DRV edits may grow setup TNS within a per-scene allowance of 5% of the start TNS,
       spent cumulatively, and the per-endpoint tolerance counts from the start slack.
     - ``test_accept.py::test_allowance_runs_out_over_commits``,
       ``test_hold_edit_over_a_scenes_allowance_is_rejected``
   * - R13
     - high
     - Adding the estimator's change to the SPEF value keeps removed wire when a buffer splits a
       detoured net (20 + 1 - 12 = 9 fF), or goes negative in the opposite case.
     - The SPEF values are scaled by the estimator's ratio of now to start, a split takes the start
       net's clamped ratio, and pin capacitances are added apart.
     - ``test_parasitics_model.py::test_split_of_a_detoured_net_drops_the_removed_wire``,
       ``test_split_with_spef_below_the_estimate_is_never_negative``
   * - R14
     - high
     - The no-edit rerun reroutes every net, so an ECO result with two new shorts and fewer setup
       failures than that rerun passes the regression bar.
     - The regression reference is the ECO route of the unedited start with the same nets
       destroyed as the ECO, and a separate bar allows no DRC marker that the start lacks.
     - ``test_bars.py::test_new_drc_markers_miss_the_bar_although_the_reference_has_more``; the
       reduced-block run
   * - R15
     - high
     - A hold endpoint behind a dont-touch net is waived as dont_touch, although a delay cell one
       stage upstream would fix it.
     - An endpoint counts as shown unfixable only when every insertion point on every short path
       is ruled out with its own code and figures, and the bars check each waiver's proof again.
     - ``test_engine.py::test_dont_touch_endpoint_net_is_fixed_one_stage_upstream``,
       ``test_hold_endpoint_is_unfixable_only_when_every_point_is_ruled_out``,
       ``test_bars.py::test_unfixable_claim_without_a_whole_proof_misses_the_bar``
   * - R16
     - medium
     - Making room at the ideal point by pushing neighbors, when free space lies a few sites
       away, moves routed cells whose nets must then be rerouted, for no timing gain.
     - An inserted cell takes the least-cost legal place in its window, where the cost is its own
       distance plus the neighbors' displacement.
     - ``test_placement.py::test_free_space_a_few_sites_away_beats_a_costlier_push``
   * - R17
     - high
     - OpenSTA takes a pi model as wire and pin capacitance together and silently ignores one
       below the pins' capacitance, so a wire-only pi leaves the driver unloaded.
     - The annotation's pi holds the pin capacitance at its present value, and ``eco::parasitics``
       refuses a pi below it.
     - ``tests/unit/test_workers.py``, ``test_parasitics_model.py::test_pin_caps_go_with_their_pins_on_a_split``
   * - R18
     - medium
     - ``sta::max_fanout_violation_count`` crashes in this OpenSTA, and ``sta::endpoint_slack``
       returns infinity for every endpoint, so a judge built on them reports nothing.
     - The judge's table counts every limit from ``report_check_types -violators`` and reads
       endpoint slack from the pin properties.
     - ``flow/sta_table.py`` on the tiny block equals the workers' figures
   * - R19
     - high
     - odb keeps an instance's origin when its orientation changes, so a cell placed and then
       given MX drops one row. The master's model stays legal while the database overlaps, and a
       replay that makes the same error still matches the tool.
     - The orientation is set before the place in every ``eco::`` command, and legality is
       checked by OpenROAD's own placement check on a replayed run, not by the master's model.
     - ``tests/unit/test_legal_in_database.py`` (it fails with the old order)
   * - R20
     - high
     - A resize on a cell that about 30 failing setup paths share gains 2.7 ps on each, but moves
       one passing endpoint from 5.07 to 1.93 ps, under the 5 ps guard, and is rejected for every
       endpoint in turn (reduced block at 1000 ps).
     - A setup edit may move an endpoint into the guard band, never a passing one below zero, and
       is judged by a guarded TNS that counts slack below the guard, so the loss is weighed against
       the gain.
     - ``test_accept.py::test_setup_edit_may_move_an_endpoint_into_the_guard_band_when_guarded_tns_falls``
       and the three tests after it
   * - R21
     - medium
     - Two delay cells on one net with different sets of over three loads were both named by the
       first load and a count, so the trial cache, keyed by name, could judge and commit one on
       the other's timing.
     - The cache is keyed by the edits' commands, and such a name carries a digest of its load
       set.
     - ``test_engine.py::test_inserts_with_different_load_sets_get_different_names``,
       ``test_setup_pass.py::test_candidate_tried_since_the_last_commit_is_judged_from_its_trial``
   * - R22
     - high
     - The master counted a port as 0 fF, while the SDC sets 4 fF on every output of the packet
       buffer, so every annotation of a net that reaches an output fell 4 fF short: the timer
       refused the short ones, and longer ones left the driver under-loaded. A port's pin named
       as an Elmore load was refused as no pin of the net.
     - At start the engine reads each port net's pin capacitance back from the timer and gives
       the excess over its cell pins to the port, and ports are matched by name as Elmore loads.
     - ``tests/unit/test_port_loads.py``
   * - R23
     - medium
     - Sizes were ordered by area, and some ASAP7 x1 cells are larger than their x2 twins
       (XNOR2x1 against XNOR2x2), so an "upsize" of an XNOR2x2 on the worst path of the reduced
       block at 1000 ps was a weaker XNOR2x1, and a downsize for hold could pick a stronger cell.
     - Sizes are ordered by the drive strength in the name, then by area.
     - ``test_engine.py::test_sizes_follow_drive_strength_not_area``
   * - R24
     - high
     - On the reduced block at 1000 ps the setup pass stopped at -1940 ps of predicted TNS with
       every endpoint left as ``no_gain`` on two to five candidates each, since only the four
       slowest stages were resized and the rest took Vt steps alone, and those were already SLVT.
       A timer-only sweep of the same library sizes over every cell of the 74 failing paths, with
       the extracted parasitics kept, cut TNS from -1918 to -1240 ps, and downsizing the paths'
       other loads a further 170 ps.
     - Every cell of the path takes resizes up and down, the path's loads with room take
       downsizes and Vt steps toward RVT, isolation reaches four nets and two buffer masters, and
       accepted runners-up are timed again and committed after each commit.
     - ``tests/unit/test_setup_candidates.py``; the reduced block at 1000 ps (judged TNS -1317 ps
       against -1926 ps before, from a start of -2833 ps)
   * - R25
     - high
     - A trial times an edited net from the master's pi model and Elmore delays, which run slower
       than the timer's reduction of the extracted network, so the first trial on a net counts
       that difference as a loss. The 1,523 nets of the failing paths' cells cost 99 ps of TNS
       with no edit, and upsizing rebuffer3920 to BUFx6f read -0.52 ps on its target, where the
       timer with the extracted network kept gains 46 ps of TNS.
     - Before an endpoint's trials, the nets its resizes and buffers will annotate take their
       extracted reduction, as an undo leaves them. The prediction stays pessimistic by this
       difference until the estimator's reduction matches the timer's.
     - ``test_setup_candidates.py::test_nets_of_a_resize_take_their_extracted_reduction_before_the_first_trial``;
       the reduced block at 1000 ps
   * - R26
     - high
     - At full size a setup trial on a cell of the scheduler's deficit update re-times a cone that
       reaches most of the failing endpoints. On the 1480 ps rehearsal a fan-out query took 7.8 s
       in the slow-corner worker under a machine load near 20, so the 30-minute budget held 156
       trials and 10 commits, and 48% of the start's TNS was left.
     - In part. Of a fan-out query, 72% is the timer's incremental update and 14% the slack reads
       of the cone's endpoints; a profile puts the update in the arrival search's tag matching,
       over a cone of most of the block. Each worker now times with its share of the cores (one
       to four threads), which took a replay of the slow-corner worker's 293 requests on the
       rehearsal block from 365 s to 259 s with three threads and identical replies. Measuring
       setup trials in the setup scenes alone, and the other scenes only for the chosen one, was
       built and dropped, since with runners-up and projected trials it could not keep the
       decisions of full measurement and gave no measurable gain. Two filters now refuse
       candidates that the acceptance rule would refuse, untimed: the parallel-path bound, and
       an unloading estimate for the path's other loads, whose Vt steps toward RVT made 10 of
       the 18 trials of the first endpoint and gained 0.01 to 0.05 ps each. In 8-minute runs on
       the rehearsal block (slow-corner TNS -13,593.8 ps at the start, as the tool predicts it):
       one thread, 29 trials, 2 commits, -8,772.5 ps; two threads, 36 trials, 3 commits,
       -8,937.1 ps, with the bound refusing none; with the estimate as well, 46 trials, 13 loads
       dropped, 4 commits, -6,633.0 ps. Still open are a bounded incremental update and a
       cheaper first estimate for the path's own cells.
     - ``test_workers.py::test_threaded_worker_gives_the_same_figures``, ``test_path_bound.py``,
       ``test_unload_estimate.py``; the full-size rehearsal at 1480 ps (run record of the
       full-size rehearsal)
   * - R27
     - low
     - A path's first stage, the launching register, read a delay of 0 ps, since its clock pin
       sits on a clock net and the stage had no earlier point. An estimate on the register's
       output net then left out the clock-to-output delay.
     - A stage after the clock network starts at the last clock point's arrival.
     - ``test_unload_estimate.py::test_load_on_the_net_of_the_launching_register_counts_its_clock_to_output_delay``
   * - R28
     - high
     - On the full-size start at 1420 ps the setup pass spent its 30 minutes on the worst
       endpoint: four choices of 25, 20, 11 and 125 trials, 4 commits, 87% of the start's TNS
       left. The endpoint's paths run in parallel through the deficit update, so each candidate
       gained at most the 0.6 to 4 ps gap to a path that avoids it, and after a commit the
       runners-up timed again gained nothing. The parallel-path bound refused none, since every
       candidate sits on the worst path and no avoiding path was within 0.5 ps.
     - The setup pass now works on batches of cells chosen from one survey of the failing cone
       (R29 to R33 below), and the per-path search that follows times its candidates slowest
       stage first, at most 12 for one choice and 24 for one endpoint.
     - The full-size run at 1420 ps (run record of the tool at 1420 ps); the batch pass at full
       size (run record of the batch setup pass at 1420 ps)
   * - R29
     - high
     - The hold reservation was sized from the start's hold slacks. On the packet buffer every
       hold endpoint starts above the 12 ps margin (worst 12.3 ps at FF), so it reserved nothing,
       and every batch that made hold debt would then have been cut back for area.
     - The survey predicts the debt from each cone cell's hold slack against the fast-corner
       delay its step removes; the reservation is that debt in delay cells plus a floor of one
       cell for every hundred cone cells, estimated again after every batch.
     - ``test_batch_pass.py::test_start_above_the_margin_gets_a_reservation_before_any_batch``,
       ``test_batch_rule.py`` reservation tests; the batch pass at full size
   * - R30
     - high
     - Counter bit k: the long path from bit 0 through the carry chain fails at the slow corner,
       the short path from Q_k through XOR_k to D_k sits just above the margin at the fast
       corner. Dropping every member in D_k's fan-in would drop the carry chain, which is the
       fan-in of every higher bit.
     - Where a hold endpoint has no repair, only the members on its short paths below the
       margin leave the batch.
     - ``test_batch_pass.py::test_counter_keeps_its_carry_steps_and_drops_only_the_xor_without_room``,
       ``test_counter_xor_step_is_repaired_where_there_is_room``
   * - R31
     - high
     - Debt accepted against a repair that the hold pass might refuse later: a later batch can
       fill the gap where the delay cell was to go, and the timing counted on was not that of a
       legal placement.
     - The batch's hold repairs are legalized and timed inside its own transaction, and the
       batch commits or undoes with them.
     - ``test_batch_pass.py::test_batch_whose_repair_has_no_room_loses_only_its_short_path_member``;
       hold after reroute in the batch pass at full size
   * - R32
     - high
     - Decaps counted as free space could stay under moved cells, since the database's filler
       removal keeps CLASS CORE masters such as DECAPx.
     - No fault of the design: workers, replay and the ECO route remove every master that
       matches the block's filler globs (FILLER*, DECAP*), and the ECO route fills again.
     - ``test_replay.py``, ``test_legal_in_database.py``; signoff's placement check on every
       ECO result
   * - R33
     - medium
     - A refused batch of 1,024 with one culprit costs 1 + 2 log2(128) = 15 re-times by halving,
       most of the Vt allowance.
     - A refused batch first loses the members named by the endpoints that broke the rule (its
       fan-in and the loads of its nets) and is timed once more; it is halved only if still
       refused, or where the culprits name every member. Batches hold at most 512 Vt or 64 size
       steps, and re-times are counted per step.
     - ``test_batch_rule.py`` drop-then-split tests; re-times per step in the batch pass at full
       size
   * - R34
     - high
     - The release run's prediction was 13.5 to 17.2 ps pessimistic on every endpoint left failing
       at SS. OpenSTA's replacement of a cell by an equivalent one (every Vt swap) re-maps the
       timing arcs that leave the cell's input pins only, so the output-to-output arc of a half
       or full adder (HAxp5, FAx1: CON to SN) keeps the old Vt's table in the tool's timer. On
       the deficit paths one swapped HAxp5 kept 33.4 ps where a fresh session gives 20.6 ps, and
       12.8 ps of the error on each of the 313 endpoints is that arc. At FF the RVT and SLVT
       tables of that arc differ by 3 to 8 ps, so a swap to a faster Vt predicts hold that much
       too high.
     - No timer command re-maps those arcs short of rebuilding the whole timing graph, after which
       a trial session timed the endpoint as unconstrained. A worker therefore destroys a cell whose
       old or new master has an arc between two outputs after the swap, and makes it again under
       its name, place and connections, so that every arc of it is built from the new master. Its
       nets read their SPEF sections again, and the tool's annotations are put back. An undo does
       the same. Such a trial costs one whole-block timing, and its undo another.
     - ``tests/unit/test_swap_arcs.py`` (every arc of every multi-output master the engine may
       choose, after a swap in each direction at every corner, against a fresh session); the
       full-size prediction error is to be recorded again in a later run (not run yet)
   * - R35
     - high
     - An overlay that lowers max capacitance and max transition on the whole design puts hundreds
       of leaf clock buffers, SRAM output pins and ports over the limit. The tool may touch none of
       them, and the slew and capacitance bar is zero with no list, so the tightened case fails
       whatever the tool does.
     - The timer takes a slew limit on the design, a port or a clock's data path only, and never
       checks a capacitance limit set on a pin. Each limit is therefore set by value, on the design
       or on every clock's data path, above every net the tool may not change and below a few that
       it may. ``flow/overlay_histograms.py`` sorts the start's nets by kind and stops on any slew
       or capacitance violator that is not on a changeable net. Each block's specification counts
       in advance the dont-touch hold endpoints that can only be listed.
     - The reduced block's overlay and its violator table (packet buffer specification, section
       Tightened sign-off case), where an overlay of 30 fF and 150 ps on the whole design was
       refused for violators on clock nets, an SRAM pin's net and register outputs; the reduced
       start judged with the overlay. The 32-queue and parser overlays are not made, and neither
       are their full-size runs, so the 32-queue tightened case stops at its block check. The
       reduced overlay fails six synchronizer endpoints that can only be listed, in 22 scene
       entries; the bars count listed endpoints, not scene entries, and the reduced case's block
       file gives the six that its specification counted before the tool ran
   * - R36
     - high
     - In a tightened case a statistics counter bit is already below the hold margin (Q_i through
       XOR_i to D_i), and XOR_i is on the bit's failing carry path. A Vt batch speeds XOR_i and
       takes the bit from -3 to -6 ps, within the 5 ps worsening tolerance and with no repair,
       since only endpoints the batch took below the margin got one. Later batches fill the
       counter's rows, and the hold pass lists the bit as no_room.
     - A batch's hold debt is every hold endpoint below the margin whose slack the batch reduced,
       those already below it included, and its repair covers the whole need. Where no repair has
       room, the members on the endpoint's short paths leave the batch; where none lies on them,
       the batch is refused. The hold and DRV batches carry the same debt rule, and their own
       rule lets no endpoint below the margin lose slack. The survey's debt prediction counts a
       cell already below the margin with the whole delay its step removes.
     - ``tests/unit/test_hold_batches.py`` (a counter-shaped netlist with the bit below the margin,
       with and without room); the tightened full-size runs of both blocks (not run yet)
   * - R37
     - high
     - The tightened case adds hundreds to thousands of hold endpoints and a few hundred slew and
       capacitance pins to a run that spent 26.9 of its 30 minutes on setup. One transaction per
       violation at 7 to 9 s a whole-block re-time fits 67 to 86 hold trials in ten minutes.
     - The DRV and hold passes repair in batches chosen from one timing state: members whose reach
       or nets do not meet, legalized in turn, timed once in every scene, committed or undone
       whole, with drop-then-split down to single members. The batch size divides the violations
       left by a quarter of the re-times the time left holds (8 to 256 members). Setup may not
       break the guard, nothing else worsens beyond the tolerance, and the area stays within the
       budget. The report gives re-times, batches, splits, members and seconds per pass.
     - ``tests/unit/test_hold_batches.py``; the tightened full-size runs of both blocks under 30
       minutes, with re-times per pass in their records (not run yet)
   * - R38
     - medium
     - CI's reduced block comes from the same flow with its 20 ps hold repair, so its start has no
       hold, slew or capacitance violation, and the DRV pass, the hold pass and delay-cell
       legalization never act in CI. A planted fault on one of their lines changes no output and
       cannot be caught.
     - CI runs the reduced block a second time with its own tightened overlay, on the same start
       and no-edit rerun, held to the hold, slew, capacitance, legality and logic bars, with the
       tool's planted faults included.
     - The overlay, its block file and the case's make rules (``make pktbuf_small_tight-bars``) are
       built. The planted faults F4 and F5, on the hold and DRV batch code, are caught by
       ``tests/unit/test_hold_batches.py`` and the batch rule tests. CI runs the tightened case in
       place of the plain one (tests/ci.py), and its slew, capacitance and hold bars were met in
       the run record runs/2026-12-24-pktbuf-small-1150ps-tight after the DRV guard. No planted
       fault is yet caught by the tightened chain itself rather than by a unit test
   * - R39
     - medium
     - The release 1.0 stages take longer than a working day (R10), and the second release adds
       about 16 h in series, since one detailed route of the full block fills the memory. An
       interruption restarts the stage it cuts, and the tree stage alone took 3 h 29 min. The
       drop's start is only 8.7 ps inside the window, and a sixth queue-index bit adds a select
       level on paths that already fail, so a new period is likely, at about 6 h a candidate.
     - The plan states the totals over three or four working days, begins a stage only when its
       recorded time fits in the working time left, and screens the drop's candidate periods on the
       tree step's figures before routing one.
     - Stage times are kept beside every start (``stage_times.tsv``) and in each run record, the
       release run's among them. The drop's period screening is recorded in
       runs/2026-12-24-pktbuf-q34-period-candidates: 1420 ps missed the window by far, and 1880
       and 1920 ps were routed
