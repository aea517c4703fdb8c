import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from noise import parse, quantiles  # noqa: E402

CHECKS = ("setup", "hold")
EXAMPLES = 10


class CheckError(Exception):
    pass


def plain(name):
    # The database escapes bus brackets and the timer may not, so names meet without backslashes.
    return name.replace("\\", "")


def slack(text):
    value = parse(text)
    return None if value is None or math.isnan(value) else value


def read_judged(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            slacks[plain(fields[0])] = (slack(fields[1]), slack(fields[2]))
        except ValueError:
            raise CheckError(f"{path}:{number}: not 'pin<TAB>setup<TAB>hold': {line[:80]}") from None
    return slacks


def read_predicted(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path} cannot be read ({error})") from None
    predicted = report.get("predicted") if isinstance(report, dict) else None
    if not isinstance(predicted, dict):
        raise CheckError(f"{path} has no 'predicted' field")
    if not any(predicted.values()):
        raise CheckError(f"{path} predicts no endpoint")
    for scene, endpoints in predicted.items():
        if (scene.count(":") != 1 or not isinstance(endpoints, dict)
                or not all(isinstance(figures, dict) for figures in endpoints.values())):
            raise CheckError(f"{path}: predicted scene {scene!r} is not 'mode:corner' with its endpoints")
    return predicted


def compare(predicted, judged):
    # Difference is judged minus predicted. A slack that either side leaves open is counted apart.
    differences = {check: [] for check in CHECKS}
    open_slack = {check: 0 for check in CHECKS}
    missing = []
    for endpoint in sorted(predicted):
        figures = judged.get(plain(endpoint))
        if figures is None:
            missing.append(endpoint)
            continue
        for check, judged_slack in zip(CHECKS, figures):
            predicted_slack = predicted[endpoint].get(f"{check}_ps")
            if predicted_slack is None or judged_slack is None:
                open_slack[check] += 1
                continue
            try:
                differences[check].append(judged_slack - float(predicted_slack))
            except (TypeError, ValueError):
                raise CheckError(f"predicted {check} slack of {endpoint} is {predicted_slack!r}") from None
    result = {"endpoints": len(predicted), "missing": len(missing), "missing_names": missing[:EXAMPLES],
              "judged_endpoints": len(judged)}
    for check in CHECKS:
        result[check] = quantiles(differences[check])
        result[f"{check}_open"] = open_slack[check]
    return result


def evaluate(report_path, judged_folder):
    predicted = read_predicted(report_path)
    folder = Path(judged_folder)
    if not folder.is_dir():
        raise CheckError(f"judged folder {folder} does not exist")
    result = {}
    for scene in sorted(predicted):
        mode, corner = scene.split(":")
        table = folder / f"endpoints_{mode}_{corner}.tsv"
        if not table.is_file():
            raise CheckError(f"{table} is missing for scene {scene}")
        result[scene] = compare(predicted[scene], read_judged(table))
    return result


def print_table(result):
    print(f"{'scene':16s} {'check':6s} {'count':>6s} {'missing':>7s} {'p01':>7s} {'p05':>7s} {'p50':>7s} "
          f"{'p95':>7s} {'p99':>7s} {'min':>8s} {'max':>8s} {'rms':>6s}")
    for scene, row in result.items():
        for check in CHECKS:
            figures = row[check]
            if not figures:
                print(f"{scene:16s} {check:6s} {0:6d} {row['missing']:7d} no endpoint with both slacks")
                continue
            print(f"{scene:16s} {check:6s} {figures['count']:6d} {row['missing']:7d} {figures['p01']:7.2f} "
                  f"{figures['p05']:7.2f} {figures['p50']:7.2f} {figures['p95']:7.2f} {figures['p99']:7.2f} "
                  f"{figures['min']:8.2f} {figures['max']:8.2f} {figures['rms']:6.2f}")


def main():
    parser = argparse.ArgumentParser(description="Judged minus predicted endpoint slack, per scene and check")
    parser.add_argument("--teco", required=True, help="teco report.json")
    parser.add_argument("--judged", required=True, help="sta_table.py output folder")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        result = evaluate(args.teco, args.judged)
    except CheckError as error:
        print(f"predict_error: {error}", file=sys.stderr)
        return 1
    Path(args.json).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    print_table(result)

    # A scene whose every endpoint is missing means the names did not meet, not that the error is small.
    unmatched = [scene for scene, row in result.items() if row["endpoints"] and row["missing"] == row["endpoints"]]
    if unmatched:
        example = result[unmatched[0]]["missing_names"][0]
        print(f"predict_error: no predicted endpoint found in the judged table of {', '.join(unmatched)} "
              f"(first {example})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
