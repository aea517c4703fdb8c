# Packet buffer after the netlist drop at 1880 ps: the start from the mended RTL

The reset mend and `egr_phase` (commit b8c8fa9) change the drop's RTL, so its start is being laid
out again at its frozen 1880 ps with `make pktbuf_q34-start CORES=4` from that commit, beside the
other blocks' flows at a machine load of 10 to 15. The earlier start of the same period is in
runs/2026-12-24-pktbuf-q34-period-candidates. stages.md is written by flow/stage_record.py from the
running build; placement.png shows the database after global routing.

| step | this start | start before the mend |
|---|---|---|
| tree step's setup repair, iteration 0 | -396.4 ps | -540.1 ps |
| tree step's setup repair, end | -94.2 ps (5.0%), 452 failing | -133.2 ps, 471 failing |
| tree step's hold repair | 7,569 buffers, +4.1% area | |
| global route's setup repair, end | -162.3 ps (8.6%), 527 failing | -183.6 ps, 542 failing |
| tree step, global route (minutes) | 33.4, 47.6 | |

The tree step's setup repair ended 39 ps better than before the mend, and the global route's
42 ps worse than the tree step, as before. The earlier start was judged 44 ps better than its
global route, so this one may land near 6% of the period.

## Not done

Detailed routing was running when this record was written. The judged start, its no-edit rerun
and the tool's run are not made.
