# Packet buffer, 32 queues, at 1420 ps: the start from the mended RTL

The reset mend and `egr_phase` (commit b8c8fa9) change the 32-queue RTL, so its start is being
laid out again at its frozen 1420 ps with `make pktbuf-start CORES=4` from that commit, beside
the other blocks' flows at a machine load of 10 to 15. The frozen start of release 1.0 is in
runs/2026-12-23-pktbuf-full-1420ps-start, and the rebuild of its key in
runs/2026-12-24-pktbuf-full-1420ps-rebuild. stages.md is written by flow/stage_record.py from the
running build; placement.png shows the database after the tree step.

| tree step's setup repair | this start, WNS ps | rebuild of the frozen key, WNS ps |
|---|---|---|
| iteration 0 | -602.5 | -571.5 |
| iteration 500 | -249.2 | -246.8 |
| iteration 1,000 | -187.4 | -188.2 |
| iteration 1,500 | -179.4 | -142.7 |
| end | -153.0 (10.8%), 705 failing, TNS -67,404 ps | -98.6, 584 failing, TNS -37,558 ps |

Up to 1,000 iterations the repair followed the frozen key's course within a few picoseconds. From
there it stalled between -168 and -180 ps before it ended at -153.0 ps, 54 ps short of the frozen
key's. The hold repair then inserted 8,523 buffers (+4.9% area) and the tree step took 5 h 4 min
on 4 threads beside the other flows. The frozen start was judged 35 ps worse than its tree step
ended, so this start will most likely be judged past 10% of the period, outside the window, and
the 32-queue block's period would then have to move for the mended RTL.

## Not done

Global routing was running when this record was written. Global and detailed routing, the judged
start, its no-edit rerun and the tool's run are not made.
