# Packet buffer after the netlist drop: period candidates

The drop sets QUEUES to 34 in its own flow top (pktbuf_q34) and places it into the 32-queue
start's die, core and SRAM slots (die 146.195 um square, core 2.052 to 144.180 um by 2.160 to
144.180 um, the same twelve SRAM centers). Every run below used the flow inputs of commit 0ebf872,
which are those of the 32-queue start with the drop's top and settings added, and ran side by side
with the 32-queue start's rebuild and the tool's own work at a machine load of 13 to 31 on 15
cores, with 2 to 4 cores each.

## Synthesis and placement

The flow's synthesis gives 66,567 cells against 62,501 for 32 queues, and the floorplan reports
61.2% effective utilization against 58.1% (design area 12,771 against 12,122 um2). After detailed
placement the design area is 12,927 um2 at 64%. The drop's top passed the testbench's eight runs
before any flow ran.

## The 1420 ps period misses the window

At the tree the worst path was about 400 ps slower than the 32-queue block's at the same period
(-967 ps against -571 ps at 1420 ps, -891 against -512 at 1480 ps), and the repair ended far
from the window. The slow path is the scheduler's deficit update, as at 32 queues. With 34 queues
the round-robin index no longer wraps at a power of two, so every step of the search carries a
compare and a subtract, and the sixth index bit adds a select level.

The repair log's WNS (ps) at a given iteration:

| period ps | at the tree | 100 | 300 | 500 | 1000 | end of the tree step | state |
|---|---|---|---|---|---|---|---|
| 1420 | -967.1 | -730.8 | -633.1 | | | | stopped at 310 |
| 1450 | -897.9 | -692.9 | -589.5 | | | | stopped at 320 |
| 1480 | -891.2 | -677.4 | -556.6 | -525.9 | -512.1 | -512.4 (RSZ-0062, 1,140 failing, 34.6%) | stopped in global routing |
| 1560 | -808.2 | -617.8 | -570.9 | -506.4 | -490.5 | | stopped at 1,200 |
| 1640 | -691.8 | -510.9 | -381.6 | -351.6 | -348.9 | -330.4 (RSZ-0062, 721 failing, 20.1%) | stopped in global routing |
| 1800 | -604.0 | -361.3 | -240.2 | -255.0 | | | stopped at 780 (-244.6) |
| 1880 | -540.1 | -293.1 | -185.5 | -140.0 | -133.8 | -133.2 (RSZ-0062, 471 failing, 7.1%) | global route ended at -183.6 ps (9.8%, 542 failing); resumed; judged at -139.6 ps (7.4%); chosen |
| 1920 | -454.4 | | | -70.9 | -55.7 | -55.4 (469 failing, 2.9%) | global route at -129.7 ps (6.8%) after 1,991 iterations; judged at -78.6 ps (4.1%), under the window |

The 1420 and 1450 ps runs were stopped together by mistake with a third one, and the 1480 ps run
began its tree step again. Its first pass read -556.6 ps at 300 iterations, the second -572.7.

## Choice

From 1480 ps upward the tree step stalls with the deficit path at about 1,990 to 2,050 ps (period
plus the stalled WNS), so a WNS inside the window needs a period near 1,890 ps. At 1880 ps the tree
step ended at -133.2 ps (7.1%), but the global route's repair then stood at -183.6 ps, 9.8% of the
period and at the window's edge before extraction. At 1920 ps the tree step ended at -55.4 ps and
the global route moved it to about -130 ps (6.8%), so 1920 ps was chosen and 1880 ps was stopped
in detailed routing to free the memory. The drop's periods file, judge limits and hash list
(freeze/pktbuf_q34.sha256) were written for 1920 ps before its start finished. The 1920 ps start finished in 12,530 s and was judged by signoff and a fresh OpenSTA session on
signoff's extraction:

| scene | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| func/SS, derived/SS | -78.6 | -28,479.6 | 448 | 31.2 | 0 | 0 | 0 |
| func/TT, derived/TT | 365.9 | 0 | 0 | 25.1 | 0 | 0 | 0 |
| func/FF, derived/FF | 564.8 | 0 | 0 | 11.3 | 0 | 0 | 0 |

    FAIL  slack  44 of 48 items passed (setup at SS)
    PASS  placement, equiv, electrical, parasitics, corners, routing, exceptions, constrained,
          clocks, sdc

The slow-corner WNS is 4.1% of the period, under the 5% window. The judge read 51 ps better than
the global route's repair, where the 32-queue start had read 35 ps worse than its tree step. If
1880 ps moves by as much, it lands near -130 ps (7%), so its run was resumed from its global route
(its detailed route had been stopped), and its no-edit rerun at 1920 ps was stopped. The drop's
periods file and hash list still name 1920 ps and are written again for the period chosen.

The period is 35% longer than the 32-queue block's 1420 ps. A drop that adds two queues would
normally come with an RTL change to the scheduler's search, but the 32-queue RTL is frozen with
its start, so the drop keeps it and the period pays for it.

## The 1880 ps start

Resumed from its global route, the 1880 ps start was judged the same way:

| scene | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| func/SS, derived/SS | -139.6 | -52,984.3 | 460 | 25.9 | 0 | 0 | 0 |
| func/TT, derived/TT | 338.4 | 0 | 0 | 16.4 | 0 | 0 | 0 |
| func/FF, derived/FF | 535.3 | 0 | 0 | 7.8 | 0 | 0 | 0 |

    FAIL  slack  44 of 48 items passed (setup at SS)
    figures: cell_area_um2=10784 period_ns=1.88 setup_slack_ns=-0.13961 hold_slack_ns=0.007847

The slow-corner WNS is 7.4% of the period, inside the window, so 1880 ps is the drop's start. Its
periods file, judge files and hash list name 1880 ps. Its no-edit rerun is not made yet, and the
tool has not run on it.
