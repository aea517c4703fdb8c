# Packet buffer, 32 queues, at 1420 ps: the start from the mended RTL

The reset mend and `egr_phase` (commit b8c8fa9) change the 32-queue RTL, so its start is being
laid out again at its frozen 1420 ps with `make pktbuf-start CORES=4` from that commit, beside
the other blocks' flows at a machine load of 10 to 15. The frozen start of release 1.0 is in
runs/2026-12-23-pktbuf-full-1420ps-start, and the rebuild of its key in
runs/2026-12-24-pktbuf-full-1420ps-rebuild. stages.md is written by flow/stage_record.py from the
running build; placement.png shows the database after detailed placement.

| tree step's setup repair | this start, WNS ps | rebuild of the frozen key, WNS ps |
|---|---|---|
| iteration 0 | -602.5 | -571.5 |
| iteration 500 | -249.2 | -246.8 |
| iteration 990 | -187.9 | -188.2 at 1,000 |

The repair follows the frozen key's course within a few picoseconds from iteration 500, so the tree
step is likely to end near its -98.6 ps after about 2,900 iterations, some three hours in.

## Not done

The tree step was running when this record was written. Global and detailed routing, the judged
start, its no-edit rerun and the tool's run are not made.
