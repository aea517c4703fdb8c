import argparse
import concurrent.futures
import json
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asap7_libs  # noqa: E402
import block as block_file  # noqa: E402

SCRIPT = r"""
catch {suppress_message STA 1212}
foreach lib {LIBS} { read_liberty $lib }
read_verilog {NETLIST}
link_design {TOP}

# SPEF first, as the sign-off session loads it; signoff writes '|' as the divider where a flat
# name holds a slash
proc read_parasitics {} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} {SPEF}] 1]
  if {$divider ne ""} { sta::set_path_divider $divider }
  read_spef {SPEF}
  sta::set_path_divider /
}
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) {MODE}
set ::env(SIGNOFF_CORNER) {CORNER}
set ::SIGNOFF_MODE {MODE}
set ::SIGNOFF_CORNER {CORNER}
cd {ROOT}
foreach sdc_file {SDC} { source $sdc_file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set after the SPEF is timed wrongly until the SPEF is read again
read_parasitics
puts "@@ wns [worst_slack -max]"
puts "@@ tns [total_negative_slack -max]"
puts "@@ whs [worst_slack -min]"
puts "@@ ths [total_negative_slack -min]"
puts "@@ setup_violations [sta::endpoint_violation_count max]"
puts "@@ hold_violations [sta::endpoint_violation_count min]"
# sta::max_fanout_violation_count crashes in this OpenSTA, so every limit is counted from the report
foreach {key check} {slew_violations max_slew cap_violations max_capacitance fanout_violations max_fanout} {
  sta::redirect_string_begin
  report_check_types -$check -violators -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  puts "@@ $key [regexp -all -line {\(VIOLATED\)\s*$} $text]"
}
puts "@@ endpoints [llength [sta::endpoints]]"

# Worst setup and hold slack of the paths that each clock captures
foreach clock [all_clocks] {
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    # Path slack is in seconds
    lappend slacks [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]
  }
  puts "@@ clock [get_name $clock] [join $slacks]"
}
if {"{ENDPOINTS}" ne ""} {
  set out [open {ENDPOINTS} w]
  foreach pin [sta::endpoints] {
    puts $out "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
  }
  close $out
}
puts "@@ done"
"""
KEYS = ["wns", "tns", "whs", "ths", "setup_violations", "hold_violations", "slew_violations",
        "cap_violations", "fanout_violations", "endpoints"]


def run_scene(netlist, top, macros, mode, sdc_files, corner, spef, endpoints, log_dir):
    script = SCRIPT
    replace = {"{LIBS}": "{" + " ".join(asap7_libs.libs(corner, macros)) + "}", "{NETLIST}": str(Path(netlist).resolve()),
               "{TOP}": top, "{MODE}": mode, "{CORNER}": corner,
               "{SDC}": "{" + " ".join("{" + str(Path(file).resolve()) + "}" for file in sdc_files) + "}",
               "{SPEF}": str(Path(spef).resolve()),
               "{ENDPOINTS}": endpoints or "", "{ROOT}": str(Path(__file__).resolve().parent.parent)}
    for key, value in replace.items():
        script = script.replace(key, str(value))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                            capture_output=True, text=True, timeout=3600)
    Path(log_dir, f"{mode}_{corner}.log").write_text(result.stdout + result.stderr)
    figures = {}
    clocks = {}
    for line in result.stdout.splitlines():
        if line.startswith("@@ clock "):
            _, _, name, setup, hold = line.split()
            clocks[name] = {"wns": None if setup == "none" else float(setup),
                            "whs": None if hold == "none" else float(hold)}
        elif line.startswith("@@ "):
            _, key, *value = line.split()
            figures[key] = value[0] if value else ""
    if "done" not in figures:
        raise RuntimeError(f"sta failed for {mode} {corner}, see {log_dir}/{mode}_{corner}.log")
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if errors:
        raise RuntimeError(f"sta errors for {mode} {corner}: {errors[:3]}")
    table = {}
    for key in KEYS:
        text = figures[key]
        if key in ("wns", "tns", "whs", "ths"):
            # report in ps; the ASAP7 Liberty time unit is 1 ps
            value = float(text) if text not in ("", "INF", "inf") else 0.0
            table[key] = min(value, 0.0) if key in ("tns", "ths") else value
        else:
            table[key] = int(text)
    table["clocks"] = clocks
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", help="block file, which gives the top, each mode's SDC with the overlay, and the corners")
    parser.add_argument("--top", help="top module, without --block")
    parser.add_argument("--mode", action="append", default=[],
                        help="NAME=SDC without --block; a mode given again reads its files in order")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF")
    parser.add_argument("--out", required=True, help="folder for table.json, logs and endpoint slacks")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    spefs = dict(item.split("=", 1) for item in args.spef)
    if args.block:
        if args.top or args.mode:
            parser.error("--block gives the top and the modes")
        try:
            block = block_file.load(args.block)
        except block_file.BlockError as error:
            parser.error(str(error))
        top = block.top
        modes = {mode: [block_file.ROOT / file for file in block.sdc_files(mode)] for mode in block.modes}
        if sorted(spefs) != sorted(block.corners):
            parser.error(f"SPEF for {' '.join(sorted(spefs))}, but the block's corners are {' '.join(block.corners)}")
    else:
        if not args.top or not args.mode:
            parser.error("--top and --mode are needed without --block")
        top = args.top
        modes = {}
        for item in args.mode:
            mode, _, sdc = item.partition("=")
            modes.setdefault(mode, []).append(sdc)
    macros = asap7_libs.macros_in(args.netlist)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mode, sdc_files in modes.items():
            for corner, spef in spefs.items():
                endpoints = out / f"endpoints_{mode}_{corner}.tsv"
                jobs[(mode, corner)] = pool.submit(run_scene, args.netlist, top, macros, mode, sdc_files, corner, spef,
                                                   endpoints, out)
    table = {f"{mode}/{corner}": job.result() for (mode, corner), job in sorted(jobs.items())}
    (out / "table.json").write_text(json.dumps(table, indent=1, sort_keys=True) + "\n")

    print(f"{'scene':16s} {'WNS ps':>9s} {'TNS ps':>11s} {'setup':>6s} {'WHS ps':>8s} {'THS ps':>9s} {'hold':>5s} "
          f"{'slew':>5s} {'cap':>5s} {'fanout':>6s}")
    for scene, row in table.items():
        print(f"{scene:16s} {row['wns']:9.1f} {row['tns']:11.1f} {row['setup_violations']:6d} {row['whs']:8.1f} "
              f"{row['ths']:9.1f} {row['hold_violations']:5d} {row['slew_violations']:5d} {row['cap_violations']:5d} "
              f"{row['fanout_violations']:6d}")
    print("worst slack by capturing clock, setup / hold (ps)")
    for scene, row in table.items():
        shown = lambda value: "-" if value is None else f"{value:.1f}"
        text = "  ".join(f"{name} {shown(entry['wns'])} / {shown(entry['whs'])}"
                         for name, entry in sorted(row["clocks"].items()))
        print(f"{scene:16s} {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
