# Header parser at 1340 ps: the start from the mended RTL

The parser gained `meta_phase` and a reset on its divider (commit b8c8fa9), so its start was laid
out again at its frozen 1340 ps with `make hdrparse-start CORES=4` from that commit, beside the
packet buffer's three flows at a machine load of 10 to 15. The earlier start of the same period
is in runs/2026-12-24-hdrparse-start-1340ps. stages.md is written by flow/stage_record.py and
gives every step's database digests and the repair rows.

| step | this start | start before the mend |
|---|---|---|
| synthesis (standard cells) | 29,654 | 31,204 |
| tree step's setup repair, end | -97.8 ps, 117 failing | -82.5 ps, 33 failing |
| global route's setup repair, end | -199.1 ps, 331 failing | -178.1 ps |
| whole flow | 5,436 s | 5,703 s |

The synthesis count differs by more than the new flop, since the earlier figure in the README was
taken before the IPv4 sum and the key CRC were rebuilt as trees.

## Judged start

Signoff and a fresh OpenSTA session on signoff's extraction, with the 5% derates, both modes
alike:

| corner | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| SS | -117.2 | -6,401.7 | 68 | 14.0 | 0 | 0 | 0 |
| TT | 301.0 | 0 | 0 | 2.6 | 0 | 0 | 0 |
| FF | 449.1 | 0 | 0 | -7.1 | 3 | 0 | 0 |

    FAIL  slack        44 of 48 items passed
    figures: die_area_um2=12493 core_area_um2=11571 cell_area_um2=5626.4 period_ns=1.34
             setup_slack_ns=-0.11721 hold_slack_ns=-0.00706 timed_endpoints=20669

The slow-corner WNS is 8.7% of the period, inside the 5% to 10% window, so the period stays. The
earlier start had 14 slew pins at SS and no hold miss. This one has no slew miss, and three hold
misses at FF on the second stages of `u_core.u_beat_fifo.u_read_sync` (-7.1, -6.8 and -6.4 ps).
Their D nets are dont-touch synchronizer nets, which the stock repair may not buffer, so they
will be listed endpoints of the block's hold bar once the tool has shown them unfixable.

## No-edit rerun and noise

`make hdrparse-judge-rerun` rerouted the start with no edit (2,595 s on 5 threads) and judged it
the same way. Its noise stage first stopped on the scene names of the parser's modes (full_rate
was read as full/rate), which the judge's scripts now split at the last underscore.

| corner | WNS ps | TNS ps | setup | WHS ps | hold | slew | cap |
|---|---|---|---|---|---|---|---|
| SS | -115.2 | -6,254.4 | 65 | 15.2 | 0 | 0 | 0 |
| TT | 301.1 | 0 | 0 | 3.8 | 0 | 0 | 0 |
| FF | 448.5 | 0 | 0 | -5.9 | 3 | 0 | 0 |

Rerun minus start, per endpoint, both modes alike (ps):

    scene          check    count     p01     p05     p50     p95     p99      min      max
    full_rate/SS   setup    10334   -7.63   -4.89   -0.16    7.60   12.28   -12.92    20.86
    full_rate/FF   hold     10310   -6.34   -2.83    0.09    2.96    4.88   -10.77     8.98

The reroute alone moved slow-corner TNS by 2.3% and left the same three hold misses.

## Not done

The block's margins from this noise, its tightened overlay and the tool's run are not made.
