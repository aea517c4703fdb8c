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

| period ps | at the tree | 100 | 300 | 500 | 1000 | last read |
|---|---|---|---|---|---|---|
| 1420 (earlier run) | -602.5 | | | -249.2 | -187.4 | -153.0 at the end (10.8%) |
| 1460 | -558.3 | -346.6 | -258.5 | -208.0 | -135.4 | -126.0 at 1,130 |
| 1480 | -524.4 | -350.1 | -243.0 | -195.4 | | -127.8 at 990 |
| 1500 | -543.2 | -332.1 | -223.4 | -175.1 | | -101.6 at 940 |

The worst endpoints are the scheduler's deficit registers at every period, with the statistics
counters close behind. The repair gains about one picosecond every ten iterations at this point,
and ran at six to ten iterations a minute under this load.

## Not done

No candidate has finished its tree step, so no candidate has a global-route or judged figure,
and the period is not chosen.
