#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_handshake.sh  Directed ring handshake tests of the slice in Icarus
# ----------------------------------------------------------------------
# Usage: scripts/check_handshake.sh [RTL_DIR [TEST ...]]   (default rtl, every test)
#
# Tests: reset_pulse reset_edges ring_split bank_split, each in a simulation
# of its own. bank_split forces a flop of the ring reset's data synchronizer,
# so a list without it builds the bench with NO_BANK_SPLIT, which elaborates
# on RTL that has no such synchronizer.
set -euo pipefail

rtl_dir=rtl
if [ $# -gt 0 ]; then
  rtl_dir=$(realpath -m "$1")
  shift
fi
cd "$(dirname "$0")/.."

tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(reset_pulse reset_edges ring_split bank_split)
out=${HANDSHAKE_DIR:-build/handshake}
time_limit=${HANDSHAKE_TIMEOUT:-300}
jobs=${HANDSHAKE_JOBS:-4}
export TMPDIR=/tmp

fail() {
  echo "check_handshake: FAIL, $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$rtl_dir/ecs_slice.sv" ] || fail "no $rtl_dir/ecs_slice.sv"
mkdir -p "$out"

# Clock-gate cell from the kit's model, renamed to the LVT cell and without its timing checks
kit_seq=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_seq" ] || fail "$kit_seq not found"
awk '/^primitive altos_latch /{n++} n==1 && /^primitive altos_latch /,/^endprimitive/' "$kit_seq" > "$out/icg_cell.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_seq" \
  | sed '/specify/,/endspecify/d; s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
  | sed 's/^\twire delayed_ENA, delayed_SE, delayed_CLK;/\twire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/' \
  >> "$out/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_L" "$out/icg_cell.v" || fail "no clock-gate model"
grep -q "delayed_CLK = CLK" "$out/icg_cell.v" || fail "clock-gate model not patched"

# Bench
defines=(-DNO_BANK_SPLIT)
for test in "${tests[@]}"; do
  [ "$test" = bank_split ] && defines=()
done
rm -f "$out/handshake.vvp"
if ! iverilog -g2012 "${defines[@]}" -o "$out/handshake.vvp" -s ecs_handshake_tb "$rtl_dir"/*.sv \
     sim/fakeregfile_128x64.v "$out/icg_cell.v" tb/ecs_handshake_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "warning" "$out/compile.log" | head -20
  fail "compilation failed (see $out/compile.log)"
fi

# Runs, at most $jobs at once
run() {
  local test=$1 start=$SECONDS status=0
  timeout "$time_limit" vvp -n "$out/handshake.vvp" +test="$test" > "$out/$test.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$out/$test.status"
}
rm -f "$out"/*.status
for test in "${tests[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run "$test" &
done
wait

# Verdicts
failed=0
for test in "${tests[@]}"; do
  read -r status took < "$out/$test.status"
  grep -h "^[a-z_]*: [0-9]* cases" "$out/$test.log" || true
  if [ "$status" -eq 124 ]; then
    printf "%-12s FAIL  %4d s  timed out after %d s\n" "$test" "$took" "$time_limit"
    failed=$((failed + 1))
  elif grep -q "^HANDSHAKE FAIL" "$out/$test.log"; then
    printf "%-12s FAIL  %4d s  %s\n" "$test" "$took" "$(grep -m1 "^HANDSHAKE FAIL" "$out/$test.log")"
    failed=$((failed + 1))
  elif [ "$(grep -c "^HANDSHAKE PASS $test$" "$out/$test.log")" -ne 1 ]; then
    printf "%-12s FAIL  %4d s  no verdict, exit %d (see %s)\n" "$test" "$took" "$status" "$out/$test.log"
    failed=$((failed + 1))
  else
    printf "%-12s pass  %4d s  %s\n" "$test" "$took" "HANDSHAKE PASS $test"
  fi
done

if [ $failed -ne 0 ]; then
  echo "check_handshake: FAIL, $failed of ${#tests[@]} tests (logs in $out)"
  exit 1
fi
echo "check_handshake: PASS, ${#tests[@]} tests"
