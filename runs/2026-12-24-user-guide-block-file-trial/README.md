# User guide tried on a block file and a tightened overlay

We wrote a block file and an SDC overlay of our own for the reduced packet buffer's start at
1150 ps, working from the user guide as it stood at commit a829f46 (judge, block file and SDC
lists of 6c5571b), and ran the block check, the histogram script, the judge and the tool's input
check on them. The files lived in a scratch folder outside the repository, and the start and its
SPEF were only read. Every step ran on three cores (`CORES=3`, `--jobs 3`, `taskset -c 0-2` for
the worker comparison) on a machine with a load near 18 from other flows.

## What we ran

`T` is the scratch folder, `S` the start's `results/asap7/pktbuf_small/base` folder and `P` its
SPEF folder.

    flow/judge.sh signoff/pktbuf_small.toml $S/6_final.odb $T/old-judge --start
    python3 flow/block.py check $T/trial_tight.block.toml
    python3 flow/overlay_histograms.py --block $T/trial.block.toml --odb $S/6_final.odb \
      --netlist $S/6_final.v --spef SS=$P/SS.spef --spef TT=$P/TT.spef --spef FF=$P/FF.spef \
      --dont-touch tests/cases/pktbuf/flow/dont_touch_nets.txt --out $T/hist-start --jobs 3
    CORES=3 flow/judge.sh $T/trial_tight.block.toml $S/6_final.odb $T/judge-start --start
    python3 -m teco check $T/trial_teco.toml --jobs 3
    taskset -c 0-2 python3 tests/worker_match.py $T/trial_teco.toml

| step | status | time | outcome |
|---|---|---|---|
| judge with a signoff configuration, as the guide said | 2 | 0.2 s | `block: block file .../signoff/pktbuf_small.toml: unknown key design` |
| block file without overlay, `block.py check` | 0 | 0.2 s | `is pktbuf_small, modes func derived, corners SS TT FF` |
| overlay named by an absolute path | 2 | under 1 s | `overlay /.../trial_overlay.sdc must be relative to the repository root` |
| histograms of the start, no overlay | 0 | 24 s | no violation in any scene; worst hold 13.8 ps at FF |
| histograms, first overlay (55 fF) | 0 | 25 s | 11 capacitance nets at FF, and 2 pins at SS and 2 at TT less than 1 fF over, so left out of the violator report |
| histograms, overlay as kept (67 fF) | 0 | not timed | every violator on a changeable net; none left out |
| histograms, 30 fF on the design | 1 | not timed | 28 faults: clock nets, the net of an SRAM pin, register outputs |
| judge of the start with the overlay | 0 | 2 min 7 s | `SIGNOFF FAIL ... failed: slack, electrical`; table equal to the histograms' |
| `teco check` with an SDC list per mode | 0 | 8 s | `pass every check (18678 instances, 6 scenes)` |
| worker comparison | 0 | 42 s | `0 mismatches over 6 scenes` |

The overlay as kept:

    set_clock_uncertainty -hold 20 [get_clocks ing_clk]
    set_clock_uncertainty -hold 36 [get_clocks rb_clk]
    foreach clock [all_clocks] {
      if {[get_name $clock] ni {ing_clk rb_clk}} { set_clock_uncertainty -hold 26 $clock }
    }
    set_max_transition -data_path 215 [all_clocks]
    set_max_capacitance 67 [current_design]

The start judged with it, the same in both modes (setup unchanged, -78.4 ps WNS at SS):

| corner | hold < 0 | hold < 12 ps | dont-touch hold < 0 | slew pins (nets) | cap pins (nets) |
|---|---|---|---|---|---|
| SS | 0 | 0 | 0 | 56 (3) | 1 (1) |
| TT | 0 | 27 | 0 | 8 (1) | 1 (1) |
| FF | 18 (all rb_clk) | 134 | 2 | 13 (1) | 2 (2) |

The four slew or capacitance nets are all changeable. The slew limit lies 16.6 ps above the worst
register output (198.4 ps) and 3.1 ps above the nearest changeable net. The capacitance limit lies
29 fF above the net of an SRAM pin, 1.7 fF above the nearest load of any scene and 2.3 fF below
the smallest violator. Only rb_clk is raised far enough to fail, so that the synchronizer
endpoints that can only be listed stay at two (u_rb_rst_sync, u_rbif.u_ack_sync), four scene
pairs.

The SDC lists were refused where they should be, each with status 2: an overlay line naming
`egr_clk`, which derived mode lacks (`sdc.derived .../bad_clock.sdc: Warning 351: bad_clock.sdc
line 5, clock 'egr_clk' not found.`), a file named twice and a missing file.

## What tripped us

- The guide's judge usage (`judge.sh SIGNOFF.toml`) was stale, and the error it now gives names a
  signoff key, not the cause. The guide also said `asap7_libs.py SS` printed the SRAMs, which it
  now does only when given the netlist. Both fixed in the guide.
- Every path in a block file counts from the repository root. A `../` path to the scratch folder
  was read, but `block.py inputs` drops it, so a make stage would not rerun when it changes. The
  guide now says to keep block files and overlays in the block's folder.
- `fillers` is required in a block file and read by no script.
- A hold uncertainty replaces the flow's 10 ps, so the raise is the value less 10.
- The first capacitance limit was read from the fast corner alone. Loads differ by corner
  (place1968/Y carried 55.5 fF at SS and 64.0 fF at FF), and four pin and scene pairs fell less
  than 1 fF over it, which the timer's violator report, and so the tool, leave out. The histogram's
  capacitance columns stop at 20 fF, so the per-scene loads near a limit came from
  `limit_violators` in figures.json after a run with a trial limit.
- In every clock domain the endpoint with the least hold slack at FF is a dont-touch synchronizer
  stage. The hold bar's waiver cap (`bars.py --unfixable`, 5) counts scene and endpoint pairs: a
  call of `bars.bars` on six endpoints failing in two scenes, each with a whole proof, missed the
  bar at caps of 5 and 6 and met it at 12. The reduced block's committed overlay fails six such
  endpoints in 22 pairs (6 at FF and 5 at TT, both modes), so its tightened case cannot meet the
  hold bar as the judge stands.
- A slew limit on a pin stops the timer (`Error 100: pin_slew.sdc line 1, unsupported object type
  Pin.`). A 1 fF capacitance limit on place2224/Y, which drives 70 fF at FF, was accepted and gave
  no violation. A slew limit on the design gave the same violators as one on every clock's data
  path.
- The overlay line naming `egr_clk` in derived mode passed the judge's table and the histograms,
  which stop on a timer error but not on that warning. Only `teco check` refused it.
  flow/sta_table.py stopped with a Python trace, not one line, when a scene's session failed.
- The specification's list of `repair_batches` counts lacks `settled`, which the report holds.

## Not run

The tool, the ECO route, the matched reference and the bars were not run on this overlay, and
`bars.py` was called only on the made-up tables above. `noise.py --block` was run with the
judged start against itself. signoff's own SDC check was not tried on the overlay that named a
missing clock. The report fields `passes` and `repair_batches` were read from an earlier tool run
on the reduced block with its hold uncertainty raised to 20 ps, not from a run on this overlay.
