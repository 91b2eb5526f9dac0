#!/usr/bin/env bash
# Four-state reset simulation in Icarus

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Build with the macro models and the kit's clock gate cell
echo "fourstate: compiling"
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv "$cells" $rtl tests/fourstate_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: FAIL (compile)"; exit 1; }

# Run, and pass only on the bench's own PASS line
echo "fourstate: running"
vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
grep '^fourstate:' "$out/run.log"
grep -q '^fourstate: PASS$' "$out/run.log"
