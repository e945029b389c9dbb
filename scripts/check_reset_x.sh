#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_reset_x.sh  Four-state reset check of the slice in Icarus
# ----------------------------------------------------------------------
# Usage: scripts/check_reset_x.sh [RTL_DIR]   (default rtl)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=build/xcheck
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "check_reset_x: FAIL, iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "check_reset_x: FAIL, vvp not found"; exit 1; }

# Clock-gate cell from the kit's model, renamed to the LVT cell and without its timing checks
kit_seq=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_seq" ] || { echo "check_reset_x: FAIL, $kit_seq not found"; exit 1; }
awk '/^primitive altos_latch /{n++} n==1 && /^primitive altos_latch /,/^endprimitive/' "$kit_seq" > "$out/icg_cell.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_seq" \
  | sed '/specify/,/endspecify/d; s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
  | sed 's/^\twire delayed_ENA, delayed_SE, delayed_CLK;/\twire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/' \
  >> "$out/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_L" "$out/icg_cell.v" || { echo "check_reset_x: FAIL, no clock-gate model"; exit 1; }
grep -q "delayed_CLK = CLK" "$out/icg_cell.v" || { echo "check_reset_x: FAIL, clock-gate model not patched"; exit 1; }

rm -f "$out/xcheck.vvp" "$out/xcheck.log"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s ecs_reset_x_tb "$rtl_dir"/*.sv sim/fakeregfile_128x64.v \
     "$out/icg_cell.v" tb/ecs_reset_x_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "warning" "$out/compile.log" | head -20
  echo "check_reset_x: FAIL, compilation failed (see $out/compile.log)"
  exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep -v "^VCD\|^\$finish" "$out/xcheck.log" | tail -15

if grep -q "^XCHECK FAIL" "$out/xcheck.log"; then
  echo "check_reset_x: FAIL"
  exit 1
fi
if ! grep -q "^XCHECK PASS$" "$out/xcheck.log"; then
  echo "check_reset_x: FAIL, the simulation printed no verdict"
  exit 1
fi
echo "check_reset_x: PASS"
