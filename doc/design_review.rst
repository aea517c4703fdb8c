=====================
Design review of teco
=====================

The plan was reviewed by reading it against the requirements, and a second reading added R12 to
R15. Every finding below is in the design as it stands. A row whose covering run has not been
made says so.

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
     - ``flow/eco_route.tcl`` with ``ECO_ALL_SIGNAL=1``; the full-size no-edit rerun (not run yet)
   * - R2
     - high
     - With zero tolerance, upsizing a gate that shares an INVx1 with a -12 ps path adds 5.6 ps
       there and is rejected, and a hold cell that moves a failing flop's arrival by 1.3 ps is
       rejected too.
     - A bounded worsening tolerance counted from each endpoint's start slack, no new violation
       under the guard or margin, and no growth of a scene's TNS for setup edits.
     - ``tests/unit/test_accept.py``
   * - R3
     - high
     - OpenSTA drops a pi and Elmore annotation when a cell on the net is replaced, and an undo
       that restores the start annotation loses an earlier commit's estimate on a split net.
     - Every tool-owned annotation on an edited cell's nets is re-sent, the undo journal restores
       the annotation in force before the trial, and net capacitances are compared after every
       commit.
     - ``tests/unit/test_parasitics_model.py``, ``tests/unit/test_workers.py``
   * - R4
     - high
     - An in-place upsize with different pin shapes puts a new pin under the old wires, and the
       kept vias short two pins.
     - A resize to a master with different pin shapes touches every net of the cell, so the ECO
       route destroys their wires. A Vt swap with identical pin shapes touches none.
     - ``tests/unit/test_engine.py``; the reduced block's routing check after the ECO route
   * - R5
     - high
     - Stopping when one pass commits nothing ends a run after an empty DRV pass, and an unlimited
       setup pass spends the area and time that hold needs.
     - Rounds of four passes, stopped when a whole round commits nothing. Hold area and a third of
       the time are set aside before setup, and setup stops at a predicted 20% of its start TNS.
     - ``tests/unit/test_engine.py``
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
     - The full-size release run from a clean checkout (not run yet)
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
     - ``tests/unit/test_accept.py``
   * - R13
     - high
     - Adding the estimator's change to the SPEF value keeps removed wire when a buffer splits a
       detoured net (20 + 1 - 12 = 9 fF), or goes negative in the opposite case.
     - The SPEF values are scaled by the estimator's ratio of now to start, a split takes the start
       net's clamped ratio, and pin capacitances are added apart.
     - ``tests/unit/test_parasitics_model.py``
   * - R14
     - high
     - The no-edit rerun reroutes every net, so an ECO result with two new shorts and fewer setup
       failures than that rerun passes the regression bar.
     - The regression reference is the ECO route of the unedited start with the same nets
       destroyed as the ECO, and a separate bar allows no DRC marker that the start lacks.
     - ``tests/unit/test_bars.py``; the reduced-block run
   * - R15
     - high
     - A hold endpoint behind a dont-touch net is waived as dont_touch, although a delay cell one
       stage upstream would fix it.
     - An endpoint counts as shown unfixable only when every insertion point on every short path
       is ruled out with its own code and figures.
     - ``tests/unit/test_engine.py``
