# User guide tried on the reduced packet buffer

We wrote a configuration for the reduced packet buffer from doc/user_guide.rst alone, without
looking at tests/cases/pktbuf/teco.toml, and ran the three commands on it. The start was the
reduced block at 1150 ps as it stood before the block was cut to two queues (31,933 instances
with fill, six scenes), and the tool was that of commit fef2fd4, before the setup batches.

| command | status | time | outcome |
|---|---|---|---|
| `teco check` | 0 | 11 s | every check passed |
| `teco run --minutes 6` | 0 | 228.8 s | 17 commits of 216 trials (8 Vt swaps, 9 resizes, 2 moves); predicted slow-corner TNS -134.9 to -73.8 ps in both modes; stopped after a round with no commit |
| `teco replay` | 0 | 1.1 s | the replayed database differs from the start in exactly the 19 master and place changes of the change list, with the fill removed |
| `teco --version` | 0 | | `teco 1.0` |

Nine bad inputs each gave status 2 with the message the guide names: `SIGNOFF_SDC_TCL` unset,
a misspelled top-level key, a missing `spef.FF`, a misspelled margin key, a misspelled option,
`--jobs 0`, `FLOW_HOME` unset, a missing change list, and the SPEF of another period given as SS.

## What the guide lacked

The first draft used made-up names in its change-list example, did not say how to find a
block's macros or where the SPEF comes from, did not say that `--minutes` is only a cap or that
replay prints nothing on success, did not say that `left` lists hold endpoints below the margin
at positive slack, and described the SRAM halos wrongly (the database holds none; the flow cuts
the rows 2 um clear of the SRAMs). Each was fixed in the guide. The trial also found that the
`lef` key is checked but not read, that an `odb` glob matching several files took the first, that
negative margins were accepted and that the output folder was made readable by its owner only.
The last three were fixed in the tool, and the specification now says what `lef` is for.

## Not tried

The ECO route, flow/judge.sh, flow/bars.py, flow/noise.py and flow/predict_error.py were not run
from the guide, so its sections on them were written from the scripts. Those scripts name the
packet buffer's modes, corners and SDC folder (known issues).
