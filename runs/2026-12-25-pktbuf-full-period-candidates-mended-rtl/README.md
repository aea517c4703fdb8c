# 32-queue packet buffer from the mended RTL: period candidates

The start from the mended RTL at the frozen 1420 ps would be judged well past 10% of the period
(runs/2026-12-24-pktbuf-full-1420ps-mended-rtl: global routing's repair at -229.2 ps, 16.1%), so
the block's period has to move. Three candidates went through the stock flow side by side from
commit 0a635ab with `make CORES=5 PERIOD_pktbuf_full=N pktbuf-start`, beginning at 00:00 UTC,
beside the tool's runs on the header parser and the drop, at a machine load of 15 to 18 on 15
cores.

## Synthesis and placement

The flow's synthesis gives the same netlist at every period, 1420 ps included, to the byte
(62,348 cells), and placement took 10 to 11 minutes.

## Repair after the tree

The repair log's WNS (ps) after a given number of iterations:

| period ps | at the tree | 100 | 300 | 500 | 1000 | 1500 | 2000 | last read |
|---|---|---|---|---|---|---|---|---|
| 1420 (earlier run) | -602.5 | | | -249.2 | -187.4 | -179.4 | | -153.0 at the end, about 2,200 (10.8%) |
| 1460 | -558.3 | -346.6 | -258.5 | -208.0 | -135.4 | -104.0 | -98.6 | -112.6 at 2,060, stopped |
| 1480 | -524.4 | -350.1 | -243.0 | -195.4 | -127.1 | -90.6 | -82.8 | -82.8 at 2,340 (TNS -27.5 ns), running |
| 1500 | -543.2 | -332.1 | -223.4 | -175.1 | -96.1 | -63.3 | -45.9 | -45.9 at 2,180, stopped |

The worst endpoints are the scheduler's deficit registers and the statistics counters at every
period. The repair ran at about 20 iterations a minute for its first thousand iterations and at
about 4 a minute from 1,700 on, so none of the three would have ended its tree step, let alone
its hold repair, before this session's end, and a tree step that does not end is lost: the stage
resumes from the placed database.

At 1460 ps the WNS went back from -98.6 to -112.6 ps after 2,000 iterations, and at 1500 ps it
stood at -45.9 ps (3.1% of the period) for the last 200 iterations. The starts judged so far came
out 6 to 35 ps worse than their tree steps ended (the frozen 32-queue start 35 ps, the drop's
three 6 to 26 ps, the parser's two 18 and 19 ps), but the 1420 ps run from the mended RTL was
already 76 ps worse in global routing's repair. So 1500 ps is likely to be judged near or under
5% and 1460 ps near or past 10%, while 1480 ps (5.6% at the last read) leaves the most room on
both sides. We stopped the 1460 and 1500 ps runs at 04:17 UTC to give the 1480 ps run the
machine.

Run alone from 04:17, the 1480 ps repair kept its pace of 3 to 4 iterations a minute. Its WNS
stood at -82.753 ps from about 1,880 iterations to 2,340 (05:55 UTC) while its TNS went from
-39.5 to -27.5 ns.

## Not done

No candidate has finished its tree step, so none has a global-route or judged figure, and the
period is not chosen.
