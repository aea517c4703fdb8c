<!-- written by flow/bars.py and flow/predict_error.py on the 1480 ps rehearsal folders, commit 610b09e -->

| bar | target | measured | met |
|---|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 0 violations, 0 listed unfixable, 0 others | yes |
| max slew | 0 | 0 | yes |
| max capacitance | 0 | 0 | yes |
| setup TNS derived/SS | at most 30% of the start's | -21957.9 -> -10575.4 ps (48% left) | no |
| setup TNS func/SS | at most 30% of the start's | -21957.9 -> -10575.4 ps (48% left) | no |
| legality | no overlap or off-site cell | signoff placement pass | yes |
| other counts | no worse than the no-edit reference | none worse | yes |
| DRC | no marker that the start lacks | 0 -> 0 | yes |
| cell area | at most +3% | 10135.5 -> 10135.6 um2 (+0.00%) | yes |
| logic | proved equal | signoff equiv pass | yes |
| tool run time | under 30.0 minutes | 29.0 min | yes |

Judged minus predicted slack over the endpoints within two stages of an edit (flow/predict_error.py):

```
scene            check   count missing     p01     p05     p50     p95     p99      min      max    rms
derived:FF       setup     103       0  -10.15   -9.21   -2.29    1.89    2.55   -13.01     2.83   5.13
derived:FF       hold      103       0   -2.08   -1.43    1.40    7.65    8.73    -2.39     9.34   3.63
derived:SS       setup     103       0   -9.25   -8.10   -1.83    3.51    3.62   -10.98     3.91   4.40
derived:SS       hold      103       0   -2.83   -2.76    1.13    6.62    7.72    -3.11     8.52   3.04
derived:TT       setup     103       0   -9.83   -8.52   -2.03    2.36    2.80   -11.68     3.09   4.60
derived:TT       hold      103       0   -2.03   -1.82    1.27    6.65    7.55    -2.32     9.96   3.13
func:FF          setup     103       0  -10.15   -9.21   -2.29    1.89    2.55   -13.01     2.83   5.13
func:FF          hold      103       0   -2.08   -1.43    1.40    7.65    8.73    -2.39     9.34   3.63
func:SS          setup     103       0   -9.25   -8.10   -1.83    3.51    3.62   -10.98     3.91   4.40
func:SS          hold      103       0   -2.83   -2.76    1.13    6.62    7.72    -3.11     8.52   3.04
func:TT          setup     103       0   -9.83   -8.52   -2.03    2.36    2.80   -11.68     3.09   4.60
func:TT          hold      103       0   -2.03   -1.82    1.27    6.65    7.55    -2.32     9.96   3.13
```
