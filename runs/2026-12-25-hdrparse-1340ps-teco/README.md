# Header parser at 1340 ps: the tool on the start from the mended RTL

`make hdrparse-bars CORES=3` ran the tool on the start of runs/2026-12-24-hdrparse-1340ps-mended-rtl
at commit 0a635ab, then the ECO route, the matched no-edit reference and the judge, beside three
full-size flows of the 32-queue block at a machine load of 15 to 18 on 15 cores. This is the
tool's first run on the header parser.

## Result

All eleven bars are met after the ECO route and extraction:

| bar | target | measured |
|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 3 endpoints at FF, each listed unfixable, 0 others |
| max slew, max capacitance | 0, 0 | 0, 0 |
| setup TNS, full_rate/SS and half_rate/SS | at most 30% of the start's | -6,401.7 to -64.2 ps (1% left) |
| legality | no overlap or off-site cell | signoff placement passes |
| other counts | no worse than the no-edit reference | none worse |
| DRC | no marker that the start lacks | 0 to 0 |
| cell area | at most +3% | 5,626.4 to 5,626.4 um2 (+0.00%) |
| logic | proved equal | signoff equivalence passes |
| tool run | under 30 minutes | 2.1 minutes |

Judged by signoff and a fresh OpenSTA session on signoff's extraction, both modes alike:

| corner | start WNS / TNS ps | after the ECO route WNS / TNS ps | reference WNS / TNS ps | WHS ps after |
|---|---|---|---|---|
| SS | -117.2 / -6,401.7, 68 failing | -62.9 / -64.2, 4 failing | -117.2 / -6,402.2 | 14.0 |
| TT | 301.0 / 0 | 300.9 / 0 | 301.0 / 0 | 2.6 |
| FF | 449.1 / 0 | 448.9 / 0 | 449.1 / 0 | -7.1, 3 failing |

The tool made 99 Vt swaps in one setup batch and no resize, insertion or move, so the area is
unchanged, and the ECO route destroyed 41 nets. The start's failing endpoints were 67 bits of
u_core.u_counters.error_count and one u_core.u_l3.out_errors bit, and their cones held 1,739
cells (774 RVT, 82 LVT, 883 SLVT). The what-if over all 817 possible Vt steps put TNS at
-24.1 ps. The one batch took TNS to -65.0 ps as the tool predicted it, well inside its stop goal of
20% of the start's, so the setup pass ended there. The worst path left is
u_core.u_l2.l3_view[3] to u_core.u_l3.out_errors[8] (-62.9 ps).

The three hold misses at FF are the second stages of `u_core.u_beat_fifo.u_read_sync`
(-7.1, -6.8 and -6.4 ps), which the start had already. Their D nets are dont-touch synchronizer
nets, and the tool's report proves each unfixable with every insertion point on every short path
ruled out as dont_touch. The judge checked each proof before it accepted the listing.

placement.png shows the database after the ECO route, with the swapped cells in red, all in one
cluster above the top left SRAM.

## Excerpts

The tool's report:

    full_rate:SS         before    -117.2     -6401.7     68      0     0     0      0
                         after      -63.0       -65.0      4      0     0     0      0
    full_rate:FF         before       0.0         0.0      0      3     0     0      0
                         after        0.0         0.0      0      3     0     0      0
    area 5626.39 um2 to 5626.39 um2, growth 0.00% against a budget of 168.79 um2
    violations left: 22
      hold   dont_touch       14
      setup  setup_goal       8

signoff on the ECO database:

    FAIL  slack        44 of 48 items passed, 234 s
            fail setup/full_rate/SS: -0.06295 ns (at least 0), u_core.u_l2.l3_view[3]$_DFF_P_/Q to u_core.u_l3.out_errors[8]$_DFF_P_/D; 4 of 7547 endpoints miss, by 0.06421 ns in all
            fail hold/full_rate/FF: -0.007056 ns (at least 0), u_core.u_beat_fifo.u_read_sync.first_stage[1]$_DFF_PN0_/QN to u_core.u_beat_fifo.u_read_sync.q[1]$_DFF_PN0_/D; 3 of 7529 endpoints miss, by 0.02022 ns in all
    PASS  placement, frozen, equiv, routing, parasitics, electrical, corners, exceptions, clocks, constrained, sdc

The tool's report counts 22 violations left: the 4 setup endpoints in each SS scene and hold
entries in each TT and FF scene, where the TT entries and the u_csr.u_answer_sync entry at FF are
under the tool's hold margin but not failing.

## Stage times

| stage | time |
|---|---|
| tool | 129 s |
| ECO route | 1,855 s |
| matched reference route | 1,694 s |
| judge of the ECO database | 530 s |

## Not done

The parser's margins, its tightened overlay and tightened case are not made, so the tool's hold
and DRV repairs were not exercised on this block: its start has no slew or capacitance miss, and
its only hold misses are on dont-touch nets.
