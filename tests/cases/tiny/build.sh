#!/usr/bin/env bash
# Usage: tests/cases/tiny/build.sh [--force]
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/tiny"
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts/flow}"
cores=${TINY_CORES:-3}

# CACHE
hash=$(cd "$here" && cat tiny.v constraint.sdc config.mk build.sh | sha256sum | cut -d' ' -f1)
if [[ "${1:-}" != "--force" && -f "$out/inputs.sha256" && "$(cat "$out/inputs.sha256")" == "$hash" ]] \
    && [[ -s "$out/tiny.odb" && -s "$out/tiny.v" && -s "$out/slow.spef" && -s "$out/fast.spef" ]]; then
    echo "tiny: up to date in $out"
    exit 0
fi
rm -rf "$out"
mkdir -p "$out"

# FLOW
export TMPDIR=/tmp
flow="$out/flow"
results="$flow/results/asap7/tiny/base"
logs="$flow/logs/asap7/tiny/base"
make -C "$FLOW_HOME" --no-print-directory \
    DESIGN_CONFIG="$here/config.mk" TINY_HOME="$here" WORK_HOME="$flow" \
    NUM_CORES="$cores" "$logs/6_report.log" > "$out/flow.log" 2>&1 || {
    tail -n 40 "$out/flow.log" >&2
    echo "tiny: flow failed, see $out/flow.log" >&2
    exit 1
}
cp "$results/6_final.odb" "$out/tiny.odb"
cp "$results/6_final.v" "$out/tiny.v"

# PARASITICS
# The extraction rules hold no via resistance. These are the kit's figures per cut, as sign-off uses them.
for corner in slow fast; do
    cat > "$out/extract_$corner.tcl" <<TCL
read_db $out/tiny.odb
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [[ord::get_db_tech] findLayer \$layer]
    if {\$cut ne "NULL"} { \$cut setResistance \$ohms }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $FLOW_HOME/platforms/asap7/rcx_patterns.rules
write_spef $out/$corner.spef
TCL
    (cd "$out" && openroad -no_init -exit "extract_$corner.tcl" > "extract_$corner.log" 2>&1) || {
        tail -n 20 "$out/extract_$corner.log" >&2
        echo "tiny: extraction failed at $corner" >&2
        exit 1
    }
    grep -q '^\*D_NET' "$out/$corner.spef" || { echo "tiny: $corner.spef holds no net" >&2; exit 1; }
done

echo "$hash" > "$out/inputs.sha256"
echo "tiny: built in $out"
