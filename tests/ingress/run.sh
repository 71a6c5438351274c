#!/bin/sh
# Builds and runs the ingress unit benches in Verilator 5.
# usage: tests/ingress/run.sh [seed ...]
set -u
cd "$(dirname "$0")/../.."
out=build/ingress
mkdir -p "$out"
seeds=${*:-1}
common="rtl/fold_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv macros/ICGx1_ASAP7_75t_R.sv rtl/cdc_ram_128x64.sv
  macros/fakeregfile_128x64.sv"
status=0

for bench in return host; do
  if [ "$bench" = return ]; then
    units="rtl/return_write.sv rtl/return_dispatch.sv rtl/return_ingress.sv"
  else
    units="rtl/host_write.sv rtl/host_parser.sv rtl/host_ingress.sv"
  fi
  for crossing in ideal delayed; do
    if [ "$crossing" = ideal ]; then
      sync=rtl/sync_cell.sv
    else
      sync=tests/ingress/crossing/sync_cell.sv
    fi
    dir=$out/${bench}_$crossing
    if ! verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "tb_${bench}_ingress" -Mdir "$dir" -o tb \
        $common $sync $units "tests/ingress/tb_${bench}_ingress.sv" > "$dir.build.log" 2>&1; then
      echo "$bench $crossing: build failed, see $dir.build.log"
      status=1
      continue
    fi
    for seed in $seeds; do
      log=$dir.seed$seed.log
      "$dir/tb" "+verilator+seed+$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=1
      result=$(grep -E '^(PASS|FAIL)' "$log")
      echo "$bench $crossing seed $seed: ${result:-no result, see $log}"
      [ -n "$result" ] || status=1
    done
  done
done

exit $status
