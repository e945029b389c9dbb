#!/usr/bin/env bash
# ----------------------------------------------------------------------
# patch_area.sh  Area of the logic patch under other mappings
# ----------------------------------------------------------------------
# Study, outside the build. Usage: eco/studies/patch_area.sh PATCH_SYNTH_YS OUT_DIR
#
# PATCH_SYNTH_YS is the patch's mapping script as the ECO's synthesis stage
# writes it (build/eco/flow/patch/patch_synth.ys, from eco/scripts/
# patch_synth.ys). Each variant changes one step of it, maps the patch in a
# yosys session of its own and prints the area that yosys's stat gives:
#   as_built     the script as it is: abc -D 1000
#   no_delay     abc without a delay target
#   delay_300    abc -D 300
#   area_script  abc with the script strash; dch -f; amap; topo; dnsize; upsize; dnsize
#   freduce      opt -full, freduce and opt_clean ahead of the mapping
#   share        opt -full, share -aggressive and opt -full ahead of the mapping
set -euo pipefail
base=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
cd "$(dirname "$0")/../.."
command -v yosys >/dev/null || { echo "patch_area: FAIL, yosys not found"; exit 1; }
grep -q '^abc -D 1000 ' "$base" || { echo "patch_area: FAIL, no 'abc -D 1000' line in $base"; exit 1; }
grep -q '^synth -top ecs_eco_patch -flatten -noabc$' "$base" || { echo "patch_area: FAIL, no synth line in $base"; exit 1; }

variant() {
  local name=$1; shift
  sed -E -e "s#^tee -o \S+ stat#tee -o $out/$name.stat stat#" -e "s#^write_verilog -noattr -noexpr \S+#write_verilog -noattr -noexpr $out/$name.v#" \
    "$@" "$base" > "$out/$name.ys"
  yosys -q -l "$out/$name.log" -s "$out/$name.ys" > /dev/null 2>&1 || { echo "patch_area: FAIL, $name (see $out/$name.log)"; exit 1; }
  area=$(sed -n "s/.*Chip area for module '\\\\ecs_eco_patch': //p" "$out/$name.stat")
  [ -n "$area" ] || { echo "patch_area: FAIL, no area in $out/$name.stat"; exit 1; }
  printf '%-12s %s um2\n' "$name" "$area"
}
variant as_built -e 's#^abc -D 1000 #abc -D 1000 #'
variant no_delay -e 's#^abc -D 1000 #abc #'
variant delay_300 -e 's#^abc -D 1000 #abc -D 300 #'
variant area_script -e 's#^abc -D 1000 #abc -script +strash;dch,-f;amap;topo;dnsize;upsize;dnsize #'
variant freduce -e 's#^synth -top ecs_eco_patch -flatten -noabc$#&\nopt -full\nfreduce\nopt_clean#'
variant share -e 's#^synth -top ecs_eco_patch -flatten -noabc$#&\nopt -full\nshare -aggressive\nopt -full#'
