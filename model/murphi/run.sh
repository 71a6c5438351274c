#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
limit=${MURPHI_LIMIT:-300}

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found (Rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$out"

# name, model, deadlock mode, expected first error (pass for none), constants
runs=(
  "messages|messages|stuck|pass|"
  "messages_wide_window|messages|stuck|deadlock|LOAD_SLACK=1 RETURN_SLACK=1 CHECK_LANE_SHARE=false"
  "messages_wide_hold|messages|stuck|invariant \"lane share\" failed|LOAD_SLACK=1"
  "messages_wide_hold_progress|messages|stuck|pass|LOAD_SLACK=1 CHECK_LANE_SHARE=false"
  "messages_errored_counts|messages|stuck|deadlock|ERRORED_COUNTS=true"
  "scoreboard_cycle|scoreboard_cycle|stuttering|pass|"
  "scoreboard_cycle_seen_early|scoreboard_cycle|stuttering|two writers on one codeword in a cycle|SEEN_DELAY=0"
  "scoreboard_cycle_reset_wins|scoreboard_cycle|stuttering|invariant \"lanes agree with the table\" failed|SEEN_DELAY=0 RESET_WINS=true"
  "scoreboard_cycle_no_stall|scoreboard_cycle|stuttering|two transfers with one tag in the read path|STALL_ISSUE=false"
  "scoreboard_cycle_short_reset|scoreboard_cycle|stuttering|two writers on one codeword in a cycle|RESET_CYCLES=1 LONG_RESETS=false"
  "scoreboard_cycle_pointer|scoreboard_cycle|stuttering|deadlock|REQUEST_POINTER=true"
)

set_constants() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target"
  for pair in "$@"; do
    local name=${pair%%=*} value=${pair#*=}
    local count
    count=$(grep -c "^  $name: .*;\$" "$target" || true)
    if [ "$count" != 1 ]; then
      echo "run.sh: constant $name found $count times in $source" >&2
      return 1
    fi
    sed -i "s/^  $name: .*;\$/  $name: $value;/" "$target"
  done
}

first_error() {
  awk '/error trace for the error:/ { found = 1; next }
       found && NF { sub(/^[ \t]+/, ""); print; exit }' "$1"
}

selected=("$@")
failures=0
summary=$out/summary.txt
printf '%-30s %-52s %-8s %10s %8s\n' run expected result states seconds > "$summary"

for entry in "${runs[@]}"; do
  IFS='|' read -r name model mode expected constants <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    continue
  fi

  # generate, compile, check; a run that should fail takes one thread so its
  # trace repeats exactly
  threads=2
  [ "$expected" = pass ] || threads=1
  read -r -a pairs <<< "$constants"
  set_constants "$here/$model.m" "$out/$name.m" "${pairs[@]}"
  rumur --threads $threads --colour off --deadlock-detection $mode \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s.%N)
  status=0
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  states=$(sed -n 's/^[ \t]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$out/$name.log" | tail -n 1)

  if [ $status = 124 ]; then
    result="time-out"
  elif grep -q "No error found." "$out/$name.log" && [ $status = 0 ]; then
    result="pass"
  elif grep -q "error(s) found." "$out/$name.log" && [ $status != 0 ]; then
    result=$(first_error "$out/$name.log")
    [ -n "$result" ] || result="unparsed"
  else
    result="unparsed"
  fi

  if [ "$result" = "$expected" ]; then
    verdict=ok
  else
    verdict=MISS
    failures=$((failures + 1))
    echo "run.sh: $name expected '$expected', got '$result' (exit $status), see $out/$name.log" >&2
  fi
  printf '%-30s %-52s %-8s %10s %8s\n' "$name" "$expected" "$verdict" "${states:--}" "$seconds" >> "$summary"
done

cat "$summary"
if [ $failures != 0 ]; then
  echo "run.sh: $failures run(s) did not end as expected" >&2
  exit 1
fi
