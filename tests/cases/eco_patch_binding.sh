#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_patch_binding.sh  Register bank bindings that the patch derivation must refuse
# ----------------------------------------------------------------------
# Runs a copy of eco/scripts/derive_patch.py in which the bank's ring reset is
# bound to the reset synchronizer's output, which the frozen bank does not read
# since the ring handshake repair, and one in which the request is bound to
# the first stage of the request synchronizer. Each must stop with the binding
# check's message; the script as committed must pass on the same netlist.
# Usage: tests/cases/eco_patch_binding.sh FROZEN_NETLIST OUT_DIR
set -euo pipefail

netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/../.."
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "eco_patch_binding: FAIL, $*"
  exit 1
}

[ -s "$netlist" ] || fail "no frozen netlist $netlist"
[ -d "$library" ] || fail "no Liberty folder $library"
rm -rf "$out"
mkdir -p "$out"

python3 eco/scripts/derive_patch.py "$netlist" "$library" "$out/good" > "$out/good.log" 2>&1 \
  || { tail -5 "$out/good.log"; fail "the committed derivation fails on $netlist"; }

cases=0
for case in ring_reset request; do
  script=$out/derive_patch_$case.py
  case $case in
    ring_reset) from='("ring_reset", "u_ring_reset_core_data_sync.sync_out")'
                to='("ring_reset", "u_ring_reset_core_sync.reset")' ;;
    request)    from='("request", f"{bank}.u_request_sync.sync_out")'
                to='("request", f"{bank}.u_request_sync.stage")' ;;
  esac
  grep -qF "$from" eco/scripts/derive_patch.py || fail "binding $from not found in derive_patch.py"
  python3 - "$from" "$to" "$script" <<'PY'
import sys
source = open("eco/scripts/derive_patch.py").read()
open(sys.argv[3], "w").write(source.replace(sys.argv[1], sys.argv[2], 1))
PY
  if python3 "$script" "$netlist" "$library" "$out/$case" > "$out/$case.log" 2>&1; then
    fail "$case: a bad binding was taken"
  fi
  grep -q "does not read" "$out/$case.log" || { tail -5 "$out/$case.log"; fail "$case: stopped for another reason"; }
  echo "eco_patch_binding: $case refused: $(grep -o 'the frozen .*' "$out/$case.log" | head -1)"
  cases=$((cases + 1))
done
echo "eco_patch_binding: $cases of 2 bad bindings refused, the committed derivation passes"
