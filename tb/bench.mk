# Testbench targets, included by the top Makefile

PDK_ROOT ?= /opt/pdk
BENCH_WORK = build/bench
BENCH_CORES = $(or $(NUM_CORES),8)

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# File lists live in design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
                  --top-module sos_tb -j $(BENCH_CORES) -o bench

.PHONY: bench test-depth2 xcheck xcheck-fail-demo insert-early-demo

# Verilator build and every run of design.json
bench:
	mkdir -p $(BENCH_WORK)/rtl
	$(VERILATOR_BENCH) -Mdir $(BENCH_WORK)/rtl/obj $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(TB_FILES) > $(BENCH_WORK)/rtl/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_WORK)/rtl/build.log; exit 1; }
	scripts/run_bench.sh $(BENCH_WORK)/rtl/obj/bench $(BENCH_WORK)/rtl

# The same bench at WIN_DEPTH = 2. Sign-off runs the design as given, so the override lives in a build copy.
DEPTH2_RUNS = +test=collide +test=workload

test-depth2:
	mkdir -p $(BENCH_WORK)/depth2
	cp $(TB_FILES) $(BENCH_WORK)/depth2/
	sed -i 's/^  sos_top dut (/  sos_top #(.WIN_DEPTH(WIN_DEPTH)) dut (/' $(BENCH_WORK)/depth2/sos_tb.sv
	grep -q 'sos_top #(.WIN_DEPTH(WIN_DEPTH)) dut' $(BENCH_WORK)/depth2/sos_tb.sv
	$(VERILATOR_BENCH) -GWIN_DEPTH=2 -Mdir $(BENCH_WORK)/depth2/obj $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) \
	  $(addprefix $(BENCH_WORK)/depth2/,$(notdir $(TB_FILES))) > $(BENCH_WORK)/depth2/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_WORK)/depth2/build.log; exit 1; }
	scripts/run_bench.sh $(BENCH_WORK)/depth2/obj/bench $(BENCH_WORK)/depth2 $(DEPTH2_RUNS)

# Four-state check of the control outputs after reset (Icarus)
xcheck:
	scripts/xcheck.sh $(BENCH_WORK)/xcheck $(RTL_FILES)

# The same check on a top with an unreset control flop must fail
xcheck-fail-demo:
	@if scripts/xcheck.sh $(BENCH_WORK)/xcheck_fail tests/cases/sos_top_unreset.sv; then \
	  echo "xcheck-fail-demo: the check passed on a broken top"; exit 1; \
	else \
	  echo "xcheck-fail-demo: the check failed on the broken top, as it must"; \
	fi

# The bench on a copy of the RTL whose channel side opens the stream at the
# first chan_clk edge after its answer instead of the third. test=rst_chan must
# fail on a beat accepted before the fifteenth edge after chan_rst_n rises.
INSERT_EARLY = $(BENCH_WORK)/insert_early

insert-early-demo:
	rm -rf $(INSERT_EARLY)
	mkdir -p $(INSERT_EARLY)/src/rtl
	cp $(RTL_FILES) $(INSERT_EARLY)/src/rtl/
	patch -d $(INSERT_EARLY)/src -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/det_fifo_insert_early.patch
	$(VERILATOR_BENCH) -Mdir $(INSERT_EARLY)/obj $(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(INSERT_EARLY)/src/,$(RTL_FILES)) \
	  $(TB_FILES) > $(INSERT_EARLY)/build.log 2>&1 || { grep -m 10 '%Error' $(INSERT_EARLY)/build.log; exit 1; }
	@if scripts/run_bench.sh $(INSERT_EARLY)/obj/bench $(INSERT_EARLY) +test=rst_chan; then \
	  echo "insert-early-demo: test=rst_chan passed a stream opened two edges early"; exit 1; \
	fi
	@grep -q 'det_ready accepted a beat in chan cycle [0-9]* while the channel side is in reset' $(INSERT_EARLY)/run.test=rst_chan.log \
	  || { echo "insert-early-demo: test=rst_chan failed, but not on an early beat"; exit 1; }
	@echo "insert-early-demo: test=rst_chan failed on the early stream, as it must"
