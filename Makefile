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

.PHONY: ci synth floorplan place cts route route-eco gds views ci-place ci-flow report check-floorplan check-floorplan-fails check-grid-fails early clean-flow clock-report clock-report-fails signoff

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
	$(ORFS) grt
	$(MAKE) --no-print-directory $(RESULTS)/5_2_route.odb
	$(ORFS) route

# Detailed route in single passes (flow/detail_route_steps.tcl)
# With ROUTE_DEADLINE (seconds since 1970) the route stops before a pass
# that would end after it, saves its database and fails; make route then
# goes on from that database. A route continued so does not count or mend
# the faults that it read back: layout-48's router counted 85 after pass 24
# where sign-off found 23,041, so run the route to its end in one session.
# ROUTE_STEPS_END is the last pass, as the flow's
# DETAILED_ROUTE_END_ITERATION.
ROUTE_STEPS_END ?= 24
ROUTE_DEADLINE ?= 0
ORFS_REPORTS = $(REPORTS)/ihp-sg13g2/sos/base

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb flow/detail_route_steps.tcl
	mkdir -p $(LOGS) $(ORFS_REPORTS)
	STEPS_START=$(RESULTS)/5_1_grt.odb STEPS_SAVED=$(RESULTS)/5_2_route_steps.odb STEPS_STATE=$(RESULTS)/5_2_route_steps.txt \
	  STEPS_OUT=$@ STEPS_DRT_OUT=$(RESULTS)/5_2_route_drt.odb STEPS_REPORTS=$(ORFS_REPORTS) STEPS_MAZE=$(RESULTS)/maze.log \
	  STEPS_END=$(ROUTE_STEPS_END) STEPS_DEADLINE=$(ROUTE_DEADLINE) \
	  $(OPENROAD) flow/detail_route_steps.tcl > $(LOGS)/5_2_route_steps.log 2>&1 || { tail -n 20 $(LOGS)/5_2_route_steps.log; exit 1; }
	grep '^Route steps:' $(LOGS)/5_2_route_steps.log

# Repair on the routed database, as a stage of its own
# It starts from the detailed route that the route stage keeps
# (flow/detail_route_post.tcl), so it runs again alone when that changes.
# Its detailed route replaces 5_2_route.odb, and the fill cells are placed
# again from there.
ROUTE_ECO_ITERATIONS ?= 24
route-eco: $(RESULTS)/route_eco.done

$(RESULTS)/route_eco.done: $(RESULTS)/5_2_route_drt.odb flow/route_eco.tcl flow/route_eco_rcx.tcl flow/route_eco_nets.tcl \
  flow/route_eco_drt.tcl flow/route_repair.tcl flow/layer_rc.tcl flow/cut_resistance.tcl flow/clock_gate_join.tcl
	mkdir -p $(LOGS) $(REPORTS)
	ECO_START=$(RESULTS)/5_2_route_drt.odb RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF) ECO_SPEF=$(RESULTS)/5_2_route_eco \
	  $(OPENROAD) flow/route_eco_rcx.tcl > $(LOGS)/5_2_route_eco_rcx.log 2>&1 || { tail -n 20 $(LOGS)/5_2_route_eco_rcx.log; exit 1; }
	grep '^Route ECO:' $(LOGS)/5_2_route_eco_rcx.log
	ECO_START=$(RESULTS)/5_2_route_drt.odb ECO_OUT=$(RESULTS)/5_2_route_eco_grt.odb SLOW_LIBS="$(CELL_LIBS) $(SRAM_LIBS)" \
	  FAST_LIBS="$(FAST_LIBS)" FLOW_SDC=constraints/sos_flow.sdc FLOW_HOME=$(FLOW_HOME) ECO_SPEF=$(RESULTS)/5_2_route_eco \
	  $(OPENROAD) flow/route_eco.tcl > $(LOGS)/5_2_route_eco.log 2>&1 || { tail -n 20 $(LOGS)/5_2_route_eco.log; exit 1; }
	grep '^Route ECO:' $(LOGS)/5_2_route_eco.log
	ECO_START=$(RESULTS)/5_2_route_eco_grt.odb ECO_OUT=$(RESULTS)/5_2_route.odb ECO_REPORTS=$(REPORTS) \
	  ECO_ROUTE_ITERATIONS=$(ROUTE_ECO_ITERATIONS) \
	  $(OPENROAD) flow/route_eco_drt.tcl > $(LOGS)/5_2_route_eco_drt.log 2>&1 || { tail -n 20 $(LOGS)/5_2_route_eco_drt.log; exit 1; }
	grep -E '^Route ECO:|Number of violations' $(LOGS)/5_2_route_eco_drt.log | tail -n 3
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

gds: route route-eco
	$(ORFS) finish

# Hand-off views
# Each revision's views are written from its routed database into
# build/views/REVISION, one OpenROAD session a corner. Rev A is read from
# RESULTS, rev B from the ECO's results, so neither target runs the flow.
VIEWS = build/views
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
ECO_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/sos/eco
ECO_DATABASE ?= $(ECO_RESULTS)/6_final.odb
ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEW_THREADS ?= 2
VIEW_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_CORNERS = slow typ fast
VIEW_LIBS_slow = $(CELL_LIBS) $(SRAM_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
# Wire capacitance of each corner against the nominal extraction rules, the
# factors with which sign-off derives its slow and fast parasitics.
CAP_SCALE_slow = 1.12
CAP_SCALE_typ = 1.0
CAP_SCALE_fast = 0.88

.PHONY: views views-eco view-set
views:
	@$(MAKE) --no-print-directory view-set VIEW_REVISION=rev_a \
	  VIEW_DATABASE=$(RESULTS)/6_final.odb VIEW_NETLIST=$(RESULTS)/6_final.v VIEW_GDS=$(RESULTS)/6_final.gds

views-eco:
	@$(MAKE) --no-print-directory view-set VIEW_REVISION=rev_b \
	  VIEW_DATABASE=$(ECO_DATABASE) VIEW_NETLIST=$(ECO_NETLIST) VIEW_GDS=$(ECO_GDS)

ifdef VIEW_REVISION
VIEW_DIR = $(VIEWS)/$(VIEW_REVISION)
VIEW_FILES = $(VIEW_DIR)/sos_top.gds $(VIEW_DIR)/sos_top.v $(VIEW_DIR)/sos_top.lef \
  $(VIEW_DIR)/sos_top_func.sdc $(VIEW_DIR)/sos_top_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/sos_top_$(corner).lib $(VIEW_DIR)/sos_top_$(corner).spef)
VIEW_ENV = DATABASE=$(VIEW_DATABASE) VIEWS=$(VIEW_DIR)

view-set: $(VIEW_FILES) $(VIEW_DIR)/model_check.txt
	@echo "Views: $(VIEW_REVISION) written to $(VIEW_DIR) from $(VIEW_DATABASE)"

# Stop on a missing database instead of building one
$(VIEW_DATABASE) $(VIEW_NETLIST) $(VIEW_GDS):
	@echo "Views: $@ does not exist. Route the design first, or name its results folder with RESULTS= (rev A) or ECO_RESULTS= (rev B)." >&2
	@exit 1

$(VIEW_DIR)/sos_top.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/sos_top.v: $(VIEW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/sos_top.lef: $(VIEW_DATABASE) flow/views_lef.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) $(VIEW_OPENROAD) flow/views_lef.tcl > $(VIEW_DIR)/lef.log 2>&1 || { tail -n 20 $(VIEW_DIR)/lef.log; exit 1; }
	@grep '^Views:' $(VIEW_DIR)/lef.log

# Inline the interface constraints
# Every mode SDC sources constraints/sos_interface.sdc, which a chip team
# does not have, so the copies carry its text in place of the source line.
inline_sdc = awk '$$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; close($$2); next } { print }'

$(VIEW_DIR)/sos_top_%.sdc: constraints/sos_%.sdc constraints/sos_interface.sdc
	@mkdir -p $(@D)
	$(inline_sdc) $< > $@

# Model constraints: the functional SDC without driving cells
# write_timing_model counts an input's driving cell into every arc from it,
# which the chip's own driver then adds a second time.
$(VIEW_DIR)/sos_top_model.sdc: constraints/sos_func.sdc constraints/sos_interface.sdc
	@mkdir -p $(@D)
	$(inline_sdc) $< | grep -v -E '^[[:space:]]*set_driving_cell' > $@
	@! grep -q -E 'set_driving_cell|^source constraints/' $@
	@grep -q '^create_clock -name clk ' $@

# Parasitics and timing model of one corner, in a session of its own
$(VIEW_DIR)/sos_top_%.lib $(VIEW_DIR)/sos_top_%.spef: $(VIEW_DATABASE) $(VIEW_DIR)/sos_top_model.sdc flow/views.tcl flow/cut_resistance.tcl
	CORNER=$* LIBERTY="$(VIEW_LIBS_$*)" CAP_SCALE=$(CAP_SCALE_$*) TECH_LEF=$(TECH_LEF) RCX_RULES=$(RCX_RULES) \
	  MODEL_SDC=$(VIEW_DIR)/sos_top_model.sdc $(VIEW_ENV) $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/$*.log; exit 1; }
	@grep '^Views:' $(VIEW_DIR)/$*.log

# Read each model back in OpenSTA, slowest corner first
$(VIEW_DIR)/model_check.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/sos_top_$(corner).lib) flow/views_check.tcl
	@rm -f $@
	@slower=""; for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner SLOWER="$$slower" VIEWS=$(VIEW_DIR) sta -no_init -no_splash -exit flow/views_check.tcl \
	    > $(VIEW_DIR)/check_$$corner.log 2>&1 || { cat $(VIEW_DIR)/check_$$corner.log; exit 1; }; \
	  grep '^Views:' $(VIEW_DIR)/check_$$corner.log; \
	  slower="$$slower $$corner"; \
	done
	@cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/check_$(corner).log) | grep '^Views:' > $@
endif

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
# The bad copy leaves clk chains with room only far from the flag flops,
# which the check must see as no room for the rev B flop.
check-floorplan-fails:
	mkdir -p build/checks
	DATABASE=$(CHECK_DATABASE) BAD_DATABASE=build/checks/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	! DATABASE=build/checks/bad_floorplan.odb $(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl > build/checks/bad_floorplan.log 2>&1
	grep -E '^(MISS|FLOORPLAN)' build/checks/bad_floorplan.log
	grep -q '^MISS a clk chain with room for the ECO flop' build/checks/bad_floorplan.log
	@echo "check-floorplan-fails: the check failed on the bad floorplan and on the chains without room, as it must"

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

# Full sign-off of both revisions from a clean checkout
# Rev A is built to GDS and judged, then the rev B ECO is made on its routed
# database and judged. Every step runs even when an earlier one fails, and
# the results are listed in build/signoff_logs/results.
SIGNOFF_LOGS = build/signoff_logs
signoff_step = $(call run_step,$(SIGNOFF_LOGS),$(1),$(MAKE) --no-print-directory $(2))
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/results

	@$(call signoff_step,gds,gds)
	@$(call run_step,$(SIGNOFF_LOGS),signoff,signoff run signoff/sos.toml -j $(NUM_CORES))
	@$(call signoff_step,report,report REPORT_STAGE=6_final)
	@$(call signoff_step,scan-shift,scan-shift)
	@$(call signoff_step,clock-report,clock-report)
	@$(call signoff_step,floorplan-check,check-floorplan CHECK_DATABASE=$(RESULTS)/6_final.odb)
	@$(call signoff_step,xcheck,xcheck)

	@$(call signoff_step,eco-src,eco-src)
	@$(call signoff_step,eco-patch,eco-patch)
	@$(call signoff_step,eco,eco)
	@$(call signoff_step,eco-signoff,eco-signoff)
	@$(call signoff_step,eco-scan-shift,eco-scan-shift)
	@$(call signoff_step,eco-clock-report,eco-clock-report)
	@$(call signoff_step,eco-floorplan-check,eco-check-floorplan)
	@$(call signoff_step,eco-xcheck,eco-xcheck)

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
	@$(call ci_step,eco-src,$(MAKE) --no-print-directory eco-src)
	@$(call ci_step,eco-signoff,$(MAKE) --no-print-directory eco-ci)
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

# Buffered wire delay per mm at the slow corner
WIRE_OUT ?= build/wire_delay
.PHONY: wire-delay
wire-delay:
	mkdir -p $(WIRE_OUT)
	OUT=$(WIRE_OUT) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/wire_delay.tcl

# Global-route trial of a placed database: overflow by area, nets over the
# macros and setup on the global routes
TRIAL_DATABASE ?= $(RESULTS)/3_place.odb
TRIAL_OUT ?= build/route_trial
.PHONY: route-trial
route-trial:
	DATABASE=$(TRIAL_DATABASE) OUT=$(TRIAL_OUT) $(CHECK_ENV) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/route_trial.tcl

# Rev B early-stall ECO
# The patch, the synthesis of the patched RTL, the ECO on rev A's routed
# database and the rev B checks live in eco/eco.mk.
include eco/eco.mk
