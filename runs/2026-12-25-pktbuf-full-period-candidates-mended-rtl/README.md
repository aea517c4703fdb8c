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

## Second session

The candidates were started again from commit a3b723d at 07:37 UTC. The 1480 ps run began from
synthesis, because the reduced and drop tops, which its file list names but its key leaves out,
had kept their checkout dates (the stage runner settles them since b9723ff), and the 1500 ps run
went on from its placed database. The 1480 ps run had 15 threads and the 1500 ps run 7, with no
other flow on the machine.

The WNS rows that we compared, at 1,000, 1,500 and 2,000 iterations, match the first session's
to the digits that its table gives, at 5 threads or 15, so a candidate's WNS at a given iteration
is a property of its period and not of the run. With 15
threads the repair ran at about 14 iterations a minute up to 1,500 and at 5 a minute past 2,000,
against 4 a minute in the first session.

| period ps | repair began (UTC) | last read | TNS at the last read (startpoint column) |
|---|---|---|---|
| 1480 | 07:44 | -82.753 ps at 2,060 (10:27, stopped) | -34.8 ns |
| 1500 | 07:42 | -49.0 ps at 1,780 (09:47, stopped) | -26.6 ns |
| 1460 | 10:29 | -112.3 ps at 2,010 (13:10, ended with the session) | -55.5 ns |

At 1480 ps the WNS stood at -82.753 ps from 1,750 iterations to 2,060 while the log's TNS
columns kept falling (-41.8 to -34.8 ns and -36.4 to -25.5 ns), so the repair was still gaining
by its own measure. The log does not say when its main phase would end. At 1420 ps that phase
(rows marked `*`) ended at 2,000 iterations and a second phase (`+`) ran to about 2,200, while at
1480 ps the first session saw the main phase go on past 2,520. We stopped the 1500 ps run first
(it stood under 5% of its period and was still gaining), then the 1480 ps run, to give the
machine to 1460 ps.

A checkpoint inside the step does not help. A probe on the reduced block's cached placement,
with the tree rebuilt at 900 ps and its repair called in rounds, showed that
`repair_timing -max_iterations 40` ran 371 iterations before it returned, so the installed repair
cannot be cut into rounds of a set size. The probe's tree-step hook read the flow SDC again and
called `repair_timing -setup -max_iterations 40 -skip_last_gasp -skip_crit_vt_swap` three times,
then the last-gasp phase alone. It was a scratch file and is not in the repository. Calling it again on its own result also found more
(TNS -30.3 to -25.7 ns), so a repair in rounds would give another start than the stock step.

The 1460 ps run, alone on the machine from 10:29 with 15 threads, read -135.4 ps at 1,000
iterations and -104.0 ps at 1,500 as in the first session, then fell back to -112.8 ps at about
1,810 (1,221 endpoints failed at the tree). Its main phase went on past 2,000
iterations (-98.6 ps at 2,000 and -112.3 ps at 2,010, 13:10 UTC), and the run ended with the
session.

## Third session: the 1480 ps start to the end of the flow

The 1480 ps run was started again from commit eb4ce11 at 13:38 UTC with
`make CORES=15 PERIOD_pktbuf_full=1480 pktbuf-start`, alone on the machine. It went on from its
placed database, and its tree step's repair began at 13:42. Its rows matched the first two
sessions' at every iteration compared (-127.129 ps at 1,000, -90.579 at 1,500, -82.753 at
2,000). The WNS then stood at -82.753 ps from 1,740 iterations to about 4,200 while the TNS
columns kept falling, and the worst endpoint was fixed between 4,220 and 4,490 iterations:

| iteration | WNS ps | TNS, startpoint column, ns | TNS, endpoint column, ns |
|---|---|---|---|
| 2,000 | -82.753 | -36.9 | -27.6 |
| 3,000 | -82.753 | -26.8 | -12.1 |
| 4,000 | -82.753 | -18.6 | -3.4 |
| 4,500 | -32.565 | -14.5 | -0.7 |
| end, about 4,740 | -32.375 | -14.1 | -0.3 |

    final |       9 |    2946 |      213 |     31 |   376 |    +0.3% |  -32.375 |   -14129.2 |     -312.5 |     53 | u_stats.enq_bytes\[446\]$_DFFE_PN0P_/D
    [INFO RSZ-0051] Resized 2946 instances: 413 up, 0 up match, 0 down, 2533 VT
    [INFO RSZ-0032] Inserted 3143 hold buffers.
    Took 14525 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose

The main phase (`*`) ended near 4,600 iterations and the second phase (`+`) near 4,740. The
tree step took 4 h 5 min with its hold repair (3,143 buffers, +1.8% area). Global routing put the
WNS at -123.3 ps (769 endpoints failing), and its repair ended at -103.1 ps after 2,542 s, with
644 hold buffers. Detailed routing took 16 min and ended with 0 violations, and the stage ended
at 18:54 after 18,913 s.

The flow's own report of the routed database (6_corners.rpt, read with the extracted parasitics
at the slow corner) gives a setup WNS of -17.9 ps and a TNS of -394.6 ps, 1.2% of the period. On
the drop's 1880 ps start, the parser's 1340 ps start and the reduced block's 1150 ps start this
report gave the same WNS as the judge. Detailed routing gave back 85 ps against the end of global
routing's repair here, where the starts judged before came out 2 to 51 ps better than that
repair's end.

The 1480 ps start was then judged with `make CORES=15 pktbuf-full` on a working copy that held
1480 ps in the period list, the design file and the sign-off file (not committed). The judgment
agrees with the flow's report, so the start is under the window:

    scene               WNS ps      TNS ps  setup   WHS ps    THS ps  hold  slew   cap fanout
    derived/FF           403.6         0.0      0     10.9       0.0     0     0     0      0
    derived/SS           -17.9      -392.3     51     30.3       0.0     0     0     0      0
    func/SS              -17.9      -392.3     51     30.3       0.0     0     0     0      0
    fail setup/func/SS: -0.017869 ns (at least 0), u_sched.rr[1]$_DFFE_PN0P_/QN to u_sched.deficit[365]$_DFFE_PN0P_/D; 50 of 11048 endpoints miss, by 0.3828 ns in all

Its no-edit rerun was stopped in its route, as the start cannot serve.

The placement picture is the 1480 ps run's routed database (6_final.odb), drawn by
flow/picture.py.

![1480 ps placement](placement-1480ps.png)

## Outcome

The 1420 ps run, resumed from its tree step's database at 18:55 UTC with
`make CORES=12 PERIOD_pktbuf_full=1420 pktbuf-start`, ended at 20:56 with a slow-corner WNS of
-120.7 ps in the flow's extracted report (8.5% of the period), inside the window, so the block
keeps its 1420 ps period (runs/2026-12-24-pktbuf-full-1420ps-mended-rtl). No other candidate was
routed.
