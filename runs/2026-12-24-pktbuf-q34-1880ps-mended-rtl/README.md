# Packet buffer after the netlist drop at 1880 ps: the start from the mended RTL

The reset mend and `egr_phase` (commit b8c8fa9) change the drop's RTL, so its start is being laid
out again at its frozen 1880 ps with `make pktbuf_q34-start CORES=4` from that commit, beside the
other blocks' flows at a machine load of 10 to 15. The earlier start of the same period is in
runs/2026-12-24-pktbuf-q34-period-candidates. stages.md is written by flow/stage_record.py from the
finished build; placement.png shows the final database.

| step | this start | start before the mend |
|---|---|---|
| tree step's setup repair, iteration 0 | -396.4 ps | -540.1 ps |
| tree step's setup repair, end | -94.2 ps (5.0%), 452 failing | -133.2 ps, 471 failing |
| tree step's hold repair | 7,569 buffers, +4.1% area | |
| global route's setup repair, end | -162.3 ps (8.6%), 527 failing | -183.6 ps, 542 failing |
| tree step, global route, detailed route (minutes) | 33.4, 47.6, 85.0 | |
| whole flow | 11,597 s | |

The tree step's setup repair ended 39 ps better than before the mend, and the global route's
68 ps worse than the tree step, against 50 ps before.

## Judged start

Signoff and a fresh OpenSTA session on signoff's extraction, with the 5% derates, both modes
alike:

| corner | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| SS | -120.5 | -42,443.3 | 450 | 30.6 | 0 | 0 | 0 |
| TT | 367.3 | 0 | 0 | 18.7 | 0 | 0 | 0 |
| FF | 552.4 | 0 | 0 | 7.0 | 0 | 0 | 0 |

    FAIL  slack        setup at SS in both modes
    figures: die_area_um2=21373 core_area_um2=20185 cell_area_um2=10802 period_ns=1.88
             setup_slack_ns=-0.12046 hold_slack_ns=0.006985 timed_endpoints=43091

The slow-corner WNS is 6.4% of the period, inside the 5% to 10% window, so the period stays.
Before the mend the start was judged at -139.6 ps (7.4%), TNS -52,984.3 ps on 460 endpoints.
Hold, slew and capacitance are clean, as before.

## No-edit rerun and noise

`make pktbuf_q34-judge-rerun CORES=9` rerouted the start with no edit (2,293 s, no router
violation left) and judged it the same way:

| corner | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| SS | -119.7 | -41,297.1 | 449 | 33.7 | 0 | 0 | 0 |
| TT | 375.3 | 0 | 0 | 19.6 | 0 | 0 | 0 |
| FF | 559.3 | 0 | 0 | 4.8 | 0 | 0 | 0 |

Rerun minus start, per endpoint (ps):

    scene          check    count     p01     p05     p50     p95     p99      min      max
    func/SS        setup    21545   -6.65   -2.39    6.03   15.30   18.11   -14.24    24.76
    func/FF        hold     21523  -15.52  -12.77   -0.36    0.78    3.33   -21.48    10.13

The reroute alone took 2.7% off the slow-corner TNS. Hold slack fell by 12.8 ps or more on one
endpoint in twenty at FF, against -9.9 ps at the 1st percentile on the 32-queue start before the
mend, so the drop's hold margins will come out wider than that block's. No hold check failed.

## Not done

The tool's run on this start is not made.
