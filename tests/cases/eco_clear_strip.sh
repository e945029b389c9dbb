#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_clear_strip.sh  Inputs that the ECO's obstruction clearance stage must refuse
# ----------------------------------------------------------------------
# Usage: tests/cases/eco_clear_strip.sh ROUTED_ODB DRC_REPORT OUT_DIR
#
# ROUTED_ODB is the database before eco/scripts/eco_clear.tcl and DRC_REPORT
# the route's violation report that it reads, with one M6-blocking case in it
# (a net's VIA56 within M5's wide spacing of the monitor halo's obstruction).
# In dry mode (ECO_CLEAR_DRY=1, no reroute) the stage must
#   1. pass on the inputs as they are and name one temporary strip;
#   2. fail on a copy of the database with a wire of another net on the
#      blocked track, naming that net;
#   3. fail on a copy of the report with a line that it cannot read.
set -euo pipefail

odb=$(realpath -m "$1")
report=$(realpath -m "$2")
out=$(realpath -m "$3")
cd "$(dirname "$0")/../.."

fail() {
  echo "eco_clear_strip: FAIL, $*"
  exit 1
}

for file in "$odb" "$report"; do [ -s "$file" ] || fail "no input $file"; done
command -v openroad >/dev/null || fail "openroad not found"
rm -rf "$out"
mkdir -p "$out"

# $1 case name, with its database at $out/$1/case.odb, $2 report; the stage's
# log goes to $out/$1.out
run_dry() {
  mkdir -p "$out/$1/reports"
  cp "$2" "$out/$1/reports/case_drc.rpt"
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_BUILD=$out/$1 ECS_ROOT=$PWD ECO_CLEAR_DRY=1 \
    ECO_CLEAR_IN=case ECO_CLEAR_OUT=case_out ECO_CLEAR_DRC_IN=case_drc.rpt ECO_CLEAR_NAME=case_clear \
    timeout 900 openroad -no_init -no_splash -exit -threads 2 eco/scripts/eco_clear.tcl > "$out/$1.out" 2>&1
}

# 1. The inputs as they are
mkdir -p "$out/good"
ln -s "$odb" "$out/good/case.odb"
run_dry good "$report" || fail "the stage refused its own inputs (see $out/good.out)"
strips=$(grep -c '^temporary strip' "$out/good/reports/case_clear.txt" || true)
[ "$strips" -ge 1 ] || fail "no temporary strip named on the inputs (see $out/good/reports/case_clear.txt)"
read -r layer x1 y1 x2 y2 < <(awk '/^temporary strip/ { print $3, $4, $5, $6, $7; exit }' "$out/good/reports/case_clear.txt")
echo "eco_clear_strip: inputs pass, first strip $layer $x1 $y1 $x2 $y2 um"

# 2. A wire of another net along the middle of the first strip
mkdir -p "$out/wire"
read -r cx1 cx2 cy < <(awk -v a="$x1" -v b="$x2" -v c="$y1" -v d="$y2" \
  'BEGIN { m = (a + b) / 2; printf "%d %d %d\n", (m - 0.5) * 1000, (m + 0.5) * 1000, (c + d) / 2 * 1000 + 0.5 }')
CASE_ODB=$odb CASE_OUT=$out/wire/case.odb CASE_X1=$cx1 CASE_X2=$cx2 CASE_Y=$cy \
  timeout 900 openroad -no_init -no_splash -exit tests/cases/eco_clear_wire.tcl > "$out/wire_make.out" 2>&1 \
  || fail "could not write the database with the foreign wire (see $out/wire_make.out)"
if run_dry wire "$report"; then
  fail "the stage accepted a foreign wire on the blocked track"
fi
grep -q 'holds shapes of .*clear_case_net' "$out/wire.out" \
  || fail "the stage failed on the foreign wire without naming it (see $out/wire.out)"
echo "eco_clear_strip: a foreign wire on the blocked track is refused"

# 3. A line that the stage cannot read
mkdir -p "$out/unparsed"
ln -s "$odb" "$out/unparsed/case.odb"
{ cat "$report"; echo "violation count: 1"; } > "$out/unparsed_drc.rpt"
if run_dry unparsed "$out/unparsed_drc.rpt"; then
  fail "the stage accepted a report with a line it cannot read"
fi
grep -q 'unparsed line' "$out/unparsed.out" || fail "the stage failed on the report without naming the line (see $out/unparsed.out)"
echo "eco_clear_strip: a report line that the stage cannot read is refused"
echo "eco_clear_strip: PASS"
