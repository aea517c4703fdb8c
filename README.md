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
inputs allow, and prints its wall time. A rehearsal on a clean clone with an empty HOME took
115 minutes on this machine, with two full-size flows running beside it; the reduced flow
alone took 79 minutes of that. Its unit step ran an earlier commit and failed on a timer crash
that was fixed next; the unit tests, the freeze check and its self-test then passed on a second
clean clone in 13 minutes.

## Status

Figures come from the run records in runs/, each of which names its commit.

| item | state |
|---|---|
| teco core (workers, legalizer, parasitics, engine, change list, eco.def, report, replay, input checks) | built; 332 unit tests pass |
| reduced block end to end (runs/2026-12-22-pktbuf-small-1150ps) | hold, slew, capacitance, legality, DRC, area, logic and tool time met; setup missed, 76% of the start's TNS left |
| full-size start (runs/2026-12-22-pktbuf-period-candidates) | stock flow at 1500 and 1560 ps still in repair after the tree; not judged |
| full-size no-edit rerun, noise and margins | not run |
| full-size tool run, bars and prediction error | not run |
| testbench | 8 of 8 runs pass on both configurations |
| planted faults | 3 drawn (legalizer, acceptance rule, block constraints); run by CI |

## Known issues

1. The margins (hold margin, setup guard, worsening tolerance) are 5 ps each. They are to be
   derived from the full-size reroute noise and estimator error, which are not measured yet.
2. The full-size start is not finished. The stock repair after the tree stalls near 1,650 ps on
   the scheduler's deficit update (34 cells in one cycle), so the candidates at 1300 and 1400 ps
   were stopped outside the 5% to 10% window, and the ones at 1500 and 1560 ps had spent over
   90 minutes in that repair at the session's end. Its judgment, the no-edit rerun and its noise,
   and the full-size tool run are not recorded.
3. The full block synthesizes to 62,501 cells in the flow (48,359 without buffers and
   inverters) against a planned 45,000, and the floorplan adds about 9,000 tie cells, one per
   set pin of the asynchronous-reset flops. The reduced block is 12,731 cells against a planned
   5,000, because the ingress CRC, buffer manager, FIFO and register bus do not scale with the
   queue count.
4. Sign-off's sdc check fails on the start. In the derived mode the divided clock gets no
   setup uncertainty, since the SDC takes a generated clock's period before the timer has
   computed it. The check is not part of the ECO bars. The fix changes the flow's SDC, and so
   the start, and waits for the next frozen start.
5. The setup pass cut the reduced block's judged slow-corner TNS by 24% (from -134.9 to
   -103.0 ps), against a bar of 70%. Its three failing endpoints sit behind one deep ingress path
   to the ing_ready port and the free-cell counter, where Vt steps and resizes gain little.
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
    reference, so it runs well over the 20 minutes aimed at.
11. A trial costs about 3.7 s on the reduced block under a machine load of 20, mostly the
    timer's incremental update in each scene. At full size this limits a 30-minute run to a few
    hundred trials.
12. The flow's optional repair after global placement is not part of the stock chain as set up,
    and is not run.
13. The reduced block's setup failures are few and sit on deep paths that the stock repair
    already moved to SLVT, so its setup bar shows little of the setup pass.
