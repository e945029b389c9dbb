# ----------------------------------------------------------------------
# handoff.mk  Views of the frozen design and the ECO for integration
# ----------------------------------------------------------------------

HANDOFF_BUILD   ?= build/handoff
HANDOFF_DESIGNS ?= frozen eco
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast

# Folder of each design's final database, GDS and netlist
HANDOFF_SOURCE_frozen ?= $(FLOW_BUILD)
HANDOFF_SOURCE_eco    ?= build/eco/flow

HANDOFF_INPUTS := flow/scripts/handoff.tcl flow/scripts/setup.tcl flow/scripts/corners.tcl \
	flow/sdc/func.sdc flow/sdc/shift.sdc /opt/signoff/sdc.tcl scripts/hold_model.py
HANDOFF_ENV     = FLOW_HOME=$(FLOW_HOME) ECS_ROOT=$(CURDIR)
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff check-views check-views-cases

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# GDS, abstract LEF and netlist, and at each corner the SPEF, the SDC of both
# modes, the timing model and its earliest-arrival copy. Each step of a corner
# is an openroad session of its own: the SPEF (and at slow the LEF), the
# functional SDC, the shift SDC and the model. The netlist is copied last and
# stands for the set.
define handoff_views
$(HANDOFF_BUILD)/$(1)/ecs_slice.v: $(HANDOFF_SOURCE_$(1))/6_final.odb $(HANDOFF_SOURCE_$(1))/6_final.gds $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/logs/$(1)
	@mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/logs/$(1)
	@for corner in $(HANDOFF_CORNERS); do \
		start=$$$$(date +%s); \
		for step in parasitics func shift model; do \
			log=$(HANDOFF_BUILD)/logs/$(1)/handoff_$$$${corner}_$$$$step.log; \
			$(HANDOFF_ENV) FLOW_BUILD=$(CURDIR)/$(HANDOFF_SOURCE_$(1)) HANDOFF_CORNER=$$$$corner HANDOFF_STEP=$$$$step \
			HANDOFF_OUT=$(CURDIR)/$(HANDOFF_BUILD)/$(1) HANDOFF_WORK=$(CURDIR)/$(HANDOFF_BUILD)/logs/$(1) \
			openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) -log $$$$log \
				flow/scripts/handoff.tcl > /dev/null || { tail -30 $$$$log; exit 1; }; \
		done; \
		$(VIEWS_PYTHON) scripts/hold_model.py $(HANDOFF_BUILD)/$(1)/ecs_slice_$$$$corner.lib \
			$(HANDOFF_BUILD)/logs/$(1)/arrivals_$$$$corner.txt $(HANDOFF_BUILD)/$(1)/ecs_slice_$$$${corner}_early.lib || exit 1; \
		echo "handoff $(1) $$$$corner $$$$(( $$$$(date +%s) - start )) s"; \
	done
	cp $(HANDOFF_SOURCE_$(1))/6_final.gds $(HANDOFF_BUILD)/$(1)/ecs_slice.gds
	cp $(HANDOFF_SOURCE_$(1))/6_final.v $(HANDOFF_BUILD)/$(1)/ecs_slice.v
endef

$(foreach design,$(HANDOFF_DESIGNS),$(eval $(call handoff_views,$(design))))

# The ECO's database comes from make eco-gds, and without it this target fails
handoff: $(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF_BUILD)/$(design)/ecs_slice.v)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Each view of each design against its database, its corner's timing and the SDC
check-views:
	@status=0; \
	$(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF_ENV) $(VIEWS_PYTHON) scripts/check_views.py \
		$(HANDOFF_BUILD)/$(design) $(HANDOFF_SOURCE_$(design)) --threads $(HANDOFF_THREADS) || status=1;) \
	exit $$status

# Bad copies of the first design's views, each of which must fail
check-views-cases:
	@$(HANDOFF_ENV) $(VIEWS_PYTHON) tests/cases/views_bad_inputs.py \
		$(HANDOFF_BUILD)/$(firstword $(HANDOFF_DESIGNS)) $(HANDOFF_SOURCE_$(firstword $(HANDOFF_DESIGNS))) \
		$(HANDOFF_BUILD)/cases --threads $(HANDOFF_THREADS)
