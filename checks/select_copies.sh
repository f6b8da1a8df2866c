#!/usr/bin/env bash
# Front slot select copies
set -euo pipefail

key=select_copies
checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
rtl=$root/rtl
work=${WORK_DIR:-$root/build/checks/$key}
result_dir=${RESULT_DIR:-$root/build/checks}
time_limit=${TIME_LIMIT:-600}
ports=4
self_test=0

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "usage: $0 [--rtl DIR] [--self-test]"; exit 2 ;;
  esac
done

# Write the verdict line
verdict() {
  mkdir -p "$result_dir"
  echo "RESULT $key $1 $2" | tee "$result_dir/$key.result"
}

# Give up without a verdict
cannot_judge() {
  echo "$key: cannot judge: $1"
  exit 2
}

# Run the check on a copy of the RTL and keep its log
run_on() {
  local name=$1 status=0
  echo "self-test: $name"
  WORK_DIR=$scratch/$name/work RESULT_DIR=$scratch/$name bash "$0" --rtl "$scratch/$name/rtl" \
    > "$scratch/$name/run.log" 2>&1 || status=$?
  sed "s/^/  /" "$scratch/$name/run.log"
  [ $status -eq 0 ] || { echo "self-test: the check could not judge $name"; exit 2; }
}

# Copy the RTL and replace one line in it
mutate() {
  local name=$1 file=$2 before=$3 after=$4
  mkdir -p "$scratch/$name/rtl"
  cp "$rtl"/*.sv "$scratch/$name/rtl/"
  [ "$(grep -cF "$before" "$scratch/$name/rtl/$file")" -eq 1 ] \
    || cannot_judge "self-test found no single line '$before' in $file"
  awk -v before="$before" -v after="$after" 'index($0, before) { sub(/[^ ].*/, after) } { print }' \
    "$rtl/$file" > "$scratch/$name/rtl/$file"
  echo "self-test: $name changes $file to '$after'"
  diff "$rtl/$file" "$scratch/$name/rtl/$file" | sed "s/^/  /" || true
}

if [ $self_test -eq 1 ]; then
  scratch=$(mktemp -d /tmp/$key.XXXXXX)
  trap 'rm -rf "$scratch"' EXIT
  start=$SECONDS
  missed=0

  # Run the unchanged RTL
  mkdir -p "$scratch/unchanged/rtl"
  cp "$rtl"/*.sv "$scratch/unchanged/rtl/"
  run_on unchanged
  grep -q "^RESULT $key PASS" "$scratch/unchanged/run.log" || { echo "self-test: the unchanged RTL did not pass"; missed=1; }

  # Flip one bit of one fan-out copy
  mutate fanout_flip pbm_fanout.sv "ready_entry[p][g] <= front_next[p][EB-1:0];" \
    "ready_entry[p][g] <= front_next[p][EB-1:0] ^ EB'(g == 5);"
  run_on fanout_flip
  if grep -q "^RESULT $key FAIL" "$scratch/fanout_flip/run.log" \
      && grep -q "^$key: u_fanout counterexample" "$scratch/fanout_flip/run.log" \
      && grep -q "^$key: u_match proved" "$scratch/fanout_flip/run.log"; then
    echo "self-test: the check failed on fanout_flip and named u_fanout, as it must"
  else
    echo "self-test: the check missed fanout_flip"
    missed=1
  fi

  # Hold one matcher copy during reset
  mutate match_hold pbm_matcher.sv "count_group[p] <= front_next[p][8:EB];" \
    "if (mrst_unit_n) count_group[p] <= front_next[p][8:EB];"
  run_on match_hold
  if grep -q "^RESULT $key FAIL" "$scratch/match_hold/run.log" \
      && grep -q "^$key: u_match counterexample" "$scratch/match_hold/run.log" \
      && grep -q "^$key: u_fanout proved" "$scratch/match_hold/run.log"; then
    echo "self-test: the check failed on match_hold and named u_match, as it must"
  else
    echo "self-test: the check missed match_hold"
    missed=1
  fi

  echo "self-test: finished in $((SECONDS - start)) s"
  exit $missed
fi

start=$SECONDS
rm -f "$result_dir/$key.result"
command -v yosys > /dev/null || cannot_judge "missing tool yosys"
command -v timeout > /dev/null || cannot_judge "missing tool timeout"
for file in saar_pbm.sv pbm_fanout.sv pbm_matcher.sv; do
  [ -s "$rtl/$file" ] || cannot_judge "missing $rtl/$file"
done
[ -s "$checks/${key}_cells.sv" ] || cannot_judge "missing $checks/${key}_cells.sv"
rm -rf "$work"
mkdir -p "$work" "$result_dir"
echo "$key: RTL $rtl"

# Read a local parameter from the RTL
parameter() {
  local value
  value=$(sed -n "s/^ *localparam int $2 = \([0-9][0-9]*\);.*/\1/p" "$rtl/$1")
  if [ "$(echo "$value" | wc -w)" -ne 1 ]; then
    echo "$key: cannot judge: no single localparam $2 in $1" >&2
    exit 2
  fi
  echo "$value"
}

clog2() {
  local bits=0
  while [ $((1 << bits)) -lt "$1" ]; do bits=$((bits + 1)); done
  echo $bits
}

# Derive the copy widths
slots=$(parameter pbm_fanout.sv SLOTS)
groups=$(parameter pbm_fanout.sv GROUPS)
match_slots=$(parameter pbm_matcher.sv SLOTS)
match_groups=$(parameter pbm_matcher.sv GROUPS)
[ "$match_slots" -eq "$slots" ] && [ "$match_groups" -eq "$groups" ] \
  || cannot_judge "SLOTS or GROUPS differs between pbm_fanout.sv and pbm_matcher.sv"
slot_bits=$(clog2 "$slots")
group_bits=$(clog2 "$groups")
entry_bits=$(clog2 $((slots / groups)))
[ $((entry_bits + group_bits)) -eq "$slot_bits" ] || cannot_judge "EB + GB is not the slot width $slot_bits"
expected=$((ports * groups * entry_bits + ports * group_bits))
echo "$key: SLOTS $slots, GROUPS $groups, so EB $entry_bits and GB $group_bits"
echo "$key: $ports ports x $groups groups x $entry_bits + $ports x $group_bits = $expected copy bits in each unit"

# Write one unit's selections and proof
# The proof runs on the input cone of the copies and of the front slot registers only. The
# cone stops at every other register and memory, whose outputs become free in each step,
# so a pass there holds for the whole design.
unit_script() {
  local unit=$1 entry=$2 group=$3 slot=$4 p g low slot_low proves=""
  for ((p = 0; p < ports; p++)); do
    slot_low=$((p * slot_bits))
    for ((g = 0; g < groups; g++)); do
      low=$(((p * groups + g) * entry_bits))
      proves+=" -prove $unit.$entry[$((low + entry_bits - 1)):$low] $slot[$((slot_low + entry_bits - 1)):$slot_low]"
    done
    low=$((p * group_bits))
    proves+=" -prove $unit.$group[$((low + group_bits - 1)):$low] $slot[$((slot_low + slot_bits - 1)):$((slot_low + entry_bits))]"
  done
  [ "$slot" = u_fanout.front_slot ] || proves+=" -prove $slot u_fanout.front_slot"
  cat << EOF

select -set copies w:$unit.$entry w:$unit.$group %u %ci1:+[Q] w:* %d
select -set front w:u_fanout.front_slot %ci1:+[Q] w:* %d
tee -q -o $work/$unit.copies stat -width @copies
tee -q -o $work/$unit.clocks select -list @copies @front %u %x:+[CLK] @copies @front %u %d
tee -q -o $work/$unit.falling select -list @copies @front %u r:CLK_POLARITY=0 %i
select -set cone @copies @front %u %ci1 %cie*
tee -q -o $work/$unit.cone stat @cone
tee -q -o $work/$unit.sat sat -tempinduct -seq 1 -maxsteps 4$proves @cone
EOF
}

{
  echo "read_slang --threads 2 --top saar_pbm $rtl/*.sv $checks/${key}_cells.sv"
  echo "prep -top saar_pbm"
  echo "flatten"
  unit_script u_fanout ready_entry ready_group u_fanout.front_slot
  unit_script u_match count_entry count_group u_match.front_slot
} > "$work/$key.ys"

# Elaborate and prove
echo "$key: u_fanout ready_entry and ready_group against u_fanout.front_slot"
echo "$key: u_match count_entry and count_group against u_match.front_slot, and that against u_fanout.front_slot"
echo "$key: elaborating saar_pbm and proving both units (limit $time_limit s)"
status=0
timeout "$time_limit" yosys -q -l "$work/yosys.log" "$work/$key.ys" > /dev/null 2>&1 || status=$?
[ $status -eq 124 ] && cannot_judge "yosys timed out after $time_limit s"
[ $status -eq 0 ] || cannot_judge "yosys exited with $status (see $work/yosys.log)"
echo "$key: yosys finished in $((SECONDS - start)) s"

# Judge each unit
failed=()
for unit in u_fanout u_match; do
  for suffix in copies clocks falling cone sat; do
    [ -f "$work/$unit.$suffix" ] || cannot_judge "yosys wrote no $work/$unit.$suffix"
  done
  bits=$(awk '$2 ~ /^\$[a-z]*(dff|latch)[a-z]*_[0-9]+$/ { n = split($2, part, "_"); total += $1 * part[n] }
              END { print total + 0 }' "$work/$unit.copies")
  others=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^\$/ && $2 !~ /^\$[a-z]*(dff|latch)[a-z]*_[0-9]+$/' "$work/$unit.copies")
  clocks=$(grep -c . "$work/$unit.clocks" || true)
  cone=$(awk '$2 == "cells" { print $1 }' "$work/$unit.cone")
  [ -n "$cone" ] || cannot_judge "no cell count in $work/$unit.cone"
  echo "$key: $unit has $bits copy register bits, cone of $cone cells"
  [ -z "$others" ] || cannot_judge "$unit copies driven by cells other than registers: $others"

  # Require one rising mclk edge for copies and front slot
  # sat advances every register in each step, whatever its clock, so the proof says nothing about
  # copies on another clock or edge.
  [ "$clocks" -eq 1 ] && grep -qx "saar_pbm/mclk" "$work/$unit.clocks" \
    || cannot_judge "$unit copies and front slot are not all clocked by mclk: $(tr '\n' ' ' < "$work/$unit.clocks")"
  [ ! -s "$work/$unit.falling" ] || cannot_judge "$unit has falling-edge copies: $(tr '\n' ' ' < "$work/$unit.falling")"

  grep -E "^\[(base case|induction step) [0-9]+\] Solving|^Base case for|^Induction step|model found for base case|^Reached maximum" \
    "$work/$unit.sat" | sed "s/^/$key: $unit sat: /" || true
  if grep -q "^Induction step proven: SUCCESS!" "$work/$unit.sat"; then
    outcome=proved
  elif grep -q "model found for base case: FAIL!" "$work/$unit.sat"; then
    outcome=counterexample
  elif grep -q "Reached maximum number of time steps -> proof failed" "$work/$unit.sat"; then
    cannot_judge "$unit induction did not close in 4 steps (see $work/$unit.sat)"
  else
    cannot_judge "no proof outcome in $work/$unit.sat"
  fi
  echo "$key: $unit $outcome"
  if [ $outcome = counterexample ]; then
    echo "$key: $unit copies differ from the front slot in the model in $work/$unit.sat"
    failed+=("$unit copies differ from the front slot in a SAT counterexample")
  fi
  if [ "$bits" -ne "$expected" ]; then
    failed+=("$unit has $bits copy bits, not $expected")
  fi
done

echo "$key: finished in $((SECONDS - start)) s"
if [ ${#failed[@]} -eq 0 ]; then
  verdict PASS "$((2 * expected)) copy bits ($expected in u_fanout, $expected in u_match, EB $entry_bits, GB $group_bits) proved equal to the front slot by induction after one mclk edge from any state"
else
  reasons=$(printf '%s, ' "${failed[@]}")
  verdict FAIL "${reasons%, }, $((2 * expected)) copy bits expected (EB $entry_bits, GB $group_bits)"
fi
exit 0
