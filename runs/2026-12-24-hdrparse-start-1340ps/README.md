# Header parser: the 1340 ps start

The parser's start is the stock flow at a 1340 ps line clock, with the RTL and flow settings of
commit e75b1d9 (the period screening is in runs/2026-12-24-hdrparse-start-1400ps). The tree step
was run in one session; the global route had reached -178.6 ps when the run was stopped, and it
was resumed from the tree step's database with the same stage key. It ran beside the packet
buffer's flows at 3 cores.

| step | seconds |
|---|---|
| synthesis | 66 |
| floorplan | 100 |
| placement | 385 |
| tree step (repair to -82.5 ps, 33 failing; 4,498 hold buffers, +4.3% area) | 795 |
| global route with its repair (-178.1 ps, resumed) and detailed route | 5,474 |
| finish | 227 |

## Judged start

Signoff and a fresh OpenSTA session on signoff's extraction, with the 5% derates, both modes
alike:

| corner | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| SS | -100.4 | -3,757.6 | 79 | 30.2 | 0 | 14 | 0 |
| TT | 310.9 | 0 | 0 | 23.7 | 0 | 8 | 0 |
| FF | 458.4 | 0 | 0 | 15.7 | 0 | 11 | 0 |

    FAIL  electrical  fail slew/full_rate/SS: 14 pins over; worst place5624/A 0.3402 ns (at most 0.32)
    FAIL  slack       setup at SS in both modes
    figures: cell_area_um2=5730.5 period_ns=1.34 setup_slack_ns=-0.10037 hold_slack_ns=0.01566
             timed_endpoints=20662

The slow-corner WNS is 7.5% of the period, inside the 5% to 10% window. Unlike the packet
buffer's start, this one has max-slew violations left by the stock flow (14 pins at SS, 8 at TT
and 11 at FF, on two nets), so the tool's DRV pass has work here without an overlay. The hold
repair to 20 ps left no hold violation.

## Frozen, and what is not done

The sources, flow settings and SRAM models are in the hash list freeze/hdrparse.sha256, and the
periods file, the judge's design file and signoff configuration name 1340 ps (commit f216513).
stages.md is written by flow/stage_record.py and gives every step's database digests and the
repair rows. The no-edit rerun was started after this record was written; its noise, the block's
derived margins and its tightened overlay are not made yet, and the tool has not run on this
start.
