#!/usr/bin/env bash
# ----------------------------------------------------------------------
# handshake_old_rtl.sh  Bad inputs that the handshake checks must fail
# ----------------------------------------------------------------------
# Usage: tests/cases/handshake_old_rtl.sh [COMMIT]
#
# The bad input is the RTL of COMMIT (default the last commit whose RTL has
# neither the data synchronizers of the reset copies nor the core side's
# wait for the ring node's copy of the core reset). On it the directed bench
# does not elaborate, because bank_split forces a flop of the ring reset's
# data synchronizer; built without bank_split, each of reset_pulse,
# reset_edges and ring_split must give HANDSHAKE FAIL, and the structural
# check must name flops of the ring node and of the register bank. A slice
# with one reset synchronizer renamed must leave the structural check
# undecided, which fails too.
set -euo pipefail

commit=${1:-7740ff3f136dffe8295c3676162c14f139e89e9a}
cd "$(dirname "$0")/../.."

cases=${HANDSHAKE_CASES_DIR:-build/handshake_cases}
fail() {
  echo "handshake_old_rtl: FAIL, $*"
  exit 1
}

command -v git >/dev/null || fail "git not found"
git cat-file -e "$commit^{commit}" 2>/dev/null || fail "no commit $commit in this repository"
rm -rf "$cases/old_rtl" "$cases/renamed_rtl"
mkdir -p "$cases/old_rtl" "$cases/renamed_rtl"

# The previous RTL, file by file
files=$(git ls-tree --name-only "$commit" rtl/)
[ -n "$files" ] || fail "no rtl/ in commit $commit"
for file in $files; do
  git show "$commit:$file" > "$cases/old_rtl/$(basename "$file")"
done
if grep -q "u_ring_reset_core_data_sync" "$cases/old_rtl/ecs_slice.sv"; then
  fail "the RTL of $commit already has the data synchronizers"
fi

# The current RTL with the ring side's synchronizer of core_rst_n renamed
cp rtl/*.sv "$cases/renamed_rtl/"
sed -i 's/\bu_core_reset_ring_sync\b/u_core_reset_ring_copy/' "$cases/renamed_rtl/ecs_slice.sv"
grep -q "u_core_reset_ring_copy" "$cases/renamed_rtl/ecs_slice.sv" || fail "no u_core_reset_ring_sync in rtl/ecs_slice.sv"

# Each case runs to a log and a status file, and is judged by the message it
# must fail with
run() {
  local name=$1 start=$SECONDS status=0
  shift
  "$@" > "$cases/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$cases/$name.status"
}

failures=0
judge() {
  local name=$1 pattern=$2 status took
  read -r status took < "$cases/$name.status"
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$cases/$name.log"; then
    printf "%-20s fails as it must  %4d s  %s\n" "$name" "$took" "$(grep -Em1 "$pattern" "$cases/$name.log")"
  else
    printf "%-20s NOT CAUGHT        %4d s  exit %d, no '%s' in %s\n" "$name" "$took" "$status" "$pattern" "$cases/$name.log"
    failures=$((failures + 1))
  fi
}

# The two syntheses side by side, then the simulations one after another
bench=scripts/check_handshake.sh
copies=scripts/check_reset_copies.sh
run copies_old_rtl env RESET_COPIES_DIR="$cases/copies_old_rtl" bash $copies "$cases/old_rtl" &
run copies_renamed env RESET_COPIES_DIR="$cases/copies_renamed" bash $copies "$cases/renamed_rtl" &
wait
run bench_old_rtl env HANDSHAKE_DIR="$cases/bench_old_rtl" bash $bench "$cases/old_rtl"
for test in reset_pulse reset_edges ring_split; do
  run "${test}_old_rtl" env HANDSHAKE_DIR="$cases/${test}_old_rtl" bash $bench "$cases/old_rtl" "$test"
done
run bench_time_out env HANDSHAKE_DIR="$cases/bench_time_out" HANDSHAKE_TIMEOUT=1 bash $bench rtl reset_pulse

judge copies_old_rtl      "FAIL u_ring_node\.state .* pin"
judge copies_old_rtl      "FAIL u_reg_bank\.armed .* pin"
judge copies_renamed      "FAIL, no u_core_reset_ring_sync\.reset in the netlist"
judge bench_old_rtl       "FAIL, compilation failed"
judge bench_old_rtl       "u_ring_reset_core_data_sync"
judge reset_pulse_old_rtl "^reset_pulse +FAIL .*HANDSHAKE FAIL reset_pulse: "
judge reset_edges_old_rtl "^reset_edges +FAIL .*HANDSHAKE FAIL reset_edges: "
judge ring_split_old_rtl  "^ring_split +FAIL .*HANDSHAKE FAIL ring_split: "
judge bench_time_out      "^reset_pulse +FAIL .*timed out after 1 s"

if [ $failures -ne 0 ]; then
  echo "handshake_old_rtl: FAIL, $failures cases not caught"
  exit 1
fi
echo "handshake_old_rtl: PASS, every case caught"
