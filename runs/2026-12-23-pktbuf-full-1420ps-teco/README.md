# Full-size packet buffer at 1420 ps: the tool end to end against the frozen start, commit d8cf56e

`make pktbuf-eco-full` ran the tool for 30 minutes on the frozen start (run record of the
full-size start at 1420 ps), replayed its change list in the ECO route, routed the matched
reference (the same nets' wires destroyed, no edit), judged both and computed the bars. The tool
is that of commit d8cf56e (the engine of 53c0219). The ECO route and the reference ran on 15
threads; the first try of the ECO route used 4, since the route script read only NUM_CORES, and
was stopped and run again after commit 761977d, which changes nothing else. The machine ran the
judge of the start beside the tool, at a load of about 10 on 15 cores.

## Tool run

| pass | seconds |
|---|---|
| load (input checks, dump, estimator fit, workers) | 81.0 |
| max slew, capacitance and fanout | 0.0 (nothing to fix) |
| setup | 1,627.7 |
| hold | 0.0 (nothing to fix) |
| check | 0.0 |
| write | 0.9 |
| total | 1,732.0 (28.9 minutes) |

Six workers ran with two timer threads each. The setup pass spent its whole budget on the worst
endpoint, u_sched.deficit[72]: 181 trials in four choices, 4 commits (Vt steps of _068654_
OR3x1 and _111583_ HAxp5 from RVT to LVT, the capturing register to SLVT, and _065829_ from
AND3x1 to AND3x2 in SLVT, which the legalizer placed anew in its row), with 26 load candidates dropped below the unloading estimate, 15
refused by projection and none bounded by a parallel path. The fourth choice timed 117 resizes,
4 Vt steps and 4 buffers after no Vt step was accepted; 8 were accepted, none gaining more than
1.94 ps, the gap to a path that avoids them. A fan-out query took 7.2 s on average in the
slow-corner worker (198 queries, 1,432 s of the pass). The tool predicted slow-corner TNS to
fall from -46,146.8 to -40,194.8 ps and WNS from -133.3 to -115.1 ps.

## Judged

| scene | WNS ps | TNS ps | setup failing |
|---|---|---|---|
| start, func/SS and derived/SS | -133.3 | -46,146.8 | 459 |
| matched reference (the same 46 nets' wires destroyed, no edit) | -133.6 | -46,251.7 | 459 |
| no-edit rerun (every signal net rerouted) | -130.4 | -44,125.8 | 457 |
| ECO result | -114.3 | -39,970.7 | 459 |

bars.md has the table: 9 of 11 bars met. Setup is missed in both modes, with 87% of the start's
TNS left against 30% (-46,146.8 to -39,970.7 ps; WNS -133.3 to -114.3 ps). Hold, slew and
capacitance stay at zero, signoff's placement, frozen (clock tree, logic, pins, outline),
equivalence and routing checks pass, the router left no marker, cell area grew by 0.015 um2, no
other count is worse than the matched reference, and the run took 28.9 of its 30 minutes. The
ECO route took 10 minutes on 15 threads and the reference 13; each judge took 11.

Judged minus predicted slack over the 354 endpoints within two stages of an edit
(flow/predict_error.py):

```
scene            check   count missing     p01     p05     p50     p95     p99      min      max    rms
derived:FF       setup     354       0   -1.58   -1.32    1.38    1.98    2.56    -1.59     4.01   1.43
derived:FF       hold      354       0   -1.88   -1.60   -1.04    1.06    1.31    -2.27     1.31   1.14
derived:SS       setup     354       0   -2.26   -2.00    0.61    1.27    1.93    -2.26     2.97   1.38
derived:SS       hold      354       0   -1.37   -1.06   -0.48    1.52    1.75    -2.59     1.75   1.06
derived:TT       setup     354       0   -1.99   -1.73    0.89    1.71    2.04    -1.99     3.24   1.37
derived:TT       hold      354       0   -1.52   -1.40   -0.55    1.35    1.59    -1.80     1.59   1.10
func:FF          setup     354       0   -1.58   -1.32    1.38    1.98    2.56    -1.59     4.01   1.43
func:FF          hold      354       0   -1.88   -1.60   -1.04    1.06    1.31    -2.27     1.31   1.14
func:SS          setup     354       0   -2.26   -2.00    0.61    1.27    1.93    -2.26     2.97   1.38
func:SS          hold      354       0   -1.37   -1.06   -0.48    1.52    1.75    -2.59     1.75   1.06
func:TT          setup     354       0   -1.99   -1.73    0.89    1.71    2.04    -1.99     3.24   1.37
func:TT          hold      354       0   -1.52   -1.40   -0.55    1.35    1.59    -1.80     1.59   1.10
```

The prediction lies within -2.3 and +4.0 ps of the judged slack in every scene, against -13.0
to +3.9 ps on the 1480 ps rehearsal.

### Excerpts

signoff on the ECO result:

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        44 of 48 items passed
            fail setup/func/SS: -0.11431 ns (at least 0), u_sched.rr[1]$_DFFE_PN0P_/QN to u_sched.deficit[33]$_DFFE_PN0P_/D; 458 of 11043 endpoints miss, by 39.87 ns in all
    PASS  routing      4 of 4 items passed
    figures: cells_resized=4 cells_moved=1 nets_rerouted=30 router_violations=0

The tool's report:

    edits: 3 swaps, 1 resizes, 0 inserts, 1 moves in 4 commits of 181 trials (0 more judged from earlier trials, 15 rejected by projection, 0 bounded by a parallel path, 26 below the unloading estimate), 1 rounds
    violations left: 918
      setup  time_budget      918

placement.png shows the ECO result with the four edited cells marked.

## Misses

- Setup TNS, 87% left against at most 30%. The pass is an exhaustive search on one endpoint at a
  time: every cell of the worst path with its Vt steps and sizes, the path's loads and isolation
  buffers, each timed in all six scenes at about 9 s a trial on this block. The worst endpoint
  took the whole budget. Its paths run in parallel through the deficit update, so each edit
  gained at most the 0.6 to 4 ps gap to a path that avoids it, and the runners-up re-timed after
  a commit then gained nothing. The filters of design review R26 dropped 26 of 222 candidates
  here; none was bounded, since the candidates all sit on the worst path and the avoiding paths
  lie 0.6 ps or more behind. A cap on trials per choice, ordered by stage delay, and a
  bound re-read for the runners-up are the next steps (known issues).
- The tool ran with margins of 5 ps. The margins derived from this record and the start's rerun
  (hold 12 ps, setup guard 10 ps, worsening tolerance 5 ps) have not been run.

The run record of the full-size start at 1420 ps has figures.md with every scene of the start,
the rerun, the matched reference and the ECO result and signoff's figures for each, written by
flow/record.py over these folders.
