#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_leaf_over.sh  Leaf clock slew that the ECO's leaf check must refuse
# ----------------------------------------------------------------------
# Usage: tests/cases/eco_leaf_over.sh MAPPED_ODB START_SPEF PLAN OUT_DIR
#
# The mapped database passes the check at its limit. With a limit 20 ps below
# the worst prediction of that passing run, every leaf at or above it is over,
# and the check must fail and name the leaf.
set -euo pipefail

mapped=$(realpath -m "$1")
spef=$(realpath -m "$2")
plan=$(realpath -m "$3")
out=$(realpath -m "$4")
cd "$(dirname "$0")/../.."

fail() {
  echo "eco_leaf_over: FAIL, $*"
  exit 1
}

for file in "$mapped" "$spef" "$plan"; do [ -s "$file" ] || fail "no input $file"; done
command -v openroad >/dev/null || fail "openroad not found"
mkdir -p "$out"

run_check() {
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_BUILD=$out ECS_ROOT=$PWD LEAF_MODE=check LEAF_ODB=$mapped \
    LEAF_SPEF=$spef ECO_PLAN=$plan LEAF_LIMIT=$1 LEAF_OUT=$out/leaves_$2.txt \
    timeout 900 openroad -no_init -no_splash -exit -threads 2 -log "$out/leaves_$2.log" eco/scripts/eco_leaves.tcl \
    > "$out/leaves_$2.out" 2>&1
}

# A limit far above any leaf: the check passes and gives the worst prediction
run_check 1000 high || fail "the check failed at a limit of 1000 ps (see $out/leaves_high.out)"
worst=$(awk '!/^#/ && $1 != "net" && NF >= 7 { print $7; exit }' "$out/leaves_high.txt")
[ -n "$worst" ] || fail "no prediction in $out/leaves_high.txt"
low=$(awk -v w="$worst" 'BEGIN { printf "%.2f", w - 20 }')

status=0
run_check "$low" low || status=$?
[ $status -ne 0 ] || fail "the check passed with a limit of $low ps under a prediction of $worst ps"
grep -q "leaf nets predicted over $low ps at TT" "$out/leaves_low.out" \
  || fail "the check stopped for another reason (see $out/leaves_low.out)"
grep -q ' OVER$' "$out/leaves_low.txt" || fail "no leaf marked OVER in $out/leaves_low.txt"
echo "eco_leaf_over: PASS, the leaf check refused a limit of $low ps under a prediction of $worst ps"
