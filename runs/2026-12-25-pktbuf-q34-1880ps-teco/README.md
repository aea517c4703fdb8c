# Packet buffer after the netlist drop, 1880 ps: the tool on the start from the mended RTL

`make pktbuf_q34-bars CORES=3` ran the tool on the 34-queue start of
runs/2026-12-24-pktbuf-q34-1880ps-mended-rtl with the tool, flow and judge of commit 0a635ab,
then the ECO route, the matched no-edit reference and the judge, beside three full-size flows of
the 32-queue block at a machine load of 16 to 18 on 15 cores. This is the tool's first run on
the drop.

## Result

All eleven bars are met after the ECO route and extraction:

| bar | target | measured |
|---|---|---|
| hold | 0 in every scene, bar listed unfixable endpoints | 0, none listed |
| max slew, max capacitance | 0, 0 | 0, 0 |
| setup TNS, func/SS and derived/SS | at most 30% of the start's | -42,443.3 to -223.1 ps (0.5% left) |
| legality | no overlap or off-site cell | signoff placement passes |
| other counts | no worse than the no-edit reference | none worse |
| DRC | no marker that the start lacks | 0 to 0 |
| cell area | at most +3% | 10,802.1 to 10,802.2 um2 (+0.00%) |
| logic | proved equal | signoff equivalence passes |
| tool run | under 30 minutes | 5.4 minutes |

Judged by signoff and a fresh OpenSTA session on signoff's extraction, both modes alike:

| corner | start WNS / TNS ps | after the ECO route WNS / TNS ps | reference WNS / TNS ps | WHS ps start / after |
|---|---|---|---|---|
| SS | -120.5 / -42,443.3, 450 failing | -27.0 / -223.1, 32 failing | -120.6 / -42,517.4, 450 failing | 30.6 / 28.1 |
| TT | 367.3 / 0 | 364.1 / 0 | 364.7 / 0 | 18.7 / 18.8 |
| FF | 552.4 / 0 | 549.7 / 0 | 550.0 / 0 | 7.0 / 7.0 |

The tool made 989 Vt steps on 779 cells in two setup batches (512 and 477 members), and one hold
delay buffer (HB1xp67) in a hold batch at FF, where the start's WHS of 7.0 ps was under the
tool's hold margin. The start's failing endpoints were 442 bits of the scheduler's deficit registers and 8 of the
byte counters (u_stats.enq_bytes), and their cones held 3,956 cells (1,633 RVT, 637 LVT,
1,686 SLVT). The what-if over all 2,255 possible Vt steps put TNS at -47.7 ps, and after the two
batches the tool predicted -176.3 ps, inside its stop goal of 20% of the start's, so the setup
pass ended there. Leakage at TT rose 6.0%. The ECO route destroyed and rerouted 33 nets.

placement.png shows the database after the ECO route, with the changed cells in red, in two clusters: one
beside the third of the small SRAMs and one along the right edge.

## Excerpts

The tool's report:

    func:SS              before    -120.5    -42443.3    450      0     0     0      0
                         after      -23.6      -176.3     31      0     0     0      0
    area 10802.13 um2 to 10802.19 um2, growth 0.00% against a budget of 324.06 um2
    vt batches: 2 accepted (989 members), 0 refused, 0 members dropped, 0 splits, 2 re-times, 49.0 s
    hold batches: 1 accepted (1 members, 0 hold repairs), 0 refused, 0 members dropped, 0 splits, 0 left to the search, 2 re-times, 16.7 s
    seconds: total 324.2, load 70.4, drv 0.0, setup 148.0, hold 17.0, check 15.4, write 1.6

signoff on the ECO database:

    FAIL  slack        46 of 48 items passed, 347 s
            fail setup/func/SS: -0.026978 ns (at least 0), u_stats.enq_bytes_q[0]$_DFFE_PP_/Q to u_stats.enq_bytes[987]$_DFFE_PN0P_/D; 32 of 11811 endpoints miss, by 0.2231 ns in all
    PASS  placement, equiv, frozen, electrical, parasitics, corners, routing, constrained, clocks, exceptions, sdc

## Stage times

| stage | time |
|---|---|
| tool | 326 s |
| ECO route | 2,997 s on 3 threads |
| matched reference route | 2,698 s on 3 threads |
| judge of the ECO database | 941 s |
| judge of the reference | 966 s |

## Not done

The drop's margins, tightened overlay and tightened case are not made. Its start has no hold,
slew or capacitance miss, so this run exercised the tool's hold pass on a single endpoint and its
DRV pass not at all.
