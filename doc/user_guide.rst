================
teco user guide
================

teco repairs the timing of a routed and extracted ASAP7 block after the stock flow has finished.
It reads the routed database, its netlist, Liberty for every corner, one SDC per mode and one
SPEF per corner. It then clears max slew and capacitance, hold in every corner and mode, and most
of the slow-corner setup failures. Its fixes are Vt swaps, resizes, buffers and hold delay cells,
and each one is legalized as it is made. Neighbors slide along their row segment, within a cap
counted from their start place, so every timing figure the tool counts on belongs to a legal
placement. A run hands back three files: a change list that replays on a fresh copy of the start
database, an ECO DEF of the edited block, and a report that gives a reason for every violation
left. The ECO route and extraction that follow are ours to run, and this guide shows how.

The tool never edits these:

* clock nets, which are the nets that reach a register's clock pin, traced back through
  buffers, inverters and clock gates, and every cell that drives one;
* clock-gating cells, and any other cell with an input on the clock tree;
* registers, apart from a Vt step in place, which keeps their width and pin shapes;
* dont-touch nets and cells (marked in the database, or listed in ``dont_touch_nets``), and
  every cell with a pin on a dont-touch or clock net;
* macros, fixed cells (taps, end caps), multi-row cells and ports.

None of these moves either. The legalizer treats them as walls and cuts the rows at them, at
hard placement blockages and at any halo that the database holds. A flow that keeps its macro
halos out of the rows instead (as ORFS does with ``MACRO_ROWS_HALO_X`` and ``_Y``) needs nothing
more. Fill and decap cells are removed at load and count as free space, and the ECO route puts
fill back.

Installing
==========

We run teco from a checkout of the project. It needs these tools on the ``PATH``:

.. list-table::
   :header-rows: 1

   * - tool
     - used for
   * - ``openroad`` (with its ``-python`` mode)
     - one worker per scene, the design dump, the replay and the ECO route
   * - ``sta`` (OpenSTA)
     - the SDC check, and the judge's timing table
   * - Python 3.11 or later, with ``pip install -r requirements.txt``
     - the master process (``tomllib`` needs 3.11, and the Steiner estimator needs numpy)
   * - ``signoff``
     - judging the routed result (placement, routing, equivalence and the frozen check)

Two settings of the environment matter.

* ``FLOW_HOME`` is the ORFS ``flow`` folder. Configurations name the ASAP7 Liberty and LEF under
  ``$FLOW_HOME/platforms/asap7``, and the judge's scripts find the Liberty there.
* ``SIGNOFF_SDC_TCL`` names signoff's SDC helpers, ``sdc.tcl`` in the folder above signoff's
  ``bin`` (``/opt/signoff/sdc.tcl`` on our machines). The packet buffer's SDC uses one of them
  (``at_mean_arrival``) for its port budgets, and sources the file when signoff has not loaded it
  already. The Makefile exports it. When teco is run by hand it must be exported first, or the
  SDC check fails with the SDC's own message.

.. code-block:: sh

    export FLOW_HOME=/opt/orfs/flow
    export SIGNOFF_SDC_TCL=$(dirname $(dirname $(realpath $(command -v signoff))))/sdc.tcl
    python3 -m teco --version

The last line prints ``teco 1.0``.

Block configuration
===================

A block is described by one TOML file. It names every input and the cells the tool may place. A
relative path counts from the folder of the configuration file, and ``$NAME`` is replaced from
the environment, so one file can serve several runs of the flow. A variable that is not set is an
input error. A file key may hold a glob, which must match at least one file. A key that takes a
list also takes a single string.

.. code-block:: toml

    odb = "$START/6_final.odb"
    verilog = "$START/6_final.v"
    lef = [
        "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
        "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef",
    ]
    scenes = ["func:SS", "func:TT", "func:FF", "test:SS", "test:TT", "test:FF"]
    setup_corner = "SS"

    [liberty]
    SS = [
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
        # ... the other groups and flavors, as listed below
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib",
    ]
    TT = ["..."]
    FF = ["..."]

    [spef]
    SS = "$SPEF/SS.spef"
    TT = "$SPEF/TT.spef"
    FF = "$SPEF/FF.spef"

    [sdc]
    func = "constraints/func.sdc"
    test = "constraints/test.sdc"

    [masters]
    delay = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
             "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]
    buffer = ["BUFx2_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R"]

    [margins]
    hold_ps = 12.0
    setup_guard_ps = 10.0
    worsen_ps = 5.0

The Liberty of a corner must hold every Vt flavor the block may use and every macro, and it
should be the set that the judge reads, so that the tool and the judge time the same cells.
``python3 flow/asap7_libs.py SS`` prints that set for one corner: the AO, INVBUF, OA, SIMPLE and
SEQ groups in RVT, LVT and SLVT, and the packet buffer's SRAMs (our block's own SRAMs go in their
place). The block's macros can be read from its netlist, for example with ``grep -o
'fakeram7_[0-9x]*' 6_final.v | sort -u``, and each needs its LEF and its Liberty at every
corner. We name each file rather than use a broad glob, since the platform folder also holds SRAM
flavor cells, placeholder flip-flops and a second release of the fast-corner RVT SIMPLE group.

Each corner's SPEF is extracted from the start database by ``flow/write_spef.tcl``, with
``SPEF_ODB`` and ``SPEF_DIR`` set in the environment. The ASAP7 platform has one extraction rule
set, so the three files hold the same parasitics and the corners differ in their Liberty alone.

Keys
----

Every key is listed here. Any other key, at the top or inside ``[masters]``, ``[limits]`` or
``[margins]``, is an input error. The corner names under ``[liberty]`` and ``[spef]`` and the mode
names under ``[sdc]`` are ours to choose.

.. list-table::
   :header-rows: 1
   :widths: 22 44 12 22

   * - key
     - meaning
     - unit
     - default
   * - ``odb``
     - routed start database, read only (required)
     - path
     - none
   * - ``verilog``
     - netlist written from that database, used to link the design for the SDC check (required)
     - path
     - none
   * - ``lef``
     - technology, cell and macro LEF files (required). The tool takes masters and pin shapes
       from the database, so these are only checked to exist.
     - paths
     - none
   * - ``liberty.<corner>``
     - Liberty files of one corner, with every flavor and every macro (required for every
       corner)
     - paths
     - none
   * - ``spef.<corner>``
     - SPEF of the start at that corner, one file (required for every corner of a scene)
     - path
     - none
   * - ``sdc.<mode>``
     - SDC of one mode, one file (required)
     - path
     - none
   * - ``scenes``
     - ``mode:corner`` pairs of a listed SDC and Liberty, one worker each (required)
     - list
     - none
   * - ``setup_corner``
     - corner whose setup TNS the setup pass works on
     - name
     - the scenes' corner when they have only one, and required otherwise
   * - ``hold_corners``
     - corners where hold is fixed
     - names
     - every corner of the scenes
   * - ``fillers``
     - masters removed at load and counted as free space (globs)
     - globs
     - ``["FILLER*", "DECAP*"]``
   * - ``physical_only``
     - masters without Liberty that are allowed in the database (globs)
     - globs
     - ``["TAPCELL*", "FILLER*", "DECAP*"]``
   * - ``dont_touch_nets``
     - nets to leave alone besides those marked in the database
     - names
     - ``[]``
   * - ``masters.delay``
     - hold delay cells the engine may insert
     - masters
     - ``[]``, so hold can only downsize or step toward RVT
   * - ``masters.buffer``
     - buffers the engine may insert for slew, capacitance and setup
     - masters
     - ``[]``, so no buffer is inserted
   * - ``masters.families``
     - size families that may be resized, matched against the name without its size and flavor
       (``NAND2`` for ``NAND2x1p5_ASAP7_75t_L``)
     - globs
     - ``["*"]``
   * - ``limits.cap_sites``
     - most a neighbor may end from its start place
     - sites
     - 20
   * - ``limits.window_rows``
     - rows above and below the ideal point where an inserted cell may go
     - rows
     - 3
   * - ``limits.area_growth``
     - standard-cell area the run may add, as a fraction of the start's
     - fraction
     - 0.03
   * - ``limits.minutes``
     - time budget of the run, load included
     - minutes
     - 30
   * - ``margins.hold_ps``
     - hold slack every endpoint is brought to
     - ps
     - 5
   * - ``margins.setup_guard_ps``
     - setup slack below which an endpoint counts as failing setup
     - ps
     - 5
   * - ``margins.worsen_ps``
     - most a failing endpoint may lose from its start slack over the run
     - ps
     - 5

Limits must be numbers. ``cap_sites`` and ``window_rows`` are taken as whole numbers, and none
of the limits may be negative (``minutes`` must be above zero). An inserted cell may also go at
most 20 um along the row from its ideal point. This is fixed, not a key. The margins' defaults
suit a block with no measurement of its own. The section Margins below derives a block's own.

Input checks
============

Every command first loads the configuration and checks its keys and files. ``run`` and
``check`` then check the database, the Liberty and the SPEF, with the SDC check running beside
them, all before any edit. The first fault found stops the tool with status 2 and one line on
standard error that begins ``teco: input error:`` and names the input and the fault. Nothing is
written and the design is untouched. A fault found early is reported only once the SDC check
ends (about 10 s on the reduced packet buffer, 50 s at full size).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - message (after ``teco: input error:``)
   * - command line
     - ``command line: unrecognized arguments: --minuts 6``, ``option --jobs 0: must be at least
       1``, ``option --minutes 0.0: must be positive``, ``option --out DIR: would write over an
       input``
   * - configuration file
     - ``configuration FILE: file not found``, or the TOML reader's message
   * - keys
     - ``configuration FILE: unknown key setup_corners``, ``configuration FILE [limits]: unknown
       key cap_site``, ``configuration FILE: key spef missing``, ``configuration FILE: masters
       must be a table``, ``... must be a list of strings``, ``... must be a number``
   * - files
     - ``configuration FILE: liberty.SS file PATH not found``, ``... pattern PATTERN matches no
       file``, ``... names an unset variable in ITEM``, ``spef.SS must name one file, it names 3``
   * - scenes and corners
     - ``scene func:XX is not mode:corner of a listed sdc and liberty``, ``scene func:FF has no
       spef.FF``, ``scene func:SS listed twice``, ``scenes is empty``, ``setup_corner missing and
       the scenes have several corners``, ``setup_corner XX is in no scene``, ``hold corner XX is
       in no scene``, ``liberty and sdc need one entry each at least``, ``limits must be positive``
   * - database
     - ``odb PATH: cannot be read (...)``, ``odb PATH: cell NAME is unplaced (N cells in all)``,
       ``odb PATH: cells A and B overlap``, ``odb PATH: net NAME has no routed wire, so the
       database is not routed``, ``odb: openroad is not installed, so the database cannot be
       read``
   * - Liberty
     - ``liberty.SS: placed master M has no Liberty cell at corner SS``, ``liberty.SS: master M,
       which the engine may choose, has no Liberty cell at corner SS``, ``masters: M is not a master
       of the database``, ``liberty PATH: holds no cell``
   * - SPEF
     - ``spef.SS PATH: net NAME has a driver and a load but no SPEF net``, ``spef.SS PATH: net NAME
       connections differ (SPEF has ... that the database lacks; database has ... that the SPEF
       lacks)``, ``spef.SS PATH: net NAME has C fF for L um of routed wire, outside LOW to HIGH fF
       at the block's median R fF/um, so the SPEF is stale``
   * - SDC
     - ``sdc.func PATH:`` and the timer's first error, or its first line about an object not
       found or unknown, ``sdc.func PATH: the netlist or Liberty did not load (...)``,
       ``sdc.func: sta is not installed, so the SDC cannot be checked``

Masters that the engine may choose are the listed delay and buffer cells and every size and
flavor of the families in use, so a family whose LVT sizes lack Liberty at one corner stops the
run even when no such cell is placed. The SPEF bounds are a fifth and five times the block's
median capacitance per micron of routed wire, each widened by 0.5 fF. The SDC is read by a plain
OpenSTA session with ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER`` set to the scene's mode and corner.

Commands
========

.. code-block:: sh

    python3 -m teco run BLOCK.toml [--out DIR] [--minutes N] [--jobs N]
    python3 -m teco check BLOCK.toml [--jobs N]
    python3 -m teco replay BLOCK.toml CHANGES.tcl OUT.odb
    python3 -m teco --version

``run`` repairs the block and writes its outputs to ``--out`` (``teco_out`` by default). It
writes into a hidden folder beside it and renames that at the end, so an earlier output is
replaced whole and a failed run leaves it as it was. ``--minutes`` overrides ``limits.minutes``.
It is a cap, and a run ends earlier when a whole round commits nothing. ``--jobs`` (six or the
machine's cores, whichever is fewer) sets how many workers load at once and how many processes
the checks and the estimator's fit use. Every scene gets its own worker in any case, and each
worker's timer takes the cores the process may use divided by the scenes, one to four threads,
so ``taskset`` is the way to hold a run to fewer cores.

``check`` runs the input checks alone and prints ``teco: inputs of BLOCK.toml pass every check
(N instances, M scenes)``. ``replay`` applies a change list to a fresh copy of the start database,
with fillers removed, and writes ``OUT.odb``. It prints nothing when it succeeds, and it refuses
to write over an input. The replayed database differs from the start only in the fillers and in
the masters, places and connections that the change list names.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - the command ended and wrote its outputs (``--version`` and ``--help`` too)
   * - 2
     - an input failed a check or the command line was wrong, and nothing was written
   * - 3
     - a worker or the replay failed or the run was stopped, and nothing was written

A failed run prints ``teco: run failed:`` with the cause and a trace, and a failed replay prints
the replay's first ``replay:`` line.

What a run does
===============

The run loads one worker per scene while the inputs are checked. Each worker is an ``openroad``
process that holds the database with one corner's Liberty and SPEF and one mode's SDC. The master
then fits its wire estimator to the SPEF and works in rounds of four passes: DRV, setup, hold and
a check. It stops when a whole round commits nothing or the time runs out, keeping 5% of the
budget for writing.

Every pass takes its violations worst first and tries a few candidates for each as transactions.
A trial is legalized, timed in every scene, and accepted only when its target gains at least
0.5 ps and no other endpoint is pushed past the margins or loses more than ``worsen_ps``. The
best accepted candidate by gain per cost (added area plus neighbor displacement) is committed,
and the next choice is made with it in place.

* The DRV pass upsizes the driver or buffers the far loads of each slew, capacitance or fanout
  violation.
* The setup pass works on the setup corner. It surveys the cone of the failing endpoints, then
  gives the cells of the worst paths Vt steps toward SLVT and size steps in batches, each batch
  one transaction timed over the whole block with the hold repairs it needs, and then searches
  path by path. It stops once its predicted setup-corner TNS is at most 20% of the start's in
  every mode. Area for the hold cells that hold and the batches will need is set aside, and
  while hold violations remain it leaves a third of the time budget to hold.
* The hold pass brings every endpoint of the hold corners to ``hold_ps``. It tries a delay cell
  on the endpoint pin or on a branch whose other loads have setup room, and downsizes or steps
  toward RVT the cells that only short paths use.

Outputs
=======

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``changes.tcl``
     - the change list
   * - ``eco.def``
     - a complete DEF of the edited block, with fillers removed and no wires on touched nets
   * - ``report.txt``
     - the report, for people
   * - ``report.json``
     - the report, machine readable
   * - ``teco.log``
     - every trial and commit
   * - ``workers/MODE-CORNER.log``
     - each worker's log

Change list
-----------

The change list is a Tcl script whose first line is ``# teco change list``. Each group is one
committed fix with the neighbor moves that made room for it, in commit order. It runs on a
database that has ``teco/tcl/eco.tcl`` loaded and its fillers removed, which is what the replay
and the ECO route do.

.. code-block:: tcl

    # teco change list
    eco::begin 1
    eco::swap _13047_ AO221x1_ASAP7_75t_SL
    eco::commit
    ...
    eco::begin 5
    eco::swap {u_bufmgr.free_count\[6\]$_DFFE_PN1P_} DFFASRHQNx1_ASAP7_75t_SL
    eco::commit
    ...
    eco::begin 9
    eco::move place3387 27918 72360 R0
    eco::move _14482_ 28188 72360 R0
    eco::swap _14482_ INVx2_ASAP7_75t_SL
    eco::commit

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``eco::begin ID``, ``eco::commit``
     - open and close one fix (a group left open is an error)
   * - ``eco::swap INST MASTER``
     - a Vt swap or a resize, in place
   * - ``eco::move INST X Y ORIENT``
     - a place in database units (lower-left corner) and an orientation
   * - ``eco::insert_buffer NAME MASTER NET NEW_NET LOADS X Y ORIENT``
     - a new cell driven by ``NET`` that drives ``NEW_NET``, which takes the listed loads
       (``inst/pin`` or port names)

New cells and nets are named ``teco_<kind>_<n>`` and ``teco_net_<n>``, with ``n`` counting
commits. Names that hold characters special to Tcl are braced, as in group 5 above. Two runs on
the same inputs give byte-identical change lists.

Report
------

``report.txt`` gives, for every scene, the worst and total setup slack and the violation counts
before and after, then the area, the edits by pass, the time per pass, the estimator's fit, and
every violation left with its reason and figures. ``report.json`` holds the same figures.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - content
   * - ``version``, ``tool_version``
     - report format (1) and tool version
   * - ``seconds``
     - wall time of the run (``total``) and of ``load``, ``drv``, ``setup``, ``hold``, ``check``
       and ``write``
   * - ``scenes``
     - per scene, ``before`` and ``after``, each with ``wns_ps`` (0 when none fails), ``tns_ps``,
       ``setup_violations``, ``hold_violations``, ``slew_violations``, ``cap_violations`` and
       ``fanout_violations``, as the tool's own workers time them
   * - ``area``
     - ``start_um2``, ``end_um2``, ``growth_um2``, ``growth_fraction`` and ``budget_um2`` of
       standard cells (macros, taps and fill left out)
   * - ``edits``
     - ``swap``, ``resize``, ``insert``, ``move``, ``commits``, ``trials``, ``rounds``, the same
       per pass in ``by_pass``, and the setup candidates settled without a trial of their own
       (``cached_trials``, ``projected_trials``, ``bounded_trials``, ``estimated_trials``)
   * - ``estimator``
     - per corner, the fitted ``r_kohm_per_um`` and ``c_ff_per_um``, the ``nets`` and ``loads``
       fitted, and the median relative errors ``median_cap_error`` and ``median_elmore_error``
   * - ``left``
     - every violation left, with ``scene``, ``kind`` (``setup``, ``hold``, ``slew``, ``cap`` or
       ``fanout``), ``endpoint`` (a pin), ``slack_ps``, ``reason``, ``figures`` and, for hold,
       ``unfixable``
   * - ``predicted``
     - per scene, the tool's final ``setup_ps`` and ``hold_ps`` for every endpoint within two
       stages of an edit, which the prediction error is measured on
   * - ``edits.search``
     - ``seconds``, ``trials`` and ``commits`` of the setup pass's per-path search
   * - ``setup_batches``
     - the setup survey (``cone_cells``, ``by_flavor``, ``by_size_steps_left``, ``vt_steppable``,
       ``upsizable``, ``hold_exposed``, ``slow_to_fast_ratio`` and the ``what_if`` of one Vt step
       on every steppable cone cell, per scene), ``steps`` (for ``survey``, ``vt`` and ``size``:
       ``seconds``, ``retimes``, ``accepted``, ``refused``, ``members``, ``dropped``, ``splits``,
       ``left``, ``no_room``), ``batches`` (each committed batch's ``ident``, ``kind``,
       ``members``, ``repairs``, ``area_um2``), ``hold_repairs`` (each delay cell a batch took:
       ``endpoint``, ``scene``, ``slack_ps``, ``need_ps``, ``cell``, ``master``, ``point``,
       ``displacement_um``, ``pushed``, ``halo_segment``), ``members_removed_for_hold`` and
       ``reservation``; null when nothing failed setup
   * - ``leakage``
     - standard-cell and macro leakage in W at the typical corner, at ``start`` and ``end``
       (``cells_w``, ``macro_w``, ``total_w``, ``scene``); null without a typical corner

``left`` lists every setup endpoint below zero and every hold endpoint below ``hold_ps`` (so a
hold endpoint with 3 ps of slack and a 12 ps margin is listed, although the judge does not count
it). For a slew, capacitance or fanout entry, ``slack_ps`` is the excess over the limit with its
sign turned, in ps, fF or loads, and ``figures`` holds it again as ``over_limit``.

Reason codes
------------

.. list-table::
   :header-rows: 1
   :widths: 17 45 38

   * - code
     - meaning
     - figures
   * - ``no_gain``
     - every candidate was tried and none was accepted, or there was none
     - ``candidates``, ``best_gain`` (ps) and ``rejections`` (the refusals' first words), or
       ``note`` when no path or pin was found
   * - ``no_room``
     - no candidate had a legal place within the window and the cap
     - ``candidates``, or for a hold point ``point``, ``master``, ``x_um``, ``y_um``,
       ``width_um``, ``window_rows``, ``window_um`` and ``cap_sites``
   * - ``area_budget``
     - the area left to the pass ran out
     - ``area_used_um2``, ``area_budget_um2``, ``hold_reserve_um2``
   * - ``time_budget``
     - the run's time ran out first
     - ``minutes``, ``hold_share`` (the third kept for hold, on setup entries)
   * - ``setup_goal``
     - setup stopped because the predicted TNS reached its goal
     - ``tns_ps``, ``start_tns_ps``, ``stop_fraction`` (0.2)
   * - ``not_run``
     - the pass that would fix it did not run on it, such as setup outside ``setup_corner`` or hold
       outside ``hold_corners``
     - ``setup_corner`` or ``hold_corners``, or else ``rounds`` and ``commits``
   * - ``setup_headroom``
     - a delay cell at the point would break setup, since its setup slack less the guard is below
       the hold need
     - ``point``, ``hold_scene``, ``hold_need_ps``, ``setup_scene``, ``setup_slack_ps``,
       ``setup_guard_ps``
   * - ``dont_touch``
     - the point, its cell or its net is dont-touch
     - ``point`` with ``cell``, ``net`` or ``note`` (``pin`` and ``net`` for DRV)
   * - ``clock_net``
     - the point or pin is on a clock net
     - ``point`` or ``pin``, and ``net``
   * - ``clock_gating``
     - the point is an input of a clock-gating cell
     - ``point``, ``cell``
   * - ``macro_pin``
     - the point is a macro pin
     - ``point``, ``cell``
   * - ``port_path``
     - the point is a port
     - ``point``

A hold entry always carries ``hold_scene``, ``slack_ps``, ``need_ps`` (the hold margin less the
slack), ``paths_complete`` and ``points``. ``points`` has one row per insertion point, each with
its own code and figures, from the endpoint pin back along every short path (up to 16 paths).
An endpoint that fails in several scenes has one entry in each, and all of them carry the figures
of the scene it was worked in, which ``hold_scene`` names.

Unfixable hold
--------------

A hold endpoint is marked ``unfixable`` only when the tool has shown that nothing it may do can
fix it: ``paths_complete`` is true (fewer than 16 short paths, so all of them were read) and every
insertion point carries one of ``setup_headroom``, ``no_room``, ``dont_touch``, ``clock_net``,
``clock_gating``, ``port_path`` or ``macro_pin``. The entry's reason is then that code, or
``setup_headroom`` where the points differ. A hold endpoint left with ``no_gain``,
``area_budget``, ``time_budget`` or ``not_run`` is not unfixable. It is a failure of the run, and
we look at its points to see which was left open. The judge checks every claim again from the
report alone, and waives at most five endpoints.

ECO route and judging
=====================

The change list goes back onto the start database through ``flow/eco_route.tcl``. It loads the
start, removes the fillers, sources the change list, destroys the wires of every net on a new,
moved, resized or rewired cell, routes them again incrementally, puts fill back and writes the
result. It takes its settings from the environment.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``ECO_START``
     - start database (required)
   * - ``ECO_OUT``
     - routed result (required)
   * - ``ECO_CHANGES``
     - change list to apply
   * - ``ECO_DESTROY``
     - instead, a file of net names, one per line, whose wires are destroyed with no edit
   * - ``ECO_ALL_SIGNAL``
     - instead, 1 to destroy every signal net's wires, guides kept (the no-edit rerun)
   * - ``ECO_NETS_OUT``
     - file that receives the names of the nets whose wires were destroyed
   * - ``ECO_DRC``
     - router violation report (``OUT_drc.rpt`` beside ``ECO_OUT`` by default)
   * - ``NUM_CORES``, ``CORES``
     - router threads (4 by default)

.. code-block:: sh

    ECO_START=start/6_final.odb ECO_CHANGES=out/changes.tcl ECO_OUT=eco/eco.odb \
      ECO_NETS_OUT=eco/nets.txt CORES=3 openroad -exit -no_splash flow/eco_route.tcl
    ECO_START=start/6_final.odb ECO_DESTROY=eco/nets.txt ECO_OUT=reference/reference.odb \
      CORES=3 openroad -exit -no_splash flow/eco_route.tcl

The second line routes the matched reference, the unedited start with the same nets destroyed.
The regression bar compares the result against it, since a reroute moves slack on nets that
nobody edited. A route that stops on DRT-1231 (a pin with no access point) destroys the named
nets too and routes once more.

``flow/judge.sh SIGNOFF.toml ODB OUT`` judges a routed database in fresh processes. It runs
signoff's timing, placement, routing, frozen and equivalence checks (``--start`` leaves out the
frozen one, for the start itself), then times every mode and corner from signoff's own netlist
and SPEF with ``flow/sta_table.py``. ``OUT/sta`` then holds ``table.json`` and one
``endpoints_MODE_CORNER.tsv`` per scene with each endpoint's setup and hold slack.
``JUDGE_START_RUN`` names the start's run for the frozen check, and ``CORES`` its threads.
``flow/bars.py`` sets the judged start, the reference and the result against the bars and writes
``bars.md`` and ``bars.json``. Its ``--binding`` bars set its exit status.

.. code-block:: sh

    python3 flow/bars.py --start judge-start/sta --reference judge-reference/sta --eco judge-eco/sta \
      --start-signoff judge-start/signoff/report.json --eco-signoff judge-eco/signoff/report.json \
      --teco out/report.json --setup-corner SS --unfixable 5 --minutes 30 \
      --binding 'hold,max slew,max capacitance,setup TNS,legality,other counts,DRC,cell area,logic,tool run time' \
      --out bars

For the packet buffer, ``make pktbuf_small-bars`` runs the whole chain on the reduced block, each
stage cached by the content of its inputs, and ``make pktbuf-eco-full`` does the same at full
size.

Margins
=======

The hold margin, the setup guard and the worsening tolerance cover what happens between the
tool's prediction and the judged result after the ECO route. Two things move an endpoint's slack
there: the reroute itself, which disturbs nets nobody edited, and the error of the tool's
estimate on the nets it did edit. We measure both once per block and per period, and derive the
margins from their 1st percentiles.

1. Judge the start with ``flow/judge.sh ... --start``.
2. Make the no-edit rerun (``ECO_ALL_SIGNAL=1``) and judge it. ``python3 flow/noise.py
   START/sta RERUN/sta --json noise.json`` gives, per scene, the percentiles of rerun minus
   start slack over every endpoint.
3. Run the tool with the default margins, take it through the ECO route and judge it.
   ``python3 flow/predict_error.py --teco out/report.json --judged ECO/sta --json error.json``
   gives, per scene, the percentiles of judged minus predicted slack over the endpoints in
   ``predicted``.
4. Derive the margins and round each up to a whole picosecond.

.. list-table::
   :header-rows: 1

   * - margin
     - derived from
   * - ``hold_ps``
     - the worst scene's 1st percentile of hold noise plus the worst 1st percentile of hold
       prediction error, both as losses
   * - ``setup_guard_ps``
     - the same for setup
   * - ``worsen_ps``
     - the spread of the setup prediction error, 99th less 1st percentile

For the packet buffer at full size the rerun moved hold slack by -9.9 ps at the 1st percentile
and setup slack by -7.7 ps. The prediction error's 1st percentiles were -1.9 ps for hold and
-2.3 ps for setup, with a spread of 4.2 ps for setup. That gives a hold margin of 12 ps
(9.9 + 1.9), a setup guard of 10 ps (7.7 + 2.3) and a worsening tolerance of 5 ps. A larger hold
margin costs more delay cells and area, and a larger guard makes the setup pass refuse edits
that leave side paths close to zero.

Limits
======

The README's known issues list every open limit with its figures. These matter most to a block
owner.

* The setup bar (70% of the slow-corner TNS cut) is met on the packet buffer at full size (9% of
  the start's TNS left in the release run) but not on the reduced block (73% left).
* At full size the tool's setup prediction was 13.5 to 17.2 ps pessimistic on every endpoint it
  left failing: it predicted a TNS of -9,086 ps and the judge found -3,940 ps.
* ``left`` and the report's scene figures are the tool's own prediction. Only the judged result
  after the ECO route counts.
* The regions of a database are not read, so an inserted cell could land inside one.
* ``verilog`` is used only to link the design for the SDC check. Nothing checks that it matches
  the database, so it must be the netlist written with it.
* ``flow/eco_route.tcl`` routes on M2 to M7 and fills with ASAP7 cells, and ``flow/judge.sh``
  times the packet buffer's two modes (``func``, ``derived``) at SS, TT and FF from its SDC
  folder. A block with other modes needs its own copy of the judge script.
* An input that fails an early check waits for the SDC check before the tool exits.
