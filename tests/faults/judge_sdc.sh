#!/bin/bash
# Catcher for a constraint fault: signoff's constraint checks on the clean reduced start. Items
# listed in known_sdc_fails.txt fail on the clean tree too (a listed miss), so only other failing
# items count; a report that lacks a check fails.
set -euo pipefail
out=${FAULT_OUT:-build/faults/sdc}/signoff
signoff run signoff/pktbuf_small.toml --only sdc,constrained,exceptions --out "$out" || true
python3 - "$out/report.json" "$(dirname "$0")/known_sdc_fails.txt" <<'PY'
import json, sys
from pathlib import Path
report = Path(sys.argv[1])
if not report.is_file():
    sys.exit("judge_sdc: signoff wrote no report")
checks = json.loads(report.read_text()).get("checks", {})
known = {line.split(" #")[0].strip() for line in Path(sys.argv[2]).read_text().splitlines()
         if line.strip() and not line.startswith("#")}
failed = []
for name in ("sdc", "constrained", "exceptions"):
    if name not in checks or not checks[name].get("items"):
        sys.exit(f"judge_sdc: no {name} check in the report")
    failed += [f"{name} {item['name']}" for item in checks[name]["items"] if item["status"] != "pass"]
new = [item for item in failed if item not in known]
print(f"judge_sdc: {len(failed)} failing items, {len(new)} not listed: {', '.join(new) or 'none'}")
sys.exit(1 if new else 0)
PY
