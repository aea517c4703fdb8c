# Packet buffer, 32 queues, at 1420 ps: the start from the mended RTL

The reset mend and `egr_phase` (commit b8c8fa9) change the 32-queue RTL, so its start is being
laid out again at its frozen 1420 ps with `make pktbuf-start CORES=4` from that commit, beside
the other blocks' flows at a machine load of 10 to 15. The frozen start of release 1.0 is in
runs/2026-12-23-pktbuf-full-1420ps-start, and the rebuild of its key in
runs/2026-12-24-pktbuf-full-1420ps-rebuild. stages.md is written by flow/stage_record.py from the
running build; placement.png shows the routed database (6_final.odb).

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

## Global and detailed routing, resumed

The period candidates at 1480, 1500 and 1460 ps (runs/2026-12-25-pktbuf-full-period-candidates-mended-rtl)
showed that detailed routing can give back much more than the rule above: the 1480 ps start's
global-routing repair ended at -103.1 ps and the start was judged at -17.9 ps, 85 ps better. So
the 1420 ps stage was resumed from its tree step's database at 18:55 UTC on 2026-12-25 from
commit ada2122, with `make CORES=12 PERIOD_pktbuf_full=1420 pktbuf-start`, alone on the machine
after 19:03. Its repair rows matched those of the stopped run (-229.182 ps from the 120th
iteration). Global routing's repair ended after 5,215 s:

    final |       5 |    2229 |      174 |     33 |   355 |    +0.2% | -224.484 |   -55036.1 |   -51571.1 |    727 | u_stats.enq_bytes\[446\]$_DFFE_PN0P_/D
    [INFO RSZ-0051] Resized 2229 instances: 250 up, 0 up match, 0 down, 1979 VT
    [INFO RSZ-0032] Inserted 389 hold buffers.

Detailed routing ended with 0 violations and the stage at 20:56 UTC after 7,196 s. The flow's
extracted slow-corner report (6_corners.rpt), which gave the judged WNS on the four starts judged
so far, reads:

    corner check worst_slack_ps tns_ps
    slow setup -120.7 -31826.2
    slow hold 37.5 0.0
    fast setup 342.4 0.0
    fast hold 9.2 0.0

That is 8.5% of the period, inside the window, 104 ps better than global routing's repair ended,
so the block keeps its 1420 ps period with the mended RTL.

The start was then judged from commit ada2122's files with `make CORES=15 pktbuf-judge-start`
(signoff and a fresh OpenSTA session, 409 s). The table's WNS includes the `ing_ready` output
budget (-128.5 ps); the worst register path is the flow report's -120.4 ps:

    scene               WNS ps      TNS ps  setup   WHS ps    THS ps  hold  slew   cap fanout
    derived/FF           334.5         0.0      0      9.2       0.0     0     0     0      0
    derived/SS          -128.4    -31834.0    468     31.9       0.0     0     0     0      0
    func/SS             -128.4    -31834.0    468     31.9       0.0     0     0     0      0
    fail setup/func/SS: -0.1204 ns (at least 0), u_stats.enq_bytes_q[0]$_DFFE_PP_/Q to u_stats.enq_bytes[446]$_DFFE_PN0P_/D; 467 of 11048 endpoints miss, by 31.71 ns in all
    fail output_setup/func/SS: -0.12849 ns (at least 0), u_ingress.crc_q[3]$_SDFFCE_PN1P_/Q to ing_ready; 1 of 72 endpoints miss, by 0.1285 ns in all

The slow-corner WNS of -128.4 ps is 9.0% of the period, in the window; hold, slew and capacitance
are clean, and every other check that the judge runs passed.

## Not done

The no-edit rerun, its noise figures, the tool's run and the bars were not made on this start.
