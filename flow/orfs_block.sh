#!/bin/bash
# Usage: flow/orfs_block.sh CONFIG BLOCK WORK_HOME TARGET...
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 CONFIG BLOCK WORK_HOME TARGET... (environment: FLOW_HOME, CORES and what CONFIG reads)" >&2
  exit 2
fi
config=$(realpath -e "$1")
block=$2
work_home=$(realpath -m "$3")
shift 3

: "${FLOW_HOME:?FLOW_HOME is not set}"
export TMPDIR=/tmp

mkdir -p "$work_home"
# Wall time of each target
times=$work_home/stage_times.tsv

for target in "$@"; do
  start=$(date +%s)
  echo "orfs_block.sh: $block $target started $(date -u +%FT%TZ)"
  status=0
  make -f "$FLOW_HOME/Makefile" -C "$FLOW_HOME" \
    DESIGN_CONFIG="$config" BLOCK="$block" WORK_HOME="$work_home" FLOW_VARIANT=base \
    NUM_CORES="${CORES:-$(nproc)}" "$target" || status=$?
  printf '%s\t%s\t%d\t%d\n' "$block" "$target" "$(( $(date +%s) - start ))" "$status" >> "$times"
  if [ "$status" -ne 0 ]; then
    echo "orfs_block.sh: $block $target failed with status $status" >&2
    exit "$status"
  fi
done
