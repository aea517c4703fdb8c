#!/bin/bash
# Usage: flow/orfs.sh BLOCK WORK_HOME TARGET...
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 BLOCK WORK_HOME TARGET... (environment: INGRESS_PERIOD_PS, SIGNOFF_SDC_TCL, CORES, PKTBUF_RTL)" >&2
  exit 2
fi
block=$1
work_home=$(realpath -m "$2")
shift 2

root=$(cd "$(dirname "$0")/.." && pwd)
config=$root/tests/cases/pktbuf/flow/config.mk
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${INGRESS_PERIOD_PS:?INGRESS_PERIOD_PS is not set}"
: "${SIGNOFF_SDC_TCL:?SIGNOFF_SDC_TCL is not set (the Makefile takes it from the installed signoff)}"
export TMPDIR=/tmp

mkdir -p "$work_home"
# Wall time of each target
times=$work_home/stage_times.tsv

for target in "$@"; do
  start=$(date +%s)
  echo "orfs.sh: $block $target started $(date -u +%FT%TZ)"
  status=0
  make -f "$FLOW_HOME/Makefile" -C "$FLOW_HOME" \
    DESIGN_CONFIG="$config" BLOCK="$block" WORK_HOME="$work_home" FLOW_VARIANT=base \
    NUM_CORES="${CORES:-$(nproc)}" "$target" || status=$?
  printf '%s\t%s\t%d\t%d\n' "$block" "$target" "$(( $(date +%s) - start ))" "$status" >> "$times"
  if [ "$status" -ne 0 ]; then
    echo "orfs.sh: $block $target failed with status $status" >&2
    exit "$status"
  fi
done
