====================
teco specification
====================

teco repairs the timing of a routed and extracted ASAP7 block in place. It clears max slew and
max capacitance, then most of the slow-corner setup failures, then every hold failure it can, and
each fix is legalized as it is made. It hands back a change list, an ECO DEF and a report. The
tool knows no block by name. Each block's settings live with the block under ``tests/cases/``.

Inputs and options
==================

teco is run as ``python3 -m teco run CONFIG.toml [--out DIR] [--minutes N] [--jobs N]``. The
configuration names every input. A relative path counts from the configuration file's folder.

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``odb``
     - routed start database (read only)
   * - ``verilog``
     - netlist written from that database (read only, used by the input checks)
   * - ``liberty.<corner>``
     - list of Liberty files of one corner, every Vt flavor and every macro
   * - ``lef``
     - technology and cell LEF files the database was built from; checked to exist, while pin
       shapes are read from the database's own masters
   * - ``spef.<corner>``
     - SPEF of the start at that corner
   * - ``sdc.<mode>``
     - SDC of one mode, one file or a list of files that the SDC check and each worker of the
       mode read in order in one session (the mode's own SDC and then a sign-off overlay, for
       example); each entry names exactly one file, and no file may be named twice
   * - ``scenes``
     - list of ``mode:corner`` pairs, one worker each
   * - ``setup_corner``, ``hold_corners``
     - corner whose setup TNS is the setup goal, corners where hold is fixed (all by default)
   * - ``fillers``
     - glob list of physical-only masters that count as free space (fill, decap)
   * - ``physical_only``
     - glob list of masters without Liberty that are allowed (taps, end caps, fill)
   * - ``dont_touch_nets``
     - net names the tool must leave alone, besides those marked in the database
   * - ``masters``
     - the cells the engine may choose: ``delay`` (hold cells), ``buffer``, and the sizing families
   * - ``limits``
     - ``cap_sites``, ``window_rows``, ``area_growth`` (0.03), ``minutes`` (30)
   * - ``margins``
     - ``hold_ps``, ``setup_guard_ps``, ``worsen_ps``, each 5 ps by default, and ``drv_guard``, a share
       of the slew and capacitance limits, 0.09 by default (see Margins for the derived values)

Options on the command line override the file. An unknown key or option is an input error.

Other commands: ``python3 -m teco check CONFIG.toml`` runs the input checks alone, and
``python3 -m teco replay CONFIG.toml CHANGES.tcl OUT.odb`` applies a change list to a fresh copy
of the start database.

Process model
=============

The master is one Python 3.11 process. It owns the placement model, the legalizer, the parasitic
estimator and the fix engine, and it makes every decision. Each scene (one mode at one corner)
gets one worker, an ``openroad`` process that runs ``teco/tcl/worker.tcl`` with one Liberty
corner, one mode's SDC and one corner's SPEF loaded. The workers time in parallel. One session
per scene keeps each scene's clock latencies as the sign-off timer sees them, because a session
with several corners gives a divided clock the slow corner's latency up to its divider.

Each worker's timer runs with the cores that the run may use shared among the scenes, from one
to four threads (six scenes on 15 cores: two each). The timer's arrival search is threaded by
level, and its figures do not depend on the count (``tests/unit/test_workers.py``). At full size
a setup trial on the scheduler's deficit logic is mostly the timer's incremental update: in a
replay of 293 requests of the slow-corner worker from the 1480 ps rehearsal block, the update took
233 s of 365 s with one thread and 133 s of 259 s with three, with identical replies.

At load, each worker reads the start database, removes every filler and decap instance, reads
its Liberty, the SPEF and the SDC, marks the clock tree as built and propagates clocks. A load
that the SDC sets on a port or net reaches that net's reduction only if its parasitics are read
after it, so the worker reads the SPEF sections of those nets again (the whole SPEF, should one
have no section of its own). It then reports its scene's worst and total slack and its violation
counts, which must equal those of a fresh OpenSTA session on the same inputs within 1 ps
(``tests/unit/test_workers.py``).

The workers only read the inputs, so they load while the master runs the input checks, builds its
models and calibrates the estimator. An input that fails a check ends them before they are used,
and the run exits with status 2 once the checks running beside it have ended. On a full-size
probe (76,000 instances after the clock tree, estimated parasitics) this brought the start of the
first pass from 155 s to 89 s on four cores.

A worker that dies, answers with an error during a commit, or does not answer within its
time-out stops the run. The master then ends every worker, removes its temporary folder and
exits with status 3. No output is left behind.

Worker protocol
---------------

The master writes one Tcl command per line to a worker's standard input. The worker evaluates it
and writes exactly one reply line to standard output::

    @@teco ok {"...": ...}
    @@teco err {"message": "..."}

The payload is one JSON object on the same line. Any other output line is tool chatter and is
written to the worker's log only. Requests to all workers are sent before any reply is read, so
the scenes time in parallel.

The ``eco::`` commands
----------------------

``teco/tcl/eco.tcl`` defines these commands. The workers and the replay source the same file.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``eco::begin ID``
     - open a transaction; the journal starts empty
   * - ``eco::swap INST MASTER``
     - change the master of INST in place (Vt swap or resize)
   * - ``eco::move INST X Y ORIENT``
     - place INST at absolute DBU coordinates, status PLACED
   * - ``eco::insert_buffer NAME MASTER NET NEW_NET LOADS X Y ORIENT``
     - create instance NAME, drive the load pins LOADS (a Tcl list of ``inst/pin``) from it on
       the new net NEW_NET, and connect its input to NET
   * - ``eco::parasitics NET PI ELMORE``
     - annotate NET with ``PI = {c_near r c_far}`` (fF, kohm, fF) and ``ELMORE = {pin delay_ps
       ...}``; workers only
   * - ``eco::commit``
     - close the transaction and drop its journal
   * - ``eco::undo``
     - undo the open transaction: masters, places, connections, created instances and nets, and
       the annotations in force before it began

Queries (workers only) are ``q::summary``, ``q::endpoints KIND LIMIT``, ``q::pins PINS``,
``q::paths PIN KIND N``, ``q::drv [GUARD]``, ``q::cone PINS`` and ``q::netcap NETS``. Each answers
with JSON, and ``KIND`` is ``setup`` or ``hold``. ``q::drv`` lists the pins over a slew,
capacitance or fanout limit, and with a guard also every slew or capacitance pin within that share
of its limit (DRV guard). ``q::cone`` gives the endpoints in the fan-out of the
given pins with their setup and hold slack, which is how a trial is measured without a full
report.

A worker swaps most cells in place, but not one whose old or new master has a timing arc between
two of its output pins. Of the masters the engine may choose, HAxp5 and FAx1 have one, from CON to
SN, in every flavor. OpenSTA replaces a cell by an equivalent one by re-mapping only the arcs that
leave its input pins, so that arc would keep the old master's table, and in the release run one
swapped half adder kept 33.4 ps where a fresh session gave 20.6 ps. The worker therefore destroys
such a cell after the swap and makes it again under the same name, with the new master, place,
orientation, region and connections, so that the timer builds every arc of it from the new
master. A destroyed pin leaves the extracted network of its net, so each net of the cell reads its
SPEF section again, and the tool's annotations are then put back as after any swap. A net that the
tool has touched is not read again, since its annotation stands for it. An undo of the swap does
the same. Reading SPEF makes the timer time the whole block at the next query rather than the
cone of the edit, so a trial that swaps such a cell costs one whole-block timing and its undo
another. The replay only swaps the master, since it does not time.

Change list
-----------

``changes.tcl`` is a Tcl file that holds only these lines, in this grammar::

    changes   := header group*
    header    := "# teco change list" NL
    group     := "eco::begin " ID NL edit+ "eco::commit" NL
    edit      := swap | move | insert
    swap      := "eco::swap " INST " " MASTER NL
    move      := "eco::move " INST " " X " " Y " " ORIENT NL
    insert    := "eco::insert_buffer " NAME " " MASTER " " NET " " NEW_NET " {" PIN+ "} " X " " Y " " ORIENT NL

One group is one committed fix with its neighbor moves, in commit order. Names are written with
Tcl braces where they hold characters that Tcl treats specially. Annotations are not part of the
change list, since the replay does not time. Two runs on the same inputs give byte-identical
change lists.

New instance and net names are ``teco_<kind>_<n>`` and ``teco_net_<n>``, with ``n`` counting
commits, so they never collide with a synthesized name.

Design dump
-----------

At start-up one ``openroad -python`` session writes the design dump, a JSON file read by the
master. It holds the DBU, site width and row height, every row (origin, site count,
orientation), every instance (name, master, place, orientation, status, width, height, and the
flags ``fixed``, ``macro``, ``physical``, ``clock``, ``sink``, ``dont_touch``), every placement
blockage and halo, every region, every net (name, ``clock``, ``dont_touch``, special, routed
length in um, and its pins with their places), and every master (size, pin shapes per pin).

Dump format
-----------

The dump is one JSON object. Places and sizes are in DBU, lengths in um, capacitance in fF.

.. code-block:: none

    {"dbu": 1000, "site": {"name": S, "width": W, "height": H},
     "die": [x0, y0, x1, y1], "core": [x0, y0, x1, y1],
     "rows": [{"name": R, "x": X, "y": Y, "sites": N, "orient": "R0"}],
     "blockages": [{"box": [x0, y0, x1, y1], "soft": false}],
     "regions": [{"name": G, "boxes": [[x0, y0, x1, y1]]}],
     "masters": {M: {"width": W, "height": H, "area_um2": A, "physical": false,
                     "pins": {P: {"dir": "INPUT", "shapes": [[layer, x0, y0, x1, y1]]}}}},
     "insts": [{"name": I, "master": M, "x": X, "y": Y, "orient": "R0", "status": "PLACED",
                "halo": [l, b, r, t] or null, "flags": ["macro", "clock", "sink",
                "dont_touch", "physical", "filler"], "pins": {P: NET}}],
     "nets": [{"name": N, "flags": ["clock", "dont_touch", "special"], "length_um": L,
               "pins": [{"inst": I, "pin": P, "x": X, "y": Y, "dir": "OUTPUT"}]}],
     "ports": [{"name": P, "dir": "INPUT", "x": X, "y": Y}]}

A port appears in a net's pins with ``"inst": null`` and the port name as ``pin``. A pin's place
is the centre of its first shape's box. ``halo`` is the macro's placement halo in the database,
or null. The packet buffer's SRAMs have none, and the flow cuts their rows 2 um clear of them.

Outputs
=======

Outputs are written to a temporary folder beside ``--out`` and renamed at the end, so a failed
run leaves nothing half written. The inputs are never written.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``changes.tcl``
     - the change list
   * - ``eco.def``
     - a complete DEF of the edited block, fillers removed, touched nets without wires, written by
       the worker of the typical corner at the end
   * - ``report.json``
     - the figures below, machine readable
   * - ``report.txt``
     - the same, for people
   * - ``workers/*.log``
     - each worker's log

``report.json`` has these fields.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``version``
     - report schema version, 1
   * - ``seconds``
     - wall time of the run, and per pass (``load``, ``drv``, ``setup``, ``hold``, ``check``,
       ``write``)
   * - ``scenes``
     - per scene: ``before`` and ``after`` with ``wns_ps``, ``tns_ps``, ``setup_violations``,
       ``hold_violations``, ``slew_violations``, ``cap_violations``, ``fanout_violations``
       (the tool's own estimate)
   * - ``area``
     - standard-cell area at start and end (um2), its growth and the budget
   * - ``edits``
     - counts per kind (``swap``, ``resize``, ``insert``, ``move``) and per pass, with
       ``commits``, ``trials``, ``cached_trials`` (candidates judged again from a trial of the
       same edit since the last commit, without timing it again), ``projected_trials``
       (candidates refused by projection from an earlier trial), ``bounded_trials``
       (candidates refused by the parallel-path bound) and ``estimated_trials`` (load
       candidates dropped below the unloading estimate)
   * - ``estimator``
     - the per-corner fit (r, c per um, and the median error)
   * - ``left``
     - one entry per violation left: ``scene``, ``kind``, ``endpoint``, ``slack_ps``,
       ``reason``, ``figures`` and, for hold, ``unfixable`` (true or false)
   * - ``predicted``
     - predicted setup and hold slack per scene for every endpoint within two stages of an edit
   * - ``passes``
     - per pass (``load``, ``drv``, ``setup``, ``hold``, ``check``): ``seconds``, ``retimes``,
       ``trials``, ``batches_tried``, ``batches_committed``, ``splits``, ``members_committed`` and
       ``repairs_committed`` (Hold and DRV batches)
   * - ``repair_batches``
     - for ``drv`` and ``hold`` where their batches ran: ``step`` (``accepted``, ``refused``,
       ``dropped``, ``left``, ``splits``, ``members``, ``repairs``, ``no_room``,
       ``removed_for_hold``, ``retimes``, ``seconds``), ``batches``, ``sizes`` and ``hold_repairs``

Reason codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - ``setup_headroom``
     - the insertion point lacks setup slack in some scene for the delay hold needs
   * - ``no_room``
     - no legal place within the window and the displacement cap
   * - ``dont_touch``
     - the point is a dont-touch net or cell
   * - ``clock_gating``, ``clock_net``, ``port_path``, ``macro_pin``
     - the point is a clock-gating cell, a clock net, a port or a macro pin
   * - ``no_gain``
     - every candidate was tried and none improved the violation by the minimum step
   * - ``area_budget``, ``time_budget``
     - the budget ran out (setup leftovers only)
   * - ``setup_goal``
     - setup was not pursued further because the setup goal was met
   * - ``not_run``
     - the pass that would fix it did not run

A hold endpoint counts as shown unfixable only when every insertion point on every one of its
short paths, from the endpoint pin back to the first register or port, is ruled out with one of
``setup_headroom``, ``no_room``, ``dont_touch``, ``clock_gating``, ``clock_net``, ``port_path`` or
``macro_pin``, each with its own figures. ``figures`` then lists every point. A hold endpoint left
for ``no_gain``, ``area_budget``, ``time_budget`` or ``not_run`` is a failure of the run.
A claim is proved again on the final netlist before the report is written, with the structural
rules, the setup headroom and room for the narrowest delay cell within the window and the
displacement cap, since a later edit can open a point. The judge checks each claim again from the
report alone. It waives an endpoint only when
``paths_complete`` is true, the points list is not empty, every point carries a proof code, and
every ``setup_headroom`` point shows a setup slack less the guard below the hold need.

Placement model and legalizer
=============================

The master builds the placement model from the dump. A cell is immovable when it is FIXED (taps,
end caps), a macro, a clock-network cell (clock buffers and inverters, clock-gating cells), a
register or other clock sink, a dont-touch instance, a cell on a dont-touch net, or a multi-row
cell. Fill and decap instances are removed at load and count as free space. A register may still
take a Vt step in place, since the flavors share their width and pin shapes. Its clock pin
capacitance changes by under 0.03 fF (DFFASRHQNx1, RVT to SLVT), and the other sinks of its
clock net are not timed again for that.

Each row is cut into segments at macros with their halos, hard placement blockages, region edges
and immovable cells. A segment keeps its movable cells in a list sorted by x, searched by
bisection. This is the one-row case of the per-sub-row R-tree of the master's thesis on R-tree
incremental legalization (section 4.3, Algorithm 5), with the segment list as the sub-row's tree,
and it keeps that algorithm's rule that every move is computed first and applied only if all
succeed.

Making room for width W at a target x in a segment pushes the overlapped neighbors left and
right, chaining through touching cells until free space absorbs the push. Of every split of W
between the left and the right side, the one with the least total displacement is taken, and
the one nearer the target on a tie. A solution fails if a cell would leave its segment or end
more than the cap (20 sites to start with) from its place in the start database. The cap is
counted from the start place, so repeated pushes cannot add up beyond it.

An inserted cell may go in any segment within ``window_rows`` rows of its ideal point and with
its left edge within 20 um of it along the row. Of every legal place there, the one with the
least cost wins, where the cost is the new cell's distance from its ideal point plus the total
displacement of the neighbors it pushes. Ties go to the lower neighbor displacement, then the
lower row, then the lower x. Free space a few sites away thus beats a push at the ideal point,
because every pushed cell makes its nets touched, and touched nets are rerouted. An upsize first
tries to grow in its own segment over its old footprint, and otherwise is placed like a new cell
within the cap of its start place. A shrink keeps its place.

Every place is on the site grid. Every cell keeps its row's orientation or that orientation
mirrored about the y axis, which the ASAP7 site allows and the flow's mirroring step uses. A legalization is a
list of moves that goes into the transaction with the edit, and the whole is committed or undone
together. ``placement.check()`` reports any overlap, off-site place, wrong orientation or cell
outside a segment, and runs after every commit in the tests.

Parasitic model
===============

Untouched nets keep the SPEF. A net is touched when its connections change, one of its pins
moves, or a cell on it is resized to a master whose pin shapes differ in the LEF. A resize thus
touches every net of the cell, since the old wires would land on the new pins, and a Vt swap
between flavors with identical pin shapes touches none.

The master reads the SPEF network of every touched net and reduces it to a pi model (near
capacitance, resistance, far capacitance, by the first three moments of the driving-point
admittance) and an Elmore delay to each load pin. Pin capacitances are kept apart from wire
capacitance, so that a load moving to another net takes its pin with it.

The estimator builds a rectilinear Steiner tree on the pin places of a net and gives its wire
length, wire capacitance and the Elmore delay to each load. Its resistance and capacitance per
micron are fitted for each corner at start-up against the SPEF of every net with up to 8 pins,
and the fit and its median error are logged and reported.

A touched net's annotation is the SPEF reduction scaled by the estimator's ratio of now to
start, for wire capacitance, resistance and each load's Elmore delay separately, with pin
capacitances added at their present values. The ratio is never taken from a start estimate
below 0.5 um of wire. When a buffer splits a net, both the remaining net and the new net take
the start net's own correction ratio (SPEF over estimate at the start), clamped to 0.5 to 2, so
removed wire is never kept and no value is ever negative. A net with no SPEF and no start net
gets the estimate alone.

A port counts with the load that the SDC sets on it. The master cannot read the SDC, so at start
the engine asks the workers for the pin capacitance of every net that reaches a port and gives
the port what exceeds the net's cell pins, the largest over the modes at each corner.

OpenSTA drops an annotation when a cell on the net is replaced. After every edit the master
therefore re-sends the annotation of each tool-owned net on the edited cells' pins, and the undo
journal restores the annotation that was in force before the trial. After each commit the
workers report the total capacitance of every net the commit touched, and it must equal the
master's within 0.01 fF.

Fix engine
==========

The engine works in rounds of four passes, DRV, setup, hold and check, and stops when a whole
round commits nothing or the time budget ends. The DRV and hold passes first repair their
violations in batches (Hold and DRV batches), and the setup pass first works in batches of its own
(Setup pass by batches). What the batches leave goes to a search of one violation at a time. The
search takes the violations from the workers, worst first, makes a few candidates for each, tries
them as transactions, and commits the best one that the acceptance rule allows. A trial is timed
in every scene before the next choice.
Endpoints that share a path share candidates, so a candidate tried since the last commit is
judged again for the next endpoint from its measured cone rather than timed again. Setup
candidates rank by the guarded TNS they gain, averaged over the setup scenes, so an edit on a
cell that many failing paths share comes first. A setup endpoint's Vt steps are tried before its
resizes and buffers, which are timed only when no step is accepted; on the reduced block at
1000 ps this left the TNS gain unchanged with 17% fewer trials.

.. list-table::
   :header-rows: 1

   * - violation
     - candidates
   * - max slew, capacitance, fanout (within the DRV guard)
     - upsize the driver, buffer the far loads
   * - setup at the setup corner
     - Vt swap toward SLVT and resize of every cell on the worst path, Vt swap of its launching
       and capturing registers, downsize or Vt swap toward RVT of the path's other loads, isolate
       non-critical loads behind a buffer (see Setup candidates)
   * - hold at any corner
     - delay cell on the endpoint pin, delay cell on a branch that carries only short paths, Vt
       swap toward RVT or downsize on cells that only short paths use

Hold has a zero bar, so before the setup pass the engine estimates how many delay cells hold will
need, and sets their area and a third of the time budget aside. The setup pass stops once its
predicted setup-corner TNS is at most 20% of the start's in every mode.

Setup pass by batches
---------------------

The first full-size run showed that a search of one cell at a time cannot reach the setup bar:
the failing endpoints sit behind many near-equal parallel paths, so one cell gains only the gap
to the next path, and thirty minutes held 181 trials. The setup pass therefore works on batches
of cells chosen from one timing state. A batch is one transaction. Its members are planned and
legalized in order, each against the placement that the earlier members left, and a member
without room is left out. The batch is then timed over every endpoint of every scene, and
committed whole or undone whole. The pass runs in four steps, once, in the first round.

1. Survey. The setup-corner workers name every cell output whose worst setup slack is below the
   setup guard. That set is the failing cone. Each cone cell then gets its worst slack over both
   modes, its stage delay (output arrival less the latest data input's, or the clock pin's for a
   register), input slew, load, the hold slack at its output at the hold corners, its stage delay
   at the fast corner, and the number of endpoints below zero behind it, counted through cone cells
   from each such endpoint back to the registers. The capturing register of an endpoint below
   zero joins the cone by its data pin, with the endpoint's slack, since a faster flavor shortens
   its setup time even where its own output has room. The survey counts the cone by Vt flavor and
   by size steps left, and times a what-if in which every cone cell that can take a Vt step takes
   one. The what-if gives the TNS of each scene, the hold endpoints it would take below the
   margin, and each cell's share of fast-corner delay removed by its step. It is then undone, and
   the report gives the TNS drift after the undo.
2. Vt batches. Cone cells whose slack lies in a window at the worst end take one Vt step toward
   SLVT, up to 512 cells a batch, worst first. The window starts at the worst quarter of the range
   from the worst slack up to zero and widens by a quarter after each accepted batch. Cells between
   zero and the guard are left out, since their steps cannot gain the TNS that the batch rule asks
   for; on the full-size start they made every batch of the last window refuse for no gain. A step
   is taken only where the faster flavor has the same width and pin shapes, so it touches no net
   and moves no cell. Registers take steps too. A cell that was in an accepted batch may step
   again once the window reaches it. Once the last window is done, the windows are swept once
   more from the slacks of now, so that members dropped for another member's culprit are tried
   again; members left at the smallest batch size stay out. On the full-size start two batches
   were refused for a WNS that fell 0.02 ps while they gained 234 and 46 ps of TNS, and their
   drops took out 691 members.
3. Size batches. Cone cells below zero, ranked by stage delay times the failing endpoints behind
   them, take one size step up, 64 cells a batch. A larger cell loads its drivers, so a cell is
   left out where the loss it makes upstream exceeds its own stage delay times the endpoints
   behind it, which is more than its step can gain. The loss counts, for each input, the rise of
   the net's capacitance as a share of it, times the driver's stage delay and the failing
   endpoints behind the driver. On the full-size start one such cell cost 794 ps of TNS over 756
   endpoints, and a batch with it in needed seven re-times to find it. The step ends after two
   size batches in a row from which nothing is accepted: on the full-size start most halves of
   eight gained exactly nothing, since the endpoints behind them keep other paths as slow.
4. Per-path search. The search of one endpoint at a time (Setup candidates) takes what is left of
   the setup time. Its candidates are timed slowest stage first, at most 12 for one choice and 24
   for one endpoint.

A batch is accepted when, in every scene:

* setup TNS does not grow and setup WNS does not fall;
* no slew, capacitance or fanout violation appears or grows;
* no setup endpoint at or above the setup guard falls below it;
* no setup endpoint below the guard falls more than the worsening tolerance below its start slack;
* no hold endpoint at or above the hold margin falls below it, none below it falls more than the
  worsening tolerance below its start slack, and hold TNS does not grow;

and the batch gains at least 0.5 ps of setup TNS, averaged over the setup scenes, within the area
left to the setup pass. The rule is stricter than a single edit's: an endpoint passing the guard
may not enter the guard band. A batch timed this way needs no cone. At full size a batch's fan-out
reaches most failing endpoints anyway, and reading every endpoint's slack costs less than tracing
the cones of thousands of pins.

A refused batch first loses the members in the fan-in of the endpoints that broke the rule (for
a pin over a limit, the members on its net and in its fan-in), and is timed once more. Only if it
is still refused is it split in halves, each timed, down to a batch of eight, whose members are
left to the per-path search. Where the culprits name every member, the batch goes straight to the
split. A member counts as named when it lies in the fan-in or loads one of its nets, since a faster
flavor's larger input pin slows the net's driver. One culprit among 512 members costs, after the
batch's first timing, 1 + 2 log2(512/8) = 13 more re-times. The Vt batches may use 20 re-times and
the size batches 40, every timing counted, each also within the setup time. A size batch's nets
first take their extracted reduction and the block is timed once more, which counts too
(Setup candidates gives the reason).

A faster flavor or a larger cell speeds the short paths through it too, so a batch can reduce the
hold slack of endpoints below the margin. The batch's hold debt is every hold endpoint below the
margin at a hold corner whose slack the batch reduced, by more than 0.001 ps, whether it was above
the margin before or already below it. Its repair belongs to the batch. Once the batch is timed,
each endpoint in debt gets a delay cell on a point of its short paths, nearest the endpoint first,
where the point's setup slack in every setup scene less the guard is at least the slow-to-fast
delay ratio that the survey measured (2.5 until measured), times the larger of the need and the
delay cell's own delay. The need is the margin less the endpoint's slack now, so a repair covers
a shortfall that the endpoint had before the batch as well. The delay cell is the smallest of the
configured masters whose delay covers the need and 1 ps more, legalized in the open transaction,
and the batch with its repairs is timed again, up to two rounds. The gain of a repair on the
endpoint pin itself calibrates its master's delay. A repair on a branch does not, because the
endpoint's other short paths can hold its gain below the cell's delay.

Where debt is left after the repair rounds, the batch members on the short paths below the margin
of the endpoints still in debt leave the batch, never their whole fan-in, since on a counter or a
deficit register that fan-in is the failing carry chain itself, and the batch is built and timed
again without them. Where no member lies on those paths, the batch is refused with those endpoints
as its culprits. Hold debt is never left to a later pass, so a batch cannot deepen a hold failure
that the hold pass would later find without room. A counter bit whose short path already sits
below the margin and whose XOR is on its failing carry path thus either gets its delay cell with
the batch or keeps its XOR out of it.

The members' area counts against the area left to the setup pass, and their repairs' area
against the whole budget left, which the hold reservation holds for them.

The hold reservation is set from the survey, not only from the hold slacks of the start, which on
the packet buffer are all above the margin. For each cone cell the hold slack at its output, less
the fast-corner delay that its step removes, is compared with the margin. The cell's debt is its
shortfall below the margin after the step less the shortfall it has already, which the reservation
counts with the hold endpoints below the margin. A cell whose output is already below the margin
therefore owes the whole delay its step removes. The debts are summed and divided by the smallest
delay cell's delay, rounded up. One cell for every hundred cone cells,
rounded up, is added as a floor. The reservation is estimated again after every batch.

The stop rule is checked before each batch and each endpoint: once the predicted setup-corner TNS
of every mode is at most 20% of the start's, no further setup edit is made. A batch can pass the
goal in one commit. The report gives each step's time, re-times, accepted, refused, dropped and
split batches, every hold repair with its delay cell, displacement, the cells it pushed and
whether its row segment ends at a macro's halo, and the standard-cell leakage at the typical
corner before and after the run.

Setup candidates
----------------

The stock flow leaves most cells on a failing path SLVT, and the slowest stages at the size that
suits their load. The gain then lies in the smaller cells between them, so every cell on the
endpoint's worst path is a candidate, not only the slowest stages:

* its Vt step toward SLVT, by one flavor and by two;
* up to four larger sizes of its family, nearest first, with at most three times its drive;
* up to three smaller sizes, the nearest, one between and the smallest.

The larger sizes go past the next one because ASAP7's sizes are not monotonic in speed. At the
slow corner BUFx4 and BUFx5 are much slower than BUFx4f and BUFx6f, and an x2 of OR3, OR4 or OR5
is slower than its x1 at the loads these paths carry.

A net on the path often has other loads whose own paths have room. Each such load with a worst
setup slack of at least 20 ps beyond the guard can take up to three smaller sizes or a Vt step
toward RVT, which unloads the critical driver. Up to eight such cells are taken per path, those
with the most slack first, and the acceptance rule keeps their own endpoints passing. A step
toward RVT lowers an input pin by a few hundredths of a femtofarad (AO21x1's A1 at the slow
corner: 0.556 fF in SLVT, 0.535 in LVT, 0.515 in RVT), which on a wide net gains nothing that the
acceptance rule takes. Each load candidate is therefore first estimated: the fall of its input
capacitance on each path net, times that stage's cell and wire delay per fF of the net's
capacitance, doubled for the slew it passes on. A candidate estimated below 0.5 ps is dropped
untimed and counted in the report as below the unloading estimate. Isolation
buffers are tried on up to four nets of the path, those with the most pins first, in the first two
buffer masters.

When a candidate is committed, the other accepted candidates of the same trials that edit a
different cell are planned and timed again, one by one and best first, with the commits before
them in place. Each goes through the acceptance rule again and is committed if it passes, up to
eight per choice, while the endpoint still fails.

An edit can gain on its endpoint no more than the slack of the worst path to that endpoint that
the edit cannot speed up, since that path keeps its slack or loses some. Such a path passes
through no cell of the edit and no net on which the edit can speed a path: for a resize, a buffer
or a plan that moves cells, every net they touch; for a Vt step in place with the same pin
shapes, which changes no wire, only an input net whose pin capacitance at the setup corner
falls, since where it stays or rises a path that shares the net but not the cell only slows. Before an endpoint's
trials the engine reads the 20 worst paths to it. A candidate with such a path less than 0.5 ps
behind the worst one (the least gain that the acceptance rule takes), or with the worst path
itself among them, is refused without a trial and counted in the report as bounded by a parallel
path. Where no path read qualifies, or where the edit touches a clock net (which moves the
capture of every path), the candidate is timed. The bound ignores one coupling: the timer keeps
one slew per pin, so an edit on a path that reconverges with a bounding one can move the latter a
little, and a refused candidate could then have gained slightly more than its bound. Wide
datapaths, like the scheduler's deficit update, have many paths within a picosecond of the worst.

A trial keeps its change of every endpoint's slack in its cone. While the connections of the
edited cell's nets and the master and place of every cell on them are as they were, a later
endpoint judges the same candidate by adding those changes to the slacks of now and applying the
acceptance rule, with no new trial. A candidate that is accepted that way is timed again, and any
change near the edit drops the record. The log names these as projected.

An edited net is timed from the master's pi model and Elmore delays, which run slower than the
timer's own reduction of the extracted network. On the reduced block at 1000 ps, giving the
1,523 nets of the failing paths' cells their own reduction with no edit cost 99 ps of TNS. Before
an endpoint's trials, the nets that its resizes and buffers will annotate therefore take their
extracted reduction, as an undo gives them in any case, so that a trial compares like with like.

Hold and DRV batches
--------------------

A tightened sign-off case brings hundreds to thousands of hold endpoints and a few hundred pins
over a slew or capacitance limit, and a full-size re-time takes 7 to 9 s, so one transaction for
each violation would fit only 67 to 86 of them in ten minutes. The DRV and hold passes therefore
repair in batches, with the transaction, the hold debt repairs and the drop-then-split of the
setup pass by batches. A batch takes one repair for each of its members from one timing state. Its
members are legalized in turn, each against the placement that the earlier ones left, and the
batch is timed once over every endpoint and DRV pin of every scene, given its hold debt repairs,
and committed whole or undone whole. Batches follow one another until no violation is left to
them, and the search of one violation at a time then takes the rest.

A hold member is an endpoint below the hold margin at a hold corner, taken worst first with the
scene where it is worst, unless the search tried it at its present slack and found nothing. Its
repair is a delay cell chosen as a setup batch chooses a hold debt repair: the nearest point of
its short paths with the setup headroom given there, and the smallest configured master whose
delay covers the need and 1 ps more. The points behind it are kept, in order, for a member that
finds no room. A delay cell's reach is the set of endpoints whose
arrival it moves. For a cell on the endpoint pin it is that endpoint. For a cell on a branch it is
every endpoint fed by the loads it takes, through combinational cells up to registers, ports and
macros. A branch whose walk passes 2,000 pins is not offered in a batch.

A DRV member is the worst pin over a guarded limit (DRV guard) on one net, nets worst first by
their excess over it, with the scene where it is worst. A buffer of the first configured buffer
master is offered for up to four sets of the net's movable loads:

* the farther half;
* the farther third, for a net that one buffer on half its loads cannot bring under the guarded
  limit, since the acceptance rule takes a smaller excess on the driver but no new one on the
  buffer, and the next round takes another third;
* the half with the least hold slack at the hold corners, where one of them lies less than 10 ps
  above the hold margin;
* all of them.

A buffer speeds the driver for the loads it keeps, and behind the buffer a load is slowed instead.
On the reduced block's tightened case, a buffer on the farther half of a reset net of 49 loads
sped a kept synchronizer's removal check from 12.45 to 10.82 ps, under the 12 ps margin, and one
on all 49 loads carried the whole 3.5 fF excess itself, so the pin was left. With the guard, the
largest reset net (69 loads, 76.6 fF at FF) split in halves left 41.8 fF on the buffer, over the
guarded 40.0 fF. A member's repairs are, in order:

* for slew, the driver's smallest upsize whose drive is at least 1.1 times its own drive times
  the overload ratio (the value over the guarded limit, the worst over the scenes), where the
  driver may be resized;
* the buffers, in the order above;
* the driver's largest upsize where no upsize covers the ratio, and for capacitance the covering
  upsize.

A capacitance limit set on the design does not grow with the driver, so an upsize first would only
cost a refused batch. A pin over a fanout limit takes the buffers only. A member's claim is every net its repairs touch:
all nets of a resized driver, and the net a buffer splits.

Members are chosen so that they do not interact. A hold member joins a batch only where its reach
meets no other member's, and a DRV member only where its claim meets no other member's. A hold
member that has no room at its first point takes the next one whose reach keeps clear of the other
members. Members are taken from the first twice the batch size of the violations left, and join
while the area of their first repairs fits the area left to the pass, up to the batch size. The
batch size is the smaller of the size set by the re-time cost and the cap set by the batches
before:

* size by cost = the violations left (endpoints, or nets for DRV) divided by a quarter of the
  re-times that the time left holds, or by one where that quarter is less, rounded up, kept
  between 8 and 256 members and no more than the violations left;
* the re-times that the time left holds are the seconds left divided by the median of the last
  eight re-times of the run (the upper of the two middle ones), or by 10 s before the first;
* the seconds left are the time left in the run for the hold pass, and for the DRV pass the time
  left less the third kept for hold while any hold endpoint is below the margin;
* the cap is 256 at the start of a pass. After a batch, with its drops and halves, it is half the
  members that batch held (down to one) where fewer than half of them were committed, twice as
  many (up to 256) where every one was, and otherwise as many.

A batch whose members mostly fail costs more timings in its halves than its members would alone,
which the cap stops.

The first timing of every batch so fits in a quarter of the re-times left, and the rest is left to
the repair rounds, drops, splits and the search that follows. A refused batch of 64 with one
culprit costs at most 1 + 2 log2(64) = 13 more re-times.

A pass's batches start from a full reading of every endpoint and DRV pin where an edit or an undo
came after the last one. Before each batch the nets that its members' first repairs would touch
take their extracted reduction and the block is timed once, as before a size batch. An undo leaves a touched net with
that reduction, so a refused batch then leaves the timer where the batch found it, and its drops
and halves are judged against the same state.

A hold or DRV batch is accepted when, in every scene:

* no setup endpoint at or above the setup guard falls below it;
* no setup endpoint below the guard falls more than the worsening tolerance below its start slack;
* setup TNS grows by no more than what is left of the scene's allowance for hold and DRV edits
  (Acceptance rule), which the batch then spends;
* no hold endpoint at or above the hold margin falls below it, and none below the margin loses
  more than 0.001 ps;
* hold TNS does not grow;
* no DRV violation appears or grows, against the guarded limit;

and each member's own target gains at least 0.5 ps (the hold slack of its endpoint in its scene,
or the excess of its pin over the guarded limit), within the area left to the pass. A pin that no
longer appears in the DRV table has no excess left.

A refused batch first loses the members that its culprits name, and is timed once more. A member
is named when the cell it edits or inserts, or for an inserted cell the driver of its net, lies in
the fan-in of a culprit endpoint, or when the cell it edits or inserts loads a net of that fan-in.
For a pin over a limit, the cells on its net count as well. A member whose own target gained less
than 0.5 ps is named itself. If the batch is still refused, it is split in halves, each timed,
down to single members. A batch in which no member had room is not timed and not split.

A member leaves the batches for the search of one violation at a time when it is refused alone,
when none of its points offered has room, when it leaves a batch for hold debt without a repair,
when it has been dropped twice, or after 8 committed batches. An endpoint or pin with no repair to
offer goes there at once. The search alone proves a hold endpoint unfixable (Reason codes): the
batches' headroom rule asks for more than the proof, so a point that the batches pass over is no
proof. A hold endpoint that the batches leave is listed as unfixable only by the search or at
the end of the run, with the figures of every point.

The report gives, for each pass, the seconds, the re-times (every timing of the block after an
edit, every single trial and every full reading of the endpoints), the single trials, the batches
timed, committed and split, and the members and hold debt repairs committed. For the hold and
DRV batches it gives the timings accepted and refused (halves included), the members dropped and
left, the batch sizes chosen and every hold debt repair.

Acceptance rule
---------------

A trial is accepted when all of these hold in every scene:

* its target improves by at least 0.5 ps;
* no endpoint gains a violation (setup slack below the setup guard, or hold slack below the hold
  margin, where it was above before), except that a setup edit may move a setup endpoint into
  the guard band between zero and the guard, and never moves a passing endpoint below zero;
* no violating endpoint, nor one moved into the guard band, gets worse than at the start of the
  run by more than the worsening tolerance, counted cumulatively from its start slack;
* for a setup edit, no scene's hold TNS grows, and no scene's guarded setup TNS grows, where the
  guarded TNS sums each endpoint's slack below the setup guard rather than below zero;
* for a hold or DRV edit, no scene's hold TNS grows, and setup TNS may grow only within a
  per-scene allowance of 5% of that scene's start setup TNS, spent cumulatively over the run;
* no DRV violation appears or grows, where a slew or capacitance pin counts as violating once it
  is within the DRV guard of its limit;
* the area stays within the budget left to the pass.

A setup edit on a cell that many failing paths share often slows a side path that has just
over the guard. On a reduced block at 1000 ps, such a resize gained 2.7 ps on each of about 30
failing endpoints while one passing endpoint fell from 5.07 to 1.93 ps, and a hard guard rejected
it for every endpoint in turn. Counting the guard band in the guarded TNS weighs that loss
against the gain, and the floor of zero keeps the edit from making a failure of its own.

The allowance comes from the gap between the 20% stop of the setup pass and the 30% bar. Without
it, a delay cell whose input capacitance slows a failing setup path by 0.1 ps is rejected, and a
fixable hold failure stays against a bar of zero.

Cost
----

The cost of a candidate is its added area in um2 (never below zero), plus 0.05 per um of total
displacement of its moves, plus 0.01, so a Vt swap is cheap but not free. The accepted candidate
with the largest gain per cost wins. Ties go to the larger gain, then to the lower name, so a run
is deterministic.

Margins
=======

The hold margin, the setup guard and the worsening tolerance are derived from two measured
distributions: the per-endpoint slack noise between the start and the no-edit rerun, and the
error of the predicted slack against the judged slack after reroute, over endpoints within two
stages of an edit. A margin covers the 1st percentile of both at once:

* hold margin: the 1st percentile of the hold noise in the worst scene plus that of the hold
  prediction error;
* setup guard: the same for setup;
* worsening tolerance: a loss that the tool predicts on an endpoint may be judged worse by the
  spread of the prediction error (1st to 99th percentile), so it is at least that spread.

The full-size start at 1420 ps and its tool run give the first full-size figures (run records of
the full-size start and of the tool at 1420 ps). The rerun moved hold slack by -9.9 ps at the
1st percentile (slow corner; -9.4 ps at the fast corner) and setup slack by -7.7 ps (fast
corner), and the prediction error's 1st percentiles were -1.9 ps for hold and -2.3 ps for setup,
with a spread of 4.2 ps for setup. Rounded up to whole picoseconds, that derives a hold margin of
12 ps, a setup guard of 10 ps and a worsening tolerance of 5 ps. The packet buffer's
configuration sets them, for both of its sizes; the tool's defaults stay at 5 ps for a block
with no measurement of its own. The full-size run above was made with 5 ps, before they were
derived.

The reduced block gave the first measurement (run record of the reduced packet buffer at
1150 ps): a full reroute moved hold slack at the fast corner by -3.7 ps at the 5th percentile and
-6.2 ps at the 1st, and setup slack at the slow corner by -7.1 and -9.6 ps, and the judged slack
of endpoints within two stages of an edit lay -3.7 to +1.5 ps from the prediction.

DRV guard
---------

A reroute moves slew and capacitance as it moves slack, and a net that the tool has just brought
under a limit can be judged over it. The tool therefore repairs and accepts against the slew and
capacitance limits less a guard, ``margins.drv_guard``, a share of each pin's limit. A pin within
the guard is a DRV member, and an edit that moves a pin into the guard, or deeper into it, is
refused as a DRV violation that appears or grows. A fanout limit counts cells, which a reroute
does not change, so it has no guard. The report lists as left only pins over the limit itself,
and the log counts the pins left within the guard.

We derived the guard on the reduced block's tightened case at 1150 ps, from the start and its
no-edit reroute, in which the 2,045 nets of the tool's run were rerouted and extracted again. Each
pin's slew and capacitance came from fresh OpenSTA sessions on the judge's netlist and SPEF, in
every mode and corner. The pins that count are those on rerouted nets at half their limit or more
at the start, since no other can come near it. Their rise as a share of the limit, over the six
scenes:

============ ====== ================ ================ =======
Check        Pins   95th percentile  99th percentile  Largest
============ ====== ================ ================ =======
slew         6,938  4.8%             8.7%             10.1%
capacitance  194    1.1%             1.2%             1.2%
============ ====== ================ ================ =======

The slew figure is 6.8% at SS, 8.7% at TT and 9.9% at FF. The largest rises lie on the buffered
reset nets, where each buffer passes on the change of the net before it (one of them rose from
178.6 to 193.9 ps at SS). The guard is the larger 99th percentile rounded up to a whole percent,
9%, so the 205 ps slew limit is worked to 186.6 ps and the 44 fF capacitance limit to 40.0 fF.
The start's DRV members grow from 118 slew pins on 5 nets and 18 capacitance nets to 328 slew pins
on 13 nets and 22 capacitance nets. The guard covers the reroute's noise only, not the error of
the tool's own estimate of an edited net.

The timer lists only the pins over a limit, or the worst pins by slack, so the worker asks for the
worst 64 and doubles the count until the last pin listed has a slack of at least the guard times
the largest limit listed. The next call starts from one and a half times the pins that were
needed. A pin within the guard of a larger limit than any listed, with more slack than every
listed pin, would be missed. On the reduced start at SS the violator listing took 25 ms and the
guarded one 60 ms from a count of 512 (169 ms with its doublings from 64), where a listing of all
29,960 slew pins took 617 ms. A listing of 4,096 took 848 ms, more than the full one. In the
tool's worker a reading of the DRV table took 66 to 71 ms without the guard and 113 to 117 ms with
it (215 ms the first time).

Input checks and exit codes
===========================

The tool checks its inputs before any edit and stops on the first failure with a message that
names the input and the fault.

* Every option and configuration key is known.
* Every input file exists.
* Every net with a driver and a load has a SPEF net, each SPEF net's pins match the database's
  connections, and no net's capacitance is outside the bounds set by its routed length (a stale
  SPEF).
* Every placed master and every master the engine may choose has Liberty at every corner, apart
  from physical-only masters.
* The SDC of each mode reads without error or warning of an unknown object.
* No cell is unplaced or overlapping, and the database is routed.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - the run ended and wrote its outputs
   * - 2
     - an input failed a check; nothing was written
   * - 3
     - a worker failed during the run; nothing was written
