#!/usr/bin/env bash
set -u

config=${1:-}
only=${2:-}

# Sizes from the block specification: queues, class bits, cells, words per cell
case "$config" in
  small) top=pktbuf_small; sizes="-DTB_QUEUES=2 -DTB_CLASS_BITS=2 -DTB_CELLS=64 -DTB_CELL_WORDS=4" ;;
  full) top=pktbuf_full; sizes="-DTB_QUEUES=32 -DTB_CLASS_BITS=8 -DTB_CELLS=256 -DTB_CELL_WORDS=8" ;;
  q34) top=pktbuf_q34; sizes="-DTB_QUEUES=34 -DTB_CLASS_BITS=8 -DTB_CELLS=256 -DTB_CELL_WORDS=8" ;;
  *) echo "usage: $0 small|full|q34 [run-name]" >&2; exit 2 ;;
esac

tb_dir=$(cd "$(dirname "$0")" && pwd)
case_dir=$(dirname "$tb_dir")
repo=$(cd "$case_dir/../../.." && pwd)
# PKTBUF_RTL and TB_BUILD point the run at another copy of the RTL, for planted faults
rtl_dir=${PKTBUF_RTL:-$case_dir/rtl}
build=${TB_BUILD:-$repo/build/tb/$config}
jobs=${TB_JOBS:-3}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# RUNS
# name, seed, then options: mode, ingress, egress and register bus periods in ps, rounds
runs=(
  "traffic_func       101 +mode=func    +periods=1000,1130,2700 +rounds=6"
  "traffic_derived    102 +mode=derived +periods=1000,1130,2700 +rounds=6"
  "reset_ing_func     201 +mode=func    +periods=1000,870,2300  +rounds=10"
  "reset_egr_func     202 +mode=func    +periods=1000,620,2700  +rounds=10"
  "reset_rb_func      203 +mode=func    +periods=1000,1370,730  +rounds=10"
  "reset_ing_derived  211 +mode=derived +periods=1000,1130,2700 +rounds=10"
  "reset_egr_derived  212 +mode=derived +periods=1000,1130,3100 +rounds=10"
  "reset_rb_derived   213 +mode=derived +periods=1000,1130,2700 +rounds=10"
  "edge_egr_fast      301 +mode=func    +periods=1000,410,2700  +rounds=120"
  "edge_egr_slow      302 +mode=func    +periods=1000,2900,2700 +rounds=120"
  "edge_egr_derived   303 +mode=derived +periods=1000,1130,2700 +rounds=120"
  "edge_rb_func       311 +mode=func    +periods=1000,1130,730  +rounds=120"
  "edge_rb_derived    312 +mode=derived +periods=1000,1130,2700 +rounds=120"
)
# packets of random traffic in each round
case "$config" in
  small) length="+packets=4000" ;;
  full|q34) length="+packets=6000" ;;
esac

# SELECTION
selected=()
for entry in "${runs[@]}"; do
  read -r name seed options <<< "$entry"
  if [ -z "$only" ] || [ "$only" = "$name" ]; then
    selected+=("$name $seed $options $length")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "tb: no run named $only" >&2
  echo "tb: 1 runs, 0 passed, 1 failed"
  exit 1
fi

# BUILD
mkdir -p "$build"
sources=$build/sources.f
: > "$sources"
for cell_file in INVBUF AO OA SIMPLE; do
  ls "$cells"/asap7sc7p5t_${cell_file}_RVT_TT_*.v >> "$sources"
done
ls "$case_dir"/sim/*.v >> "$sources"
# the drop's top is kept out of files.f
if [ "$config" = q34 ]; then echo "$rtl_dir/pktbuf_q34.sv" >> "$sources"; fi

# handshake enables read by the testbench
probes=$build/probes.vlt
cat > "$probes" <<'END'
`verilator_config
public_flat_rd -module "pktbuf_regs" -var "cfg_we"
public_flat_rd -module "pktbuf_regs" -var "snap_take"
END

# An RTL without egr_phase still builds, so the reset checks can run on it, but every run fails
if ! grep -qw egr_phase "$rtl_dir/pktbuf_ports.svh"; then
  echo "tb: $rtl_dir has no egr_phase port, every run will fail"
  sizes="$sizes -DTB_NO_EGR_PHASE"
fi

# C++ at -O2 and no -march, so every machine builds the same code
verilator --cc --exe --build -j "$jobs" \
  --prefix Vdut --top-module "$top" -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "$probes" -F "$rtl_dir/files.f" -f "$sources" \
  -CFLAGS "-I$tb_dir $sizes" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  "$tb_dir/tb.cpp" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vdut" ]; then
  grep -E '%Error|error:' "$build/build.log" | head -20
  echo "tb: build of $config failed, log in $build/build.log"
  echo "tb: ${#selected[@]} runs, 0 passed, ${#selected[@]} failed"
  exit 1
fi

# RUN
run_one() {
  read -r name seed options <<< "$1"
  local log=$build/$name.log
  local start=$(date +%s.%N)
  # a run that hangs fails
  timeout 900 "$build/obj/Vdut" +run="$name" +seed="$seed" $options > "$log" 2>&1
  local status=$?
  local end=$(date +%s.%N)
  local verdict=passed
  if [ $status -ne 0 ] || ! grep -q "^tb: run $name passed" "$log"; then verdict=failed; fi
  printf '%-18s %-6s seed %-4s %6.1f s wall  %s\n' "$name" "$verdict" "$seed" \
    "$(awk -v a="$start" -v b="$end" 'BEGIN { print b - a }')" "$(grep -m1 '^tb: simulated' "$log" | cut -c5-)"
}
export -f run_one
export build

results=$(printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {})
echo "$results" | sort

total=${#selected[@]}
passed=$(echo "$results" | grep -c ' passed ' || true)
failed=$((total - passed))

# Known misses are listed for the reader; they still fail the run
if [ -s "$tb_dir/known_misses.txt" ]; then
  echo "known misses:"
  sed 's/^/  /' "$tb_dir/known_misses.txt"
fi
for entry in "${selected[@]}"; do
  read -r name _ <<< "$entry"
  if echo "$results" | grep -q "^$name  *failed"; then
    echo "--- $name ($build/$name.log)"
    grep -m 12 -E '^ERROR|^tb: ' "$build/$name.log"
  fi
done

echo "tb: $total runs, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
