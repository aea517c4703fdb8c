================
teco user guide
================

teco repairs the timing of a routed and extracted ASAP7 block after the stock flow has finished.
It reads the routed database, its netlist, Liberty for every corner, the SDC of each mode and one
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
    test = ["constraints/test.sdc", "constraints/tight.sdc"]

    [masters]
    delay = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
             "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]
    buffer = ["BUFx2_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R"]

    [margins]
    hold_ps = 12.0
    setup_guard_ps = 10.0
    worsen_ps = 5.0

A mode's SDC may be one file or a list of files, which the tool reads in order. The second file
of ``test`` above is a sign-off overlay, read after the mode's own SDC (Tightened sign-off case
below).

The Liberty of a corner must hold every Vt flavor the block may use and every macro, and it
should be the set that the judge reads, so that the tool and the judge time the same cells.
``python3 flow/asap7_libs.py SS 6_final.v`` prints that set for one corner: the AO, INVBUF, OA,
SIMPLE and SEQ groups in RVT, LVT and SLVT, and then the Liberty of every master in the netlist
that has a Liberty file of its own in the platform, which is how the judge finds the SRAMs.
Without the netlist it prints the standard cells alone. Each macro also needs its LEF. We name
each file rather than use a broad glob, since the platform folder also holds SRAM flavor cells,
placeholder flip-flops and a second release of the fast-corner RVT SIMPLE group.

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
     - SDC of one mode, one file or a list read in order, each entry naming exactly one file
       (required)
     - paths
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
       file``, ``... names an unset variable in ITEM``, ``spef.SS must name one file, it names 3``,
       ``sdc.func names PATH twice``, ``sdc.func entry ITEM must name one file, it names 2``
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
       found or unknown, where ``PATH`` is the file of the list that was being read (``sdc.derived
       .../tight.sdc: Warning 351: tight.sdc line 5, clock 'egr_clk' not found.``), ``sdc.func:
       the netlist or Liberty did not load (...)``, ``sdc.func: sta is not installed, so the SDC
       cannot be checked``

Masters that the engine may choose are the listed delay and buffer cells and every size and
flavor of the families in use, so a family whose LVT sizes lack Liberty at one corner stops the
run even when no such cell is placed. The SPEF bounds are a fifth and five times the block's
median capacitance per micron of routed wire, each widened by 0.5 fF. The SDC files of a mode
are read in order by one plain OpenSTA session with ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER`` set
to the mode and one of its corners, so an overlay may use what the mode's own SDC defined.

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
process that holds the database with one corner's Liberty and SPEF and one mode's SDC files. The
master then fits its wire estimator to the SPEF and works in rounds of four passes: DRV, setup,
hold and a check. It stops when a whole round commits nothing or the time runs out, keeping 5%
of the budget for writing.

Each pass first repairs in batches and leaves what the batches cannot take to a search of one
violation at a time. A batch holds one repair for each of many violations, chosen from one timing
state so that no two repairs touch the same endpoints or nets. Its members are legalized one after
another, the block is timed once, and the batch is committed or undone whole. A refused batch
first loses the members behind the endpoints that broke the rule and, if still refused, is split
in halves. The search takes its violations worst first and tries a few candidates for each as
transactions. A trial is legalized, timed in every scene, and accepted only when its target gains
at least 0.5 ps and no other endpoint is pushed past the margins or loses more than
``worsen_ps``. The best accepted candidate by gain per cost (added area plus neighbor
displacement) is committed, and the next choice is made with it in place.

* The DRV pass upsizes the driver or buffers the far loads of each slew, capacitance or fanout
  violation. Its batches take one net each, worst excess first.
* The setup pass works on the setup corner. It surveys the cone of the failing endpoints, then
  gives the cells of the worst paths Vt steps toward SLVT and size steps in batches, each batch
  one transaction timed over the whole block with the hold repairs it needs, and then searches
  path by path. It stops once its predicted setup-corner TNS is at most 20% of the start's in
  every mode. Area for the hold cells that hold and the batches will need is set aside, and
  while hold violations remain it leaves a third of the time budget to hold.
* The hold pass brings every endpoint of the hold corners to ``hold_ps``. Its batches give each
  endpoint a delay cell at the nearest point of its short paths that has the setup room, and the
  search then tries a delay cell on the endpoint pin or on a branch whose other loads have setup
  room, and downsizes or steps toward RVT the cells that only short paths use.

Batches matter on a block with many hold or DRV violations, where one trial for each would not
fit the time. A whole-block timing takes about 1.6 s on the reduced packet buffer and 7 to 9 s at
full size, and a refused batch of 64 with one culprit costs at most 13 more timings. The batch
size follows the time left, between 8 and 256 members. The specification, section Hold and DRV
batches, gives the rules in full.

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
   * - ``passes``
     - per pass (``load``, ``drv``, ``setup``, ``hold``, ``check``): ``seconds``, ``retimes``,
       ``trials``, ``batches_tried``, ``batches_committed``, ``splits``, ``members_committed``
       and ``repairs_committed``
   * - ``repair_batches``
     - for ``drv`` and ``hold`` where their batches ran: ``step`` (the counts below),
       ``batches`` (each committed batch's ``ident``, ``kind``, ``members``, ``repairs``,
       ``area_um2``), ``sizes`` (the batch size chosen each time) and ``hold_repairs`` (each delay
       cell that a batch took for its hold debt, with the same fields as in ``setup_batches``)
   * - ``leakage``
     - standard-cell and macro leakage in W at the typical corner, at ``start`` and ``end``
       (``cells_w``, ``macro_w``, ``total_w``, ``scene``); null without a typical corner

``left`` lists every setup endpoint below zero and every hold endpoint below ``hold_ps`` (so a
hold endpoint with 3 ps of slack and a 12 ps margin is listed, although the judge does not count
it). For a slew, capacitance or fanout entry, ``slack_ps`` is the excess over the limit with its
sign turned, in ps, fF or loads, and ``figures`` holds it again as ``over_limit``.

Hold and DRV batches in the report
----------------------------------

``passes`` says where the run's time went. A re-time is any timing of the whole block: the
timing of a batch, of one of its drops or halves, of a single trial, or a full reading of every
endpoint. At full size each costs 7 to 9 s, so ``retimes`` is the figure to watch. ``trials``
counts the search's single trials, ``batches_tried`` every batch timed, ``members_committed`` the
violations repaired in committed batches, and ``repairs_committed`` the delay cells that batches
took for the hold debt they made.

``repair_batches.hold.step`` and ``repair_batches.drv.step`` count the batches of each pass.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - count
     - meaning
   * - ``accepted``, ``refused``
     - timings of a batch, a drop or a half that were accepted or refused
   * - ``members``, ``repairs``
     - members committed, and hold debt repairs committed with them
   * - ``dropped``
     - members taken out of a refused batch because an endpoint that broke the rule named them
   * - ``splits``
     - refused batches split in halves
   * - ``left``
     - members handed to the search, because they were refused alone, had no room at any point
       offered, left a batch for hold debt without a repair, were dropped twice or had been
       committed in 8 batches already
   * - ``no_room``, ``removed_for_hold``
     - members without a legal place, and members taken out for hold debt without a repair
   * - ``settled``
     - nets given their extracted reduction before a batch, so that the batch is judged against
       the timer's own figures
   * - ``retimes``, ``seconds``
     - the pass's batch timings and time

A healthy hold pass commits many members for each re-time. With the hold uncertainty of the
reduced packet buffer raised to 20 ps, the hold pass committed 65 members in 9 batches of at
most 8, with 3 delay cells for hold debt, none refused, in 21 re-times and 32 s. Where
``refused`` and ``splits`` are high, the members hurt each other's endpoints or setup, and each
half costs a timing. Members in ``left`` go to the search at one trial each, which is slow at
full size, and endpoints that the search does not reach before the time ends are listed as
``time_budget``. Members with ``no_room`` point to crowded rows, often segments that end at a
macro halo. The search works their endpoints again, and one that stays is listed with the room
figures of each point.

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
report alone, and waives at most five, counting an endpoint once in each scene where it fails.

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

Block file
----------

The judge knows no block by name. It reads a block file, which names the block's top, its
signoff configuration, its corners and its modes with their SDC. The packet buffer's are in
``tests/cases/pktbuf`` (``pktbuf_small.block.toml`` for the reduced block).

.. code-block:: toml

    top = "pktbuf_small"
    signoff = "signoff/pktbuf_small.toml"
    corners = ["SS", "TT", "FF"]
    setup_corner = "SS"
    fillers = ["TAPCELL*", "FILLER*", "DECAP*"]
    overlay = "tests/cases/pktbuf/tight_small.sdc"

    [[mode]]
    name = "func"
    sdc = "tests/cases/pktbuf/flow/func.sdc"

    [[mode]]
    name = "derived"
    sdc = "tests/cases/pktbuf/flow/derived.sdc"

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - key
     - meaning
   * - ``top``
     - top module; the judge stops if signoff times another
   * - ``signoff``
     - the block's signoff configuration. Its ``[[mode]]`` tables must name the same modes with
       the same single SDC file as the block file, without the overlay.
   * - ``corners``
     - ASAP7 corner names. ``flow/asap7_libs.py`` builds the Liberty file names from them, and
       the judge looks for signoff's SPEF under the same names.
   * - ``setup_corner``
     - corner of the setup bar
   * - ``fillers``
     - fill and tap masters (globs). It is required, but no script reads it yet, and the ECO
       route fills with its own list of ASAP7 fill cells.
   * - ``overlay``
     - optional SDC read after every mode's SDC, by signoff, the judge's table and the tool
       alike (Tightened sign-off case)
   * - ``[[mode]]``
     - one table per mode, with ``name`` (a plain word) and ``sdc`` (one file)

Every file in a block file is named from the top of the repository, and an absolute path is an
error. The block file itself may lie anywhere. We keep it, its SDC and its overlay in the block's
folder under ``tests/cases``, because ``flow/block.py inputs`` lists only files inside the
repository, and the stage cache reruns a judgment only when one of those changes. A file reached
with ``../`` is read, but a change to it does not rerun anything.

``python3 flow/block.py check BLOCK.block.toml`` reads the block file and its signoff
configuration and prints one line, or one ``block:`` error with status 2, such as ``block: block
file ...: overlay /tmp/tight.sdc must be relative to the repository root``. The make rules that
judge or run the tool run it first. A signoff configuration given where a block file is wanted
stops with ``unknown key design``.

``flow/block.py teco-config BLOCK.block.toml BASE.toml OUT.toml`` writes the tool's configuration
from the block's own, with each mode's SDC list taken from the block file and every path made
absolute.

Judging
-------

``flow/judge.sh BLOCK.block.toml ODB OUT`` judges a routed database in fresh processes. It runs
signoff's timing, placement, routing, frozen and equivalence checks (``--start`` after ``OUT``
leaves out the frozen one, for the start itself), then times every mode and corner from
signoff's own netlist and SPEF with ``flow/sta_table.py``. With an overlay, signoff runs a
configuration written into ``OUT`` that adds the overlay after each mode's SDC. ``OUT/sta`` then
holds ``table.json`` and one ``endpoints_MODE_CORNER.tsv`` per scene with each endpoint's setup
and hold slack. ``JUDGE_START_RUN`` names the start's run for the frozen check, and ``CORES``
its threads. signoff's own verdict is kept in ``OUT/signoff/report.json`` for the bars, and a
failed signoff check does not stop the table, so a start judged with an overlay prints
``SIGNOFF FAIL`` (slack and electrical) and ``judge: signoff exit 1``, and the script itself ends
with status 0.

.. code-block:: sh

    CORES=3 flow/judge.sh tests/cases/pktbuf/pktbuf_small_tight.block.toml start/6_final.odb \
      judge-start --start

``flow/sta_table.py`` can also be run alone, with ``--block`` or with ``--top`` and one
``--mode NAME=SDC`` for each file. A mode given again reads its files in order, so
``--mode func=func.sdc --mode func=tight.sdc`` times ``func`` with an overlay. ``--spef
CORNER=SPEF`` names each corner's SPEF.

``flow/bars.py`` sets the judged start, the reference and the result against the bars and writes
``bars.md`` and ``bars.json``. It takes the scenes and the setup corner from the block file and
stops if a table lacks one of the block's scenes or holds one that the block does not name. Its
``--binding`` bars set its exit status.

.. code-block:: sh

    python3 flow/bars.py --block tests/cases/pktbuf/pktbuf_small.block.toml \
      --start judge-start/sta --reference judge-reference/sta --eco judge-eco/sta \
      --start-signoff judge-start/signoff/report.json --eco-signoff judge-eco/signoff/report.json \
      --teco out/report.json --unfixable 5 --minutes 30 \
      --binding 'hold,max slew,max capacitance,setup TNS,legality,other counts,DRC,cell area,logic,tool run time' \
      --out bars

The hold bar waives a failing endpoint only where the tool's report claims it unfixable with a
whole proof, and ``--unfixable`` caps the waivers. The cap counts a scene and endpoint pair, not an
endpoint, so one endpoint that fails at FF and TT in two modes takes four of the five.

A case is a block file and the start it judges. The Makefile gives each case its rules
(``CASE-judge-start``, ``CASE-teco``, ``CASE-eco``, ``CASE-bars`` and the others), each stage
cached by the content of its inputs under ``build/CASE``. ``make pktbuf_small-bars`` runs the
whole chain on the reduced block, ``make pktbuf_small_tight-bars`` the same with its tightened
overlay on the same start and no-edit rerun, and ``make pktbuf-eco-full`` the chain at full size.

Margins
=======

The hold margin, the setup guard and the worsening tolerance cover what happens between the
tool's prediction and the judged result after the ECO route. Two things move an endpoint's slack
there: the reroute itself, which disturbs nets nobody edited, and the error of the tool's
estimate on the nets it did edit. We measure both once per block and per period, and derive the
margins from their 1st percentiles.

1. Judge the start with ``flow/judge.sh ... --start``.
2. Make the no-edit rerun (``ECO_ALL_SIGNAL=1``) and judge it. ``python3 flow/noise.py --block
   BLOCK.block.toml START/sta RERUN/sta --json noise.json`` gives, per scene, the percentiles of
   rerun minus start slack over every endpoint. It stops if the start's folder holds other
   scenes than the block file names, or the rerun's lacks one.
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

Tightened sign-off case
=======================

The stock flow repairs hold and electrical limits before routing, so a start often has no hold,
slew or capacitance violation left after extraction, and the tool's DRV and hold passes have
nothing to do on it. A tightened sign-off case gives them work, as a stricter sign-off would. It
is the same start judged with an SDC overlay that raises each clock's hold uncertainty and
lowers the max transition and max capacitance. The overlay is named once, in the block file,
and the judge, signoff and the tool (through ``flow/block.py teco-config``) read it after every
mode's SDC. A tightened case shares its block's start and no-edit rerun, since neither depends
on the constraints.

The values come from the start's own histograms, and we set them before the tool is tuned on the
case. Once chosen, the overlay is frozen with the block's other sign-off inputs (``freeze/``), so
it cannot be eased later.

Picking the values
------------------

``flow/overlay_histograms.py`` times every mode and corner of the start in fresh OpenSTA sessions
and reads the rows, the macro places and the dont-touch marks from the database. It is run first
with a block file that has no overlay.

.. code-block:: sh

    python3 flow/overlay_histograms.py --block BLOCK.block.toml --odb start/6_final.odb \
      --netlist start/6_final.v --spef SS=spef/SS.spef --spef TT=spef/TT.spef \
      --spef FF=spef/FF.spef --dont-touch tests/cases/pktbuf/flow/dont_touch_nets.txt \
      --out histograms --jobs 3

It writes ``histograms.md`` and ``figures.json`` in about 25 s on the reduced packet buffer.
``--hold-margin`` (12 ps by default) should be the block's ``hold_ps``, and ``--halo`` the
clearance the flow left round each macro where the database holds no halo (2 um by default). The
script stops with status 1 where its own counts differ from the judge's, where a dont-touch
pattern matches no net, or, with an overlay, where a slew or capacitance violator lies on any net
but a changeable one.

* Hold. ``set_clock_uncertainty -hold`` replaces the flow's value (10 ps on the packet buffer)
  rather than adding to it, so a value V raises the uncertainty by R = V - 10 ps. The cumulative
  table of the fast corner, per capturing clock, gives the effect of R directly: the endpoints
  below R fail, and those below R + 12 ps fall under the hold margin and become the hold pass's
  members. The SRAM pins are counted in the ``(macro endpoints)`` row. A clock that exists in one
  mode only must be found rather than named, or the other mode's SDC check fails with ``clock
  'egr_clk' not found``. ``tests/cases/pktbuf/tight_small.sdc`` takes the egress clock as the one
  that is neither of the other two. The judge's table and the histograms stop on a timer error
  but not on that warning, so only the tool's SDC check shows it.
* Slew and capacitance. The tables by net kind give, per corner, how many nets of each kind lie
  above each value and the largest of each kind. A limit must lie above the largest of every kind
  but ``changeable`` (a clock net, a dont-touch net, a net with a macro pin or a port, a
  register output and a held driver), since the tool may not change those drivers and the bar allows no listed
  slew or capacitance violation. The capacitance columns stop at 20 fF, so for the nets near a
  limit we read the ``max`` column and ``changeable_drivers`` in ``figures.json``, which gives
  each changeable driver's largest load and slew over the scenes. SRAM and port pins have no slew
  limit in Liberty and appear in the slew figures only once the overlay sets one.

The script is then run again with the overlay in the block file. It must end with status 0, and
its table of violations as judged gives the case's counts. An overlay that set 30 fF on the whole
reduced packet buffer was refused with 28 lines such as ``func/SS: cap over the limit at
clkbuf_2_2__f_ing_clk_regs/Y, on a clock net``.

Why the limits are set by value
-------------------------------

The limits would best be set on the nets that the tool may change, but the timer does not allow
it. It takes a slew limit on the design, a port or a clock's data path only, and refuses a pin
with ``Error 100: ... unsupported object type Pin``. It accepts a capacitance limit on a pin, but
never checks it: a 1 fF limit on a driver of 70 fF gave no violation. Both limits are therefore
set on the whole design (capacitance) or on every clock's data path (slew), and placed by value,
above every net the tool must leave alone and below a few that it may repair. With propagated
clocks, a clock's data path takes in the clock tree's pins as well. On the reduced packet buffer
a slew limit on the design gave the same violators as one on every clock's data path.

A capacitance limit has a hazard of its own. The timer's violator report, which the judge,
signoff and the tool all count, leaves out a pin that is less than 1 fF over its limit, while
the full report shows it. ``histograms.md`` lists such pins under ``Pins over a limit in the full
report that the violator report leaves out``. The tool reads the same violator report and does
not repair them, and a reroute that adds a fraction of a femtofarad then lists them after the
ECO. We therefore move the limit until
no pin of any scene lies within 1 fF above it, with some room below it as well. Loads differ by
corner (one driver carried 55.5 fF at SS and 64.0 fF at FF), so the check covers every scene.

What can only be listed
-----------------------

A hold endpoint whose every insertion point is on a dont-touch net, a clock net, a macro pin or
a port can only be listed as unfixable. On the packet buffer these are the second stages of the
synchronizers, whose D nets are dont-touch, and in every clock domain the endpoint with the least
hold slack at the fast corner is one of them. A raise that fails any endpoint of a clock therefore
fails a synchronizer first. ``histograms.md`` lists the dont-touch endpoints below the margin
with their worst slack, and ``figures.json`` gives each endpoint's slack per scene. Since the hold
bar waives at most five scene and endpoint pairs (Judging above), a raise that fails more
synchronizer pairs than that misses the hold bar whatever the tool does. A slew or capacitance
violator on a net that the tool may not change cannot even be listed, and the script refuses the
overlay.

Trying the case
---------------

Before a tool run, the start is judged with the overlay, and the tool's inputs are checked with
the overlay in each mode's SDC list.

.. code-block:: sh

    python3 flow/block.py check BLOCK.block.toml
    CORES=3 flow/judge.sh BLOCK.block.toml start/6_final.odb judge-start --start
    python3 flow/block.py teco-config BLOCK.block.toml tests/cases/pktbuf/teco.toml tight/teco.toml
    export TECO_START=$PWD/start/6_final.odb TECO_NETLIST=$PWD/start/6_final.v TECO_SPEF=$PWD/spef
    python3 -m teco check tight/teco.toml --jobs 3

The packet buffer's own configuration names its start, netlist and SPEF folder through
``TECO_START``, ``TECO_NETLIST`` and ``TECO_SPEF``, which the make rules set and a run by hand
must export. The judge's table must give the histograms' counts in every scene. ``python3
tests/worker_match.py tight/teco.toml`` loads the tool's workers and compares their start-up
figures with fresh OpenSTA sessions, which shows that the tool times the overlay as the judge
does. On the reduced packet buffer, with three cores, the judgment took 2.1 minutes, the input
check 8 s and the worker comparison 42 s. The packet buffer's specification, section Tightened
sign-off case, gives the reduced block's own overlay with its arithmetic.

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
* ``flow/eco_route.tcl`` routes on M2 to M7 and fills with ASAP7 cells, whatever the block
  file's ``fillers`` say, and the judge's corners must be ASAP7's.
* A block needs its own signoff configuration beside its block file, with the same modes.
* The hold bar waives at most five scene and endpoint pairs. The reduced packet buffer's own
  overlay fails six synchronizer endpoints that can only be listed, in 22 such pairs (FF and TT,
  both modes), so its tightened case cannot meet the hold bar as the judge stands.
* A constraint in an overlay that names an object missing from a mode is reported by the tool's
  SDC check only. The judge times the mode without it.
* An input that fails an early check waits for the SDC check before the tool exits.
