# Full-size packet buffer: the frozen start at 1420 ps, with its no-edit rerun

The full block (pktbuf_full, 32 queues, 12 SRAMs) went through the stock flow at an ingress
period of 1420 ps (egress 1550 ps, register bus 2000 ps) with the flow inputs of commit e174487,
which commit c1530d0 froze with periods.tcl at 1420 ps. `make pktbuf-full` rebuilds all of it
from a clean checkout. The judge is signoff's timing, placement, routing, parasitics and
equivalence checks with its own --out, and flow/sta_table.py in a fresh OpenSTA session on
signoff's SPEF; the figures below are theirs.

## Start, as judged

| scene | WNS ps | TNS ps | setup failing | WHS ps | hold failing | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|
| func/SS | -133.3 | -46,146.8 | 459 | 26.3 | 0 | 0 | 0 | 0 |
| func/TT | 195.2 | 0 | 0 | 21.7 | 0 | 0 | 0 | 0 |
| func/FF | 357.1 | 0 | 0 | 12.3 | 0 | 0 | 0 | 0 |
| derived/SS | -133.3 | -46,146.8 | 459 | 26.3 | 0 | 0 | 0 | 0 |
| derived/TT | 195.2 | 0 | 0 | 21.7 | 0 | 0 | 0 | 0 |
| derived/FF | 357.1 | 0 | 0 | 12.3 | 0 | 0 | 0 | 0 |

The slow-corner WNS is 9.4% of the period, inside the 5% to 10% window. Worst slack by
capturing clock at the slow corner, setup / hold: ing_clk -133.3 / 26.3 ps, egr_clk 122.6 /
40.6 ps (func), egr_div 1241.0 / 43.3 ps (derived), rb_clk 987.7 / 38.3 ps. The failing
endpoints are the scheduler's deficit registers (worst path u_sched.rr[0] to
u_sched.deficit[72]), the statistics counters and one output, ing_ready (-102.7 ps against its
port budget). Hold, slew, capacitance and fanout are clean in every scene.

| figure | value |
|---|---|
| placed cells (taps and SRAMs apart) | 80,406 |
| standard-cell area | 10,127.3 um2 |
| utilization (with the SRAMs) | 66.0% |
| router violations | 0 |
| wire length | 323,809 um, 698,410 vias |
| clock skew, latency (slow corner) | 82 ps, 679 ps |
| cells by class (flow report) | 37,730 combinational, 10,613 flops, 12,156 timing repair buffers, 9,512 inverters, 8,969 tie, 1,023 clock buffers, 399 clock inverters, 3 clock gates, 4,592 taps, 12 SRAMs |

### Stage times

| stage | time | note |
|---|---|---|
| synthesis | 1.6 min | |
| floorplan | 2.3 min | |
| placement | 8.3 min | |
| clock tree and its repair | 4 h 53 min | 5 cores beside two other full-size flows (load 16 to 23) |
| global route and its repair | 2 h 30 min | 12 cores; the repair alone 8,592 s |
| detailed route | 25.6 min | 12 cores, 23.5 GB |
| finish and reports | 6.4 min | |
| SPEF, three corners | 38 s | |
| judge | 11 min | |

The global-route step had run once before and was stopped in its repair by the end of a
session; the times above are those of the run that finished, which resumed from the tree step's
database. Repair figures by step are in the run record of the period candidates.

### Excerpts

signoff's verdict on the start (timing fails, as a start's should; the other checks that bear on
the start pass):

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        44 of 48 items passed
            fail setup/func/SS: -0.13335 ns (at least 0), u_sched.rr[0]$_DFFE_PN0P_/QN to u_sched.deficit[72]$_DFFE_PN0P_/D; 458 of 11043 endpoints miss, by 46.04 ns in all
            fail output_setup/func/SS: -0.10273 ns (at least 0), u_ingress.held_word[1]$_DFFE_PP_/Q to ing_ready; 1 of 71 endpoints miss, by 0.1027 ns in all
    PASS  routing      4 of 4 items passed

The flow's repair at global route:

    [INFO RSZ-0094] Found 921 endpoints with setup violations.
        final |       8 |     732 |       52 |      3 |   291 |    +0.1% | -135.582 |   -63160.6 |   -64227.9 |    754 | u_sched.deficit\[72\]$_DFFE_
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 216 hold buffers.

placement.png shows the start's placement: the twelve SRAMs with their halos cutting the rows
into short segments.

## No-edit rerun and noise

The no-edit rerun (flow/eco_route.tcl with every signal net's wires destroyed and the guides
kept) took 24 minutes on 15 threads at 23.3 GB, with no router violation left. Judged the same
way:

| scene | WNS ps | TNS ps | setup failing | WHS ps | hold failing | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|
| func/SS and derived/SS | -130.4 | -44,125.8 | 457 | 26.9 | 0 | 0 | 0 | 0 |
| func/TT and derived/TT | 198.7 | 0 | 0 | 21.9 | 0 | 0 | 0 | 0 |
| func/FF and derived/FF | 360.0 | 0 | 0 | 12.9 | 0 | 0 | 0 | 0 |

A full reroute alone took 4.4% off this start's slow-corner TNS (2,021 ps) and 2.9 ps off its
WNS, against 30% on the weakened 1480 ps rehearsal route. Per-endpoint slack, rerun minus start,
over every timed endpoint (flow/noise.py; the two modes give the same figures within 0.05 ps):

| scene | check | count | p01 | p05 | p50 | p95 | p99 | min | max | rms |
|---|---|---|---|---|---|---|---|---|---|---|
| FF | setup | 20,055 | -7.74 | -3.94 | 0.85 | 10.66 | 15.33 | -26.35 | 24.91 | 4.93 |
| FF | hold | 20,033 | -9.35 | -6.85 | -0.14 | 2.60 | 5.22 | -14.05 | 15.61 | 2.94 |
| TT | setup | 20,055 | -6.64 | -3.69 | 0.87 | 10.01 | 14.05 | -21.89 | 22.95 | 4.65 |
| TT | hold | 20,033 | -9.27 | -6.74 | -0.18 | 2.11 | 4.43 | -14.05 | 13.96 | 2.85 |
| SS | setup | 20,055 | -6.72 | -3.70 | 1.26 | 9.30 | 12.21 | -20.14 | 18.23 | 4.46 |
| SS | hold | 20,033 | -9.86 | -7.24 | -0.35 | 1.80 | 3.78 | -14.32 | 13.35 | 3.10 |

(ps; the table shows the derived mode.) The tool's margins are derived from this table and from
the prediction error of the full-size tool run (the specification's section on margins).

figures.md holds every scene of the start and the rerun, signoff's figures, the per-endpoint
noise and the stage times, written by flow/record.py.
