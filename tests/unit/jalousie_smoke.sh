#!/usr/bin/env bash
# Builds the jalousie smoke testbench and runs it alone and on every model case, with and without stalls
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SMOKE_BUILD_DIR:-$root/build/unit-b/smoke}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}
passed=()
failed=()

mkdir -p "$out"
cd "$root" || exit 1
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

# Build
# The kit's models raise width and timing warnings of their own, so warnings are not fatal.
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module jalousie_smoke_tb -Mdir "$out/obj" \
    "${rtl[@]}" tests/unit/jalousie_smoke_tb.sv \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  echo "jalousie_smoke: FAIL, build error (see $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs
runs=("smoke +seed=$seed")
for folder in tests/cases/*/; do
  if [ ! -f "$folder/stimulus.hex" ]; then
    continue
  fi
  name=$(basename "$folder")
  runs+=("$name +case=$folder" "${name}_stalled +case=$folder +stall=40 +gap=20 +seed=$seed")
done

for entry in "${runs[@]}"; do
  read -r name args <<< "$entry"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vjalousie_smoke_tb" $args > "$out/$name.log" 2>&1
  status=$?
  summary=$(grep -E "^jalousie_smoke: (PASS|FAIL)" "$out/$name.log" | tail -n 1)
  echo "$name: ${summary:-no summary line} (exit $status)"
  if [ $status -eq 0 ] && [ "$summary" = "jalousie_smoke: PASS" ]; then
    passed+=("$name")
  else
    failed+=("$name")
  fi
done

echo "${#passed[@]} passed, ${#failed[@]} failed"
if [ ${#failed[@]} -ne 0 ]; then
  exit 1
fi
