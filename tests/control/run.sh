#!/bin/sh
# usage: tests/control/run.sh [tb_scoreboard tb_reorder tb_egress tb_control tb_dispatch]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CONTROL_BUILD:-$root/build/control}
threads=${CONTROL_THREADS:-3}
benches=${*:-"tb_scoreboard tb_reorder tb_egress tb_control"}

gates="rtl/clock_gate.sv macros/ICGx1_ASAP7_75t_R.sv"

sources() {
  case $1 in
    tb_scoreboard) echo rtl/fold_scoreboard.sv rtl/sram_128x64.sv macros/fakeram7_128x64.sv $gates ;;
    tb_reorder)    echo rtl/reorder_buffer.sv rtl/sram_256x128.sv macros/fakeram_256x128.sv $gates ;;
    tb_egress)     echo rtl/egress.sv $gates ;;
    tb_dispatch)   echo rtl/return_dispatch.sv $gates ;;
    tb_control)    echo rtl/fold_scoreboard.sv rtl/reorder_buffer.sv rtl/egress.sv \
                        rtl/sram_128x64.sv rtl/sram_256x128.sv \
                        macros/fakeram7_128x64.sv macros/fakeram_256x128.sv $gates ;;
    *) echo "unknown bench $1" >&2; return 1 ;;
  esac
}

status=0
cd "$root" || exit 1
for bench in $benches; do
  files=$(sources "$bench") || { status=1; continue; }
  rtl_dir=${CONTROL_RTL:-rtl}
  files=$(echo "$files" | sed "s|rtl/|$rtl_dir/|g")
  log=$build/$bench.log
  mkdir -p "$build"
  if ! verilator --binary --timing --assert -Wno-fatal --build-jobs "$threads" \
       -I"$rtl_dir" --top-module "$bench" -Mdir "$build/$bench" \
       "$rtl_dir/fold_pkg.sv" $files "tests/control/$bench.sv" > "$log.build" 2>&1; then
    echo "FAIL $bench: build, see $log.build"
    status=1
    continue
  fi
  if timeout 120 "$build/$bench/V$bench" > "$log" 2>&1 && grep -q "^PASS $bench" "$log"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench, see $log"
    grep -m 5 "FAIL\|Error" "$log"
    status=1
  fi
done
exit $status
