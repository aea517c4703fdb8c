# Release 1.0 run: the packet buffer at full size from a clean checkout, commit 7e98b20

A fresh clone of the repository with an empty build folder ran `make CORES=12 pktbuf-full` from
commit b493303, starting 2026-12-23 07:31 UTC. The start, its SPEF, its judgment and the no-edit
rerun finished at 14:17 in that session. In the next session the clone was brought to commit
7e98b20 and the content-keyed stage cache left the start, its SPEF and its judgment as they were:
no flow input changed between the two commits, and the start key is the frozen start's
(cd76015042c35ab1). The route script had changed (d5385b5), so `make CORES=6 pktbuf-full` made the
no-edit rerun again, and `make -j2 CORES=9 pktbuf-eco-full` ran the tool, the ECO route, the
matched reference, both judgments and the bars beside it. Every figure below comes from this
clone's build folder. figures.md (flow/record.py) and bars.md (flow/bars.py) are written by the
scripts named in their first line.

## Stage times

| stage | time | note |
|---|---|---|
| synthesis | 2.1 min | |
| floorplan | 2.7 min | |
| placement | 9.3 min | |
| clock tree and its repair | 3 h 29 min | 12 cores; two full-size tool attempts and CI rehearsals shared the machine for its first three hours |
| global route and its repair | 1 h 59 min | 12 cores |
| detailed route | 21.6 min | 12 cores, peak 23.3 GB |
| fill and reports | 5.2 min | |
| SPEF, three corners | 28 s | |
| judge of the start | 7.3 min | |
| no-edit rerun, route script of b493303 | 21.4 min | 12 cores |
| no-edit rerun, route script of 7e98b20 | 48.9 min | 6 cores, beside the tool run and the ECO route; the same database to the byte, so its judgment stayed cached |
| judge of the rerun | 7.0 min | |
| tool | 26.9 min | 1,612.9 s by the tool's own count |
| ECO route | 34.4 min | 9 cores; held stopped for a further 20.2 min while the rerun's detailed route held 20 GB, so the two would not exhaust the machine's 47 GB |
| judge of the ECO result | 8.7 min | beside the reference route |
| matched reference route | 15.2 min | 9 cores |
| judge of the reference | 7.7 min | |
| start to bars | 8 h 19 min of stage time | the second rerun apart |

The frozen start's tree step took 4 h 53 min on 5 cores beside two other full-size flows, and its
global route 2 h 30 min. The work was the same, since every database matches; the time differs
with the cores and the load.

## Start against the frozen start

The flow reproduced the frozen start exactly. The databases after placement, the tree, global and
detailed routing and the final one (3_place.odb, 4_cts.odb, 5_route.odb, 6_final.odb), the final
netlist and the final DEF have the same SHA-256 as the frozen start's, and so does 1_synth.odb.
The synthesized netlist 1_2_yosys.v differs only in its `src` attributes, which name the path of
the checkout. Every judged figure is therefore the same as in the frozen start's record:

| figure | frozen start | this run |
|---|---|---|
| slow-corner WNS, each mode | -133.3 ps | -133.3 ps |
| slow-corner TNS, each mode | -46,146.8 ps | -46,146.8 ps |
| setup failing endpoints a mode | 459 | 459 |
| WHS at SS, TT, FF | 26.3, 21.7, 12.3 ps | 26.3, 21.7, 12.3 ps |
| hold, slew, capacitance, fanout violations | 0 | 0 |
| worst slack by capturing clock at SS (setup / hold) | ing_clk -133.3 / 26.3, egr_clk 122.6 / 40.6, egr_div 1241.0 / 43.3, rb_clk 987.7 / 38.3 ps | the same |
| placed cells, area, utilization | 80,406, 10,127.3 um2, 66.0% | the same |
| router violations | 0 | 0 |
| signoff verdict | slack fails (setup at SS, and ing_ready against its port budget); placement, equivalence, electrical, parasitics, routing and the SDC checks pass | the same |
| no-edit rerun, each mode at SS | WNS -130.4 ps, TNS -44,125.8 ps, 457 failing | the same; rerun.odb has the frozen rerun's SHA-256 |
| rerun noise, 1st percentile of hold (FF, TT, SS) | -9.35, -9.27, -9.86 ps | the same to 0.01 ps |

## Bars

bars.md: 11 of 11 bars met. Against the last full-size tool record (the setup pass by batches,
tool of commit a7a0072 on the frozen start):

| figure | batches record | this run |
|---|---|---|
| setup TNS at SS, each mode (start -46,146.8 ps) | -7,307.2 ps (16% left) | -3,940.3 ps (9% left) |
| setup WNS at SS | -43.9 ps | -33.9 ps |
| setup failing endpoints a mode | 357 | 280 |
| hold violations, WHS at FF | 0, 12.5 ps | 0, 12.4 ps |
| max slew, max capacitance | 0, 0 | 0, 0 |
| legality, logic, router markers | pass, pass, 0 | pass, pass, 0 |
| other counts against the matched reference | none worse | none worse |
| cell area | +0.02% | +0.02% |
| tool run time | 28.7 min | 26.9 min |
| nets whose wires the ECO route destroyed | 5,460 | 367, and 1 more on a retry |
| matched reference, TNS at SS | -47,101.9 ps | -45,310.1 ps |
| tool's predicted TNS at SS | -9,085.5 ps | -9,085.5 ps |

The tool made the same change list as in the batches record (2,676 Vt swaps, 91 resizes, 49 moves
in 17 commits; the file's edits are identical), so the difference is the route: the route script of
d5385b5 keeps the wires of a cell whose only change is a Vt step, and destroyed 367 nets instead of
5,460. The router stopped once on DRT-1231 (the reset pin of u_stats.enq_bytes[706]), and the
retry destroyed net19724 as well and began again, which doubled the route: pin access takes about
3 minutes and the router's first two iterations about 6 minutes each over the whole die, however
few nets are destroyed. The matched reference destroyed the same 368 nets. signoff counts
3,754 nets routed differently from the start, since the detailed router also rewires neighbours
of the destroyed nets.

The tool's prediction is pessimistic on the slow paths: over the 313 endpoints it predicted
failing at SS, all deficit registers of the scheduler, the judged slack is 13.5 to 17.2 ps better
(median 15.6 ps), against +2.4 ps on average for the matched reference. Judged minus predicted
slack over the 4,394 endpoints within two stages of an edit (flow/predict_error.py), func mode
(derived gives the same figures):

```
scene            check   count missing     p01     p05     p50     p95     p99      min      max    rms
func:FF          setup    4394       0   -8.92   -4.96    1.24    8.93   12.26   -12.28    24.12   4.57
func:FF          hold     4394       0   -8.04   -4.58   -0.09    3.79    6.33   -12.19     7.98   2.63
func:SS          setup    4394       0   -7.72   -5.73    0.35   15.47   16.34   -11.42    20.86   5.60
func:SS          hold     4394       0   -6.53   -3.93   -0.07    4.51    5.95    -8.92     9.28   2.45
func:TT          setup    4394       0   -7.49   -5.13    0.94   10.22   11.49   -10.37    20.12   4.51
func:TT          hold     4394       0   -7.33   -4.09   -0.14    3.88    5.24    -9.76     8.04   2.44
```

The hold error's 1st percentile at FF (-8.0 ps) stays inside the 12 ps hold margin.

The 313 endpoints were traced afterwards, on the path to u_sched.deficit[72] (predicted -47.6 ps,
judged -33.9 ps). Replaying the change list on the start and timing it with the start's SPEF in a
fresh session gives -34.7 ps, so routing and extraction account for under 1 ps there and the rest
is the tool's own timing. Applying only the Vt swaps gives -35.1 ps in a fresh session and
-47.9 ps in a worker set up as the tool sets it up. The one stage that differs is a swapped half
adder (_109566_, HAxp5, RVT to SLVT), whose CON to SN arc takes 33.4 ps in the worker against
20.6 ps fresh at the same slew and load: OpenSTA re-maps only the arcs leaving input pins when it
replaces a cell by an equivalent one, so that output-to-output arc kept the RVT table. It accounts
for 12.8 ps on every one of the 313 endpoints. Of the rest, judged minus the replay is 0.6 to
4.3 ps (median 2.7 ps), of the size the matched reference shows, and the replay minus the
prediction beyond the arc is under 1.3 ps. The design review (R34) and the README's known issues list
it; it is not fixed.

## Excerpts

signoff on the ECO result (slack fails on the setup left, as the start's did):

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        44 of 48 items passed
    PASS  frozen       4 of 4 items passed
    PASS  routing      4 of 4 items passed

The ECO route:

    eco_route: 369 nets touched, 367 wires destroyed
    [ERROR DRT-1231] Pin u_stats.enq_bytes\[706\]$_DFFE_PN0P_/RESETN does not have access point
    eco_route: retry 1 destroys net19724

The tool's report:

    area 10127.25 um2 to 10129.45 um2, growth 0.02% against a budget of 303.82 um2
    vt batches: 10 accepted (2676 members), 10 refused, 1023 members dropped, 6 splits, 20 re-times, 341.5 s
    size batches: 4 accepted (88 members), 32 refused, 0 members dropped, 17 splits, 40 re-times, 437.8 s
    per-path search: 3 commits in 84 trials, 411.8 s
    leakage at func:TT: standard cells 114.47 uW to 128.28 uW (+12.1%)

placement.png shows the ECO result with the changed cells marked: the scheduler's deficit logic
and the statistics counters between the SRAM columns. It is the same picture as the batches
record's, since the placement and the change list are the same.
