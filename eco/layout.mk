# ----------------------------------------------------------------------
# layout.mk  Stale-tag ECO on the frozen routed database
# ----------------------------------------------------------------------

ECO_SRC    ?= build/eco/src
ECO_FLOW   ?= build/eco/flow
ECO_START  ?= build/flow/6_final.odb
ECO_SPEF   ?= $(dir $(ECO_START))5_4_eco.spef
ECO_FROZEN ?= build/flow/1_synth.v
ECO_THREADS ?= 4
# The detailed routes take up only the nets that the patch and its repairs touch,
# but each of their passes sweeps the whole block: 12 threads, as the frozen
# route and repair round, from run E30 on (E29's routes ran at 8, each 29 to 49
# minutes at 32 to 34 GB)
ECO_ROUTE_THREADS ?= 12

ECO_HASHES := $(ECO_FLOW)/hash
ECO_LOGS   := $(ECO_FLOW)/logs
ECO_ENV    := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CURDIR)/$(ECO_FLOW) ECS_ROOT=$(CURDIR)
ECO_ORFS    = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/eco/config.mk ECO_SRC=$(CURDIR)/$(ECO_SRC) \
	WORK_HOME=$(CURDIR)/$(ECO_FLOW)/orfs

.PHONY: eco-synth eco-map eco-map-cases eco-route eco-round eco-round-only eco-clear-cases eco-gds

# Content stamps of the ECO's inputs, as for the frozen stages
define eco_stamp
$(ECO_HASHES)/$(1).sha: FORCE
	@mkdir -p $(ECO_HASHES)
	@{ sha256sum $(2); echo '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

define run_eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	@start=$$(date +%s); \
	$(ECO_ENV) $(2) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		-log $(ECO_LOGS)/$(1).log eco/scripts/$(1).tcl > $(ECO_LOGS)/$(1).out 2>&1 || { tail -30 $(ECO_LOGS)/$(1).out; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

# ----------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------

# eco/patch holds the patch as derived from the frozen synthesized netlist by
# eco/scripts/derive_patch.py. The build derives it again and stops when the copy
# differs, since the frozen netlist must not have moved under the patch.
ECO_PATCH_DIR   := eco/patch
ECO_PATCH_FILES := $(ECO_PATCH_DIR)/ecs_eco_patch.sv $(ECO_PATCH_DIR)/bindings.tsv
ECO_NLDM        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_PATCH_SEQ   := $(ECO_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_PATCH_GATES := $(foreach group,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120,$(ECO_NLDM)/asap7sc7p5t_$(group).lib.gz)

.PHONY: eco-patch-derive eco-patch eco-patch-cases

eco-patch-derive:
	python3 eco/scripts/derive_patch.py $(ECO_FROZEN) $(ECO_NLDM) $(ECO_PATCH_DIR)

# Two register bank bindings that the derivation's check must refuse, on the
# frozen synthesized netlist
eco-patch-cases:
	bash tests/cases/eco_patch_binding.sh $(ECO_FROZEN) $(BUILD)/eco_patch_cases

$(eval $(call eco_stamp,patch,$(ECO_FROZEN) $(ECO_PATCH_FILES) eco/scripts/derive_patch.py eco/scripts/apply_patch.py eco/scripts/patch_synth.ys))

# The patch is mapped by yosys alone with the frozen synthesis's cell choices,
# and the mapped cells join the frozen netlist, which is files.synth of the ECO's
# sign-off. The same cells and rewired pins go to the layout as a plan.
$(ECO_FLOW)/1_synth.v: $(ECO_FROZEN) $(ECO_HASHES)/patch.sha
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports $(ECO_FLOW)/patch
	python3 eco/scripts/derive_patch.py $(ECO_FROZEN) $(ECO_NLDM) $(ECO_FLOW)/patch > $(ECO_LOGS)/patch_derive.log 2>&1 \
		|| { cat $(ECO_LOGS)/patch_derive.log; exit 1; }
	@for file in $(notdir $(ECO_PATCH_FILES)); do \
		cmp -s $(ECO_FLOW)/patch/$$file $(ECO_PATCH_DIR)/$$file \
			|| { echo "eco patch: $(ECO_PATCH_DIR)/$$file differs from its derivation on $(ECO_FROZEN)"; exit 1; }; \
	done
	sed -e 's#{seq}#$(ECO_PATCH_SEQ)#g' \
		-e 's#{gate_reads}#$(foreach lib,$(ECO_PATCH_GATES),read_liberty -lib $(lib);)#' \
		-e 's#{source}#$(ECO_PATCH_DIR)/ecs_eco_patch.sv#' \
		-e 's#{gates}#$(addprefix -liberty ,$(ECO_PATCH_GATES))#' \
		-e 's#{liberties}#$(addprefix -liberty ,$(ECO_PATCH_SEQ) $(ECO_PATCH_GATES))#' \
		-e 's#{stat}#$(ECO_FLOW)/reports/patch_stat.txt#' \
		-e 's#{netlist}#$(ECO_FLOW)/patch/patch_gates.v#' eco/scripts/patch_synth.ys > $(ECO_FLOW)/patch/patch_synth.ys
	yosys -q -l $(ECO_LOGS)/patch_synth.log -s $(ECO_FLOW)/patch/patch_synth.ys > /dev/null \
		|| { tail -30 $(ECO_LOGS)/patch_synth.log; exit 1; }
	python3 eco/scripts/apply_patch.py $(ECO_FROZEN) $(ECO_FLOW)/patch/patch_gates.v $(ECO_PATCH_DIR)/bindings.tsv \
		$@.new $(ECO_FLOW)/patch/patch_plan.tsv | tee $(ECO_FLOW)/reports/patch_apply.txt
	mv $@.new $@

$(ECO_FLOW)/patch/patch_plan.tsv: $(ECO_FLOW)/1_synth.v

# The patched netlist exists only once eco-src has made the patched sources for
# the sign-off's RTL comparison, so both come from one target
eco-synth:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory $(ECO_FLOW)/1_synth.v

eco-patch: eco-synth

# ----------------------------------------------------------------------
# Patch on the frozen database
# ----------------------------------------------------------------------

ECO_MAP_SCRIPTS = flow/scripts/setup.tcl flow/scripts/corners.tcl flow/scripts/check_scan_chains.tcl flow/sdc/func.sdc \
	eco/scripts/eco_patch.tcl eco/scripts/eco_scan.tcl eco/scripts/eco_repair.tcl eco/scripts/eco_place.tcl \
	eco/scripts/eco_leaves.tcl

# Clock slew at TT, the corner of the specification's clock slew limit, which the
# repair stages do not load: the start's leaf nets for the choice of a new
# register's leaf, and after the patch the prediction for each leaf that took
# one, which must be at most ECO_LEAF_LIMIT: the 60 ps limit less 4 ps for the
# prediction's error. On the frozen tree, the flow's extraction and sign-off's
# give the same worst leaf, 54.7 ps (table of this stage, sign-off run S12).
ECO_LEAF_LIMIT ?= 56
ECO_LEAF_TABLE := $(ECO_FLOW)/reports/eco_leaves_start.tsv
ECO_LEAF_CHECK := $(ECO_FLOW)/reports/eco_leaves_mapped.txt

$(eval $(call eco_stamp,eco_map,$(ECO_MAP_SCRIPTS),$(ECO_START) $(ECO_SPEF) $(ECO_LEAF_LIMIT)))

$(ECO_LEAF_TABLE): $(ECO_START) $(ECO_SPEF) $(ECO_HASHES)/eco_map.sha
	$(call run_eco_stage,eco_leaves,LEAF_MODE=table LEAF_ODB=$(CURDIR)/$(ECO_START) LEAF_SPEF=$(CURDIR)/$(ECO_SPEF) \
		LEAF_OUT=$(CURDIR)/$@)

# The patch, the scan insertion and the repair share one incremental global route.
# The database is kept under another name until its leaves pass the check.
$(ECO_FLOW)/5_1_eco_map.odb: $(ECO_START) $(ECO_SPEF) $(ECO_FLOW)/1_synth.v $(ECO_HASHES)/eco_map.sha $(ECO_LEAF_TABLE)
	$(call run_eco_stage,eco_patch,ECO_START=$(CURDIR)/$(ECO_START) ECO_SPEF=$(CURDIR)/$(ECO_SPEF) \
		ECO_PLAN=$(CURDIR)/$(ECO_FLOW)/patch/patch_plan.tsv ECO_LEAVES=$(CURDIR)/$(ECO_LEAF_TABLE) \
		ECO_MAP_OUT=$(CURDIR)/$(ECO_FLOW)/5_1_eco_map_unchecked.odb)
	$(call run_eco_stage,eco_leaves,LEAF_MODE=check LEAF_ODB=$(CURDIR)/$(ECO_FLOW)/5_1_eco_map_unchecked.odb \
		LEAF_SPEF=$(CURDIR)/$(ECO_SPEF) ECO_PLAN=$(CURDIR)/$(ECO_FLOW)/patch/patch_plan.tsv \
		LEAF_LIMIT=$(ECO_LEAF_LIMIT) LEAF_OUT=$(CURDIR)/$(ECO_LEAF_CHECK))
	mv $(ECO_FLOW)/5_1_eco_map_unchecked.odb $@

eco-map: $(ECO_FLOW)/5_1_eco_map.odb

# An extraction one net short, which the patch stage must refuse, and a limit
# under the mapped leaves' predictions, which the leaf check must refuse
eco-map-cases:
	bash tests/cases/eco_spef_mismatch.sh $(ECO_START) $(ECO_SPEF) $(ECO_FLOW)/cases
	bash tests/cases/eco_leaf_over.sh $(ECO_FLOW)/5_1_eco_map.odb $(ECO_SPEF) $(ECO_FLOW)/patch/patch_plan.tsv \
		$(ECO_FLOW)/cases

# ----------------------------------------------------------------------
# Detailed route, fill and GDS
# ----------------------------------------------------------------------

$(eval $(call eco_stamp,eco_route,flow/scripts/setup.tcl flow/scripts/corners.tcl eco/scripts/eco_route.tcl))
$(eval $(call eco_stamp,eco_round,flow/scripts/setup.tcl flow/scripts/corners.tcl flow/sdc/func.sdc flow/scripts/route_timing.tcl eco/scripts/eco_round.tcl eco/scripts/eco_place.tcl))

# As in the frozen design's repair round, a detailed route stopped by a pin without
# access point (DRT-1231) is run again with the pins of that stop listed, at most $(4) times in
# all; the stage script decides what each attempt takes up.
# A stage script that exits with status 3 after saving its work (the round's
# repairs) is run again at once as the next attempt, without a pin.
# $(1) stage script, $(2) pin list, $(3) log name, $(4) attempts, $(5) settings
# of the stage script
define eco_route_attempts
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	@rm -f $(2) $(ECO_LOGS)/$(3)_attempt_*.log; \
	for attempt in $$(seq 1 $(4)); do \
		start=$$(date +%s); \
		$(ECO_ENV) $(5) ECO_ATTEMPT=$$attempt ECO_REROUTE_PINS=$(CURDIR)/$(2) openroad -no_init -no_splash -exit \
			-threads $(ECO_ROUTE_THREADS) -log $(ECO_LOGS)/$(3).log eco/scripts/$(1) > $(ECO_LOGS)/$(3).out 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ]; then \
			echo "$(3) $$(( $$(date +%s) - start )) s, attempt $$attempt" | tee -a $(ECO_LOGS)/times.txt; exit 0; \
		fi; \
		cp $(ECO_LOGS)/$(3).log $(ECO_LOGS)/$(3)_attempt_$$attempt.log; \
		if [ $$status -eq 3 ] && grep -q 'repairs saved in' $(ECO_LOGS)/$(3).out $(ECO_LOGS)/$(3).log; then \
			echo "$(3) $$(( $$(date +%s) - start )) s, attempt $$attempt: repairs saved, the route runs in a fresh session" | tee -a $(ECO_LOGS)/times.txt; \
			continue; \
		fi; \
		pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/$(3).log | sort -u); \
		if [ -z "$$pins" ]; then tail -30 $(ECO_LOGS)/$(3).out; exit 1; fi; \
		echo "$(3): attempt $$attempt stopped with DRT-1231 on $$(echo $$pins), which the next attempt reroutes around"; \
		echo "$$pins" >> $(2); \
	done; \
	echo "$(3): no route after $(4) attempts"; exit 1
endef

$(ECO_FLOW)/6_1_eco_route.odb: $(ECO_FLOW)/5_1_eco_map.odb $(ECO_HASHES)/eco_route.sha
	$(call eco_route_attempts,eco_route.tcl,$(ECO_FLOW)/reports/6_eco_reroute_pins.txt,eco_route,4)

# Extraction and timing of a routed database in a session of its own, from the
# frozen flow's timing stage: $(1) the database's stage name
define eco_route_timing
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	@start=$$(date +%s); \
	$(ECO_ENV) TIMING_STAGE=$(1) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		-log $(ECO_LOGS)/$(1)_timing.log flow/scripts/route_timing.tcl > $(ECO_LOGS)/$(1)_timing.out 2>&1 \
		|| { tail -30 $(ECO_LOGS)/$(1)_timing.out; exit 1; }; \
	echo "$(1)_timing $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

# The repair round on the route's extraction (eco/scripts/eco_round.tcl)
$(ECO_FLOW)/6_2_eco_round.odb: $(ECO_FLOW)/6_1_eco_route.odb $(ECO_HASHES)/eco_round.sha
	$(call eco_route_timing,6_1_eco_route)
	$(call eco_route_attempts,eco_round.tcl,$(ECO_FLOW)/reports/6_eco_round_pins.txt,eco_round,6)

# Two touch-up rounds, each on the extraction of the database before it, repair
# the pins that the route put over the slew limit; one that finds no pin over
# writes its input again unchanged. The second writes its database with a DEF and
# a netlist.
ECO_TOUCH = ECO_ROUND_MODE=touch ECO_ROUND_IN=$(1) ECO_ROUND_OUT=$(2) ECO_ROUND_NAME=6_eco_touch_$(3) \
	ECO_ROUND_DRC_IN=$(4) ECO_ROUND_BUFFER_BASE=$(3)000 ECO_ROUND_VIEWS=$(5)

$(ECO_FLOW)/6_3_eco_touch_1.odb: $(ECO_FLOW)/6_2_eco_round.odb $(ECO_HASHES)/eco_round.sha
	$(call eco_route_timing,6_2_eco_round)
	$(call eco_route_attempts,eco_round.tcl,$(ECO_FLOW)/reports/6_eco_touch_1_pins.txt,eco_touch_1,4,\
		$(call ECO_TOUCH,6_2_eco_round,6_3_eco_touch_1,1,6_eco_round_drc.rpt,0))

$(ECO_FLOW)/6_4_eco_touch_2.odb: $(ECO_FLOW)/6_3_eco_touch_1.odb $(ECO_HASHES)/eco_round.sha
	$(call eco_route_timing,6_3_eco_touch_1)
	$(call eco_route_attempts,eco_round.tcl,$(ECO_FLOW)/reports/6_eco_touch_2_pins.txt,eco_touch_2,4,\
		$(call ECO_TOUCH,6_3_eco_touch_1,6_4_eco_touch_2,2,6_eco_touch_1_drc.rpt,1))

# The nets that the last route left within the wide spacing of a routing
# obstruction are routed again with the obstruction's nearest track blocked for
# the route (eco/scripts/eco_clear.tcl), which writes the final database, DEF and
# netlist; with no such violation it writes its input again unchanged.
$(eval $(call eco_stamp,eco_clear,flow/scripts/setup.tcl eco/scripts/eco_clear.tcl))

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_4_eco_touch_2.odb $(ECO_HASHES)/eco_clear.sha
	$(call eco_route_attempts,eco_clear.tcl,$(ECO_FLOW)/reports/6_eco_clear_pins.txt,eco_clear,4,\
		ECO_CLEAR_IN=6_4_eco_touch_2 ECO_CLEAR_OUT=6_final ECO_CLEAR_DRC_IN=6_eco_touch_2_drc.rpt)
	$(ECO_ENV) klayout -zz -r flow/scripts/layout_image.py \
		-rd def=$(CURDIR)/$(ECO_FLOW)/6_final.def -rd png=$(CURDIR)/$(ECO_FLOW)/reports/6_final.png

# As for the frozen GDS, the merge streams the DEF from the ORFS results folder
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(call ORFS_RESULTS,$(ECO_FLOW)/orfs) $(ECO_FLOW)/orfs/logs/asap7/ecs_slice/base
	cp $(ECO_FLOW)/6_final.def $(call ORFS_RESULTS,$(ECO_FLOW)/orfs)/6_final.def
	@start=$$(date +%s); \
	$(ECO_ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds > $(ECO_LOGS)/6_gds.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/6_gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
	cp $(call ORFS_RESULTS,$(ECO_FLOW)/orfs)/6_final.gds $@

# A foreign wire on a track that the clearance stage would block, and a violation
# report line that it cannot read, which its dry run must refuse
eco-clear-cases:
	bash tests/cases/eco_clear_strip.sh $(ECO_FLOW)/6_4_eco_touch_2.odb $(ECO_FLOW)/reports/6_eco_touch_2_drc.rpt \
		$(ECO_FLOW)/clear_cases

eco-route: $(ECO_FLOW)/6_1_eco_route.odb
eco-round: $(ECO_FLOW)/6_final.odb
eco-round-only: $(ECO_FLOW)/6_2_eco_round.odb
eco-gds:   $(ECO_FLOW)/6_final.gds
