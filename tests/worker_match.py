import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
from teco import config as config_io  # noqa: E402
from teco.workers import Pool  # noqa: E402

# worker summary key, sta_table key
PAIRS = [("worst_setup_ps", "wns"), ("tns_ps", "tns"), ("worst_hold_ps", "whs"), ("hold_tns_ps", "ths"),
         ("setup_violations", "setup_violations"), ("hold_violations", "hold_violations"),
         ("slew_violations", "slew_violations"), ("cap_violations", "cap_violations"),
         ("fanout_violations", "fanout_violations")]


def main():
    parser = argparse.ArgumentParser(description="Workers' start-up figures against fresh OpenSTA sessions")
    parser.add_argument("config")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    config = config_io.load(args.config)
    scenes = config.scene_names()
    with tempfile.TemporaryDirectory(prefix="teco-match-") as scratch:
        with Pool(scenes, config, log_dir=Path(scratch) / "workers") as pool:
            workers = pool.broadcast("q::summary")
        command = [sys.executable, str(ROOT / "flow" / "sta_table.py"), "--netlist", str(config.verilog),
                   "--top", top_of(config.verilog), "--out", str(Path(scratch) / "sta")]
        command += [item for mode, files in sorted(config.sdc.items()) for sdc in files for item in ("--mode", f"{mode}={sdc}")]
        command += [item for corner, spef in sorted(config.spef.items()) for item in ("--spef", f"{corner}={spef}")]
        done = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        if done.returncode != 0:
            print(done.stdout[-2000:], done.stderr[-2000:])
            print("worker_match: the fresh OpenSTA sessions failed")
            return 1
        table = json.loads((Path(scratch) / "sta" / "table.json").read_text())

    faults = 0
    for scene in scenes:
        fresh = table[scene.replace(":", "/")]
        worker = workers[scene]
        for ours, theirs in PAIRS:
            a, b = float(worker[ours]), float(fresh[theirs])
            limit = args.tolerance_ps if ours.endswith("_ps") else 0
            bad = abs(a - b) > limit
            faults += bad
            print(f"{scene:12s} {ours:18s} worker {a:12.3f}  sta {b:12.3f}  {'MISMATCH' if bad else 'ok'}")
    print(f"worker_match: {faults} mismatches over {len(scenes)} scenes")
    return 1 if faults else 0


def top_of(verilog):
    for line in Path(verilog).read_text(errors="replace").splitlines():
        if line.startswith("module "):
            return line.split()[1].split("(")[0]
    raise SystemExit(f"worker_match: no module in {verilog}")


if __name__ == "__main__":
    sys.exit(main())
