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
| 1420 | -571 | -247 | -188 | -143 | | | | -135 at 1630, running |
| 1440 | -579 | -257 | -195 | -145 | | | | -155 at 1590, running |
| 1480 | -512 | -205 | -140 | -102 | -67 | -41 | -38 | -35.8 at 3080, running |
| 1510 | -569 | -193 | -134 | -89 | | | | -97 at 1590, stopped |

At 1480 ps the WNS stopped moving at -35.8 ps, 2.4% of the period, after about 2,900 iterations
(two and a half hours), and the repair went on cutting TNS. That puts the converged path near
1,516 ps with the uncertainty, so 1420 ps should end near 7% and 1440 ps near 5%, if the
repair converges to the same path at those periods. We stopped 1510 ps once 1480 ps had passed
under 5%, and 1360 ps once the same trend put it over 10%. No candidate has reached global
routing, so no figure here is a signoff figure.

The first round's runs (1300 and 1400 ps stopped near -351 and -261 ps after about 530 moves;
1500 ps at -99.0 ps and 1560 ps at -57.0 ps after about 1,200 and 1,060 moves when they were
stopped) fit the same trend: the repair keeps gaining for hours, so a period read early in the
repair overstates the final WNS.

## Next

The 1420 ps run is the one to finish. Its repair, global route with its repair, and detailed
route need about four hours from placement on this machine, and the judgment, the no-edit rerun
and the tool run follow it.
