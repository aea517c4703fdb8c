# Full-size packet buffer: period candidates

We ran the full block (pktbuf_full, 32 queues, 12 SRAMs) through the stock flow at several
ingress periods side by side and read the timing repair after the clock tree, which is where
the start's slack is decided. Two rounds of candidates ran. The first used the flow settings of
commit 5a95fb0 under a machine load near 20, and the second those of commit 016b37e (the flow
SDC with its table of clock periods), 4 to 7 cores each.

## Synthesis and placement

The flow's synthesis gives 62,501 cells (14,142 buffers and inverters, 10,616 flops), and the
floorplan adds 8,969 tie cells, one per set pin of the asynchronous-reset flops. Placement ends
with 78,533 instances at 62% utilization with the SRAMs. In the second round synthesis took
1.7 minutes, the floorplan 2.3 and placement 7 to 10. The slowest paths are the scheduler's
deficit update (u_sched.rr to u_sched.deficit, 34 cells, 1,920 ps at the slow corner when
placed) and the statistics counters.

## Repair after the tree

The repair log's WNS (ps) after a given number of iterations, second round:

| period ps | at the tree | 500 | 1000 | 1500 | 2000 | 2500 | 3000 | last read |
|---|---|---|---|---|---|---|---|---|
| 1360 | -669 | -317 | | | | | | -287 at 680, stopped |
| 1420 | -571 | -247 | -188 | -143 | -107 | | | -98.8 at 2474, running |
| 1440 | -579 | -257 | -195 | -145 | | | | -155 at 2020, running |
| 1480 | -512 | -205 | -140 | -102 | -67 | -41 | -38 | -34.3 at the end |
| 1510 | -569 | -193 | -134 | -89 | | | | -97 at 1590, stopped |

The 1480 ps run is the only one to finish this step. Its setup repair ended at -34.3 ps, 2.3% of
the period and under the 5% to 10% window, with 410 endpoints still failing (TNS -19.3 ns), and
its WNS had stood near -35.8 ps from about 2,900 iterations on. Hold repair at the flow's 20 ps
margin then found 3,422 endpoints under the margin and inserted 7,955 hold buffers, 4.6% more
area, and still ended 11.8 ps short of the margin (RSZ-0064). The step took 4.4 hours in all
(15,596 s in repair_timing).

That puts the converged path near 1,442 ps plus the 5% uncertainty. If the repair converges to
the same path at the shorter periods, 1420 ps ends near 6.5% and 1440 ps near 5.1%. At 1420 ps
it was at -98.8 ps (7.0%) and still gaining, at 1440 ps it had stalled near -155 ps (10.8%),
so the final figures can differ from the trend either way. We stopped 1510 ps once 1480 ps had
passed under 5%, and 1360 ps once the trend put it over 10%. No candidate has reached global
routing, so no figure here is a signoff figure.

The first round's runs (1300 and 1400 ps stopped near -351 and -261 ps after about 530 moves;
1500 ps at -99.0 ps and 1560 ps at -57.0 ps after about 1,200 and 1,060 moves when they were
stopped) fit the same trend: the repair keeps gaining for hours, so a period read early in the
repair overstates the final WNS.

After the tree step, the 1480 ps run began again from synthesis instead of going on to global
routing. ORFS decides by file dates, and the flow SDC had been rewritten with the same content
while this run was placing, so the SDC looked newer than every result. The run was stopped, and
the restart overwrote the tree step's log; the figures above were read from it before. The 1420
and 1440 ps runs began after that rewrite.

## Third round

The third round ran at commit e174487 (the same flow inputs, so the same stage keys) with 5
cores each, beside a full-size route and the tool's own runs, at a machine load of 16 to 23 on
15 cores. 1420 ps resumed its tree step from the second round's placement, 1400 and 1380 ps
began at synthesis, and 1440 ps resumed its tree step later, once 1400 ps had been read.

| period ps | repair after the tree | global route | state |
|---|---|---|---|
| 1380 | -266.8 at 610 | | stopped, to give the others the cores |
| 1400 | stopped by itself at -201.0 after 1,700 (RSZ-0062, 704 endpoints failing) | -266.8 at the start of its repair, 1,074 endpoints | stopped, over the window |
| 1420 | ended at -98.6 after about 2,900 (RSZ-0062, 584 endpoints failing, TNS -37.6 ns) | | routing |
| 1440 | -188.7 at 1,010 | | running |

At 1400 ps the repair gave up at -201.0 ps (14.4%) instead of gaining for hours as at 1480 ps,
so where it ends is not a smooth function of the period. Hold repair then found 3,480 endpoints
under the margin and inserted 6,459 hold buffers (3.7% more area), ending 7.5 ps short of the
20 ps margin. The step took 7,374 s.

At 1420 ps the repair held near -98.8 ps from about 2,300 iterations and gave up at -98.6 ps
(6.9%). Hold repair found 3,492 endpoints under the margin and inserted 7,247 hold buffers (4.1%
more area), ending 6.9 ps short of the 20 ps margin. The step took 17,591 s, and global routing
began at 23:28 UTC.

## From the tree step to sign-off

The 1480 ps run's tree step (4_cts.odb, -34.3 ps) was routed in a copy of its folder, first with
the stock flow, stopped in its repair at global route, and then without that repair
(SKIP_INCREMENTAL_REPAIR = 1), as a full-size input for rehearsing the tool's chain. It is no
start, since the flow was weakened.

| 1480 ps | WNS ps | failing endpoints |
|---|---|---|
| end of the tree step | -34.3 | 410 |
| global route, before its repair | -97.0 | 725 |
| the stock repair after 505 iterations (17 minutes), stopped | -90.2 | 725 |
| detailed route without that repair, judged by signoff | -82.5 | 466 |

Global routing costs about 63 ps against the placement estimate that the tree step repairs
with, and detailed routing with extraction gives 15 ps back. The stock repair at global route
gains slowly. A start therefore ends some 20 to 50 ps worse than its tree step, and the window
of 5% to 10% wants a tree step that ends between about -45 and -105 ps at 1420 ps. The 1420 ps
tree step ended at -98.6 ps, so its start should land near 8% to 10% if the repair at global
route gains 10 to 40 ps.

## Outcome

The 1420 ps start resumed from its tree step at commit e174487's flow inputs (the same stage
key) on 12 cores. Global routing put it at -194.0 ps with 921 endpoints failing; the stock repair
there ran 8,592 s and ended at -135.6 ps (RSZ-0062, 754 failing), then inserted 216 hold buffers.
Detailed routing took 25.6 minutes at 23.5 GB with no violation left. signoff judged the start at
-133.3 ps in both modes at the slow corner, 9.4% of the period, inside the window, so it is the
frozen start (run record of the full-size start at 1420 ps). The 1440 ps run was stopped inside
its tree step once 1420 ps was judged.

| 1420 ps | WNS ps | failing endpoints |
|---|---|---|
| end of the tree step | -98.6 | 584 |
| global route, before its repair | -194.0 | 921 |
| end of the repair at global route | -135.6 | 754 |
| detailed route, judged by signoff | -133.3 | 459 |

Here global routing cost 95 ps against the tree step, the repair gained 58 ps back, and
detailed routing with extraction 2 ps.
