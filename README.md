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
prints the version (1.1, the release 1.0 tool with the swap-arc fix, hold and DRV batches
and SDC lists). doc/user_guide.rst takes a block owner through installing, the
configuration, the outputs, the ECO route, the judge and the margins.

The packet buffer's SDC takes signoff's port-budget helpers from `SIGNOFF_SDC_TCL`, which the
Makefile sets from the installed signoff. A run by hand needs it set, for example
`export SIGNOFF_SDC_TCL=$(dirname $(dirname $(readlink -f $(command -v signoff))))/sdc.tcl`.

## Test blocks

Three blocks live under tests/cases/, each with its specification, RTL, testbench, constraints
and flow settings. Their stages are cached by content under build/, and a case is a block file
(`*.block.toml`) that names the modes with their SDC, the corners, the setup corner, the fillers
and, for a tightened sign-off case, the SDC overlay read after each mode's SDC.

| block | top | case files |
|---|---|---|
| packet buffer, 32 queues | pktbuf_full | tests/cases/pktbuf/pktbuf_full.block.toml, pktbuf_tight.block.toml |
| packet buffer after the netlist drop, 34 queues | pktbuf_q34 | tests/cases/pktbuf/pktbuf_q34.block.toml |
| packet buffer, reduced (CI) | pktbuf_small | tests/cases/pktbuf/pktbuf_small.block.toml, pktbuf_small_tight.block.toml |
| header parser | hdrparse_top | tests/cases/hdrparse/hdrparse.block.toml |

| target | what it builds |
|---|---|
| `make pktbuf-full` | full-size start through the stock flow, its SPEF, its judgment and the no-edit rerun |
| `make pktbuf-eco-full` | the tool on the full-size start, ECO route, matched reference, judgment and bars |
| `make CASE-bars` | the same chain for any case: pktbuf, pktbuf_tight, pktbuf_q34, pktbuf_small, pktbuf_small_tight, hdrparse |
| `make pktbuf_q34-start`, `make hdrparse-start` | the other blocks' starts (`PERIOD_pktbuf_q34=N`, `PERIOD_hdrparse=N` for a trial period) |

build/ may be a link to a cache folder. Each stage is rerun only when the content of its inputs
changes, and an interrupted start resumes from its last finished flow step.

## Tests

    make test

runs tests/ci.py, the command CI runs through .ci/run. It runs the unit tests, the freeze check
and its self-test, the packet buffer's testbench on its three configurations and the header
parser's, the reduced block through the stock flow, and then its tightened sign-off case: the
start judged with the overlay, the workers' start-up figures against fresh OpenSTA sessions, the
tool, the ECO route, the matched reference and the bars, and the planted faults, side by side
where their inputs allow, and prints its wall time. A step listed in tests/ci_known_misses.txt
is reported as a listed miss and does not fail the run. CI's own run of commit 427a697 on this
machine passed in 27.3 minutes, over the 20-minute aim (known issue 10). A clean-clone rehearsal
of commit 8f16e95 with an empty HOME and `CORES=4`, beside three full-size flows at a machine load
of 12 to 17, passed all 13 steps in 53.6 minutes (reduced flow 28.4, tool chain 25.1, unit tests
9.7). The reduced tightened case,
laid out from the mended RTL, meets all eleven bars, of which CI holds it to hold, slew,
capacitance, legality and logic (runs/2026-12-24-pktbuf-small-1150ps-mended-rtl).

The full-size targets are best run one at a time: a detailed route of the full block takes about
20 to 24 GB, and two side by side with the flows ran the machine out of memory. `CORES` sets the
threads of every flow and route step (the machine's cores by default).

## Status

Figures come from the run records in runs/, each of which names its commit.

### Test blocks after the reset mend

Commit b8c8fa9 changed the RTL and flow SDC of both test blocks. In the packet buffer the egress
and register bus reset pins now reach `ing_clk` logic only as synchronous clears, and hold
synchronizers keep the egress domain and the bus interface in reset until that clear is done.
Both blocks gained a port with the divided clock's phase (`egr_phase`, `meta_phase`), and their
dividers a reset. The testbenches check the new behaviour (13 runs on each packet buffer
configuration, 8 on the parser) and saw the old RTL fail. Every layout in the two release tables
below that is dated before b8c8fa9 was made from the RTL before the mend, and its figures are
those of that RTL. The four starts were laid out again from the mended RTL at their frozen
periods:

| block | start from the mended RTL | state |
|---|---|---|
| reduced packet buffer, 1150 ps | runs/2026-12-24-pktbuf-small-1150ps-mended-rtl | judged at -64.1 ps (5.6%); its tightened case meets 11 of 11 bars |
| header parser, 1340 ps | runs/2026-12-24-hdrparse-1340ps-mended-rtl | judged at -117.2 ps slow-corner WNS (8.7%), TNS -6,401.7 ps, 68 endpoints a mode; no slew miss; three hold misses at FF (-7.1 ps worst) on dont-touch synchronizer endpoints; no-edit rerun judged at -115.2 ps, hold noise -6.3 ps at the 1st percentile, setup -7.6 ps; the tool meets 11 of 11 bars on it (runs/2026-12-25-hdrparse-1340ps-teco): setup TNS 1% left, the three hold misses listed unfixable, area +0.00%, tool 2.1 minutes |
| 34-queue drop, 1880 ps | runs/2026-12-24-pktbuf-q34-1880ps-mended-rtl | judged at -120.5 ps slow-corner WNS (6.4%), TNS -42,443.3 ps, 450 endpoints a mode; hold, slew and capacitance clean (WHS 7.0 ps at FF); no-edit rerun judged at -119.7 ps, hold noise -15.5 ps at the 1st percentile at FF, setup -6.7 ps; the tool meets 11 of 11 bars on it (runs/2026-12-25-pktbuf-q34-1880ps-teco): setup TNS 0.5% left, hold, slew and capacitance 0, area +0.00%, tool 5.4 minutes |
| 32 queues, 1420 ps | runs/2026-12-24-pktbuf-full-1420ps-mended-rtl | judged at -128.4 ps slow-corner WNS (9.0%), TNS -31,834.0 ps, 468 endpoints a mode, hold, slew and capacitance clean (WHS 9.2 ps at FF); the tree step's setup repair ended at -153.0 ps and global routing's at -224.5 ps, and detailed routing gave back 104 ps, so the block keeps its period; the 1480 ps candidate was judged at -17.9 ps (1.2%), under the window (runs/2026-12-25-pktbuf-full-period-candidates-mended-rtl); the no-edit rerun and the tool's run on this start are not made |

### Release 1.0

Release 1.0's figures come from the release run (runs/2026-12-23-pktbuf-full-1420ps-release): a
clean checkout that built the full-size start with `make pktbuf-full` from commit b493303 and ran
`make pktbuf-eco-full` at commit 7e98b20, resuming from the stage cache across two sessions. The
flow inputs of both commits are those of the frozen 1420 ps start (commit c1530d0), and the run
rebuilt that start to the byte.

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

The hold, slew and capacitance bars of release 1.0 were met by a start that had no hold, slew or
capacitance violation after extraction, since the flow repairs hold to 20 ps above zero. The
tool's hold and DRV repairs did not act on a routed block at release 1.0. They have acted since
only on the reduced block's tightened sign-off case (runs/2026-12-24-pktbuf-small-1150ps-tight),
which CI runs. Release 1.0 was met on the RTL before the reset mend; the mended 32-queue block
has not been through the tool.

### Release 2.0

Release 2.0 is not met. Its blocks are built and the tool has its new parts. On the header
parser's and the drop's starts from the mended RTL the tool meets all eleven bars
(runs/2026-12-25-hdrparse-1340ps-teco, runs/2026-12-25-pktbuf-q34-1880ps-teco). The 32-queue
block's start from the mended RTL is judged in the window but has not been through the tool, and
no tightened case of a full-size block or release run
exists. Each row names the commit its figures
come from.

| item | state | commit |
|---|---|---|
| header parser: specification, RTL, testbench | built; 29,654 cells in the flow's synthesis of the mended RTL, six SRAMs; testbench 8 of 8 runs against a reference model with a receiver on `meta_phase`, planted RTL faults caught; in CI | 098a16a |
| header parser: flow and start | flow built; the running header sum and the bitwise CRC were rebuilt as trees after the tree step stalled on them; 1400 ps was judged at 1.8%, under the window; the 1340 ps start is judged at -100.4 ps slow-corner WNS (7.5%), TNS -3,757.6 ps, 79 endpoints, hold clean, 14 slew pins at SS, and frozen (runs/2026-12-24-hdrparse-start-1340ps), all from the RTL before the mend; the start from the mended RTL is in the table above; its margins and overlay are not made | f216513 |
| header parser: the tool on the start from the mended RTL | 11 of 11 bars met after the ECO route: setup TNS -6,401.7 to -64.2 ps (1% left) with 99 Vt swaps, the three hold misses at FF on dont-touch synchronizer endpoints listed unfixable, slew and capacitance 0, area +0.00%, tool 2.1 minutes (runs/2026-12-25-hdrparse-1340ps-teco) | 0a635ab |
| header parser: tightened case | not built (needs the frozen start's histograms) | |
| packet buffer, 34-queue drop: RTL top, flow, testbench | built in the 32-queue start's die, core and SRAM slots; testbench 13 of 13 on the mended RTL; in CI | 176c899 |
| packet buffer, 34-queue drop: start | 1420 ps misses the window (the tree step stalls 330 to 512 ps short from 1480 to 1640 ps); 1920 ps was judged at 4.1%, under it; the 1880 ps start is judged at -139.6 ps slow-corner WNS (7.4%), TNS -52,984.3 ps, 460 endpoints, hold, slew and capacitance clean, and frozen, all from the RTL before the mend (runs/2026-12-24-pktbuf-q34-period-candidates); the start from the mended RTL is in the table above | d9fa7cc |
| packet buffer, 34-queue drop: the tool on the start from the mended RTL | 11 of 11 bars met after the ECO route: setup TNS -42,443.3 to -223.1 ps (0.5% left) with 989 Vt steps and one hold delay buffer, hold, slew and capacitance 0, area +0.00%, tool 5.4 minutes (runs/2026-12-25-pktbuf-q34-1880ps-teco) | 0a635ab |
| packet buffer, 32 queues, tightened case | not built: the overlay needs the start's histograms, and the start is being laid out from the mended RTL | |
| packet buffer, 32 queues, start again with the changed tool | not run (same reason) | |
| reduced block, tightened case | overlay frozen; on the start from the mended RTL all eleven bars met after the ECO route, hold with the same six dont-touch synchronizer endpoints listed, setup 15% left (runs/2026-12-24-pktbuf-small-1150ps-mended-rtl); before the mend, setup 72% left (runs/2026-12-24-pktbuf-small-1150ps-tight) | b8c8fa9 |
| swap arcs (R34) | fixed: an adder's Vt swap or resize rebuilds the instance in the timer; acceptance test against fresh sessions; the full-size prediction error is not recorded again | 35f48ee |
| hold and DRV batches (R36, R37), DRV guard | built, with unit tests from the specification; acted only on the reduced tightened case | 6d9949c |
| judge that knows no block by name | built; the reduced start's table equals the old judge's byte for byte; the release 1.0 databases no longer exist, so they were not judged again | 6c5571b |
| stage records for rebuilds | built; applied to the 32-queue rebuild and the reduced start | f35ab2e |
| user guide: block file and overlay | written and tried as a new user on the reduced block (runs/2026-12-24-user-guide-block-file-trial) | eb5af7a |
| release run of release 2.0 | not run | |

### Runs

| item | state |
|---|---|
| teco core (workers, legalizer, parasitics, engine with setup, hold and DRV batches, change list, eco.def, report, replay, input checks) | built; 611 unit tests |
| header parser, the tool on the start from the mended RTL (runs/2026-12-25-hdrparse-1340ps-teco, commit 0a635ab) | 11 of 11 bars: setup TNS 1% left (99 Vt swaps), three hold misses on dont-touch synchronizer endpoints listed unfixable, slew and capacitance 0, area +0.00%, tool 2.1 minutes |
| 34-queue drop, the tool on the start from the mended RTL (runs/2026-12-25-pktbuf-q34-1880ps-teco, commit 0a635ab) | 11 of 11 bars: setup TNS 0.5% left (989 Vt steps, one hold delay buffer), hold, slew and capacitance 0, area +0.00%, tool 5.4 minutes |
| reduced block from the mended RTL, tightened case (runs/2026-12-24-pktbuf-small-1150ps-mended-rtl, commit b8c8fa9) | 11 of 11 bars: hold on the six listed dont-touch endpoints only, slew and capacitance 0, setup TNS -334.4 to -50.4 ps (15% left), area +1.19%, tool 3.9 minutes |
| reduced block's tightened case (runs/2026-12-24-pktbuf-small-1150ps-tight) | hold (six dont-touch endpoints listed), slew, capacitance, legality and logic met after the ECO route; the first run missed slew and capacitance, fixed by the DRV guard and capacitance buffers; setup 72% left; tool 5.1 minutes |
| 34-queue drop, period candidates (runs/2026-12-24-pktbuf-q34-period-candidates) | 1420 ps misses the window; 1920 ps judged at 4.1%, under it; 1880 ps judged at 7.4% and frozen |
| 32-queue start rebuilt at its frozen key (runs/2026-12-24-pktbuf-full-1420ps-rebuild) | tree step's setup repair equal to the frozen start's (-98.566 ps, 584 failing, after 2,900 iterations), its hold repair finding the same 3,492 endpoints; global routing not reached |
| user guide trial of block files and overlays (runs/2026-12-24-user-guide-block-file-trial) | the guide corrected where it misled |
| header parser's period screening and 1400 ps start (runs/2026-12-24-hdrparse-start-1400ps) | judged at -25.9 ps slow-corner WNS (1.8%), under the window; not a start |
| header parser's start at 1340 ps (runs/2026-12-24-hdrparse-start-1340ps) | slow-corner WNS -100.4 ps (7.5%), TNS -3,757.6 ps, 79 endpoints a mode; hold clean; 14 slew pins at SS; frozen |
| release run from a clean checkout (runs/2026-12-23-pktbuf-full-1420ps-release, commit 7e98b20, start from b493303) | 11 of 11 bars met: setup TNS -46,146.8 to -3,940.3 ps judged (9% left), hold, slew and capacitance zero, area +0.02%, tool 26.9 minutes; the start and the no-edit rerun reproduced the frozen ones to the byte; the ECO route destroyed 368 nets |
| full-size start at 1420 ps (runs/2026-12-23-pktbuf-full-1420ps-start, frozen at commit c1530d0) | slow-corner WNS -133.3 ps (9.4% of the period, in the window), TNS -46,146.8 ps, 459 failing endpoints a mode; hold, slew, capacitance and fanout clean; 0 router violations; 80,406 cells at 66.0% |
| full-size no-edit rerun and noise (same record) | WNS -130.4 ps, TNS -44,125.8 ps; hold noise -9.9 ps at the 1st percentile, setup -7.7 ps |
| setup pass by batches at full size (runs/2026-12-23-pktbuf-full-1420ps-batches, tool of commit a7a0072) | 11 of 11 bars met: setup TNS 16% left, with the same change list as the release run; its route destroyed 5,460 nets |
| full-size tool run before the batches (runs/2026-12-23-pktbuf-full-1420ps-teco, engine of commit 53c0219) | 9 of 11 bars met; setup missed, 87% of the start's TNS left |
| reduced block at two queues (runs/2026-12-23-pktbuf-small-1150ps-batches, CI rehearsal of 95ea46b) | binding bars met; 73% of its setup TNS left |
| reduced block at four queues (runs/2026-12-22-pktbuf-small-1150ps-ci, commit 610b09e) and a 1000 ps study start (runs/2026-12-22-pktbuf-small-1000ps-setup-study) | earlier configurations; 49% and 46.5% of setup TNS left |
| full-size tool chain on a weakened 1480 ps route (runs/2026-12-22-pktbuf-full-1480ps-rehearsal, commit 610b09e) | 9 of 11 bars met; setup missed, 48% left |
| testbenches | on the mended RTL the packet buffer's 13 of 13 runs pass on each of its three configurations (five new runs reset the egress and bus domains inside the `ing_clk` cycle), the header parser's 8 of 8; on the RTL before the mend the new checks fail |
| planted faults | 6 drawn (legalizer, acceptance rule, block constraints, repair pass, batch rule, block file reading); each caught |

### Comparing a rebuild with its record

A full-size start takes six to eight hours to rebuild, most of it in the repair after the clock
tree and the repair after global routing. So that a rebuild can be compared before it ends, each
run that decides something keeps a stage record beside its README:

    python3 flow/stage_record.py build/pktbuf --out runs/RUN/stages.md

The same command on a rebuild, finished or not, writes a file of the same shape, and a `diff` of
the two shows where they part. Every stage is listed with its key, the number of its inputs and a
digest of their list (the sorted lines that `sha256sum` prints for them), each declared output
with its SHA-256 and size, and its start and duration. A start also gets every result file of
every ORFS step, the target times from stage_times.tsv, and the repair tables of the tree step
(4_1_cts.log, where post_cts.tcl runs repair_timing) and of the global route (5_1_grt.log). The
repair rows are copied as the log prints them, WNS to 0.001 ps and TNS to 0.1 ps, at iteration 0,
every 500 iterations (`--every` sets another interval), the last count and the final row. The
hold repair's first and last rows, its RSZ lines and the WNS and TNS reported after detailed
placement follow. A step that is still running is read from its .tmp.log and its result files are
marked. A table line that does not parse stops the script with no file written.

ORFS ends each step's log with the first 20 hex digits of the SHA-1 of the step's database, and
the record copies them into its table of steps. A rebuild whose build folder is gone can
therefore still be compared step by step from its logs alone.

We go through the stages in flow order and stop at the first one that differs, since every later
stage follows from it. Start times and durations always differ and are not compared. The thread
count is not expected to matter, since the release run rebuilt the frozen start's databases to
the byte with 12 cores where the frozen start's placement and tree step had 4 to 7.

| stage | compared | a mismatch means |
|---|---|---|
| key | key, input count, input list digest | The rebuild is not of the recorded inputs. An equal list digest under another key points at the command or the environment (BLOCK, INGRESS_PERIOD_PS). |
| synthesis | 1_synth.odb, 1_synth.sdc | Yosys, slang or ABC made another netlist from the same RTL, so the installed tools differ. 1_2_yosys.v names the checkout's path in its src attributes and is not compared. |
| floorplan | 2_*.odb | OpenROAD or the platform's tap cell, PDN or macro steps differ. |
| placement | 3_*.odb | Placement differs from the same floorplan. |
| tree step | 4_1_cts.odb, 4_cts.odb and the tree step's repair rows | If row 0 differs, the tree or its parasitic estimate differs. If row 0 agrees and a later row does not, the repair took another move between the last equal row and the first unequal one, and the log between them shows it. |
| global route | 5_1_grt.odb and its repair rows | Row 0 is timed on the global route after repair_design, so a difference there with the same 4_cts.odb lies in the router or that repair, and a later one in repair_timing. |
| detailed route | 5_2_route.odb, 5_3_fillcell.odb, 5_route.odb | The detailed router gave other wires from the same guides. |
| finish | 6_final.odb and the other 6_final files | The finish step differs, with the same routed database. |
| SPEF | SS.spef, TT.spef, FF.spef | OpenRCX or its rules differ with the same 6_final.odb. The rules file is named by its installed path, so an installation elsewhere changes this stage's key as well. |
| judge | signoff/report.json, sta/table.json | The judge's SDC, scripts or signoff differ with the same database. The judged figures that flow/record.py writes are compared as well as the digests. |

Some care is needed with the repair rows:

- A count can be printed more than once, and the rows can differ, because a row counts moves that
  are not yet committed and a pass can be undone. A figure read after a given number of iterations
  must say which row it is, so the record keeps each distinct one.
- A repair step that stops is run again from the start of that step, from the previous step's
  database, so its table begins again at row 0.
- Figures typed into older run records by hand are given to the whole picosecond and come from
  the run named there, which is not always the run that became the start.

The run records of the frozen 1420 ps start and of the release 1.0 run give the start key
(cd76015042c35ab1) and say that the databases were equal, but give no digest, and neither build
folder is kept. A rebuild can therefore be compared with them only at the judged figures and at
the repair figures those records quote. The rebuild of that key begun on 2026-12-24
(runs/2026-12-24-pktbuf-full-1420ps-rebuild) gives the first stage record of the 32-queue start.
Its tree step read -571.468, -246.845, -188.152, -142.745 and -105.856 ps after 0, 500, 1,000,
1,500 and 2,000 iterations, as a partial rebuild on another machine of the same kind read them.
The -107 ps that the period-candidates record gives at 2,000 was read by hand from the second
round's log, which no longer exists, so the difference cannot be settled from the repository.

## Known issues

1. Release 2.0 is not met. The tool meets its bars on the header parser's and the drop's starts
   from the mended RTL, but no tightened case of a full-size block and no release run exists (see
   Status), and the drop's and parser's starts gave the tool's hold and DRV passes almost nothing
   to do. The 32-queue block's start from the mended RTL at 1420 ps is judged at -128.4 ps (9.0% of the period), in the window, but its no-edit
   rerun, the tool's run on it and its bars are not made (see 2). Every full-size figure in
   this file that predates b8c8fa9 belongs to the RTL before the mend, and release 1.0 has not
   been judged again on the mended 32-queue block.
2. The full-size start takes 6 to 8 hours of flow: 3 h 29 min in the tree step's repair and
   1 h 59 min in global routing with its repair on 12 cores in the release run, and 4 h 53 min and
   2 h 30 min on 5 cores beside other flows for the frozen start. Where the tree step's repair
   stops is not smooth in the period: -34.3 ps at 1480 ps, -201 ps at 1400 ps and -98.6 ps at
   1420 ps, which then ended at -133.3 ps judged (runs/2026-12-22-pktbuf-period-candidates).
   From the mended RTL the tree step took 5 h 4 min at 1420 ps, and at 1480 ps its setup repair
   went past 2,520 iterations in over 6 hours on 5 threads without ending, and ended after about
   4,740 iterations in 4 h 5 min (with its hold repair) on 15 threads alone. The
   stage resumes only from a finished flow step, so a tree step cut by the end of a session is
   lost, and the installed repair cannot be cut into resumable rounds of a set size
   (`-max_iterations` is not a hard stop). A 32-queue start therefore needs its tree step to end
   inside one session, started first with the machine to itself, and a second session with the
   build cache kept for global routing, detailed routing and judging.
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
   same change list when the ECO route still destroyed a Vt step's nets). On the reduced block it
   was missed before the reset mend (73% left), where the two failing endpoints ran through cells
   that were mostly SLVT at their largest size already, and met on the start from the mended RTL
   (15% left), so CI still does not hold it. The size batches gain little at full size (88 members in 4 of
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
10. CI misses its 20-minute aim: CI's own run of commit 427a697 took 27.3 minutes, against 19.1
    for commit 7e98b20 before the second release's steps were added. A clean-clone rehearsal of
    commit 1e7158e beside three full-size flows took 53.8 minutes, with the unit tests stopped by
    their old 15-minute limit, and one of 8f16e95 under the same kind of load passed in 53.6. The
    tightened case's tool run takes 5 of its 8 minutes where the plain case's took under 4, and the
    ECO route and matched reference are on the critical path (18.0 minutes for the tool's chain
    under that load). With `CORES=4` an earlier clean-clone run took 37.2 minutes.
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
15. ORFS decides by file dates inside a start. The stage runner dates the repository's inputs,
    and the list entries that a block's key leaves out, back to 2000 before a stage runs, so an interrupted start resumes from its last finished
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
21. The judge's block file has a `fillers` key that no judge script reads yet, and an overlay line
    that names a clock a mode lacks is only a warning to the judge's sessions; `teco check` stops on
    it.
22. A trial period (`PERIOD_pktbuf_small=N`, `PERIOD_pktbuf_q34=N`, `PERIOD_hdrparse=N`) reaches
    the flow but not the judge or the tool, whose SDC reads the block's periods file, so a trial
    start is judged only once its period is written there.
23. The reduced block keeps every unit, mode, clock gate and dont-touch net pattern, but at
    4-entry FIFOs its Gray-pointer synchronizers are 3 bits wide, so four of the full block's
    synchronizer nets have no counterpart there.
24. An ECO route of the full block took 34 minutes on 9 cores in the release run although it
    destroyed only 368 nets: pin access takes about 3 minutes and the router's first two
    iterations about 6 minutes each over the whole die, and a DRT-1231 stop on an untouched reset
    pin made the script start once more. The route is outside the tool's 30 minutes, but it sets
    the pace of a full-size judgment.
25. A Vt swap or resize of a half or full adder (HAxp5, FAx1) now rebuilds the instance in the
    tool's timer and re-reads its nets' SPEF, because OpenSTA re-maps only the arcs that leave input
    pins (design review R34). Each such trial and its undo then cost a whole-block timing (5.6 s on
    a 74,000-instance test block), and the full-size prediction error has not been recorded again
    since the fix.
26. The 34-queue drop needs a period of about 1880 ps against the 32-queue block's 1420 ps. With 34
    queues the scheduler's round-robin index no longer wraps at a power of two, and the tree step
    stalls on the deficit update 330 to 512 ps short from 1480 to 1640 ps. The shared RTL is frozen
    with the 32-queue start, so the drop keeps it (runs/2026-12-24-pktbuf-q34-period-candidates).
    The 1920 ps start was judged at -78.6 ps (4.1%), under the window, and the 1880 ps start at
    -139.6 ps (7.4%), which is the drop's start.
27. The header parser's first RTL had a running sum over the IPv4 header and a bitwise CRC, each a
    chain that the tree step stalled on (-406 ps at 1500 ps). Both are trees now and the testbench
    passes. Its 1400 ps start was judged at -25.9 ps (1.8%), under the window, and its 1340 ps
    start at -100.4 ps (7.5%), which is the block's start. The flow's figure after global routing
    was 70 ps more pessimistic than the judge's at 1400 ps, so periods are chosen on judged figures
    only.
28. The timer honours no slew or capacitance limit on a pin: a max transition on a pin is an error,
    and a max capacitance on a pin is accepted and never checked. The tightened overlays therefore
    set their limits by value, on the design and on every clock's data path, above every net the
    tool may not change. The capacitance violator listing that the judge, the tool and signoff all
    read skips pins less than 1 fF over the limit.
29. The engine's halo-cut flag is false for every cell on the packet buffer, because the flow cuts
    the rows at the SRAM halos and the database keeps no halo, so a record cannot yet count the
    repairs that landed in rows cut by halos from the report.
30. The DRV guard (9% of the limit) comes from one reroute of the reduced block, where a few reset
    nets dominate, and covers reroute noise only. DRV batches lose to single trials when most of
    their members fail, and hold batches offer delay cells only, leaving downsizes and RVT steps to
    the search (0.31% area against 0.05% on an earlier reduced trial).
31. The hold debt rule of design review R36 holds for every batch, but a single setup edit in the
    search of one violation at a time can still deepen a hold endpoint already below the margin
    within the worsening tolerance.
32. The header parser folds IPv6 addresses to 32 bits in the flow key, so two IPv6 flows can share a
    rule, and with a 64-byte window TCP and UDP behind an IPv6 extension header always end in DEPTH
    or TRUNC. Its testbench does not reach counter saturation or wrap, and throughput is not
    measured. Its half-rate clock is defined from the line clock's port, because OpenSTA did not
    finish propagating a clock defined on the divider flop's pin, while the specification names
    the flop.
33. flow/stage_record.py has no compare mode (records are compared with diff), and it hashes every
    database each time it runs.
34. In the packet buffer an egress or register bus reset ends only while `ing_clk` runs, since the
    hold synchronizers wait for the synchronous clear in the ingress domain. With `ing_clk`
    stopped the egress port and the bus stay in reset. The specification says so.
35. That a register write or a snapshot cut by a bus reset is applied whole or not at all rests on
    `cfg_we` and `snap_take` being flops that change only at `ing_clk` edges, which the testbench
    checks. A partial write itself needs gate delays, so the testbench saw its whole-or-nothing
    check fail only on a planted fault, and in the mended RTL every write cut inside the enable's
    cycle landed (90 of 90), so "not at all" is seen only in the older reset runs.
36. `egr_phase` is low in function mode, where the egress clock is the pin's and has no phase at
    `ing_clk`. The header parser keeps its minimum reset width of four cycles, while the packet
    buffer takes a reset pulse of any length.
37. The register bus latency bound in the packet buffer's testbench (the specification's seven
    cycles of each clock, plus one) comes from the measured accesses, which reached 7.3 times the
    sum of the two periods.
38. The test blocks' signoff configurations judge timing, placement, routing, equivalence and the
    constraints, but list no `[[crossing]]` or `[[allow]]` entries, so signoff's crossings and
    structure checks are left out of the judge. Run on the reduced start of b8c8fa9 they fail
    (5,012 crossings unlisted, 19 unread reserved `rb_wdata` bits); they were not run on the
    other starts. The
    mended reset crossings are covered by the testbench and by the specification's crossing
    table, not by signoff's structural proof.
