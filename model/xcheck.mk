# Reference model against the bench, included by the top Makefile

XCHECK_WORK = build/xcheck
XCHECK_BENCH = $(XCHECK_WORK)/obj/bench
XCHECK_RUNS = workload collide pause backpressure config rst_main rst_chan rst_twice_a rst_twice_b rst_chan_main
XCHECK_CORRUPT = col_rd_data:3000:17

.PHONY: model-xcheck

# Build the traced bench in its own folder. Include this file after tb/bench.mk, which sets the file lists.
$(XCHECK_BENCH): design.json $(RTL_FILES) $(TB_FILES)
	mkdir -p $(XCHECK_WORK)
	$(VERILATOR_BENCH) -Mdir $(XCHECK_WORK)/obj $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(TB_FILES) > $(XCHECK_WORK)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(XCHECK_WORK)/build.log; exit 1; }

# Compare every run, then check that one flipped output bit fails
model-xcheck: $(XCHECK_BENCH)
	python3 scripts/model_xcheck.py --bench $(XCHECK_BENCH) --work $(XCHECK_WORK) $(XCHECK_RUNS)
	@python3 scripts/model_xcheck.py --work $(XCHECK_WORK) --from-log --corrupt $(XCHECK_CORRUPT) workload > $(XCHECK_WORK)/corrupt.log 2>&1; \
	  status=$$?; \
	  grep -E '^model-xcheck: (corrupt|first mismatch)' $(XCHECK_WORK)/corrupt.log; \
	  if [ $$status -eq 1 ] && grep -q "^model-xcheck: first mismatch in cycle $(word 2,$(subst :, ,$(XCHECK_CORRUPT)))," $(XCHECK_WORK)/corrupt.log; then \
	    echo "model-xcheck: the flipped bit was found, as it must be"; \
	  else \
	    echo "MODEL XCHECK FAIL: the flipped bit in $(XCHECK_CORRUPT) went unnoticed (status $$status), see $(XCHECK_WORK)/corrupt.log"; \
	    exit 1; \
	  fi
