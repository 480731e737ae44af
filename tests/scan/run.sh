#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/scan"

usage() {
  echo "usage: run.sh slice NETLIST [options]"
  echo "       run.sh top TOP_NETLIST SLICE_NETLIST [options]"
  echo "options: --break CHAIN (cut one chain in a copy of the first netlist), --four-state (Icarus)"
  exit 2
}

fail() {
  echo "$1"
  echo "SCAN FAIL $level"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - $1 ))
}

# ARGUMENTS
level=${1:-}
case "$level" in
  slice) design=sgw_slice; chains=8; netlist_count=1 ;;
  top) design=sgw_top; chains=16; netlist_count=2 ;;
  *) usage ;;
esac
shift
netlists=()
for ((index = 0; index < netlist_count; index++)); do
  [ $# -gt 0 ] || usage
  netlists+=("$(realpath -m "$1")")
  shift
done
break_chain=""
four_state=0
while [ $# -gt 0 ]; do
  case "$1" in
    --break) [ $# -ge 2 ] || usage; break_chain=$2; shift 2 ;;
    --four-state) four_state=1; shift ;;
    *) usage ;;
  esac
done
if [ -n "$break_chain" ] && ! [[ "$break_chain" =~ ^[0-9]+$ && "$break_chain" -lt "$chains" ]]; then
  echo "--break takes a chain number below $chains"
  exit 2
fi

work="$root/build/scan_sim/$level"
[ -z "$break_chain" ] || work="$work/break_chain$break_chain"
rm -rf "$work"
mkdir -p "$work"

# TOOLS AND MODELS
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "SCAN FAIL input: netlist $netlist is missing or empty"
done
[ -n "${FLOW_HOME:-}" ] || fail "SCAN FAIL input: FLOW_HOME is not set, so the kit models cannot be found"
kit_models=()
for group in AO OA SIMPLE INVBUF; do
  model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_201020.v"
  [ -s "$model" ] || fail "SCAN FAIL input: kit model $model is missing"
  kit_models+=("$model")
done
simulator=verilator
[ $four_state -eq 0 ] || simulator=iverilog
for tool in python3 "$simulator"; do
  command -v "$tool" > /dev/null || fail "SCAN FAIL input: $tool is not on PATH"
done

# CHAINS
start=$(date +%s)
trace_options=(--design "$design" --chains "$chains" --level "$level" --include "$work/scan_dut.svh"
  --report "$work/chains.txt" --models "$work/cells.v")
if [ -n "$break_chain" ]; then
  trace_options+=(--break-chain "$break_chain" --broken "$work/broken.v")
fi
python3 "$here/scan_chains.py" "${trace_options[@]}" "${netlists[@]}" > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
[ $status -eq 0 ] || fail "chain trace failed, see $work/trace.log"
echo "chain trace: $(elapsed "$start") s"

# The broken copy is traced on its own, and then simulated against the chain table of the
# intact netlist, so that both steps are seen to catch the cut.
simulated=("${netlists[@]}")
trace_status=0
if [ -n "$break_chain" ]; then
  simulated[0]="$work/broken.v"
  echo "chain trace of the broken copy:"
  python3 "$here/scan_chains.py" --design "$design" --chains "$chains" --level "$level" \
    "${simulated[@]}" > "$work/trace_broken.log" 2>&1
  trace_status=$?
  grep "SCAN FAIL" "$work/trace_broken.log"
  [ $trace_status -ne 0 ] || echo "the chain trace passes the broken copy"
fi

# SIMULATION NETLISTS
sources=()
for index in "${!simulated[@]}"; do
  copy="$work/netlist_$index.v"
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "${simulated[$index]}" > "$copy" \
    || fail "SCAN FAIL input: cannot map ${simulated[$index]} to the RVT models"
  sources+=("$copy")
done
sources+=("$work/cells.v" "${kit_models[@]}" "$root"/sim/*.v "$here/scan_tb.sv")

# BUILD AND RUN
start=$(date +%s)
runs=()
if [ $four_state -eq 0 ]; then
  timeout 1500 verilator --binary --timing --x-assign unique --x-initial unique -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module scan_tb -I"$work" \
    -Mdir "$work/obj" -o scan_sim "${sources[@]}" > "$work/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -m 10 "%Error" "$work/build.log"
    fail "SCAN FAIL build: Verilator stopped with status $status, see $work/build.log"
  fi
  echo "build: $(elapsed "$start") s"

  start=$(date +%s)
  timeout 900 "$work/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+1 \
    +dump="$work/run_1.txt" > "$work/run_1.log" 2>&1
  echo "run_1 exit $?" >> "$work/run_1.log"
  timeout 900 "$work/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+2 \
    +reference="$work/run_1.txt" > "$work/run_2.log" 2>&1
  echo "run_2 exit $?" >> "$work/run_2.log"
  runs=(run_1 run_2)
else
  iverilog -g2012 -DSCAN_FOUR_STATE -s scan_tb -I"$work" -o "$work/scan_sim.vvp" \
    "${sources[@]}" > "$work/build.log" 2>&1 \
    || { head -20 "$work/build.log"; fail "SCAN FAIL build: Icarus could not compile, see $work/build.log"; }
  echo "build: $(elapsed "$start") s"

  start=$(date +%s)
  timeout 3600 vvp -n "$work/scan_sim.vvp" > "$work/run_1.log" 2>&1
  echo "run_1 exit $?" >> "$work/run_1.log"
  runs=(run_1)
fi
echo "simulation: $(elapsed "$start") s"

# RESULT
passed=0
for run in "${runs[@]}"; do
  grep -E "^SCAN FAIL|^RUN (PASS|FAIL)" "$work/$run.log" | sed "s/^/$run: /"
  if grep -q "^RUN PASS" "$work/$run.log" && grep -q "^$run exit 0$" "$work/$run.log" \
      && ! grep -q "^SCAN FAIL" "$work/$run.log"; then
    passed=$((passed + 1))
  elif ! grep -q "^RUN " "$work/$run.log"; then
    tail -5 "$work/$run.log"
    echo "$run ended without a result, see $work/$run.log"
  fi
done
if [ $passed -ne ${#runs[@]} ] || [ $trace_status -ne 0 ]; then
  fail "$passed of ${#runs[@]} shift runs passed"
fi
summary=$(grep "^RUN PASS" "$work/${runs[-1]}.log" | tail -1)
[ ${#runs[@]} -eq 1 ] && count="1 run" || count="${#runs[@]} runs"
echo "SCAN PASS ${summary#RUN PASS }, $count"
