# Packet buffer, 32 queues, at 1420 ps: the start from the mended RTL

The reset mend and `egr_phase` (commit b8c8fa9) change the 32-queue RTL, so its start is being
laid out again at its frozen 1420 ps with `make pktbuf-start CORES=4` from that commit, beside
the other blocks' flows at a machine load of 10 to 15. The frozen start of release 1.0 is in
runs/2026-12-23-pktbuf-full-1420ps-start, and the rebuild of its key in
runs/2026-12-24-pktbuf-full-1420ps-rebuild. stages.md is written by flow/stage_record.py from the
running build; placement.png shows the database after the tree step.

| tree step's setup repair | this start, WNS ps | rebuild of the frozen key, WNS ps |
|---|---|---|
| iteration 0 | -602.5 | -571.5 |
| iteration 500 | -249.2 | -246.8 |
| iteration 1,000 | -187.4 | -188.2 |
| iteration 1,500 | -179.4 | -142.7 |
| end | -153.0 (10.8%), 705 failing, TNS -67,404 ps | -98.6, 584 failing, TNS -37,558 ps |

Up to 1,000 iterations the repair followed the frozen key's course within a few picoseconds. From
there it stalled between -168 and -180 ps before it ended at -153.0 ps, 54 ps short of the frozen
key's. The hold repair then inserted 8,523 buffers (+4.9% area) and the tree step took 5 h 4 min
on 4 threads beside the other flows. The frozen start was judged 35 ps worse than its tree step
ended, so this start will most likely be judged past 10% of the period, outside the window, and
the 32-queue block's period would then have to move for the mended RTL.

## Global routing

Global routing began at 22:36 UTC. After the router the slow-corner WNS was -245.6 ps (17.3% of
the period) with 1,063 endpoints failing, and the worst endpoints were the statistics counters
(u_stats.enq_pkts, u_stats.enq_bytes) instead of the scheduler's deficit registers. The repair
had reached -229.2 ps (16.1%) after 420 iterations, with its WNS unchanged from the 120th, when the
session's stop ended it at 23:17 UTC:

    [INFO RSZ-0094] Found 1063 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -245.616 |  -108125.0 |  -131589.2 |   1063 | u_stats.enq_pkts\[415\]$_DFFE_PN0P_/D
         420* |       1 |     234 |       28 |      6 |    89 |    +0.0% | -229.182 |   -94784.9 |  -112267.6 |   1063 | u_stats.enq_bytes\[446\]$_DFFE_PN0P_/D

The judged figure has come out between 2 and 51 ps better than the end of this repair: the frozen
32-queue start's repair ended at -135.6 ps and was judged at -133.3 ps, and the drop's 1880 and
1920 ps starts ended at -183.6 and -129.7 ps and were judged at -139.6 and -78.6 ps
(runs/2026-12-24-pktbuf-q34-period-candidates). At 51 ps better this start would be judged near
-178 ps (12.5%), past 10% of the period (-142 ps), on a repair whose WNS had not moved in 300
iterations, so it was not resumed, and the block's period moves for the mended RTL
(runs/2026-12-25-pktbuf-full-period-candidates-mended-rtl). The tree step's database is kept in
the stage cache under its key.

## Not done

Detailed routing, the judged start, its no-edit rerun and the tool's run were not made at
1420 ps.
