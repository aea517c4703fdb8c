<!-- written by flow/bars.py in the CI rehearsal of commit be081a6 -->

| bar | target | measured | met |
|---|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 0 violations, 0 listed unfixable, 0 others | yes |
| max slew | 0 | 0 | yes |
| max capacitance | 0 | 0 | yes |
| setup TNS derived/SS | at most 30% of the start's | -134.9 -> -85.5 ps (63% left) | no |
| setup TNS func/SS | at most 30% of the start's | -134.9 -> -85.5 ps (63% left) | no |
| legality | no overlap or off-site cell | signoff placement pass | yes |
| other counts | no worse than the no-edit reference | none worse | yes |
| DRC | no marker that the start lacks | 0 -> 0 | yes |
| cell area | at most +3% | 2075.2 -> 2075.3 um2 (+0.01%) | yes |
| logic | proved equal | signoff equiv pass | yes |
| tool run time | under 30.0 minutes | 1.7 min | yes |
