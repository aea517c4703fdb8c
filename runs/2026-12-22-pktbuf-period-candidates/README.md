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

## Next

Since the repair can land anywhere from the trend to well under it, the next start should run
two periods side by side, 1400 and 1420 ps, from a checkout whose flow files are not touched
while they run. Each needs about five hours from synthesis to the routed database on this
machine, the tree step four and a half of them.
