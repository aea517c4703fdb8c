# Reduced packet buffer at 1150 ps: the mended RTL and its tightened case

The reset mend and the phase port (commit b8c8fa9) change the RTL of every packet buffer top, so
the reduced start was laid out again at its frozen 1150 ps with `make pktbuf_small_tight-bars
CORES=3` from commit b8c8fa9, beside three full-size flows at a machine load of 10 to 15. The
chain is the one CI runs: the stock flow, the start judged with the frozen overlay
(tests/cases/pktbuf/tight_small.sdc), the tool of version 1.1, the ECO route, the matched no-edit
reference and both judges. stages.md is written by flow/stage_record.py.

| stage | seconds |
|---|---|
| start (stock flow) | 1,797 |
| judge of the start with the overlay | 167 |
| tool | 237 |
| ECO route | 700 |
| matched reference and its judge | 627 + 167 |

## Start with the overlay

Judged WNS at SS is -64.1 ps (5.6% of the period) and TNS -334.4 ps on 9 endpoints a mode. With
the overlay the start fails 60 hold endpoints at FF and 11 at TT in each mode, 67 slew and 10
capacitance pins at SS. The dont-touch synchronizer endpoints below zero are the same six as on
the start before the mend (`u_egr_rst_sync`, `u_rb_rst_sync`, `u_rbif.u_ack_sync` and three bits
of `u_fifo.u_wptr_sync`, worst -20.9 ps). The three new first stages in the ingress domain stay
above zero (`u_fifo_down_sync` 6.3 ps, `u_egr_hold_sync` 7.8 ps at FF). flow/overlay_histograms.py
with the overlay found every slew and capacitance violator on a changeable net.

## Result

    | hold | 0 in every scene, bar listed unfixable endpoints | 20 violations, 20 listed unfixable on 6 endpoints, 0 others | yes |
    | setup TNS func/SS | at most 30% of the start's | -334.4 -> -50.4 ps (15% left) | yes |
    | cell area | at most +3% | 1290.7 -> 1306.1 um2 (+1.19%) | yes |
    | tool run time | under 30.0 minutes | 3.9 min | yes |
    bars: 11 of 11 met; binding missed: none

| bar | start before the mend (runs/2026-12-24-pktbuf-small-1150ps-tight) | this start |
|---|---|---|
| hold after the ECO route | 22 entries on the 6 listed endpoints | 20 entries on the same 6 |
| max slew, max capacitance | 0, 0 | 0, 0 |
| setup TNS at SS | -119.9 to -86.1 ps, 72% left | -334.4 to -50.4 ps, 15% left |
| cell area | +1.08% | +1.19% |
| tool run | 5.1 minutes | 3.9 minutes |

From the tool's report:

    edits: 30 swaps, 6 resizes, 253 inserts, 128 moves in 47 commits of 168 trials, 3 rounds
    drv batches: 8 accepted (23 members, 0 hold repairs), 22 refused, 9 members dropped, 5 splits, 14 left to the search
    hold batches: 24 accepted (192 members, 30 hold repairs), 0 refused, 0 members dropped, 0 splits
    vt batches: 1 accepted (30 members), 1 refused, 2 members dropped, 0 splits, 3 re-times, 7.7 s

The setup bar is met here for the first time on the reduced block. The setup pass committed one
Vt batch of 30 steps on this start's nine failing endpoints a mode, where the start before the
mend had two failing endpoints behind cells that were mostly SLVT at their largest size already.
CI still holds the reduced block to hold, slew, capacitance, legality and logic only, since
another placement can give the other case again.

## Not checked

The no-edit rerun and its noise were not made for this start (CI does not use them). The judged
figures of the plain case without the overlay were not made.
