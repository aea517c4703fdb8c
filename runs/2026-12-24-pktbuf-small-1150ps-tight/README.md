# Reduced packet buffer at 1150 ps: tightened sign-off case

This is the first run in which the tool's hold and DRV repairs acted on a routed block. The
reduced start (build/pktbuf_small/start-p1150) was judged with its frozen overlay
(tests/cases/pktbuf/tight_small.sdc, values and arithmetic in the packet buffer's specification,
section Tightened sign-off case), and then `make TECO_MINUTES=8 pktbuf_small_tight-bars` ran the
tool of commit 6d9949c, the ECO route, the matched reference and both judges with the overlay.
The case shares the reduced block's own no-edit rerun. It ran at 4 cores beside full-size flows.

## Start with the overlay

The overlay fails 53 hold endpoints at FF in each mode (egress and register-bus domains), 16 at
TT, 118 slew pins on 5 nets and 14 to 18 capacitance nets, every one of them on a net the tool may
change. Six hold endpoints are second stages of dont-touch synchronizers and can only be listed,
which the specification counted before the tool ran.

## First run and its fixes

The first run (tool of commit a829f46) missed three bars after the ECO route:

- Slew, 66 pins: every one a RESETN load of a reset net the DRV pass had buffered, 3.2 to 3.8 ps
  over the 205 ps limit after reroute. The tool had brought the net just under the limit and had
  no guard against reroute noise. The DRV guard (margins.drv_guard, 9% of the limit, the 99th
  percentile of the no-edit reroute's rise on the rerouted nets) fixed it.
- Capacitance, 2 pins: a 44 fF design limit does not grow with the driver, so only a buffer helps.
  A buffer on all 49 loads carried the whole excess itself, and one on the far half sped a kept
  synchronizer's reset under the hold margin. Buffers on the far third and on the half with least
  hold slack are now offered first.
- Hold, 12 scene entries not waived: the tool listed the three wptr synchronizer endpoints under
  the timer's escaped names (q\[0\]), which the bars did not match to the judge's plain names. The
  bars now strip the escapes, and they count listed endpoints rather than scene entries.

## Result

| bar | result |
|---|---|
| hold | 22 violations in 22 scene entries, all on the 6 listed dont-touch endpoints |
| max slew, max capacitance | 0, 0 (worst 187.0 ps and 39.96 fF after the route, inside the limits) |
| setup TNS at SS | -119.9 to -86.1 ps, 72% left (not held in CI, known issue 5) |
| legality, DRC, logic, other counts | met |
| cell area | +1.08% |
| tool run | 5.1 minutes of its 8 |

Per pass (report.json, `passes`):

| pass | seconds | re-times | batches tried / committed | members committed | single trials |
|---|---|---|---|---|---|
| DRV | 87.7 | 278 | 30 / 7 | 21 | 232 |
| setup | 101.8 | 92 | 50 / 2 | 339 | 38 |
| hold | 83.7 | 211 | 32 / 25 | 169 | 144 |

The hold batches inserted 189 delay cells and moved 95 neighbours, with no member refused for
want of room. On touched data endpoints below 50 ps the judged hold slack differed from the
tool's prediction by -7.8 to +2.8 ps at FF (median -0.1 ps). Removal checks on buffered reset nets
were up to 113 ps lower than predicted, with slacks of about 700 ps, because the tool estimates
a new net's wires from its Steiner model.

## Not checked

The engine's halo-cut flag is false for every cell here (the flow cut the rows at the halos), so
this record does not count the repairs that landed in rows cut by SRAM halos. No planted fault was
run against this chain; the faults on the batch code are caught by unit tests.
