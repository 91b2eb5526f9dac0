#!/usr/bin/env bash
# Grade lockstep against the hit cap

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/lockstep
cap_tree=build/eco/src
grade_tree=build/grade/src
grade_design=build/grade/design.json
wrapper=tests/lockstep_top.sv

die() {
  echo "lockstep: FAIL ($*)"
  exit 1
}

# Check the tools and inputs
for tool in verilator jq make prlimit timeout cmp sed; do
  command -v "$tool" > /dev/null || die "$tool is not installed"
done
for file in "$cap_tree/design.json" "$grade_design" "$grade_tree/design.json" "$wrapper" tests/scan_clock_gate.v; do
  [ -f "$file" ] || die "$file is missing, run make eco-source grade-source first"
done

# Read the RTL lists, relative to each tree
cap_rtl=$(jq -r '.files[]' "$cap_tree/design.json" | sed "s|^$cap_tree/||")
grade_rtl=$(jq -r '.files[]' "$grade_tree/design.json")
bench_files=$(jq -r '.bench.files[]' "$grade_design")
bench_top=$(jq -r '.bench.top' "$grade_design")
timescale=$(jq -r '.bench.timescale' "$grade_design")
bench_seconds=$(jq -r '.bench.seconds' "$grade_design")
mapfile -t run_args < <(jq -r '.bench.plusargs[]' "$grade_design")
[ ${#run_args[@]} -gt 0 ] || die "$grade_design lists no bench runs"
for file in $bench_files; do
  [ -f "$file" ] || die "bench file $file is missing"
done

# Refuse a bench or memory model that a grade patch has changed
for file in tb/hru_tb.sv model/hru_ref_pkg.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv; do
  cmp -s "$cap_tree/$file" "$grade_tree/$file" || die "$file differs between the hit cap and the grade, the bench is locked"
done

# Check that the wrapper has the ports of both builds
ports_of() {
  grep -E '^\s*(input|output)\s' "$1" | tr -s ' \t' ' ' | sed 's/ *$//'
}
for tree in "$cap_tree" "$grade_tree"; do
  if ! diff <(ports_of "$tree/rtl/hru.sv") <(ports_of "$wrapper") > /dev/null; then
    diff <(ports_of "$tree/rtl/hru.sv") <(ports_of "$wrapper") || true
    die "the ports of $wrapper differ from $tree/rtl/hru.sv"
  fi
done

# Copy each RTL set and the memory models with renamed modules
rm -rf "$out"
mkdir -p "$out"
copy_renamed() {
  local suffix=$1 files=$2
  local folder=$out/$suffix
  local rename=()
  mkdir -p "$folder"
  for module in $(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' $files); do
    rename+=(-e "s/\\b$module\\b/${module}_$suffix/g")
  done
  for file in $files; do
    sed "${rename[@]}" "$file" > "$folder/$(basename "$file")"
    echo "$folder/$(basename "$file")"
  done
}
models="tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv"
cap_files=$(copy_renamed cap "$(printf "$cap_tree/%s " $models $cap_rtl)")
grade_files=$(copy_renamed grade "$(printf "$grade_tree/%s " $models $grade_rtl)")
echo "lockstep: renamed copies written to $out/cap and $out/grade"

# Apply the check's own fault injection to the grade copy
# LOCKSTEP_FAULT=flip inverts trk_done's overflow bit on every completion beat, and LOCKSTEP_FAULT=delay holds
# road_ready back by one cycle. Either must make the check fail.
fault=${LOCKSTEP_FAULT:-}
case "$fault" in
  "") ;;
  flip)
    sed -i 's/done_road, done_overflow}/done_road, done_overflow ^ done_valid}/' "$out/grade/spine_merge.sv"
    grep -q 'done_overflow ^ done_valid' "$out/grade/spine_merge.sv" || die "fault injection found no trk_done to flip"
    ;;
  delay)
    sed -i 's/^\(\s*\)assign road_ready = road_ready_core && rst_n;/\1logic road_ready_late;\n\1always_ff @(posedge clk) road_ready_late <= road_ready_core \&\& rst_n;\n\1assign road_ready = road_ready_late;/' \
      "$out/grade/hru.sv"
    grep -q 'road_ready_late' "$out/grade/hru.sv" || die "fault injection found no road_ready to delay"
    ;;
  *)
    die "unknown LOCKSTEP_FAULT $fault, use flip or delay"
    ;;
esac
if [ -n "$fault" ]; then
  echo "lockstep: FAULT INJECTION ($fault) applied to $out/grade, this run is expected to fail"
fi

# Build the locked bench around the wrapper
# Every register starts at zero in both copies, as in the sign-off bench, so that the copies start alike. Both
# copies share the scan test's model of the kit's clock gate.
echo "lockstep: compiling with $(verilator --version)"
start=$SECONDS
if ! verilator --cc --main --exe --build -j 4 --timing --timescale "$timescale" \
    --top-module "$bench_top" -o bench --Mdir "$out/obj" \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tests/scan_clock_gate.v $cap_files $grade_files "$wrapper" $bench_files > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  die "the lockstep bench does not build, see $out/build.log"
fi
echo "lockstep: compiled in $((SECONDS - start)) s"

# Pick the runs
run_names=()
for args in "${run_args[@]}"; do
  run_names+=("$(sed -e 's/+test=//' -e 's/ +/_/g' -e 's/=//g' <<< "$args")")
done
wanted=${LOCKSTEP_RUNS:-${run_names[*]}}
[ -n "${wanted// /}" ] || die "LOCKSTEP_RUNS names no run"
for name in $wanted; do
  [[ " ${run_names[*]} " == *" $name "* ]] || die "unknown run $name, the runs are: ${run_names[*]}"
done

# Run one plusarg set and write its verdict
limit=${LOCKSTEP_TIMEOUT:-$((bench_seconds * 6))}
[[ "$limit" =~ ^[0-9]+$ ]] && [ "$limit" -gt 0 ] || die "LOCKSTEP_TIMEOUT must be a whole number of seconds"
run_one() {
  local name=$1 args=$2
  local log=$out/run.$name.log
  local verdict count code=0 begin=$SECONDS
  prlimit --core=0 --stack=1000000000 timeout "$limit" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+0 \
    $args > "$log" 2>&1 || code=$?
  count=$(grep -m 1 '^LOCKSTEP ' "$log" || true)
  if [ $code -eq 124 ]; then
    verdict="FAILED, no verdict after $limit s"
  elif grep -q 'lockstep: .* differs at' "$log"; then
    verdict="FAILED, $(grep -m 1 -o 'lockstep: .* differs at.*' "$log" | sed 's/^lockstep: //')"
  elif grep -q 'BENCH FAIL' "$log"; then
    verdict="FAILED, $(grep -m 1 -o 'BENCH FAIL.*' "$log")"
  elif grep -q '%Error\|%Fatal' "$log"; then
    verdict="FAILED, $(grep -m 1 -o '%\(Error\|Fatal\).*' "$log")"
  elif [ $code -ne 0 ]; then
    verdict="FAILED, the bench exited with $code"
  elif ! grep -q '^BENCH PASS' "$log"; then
    verdict="FAILED, the bench printed no verdict"
  elif [ -z "$count" ] || [[ "$count" == "LOCKSTEP clk 0 "* ]]; then
    verdict="FAILED, no cycles were compared"
  elif [[ "$count" == *identical ]]; then
    verdict="passed, identical over $(awk '{print $3 " clk and " $5 " pclk cycles"}' <<< "$count")"
  else
    verdict="FAILED, the wrapper printed no count"
  fi
  echo "$verdict" > "$out/run.$name.verdict"
  echo "lockstep: $name $verdict ($((SECONDS - begin)) s)"
}

# Run up to four plusarg sets side by side
echo "lockstep: running $(wc -w <<< "$wanted") runs, at most $limit s each, logs in $out"
for index in "${!run_args[@]}"; do
  name=${run_names[$index]}
  [[ " $wanted " == *" $name "* ]] || continue
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  echo "lockstep: starting $name (${run_args[$index]})"
  run_one "$name" "${run_args[$index]}" &
done
wait

# Count the verdicts
passed=0
failed=0
for name in $wanted; do
  if grep -q '^passed' "$out/run.$name.verdict" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "$out/run.$name.verdict" ] || echo "lockstep: $name FAILED, the run left no verdict"
  fi
done
[ -z "$fault" ] || echo "lockstep: FAULT INJECTION ($fault) was applied, so failures are expected"
echo "lockstep: $passed passed, $failed failed"
[ $failed -eq 0 ]
