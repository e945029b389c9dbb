# ----------------------------------------------------------------------
# flow.mk  Synthesis and layout stages to GDS
# ----------------------------------------------------------------------

FLOW_BUILD   := build/flow
FLOW_HASHES  := $(FLOW_BUILD)/hash
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_THREADS := 8
FLOW_HOME    ?= /opt/orfs/flow

# Every run uses 8 threads, so placement and repair repeat exactly. The detailed
# route, about two hours at 8 threads, takes 12 and the machine to itself.
FLOW_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) ECS_ROOT=$(CURDIR)
OPENROAD_RUN := $(FLOW_ENV) openroad -no_init -no_splash -exit
OPENROAD      := $(OPENROAD_RUN) -threads $(FLOW_THREADS)
ROUTE_THREADS := 12

.PHONY: synth synth-units floorplan scan pdn place-gpl place stitch cts groute groute-repair route route-timing eco final gds flow-ci check-floorplan check-floorplan-keepout check-floorplan-cases FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs from the checkout and is rewritten only
# when they change, so a fresh checkout with new dates redoes nothing.
define stamp
$(FLOW_HASHES)/$(1).sha: FORCE
	@mkdir -p $(FLOW_HASHES)
	@{ sha256sum $(2); echo '$(3)' | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Runs a stage script and appends its run time to the stage log
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@start=$$(date +%s); \
	$(OPENROAD_RUN) -threads $(or $(2),$(FLOW_THREADS)) -log $(FLOW_LOGS)/$(1).log flow/scripts/$(1).tcl > /dev/null || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line.
# DFFHQx4 has no scan twin, and SLVT is kept for repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L *_ASAP7_75t_SL

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk ECS_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/sdc/func.sdc
ORFS_RESULTS  = $(1)/results/asap7/ecs_slice/base

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_DONT_USE)))

$(FLOW_BUILD)/1_synth.v: $(FLOW_HASHES)/synth.sha
	rm -rf $(FLOW_BUILD)/orfs
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@start=$$(date +%s); \
	$(ORFS_MAKE) WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs do-yosys-canonicalize do-yosys > $(FLOW_LOGS)/1_synth.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/1_synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
	cp $(call ORFS_RESULTS,$(FLOW_BUILD)/orfs)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/ecs_slice/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth_stat.txt

synth: $(FLOW_BUILD)/1_synth.v

# Cell count by unit: every module kept, separate from the flat netlist
$(FLOW_BUILD)/reports/synth_units.txt: $(FLOW_HASHES)/synth.sha
	rm -rf $(FLOW_BUILD)/units
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	$(ORFS_MAKE) WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		do-yosys-canonicalize do-yosys > $(FLOW_LOGS)/1_synth_units.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/1_synth_units.log; exit 1; }
	cp $(FLOW_BUILD)/units/reports/asap7/ecs_slice/base/synth_stat.txt $@

synth-units: $(FLOW_BUILD)/reports/synth_units.txt

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

$(eval $(call stamp,floorplan,flow/scripts/setup.tcl flow/scripts/floorplan.tcl))
$(eval $(call stamp,scan,flow/scripts/setup.tcl flow/scripts/scan.tcl))
$(eval $(call stamp,pdn,flow/scripts/setup.tcl flow/scripts/pdn.tcl))
$(eval $(call stamp,gpl,flow/scripts/setup.tcl flow/scripts/global_place.tcl flow/sdc/func.sdc))
$(eval $(call stamp,place,flow/scripts/setup.tcl flow/scripts/place.tcl flow/sdc/func.sdc))

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_HASHES)/floorplan.sha
	$(call run_stage,floorplan)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_HASHES)/scan.sha
	$(call run_stage,scan)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb $(FLOW_HASHES)/pdn.sha
	$(call run_stage,pdn)

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_BUILD)/2_3_pdn.odb $(FLOW_HASHES)/gpl.sha
	$(call run_stage,global_place)

$(FLOW_BUILD)/3_2_place.odb: $(FLOW_BUILD)/3_1_gpl.odb $(FLOW_HASHES)/place.sha
	$(call run_stage,place)
	$(FLOW_ENV) klayout -zz -r flow/scripts/layout_image.py \
		-rd def=$(FLOW_BUILD)/3_2_place.def -rd png=$(FLOW_BUILD)/reports/3_2_place.png

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan:      $(FLOW_BUILD)/2_2_scan.odb
pdn:       $(FLOW_BUILD)/2_3_pdn.odb
place-gpl: $(FLOW_BUILD)/3_1_gpl.odb
place:     $(FLOW_BUILD)/3_2_place.odb

# ----------------------------------------------------------------------
# Scan, clock tree and global route
# ----------------------------------------------------------------------

$(eval $(call stamp,stitch,flow/scripts/setup.tcl flow/scripts/scan_stitch.tcl flow/scripts/check_scan_chains.tcl flow/sdc/func.sdc))

$(FLOW_BUILD)/3_3_stitch.odb: $(FLOW_BUILD)/3_2_place.odb $(FLOW_HASHES)/stitch.sha
	$(call run_stage,scan_stitch)

stitch: $(FLOW_BUILD)/3_3_stitch.odb

$(eval $(call stamp,cts,flow/scripts/setup.tcl flow/scripts/corners.tcl flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/sdc/func.sdc))

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_3_stitch.odb $(FLOW_HASHES)/cts.sha
	$(call run_stage,cts)

cts: $(FLOW_BUILD)/4_1_cts.odb

$(eval $(call stamp,groute,flow/scripts/setup.tcl flow/scripts/corners.tcl flow/scripts/global_route.tcl flow/sdc/func.sdc))

$(FLOW_BUILD)/5_1_groute.odb: $(FLOW_BUILD)/4_1_cts.odb $(FLOW_HASHES)/groute.sha
	$(call run_stage,global_route)
	@if [ -f $(FLOW_BUILD)/reports/5_1_congestion.csv ]; then \
		python3 flow/scripts/congestion_image.py $(FLOW_BUILD)/reports/5_1_congestion.csv $(FLOW_BUILD)/reports/5_1_congestion.png; \
	else echo "groute: no congestion map from the router"; fi

groute: $(FLOW_BUILD)/5_1_groute.odb

$(eval $(call stamp,groute_repair,flow/scripts/setup.tcl flow/scripts/corners.tcl flow/scripts/groute_repair.tcl flow/sdc/func.sdc))

$(FLOW_BUILD)/5_2_groute_repair.odb: $(FLOW_BUILD)/5_1_groute.odb $(FLOW_HASHES)/groute_repair.sha
	$(call run_stage,groute_repair)

groute-repair: $(FLOW_BUILD)/5_2_groute_repair.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

$(eval $(call stamp,route,flow/scripts/setup.tcl flow/scripts/corners.tcl flow/scripts/route.tcl))

$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/5_2_groute_repair.odb $(FLOW_HASHES)/route.sha
	$(call run_stage,route,$(ROUTE_THREADS))

# Timing on extracted parasitics, kept apart so a failing report never costs the route
$(eval $(call stamp,route_timing,flow/scripts/setup.tcl flow/scripts/corners.tcl flow/scripts/route_timing.tcl flow/sdc/func.sdc))

$(FLOW_BUILD)/reports/5_3_route_timing.txt: $(FLOW_BUILD)/5_3_route.odb $(FLOW_HASHES)/route_timing.sha
	$(call run_stage,route_timing)

route:        $(FLOW_BUILD)/5_3_route.odb
route-timing: $(FLOW_BUILD)/reports/5_3_route_timing.txt

# ----------------------------------------------------------------------
# ECO, fill and GDS
# ----------------------------------------------------------------------

# Repair on the routed database with the route timing stage's extraction
# clock_leaf_scan lists the clock nets near the slew limit at TT, which eco.tcl
# splits. The round's detailed route takes up the whole block, so it runs at the
# route stage's thread count.
$(eval $(call stamp,eco,flow/scripts/setup.tcl flow/scripts/corners.tcl flow/scripts/clock_leaf_scan.tcl flow/scripts/clock_split.tcl flow/scripts/eco.tcl flow/sdc/func.sdc))

# When the detailed route stops on a pin without access point (DRT-1231), the round
# runs again with that pin added to the list in reports/5_4_reroute_pins.txt, whose
# neighbourhood eco.tcl then takes up afresh; at most three attempts, each log kept.
ECO_PINS = $(FLOW_BUILD)/reports/5_4_reroute_pins.txt

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/reports/5_3_route_timing.txt $(FLOW_HASHES)/eco.sha
	$(call run_stage,clock_leaf_scan)
	@rm -f $(ECO_PINS) $(FLOW_LOGS)/eco_attempt_*.log; \
	for attempt in 1 2 3; do \
		start=$$(date +%s); \
		if ECO_ATTEMPT=$$attempt ECO_REROUTE_PINS=$(CURDIR)/$(ECO_PINS) $(OPENROAD_RUN) -threads $(ROUTE_THREADS) \
			-log $(FLOW_LOGS)/eco.log flow/scripts/eco.tcl > /dev/null; then \
			echo "eco $$(( $$(date +%s) - start )) s, attempt $$attempt" | tee -a $(FLOW_LOGS)/times.txt; exit 0; \
		fi; \
		cp $(FLOW_LOGS)/eco.log $(FLOW_LOGS)/eco_attempt_$$attempt.log; \
		pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/eco.log | tail -1); \
		if [ -z "$$pin" ]; then tail -30 $(FLOW_LOGS)/eco.log; exit 1; fi; \
		echo "eco: attempt $$attempt stopped with DRT-1231 on $$pin, which the next attempt reroutes around"; \
		echo "$$pin" >> $(ECO_PINS); \
	done; \
	echo "eco: no route after 3 attempts"; exit 1

$(FLOW_BUILD)/reports/5_4_eco_timing.txt: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_HASHES)/route_timing.sha
	@start=$$(date +%s); \
	TIMING_STAGE=5_4_eco $(OPENROAD) -log $(FLOW_LOGS)/eco_timing.log flow/scripts/route_timing.tcl > /dev/null \
		|| { tail -30 $(FLOW_LOGS)/eco_timing.log; exit 1; }; \
	echo "eco_timing $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt

$(eval $(call stamp,final,flow/scripts/setup.tcl flow/scripts/final.tcl))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_HASHES)/final.sha
	$(call run_stage,final)
	$(FLOW_ENV) klayout -zz -r flow/scripts/layout_image.py \
		-rd def=$(FLOW_BUILD)/6_final.def -rd png=$(FLOW_BUILD)/reports/6_final.png

# The platform's merge streams the DEF from the ORFS results folder, where the
# layer table finds the LEFs. A fakeregfile has no layout, so its cell stays empty.
ORFS_GDS_RESULTS = $(call ORFS_RESULTS,$(FLOW_BUILD)/orfs)
ORFS_GDS_LOGS    = $(FLOW_BUILD)/orfs/logs/asap7/ecs_slice/base

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ORFS_GDS_RESULTS) $(ORFS_GDS_LOGS)
	cp $(FLOW_BUILD)/6_final.def $(ORFS_GDS_RESULTS)/6_final.def
	@start=$$(date +%s); \
	$(ORFS_MAKE) WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs GDS_ALLOW_EMPTY='fake.*' do-gds > $(FLOW_LOGS)/6_gds.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/6_gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
	cp $(ORFS_GDS_RESULTS)/6_final.gds $@

eco:   $(FLOW_BUILD)/reports/5_4_eco_timing.txt
final: $(FLOW_BUILD)/6_final.odb
gds:   $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/5_4_eco_timing.txt

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Constraints of every mode, and the macros and supplies of the globally placed design
flow-ci: $(FLOW_BUILD)/3_1_gpl.odb
	@for mode in flow func shift; do \
		CI_MODE=$$mode $(OPENROAD) -log $(FLOW_LOGS)/ci_$$mode.log flow/scripts/ci_checks.tcl > /dev/null \
			|| { grep -E "FAIL|Error" $(FLOW_LOGS)/ci_$$mode.log | head -40; exit 1; }; \
		tail -1 $(FLOW_LOGS)/ci_$$mode.log; \
	done
	$(MAKE) --no-print-directory check-floorplan

# Floorplan and scan targets of the placed design and the flow's settings
CHECK_ODB ?= $(FLOW_BUILD)/3_1_gpl.odb
check-floorplan:
	@mkdir -p $(FLOW_LOGS)
	@$(FLOW_ENV) CHECK_ODB=$(CHECK_ODB) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(FLOW_LOGS)/check_floorplan.log | head -40; exit 1; }
	@tail -1 $(FLOW_LOGS)/check_floorplan.log

# The keep-out section alone, on a final database
check-floorplan-keepout:
	@mkdir -p $(FLOW_LOGS)
	@$(FLOW_ENV) CHECK_ODB=$(CHECK_ODB) CHECK_SCOPE=keepout openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_keepout.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(FLOW_LOGS)/check_floorplan_keepout.log | head -40; exit 1; }
	@tail -1 $(FLOW_LOGS)/check_floorplan_keepout.log

# A copy open over the keep-out's halo, with a signal wire there, must fail both rows
FLOORPLAN_CASE_SOURCE ?= $(FLOW_BUILD)/3_1_gpl.odb
FLOORPLAN_CASE_DIR    := build/floorplan_cases
check-floorplan-cases:
	@mkdir -p $(FLOORPLAN_CASE_DIR)
	@$(FLOW_ENV) CASE_SOURCE=$(FLOORPLAN_CASE_SOURCE) CASE_OUTPUT=$(FLOORPLAN_CASE_DIR)/halo.odb \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) tests/cases/floorplan_halo.tcl \
		> $(FLOORPLAN_CASE_DIR)/make.log 2>&1 || { tail -5 $(FLOORPLAN_CASE_DIR)/make.log; exit 1; }
	@$(FLOW_ENV) CHECK_ODB=$(FLOORPLAN_CASE_DIR)/halo.odb openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		scripts/check_floorplan.tcl > $(FLOORPLAN_CASE_DIR)/check.log 2>&1 \
		&& { echo "FAIL case floorplan_halo: the check passed"; exit 1; } || true
	@$(FLOW_ENV) CHECK_ODB=$(FLOORPLAN_CASE_DIR)/halo.odb CHECK_SCOPE=keepout openroad -no_init -no_splash -exit \
		-threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOORPLAN_CASE_DIR)/check_keepout.log 2>&1 \
		&& { echo "FAIL case floorplan_halo: the keep-out check passed"; exit 1; } || true
	@rm -f $(FLOORPLAN_CASE_DIR)/halo.odb
	@missed=0; \
	for log in check check_keepout; do \
		for row in '^FAIL M[1-7] is open over the keep-out or its halo' '^FAIL net .* is routed over the keep-out or its halo'; do \
			if grep -Eq "$$row" $(FLOORPLAN_CASE_DIR)/$$log.log; then \
				echo "case floorplan_halo ($$log): $$(grep -E "$$row" $(FLOORPLAN_CASE_DIR)/$$log.log | head -1)"; \
			else \
				echo "FAIL case floorplan_halo ($$log): no line matches $$row"; missed=1; \
			fi; \
		done; \
	done; exit $$missed
