# Full-size packet buffer: period candidates

We ran the full block (pktbuf_full, 32 queues, 12 SRAMs) through the stock flow at several
ingress periods side by side, 6 cores each, and read the timing repair after the clock tree,
which is where the start's slack is decided. The flow settings are the frozen ones of commit
5a95fb0 (the 1300 and 1400 ps runs used the same settings with the period still in flow.sdc).

## Synthesis and placement

The flow's synthesis gives 62,501 cells (14,142 buffers and inverters, 10,616 flops), and the
floorplan adds 8,969 tie cells, one per set pin of the asynchronous-reset flops. Placement ends
with 78,533 instances at 62% utilization with the SRAMs. At 1000 ps the placed block missed by
982 ps with ideal clocks. Its slowest path is the scheduler's deficit update (u_sched.rr to
u_sched.deficit, 34 cells, 1,920 ps at the slow corner), which the RTL does in one cycle.

## Repair after the tree

| period ps | repair moves read | WNS ps | share of period | endpoints failing | outcome |
|---|---|---|---|---|---|
| 1300 | about 530 | -350.6 | 27% | | stopped, far outside the window |
| 1400 | about 530 | -260.9 | 19% | | stopped, far outside the window |
| 1500 | 1,210 | -99.0 | 6.6% | 1,053 | still repairing at the session's end |
| 1560 | 1,060 | -57.0 | 3.7% | 942 | still repairing at the session's end |

The repair gained about 0.2 ps a move by the time the first pair was stopped, and its slowest
path settled near 1,650 ps whatever the period. The two later runs had spent over two and a half
hours in this one step when the session ended, and global-route repair and detailed routing were
still ahead of them. The 5% to 10% window is therefore still open for both, and 1560 ps may
already be under it. Neither start is judged, so no figure here is a signoff figure.

The cause is the RTL's one-cycle deficit update across all 32 queues. The flow is not weakened
to hide it; the next frozen start can take the period that these runs end at, or a registered
update in the scheduler.
