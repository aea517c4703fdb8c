import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def load(path):
    path = Path(path)
    return json.loads(path.read_text()) if path.is_file() else None


def table(title, rows, columns):
    lines = [f"### {title}", "", "| " + " | ".join(name for name, _ in columns) + " |",
             "|" + "---|" * len(columns)]
    for row in rows:
        lines.append("| " + " | ".join(format_cell(row, key) for _, key in columns) + " |")
    return lines + [""]


def format_cell(row, key):
    value = row.get(key, "")
    return f"{value:.1f}" if isinstance(value, float) else str(value)


def scene_rows(sta):
    return [{"scene": scene, **figures} for scene, figures in sorted(sta.items())]


STA_COLUMNS = [("scene", "scene"), ("WNS ps", "wns"), ("TNS ps", "tns"), ("setup", "setup_violations"),
               ("WHS ps", "whs"), ("THS ps", "ths"), ("hold", "hold_violations"), ("slew", "slew_violations"),
               ("cap", "cap_violations"), ("fanout", "fanout_violations")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="build folder name, e.g. pktbuf")
    parser.add_argument("--period", required=True, help="ingress period in ps")
    parser.add_argument("--out", required=True, help="markdown file to write")
    args = parser.parse_args()

    build = ROOT / "build" / args.block
    suffix = f"p{args.period}"
    lines = [f"<!-- written by flow/record.py --block {args.block} --period {args.period} -->", ""]
    found = 0

    for stage, title in (("judge-start", "Start, as judged"), ("judge-rerun", "No-edit rerun, as judged"),
                         ("judge-reference", "Matched reference, as judged"), ("judge-eco", "ECO result, as judged")):
        sta = load(build / f"{stage}-{suffix}" / "sta" / "table.json")
        signoff = load(build / f"{stage}-{suffix}" / "signoff" / "report.json")
        if sta is None:
            continue
        found += 1
        lines += table(title, scene_rows(sta), STA_COLUMNS)
        clock_rows = [{"scene": scene, "clock": name, "wns": entry["wns"], "whs": entry["whs"]}
                      for scene, figures in sorted(sta.items())
                      for name, entry in sorted(figures.get("clocks", {}).items())]
        if clock_rows:
            lines += table(f"{title}: worst slack by capturing clock (ps)", clock_rows,
                           [("scene", "scene"), ("clock", "clock"), ("setup", "wns"), ("hold", "whs")])
        if signoff:
            figures = signoff.get("figures", {})
            keep = ["cell_area_um2", "macro_area_um2", "utilisation_pct", "placed_cells", "router_violations",
                    "setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "cells_added", "cells_resized",
                    "cells_moved", "nets_rerouted"]
            rows = [{"figure": name, "value": figures[name]} for name in keep if name in figures]
            checks = signoff.get("checks", {})
            rows += [{"figure": f"check {name}", "value": check.get("status")} for name, check in sorted(checks.items())]
            lines += table(f"{title}: signoff figures ({signoff.get('verdict')})", rows,
                           [("figure", "figure"), ("value", "value")])

    noise = load(build / f"judge-rerun-{suffix}" / "noise.json")
    if noise:
        rows = []
        for scene, entry in sorted(noise.items()):
            for check in ("setup", "hold"):
                q = entry[check]
                if q:
                    rows.append({"scene": scene, "check": check, **{k: q[k] for k in
                                 ("count", "p01", "p05", "p50", "p95", "p99", "min", "max", "rms")}})
        lines += table("Per-endpoint slack noise, rerun minus start (ps)", rows,
                       [("scene", "scene"), ("check", "check")] + [(k, k) for k in
                        ("count", "p01", "p05", "p50", "p95", "p99", "min", "max", "rms")])

    times = build / f"start-{suffix}" / "stage_times.tsv"
    if times.is_file():
        rows = []
        for line in times.read_text().splitlines():
            block, target, seconds, status = line.split("\t")
            rows.append({"stage": target, "minutes": f"{int(seconds) / 60:.1f}", "status": status})
        lines += table("Stock flow stage times", rows, [("stage", "stage"), ("minutes", "minutes"), ("exit", "status")])

    for stage in ("rerun", "eco", "reference", "teco"):
        manifest = load(build / f"{stage}-{suffix}" / "manifest.json")
        if manifest:
            lines.append(f"- stage {stage}: {manifest['seconds'] / 60:.1f} min")
    lines.append("")

    if not found:
        print(f"record: no judged stage under {build} for {suffix}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"record: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
