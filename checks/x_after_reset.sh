#!/usr/bin/env bash
# Control outputs known after reset
set -u -o pipefail

key=x_after_reset
checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
top_netlist=${TOP_NETLIST:-$root/build/saar_pbm/6_final.v}
port_netlist=${PORT_NETLIST:-$root/build/pbm_port/6_final.v}
work=${WORK_DIR:-$root/build/checks/$key}
result_dir=${RESULT_DIR:-$root/build/checks}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
run_ns=${RUN_NS:-300}
time_limit=${TIME_LIMIT:-3600}
self_test=0

while [ $# -gt 0 ]; do
  case $1 in
    --top) top_netlist=$2; shift 2 ;;
    --port) port_netlist=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "usage: $0 [--top NETLIST] [--port NETLIST] [--self-test]"; exit 2 ;;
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

# Break the ring output flop
if [ $self_test -eq 1 ]; then
  scratch=${SELF_TEST_DIR:-$root/build/layoutchk/x_after_reset_selftest}
  mkdir -p "$scratch"
  mutant=$scratch/saar_pbm_mutant.v
  echo "self-test: writing $mutant with u_ring.rring_out_valid holding its own output"
  awk '
    /^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ .*u_ring\.rring_out_valid/ { inside = 1 }
    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(rring_out_valid)"); inside = 0; changed++ }
    { print }
    END { if (changed != 1) exit 1 }
  ' "$top_netlist" > "$mutant" || cannot_judge "self-test found no u_ring.rring_out_valid flop in $top_netlist"
  WORK_DIR=$scratch/work RESULT_DIR=$scratch "$0" --top "$mutant" --port "$port_netlist" | tee "$scratch/run.log"
  if grep -q "^RESULT $key FAIL" "$scratch/run.log" && grep -q "^X on rring_out_valid" "$scratch/run.log"; then
    echo "self-test: the check failed on the mutant and named rring_out_valid, as it must"
    exit 0
  fi
  echo "self-test: the check missed the mutant"
  exit 1
fi

rm -f "$result_dir/$key.result"
echo "$key: top $top_netlist"
echo "$key: partition $port_netlist"
for file in "$top_netlist" "$port_netlist"; do
  [ -s "$file" ] || cannot_judge "missing netlist $file"
done
for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || cannot_judge "missing tool $tool"
done
mkdir -p "$work" "$result_dir"

# Derive combinational models from the Liberty views
echo "$key: writing combinational models from the TT Liberty views"
libraries=()
for vt in RVT LVT SLVT; do
  for kind in AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120; do
    library=$platform/lib/NLDM/asap7sc7p5t_$kind.lib
    [ -f "$library" ] || library=$library.gz
    [ -f "$library" ] || cannot_judge "missing Liberty view $library"
    zcat -f "$library" > "$work/$kind.lib" || cannot_judge "cannot read $library"
    libraries+=("$work/$kind.lib")
  done
done
yosys -q -l "$work/yosys.log" -p "read_liberty ${libraries[*]}; write_verilog -noattr $work/cells_logic.v" \
  || cannot_judge "yosys could not convert the Liberty views (see $work/yosys.log)"
rm -f "${libraries[@]}"

# Copy the sequential models to the other two flavors
for suffix in R L SL; do
  sed "s/_ASAP7_75t_R /_ASAP7_75t_$suffix /" "$checks/x_after_reset.cells.v" > "$work/cells_state_$suffix.v"
done

# Compile the bench
echo "$key: compiling"
start=$SECONDS
timeout "$time_limit" iverilog -g2012 -o "$work/sim.vvp" -s x_after_reset_tb \
  "$checks/x_after_reset_tb.sv" "$checks/x_after_reset.v" "$work"/cells_state_{R,L,SL}.v "$work/cells_logic.v" \
  "$port_netlist" "$top_netlist" > "$work/compile.log" 2>&1
status=$?
grep -v "warning: \|Warning: " "$work/compile.log" | head -20
[ $status -eq 124 ] && cannot_judge "compilation timed out after $time_limit s"
[ $status -eq 0 ] || cannot_judge "iverilog failed (see $work/compile.log)"
echo "$key: compiled in $((SECONDS - start)) s"

# Run the simulation
echo "$key: simulating ${run_ns} ns after the last reset release"
start=$SECONDS
timeout "$time_limit" vvp -n "$work/sim.vvp" +run_ns="$run_ns" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 124 ] && cannot_judge "simulation timed out after $time_limit s"
[ $status -eq 0 ] || cannot_judge "vvp exited with $status"
echo "$key: simulated in $((SECONDS - start)) s"

# Judge the outputs
summary=$(grep "^XCHECK " "$work/sim.log" | tail -1)
[ -n "$summary" ] || cannot_judge "no summary line in $work/sim.log"
read -r _ _ samples _ unknown _ signals _ total <<< "$summary"
case "$samples$unknown$signals$total" in
  *[!0-9]* | "") cannot_judge "unparsed summary: $summary" ;;
esac
[ "$samples" -gt 0 ] || cannot_judge "no control output was sampled"
if [ "$signals" -eq 0 ]; then
  verdict PASS "0 of $total control outputs unknown in $samples samples after reset (limit 0)"
else
  verdict FAIL "$signals of $total control outputs unknown, $unknown of $samples samples after reset (limit 0)"
fi
exit 0
