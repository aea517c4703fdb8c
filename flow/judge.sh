#!/bin/bash
# Judge a routed database: signoff's checks that bear on an ECO, then the table of every mode
# and corner from signoff's own netlist and SPEF in fresh OpenSTA sessions.
# Usage: flow/judge.sh CONFIG ODB OUT [--start]   (--start leaves out the frozen check)
set -euo pipefail
config=$1
odb=$2
out=$3
checks="timing,placement,routing,frozen,equiv"
if [ "${4:-}" = "--start" ]; then
  checks="timing,placement,routing,equiv"
fi
cores=${CORES:-$(nproc)}
mkdir -p "$out"
odb=$(realpath "$odb")

status=0
vars=(-D odb="$odb")
if [ -n "${JUDGE_START_RUN:-}" ]; then vars+=(-D start_run="$JUDGE_START_RUN"); fi
signoff run "$config" --only "$checks" "${vars[@]}" -j "$cores" --out "$out/signoff" >"$out/signoff.txt" 2>&1 || status=$?
tail -3 "$out/signoff.txt"
report="$out/signoff/report.json"
[ -f "$report" ] || { echo "judge: signoff wrote no report.json" >&2; exit 1; }

netlist=$(find "$out/signoff" -name final.v | head -1)
[ -n "$netlist" ] || { echo "judge: no final netlist under $out/signoff" >&2; exit 1; }
spefs=()
for corner in SS TT FF; do
  spef=$(find "$out/signoff" -path "*parasitics*" -name "$corner.spef" | head -1)
  [ -n "$spef" ] || { echo "judge: no $corner SPEF under $out/signoff" >&2; exit 1; }
  spefs+=(--spef "$corner=$spef")
done
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['top'])" "$report")
modes=()
for mode in func derived; do
  modes+=(--mode "$mode=$(dirname "$config")/../tests/cases/pktbuf/flow/$mode.sdc")
done
python3 "$(dirname "$0")/sta_table.py" --netlist "$netlist" --top "$top" "${modes[@]}" "${spefs[@]}" \
  --out "$out/sta" --jobs "$cores" | tee "$out/sta.txt"

# signoff's own verdict is kept for the bars; a failed check does not stop the table
echo "judge: signoff exit $status" | tee -a "$out/sta.txt"
