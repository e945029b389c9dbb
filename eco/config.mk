# ----------------------------------------------------------------------
# config.mk  ORFS synthesis settings of the patched slice
# ----------------------------------------------------------------------

# Every setting of the frozen flow stands, so the patched netlist is mapped as the
# frozen one was and its unchanged logic comes out alike
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

export ECO_SRC       ?= $(ECS_ROOT)/build/eco/src
export VERILOG_FILES  = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
