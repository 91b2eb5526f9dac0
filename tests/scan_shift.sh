#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

usage="usage: tests/scan_shift.sh hru_layer|hru [--layer-netlist FILE] [--top-netlist FILE.v|FILE.odb]
  [--layer-logs DIR] [--top-logs DIR] [--simulator icarus|verilator] [--timeout SECONDS] [--out DIR]"
level=${1:-}
[[ $level == hru_layer || $level == hru ]] || fail "$usage"
shift

layer_netlist=build/hru_layer/6_final.v
top_netlist=build/hru/6_final.v
layer_logs=build/hru_layer/logs
top_logs=build/hru/logs
simulator=icarus
time_limit=3600
out=build/scan/$level
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || fail "$1 needs a value"
  case $1 in
    --layer-netlist) layer_netlist=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --layer-logs) layer_logs=$2 ;;
    --top-logs) top_logs=$2 ;;
    --simulator) simulator=$2 ;;
    --timeout) time_limit=$2 ;;
    --out) out=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

# Check the tools
tools="python3 yosys timeout stdbuf"
case $simulator in
  icarus) tools="$tools iverilog vvp" ;;
  verilator) tools="$tools verilator make" ;;
  *) fail "unknown simulator $simulator" ;;
esac
[[ $level == hru && $top_netlist == *.odb ]] && tools="$tools openroad"
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

# Check the inputs
macros="tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv"
inputs="$layer_netlist $layer_logs/4_stitch.log $layer_logs/5_1_cts.log $layer_logs/3_scan.log $macros"
[[ $level == hru ]] && inputs="$inputs $top_netlist $top_logs/4_stitch.log $top_logs/4_place.log $top_logs/5_1_cts.log \
  $top_logs/3_scan.log"
for file in $inputs; do
  [[ -s $file ]] || fail "missing $file"
done
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=$(ls "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib* 2> /dev/null) \
  || fail "missing ASAP7 TT Liberty files in $nldm"
count=$(wc -w <<< "$libraries")
[[ $count -eq 15 ]] || fail "expected 15 ASAP7 TT Liberty files, found $count"

mkdir -p "$out"
rm -f "$out"/{hru.v,cells.v,clock_gate.v,scan_shift_config.svh,sim.vvp,obj/sim,trace.log,run.log}
echo "scan_shift: $level with $simulator in $out"

# Write the top netlist from its database
if [[ $level == hru && $top_netlist == *.odb ]]; then
  echo "scan_shift: writing the netlist of $top_netlist"
  SCAN_ODB=$top_netlist SCAN_NETLIST=$out/hru.v timeout "$time_limit" \
    openroad -exit -no_init -no_splash -threads 2 tests/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; fail "openroad could not write the netlist"; }
  top_netlist=$out/hru.v
fi

# Build functional cell models from the Liberty files
echo "scan_shift: building cell models from $count Liberty files"
script=""
for library in $libraries; do
  script="$script read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$out/models.log" -p "$script opt_clean; write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "yosys could not build the cell models"

# Expand the clock gate models
if [[ $simulator == icarus ]]; then
  iverilog -E -o "$out/clock_gate.v" tests/scan_clock_gate.v || fail "cannot expand the clock gate models"
else
  verilator -E -P tests/scan_clock_gate.v > "$out/clock_gate.v" || fail "cannot expand the clock gate models"
fi

# Trace the chains and write the testbench settings
netlists=$layer_netlist
# The chains are stitched again down the clock tree, so their lengths come from the tree's log, and the
# boundary registers copied at the top's placement add to the swapped scan flops.
trace_logs="--layer-stitch-log $layer_logs/4_stitch.log --layer-restitch-log $layer_logs/5_1_cts.log"
trace_logs="$trace_logs --layer-scan-log $layer_logs/3_scan.log"
if [[ $level == hru ]]; then
  netlists="$top_netlist $layer_netlist"
  trace_logs="$trace_logs --top-stitch-log $top_logs/4_stitch.log --top-restitch-log $top_logs/5_1_cts.log"
  trace_logs="$trace_logs --top-place-log $top_logs/4_place.log --top-scan-log $top_logs/3_scan.log"
fi
echo "scan_shift: tracing the chains"
trace=0
python3 -u tests/scan_chains.py --top "$level" $(printf -- '--netlist %s ' $netlists) \
  --models "$out/cells.v" --models "$out/clock_gate.v" $(printf -- '--models %s ' $macros) $trace_logs \
  --config "$out/scan_shift_config.svh" 2>&1 | tee "$out/trace.log" || trace=$?
[[ -s $out/scan_shift_config.svh ]] || fail "no testbench settings"

# Compile
sources="$out/cells.v $out/clock_gate.v $macros $netlists tests/scan_shift_tb.sv"
echo "scan_shift: compiling"
if [[ $simulator == icarus ]]; then
  timeout "$time_limit" iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/sim.vvp" $sources \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }
  run="vvp -n $out/sim.vvp"
else
  timeout "$time_limit" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -I"$out" --Mdir "$out/obj" -o sim $sources \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }
  run="$out/obj/sim"
fi

# Shift, then pass only on the testbench's own PASS line
echo "scan_shift: simulating"
status=0
timeout "$time_limit" stdbuf -oL $run 2>&1 | tee "$out/run.log" || status=$?
[[ $status -eq 124 ]] && fail "time-out after $time_limit s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
grep -q '^scan_shift: PASS$' "$out/run.log" || fail "chains do not shift as traced"
[[ $trace -eq 0 ]] || fail "chain tracing"
echo "scan_shift: PASS ($level)"
