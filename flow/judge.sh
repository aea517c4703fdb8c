#!/bin/bash
# Judge a routed database: signoff's checks that bear on an ECO, then the table of every mode
# and corner from signoff's own netlist and SPEF in fresh OpenSTA sessions.
# Usage: flow/judge.sh BLOCK.block.toml ODB OUT [--start]   (--start leaves out the frozen check)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
block=$(realpath "$1")
odb=$(realpath "$2")
out=$3
checks="timing,placement,routing,frozen,equiv"
if [ "${4:-}" = "--start" ]; then
  checks="timing,placement,routing,equiv"
fi
cores=${CORES:-$(nproc)}
mkdir -p "$out"
out=$(realpath "$out")
cd "$here/.."

# SIGNOFF
# With an overlay, signoff runs a configuration of the block's own with the overlay after each mode's SDC
config=$(python3 "$here/block.py" signoff-config "$block" "$out")
status=0
vars=(-D odb="$odb")
if [ -n "${JUDGE_START_RUN:-}" ]; then vars+=(-D start_run="$JUDGE_START_RUN"); fi
signoff run "$config" --only "$checks" "${vars[@]}" -j "$cores" --out "$out/signoff" >"$out/signoff.txt" 2>&1 || status=$?
tail -3 "$out/signoff.txt"
report="$out/signoff/report.json"
[ -f "$report" ] || { echo "judge: signoff wrote no report.json" >&2; exit 1; }

# TABLE
netlist=$(find "$out/signoff" -name final.v | head -1)
[ -n "$netlist" ] || { echo "judge: no final netlist under $out/signoff" >&2; exit 1; }
corners=$(python3 "$here/block.py" get "$block" corners)
spefs=()
for corner in $corners; do
  spef=$(find "$out/signoff" -path "*parasitics*" -name "$corner.spef" | head -1)
  [ -n "$spef" ] || { echo "judge: no $corner SPEF under $out/signoff" >&2; exit 1; }
  spefs+=(--spef "$corner=$spef")
done
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['top'])" "$report")
expected=$(python3 "$here/block.py" get "$block" top)
[ "$top" = "$expected" ] || { echo "judge: signoff timed $top, the block file names $expected" >&2; exit 1; }
python3 "$here/sta_table.py" --block "$block" --netlist "$netlist" "${spefs[@]}" \
  --out "$out/sta" --jobs "$cores" | tee "$out/sta.txt"

# signoff's own verdict is kept for the bars; a failed check does not stop the table
echo "judge: signoff exit $status" | tee -a "$out/sta.txt"
