#!/bin/sh
# Runs the errored count and generation checks on bad copies of the RTL and
# passes only when each copy fails with its own check's message.
# usage: tests/ingress/selftest.sh [seed]
# INGRESS_RTL copies the RTL from another folder, INGRESS_BUILD moves the build.
set -u
cd "$(dirname "$0")/../.." || exit 1
source_rtl=${INGRESS_RTL:-rtl}
build=${INGRESS_BUILD:-build/ingress}/selftest
seed=${1:-1}
status=0

for fault in aborted_count late_reply settled_generation; do
  dir=$build/$fault
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_rtl" "$dir/rtl"

  case $fault in
    # the dispatcher counts an errored load that a chan_clk reset aborts in its
    # last rows, which the top-level testbench does not see
    aborted_count)
      bench=errored
      message='WINDOW'
      file=$dir/rtl/return_dispatch.sv
      sed -i "s/^\(          load_abort <= 1'b1;\)\$/\1\n          return_errored <= step == STEP_FINISH \&\& error_flag;/" "$file"
      changed=$(grep -c 'return_errored <= step == STEP_FINISH' "$file")
      expected=1
      ;;

    # the egress takes the errored event a cycle late
    late_reply)
      bench=errored
      message='REPLY wordline reply'
      file=$dir/rtl/egress.sv
      sed -i -e "s/^  logic        errored_event;\$/  logic        errored_event;\n  logic        errored_late;/" \
             -e "s/^      errored_event <= 1'b0;\$/      errored_event <= 1'b0;\n      errored_late <= 1'b0;/" \
             -e "s/^      errored_event <= return_errored;\$/      errored_late <= return_errored;\n      errored_event <= errored_late;/" \
             "$file"
      changed=$(grep -c 'errored_late' "$file")
      expected=4
      ;;

    # the generation ignores an assertion until both resets have been released
    # for 15 core cycles
    settled_generation)
      bench=again
      message='AGAIN [a-z_]* asserted again [0-9]* ps after its release, after the edge'
      file=$dir/rtl/fold_engine.sv
      sed -i -e "s/^  logic \[6:0\] generation;\$/  logic [6:0] generation;\n  logic [3:0] quiet_cycles;\n\n  always_ff @(posedge core_clock) begin\n    quiet_cycles <= core_reset_core || chan_reset_core ? 4'd0 : quiet_cycles + {3'd0, quiet_cycles != 4'd15};\n  end/" \
             -e "s/^  assign generation_advance = (\(.*\));\$/  assign generation_advance = quiet_cycles == 4'd15 \&\& ((\1));/" \
             "$file"
      changed=$(grep -c 'quiet_cycles' "$file")
      expected=3
      ;;
  esac

  echo "== $fault: $bench bench"
  if [ "$changed" -ne "$expected" ]; then
    echo "FAIL: the bad copy of $fault was not made ($changed of $expected lines), see $file"
    status=1
    continue
  fi
  diff "$source_rtl" "$dir/rtl" | sed 's/^/  /'

  INGRESS_RTL=$dir/rtl INGRESS_BUILD=$dir INGRESS_BENCHES=$bench sh tests/ingress/run.sh "$seed" > "$dir/report.txt" 2>&1
  result=$?
  sed 's/^/  /' "$dir/report.txt"
  for crossing in ideal delayed; do
    log=$dir/${bench}_$crossing.seed$seed.log
    hits=$(grep -c "ERROR $message" "$log" 2>/dev/null)
    if [ "$result" -ne 0 ] && grep -q "^FAIL" "$log" && [ "${hits:-0}" -gt 0 ]; then
      echo "pass: $fault fails the $crossing build on its own check, $hits messages:"
      grep "ERROR $message" "$log" | sed 's/^[0-9]* ERROR //; s/[0-9][0-9]*/N/g' | sort | uniq -c | sed 's/^/  /'
      grep -m 1 "ERROR $message" "$log" | sed 's/^/  /'
    else
      echo "FAIL: $fault was not caught by its own check in the $crossing build, see $log"
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "PASS: each bad copy fails on its own check"
fi
exit $status
