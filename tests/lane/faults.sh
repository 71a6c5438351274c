#!/bin/sh
# usage: tests/lane/faults.sh
# runs the lane test on copies of the lane RTL with one fault each, and fails unless
# every fault is caught
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_FAULTS_BUILD:-$root/build/lane_faults}
cd "$root" || exit 1

status=0

# fault name, file, sed expression
fault() {
  name=$1
  file=$2
  expression=$3
  dir=$build/$name
  mkdir -p "$dir"
  cp rtl/lane_syndrome.sv rtl/decode_lane.sv "$dir/"
  sed -i "$expression" "$dir/$file"
  if cmp -s "rtl/$file" "$dir/$file"; then
    echo "$name: the fault did not apply"
    status=1
    return
  fi
  sed -e "s|^rtl/lane_syndrome.sv|$dir/lane_syndrome.sv|" -e "s|^rtl/decode_lane.sv|$dir/decode_lane.sv|" \
    tests/lane/files.f > "$dir/files.f"
  if ! verilator --binary --timing --assert -j 3 --top-module lane_tb --timescale 1ns/1ps \
      --Mdir "$dir/obj" -o lane_tb -f "$dir/files.f" > "$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log"
    status=1
    return
  fi
  timeout 600 "$dir/obj/lane_tb" > "$dir/run.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ]; then
    echo "$name: NOT CAUGHT"
    status=1
  elif [ "$code" -eq 124 ]; then
    echo "$name: timed out"
    status=1
  else
    echo "$name: caught, $(grep -m1 -E '^FAIL|Assertion failed' "$dir/run.log")"
  fi
}

# block 0 written back after a converged stop
fault write_back decode_lane.sv 's/write_valid <= phase == PHASE_RUN && !zero_stop;/write_valid <= phase == PHASE_RUN;/'

# a stop at the limit reports done in its own cycle, from flags of the pass before
fault limit_done decode_lane.sv 's/assign done_now = zero_stop || limit_check;/assign done_now = zero_stop || limit_stop;/'

# the flags read in any cycle of a pass
fault zero_anywhere decode_lane.sv 's/assign zero_stop = zero_check && zero;/assign zero_stop = phase == PHASE_RUN \&\& zero;/'

# one part of the zero check left out
fault part_first lane_syndrome.sv 's/assign zero = &zero_parts;/assign zero = \&zero_parts[15:1];/'
fault part_sixth lane_syndrome.sv 's/assign zero = &zero_parts;/assign zero = \&{zero_parts[15:6], zero_parts[4:0]};/'
fault part_last lane_syndrome.sv 's/assign zero = &zero_parts;/assign zero = \&zero_parts[14:0];/'
# the flag of syndrome bits 256 to 287 stuck at 1, sign-off's mutant 29
fault part_stuck lane_syndrome.sv 's/assign zero = &zero_parts;/assign zero = \&(zero_parts | 16'"'"'h0100);/'

exit $status
