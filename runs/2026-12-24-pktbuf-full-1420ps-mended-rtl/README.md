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
| iteration 1,000 | -187.4 | -188.2 |
| iteration 1,500 | -179.4 | -142.7 |
| iteration 1,750 | -179.4 | |

Up to 1,000 iterations the repair followed the frozen key's course within a few picoseconds. From
there it stalled between -168 and -180 ps, where the frozen key's went on to -105.9 ps at 2,000
and ended at -98.6 ps after about 2,900. The frozen start was judged 35 ps worse than its tree
step ended, so if this tree step ends near -170 ps the start may be judged past 10% of the period,
outside the window. Where it ends, and whether the period must move, is not known yet.

## Not done

The tree step was running when this record was written. Global and detailed routing, the judged
start, its no-edit rerun and the tool's run are not made.
