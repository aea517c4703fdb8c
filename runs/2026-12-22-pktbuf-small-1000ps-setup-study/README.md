# Setup pass on the reduced packet buffer at 1000 ps

The reduced block's frozen start (1150 ps) has only three failing setup endpoints, too few to
show how the setup pass behaves on a full-size start with hundreds. We therefore built the same
reduced block through the same stock flow at 1000 ps (`make PERIOD_pktbuf_small=1000
pktbuf_small-spef`, build/pktbuf_small/start-p1000), a study start that is not frozen and not
judged against the bars, and ran the tool on it for 15 minutes at successive commits
(build/study/run.sh, with `INGRESS_PERIOD_PS=1000`).

## Start

The judge (flow/judge.sh --start, signoff's extraction in fresh OpenSTA sessions) gives the same
figures in both modes at the slow corner: WNS -174.4 ps, TNS -2832.8 ps, 91 failing endpoints. Hold, slew and
capacitance are clean. The failing paths are 25 to 45 cells deep (the ingress CRC into the free
list counters and ing_ready, and the scheduler's deficit update), and the stock repair had left
nearly every cell on them SLVT at its largest size. Many capturing registers were still RVT.

## Runs

| commit | change | predicted TNS ps | commits | trials timed | trials judged from cache | minutes |
|---|---|---|---|---|---|---|
| 016b37e | before this study | -2726.5 | 14 | 668 | | 9.3 |
| 22eaf6c | register Vt steps, trial cache, guarded TNS | -1951.6 | 176 | 757 | 307 | 9.2 |
| 9ed12b1 | Vt candidates for both flavors ahead | -1947.9 | 108 | 593 | 281 | 7.4 |
| be081a6 | faster start-up and trials, port loads | -1947.9 | 108 | 593 | 281 | 6.1 |
| d4ddbb8 | sizes in drive order, not area | -2096.1 | 95 | 324 | 30 | 2.3 |
| 1a3587f | downsizes among the setup candidates | -1939.9 | 109 | 749 | 428 | 7.3 |
| 9cc240f | Vt steps timed before resizes and buffers | -1939.9 | 110 | 621 | 257 | 5.7 |
| 610b09e | every cell of the path resized, off-path loads, runners-up, projected trials, settled annotations | -1429.2 | 212 | 2,750 | 18,743 projected | 7.5 |

Each run stopped when a whole round committed nothing, well inside its 15 minutes. The first run
spent most of its trials on the same few resizes, tried again for each endpoint that shared them,
and rejected them because one passing endpoint (u_bufmgr.free_count[1], 5.07 ps) fell under the
5 ps guard. In the second run 155 of its 174 swaps were registers, each stepping RVT to LVT and
then SLVT. The third reaches SLVT in one step, so it needs 68 fewer commits for the same TNS.
The fourth gave a byte-identical change list in less time. The fifth lost 148 ps of the gain:
with sizes in area order, some "upsizes" had been x2 to x1 steps (XNOR2x1 is the larger cell),
and these gained where the smaller input load helped the stage before. The sixth makes such a
downsize a candidate of its own and gains the most. The seventh, run from the working tree of
that commit, reaches the same TNS with 17% fewer trials.

## Judged results

The change lists of the second and the last run went through the ECO route
(flow/eco_route.tcl) and the judge (flow/judge.sh with `JUDGE_START_RUN=start-p1000`):

| commit | scene | WNS ps | TNS ps | setup failures | hold failures | cells resized | nets rerouted |
|---|---|---|---|---|---|---|---|
| start | func/SS, derived/SS | -174.4 | -2832.8 | 91 | 0 | | |
| 22eaf6c | func/SS, derived/SS | -172.6 | -1931.1 | 75 | 0 | 105 | 221 |
| 1a3587f | func/SS, derived/SS | -172.6 | -1925.6 | 74 | 0 | 102 | 216 |
| 610b09e | func/SS, derived/SS | -174.1 | -1317.3 | 56 | 0 | 118 | 650 |

At 1a3587f that is 68% of the start's TNS left, and at 610b09e 46.5%, against a bar of 30%. In
the first two the judged TNS lies 14 to 20 ps better than the tool's prediction, and at 610b09e
112 ps better (-1317.3 against -1429.2), since the master's pi model still runs slower than the
timer's reduction on the nets it owns. Signoff's placement, routing, frozen (clock tree, logic,
pins, outline) and equivalence checks pass in the first two, with registers among the Vt steps,
2 cells added, no router violation and 0.02% more cell area.

## Every cell of the path

The conclusion below, that no candidate with a gain remained, was wrong. The pass resized only
the four slowest stages of each path, and those were already SLVT at their best size. A
timer-only sweep of the library's sizes over all 395 cells of the 74 failing paths, with the
extracted parasitics kept and placement not checked, reached -1240 ps from -1918 ps, mostly by
inverters between full adders (INVx1 to INVx2) and smaller gates that unload the stage before.
Downsizing the paths' other loads gave a further 170 ps. A trial also counted the difference
between the master's pi model and the timer's own reduction of the extracted network as a loss
(99 ps of TNS over the failing paths' 1,523 nets with no edit at all). Commit 610b09e gives every
cell of the path its resizes, tries the other loads' downsizes, commits accepted runners-up,
judges repeated candidates from their earlier trials, and gives the nets a trial will annotate
their extracted reduction first (design review R24 and R25). Its change list went through the
ECO route and the judge as above: signoff's placement, frozen and equivalence checks pass, the
router reports no violation, and cell area grew 0.03%. The run stopped on an empty round after
7.5 minutes.

## What was left at 1a3587f

The remaining endpoints give the pass no candidate with a gain: their cells have no faster
flavor and no larger size, and the ones it could still try slow the previous stage more than
they gain. Closing them needs logic restructuring or useful skew, which the tool does not do.
The worst path ends at the ing_ready port, and the master then counted that port's 4 fF load as
0 fF, so fixes on the output's net were refused; commit be081a6 reads port loads back from the
timer.
