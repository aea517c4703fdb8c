# Reduced packet buffer at 1150 ps with the setup batches, as CI runs it

The reduced block is now two queues, two class bits and 4-entry FIFOs (pktbuf_small at commit
1c04c5a, 7,445 cells from synthesis, 9,513 placed standard cells with ties, 66% utilization).
The figures below come from a CI rehearsal of commit 95ea46b on a clean clone with an empty HOME
and `CORES=4`, which passed all 11 steps in 39.6 minutes beside a full-size tool run and a
full-size flow. The tool ran with `TECO_MINUTES=8` and the packet buffer's derived margins.

## Start

| stage | seconds |
|---|---|
| synthesis | 47 |
| floorplan | 101 |
| placement | 164 |
| clock tree and its repair | 242 |
| global and detailed route | 750 |
| finish | 59 |

signoff judges the start at -78.4 ps of slow-corner WNS (6.8% of the period, in the window),
-119.9 ps of TNS, with two failing endpoints a mode, the ing_ready output and one ingress
register. Hold, slew, capacitance and fanout are clean; the worst fast-corner hold slack is
13.8 ps. 1150 ps was kept after a trial at 1100 ps gave -127.4 ps (11.6%, over the window).

## Tool run

The survey found 1,236 cone cells (RVT 249, LVT 285, SLVT 702), 521 of them with a Vt step left,
and the what-if of one step each reached -106.7 ps. Two Vt batches were accepted (183 and 154
members, 13.3 and 2.0 ps of TNS), 18 refused, with no hold debt and no repair; 30 size batches
were refused and the per-path search made one commit of 63 trials. The run stopped after a round
with no commit, at 3.0 minutes, with a predicted TNS of -92.8 ps. Leakage at the typical corner
rose from 21.52 to 23.42 uW (+8.9%).

    vt batches: 2 accepted (337 members), 18 refused, 0 members dropped, 10 splits, 20 re-times, 25.5 s
    size batches: 0 accepted (0 members), 30 refused, 0 members dropped, 14 splits, 32 re-times, 50.3 s
    per-path search: 1 commits in 63 trials, 38.3 s

## Bars

| bar | target | measured | met |
|---|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 0 violations | yes |
| max slew | 0 | 0 | yes |
| max capacitance | 0 | 0 | yes |
| setup TNS, each mode | at most 30% of the start's | -119.9 -> -87.0 ps (73% left) | no |
| legality | no overlap or off-site cell | signoff placement pass | yes |
| other counts | no worse than the no-edit reference | none worse | yes |
| DRC | no marker that the start lacks | 0 -> 0 | yes |
| cell area | at most +3% | 1271.0 -> 1271.0 um2 | yes |
| logic | proved equal | signoff equiv pass | yes |
| tool run time | under 30 minutes | 3.0 min | yes |

CI holds the reduced block to hold, slew, capacitance, legality and logic, which it met. Setup
is recorded, not held: the start fails on two endpoints only, whose paths are mostly SLVT at
their largest size already, and on such a start most halves of a refused batch gain nothing, so
the Vt step spent 20 re-times for two accepted batches.

placement.png shows the ECO result with the 303 changed cells marked; they lie in the ingress
logic left of the data SRAM.
