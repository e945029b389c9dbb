# ----------------------------------------------------------------------
# config.mk  ORFS synthesis settings of the slice
# ----------------------------------------------------------------------

export DESIGN_NAME     = ecs_slice
export DESIGN_NICKNAME = ecs_slice
export PLATFORM        = asap7

export ECS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(ECS_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ECS_ROOT)/flow/sdc/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner. LVT comes first, so flops, ties and clock buffers are LVT. SLVT is
# barred from synthesis by DONT_USE_CELLS (given on make's command line, because the
# platform overwrites it) and is used only by the repair steps of the layout flow.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The slice is flat. The stock adder map builds ripple adders from FAx1 and HAxp5,
# which left a block of this size well short of its clock after placement, so adders
# go through the parallel-prefix map and ABC instead. -noabc drops the quick ABC pass
# inside synth, so the only mapping is ABC's delay script at the clock period.
# ABC_AREA stays 0: its script gained little more speed for over half again the area
# and a threshold mix above the SLVT limit.
export SYNTH_HIERARCHICAL    = 0
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export SYNTH_REPEATABLE_BUILD = 1
