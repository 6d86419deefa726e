# Siquijor-SOS build

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
NUM_CORES ?= 8
DESIGN_CONFIG = flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sos/base
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/sos/base
REPORTS = $(FLOW_WORK)/reports
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
PDK_ROOT ?= /opt/pdk
CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

CHECK_ENV = LIBERTY="$(CELL_LIBS) $(SRAM_LIBS)" FLOW_SDC=constraints/sos_flow.sdc

.PHONY: ci synth floorplan place cts route gds views ci-place ci-flow report check-floorplan check-floorplan-fails check-grid-fails early clean-flow clock-report clock-report-fails signoff

# Flow stages
synth:
	$(ORFS) synth
	DATABASE=$(RESULTS)/1_synth.odb $(OPENROAD) flow/scan_replace.tcl
	mkdir -p $(REPORTS)
	python3 flow/synth_report.py $(RESULTS)/1_2_yosys.v $(REPORTS)/synth_cells.txt $(CELL_LIBS) $(SRAM_LIBS)

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# Hand-off views of the routed database
# The LEF and a timing model for each corner, one OpenROAD session a corner,
# beside copies of the GDS, netlist, SPEF and SDC.
VIEWS = build/views
VIEWS_ENV = FLOW_RESULTS=$(RESULTS) VIEWS=$(VIEWS)
views: gds
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(VIEWS)/
	CORNER=slow LIBERTY="$(CELL_LIBS) $(SRAM_LIBS)" $(VIEWS_ENV) $(OPENROAD) flow/views.tcl
	CORNER=typ LIBERTY="$(TYP_LIBS)" $(VIEWS_ENV) $(OPENROAD) flow/views.tcl
	CORNER=fast LIBERTY="$(FAST_LIBS)" $(VIEWS_ENV) $(OPENROAD) flow/views.tcl

# CI flow, through global placement
ci-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-flow: ci-place
	DATABASE=$(CI_DATABASE) $(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) early EARLY_DATABASE=$(CI_DATABASE)

# Reports on the placed or, with REPORT_STAGE=6_final, the routed database
REPORT_STAGE ?= 3_place
report:
	mkdir -p $(REPORTS)
	cp $(FLOW_WORK)/reports/ihp-sg13g2/sos/base/outline.rpt $(REPORTS)/
	QT_QPA_PLATFORM=offscreen REPORT_STAGE=$(REPORT_STAGE) FLOW_HOME=$(FLOW_HOME) FLOW_SDC=constraints/sos_flow.sdc FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) SLOW_LIBS="$(CELL_LIBS) $(SRAM_LIBS)" \
	  FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/report.tcl > $(REPORTS)/report_$(REPORT_STAGE).log

# Floorplan and scan targets on the placed database
CHECK_DATABASE ?= $(RESULTS)/3_place.odb
check-floorplan:
	DATABASE=$(CHECK_DATABASE) $(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a placement that breaks the targets
check-floorplan-fails:
	mkdir -p build/checks
	DATABASE=$(CHECK_DATABASE) BAD_DATABASE=build/checks/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	! DATABASE=build/checks/bad_floorplan.odb $(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# The supply check must stop on a grid that leaves the SRAMs cut off
check-grid-fails:
	mkdir -p build/checks
	! DATABASE=$(RESULTS)/2_3_floorplan_tapcell.odb $(OPENROAD) tests/cases/grid_unjoined.tcl > build/checks/grid_unjoined.log 2>&1
	grep -q 'PSM-0069' build/checks/grid_unjoined.log
	@echo "check-grid-fails: the supply check stopped on the unjoined grid, as it must"

# Clock insertion delay and skew, one corner a session
CLOCK_DATABASE ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)
CLOCK_OUT ?= build/clock
clock-report:
	mkdir -p $(CLOCK_OUT)
	DATABASE=$(CLOCK_DATABASE) SPEF="$(CLOCK_SPEF)" CORNER=slow OUT=$(CLOCK_OUT)/slow.txt LIBERTY="$(CELL_LIBS) $(SRAM_LIBS)" \
	  FLOW_HOME=$(FLOW_HOME) FLOW_SDC=constraints/sos_flow.sdc $(OPENROAD) scripts/clock_report.tcl
	DATABASE=$(CLOCK_DATABASE) SPEF="$(CLOCK_SPEF)" CORNER=fast OUT=$(CLOCK_OUT)/fast.txt LIBERTY="$(FAST_LIBS)" \
	  FLOW_HOME=$(FLOW_HOME) FLOW_SDC=constraints/sos_flow.sdc $(OPENROAD) scripts/clock_report.tcl

# The clock report must reject a database without a tree
clock-report-fails:
	! $(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(RESULTS)/3_place.odb CLOCK_SPEF= CLOCK_OUT=build/clock/fails

# Sign-off constraints and taps on the placed database
EARLY_DATABASE ?= $(RESULTS)/3_place.odb
early:
	signoff run signoff/sos.toml -j $(NUM_CORES) --early $(EARLY_DATABASE) --out build/signoff/sos_early

clean-flow:
	rm -rf $(FLOW_WORK)

# Scan shift through every chain of a netlist
NETLIST ?= $(RESULTS)/6_final.v
OUT ?= build/scan
.PHONY: scan-shift scan-shift-fails
scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(OUT)

# The check must fail on a copy with chain 7 cut and chain 0 run into chain 1
scan-shift-fails:
	mkdir -p $(OUT)/fails
	sed -f tests/cases/scan_broken_chains.sed $(NETLIST) > $(OUT)/fails/broken.v
	! scripts/scan_shift.sh $(OUT)/fails/broken.v $(OUT)/fails
	grep -q -E '^ +1 +clk .*longer than 700' $(OUT)/fails/scan.log
	grep -q -E '^ +7 +clk .*broken' $(OUT)/fails/scan.log
	@echo "scan-shift-fails: the check failed on both broken chains, as it must"

# Full sign-off from a clean checkout
# The layout is built to GDS, then the sign-off command and the project's own
# checks run. Every step runs even when an earlier one fails; the results are
# listed in build/signoff_logs/results.
SIGNOFF_LOGS = build/signoff_logs
signoff: gds
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/results
	@$(call run_step,$(SIGNOFF_LOGS),signoff,signoff run signoff/sos.toml -j $(NUM_CORES))
	@$(call run_step,$(SIGNOFF_LOGS),report,$(MAKE) --no-print-directory report REPORT_STAGE=6_final)
	@$(call run_step,$(SIGNOFF_LOGS),scan-shift,$(MAKE) --no-print-directory scan-shift)
	@$(call run_step,$(SIGNOFF_LOGS),clock-report,$(MAKE) --no-print-directory clock-report)
	@$(call run_step,$(SIGNOFF_LOGS),floorplan-check,$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(RESULTS)/6_final.odb)
	@$(call run_step,$(SIGNOFF_LOGS),xcheck,$(MAKE) --no-print-directory xcheck)
	@passed=$$(grep -c '^passed' $(SIGNOFF_LOGS)/results); \
	  failed=$$(grep -c '^FAILED' $(SIGNOFF_LOGS)/results); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# Continuous integration
# Every step runs even when an earlier one fails, and each prints its result.
# The floorplan steps take the database that global placement left.
CI_LOGS = build/ci
comma = ,
CI_DATABASE = $(RESULTS)/3_3_place_gp.odb
run_step = log=$(1)/$(2).log; \
  start=$$(date +%s); \
  echo "$(2) running"; \
  if $(3) > $$log 2>&1; then result=passed; else result=FAILED; fi; \
  echo "$$result $(2)" >> $(1)/results; \
  echo "$(2) $$result in $$(( $$(date +%s) - start )) s, log $$log"; \
  grep -h -E '^SIGNOFF |PASSED|FAILED|XCHECK|SCAN |CLOCK REPORT|^[0-9]+ passed' $$log | tail -n 2 | sed 's/^/  /'; \
  if [ $$result = FAILED ]; then tail -n 20 $$log | sed 's/^/  | /'; fi
ci_step = $(call run_step,$(CI_LOGS),$(1),$(2))

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/results
	@$(call ci_step,model,python3 -m pytest -q model/test_model.py)
	@$(call ci_step,signoff,signoff run signoff/sos.toml -j $(NUM_CORES) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
	@$(call ci_step,flow,$(MAKE) --no-print-directory ci-place)
	@$(call ci_step,floorplan-check,$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(CI_DATABASE))
	@$(call ci_step,early,$(MAKE) --no-print-directory early EARLY_DATABASE=$(CI_DATABASE))
	@$(call ci_step,floorplan-check-fails,$(MAKE) --no-print-directory check-floorplan-fails CHECK_DATABASE=$(CI_DATABASE))
	@$(call ci_step,grid-check-fails,$(MAKE) --no-print-directory check-grid-fails)
	@$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck)
	@$(call ci_step,xcheck-fail-demo,$(MAKE) --no-print-directory xcheck-fail-demo)
	@$(call ci_step,model-xcheck,$(MAKE) --no-print-directory model-xcheck)
	@passed=$$(grep -c '^passed' $(CI_LOGS)/results); \
	  failed=$$(grep -c '^FAILED' $(CI_LOGS)/results); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

include tb/bench.mk
include model/murphi/model.mk
include model/xcheck.mk
