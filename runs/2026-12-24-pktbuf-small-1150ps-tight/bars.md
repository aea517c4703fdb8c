Written by flow/bars.py (make TECO_MINUTES=8 pktbuf_small_tight-bars) at commit 6d9949c.

| bar | target | measured | met |
|---|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 22 violations, 22 listed unfixable on 6 endpoints, 0 others | yes |
| max slew | 0 | 0 | yes |
| max capacitance | 0 | 0 | yes |
| setup TNS derived/SS | at most 30% of the start's | -119.9 -> -86.1 ps (72% left) | no |
| setup TNS func/SS | at most 30% of the start's | -119.9 -> -86.1 ps (72% left) | no |
| legality | no overlap or off-site cell | signoff placement pass | yes |
| other counts | no worse than the no-edit reference | none worse | yes |
| DRC | no marker that the start lacks | 0 -> 0 | yes |
| cell area | at most +3% | 1271.0 -> 1284.7 um2 (+1.08%) | yes |
| logic | proved equal | signoff equiv pass | yes |
| tool run time | under 30.0 minutes | 5.1 min | yes |
