# Header parser: period screening and the 1400 ps start

The parser (tests/cases/hdrparse, top hdrparse_top) was taken through the stock flow with the
settings of commit af6fc3a and later: CORNERS slow and fast, RVT first with LVT and SLVT, every
repair step on, hold repaired to 20 ps, 61% core utilization, six SRAMs inside the core with 2 um
halos. The flow's synthesis gives 31,204 cells (7,223 flops), and placement ends at 63%
utilization with 7,285 um2 of cells. The runs shared the machine with the packet buffer's flows at
a load of 10 to 38 on 15 cores, with 2 to 3 cores each.

## Screening

The first screen read the slow corner after placement. With the committed RTL only the IPv4
header sum failed at long periods (-965 ps at 2900 ps), a running sum over 30 words that synthesis
made into about 60 full adders in series. It became an adder tree (commit e83be92), and 1500 ps
was started. The tree step then stalled on the flow key's CRC at -406 ps (1500 ps) and -286 ps
(1600 ps), because its bitwise form was a 120-deep mux chain. It became the parity of fixed key-bit
sets (commit e75b1d9), and the screen began again.

Tree step's repair, WNS ps:

| RTL | period ps | at the tree | end of the tree step | global route | state |
|---|---|---|---|---|---|
| bitwise CRC | 1500 | -547.4 | -406.4 (64 failing) | | stopped |
| bitwise CRC | 1600 | -436.6 | -285.9 (33 failing) | | stopped |
| both trees | 1300 | -478.1 | -137.3 (81 failing) | -259.6 at 623 iterations | stopped, over the window |
| both trees | 1340 | -525.7 | -82.5 (33 failing) | -178.6 at 2,313 iterations | stopped, over the window |
| both trees | 1400 | -473.0 | -26.5 (5 failing) | -95.8 (75 failing, 6.8%) | chosen |
| both trees | 1500 | -315.3 | +0.6 (met) | | stopped, under the window |
| both trees | 1600 | -253.0 | 0.0 (met) | | stopped, under the window |

As for the packet buffer, where the repair stops is not smooth in the period. At 1400 ps the tree
step left only five failing endpoints, but the global route's parasitics moved the block back to
-95.8 ps with 75 failing, inside the window.

## Start

The 1400 ps start finished in 7,125 s (synthesis 76 s, floorplan 119, placement 303, tree step
584, routing 5,816 with the global route's repair and a two-thread detailed route, finish 227),
with 37,653 standard cells in a 111.8 um square die. Judged by signoff and a fresh OpenSTA session
on signoff's extraction, with the 5% derates:

| scene | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| full_rate/SS, half_rate/SS | -25.9 | -37.9 | 4 | 35.9 | 0 | 0 | 0 |
| full_rate/TT, half_rate/TT | 321.3 | 0 | 0 | 26.6 | 0 | 0 | 0 |
| full_rate/FF, half_rate/FF | 482.7 | 0 | 0 | 10.7 | 0 | 0 | 0 |

    FAIL  slack  setup/full_rate/SS: -0.025896 ns, u_core.u_l2.l3_view[3]$_DFF_P_/Q to
          u_core.u_l3.out_errors[8]$_DFF_P_/D; 4 of 7547 endpoints miss
    PASS  placement, equiv, routing, parasitics, electrical, corners, constrained, clocks,
          exceptions, sdc

The slow-corner WNS is 1.8% of the period, under the 5% to 10% window, although the global route's
repair had read -95.8 ps on its estimated parasitics. So 1400 ps is not the parser's start. It was
not frozen as one, and its no-edit rerun was stopped. The 1340 ps run, whose global route stood at
-178.6 ps when it was stopped, was resumed from its tree step, and a 1370 ps run was started; they
had not finished when this record was written. The flow's estimate after routing is not a good
guide to the judged figure on this block, and the next choice is made on judged figures only.

stages.md is written by flow/stage_record.py and gives every step's database digests and the
repair rows of each run.
