# Murphi models of the collision protocol

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_CC := cc -O2 -mcx16 -pthread
RUMUR := rumur

# Runs as model:name:CONSTANT=value, each expected to pass
MODEL_RUNS := \
	sos_messages:messages \
	sos_messages:messages_depth1:WIN_DEPTH=1 \
	sos_pipeline:pipeline \
	sos_pipeline:pipeline_depth1:WIN_DEPTH=1 \
	sos_pipeline:pipeline_rev_b:EARLY_STALL=true:ITERATIONS=1

# Variants that drop one rule, each expected to report a violation
MODEL_VARIANTS := \
	sos_messages:messages_broken_merge:BROKEN_MERGE=true \
	sos_messages:messages_broken_block:BROKEN_BLOCK=true \
	sos_pipeline:pipeline_broken_joint:BROKEN_JOINT=true \
	sos_pipeline:pipeline_broken_reserve:BROKEN_RESERVE=true \
	sos_pipeline:pipeline_reservation_kept:PASS_RESERVATION=false \
	sos_pipeline:pipeline_rev_b_every_bank:EARLY_STALL=true:EVERY_BANK=true:ITERATIONS=1

# Build, run and judge one entry: $(1) is the entry, $(2) is pass or fail.
# Deadlock detection is off because the liveness property covers progress
# and a finished run has no rule left to fire.
model_check = \
	set -- $(subst :, ,$(1)); \
	source=$$1; \
	name=$$2; \
	shift 2; \
	build=$(MODEL_BUILD)/$$name; \
	: > $$build.sed; \
	for edit in "$$@"; do \
		echo "s/^  $${edit%%=*}: .*;/  $${edit%%=*}: $${edit\#*=};/" >> $$build.sed; \
	done; \
	sed -f $$build.sed $(MODEL_DIR)/$$source.m > $$build.m; \
	for edit in "$$@"; do \
		grep -q "^  $${edit%%=*}: $${edit\#*=};" $$build.m || { echo "model $$name: cannot set $$edit"; exit 1; }; \
	done; \
	echo "model $$name: building"; \
	$(RUMUR) --deadlock-detection off --output $$build.c $$build.m > $$build.rumur.log 2>&1 || { cat $$build.rumur.log; exit 1; }; \
	$(MODEL_CC) -o $$build $$build.c || exit 1; \
	echo "model $$name: checking"; \
	start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $$build > $$build.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states' $$build.log | tail -n 1); \
	violation=$$(grep -A 2 -E 'error trace for the error|property .* violated' $$build.log | grep -v -E 'error trace|^\s*$$' | head -n 1 | sed 's/^\s*//'); \
	if [ $$status -eq 124 ]; then \
		echo "model $$name: FAIL, over $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $$build.log; then \
		verdict="no error found"; \
	elif [ $$status -eq 1 ] && grep -q 'error(s) found' $$build.log; then \
		verdict="violation: $$violation"; \
	else \
		echo "model $$name: FAIL, checker exit $$status"; exit 1; \
	fi; \
	echo "model $$name: $$verdict, $$states in $$seconds s"; \
	case "$(2):$$verdict" in \
		pass:no*|fail:violation*) ;; \
		*) echo "model $$name: FAIL, expected $(2)"; exit 1 ;; \
	esac

.PHONY: model model-variants

model:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(foreach run,$(MODEL_RUNS),($(call model_check,$(run),pass)) &&) echo "model: all runs passed"

model-variants:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(foreach run,$(MODEL_VARIANTS),($(call model_check,$(run),fail)) &&) echo "model: every variant reported its violation"
