# ----------------------------------------------------------------------
# tb.mk  Verilator build and runs of the slice testbench
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
TB_DIR    := $(BUILD)/tb
TB_RUNS   := workload errors timeout fence backpressure collide reset_core reset_ring after_reset ring_regs parity slots
TB_FAULT  := +sram_parity_fault=9
TB_SEED   ?= 1
KIT_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_FILES  := $(wildcard rtl/*.sv) sim/fakeregfile_128x64.v model/ecs_ref_model.sv tb/ecs_slice_tb.sv

.PHONY: sim

# The kit ships the clock gate's model for RVT only, so the LVT cell is simulated from a renamed copy
$(TB_DIR)/icg_cell.v: $(KIT_SEQ)
	mkdir -p $(TB_DIR)
	awk '/^primitive altos_latch /{n++} n==1 && /^primitive altos_latch /,/^endprimitive/' $< > $@
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< \
	  | sed '/specify/,/endspecify/d; s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
	  | sed 's/^\twire delayed_ENA, delayed_SE, delayed_CLK;/\twire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/' >> $@
	grep -q "delayed_CLK = CLK" $@

$(TB_DIR)/obj/simv: $(TB_FILES) $(TB_DIR)/icg_cell.v
	verilator --binary --timing -Wno-fatal -j 4 --top-module ecs_slice_tb -Mdir $(TB_DIR)/obj -o simv $^

sim: $(TB_DIR)/obj/simv
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  extra=; [ $$run = parity ] && extra="$(TB_FAULT)"; \
	  $< +test=$$run $$extra +seed=$(TB_SEED) +period_ns=1.0 > $(TB_DIR)/$$run.log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q "^BENCH PASS$$" $(TB_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(TB_DIR)/$$run.log; then \
	    printf "%-14s pass  %5.2f s\n" $$run $$took; \
	  else \
	    printf "%-14s FAIL  %5.2f s\n" $$run $$took; grep "BENCH FAIL" $(TB_DIR)/$$run.log | head -5; failed=1; \
	  fi; \
	done; \
	grep -h "^FIGURE" $(TB_DIR)/workload.log; \
	exit $$failed
