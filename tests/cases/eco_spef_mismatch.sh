#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_spef_mismatch.sh  Extraction that the ECO patch stage must refuse
# ----------------------------------------------------------------------
# Usage: tests/cases/eco_spef_mismatch.sh START_ODB START_SPEF OUT_DIR
set -euo pipefail

start=$(realpath -m "$1")
spef=$(realpath -m "$2")
out=$(realpath -m "$3")
cd "$(dirname "$0")/../.."

fail() {
  echo "eco_spef_mismatch: FAIL, $*"
  exit 1
}

[ -s "$start" ] || fail "no start database $start"
[ -s "$spef" ] || fail "no SPEF $spef"
command -v openroad >/dev/null || fail "openroad not found"
mkdir -p "$out"

# The start's own extraction with its first net left out
awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' "$spef" > "$out/short.spef"
[ "$(grep -c '^\*D_NET' "$out/short.spef")" -eq $(( $(grep -c '^\*D_NET' "$spef") - 1 )) ] \
  || fail "could not drop one net from $spef"

status=0
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_BUILD=$out ECS_ROOT=$PWD ECO_START=$start \
  ECO_SPEF=$out/short.spef ECO_PLAN=/dev/null \
  timeout 900 openroad -no_init -no_splash -exit -threads 2 -log "$out/eco_patch.log" eco/scripts/eco_patch.tcl \
  > "$out/eco_patch.out" 2>&1 || status=$?
rm -f "$out/short.spef"

[ $status -ne 0 ] || fail "the patch stage accepted an extraction one net short"
grep -q "holds [0-9]* nets, the start database [0-9]* routed nets" "$out/eco_patch.out" \
  || fail "the patch stage stopped for another reason (see $out/eco_patch.out)"
echo "eco_spef_mismatch: PASS, the patch stage refused an extraction one net short"
