#!/bin/sh
# usage: tests/capture/run.sh [run ...], every run of the bench by default
set -u
cd "$(dirname "$0")/../.." || exit 1

build=${CAPTURE_BUILD:-build/capture}
source_root=${CAPTURE_SOURCE:-.}
macros=${CAPTURE_MACROS:-19}
jobs=${CAPTURE_JOBS:-4}
runs=${*:-$(python3 -c '
import json
print(" ".join(arg.replace("+test=", "").replace(" +", ",") for arg in json.load(open("design.json"))["bench"]["plusargs"]))
')}

# bench sources, the RTL taken from source_root
mkdir -p "$build"
python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(sys.argv[1] + "/" + name)
for name in design["bench"]["files"]:
    print(name)
' "$source_root" > "$build/files.f" || exit 1
ls macros/*.sv >> "$build/files.f"
echo tests/capture/capture_check.sv tests/capture/capture_bind.sv | tr ' ' '\n' >> "$build/files.f"

# The bench's evaluation is one C++ function of about 40 MB, which takes eight
# minutes to compile at -Os and under two at -O0, for runs six times slower.
echo "build: $build/obj/bench"
if ! verilator --binary --timing --assert -j "$jobs" --top-module fold_engine_tb --timescale 1ns/1ps \
     -Wno-fatal -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir "$build/obj" -o bench \
     -f "$build/files.f" > "$build/build.log" 2>&1; then
  echo "FAIL: the bench does not build, see $build/build.log"
  exit 1
fi

# Runs go side by side, one per job, a run named by its plusargs with commas
# between them (host,spacing). The simulator exits 0 after failed assertions
# below its error limit, so every verdict is read from the log.
rm -f "$build/counts.new"
for run in $runs; do
  rm -f "$build/$run.log" "$build/$run.exit"
done
printf '%s\n' $runs | xargs -P "$jobs" -I RUN sh -c \
  'timeout 900 "$1/obj/bench" $(echo "+test=$2" | sed "s/,/ +/g") +verilator+error+limit+1000 > "$1/$2.log" 2>&1; echo $? > "$1/$2.exit"' \
  run "$build" RUN

status=0
for run in $runs; do
  log=$build/$run.log
  if [ ! -s "$log" ]; then
    echo "FAIL: run $run did not start"
    status=1
    continue
  fi
  exit_code=$(cat "$build/$run.exit" 2>/dev/null || echo none)
  bench=$(grep -m 1 '^BENCH ' "$log")
  seconds=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log")
  summaries=$(grep -c '^CAPTURE ' "$log")
  printed=$(grep -c 'CAPTURE FAIL' "$log")
  failures=$(awk '/^CAPTURE / { count += $12 } END { print count + 0 }' "$log")

  if [ "$failures" -ne 0 ] || [ "$printed" -ne 0 ]; then
    echo "FAIL: run $run takes read data off the read contract (${bench:-no bench result}), see $log"
    grep 'CAPTURE FAIL' "$log" | sed 's/^.*CAPTURE FAIL/  CAPTURE FAIL/' | head -n 20
    status=1
  elif [ "$exit_code" != 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL: run $run did not finish (exit $exit_code), see $log"
    grep -m 5 'BENCH FAIL\|%Error' "$log"
    status=1
  elif [ "$summaries" -ne "$macros" ]; then
    echo "FAIL: run $run reports $summaries macros, $macros expected, see $log"
    status=1
  else
    echo "pass: run $run, ${seconds:-?} s"
  fi
  grep '^CAPTURE ' "$log" | sed "s/^/$run /" >> "$build/counts.new"
done
mv "$build/counts.new" "$build/counts.txt" 2>/dev/null || : > "$build/counts.txt"

# captures checked per macro and run
awk -v runs="$runs" -v macros="$macros" '
  BEGIN { run_count = split(runs, run_names, " ") }
  {
    if (!($3 in seen)) { seen[$3] = 1; order[++macro_count] = $3 }
    captures[$3, $1] = $7
    total[$3] += $7
  }
  END {
    printf "%-64s", "macro"
    for (r = 1; r <= run_count; r++) printf " %10s", run_names[r]
    printf " %10s\n", "total"
    for (m = 1; m <= macro_count; m++) {
      name = order[m]
      sub(/^fold_engine_tb\.dut\./, "", name)
      printf "%-64s", name
      for (r = 1; r <= run_count; r++) printf " %10s", ((order[m], run_names[r]) in captures) ? captures[order[m], run_names[r]] : "-"
      printf " %10d\n", total[order[m]]
      if (total[order[m]] == 0) { print "FAIL: no capture checked on " name; bad = 1 }
    }
    if (macro_count != macros) { print "FAIL: " (macro_count + 0) " macros checked, " macros " expected"; bad = 1 }
    exit bad
  }' "$build/counts.txt" || status=1

if [ "$status" -eq 0 ]; then
  echo "PASS: every capture of $macros macros on the cycle after its read"
fi
exit $status
