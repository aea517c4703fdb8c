# Full-size packet buffer at 1420 ps: rebuild of the frozen start

The build folders of the frozen 1420 ps start and of the release 1.0 run were not kept on this
machine, so the 32-queue start is being built again with `make pktbuf-full CORES=6` from a
checkout of commit e297035, whose flow inputs give the frozen start's key (cd76015042c35ab1).
It ran beside the 34-queue drop's period candidates, the header parser's starts and the tool's
own work, at a machine load of 13 to 31 on 15 cores.

stages.md is written by flow/stage_record.py from the build folder and gives each finished
step's database digests and the tree step's repair rows as the log prints them. The start stage
has no manifest yet, since the flow is still running.

## Tree step

| iteration | this rebuild, WNS ps | period-candidates record (second round) |
|---|---|---|
| 0 | -571.468 | -571 |
| 500 | -246.845 | -247 |
| 1000 | -188.152 | -188 |
| 1500 | -142.745 | -143 |
| 2000 | -105.856 | -107 |

The rows agree with the second round's figures to the whole picosecond up to 1,500 iterations.
At 2,000 this rebuild prints one row, -105.856 ps, between -106.336 at 1,990 and -105.568 at
2,010, so no row near 2,000 reads -107. The second round's figures were read by hand from a log
that its restart overwrote, and the frozen start's own tree step (the third round's) was recorded
only at its end (-98.6 ps after about 2,900 iterations). Which of the two differs cannot be
settled from the repository.

The setup repair of this tree step ended as the frozen start's did: -98.566 ps after 2,900
iterations with 584 endpoints failing and TNS -37,558.4 ps (recorded: -98.6 ps after about 2,900,
584 failing, -37.6 ns), and its hold repair found 3,492 endpoints under the margin, as recorded.

## Not done

The tree step's hold repair, global routing, detailed routing, the SPEF, the judge and the no-edit rerun had not
finished when this record was written, so no database after placement and no judged figure can
be compared with the frozen start's yet.
