# Reduced packet buffer at 1150 ps, end to end

The reduced block (pktbuf_small, 4 queues, 2 SRAMs) went through the stock flow, the tool, the
ECO route, the matched reference and the judge, by the make targets that CI runs
(`make pktbuf_small-bars`, with `TECO_MINUTES=8`). The figures come from commit fb99fd8's
tool and scripts on the start built from the frozen flow settings of commit 5a95fb0.

## Start

The stock flow took 53 minutes on 4 cores (detailed routing 28 of them). The start has 16,702
standard cells at 65% utilization with the SRAMs. Signoff judges its slow-corner WNS at
-75.7 ps, 6.6% of the period, inside the 5% to 10% window. Only three endpoints fail setup, the
ing_ready output (a 22-cell path from the ingress CRC register) and two bits of the free-cell
counter. The flow's 20 ps hold margin left no hold failure and no slew, capacitance or fanout
violation at any corner.

| scene | WNS ps | TNS ps | setup | WHS ps | hold |
|---|---|---|---|---|---|
| func, derived / SS | -75.7 | -134.9 | 3 | 35.6 | 0 |
| func, derived / TT | 145.1 | 0.0 | 0 | 23.1 | 0 |
| func, derived / FF | 267.9 | 0.0 | 0 | 10.5 | 0 |

## Tool run

The tool loaded six scenes in 93 s and committed 8 fixes out of 55 trials (3 Vt swaps, 4
resizes, 1 buffer) in 5.2 minutes. It predicted a slow-corner TNS of -106.5 ps. The three
endpoints are left with no_gain, since the cells on their paths are mostly SLVT and sized
already by the stock repair.

## Judged result

| bar | target | measured | met |
|---|---|---|---|
| hold | 0 | 0 in every scene | yes |
| max slew, max capacitance | 0 | 0, 0 | yes |
| setup TNS, SS, each mode | at most 30% of the start's | -134.9 to -103.0 ps, 76% left | no |
| legality | no overlap or off-site cell | signoff placement pass | yes |
| other counts | no worse than the matched reference | none worse | yes |
| DRC | no marker that the start lacks | 0 to 0 | yes |
| cell area | at most +3% | +0.01% | yes |
| logic | proved equal | signoff equiv pass | yes |
| tool run time | under 30 minutes | 5.2 min | yes |

The matched reference (the unedited start with the same 88 nets destroyed and rerouted) gives
-134.3 ps, so the reroute itself moved TNS by 0.6 ps and the tool's edits gained 31 ps. The
judged TNS lies 3.5 ps better than the tool's own estimate. Over the endpoints within two stages
of an edit, judged minus predicted slack lies between -3.7 and +1.5 ps in every scene.

Signoff's slack check fails on the three setup endpoints, as expected, and its sdc check fails
on the derived mode's divided clock, which has no setup uncertainty (listed in the README's known
issues). Placement, routing, frozen (clock tree, logic, pins, outline), equivalence, electrical,
clocks, constrained and exceptions pass.

## No-edit rerun and noise

The no-edit rerun destroys every signal net's wires, keeps the guides and routes again
(`make pktbuf_small-judge-rerun`, 37 minutes for the route under load). It moves the judged
slow-corner TNS from -134.9 to -135.9 ps and changes no violation count. Per endpoint, rerun
minus start, over about 3,700 endpoints in each scene:

| check | p01 ps | p05 ps | p50 ps | p95 ps | p99 ps | min ps | rms ps |
|---|---|---|---|---|---|---|---|
| setup, SS | -9.6 | -7.1 | +1.2 | +7.0 | +9.2 | -18.4 | 4.1 |
| hold, FF | -6.2 | -3.7 | 0.0 | +5.2 | +8.9 | -9.1 | 2.6 |

A full reroute thus costs a hold endpoint up to 3.7 ps at the 5th percentile and 6.2 ps at the
1st. figures.md has every scene, written by flow/record.py.

## What failed on the way

- The first tool run on this block stopped with a worker error. A net given its extracted
  reduction back after an undo kept the old cell's pin capacitance, and a later resize on it made
  the worker refuse the stale annotation. Such nets now follow later edits (commit fb99fd8).
- Trials took about 12 s each until undo stopped re-reading SPEF sections, which made the timer
  update the whole block, and then about 3.7 s under a machine load of 20.
- The setup bar is missed. The failing paths are few and deep, and the stock repair had already
  moved their cells to SLVT.

placement.png shows the ECO result with the edited cells marked.
