###############################################################################
# b0_bench.mk  A0 bench runs on the patched B0 RTL
###############################################################################

# Runs of the A0 bench that the B0 sign-off configuration has no room for.
# ring_registers is not among them: it sets CONTROL, which reads back in B0,
# and its B0 form b0_ring_registers is in design_b0.json.
B0_BENCH_RUNS ?= both_resets
B0_BENCH_HOME ?= $(B0_HOME)/bench
B0_BENCH_KIT  := $(FLOW_HOME)/platforms/asap7/verilog

B0_BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 --x-initial unique --x-assign unique

# The RTL instantiates the kit's clock gate, which has no Verilog model that
# Verilator can run, so the bench gets this behavioural one.
define B0_BENCH_ICG
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    logic enable_latch;
    always_latch
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
endef
export B0_BENCH_ICG

.PHONY: b0-bench

b0-bench: $(B0_STAMPS)/src.done
	rm -rf $(B0_BENCH_HOME)
	mkdir -p $(B0_BENCH_HOME)

# Models. The kit's SRAM models OR a write into the old word, while the
# wrappers expect a plain write, as the sign-off bench gives them.
	printf '%s\n' "$$B0_BENCH_ICG" > $(B0_BENCH_HOME)/icg.sv
	for macro in fakeram_256x64 fakeram7_256x32; do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
	    $(B0_BENCH_KIT)/$$macro.v > $(B0_BENCH_HOME)/$$macro.v; \
	  grep -q 'mem\[addr_in\] <= (wd_in);' $(B0_BENCH_HOME)/$$macro.v || exit 1; \
	done

# Bench
	verilator $(B0_BENCH_FLAGS) -j $(B0_CORES) --Mdir $(B0_BENCH_HOME)/obj \
	  --top-module fortore_hmm_tb -o bench \
	  $(B0_BENCH_HOME)/fakeram_256x64.v $(B0_BENCH_HOME)/fakeram7_256x32.v $(B0_BENCH_HOME)/icg.sv \
	  $(sort $(wildcard $(B0_SRC)/rtl/*.v)) $(B0_SRC)/tb/fortore_hmm_tb.sv \
	  > $(B0_BENCH_HOME)/build.log 2>&1 || { tail -n 20 $(B0_BENCH_HOME)/build.log; exit 1; }

# Runs, each judged by its exit code and last line
	@status=0; \
	for run in $(B0_BENCH_RUNS); do \
	  log=$(B0_BENCH_HOME)/$$run.log; \
	  $(B0_BENCH_HOME)/obj/bench +verilator+seed+1 +test=$$run +period_ns=1.25 > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    grep -m 3 'MISMATCH\|BENCH FAIL' $$log; echo "FAIL  $$run (exit $$code), log in $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
