# Reduced packet buffer at 1150 ps, CI rehearsal of commit be081a6

CI's command (`.ci/run`, with an empty HOME) ran on a clean clone of commit be081a6, with
`CORES=6` and three full-size flows running beside it. Every step passed in 46.7 minutes:

| step | minutes |
|---|---|
| unit (361 tests) | 6.2 |
| freeze, freeze self-test, testbench on both configurations | 0.4 |
| flow_small (stock flow, SPEF, judged start) | 26.2 |
| worker_match_small | 1.1 |
| faults (3 planted, 3 caught) | 4.2 |
| eco_small (tool, ECO route, matched reference, judges, bars) | 20.4 |

The start was built again from the flow SDC with its table of clock periods. Its judged timing
equals the earlier start's (slow-corner WNS -75.7 ps, TNS -134.9 ps, three failing endpoints),
and signoff's sdc check now passes.

## Tool run and bars

The tool committed 10 fixes (5 Vt swaps, 4 resizes, 1 buffer) from 70 timed trials and 13 judged
from earlier trials, in 1.7 minutes. bars.md holds the table: every binding bar is met (hold,
slew, capacitance, legality, logic), as are DRC, the other counts, area (+0.01%) and tool time.
The setup bar is missed. Slow-corner TNS went from -134.9 to -85.5 ps in both modes, 63% of
the start's, against a bar of 30% (the run at commit fb99fd8 left 76%). The three endpoints
still fail, on paths whose cells are SLVT at their largest size.

Judged minus predicted slack over the 244 endpoints within two stages of an edit lies between
-3.5 and +3.8 ps in every scene, with an rms of 0.9 to 1.5 ps (flow/predict_error.py on the
rehearsal's build folder). figures.md has every scene, written by flow/record.py, and
placement.png shows the ECO result with the changed cells marked.

The tool's chain was run again in the same clone at commit 3d4cccf, whose engine orders sizes by
drive strength and adds downsizes. It gave a byte-identical change list (the ECO route's stage
key was unchanged) and the same bars, in 1.3 minutes. At commit 9cc240f, which times Vt steps
before resizes and buffers, the change list differed; the ECO route, the matched reference and
both judges ran again (16 minutes in all) and gave the same bars, with the tool at 1.1 minutes.

## Commit 610b09e

CI's command ran again on a clean clone of commit 610b09e, whose setup pass resizes every cell
of the path, unloads it through the other loads and commits accepted runners-up, with `CORES=4`
beside two full-size flows, a full-size ECO route and other tool runs (machine load about 20 on
15 cores). Every step passed in 56.8 minutes: unit (374 tests) 7.2, flow_small 37.4,
worker_match_small 0.7, faults 3.7 and eco_small 19.4.

The tool committed 22 fixes (11 Vt swaps, 11 resizes, 2 moves) from 271 timed trials in 3.0
minutes. Slow-corner TNS went from -134.9 to -66.4 ps in both modes, 49% of the start's, so
the setup bar is still missed; every other bar is met, cell area is unchanged to 0.1 um2, and
the router added no marker.

Not run here: the no-edit rerun and its noise, which CI leaves out; the earlier record of this
block (commit fb99fd8) has them.
