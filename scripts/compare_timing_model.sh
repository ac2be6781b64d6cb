#!/usr/bin/env bash
# Usage: compare_timing_model.sh RUN_DIR KIT_DIR OUT_DIR
set -eu
cd "$(dirname "$0")/.."
run_dir=$1
kit_dir=$2
out_dir=$3
mkdir -p $out_dir

for corner in slow typ fast; do
  for side in block model; do
    tool="openroad -no_init -exit"
    if [ $side = model ]; then
      tool="sta -no_init -exit"
    fi
    env KIT_DIR=$kit_dir RUN_DIR=$run_dir COMPARE_CORNER=$corner COMPARE_SIDE=$side COMPARE_DIR=$out_dir \
      $tool scripts/compare_timing_model.tcl > $out_dir/$side.$corner.log 2>&1 \
      || { tail -20 $out_dir/$side.$corner.log; exit 1; }
  done
done

# TABLE
printf "%-6s %-14s %-20s %-8s %8s %8s %8s\n" corner arc port clock block model difference
for corner in slow typ fast; do
  paste -d ' ' $out_dir/block.$corner.txt $out_dir/model.$corner.txt | \
    awk -v corner=$corner '{ printf "%-6s %-14s %-20s %-8s %8.3f %8.3f %8.3f\n", corner, $1, $2, $3, $4, $8, $8 - $4 }'
done
