<!-- written by flow/bars.py and flow/predict_error.py on the 1420 ps folders of make pktbuf-eco-full, commit d8cf56e's tool -->

| bar | target | measured | met |
|---|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 0 violations, 0 listed unfixable, 0 others | yes |
| max slew | 0 | 0 | yes |
| max capacitance | 0 | 0 | yes |
| setup TNS derived/SS | at most 30% of the start's | -46146.8 -> -39970.7 ps (87% left) | no |
| setup TNS func/SS | at most 30% of the start's | -46146.8 -> -39970.7 ps (87% left) | no |
| legality | no overlap or off-site cell | signoff placement pass | yes |
| other counts | no worse than the no-edit reference | none worse | yes |
| DRC | no marker that the start lacks | 0 -> 0 | yes |
| cell area | at most +3% | 10127.3 -> 10127.3 um2 (+0.00%) | yes |
| logic | proved equal | signoff equiv pass | yes |
| tool run time | under 30.0 minutes | 28.9 min | yes |

Judged minus predicted slack over the endpoints within two stages of an edit (flow/predict_error.py):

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
