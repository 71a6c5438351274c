#!/bin/sh
# usage: tests/mutants/run.sh [--selftest] [PLUSARGS ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROBE_BUILD:-$root/build/probes}
defines=
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  shift
  selftest=1
  build=$build/selftest
  defines=-DPROBE_SELFTEST
fi
cd "$root" || exit 1
mkdir -p "$build"

# sources and runs as the sign-off bench has them
python3 - "$build" <<'PY' || exit 1
import json, sys
design = json.load(open("design.json"))
models = ["macros/fakeram_256x128.sv", "macros/fakeram7_128x64.sv",
          "macros/fakeregfile_128x64.sv", "macros/ICGx1_ASAP7_75t_R.sv"]
files = design["files"] + models + design["bench"]["files"] + ["tests/mutants/probes.sv"]
with open(sys.argv[1] + "/files.f", "w") as f:
    f.write("\n".join(files) + "\n")
with open(sys.argv[1] + "/runs.txt", "w") as f:
    f.write("\n".join(design["bench"]["plusargs"]) + "\n")
PY

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $defines \
     --top-module fold_engine_tb --build-jobs "${PROBE_JOBS:-4}" --Mdir "$build/obj" -o bench \
     -f "$build/files.f" > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# every probe must get to fire, so errors do not stop the selftest run
if [ $selftest -eq 1 ]; then
  set -- "+test=workload +verilator+error+limit+100000"
fi
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build/runs.txt"
fi

status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +verilator.*//; s/ +/,/g')
  log=$build/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" $plusargs +period_ns=0.709 > "$log" 2>&1

  # the widened probes must each fire, and the run must then fail
  if [ $selftest -eq 1 ]; then
    for probe in "PROBE write link:" "PROBE dispatch:" "PROBE scoreboard: load done" \
                 "PROBE scoreboard: transfer" "PROBE scoreboard: accept"; do
      if ! grep -q "$probe" "$log"; then
        echo "FAIL selftest, '$probe' never fired, see $log"
        status=1
      fi
    done
    continue
  fi

  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error\|PROBE [a-z ]*:" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $log"
    status=1
  fi
  grep "^PROBE" "$log" | sort | uniq -c | sed 's/^/    /'
done < "$build/runs.txt"
[ $selftest -eq 1 ] && [ $status -eq 0 ] && echo "PASS selftest, every probe fired"
exit $status
