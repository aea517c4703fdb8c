<!-- written by flow/bars.py (the bars step of make pktbuf-eco-full) -->

| bar | target | measured | met |
|---|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 0 violations, 0 listed unfixable, 0 others | yes |
| max slew | 0 | 0 | yes |
| max capacitance | 0 | 0 | yes |
| setup TNS derived/SS | at most 30% of the start's | -46146.8 -> -3940.3 ps (9% left) | yes |
| setup TNS func/SS | at most 30% of the start's | -46146.8 -> -3940.3 ps (9% left) | yes |
| legality | no overlap or off-site cell | signoff placement pass | yes |
| other counts | no worse than the no-edit reference | none worse | yes |
| DRC | no marker that the start lacks | 0 -> 0 | yes |
| cell area | at most +3% | 10127.3 -> 10129.5 um2 (+0.02%) | yes |
| logic | proved equal | signoff equiv pass | yes |
| tool run time | under 30.0 minutes | 26.9 min | yes |
