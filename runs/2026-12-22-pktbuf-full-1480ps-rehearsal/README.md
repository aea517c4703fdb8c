# Full-size packet buffer at 1480 ps, rehearsal of the tool's chain at commit 610b09e

No full-size start is finished yet, so we rehearsed the chain that the frozen start will go
through on a full-size routed block that is not a start. The 1480 ps run's tree step (the stock
flow with commit 016b37e's settings, 4_cts.odb at -34.3 ps) was routed in a copy of its folder
with the repair after global routing left out (`SKIP_INCREMENTAL_REPAIR=1`), since that repair
gained about 7 ps in its first 17 minutes and would have taken hours. The flow is weakened, so
this block is never judged against the window and its figures are no start figures.

The steps are those of flow/eco.mk, run by hand with `INGRESS_PERIOD_PS=1480` and
`JUDGE_START_RUN` pointing at the copy: SPEF by flow/write_spef.tcl, the judge
(flow/judge.sh), the tool for 30 minutes, the ECO route (flow/eco_route.tcl), the matched
reference with the same nets destroyed, both judges and flow/bars.py. The machine ran two
full-size flows, a CI rehearsal and other tool runs beside it, at a load of 16 to 23 on 15
cores, so every time here is longer than on a quiet machine.

## Start, as judged

| figure | value |
|---|---|
| slow-corner WNS, both modes | -82.5 ps (5.6% of 1480 ps) |
| slow-corner TNS, both modes | -21,957.9 ps, 466 failing endpoints |
| hold, slew, capacitance, fanout | 0 in every scene (fast-corner WHS 7.2 ps) |
| placed cells, cell area, utilization | 80,622, 10,135.5 um2, 66.0% |
| router violations | 0 |
| judge (signoff's timing, placement, routing and equivalence, and the table) | 11.7 minutes |

The failing endpoints are the scheduler's deficit registers and the statistics counters, as in
the candidates' tree steps. The tool's own start-up figures gave the same TNS within 0.2 ps.

## Tool run and bars

The tool loaded in 65 s and then spent its whole budget in the setup pass: 156 trials (81 more
rejected by projection from earlier trials) and 10 commits, 9 Vt swaps and one buffer that moves
40 loads off a net on the deficit path, in 29.0 minutes. Hold, slew and capacitance had nothing
to fix. The edits sit on paths that hundreds of deficit endpoints share, so the tool predicted
TNS to fall to -11,335.5 ps, and the judge gave:

| scene | WNS ps | TNS ps | failing |
|---|---|---|---|
| start, func/SS and derived/SS | -82.5 | -21,957.9 | 466 |
| matched reference (same 189 nets destroyed, no edit) | -80.6 | -21,188.7 | 467 |
| ECO result | -50.8 | -10,575.4 | 452 |

bars.md has the table: 9 of 11 bars met. Setup is missed in both modes, with 48% of the start's
TNS left against 30%. Hold, slew and capacitance stay at zero, signoff's placement, frozen
(clock tree, logic, pins, outline), equivalence and routing checks pass, the router left no
marker, cell area grew by 0.1 um2, no other count is worse than the matched reference, and the
run took 29.0 of its 30 minutes.

Judged minus predicted slack over the 103 endpoints within two stages of an edit lies between
-13.0 and +3.9 ps for setup (median -1.8 to -2.3 ps, rms 4.4 to 5.1 ps) and between -3.1 and
+10.0 ps for hold. At full size the prediction is optimistic for setup by up to 13 ps, where on
the reduced block it lay within 4 ps. The matched reference moved TNS by 769 ps (3.5%) with no
edit at all, which is the size of the routing noise that the margins have to cover.

## Where the time went

The workers' logs account for it. In the func/SS worker 195 fan-out queries (q::cone) took
1,513 s of the 1,657 s setup pass, 7.8 s each, against 0.8 s a query on the unrouted probe with
the machine quiet. A trial on a cell of the deficit update re-times a cone that reaches most of
the failing endpoints, and six workers did that at once on a loaded machine. The ECO route took
38 minutes for 10 edits and the reference 32, most of it in the detailed router's pin access and
its first passes over the whole block, at about 20 GB each.

## No-edit rerun and noise

The no-edit rerun destroys every signal net's wires, keeps the guides and routes again. Its
first try was killed by the kernel for memory while the ECO route ran beside it; the second,
alone, took 69 minutes. Judged, it gave slow-corner WNS -63.9 ps and TNS -15,435.9 ps (461
failing), against the start's -82.5 and -21,957.9 ps: a full reroute alone took 30% off the
TNS of this block. Per-endpoint slack, rerun minus start, over about 20,000 endpoints a scene:

| check | p01 ps | p05 ps | p50 ps | p95 ps | p99 ps | min ps | max ps |
|---|---|---|---|---|---|---|---|
| hold, every scene | -10.6 to -9.6 | -6.5 to -5.8 | -0.2 to -0.1 | 5.0 | 8.3 to 9.0 | -29.8 | 15.3 |
| setup, every scene | -10.3 to -10.1 | -6.2 to -5.4 | 1.0 to 1.2 | 11.3 to 12.5 | 17.9 to 18.2 | -19.8 | 38.7 |

The hold margin of 5 ps covers this block's reroute noise for fewer than 95% of the endpoints.
These are figures of a weakened route, not of the frozen start, so the margins are not set from
them.

## Not run or unmet

- The setup bar is missed (48% left). With 7.8 s a query the budget allowed only 156 trials.
- This is not the frozen start. The full-size record against the frozen start is still to be
  made.

figures.md holds every scene of the start, the rerun, the reference and the ECO result, with
signoff's figures and the noise, written by flow/record.py over links to the rehearsal folders. placement.png shows the
ECO result with the changed cells marked.
