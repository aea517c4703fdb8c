#!/usr/bin/env bash
set -u

only=${1:-}

tb_dir=$(cd "$(dirname "$0")" && pwd)
case_dir=$(dirname "$tb_dir")
repo=$(cd "$case_dir/../../.." && pwd)
# HDRPARSE_RTL and TB_BUILD point the run at another copy of the RTL, for planted faults
rtl_dir=${HDRPARSE_RTL:-$case_dir/rtl}
build=${TB_BUILD:-$repo/build/tb-hdrparse}
jobs=${TB_JOBS:-3}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# RUNS
# name, seed, then the metadata clock mode, line and register bus periods in ps, and rounds
runs=(
  "traffic_full       301 +mode=full_rate +periods=1000,2300 +rounds=6"
  "traffic_half       302 +mode=half_rate +periods=1000,730  +rounds=6"
  "reset_line_full    401 +mode=full_rate +periods=1000,1370 +rounds=24"
  "reset_line_half    402 +mode=half_rate +periods=1000,2900 +rounds=24"
  "reset_meta_full    411 +mode=full_rate +periods=1000,2300 +rounds=24"
  "reset_meta_half    412 +mode=half_rate +periods=1000,610  +rounds=24"
  "reset_csr_full     421 +mode=full_rate +periods=1000,870  +rounds=32"
  "reset_csr_half     422 +mode=half_rate +periods=1000,3100 +rounds=32"
)
length="+packets=5000"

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
# The sequential cell models are shared with the packet buffer, because the kit's do not run in Verilator
mkdir -p "$build"
sources=$build/sources.f
: > "$sources"
for cell_file in INVBUF SIMPLE AO OA; do
  ls "$cells"/asap7sc7p5t_${cell_file}_RVT_TT_*.v >> "$sources"
done
ls "$case_dir"/sim/*.v >> "$sources"
echo "$repo/tests/cases/pktbuf/sim/asap7_seq.v" >> "$sources"

# C++ at -O2 and no -march, so every machine builds the same code
verilator --cc --exe --build -j "$jobs" \
  --prefix Vdut --top-module hdrparse_top -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -F "$rtl_dir/files.f" -f "$sources" \
  -CFLAGS "-I$tb_dir" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  "$tb_dir/tb.cpp" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vdut" ]; then
  grep -E '%Error|error:' "$build/build.log" | head -20
  echo "tb: build failed, log in $build/build.log"
  echo "tb: ${#selected[@]} runs, 0 passed, ${#selected[@]} failed"
  exit 1
fi

# RUN
run_one() {
  read -r name seed options <<< "$1"
  local log=$build/$name.log
  local start=$(date +%s.%N)
  # a run that hangs fails
  timeout 600 "$build/obj/Vdut" +run="$name" +seed="$seed" $options > "$log" 2>&1
  local status=$?
  local end=$(date +%s.%N)
  local verdict=passed
  if [ $status -ne 0 ] || ! grep -q "^tb: run $name passed" "$log"; then verdict=failed; fi
  printf '%-16s %-6s seed %-4s %6.1f s wall  %s\n' "$name" "$verdict" "$seed" \
    "$(awk -v a="$start" -v b="$end" 'BEGIN { print b - a }')" "$(grep -m1 '^tb: simulated' "$log" | cut -c5-)"
}
export -f run_one
export build

results=$(printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {})
echo "$results" | sort

total=${#selected[@]}
passed=$(echo "$results" | grep -c ' passed ' || true)
failed=$((total - passed))

for entry in "${selected[@]}"; do
  read -r name _ <<< "$entry"
  if echo "$results" | grep -q "^$name  *failed"; then
    echo "--- $name ($build/$name.log)"
    grep -m 12 -E '^ERROR|^tb: ' "$build/$name.log"
  fi
done

echo "tb: $total runs, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
