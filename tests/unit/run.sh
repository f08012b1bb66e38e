#!/usr/bin/env bash
# Builds and runs the unit testbenches with Verilator; arguments pick units by name
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit-a}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}
failed=()
passed=()

# Name, unit, then parameters of the testbench
cases=(
  "sorter_k40 jal_sorter -GDEPTH=40"
  "sorter_k57 jal_sorter -GDEPTH=57"
  "sorter_k64 jal_sorter -GDEPTH=64"
  "sorter_k96 jal_sorter -GDEPTH=96"
  "magnitude jal_magnitude"
  "gate jal_gate"
  "gain jal_gain"
  "scaler_d13 jal_scaler -GDELAY=13"
  "scaler_d1 jal_scaler -GDELAY=1"
  "scaler_d0 jal_scaler -GDELAY=0"
)

for entry in "${cases[@]}"; do
  read -r name unit params <<< "$entry"
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $unit " ]] && [[ ! " $* " =~ " $name " ]]; then
    continue
  fi
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # Build
  # The kit's cell models are only needed for the clock gate and raise width warnings, so warnings are not fatal.
  if ! verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${unit}_tb" $params -Mdir "$dir/obj" \
      "$root/rtl/jal_pkg.sv" "$root/rtl/jal_clock_gate.sv" "$root/rtl/$unit.sv" \
      "$root/tests/unit/${unit}_tb.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
      > "$dir/build.log" 2>&1; then
    echo "$name: FAIL, build error (see $dir/build.log)"
    failed+=("$name")
    continue
  fi

  # Run
  "$dir/obj/V${unit}_tb" "+seed=$seed" > "$dir/run.log" 2>&1
  status=$?
  summary=$(grep -E ": (PASS|FAIL)" "$dir/run.log" | tail -n 1)
  echo "$name: ${summary:-no summary line} (exit $status)"
  if [ $status -eq 0 ] && [[ $summary == *": PASS"* ]]; then
    passed+=("$name")
  else
    failed+=("$name")
  fi
done

echo "unit tests: ${#passed[@]} passed, ${#failed[@]} failed ${failed[*]:-}"
if [ ${#failed[@]} -ne 0 ] || [ ${#passed[@]} -eq 0 ]; then
  exit 1
fi
