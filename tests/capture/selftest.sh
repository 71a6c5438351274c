#!/bin/sh
# usage: tests/capture/selftest.sh
set -u
cd "$(dirname "$0")/../.." || exit 1

build=${CAPTURE_BUILD:-build/capture}/selftest
status=0

# the page macro runs in host, where the bench alone passes with the late capture
for fault in lane_bank page_macro host_buffer; do
  case $fault in
    lane_bank)   run=workload; count=4; named='g_lane\[[0-3]\]\.u_lane\.g_bank\[0\]\.u_bank\.u_macro' ;;
    page_macro)  run=host; count=1; named='u_scoreboard\.u_pages\.u_macro' ;;
    host_buffer) run=workload; count=2; named='u_host_ingress\.g_buffer\[[01]\]\.u_ram\.u_macro' ;;
  esac

  # late capture in a copy of the RTL
  dir=$build/$fault
  rm -rf "$dir/src" "$dir/$run.log"
  mkdir -p "$dir/src"
  cp -r rtl "$dir/src/"
  if ! patch -d "$dir/src" -p1 --quiet --no-backup-if-mismatch < "tests/capture/late_$fault.patch"; then
    echo "FAIL: tests/capture/late_$fault.patch does not apply"
    status=1
    continue
  fi

  CAPTURE_BUILD=$dir CAPTURE_SOURCE=$dir/src sh tests/capture/run.sh "$run" > "$dir/report.txt" 2>&1
  result=$?
  echo "== late capture in $fault, run $run (exit $result)"
  cat "$dir/report.txt"

  log=$dir/$run.log
  failed=$(grep -o 'CAPTURE FAIL [^:]*' "$log" 2>/dev/null | sort -u)
  expected=$(echo "$failed" | grep -c "$named")
  others=$(echo "$failed" | grep -v "$named" | grep -c .)
  if [ "$result" -ne 0 ] && [ "$expected" -ge 1 ] && [ "$others" -eq 0 ]; then
    echo "pass: the late capture in $fault fails, naming $expected of its $count macros and no other"
  else
    echo "FAIL: the late capture in $fault named $expected of its $count macros and $others others (exit $result)"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS: the capture check fails on each late capture, naming its macros"
fi
exit $status
