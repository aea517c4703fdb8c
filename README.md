# grevillea-eco

teco is a post-route timing ECO tool for ASAP7 blocks. It reads a routed, extracted block (the
OpenROAD database, its netlist, Liberty for RVT, LVT and SLVT at every corner, one SDC per mode
and one SPEF per corner) and clears max slew and capacitance, hold in every corner and mode, and
most slow-corner setup. Its fixes are Vt swaps, sizing, buffering and hold delay cells, and each
one is legalized as it is made, so every timing figure the tool counts on belongs to a legal
placement. It returns a change list that replays on a fresh database, an ECO DEF and a report
with a reason for every violation left.

The master is Python 3.11 and makes every decision. One OpenROAD worker per scene (mode and
corner) holds the design and times it. See doc/spec.rst for the interfaces and models and
doc/design_review.rst for the review findings and what covers each.

## Use

    python3 -m teco run BLOCK.toml --out DIR [--minutes N] [--jobs N]
    python3 -m teco check BLOCK.toml
    python3 -m teco replay BLOCK.toml DIR/changes.tcl OUT.odb

A block's configuration names its inputs (tests/cases/pktbuf/teco.toml is an example). Exit
status 2 means an input failed a check and nothing was written.

## Test blocks

The packet buffer (tests/cases/pktbuf) is the block the tool is judged on. Its specification,
RTL, testbench, constraints and flow settings live there, and its stages are cached by content
under build/.

| target | what it builds |
|---|---|
| `make pktbuf-full` | full-size start through the stock flow, its SPEF, its judgment and the no-edit rerun |
| `make pktbuf-eco-full` | the tool on the full-size start, ECO route, matched reference, judgment and bars |
| `make pktbuf_small-bars` | the same chain on the reduced block, as CI runs it |

build/ may be a link to a cache folder. Each stage is rerun only when the content of its inputs
changes.

## Tests

    make test

runs tests/ci.py, the command CI runs through .ci/run. It runs the unit tests, the freeze check,
the testbench on both configurations, the reduced block through the stock flow, the tool, the
ECO route and the judge, and the planted faults, side by side where their inputs allow, and
prints the wall time.

## Status

Figures below come from the commit named with each run record in runs/.

| item | state |
|---|---|
| teco core (workers, legalizer, parasitics, engine, outputs, replay, input checks) | built, unit tests pass |
| reduced block end to end | see runs/ |
| full-size start, judgment and no-edit rerun | see runs/ |
| full-size tool run | see runs/ |

## Known issues

1. The margins (hold margin, setup guard, worsening tolerance) are 5 ps each, not yet derived
   from measured reroute noise and estimator error.
