# ----------------------------------------------------------------------
# Makefile  Build, simulation, flow and sign-off targets
# ----------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 8
CONFIG     := signoff/ecs_slice.toml

export TMPDIR := /tmp

.PHONY: all sim xcheck model mutants own-checks eco-own-checks signoff signoff-early ci clean

all: gds

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

-include tb/tb.mk

xcheck:
	bash scripts/check_reset_x.sh

# Scan shift through every chain of the final netlist
-include scripts/scan_shift.mk

# Directed bench of the ring handshake and the reset copies' structural check
-include scripts/handshake.mk

# ----------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------

-include flow/flow.mk
include flow/handoff.mk

# Own layout targets, macro power view and bump sources
-include scripts/targets.mk
-include scripts/power.mk

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

signoff-early: place-gpl
	signoff run $(CONFIG) --early $(BUILD)/flow/3_1_gpl.odb

# The whole sign-off of the final layout and the project's own checks, then the same
# for the stale-tag ECO on that layout. A failing step does not stop the later ones,
# and any failure fails the target. Both sign-off runs add their figures to
# runs/signoff.csv (--record). The ECO's patched sources exist only once
# eco-synth has made them, so its layout is made by a make that sees them.
# The layout targets are timed on sign-off's extraction at SS, so the own checks
# follow the sign-off run.
own-checks: TARGETS_SPEF = $(BUILD)/signoff/ecs_slice/parasitics/SS.spef
own-checks: CHECK_ODB = $(BUILD)/flow/6_final.odb
own-checks: xcheck scan-shift check-targets check-floorplan-keepout

# The ECO's own checks: the four-state reset check of the patched RTL, the scan
# shift of its netlist, its layout targets and the floorplan's keep-out section. The patch keeps every frozen
# register's name, so no register needs its frozen name looked up.
# Each step runs whatever the one before it gave, and any failure fails the target.
eco-own-checks:
	@status=0; \
	bash scripts/check_reset_x.sh build/eco/src/rtl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/eco/flow/6_final.v \
		SCAN_SHIFT_DIR=$(BUILD)/eco_scan_shift || status=1; \
	$(MAKE) --no-print-directory check-targets TARGETS_ODB=build/eco/flow/6_final.odb \
		TARGETS_NETLIST=build/eco/flow/1_synth.v TARGETS_OUT=$(BUILD)/eco_targets \
		TARGETS_SPEF=$(BUILD)/signoff/ecs_slice_eco/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan-keepout CHECK_ODB=build/eco/flow/6_final.odb || status=1; \
	exit $$status

# The frozen sign-off and its own checks need only the frozen layout, and run
# beside the ECO's patch and its mapping (8 and at most 4 threads); the ECO's
# route waits for them, so that no proof of the sign-off run shares the machine
# with the router's 12 threads. Their output follows once they end.
signoff: gds macro-power-view
	@status=0; mkdir -p $(BUILD); \
	( frozen=0; signoff run $(CONFIG) -j $(THREADS) --record || frozen=1; \
	  $(MAKE) --no-print-directory -k own-checks || frozen=1; exit $$frozen ) > $(BUILD)/signoff_frozen.log 2>&1 & \
	frozen_job=$$!; \
	eco=0; { $(MAKE) --no-print-directory eco-synth && $(MAKE) --no-print-directory eco-map; } || eco=1; \
	wait $$frozen_job || status=1; \
	cat $(BUILD)/signoff_frozen.log; \
	[ $$eco -eq 0 ] && $(MAKE) --no-print-directory eco-gds || eco=1; \
	[ $$eco -eq 0 ] || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status

include eco/eco.mk

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
include eco/layout.mk
