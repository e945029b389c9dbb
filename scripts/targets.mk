# ----------------------------------------------------------------------
# targets.mk  Layout targets that sign-off does not measure
# ----------------------------------------------------------------------

FLOW_HOME           ?= /opt/orfs/flow
TARGETS_ODB         ?= build/flow/6_final.odb
TARGETS_NETLIST     ?= build/flow/1_synth.v
TARGETS_SPEF        ?=
TARGETS_CASE_SOURCE ?= build/flow/5_2_groute_repair.odb
TARGETS_OUT         ?= build/targets
TARGETS_RENAMED     ?=

TARGETS_ENV = FLOW_HOME=$(FLOW_HOME) TARGETS_NETLIST=$(TARGETS_NETLIST) TARGETS_SPEF=$(TARGETS_SPEF) \
	TARGETS_RENAMED=$(TARGETS_RENAMED)

.PHONY: check-targets check-targets-cases check-targets-renamed-cases

# Table in $(TARGETS_OUT)/targets.txt. Without TARGETS_SPEF the parasitics are estimated.
check-targets:
	@$(TARGETS_ENV) bash scripts/check_targets.sh run $(TARGETS_ODB) $(TARGETS_OUT)

# Bad copies of a layout from tests/cases, each of which must fail its own rows
check-targets-cases:
	@$(TARGETS_ENV) bash scripts/check_targets.sh cases $(TARGETS_CASE_SOURCE)

# Bad copies of the ECO mapping's list of renamed registers, on the ECO's layout
check-targets-renamed-cases:
	@FLOW_HOME=$(FLOW_HOME) TARGETS_NETLIST=build/eco/flow/1_synth.v TARGETS_SPEF=$(TARGETS_SPEF) \
		bash scripts/check_targets.sh renamed build/eco/flow/6_final.odb build/eco/flow/reports/eco_map.txt
