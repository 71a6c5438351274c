#!/bin/sh
# Builds and runs the ingress unit benches in Verilator 5.
# usage: tests/ingress/run.sh [seed ...]
# INGRESS_RTL takes the RTL from another folder, INGRESS_BUILD moves the build,
# INGRESS_BENCHES and INGRESS_CROSSINGS pick a subset.
set -u
cd "$(dirname "$0")/../.."
rtl=${INGRESS_RTL:-rtl}
out=${INGRESS_BUILD:-build/ingress}
benches=${INGRESS_BENCHES:-return host errored again}
crossings=${INGRESS_CROSSINGS:-ideal delayed}
mkdir -p "$out"
seeds=${*:-1}
common="$rtl/fold_pkg.sv $rtl/reset_sync.sv $rtl/clock_gate.sv macros/ICGx1_ASAP7_75t_R.sv $rtl/cdc_ram_128x64.sv
  macros/fakeregfile_128x64.sv"
status=0

for bench in $benches; do
  case $bench in
    return)  top=tb_return_ingress; units="$rtl/return_write.sv $rtl/return_dispatch.sv $rtl/return_ingress.sv" ;;
    host)    top=tb_host_ingress; units="$rtl/host_write.sv $rtl/host_parser.sv $rtl/host_ingress.sv" ;;
    errored) top=tb_errored_count; units="$rtl/return_write.sv $rtl/return_dispatch.sv $rtl/return_ingress.sv $rtl/egress.sv" ;;
    # the generation lives in the top itself, so this bench takes the whole block
    again)   top=tb_reset_again
             units=$(for name in clock_mux return_write return_dispatch return_ingress host_write host_parser \
                       host_ingress fold_scoreboard decode_lane lane_syndrome reorder_buffer egress sram_128x64 \
                       sram_256x128 fold_engine; do echo "$rtl/$name.sv"; done)
             units="$units macros/fakeram7_128x64.sv macros/fakeram_256x128.sv" ;;
    *)       echo "unknown bench $bench"; status=1; continue ;;
  esac
  for crossing in $crossings; do
    if [ "$crossing" = ideal ]; then
      sync=$rtl/sync_cell.sv
    else
      sync=tests/ingress/crossing/sync_cell.sv
    fi
    dir=$out/${bench}_$crossing
    if ! verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$dir" -o tb \
        $common $sync $units "tests/ingress/$top.sv" > "$dir.build.log" 2>&1; then
      echo "$bench $crossing: build failed, see $dir.build.log"
      status=1
      continue
    fi
    for seed in $seeds; do
      log=$dir.seed$seed.log
      timeout 300 "$dir/tb" "+verilator+seed+$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=1
      result=$(grep -E '^(PASS|FAIL)' "$log")
      echo "$bench $crossing seed $seed: ${result:-no result, see $log}"
      [ -n "$result" ] || status=1
    done
  done
done

exit $status
