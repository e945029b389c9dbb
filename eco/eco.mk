# ----------------------------------------------------------------------
# eco.mk  Stale-tag ECO sources, function checks and cell count
# ----------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_CONFIG  := signoff/ecs_slice_eco.toml

.PHONY: eco-src eco-function eco-cells

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The copy is redone only when the hash of a source or patch changes, so new
# dates from a checkout redo nothing. A hunk that needs fuzz stops the copy,
# because the frozen sources must not have moved under the patch.
eco-src:
	@mkdir -p $(ECO_BUILD)
	@{ find rtl tb model sim -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $(ECO_BUILD)/src.sha.new
	@if [ -d $(ECO_SRC) ] && cmp -s $(ECO_BUILD)/src.sha.new $(ECO_BUILD)/src.sha; then \
	  rm $(ECO_BUILD)/src.sha.new; \
	else \
	  set -e; \
	  rm -rf $(ECO_SRC) $(ECO_BUILD)/src.sha; \
	  mkdir -p $(ECO_SRC); \
	  cp -r rtl tb model sim $(ECO_SRC)/; \
	  for patch_file in $(ECO_PATCHES); do \
	    echo "eco-src: applying $$patch_file"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file \
	      || { rm -rf $(ECO_SRC); exit 1; }; \
	  done; \
	  mv $(ECO_BUILD)/src.sha.new $(ECO_BUILD)/src.sha; \
	fi

# ----------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------

eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_function

# ----------------------------------------------------------------------
# Cell count, yosys only
# ----------------------------------------------------------------------

# The frozen and the patched RTL go through the same script, one yosys each.
# Hierarchy is kept so that the cells can be summed by unit. ABC only maps
# and never restructures, because a full ABC script reshuffles unchanged
# logic by tens of cells a unit and hides a change of this size.
ECO_CELLS  := build/eco_rtl/cells
ECO_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_SEQ    := $(ECO_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_GATES  := $(foreach group,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120,$(ECO_LIB)/asap7sc7p5t_$(group).lib.gz)
ECO_MACRO  := $(ECO_LIB)/fakeregfile_128x64.lib
ECO_UNITS  := $(shell sed -n 's/^ *"rtl\/\(.*\.sv\)",\{0,1\}$$/\1/p' design.json)

ECO_YOSYS = read_liberty -lib $(ECO_SEQ); \
	read_liberty -lib $(ECO_MACRO); \
	read_slang --keep-hierarchy --top ecs_slice $(addprefix $(1)/,$(ECO_UNITS)); \
	synth -top ecs_slice -noabc; \
	dfflibmap -liberty $(ECO_SEQ) -dont_use DFFHQx4* -dont_use DFFLQx4* -dont_use SDF* -dont_use ICG*; \
	autoname; \
	abc $(addprefix -liberty ,$(ECO_GATES)) -dont_use *x1p* -dont_use *xp* -dont_use ICG* -script $(ECO_CELLS)/map.abc; \
	opt_clean; \
	tee -q -o $(ECO_CELLS)/$(2).stat stat $(addprefix -liberty ,$(ECO_SEQ) $(ECO_GATES) $(ECO_MACRO))

eco-cells: eco-src
	@mkdir -p $(ECO_CELLS)
	@printf 'strash\nmap -a\ntopo\n' > $(ECO_CELLS)/map.abc
	@yosys -q -l $(ECO_CELLS)/frozen.log -p '$(call ECO_YOSYS,rtl,frozen)' > /dev/null & frozen=$$!; \
	yosys -q -l $(ECO_CELLS)/eco.log -p '$(call ECO_YOSYS,$(ECO_SRC)/rtl,eco)' > /dev/null & eco=$$!; \
	wait $$frozen || { tail -20 $(ECO_CELLS)/frozen.log; exit 1; }; \
	wait $$eco || { tail -20 $(ECO_CELLS)/eco.log; exit 1; }
	@printf "%-20s %8s %8s %8s %8s\n" unit frozen eco added flops | tee $(ECO_CELLS)/added.txt
	@set -o pipefail; awk 'FNR == 1 { side = (FILENAME ~ /frozen/) ? 0 : 1 } \
	     /^=== / { unit = $$2; sub(/\$$.*/, "", unit); skip = (unit == "design"); next } \
	     skip { next } \
	     NF == 3 && $$3 == "cells" { cells[unit, side] += $$1; units[unit] = 1; found[side] = 1 } \
	     $$NF ~ /DFF/ { flops[unit, side] += $$1 } \
	     END { if (!found[0] || !found[1]) { print "eco-cells: a cell count is missing" > "/dev/stderr"; exit 1 } \
	           for (unit in units) printf "%-20s %8d %8d %8d %8d\n", unit, cells[unit, 0], cells[unit, 1], \
	             cells[unit, 1] - cells[unit, 0], flops[unit, 1] - flops[unit, 0] }' \
	  $(ECO_CELLS)/frozen.stat $(ECO_CELLS)/eco.stat | sort -k4,4nr | tee -a $(ECO_CELLS)/added.txt
