# Full-size packet buffer at 1420 ps: the setup pass by batches, commit a7a0072

`make -j2 CORES=12 pktbuf-eco-full` ran the tool of commit a7a0072 for 30 minutes on the frozen
1420 ps start with the derived margins (hold 12 ps, setup guard 10 ps, worsening 5 ps), from a
checkout with the flow and judge files of the frozen start (3996bfa) and the ECO route of commit
c9db8bc (DRT-1231 read from the router's log). A first try with commit 2d7a3a0 gave the same
tool figures, and its ECO route stopped on DRT-1231 on an untouched reset pin, which the route
script could not name; that fix is the only change between the two.

## Tool run

| step | seconds | re-times | batches |
|---|---|---|---|
| load | 90.9 | | |
| survey with the what-if | about 150 | 1 | |
| Vt batches | 379.6 | 20 | 10 accepted (2,676 members), 10 refused, 1,023 members dropped, 6 splits |
| size batches | 520.3 | 40 | 4 accepted (88 members), 32 refused, 17 splits |
| per-path search | 407.5 | | 3 commits in 84 trials |
| total | 1,722 (28.7 minutes) | | |

The survey found 7,454 cone cells (RVT 3,910, LVT 1,003, SLVT 2,541; 3,450 at their largest
size), 4,802 with a Vt step left. The what-if of one step each took the slow-corner TNS from
-46,146.8 to -18,450.3 ps and left hold clean at the margin in every scene. The batches made no
hold debt, so no delay cell was inserted and the hold pass had nothing to do; the reservation
was 76 cells (4.4 um2). The tool predicted -9,085.5 ps (19.7%), WNS -47.6 ps. Leakage of the
standard cells at the typical corner rose from 114.47 to 128.28 uW (+12.1%).

## Judged

| scene | WNS ps | TNS ps | setup failing | WHS ps at FF |
|---|---|---|---|---|
| start, each mode at SS | -133.3 | -46,146.8 | 459 | 12.3 |
| matched reference (5,460 nets rerouted, no edit) | -136.4 | -47,101.9 | 455 | 12.7 |
| ECO result | -43.9 | -7,307.2 | 357 | 12.5 |

bars.md: 11 of 11 bars met. Setup TNS is 16% of the start's in both modes. Hold, slew and
capacitance are zero, signoff's placement, equivalence and routing checks pass, the router left
no marker, area grew 0.02%, and no other count is worse than the matched reference.

The ECO route destroyed the wires of 5,460 nets, since the route script then counted a Vt swap's
nets as touched, and took 34 minutes with one DRT-1231 retry. Commit d5385b5 keeps those wires;
it was not run at full size in this session.

Judged minus predicted slack over the 4,394 endpoints within two stages of an edit
(flow/predict_error.py), slow and fast corners of func (derived is the same):

```
scene            check   count missing     p01     p05     p50     p95     p99      min      max    rms
func:FF          setup    4394       0   -5.36   -3.42    0.70    6.75   12.17   -12.13    23.18   3.72
func:FF          hold     4394       0   -8.42   -4.84   -0.30    2.57    4.13   -11.18     8.57   2.55
func:SS          setup    4394       0   -6.86   -4.07    0.69    6.77   12.48   -12.09    21.01   3.74
func:SS          hold     4394       0   -6.89   -3.97   -0.22    3.06    5.10    -9.28     9.33   2.29
```

The spread is wider than on the first full-size run (-2.3 to +4.0 ps), since 5,460 nets were
rerouted rather than 46; the hold error's 1st percentile at FF (-8.4 ps) stays inside the 12 ps
margin, and the judged fast-corner hold slack is 12.5 ps at worst.

placement.png shows the ECO result with the 2,209 changed cells marked: the scheduler's deficit
logic and the statistics counters between the SRAM columns.
