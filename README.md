# grevillea-eco

teco is a post-route timing ECO tool for ASAP7 blocks. It reads a routed, extracted block (the
OpenROAD database, its netlist, Liberty for RVT, LVT and SLVT at every corner, one SDC per mode
and one SPEF per corner) and clears max slew and capacitance, hold in every corner and mode, and
most slow-corner setup. Its fixes are Vt swaps, sizing, buffering and hold delay cells, and each
one is legalized as it is made, so every timing figure the tool counts on belongs to a legal
placement. It returns a change list that replays on a fresh database, an ECO DEF and a report
with a reason for every violation left.

The master is Python 3.11 and makes every decision. One OpenROAD worker per scene (mode and
corner) holds the design and times it. See doc/spec.rst for the interfaces and models and
doc/design_review.rst for the review findings and what covers each.

## Use

    python3 -m teco run BLOCK.toml --out DIR [--minutes N] [--jobs N]
    python3 -m teco check BLOCK.toml
    python3 -m teco replay BLOCK.toml DIR/changes.tcl OUT.odb

A block's configuration names its inputs (tests/cases/pktbuf/teco.toml is an example). Exit
status 2 means an input failed a check and nothing was written. `python3 -m teco --version`
prints the version (1.0). doc/user_guide.rst takes a block owner through installing, the
configuration, the outputs, the ECO route, the judge and the margins.

The packet buffer's SDC takes signoff's port-budget helpers from `SIGNOFF_SDC_TCL`, which the
Makefile sets from the installed signoff. A run by hand needs it set, for example
`export SIGNOFF_SDC_TCL=$(dirname $(dirname $(readlink -f $(command -v signoff))))/sdc.tcl`.

## Test blocks

The packet buffer (tests/cases/pktbuf) is the block the tool is judged on. Its specification,
RTL, testbench, constraints and flow settings live there, and its stages are cached by content
under build/.

| target | what it builds |
|---|---|
| `make pktbuf-full` | full-size start through the stock flow, its SPEF, its judgment and the no-edit rerun |
| `make pktbuf-eco-full` | the tool on the full-size start, ECO route, matched reference, judgment and bars |
| `make pktbuf_small-bars` | the same chain on the reduced block, as CI runs it |

build/ may be a link to a cache folder. Each stage is rerun only when the content of its inputs
changes.

## Tests

    make test

runs tests/ci.py, the command CI runs through .ci/run. It runs the unit tests, the freeze check
and its self-test, the testbench on both configurations, the reduced block through the stock flow
and the judge, the workers' start-up figures against fresh OpenSTA sessions, the tool, the ECO
route, the matched reference and the bars, and the planted faults, side by side where their inputs
allow, and prints its wall time. CI's own run of commit 7e98b20 on this machine (15 cores, the
default `CORES`) passed in 19.1 minutes, and a clean-clone rehearsal of commit 1c2fb47 with an
empty HOME in 22.5 minutes (the reduced flow 14.9, the unit tests 7.0, the tool's chain 7.6).
Clean-clone rehearsals with an empty HOME and `CORES=4` took 37.2 minutes, and 39.6 and 44.2
minutes beside full-size runs. The reduced block meets every bar that CI holds it to
(runs/2026-12-23-pktbuf-small-1150ps-batches).

The full-size targets are best run one at a time: a detailed route of the full block takes about
20 to 24 GB, and two side by side with the flows ran the machine out of memory. `CORES` sets the
threads of every flow and route step (the machine's cores by default).

## Status

Figures come from the run records in runs/, each of which names its commit. Release 1.0's
figures come from the release run (runs/2026-12-23-pktbuf-full-1420ps-release): a clean checkout
that built the full-size start with `make pktbuf-full` from commit b493303 and ran
`make pktbuf-eco-full` at commit 7e98b20, resuming from the stage cache across two sessions. The
flow inputs of both commits are those of the frozen 1420 ps start (commit c1530d0), and the run
rebuilt that start to the byte. The commits after 7e98b20 change documents and run records only.

### Release 1.0

Met, on the packet buffer at full size (80,406 cells, 1420 ps), judged by signoff and a fresh
OpenSTA session after the ECO route and extraction:

| bar | start | release run |
|---|---|---|
| hold, every corner and mode | 0 | 0 violations, none listed unfixable; WHS 12.4 ps at FF |
| max slew, max capacitance | 0, 0 | 0, 0 |
| slow-corner setup TNS, each mode | -46,146.8 ps | -3,940.3 ps, 9% left (at most 30%); WNS -133.3 to -33.9 ps |
| overlaps, off-site cells | | none (signoff placement) |
| other counts against the matched no-edit reference | | none worse |
| router markers | 0 | 0 |
| cell area | 10,127.3 um2 | +0.02% (at most +3%) |
| logic | | proved equal (signoff equivalence) |
| tool run | | 26.9 minutes (under 30) |

The tool reports version 1.0, the user guide (doc/user_guide.rst) was tried as a new user on the
reduced block (runs/2026-12-23-user-guide-trial), and CI passes in 19.1 minutes on this machine.

Open: release 2.0's header parser and the packet buffer's netlist drop with two more queues are
not built; the reduced block misses the setup bar (73% of its TNS left), which CI records but does
not hold it to; the tool's timer keeps a stale table on the adders' output-to-output arcs after a
Vt swap, which made its setup prediction about 15 ps pessimistic on the full block's slow paths
(known issue 25); and the known issues below.

### Runs

| item | state |
|---|---|
| teco core (workers, legalizer, parasitics, engine with setup batches, change list, eco.def, report, replay, input checks) | built; 466 unit tests pass |
| release run from a clean checkout (runs/2026-12-23-pktbuf-full-1420ps-release, commit 7e98b20, start from b493303) | 11 of 11 bars met: setup TNS -46,146.8 to -3,940.3 ps judged (9% left), hold, slew and capacitance zero, area +0.02%, tool 26.9 minutes; the start and the no-edit rerun reproduced the frozen ones to the byte; the ECO route destroyed 368 nets |
| full-size start at 1420 ps (runs/2026-12-23-pktbuf-full-1420ps-start, frozen at commit c1530d0) | slow-corner WNS -133.3 ps (9.4% of the period, in the window), TNS -46,146.8 ps, 459 failing endpoints a mode; hold, slew, capacitance and fanout clean; 0 router violations; 80,406 cells at 66.0% |
| full-size no-edit rerun and noise (same record) | WNS -130.4 ps, TNS -44,125.8 ps; hold noise -9.9 ps at the 1st percentile, setup -7.7 ps |
| setup pass by batches at full size (runs/2026-12-23-pktbuf-full-1420ps-batches, tool of commit a7a0072) | 11 of 11 bars met: setup TNS 16% left, with the same change list as the release run; its route destroyed 5,460 nets |
| full-size tool run before the batches (runs/2026-12-23-pktbuf-full-1420ps-teco, engine of commit 53c0219) | 9 of 11 bars met; setup missed, 87% of the start's TNS left |
| reduced block at two queues (runs/2026-12-23-pktbuf-small-1150ps-batches, CI rehearsal of 95ea46b) | binding bars met; 73% of its setup TNS left |
| reduced block at four queues (runs/2026-12-22-pktbuf-small-1150ps-ci, commit 610b09e) and a 1000 ps study start (runs/2026-12-22-pktbuf-small-1000ps-setup-study) | earlier configurations; 49% and 46.5% of setup TNS left |
| full-size tool chain on a weakened 1480 ps route (runs/2026-12-22-pktbuf-full-1480ps-rehearsal, commit 610b09e) | 9 of 11 bars met; setup missed, 48% left |
| testbench | 8 of 8 runs pass on both configurations |
| planted faults | 3 drawn (legalizer, acceptance rule, block constraints); caught in CI |

## Known issues

1. Release 2.0 is not built: neither the header parser nor the packet buffer's netlist drop with
   two more queues exists yet, so the tool has been judged on one block.
2. The full-size start takes 6 to 8 hours of flow: 3 h 29 min in the tree step's repair and
   1 h 59 min in global routing with its repair on 12 cores in the release run, and 4 h 53 min and
   2 h 30 min on 5 cores beside other flows for the frozen start. Where the tree step's repair
   stops is not smooth in the period: -34.3 ps at 1480 ps, -201 ps at 1400 ps and -98.6 ps at
   1420 ps, which then ended at -133.3 ps judged (runs/2026-12-22-pktbuf-period-candidates).
3. The full block synthesizes to 62,501 cells in the flow (48,359 without buffers and
   inverters) against a planned 45,000, and the floorplan adds about 9,000 tie cells, one per
   set pin of the asynchronous-reset flops. The reduced block is 7,445 synthesized cells against a
   planned 5,000, because the ingress CRC, buffer manager, FIFO and register bus do not scale with
   the queue count.
4. The comment on the flow SDC's table of clock periods gives a cause (the generated clock's
   period read as 0) that was seen only through signoff's sdc check, which failed before the
   table and passes with it. A plain OpenSTA session read the period correctly either way. The
   file is part of the start's key, so its wording stays. The frozen start was built before the
   SDC took signoff's helpers from `SIGNOFF_SDC_TCL` (b493303), so its key is that of the flow
   inputs of c1530d0, and the full-size tool runs on it are made from a checkout with those flow
   and judge files and the tool of the commit they name.
5. The setup bar is met at full size (9% of the start's TNS left in the release run, 16% with the
   same change list when the ECO route still destroyed a Vt step's nets) but missed on the
   reduced block (73% left), whose two failing endpoints run through cells that are mostly SLVT
   at their largest size already. The size batches gain little at full size (88 members in 4 of
   36 batches): most halves of eight gained nothing, since the endpoints behind them keep other
   paths as slow, and one upsize cost 794 ps of TNS, most likely a larger size that is slower at
   its load. Settling a size batch's nets to the master's pi model made the predicted TNS about
   350 ps more pessimistic (R25). Leakage rose 12.1%.
6. The Steiner estimator's fit is poor on short nets (median error 21% in capacitance and 67% in
   Elmore delay on the reduced block), because a fit through the origin ignores pin-access vias.
   Touched nets use only its ratios, so the error matters mostly for split and new nets.
7. After an undo, nets that the trial annotated get the master's reduction of their SPEF rather
   than the timer's own. The two agree within 1e-7 on the tiny block; the drift over a long run
   has not been measured.
8. The tool's dump has no region membership, so an inserted cell could land inside a region.
   The packet buffer has no region.
9. The engine proves setup_headroom from the hold need alone. A point whose smallest delay cell
   breaks setup is reported as no_gain, which counts as a failure of the run, not as a proof.
10. CI is near its 20-minute aim only with the machine's 15 cores: 19.1 minutes in CI for commit
    7e98b20, 22.5 minutes in a clean-clone rehearsal of commit 1c2fb47. With `CORES=4` a
    clean-clone run took 37.2 minutes, and 39.6 and 44.2 beside full-size runs. Detailed routing
    is on the critical path three times (the start, the ECO route and the matched reference, about
    12 and 2 x 6 minutes at 4 cores), and the reference waits for the ECO route's list of
    destroyed nets.
11. At full size a setup trial is slow: a fan-out query took 7.2 s on average in the slow-corner
    worker of the 1420 ps run (198 queries, 1,432 s of a 1,628 s pass), with two timer threads
    a worker, because a trial on the deficit update re-times a cone that reaches most failing
    endpoints (design review R26). Threads, the parallel-path bound and the unloading estimate
    took an 8-minute probe on the rehearsal block from 2 to 4 commits; a bounded incremental
    update is not built.
12. The flow's optional repair after global placement is not part of the stock chain as set up,
    and is not run.
13. A register's Vt step changes its clock pin capacitance by under 0.03 fF, and the other sinks
    of its clock net are not timed again for that. The parallel-path bound never refuses such a
    step, since it shifts the capture of every path.
14. An input that fails an early check waits for the SDC check, which runs beside the others,
    before the tool exits with status 2 (up to about 50 s at full size).
15. ORFS decides by file dates inside a start. The stage runner dates the repository's inputs
    back to 2000 before a stage runs, so an interrupted start resumes from its last finished
    step, however the checkout was laid (the 1420 ps start resumed from its tree step that way).
    A flow file rewritten during a run, even with the same content, still makes its next target
    begin again from synthesis (seen at 1480 ps).
16. A detailed route of the full block takes 20 to 24 GB, so the full-size targets are run one
    at a time. A full reroute took 4.4% off the 1420 ps start's TNS with no edit (30% on the
    weakened 1480 ps route), so the bar against the stock start and the counts against the
    no-edit rerun can pull apart.
17. The parallel-path bound ignores the coupling through per-pin slews where a bounding path
    reconverges with the edited one, so a refused candidate could have gained slightly more
    than its bound. On the full-size run it refused none.
18. The parallel-path bound is not applied to the runners-up timed again after a commit.
19. A violation left in several scenes carries the figures of the scene where it was worst, since
    the reasons are kept per endpoint (a derived:FF hold entry can show `hold_scene: func:FF`).
20. The input checks do not compare the Verilog netlist with the database; it is read only to link
    the design for the SDC check.
21. flow/judge.sh names the packet buffer's modes (func, derived), corners (SS, TT, FF) and SDC
    folder, and flow/bars.py takes SS as the setup corner, so another block needs its own copies.
22. A trial period for the reduced block (`PERIOD_pktbuf_small=N`) reaches the flow but not the
    judge, whose SDC reads periods.tcl; `INGRESS_PERIOD_PS=N` must be given as well.
23. The reduced block keeps every unit, mode, clock gate and dont-touch net pattern, but at
    4-entry FIFOs its Gray-pointer synchronizers are 3 bits wide, so four of the full block's
    synchronizer nets have no counterpart there.
24. An ECO route of the full block took 34 minutes on 9 cores in the release run although it
    destroyed only 368 nets: pin access takes about 3 minutes and the router's first two
    iterations about 6 minutes each over the whole die, and a DRT-1231 stop on an untouched reset
    pin made the script start once more. The route is outside the tool's 30 minutes, but it sets
    the pace of a full-size judgment.
25. The tool's timer keeps the old Vt's table on the output-to-output arc of a half or full adder
    (HAxp5, FAx1: CON to SN) after a Vt swap, because OpenSTA re-maps only the arcs that leave
    input pins when it replaces a cell by an equivalent one (design review R34). In the release
    run this made the prediction 12.8 ps pessimistic on all 313 endpoints left failing (one
    swapped HAxp5 on the deficit paths), out of 13.5 to 17.2 ps in all. At FF the two tables of
    that arc differ by 3 to 8 ps, so a swap to a faster Vt predicts hold that much too high; the
    12 ps hold margin has held it so far. Not fixed.

