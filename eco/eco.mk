# Rev B early-stall ECO, included by the top Makefile

ECO_SOURCES = build/eco/src
ECO_VARIANT = revb
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sos/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/sos/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/sos/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
ECO_ROUTE_ITERATIONS ?= 3

.PHONY: eco-src eco-synth eco-patch eco eco-bench eco-depth2 eco-model-xcheck eco-late-demo eco-scan-shift eco-signoff \
  eco-ci eco-xcheck eco-clock-report eco-check-floorplan

# Copy the checkout and apply the rev B patch to the copy
# eco-src always makes a new copy. The other targets make one only when the
# patch or a tracked file is newer than the copy. A patch that does not apply
# without fuzz fails, and leaves no stamp.
ECO_APPLIED = build/eco/applied
eco-src:
	rm -f $(ECO_APPLIED)
	$(MAKE) --no-print-directory $(ECO_APPLIED)

$(ECO_APPLIED): eco/revb.patch $(wildcard $(shell git ls-files 2>/dev/null))
	rm -rf $(ECO_SOURCES) $@
	mkdir -p $(ECO_SOURCES)
	git ls-files | tar -cf - -T - | tar -xf - -C $(ECO_SOURCES)
	cd $(ECO_SOURCES) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/revb.patch
	touch $@

# Synthesize the patched RTL, the netlist that equivalence compares with
eco-synth: $(ECO_APPLIED)
	cd $(ECO_SOURCES) && $(ECO_ORFS) synth

# Copy the cones of the changed registers from that netlist
eco-patch: eco-synth
	python3 eco/cones.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/eco_patch.json \
	  --registers 'u_fill.early_stall' 'u_sched.flags_pair_q*' --liberty $(CELL_LIBS)

# Edit, place and route the change on rev A's routed database, then report and stream it
# The edits end with a globally routed database, which the detailed route
# reads in a session of its own.
eco: eco-patch $(RESULTS)/6_final.odb
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	ECO_START=$(RESULTS)/6_final.odb ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_REPORTS=$(ECO_REPORTS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(OPENROAD) flow/eco_revb.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep '^ECO:' $(ECO_LOGS)/6_0_eco.log
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(OPENROAD) flow/eco_route.tcl > $(ECO_LOGS)/6_0_eco_route.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_0_eco_route.log; exit 1; }
	grep -E '^ECO:|Number of violations' $(ECO_LOGS)/6_0_eco_route.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

# The patched testbench, the reference model and the four-state check on the patched RTL
eco-bench: $(ECO_APPLIED)
	$(MAKE) -C $(ECO_SOURCES) --no-print-directory bench NUM_CORES=$(NUM_CORES)

eco-model-xcheck: $(ECO_APPLIED)
	$(MAKE) -C $(ECO_SOURCES) --no-print-directory model-xcheck NUM_CORES=$(NUM_CORES)

eco-xcheck: $(ECO_APPLIED)
	$(MAKE) -C $(ECO_SOURCES) --no-print-directory xcheck

# The patched bench at WIN_DEPTH = 2, with the early-stall bit raised over full windows
eco-depth2: $(ECO_APPLIED)
	$(MAKE) -C $(ECO_SOURCES) --no-print-directory test-depth2 NUM_CORES=$(NUM_CORES) \
	  DEPTH2_RUNS='+test=collide +test=workload +test=early_raise'

# A rev B design that applies the early-stall bit a cycle late must fail the bench and the model comparison
ECO_LATE = build/eco/late

eco-late-demo: $(ECO_APPLIED)
	rm -rf $(ECO_LATE)
	mkdir -p $(ECO_LATE)
	tar -cf - -C $(ECO_SOURCES) --exclude=./build . | tar -xf - -C $(ECO_LATE)
	patch -d $(ECO_LATE) -p1 --no-backup-if-mismatch < tests/cases/revb_early_late.patch
	$(MAKE) -C $(ECO_LATE) --no-print-directory build/xcheck/obj/bench NUM_CORES=$(NUM_CORES)
	@cd $(ECO_LATE) && if scripts/run_bench.sh build/xcheck/obj/bench build/late +test=early_raise; then \
	  echo "eco-late-demo: the bench passed a bit applied a cycle late"; exit 1; \
	fi
	@cd $(ECO_LATE) && grep -q 'BENCH FAIL cycle [0-9]* [a-z]*_rq_ready expected' build/late/run.test=early_raise.log \
	  || { echo "eco-late-demo: the bench failed, but on no read ready"; exit 1; }
	@cd $(ECO_LATE) && python3 scripts/model_xcheck.py --bench build/xcheck/obj/bench --work build/late early_raise \
	  > build/late/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -E '^model-xcheck: (first mismatch|.*early stall)' build/late/xcheck.log; \
	  if [ $$status -eq 1 ] && grep -q '^model-xcheck: first mismatch in cycle' build/late/xcheck.log; then \
	    echo "eco-late-demo: the bench and the model comparison failed on the late bit, as they must"; \
	  else \
	    echo "eco-late-demo: the model comparison did not report the late bit (status $$status), see $(ECO_LATE)/build/late/xcheck.log"; \
	    exit 1; \
	  fi

# Scan shift through every chain of the ECO netlist
eco-scan-shift:
	scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v build/eco/scan

# Clock report and floorplan check of the ECO's final database
eco-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SPEF="$(wildcard $(ECO_RESULTS)/6_final.spef)" CLOCK_OUT=build/eco/clock

eco-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb

eco-signoff: $(ECO_APPLIED)
	signoff run signoff/sos_eco.toml -j $(NUM_CORES) --out build/signoff/sos_eco

# The groups that need only the sources, as CI runs them
eco-ci: $(ECO_APPLIED)
	signoff run signoff/sos_eco.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/sos_eco_ci
