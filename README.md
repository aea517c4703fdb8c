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
status 2 means an input failed a check and nothing was written.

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
and its self-test, the testbench on both configurations, the reduced block through the stock
flow and the judge, the workers' start-up figures against fresh OpenSTA sessions, the tool, the
ECO route, the matched reference and the bars, and the planted faults, side by side where their
inputs allow, and prints its wall time. A rehearsal of commit 610b09e on a clean clone with an
empty HOME passed every step in 57 minutes on this machine, with `CORES=4` and a machine load
near 20 from full-size flows and routes beside it. The reduced flow took 37 minutes of that and
the tool's chain 19 (runs/2026-12-22-pktbuf-small-1150ps-ci).

The full-size targets are run without `-j`: a detailed route of the full block takes about
20 GB, and two side by side with the flows ran the machine out of memory.

## Status

Figures come from the run records in runs/, each of which names its commit. Commit 610b09e is
the last whose tool was run on a block; later commits change documents and records only.

| item | state |
|---|---|
| teco core (workers, legalizer, parasitics, engine, change list, eco.def, report, replay, input checks) | built; 374 unit tests pass |
| reduced block end to end at 1150 ps (runs/2026-12-22-pktbuf-small-1150ps-ci, commit 610b09e) | hold, slew, capacitance, legality, DRC, other counts, area, logic and tool time met; setup missed, 49% of the start's TNS left |
| setup pass on the reduced block at 1000 ps (runs/2026-12-22-pktbuf-small-1000ps-setup-study, commit 610b09e) | 46.5% of the start's TNS left, judged; a study start, not frozen |
| full-size start (runs/2026-12-22-pktbuf-period-candidates) | not finished; 1400 ps over the window after its tree step (-201 ps); 1420 ps past its tree step (-98.6 ps), in global routing |
| full-size no-edit rerun, noise and margins | not run on a start (known issue 2) |
| full-size tool chain, rehearsed on a weakened 1480 ps route (runs/2026-12-22-pktbuf-full-1480ps-rehearsal, commit 610b09e) | 9 of 11 bars met (tool time 29.0 minutes); setup missed, 48% of the start's TNS left; prediction error -13.0 to +3.9 ps for setup; rerun noise -10.6 ps at the 1st percentile of hold |
| testbench | 8 of 8 runs pass on both configurations |
| planted faults | 3 drawn (legalizer, acceptance rule, block constraints); caught in CI |

## Known issues

1. The margins (hold margin, setup guard, worsening tolerance) are 5 ps each. They are to be
   derived from the full-size reroute noise and estimator error, which are not measured yet. On
   the reduced block a full reroute moved fast-corner hold slack by -3.7 ps at the 5th
   percentile and -6.2 ps at the 1st, and judged slack lay within -3.5 and +3.8 ps of the
   prediction. On the full-size rehearsal (a weakened route, not a start) the reroute moved hold
   slack by -6.5 ps at the 5th percentile and -10.6 ps at the 1st, so 5 ps is likely too small
   at full size.
2. The full-size start is not finished, so its judgment, the no-edit rerun and its noise, and
   the full-size tool run against it are not recorded. The stock repair after the tree takes two
   to four and a half hours at 78,000 instances, and where it stops is not smooth in the period:
   -34.3 ps at 1480 ps, -201 ps at 1400 ps (over the window). Global routing then costs about
   63 ps and detailed routing gives 15 back (runs/2026-12-22-pktbuf-period-candidates). The 1420 ps
   start finished its tree step at -98.6 ps (6.9%) and was in global routing at the end of this
   work; it resumes from its tree step. The 1440 ps start was inside its tree step. periods.tcl still holds 1500 ps, so `make pktbuf-full` would build
   a start under the window; the period is set once a candidate is judged.
3. The full block synthesizes to 62,501 cells in the flow (48,359 without buffers and
   inverters) against a planned 45,000, and the floorplan adds about 9,000 tie cells, one per
   set pin of the asynchronous-reset flops. The reduced block is 12,731 cells against a planned
   5,000, because the ingress CRC, buffer manager, FIFO and register bus do not scale with the
   queue count.
4. The comment on the flow SDC's table of clock periods gives a cause (the generated clock's
   period read as 0) that was seen only through signoff's sdc check, which failed before the
   table and passes with it. A plain OpenSTA session read the period correctly either way. The
   file is part of the start's key, so its wording waits for the next start.
5. The setup bar is missed: 49% of the start's TNS is left on the reduced block at 1150 ps,
   46.5% on the 1000 ps study start and 48% on the full-size rehearsal, against 30%. Giving every
   cell of the path its sizes and unloading it through the other loads (design review R24) took
   the reduced block from 63% and 68%. On the study start the pass ends with no accepted
   candidate left, and the master's pi model still reads slower than the timer's reduction
   (R25), which rejects small gains. On the full block the pass ran out of time after 10 commits
   (known issue 11). Pin swapping, logic restructuring and useful skew are not built.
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
10. CI takes the reduced block through the stock flow, the tool, the ECO route and the matched
    reference, so it runs well over the 20 minutes aimed at (32 minutes at the last landing, 57
    in the last rehearsal on a loaded machine).
11. At full size the setup pass is too slow. On the 1480 ps rehearsal a fan-out query took 7.8 s
    in the slow-corner worker (195 queries, 1,513 s of a 1,657 s pass) on a machine loaded to
    about 20, against 0.8 s on the unrouted probe with the machine quiet, because a trial on the
    deficit update re-times a cone that reaches most failing endpoints. The pass timed 156 trials
    and committed 10 in 30 minutes. Measuring setup trials in the setup scenes alone was built and
    dropped: with runners-up and projected trials, it could not keep the decisions of full
    measurement, and it gave no measurable gain.
12. The flow's optional repair after global placement is not part of the stock chain as set up,
    and is not run.
13. A register's Vt step changes its clock pin capacitance by under 0.03 fF, and the other sinks
    of its clock net are not timed again for that.
14. An input that fails an early check waits for the SDC check, which runs beside the others,
    before the tool exits with status 2 (up to about 50 s at full size).
15. ORFS decides by file dates inside a start. The stage runner dates the repository's inputs
    back to 2000 before a stage runs, so an interrupted start resumes from its last finished
    step, however the checkout was laid. A flow file rewritten during a run, even with the same
    content, still makes its next target begin again from synthesis (seen at 1480 ps).
16. A detailed route of the full block takes about 20 GB. The no-edit rerun was killed for
    memory while an ECO route ran beside it, so the full-size targets are run one at a time. A
    full reroute took 30% off the rehearsal block's TNS with no edit, so the bar against the
    stock start and the counts against the no-edit rerun can pull apart.
17. At full size the tool's setup prediction is optimistic by up to 13 ps (judged minus
    predicted, rehearsal at 1480 ps), against 4 ps on the reduced block. The margins of known
    issue 1 do not cover that yet.
