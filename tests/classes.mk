# Content-class benches of the engine and the top, judged against the throughput budget
# (specification, section "Throughput"): at most 0.40 lost cycles a pixel in every band, and 4.0
# pixels a cycle in pass one, and in pass two where a class codes at most 32 bits a pixel.

# Release whose design files name the RTL and the bench runs: 1.2 (default) or 1.1
CLASS_RELEASE ?= 1.2
ifeq ($(CLASS_RELEASE),1.2)
CLASS_ENGINE_DESIGN ?= designs/kwle_engine_1_2.json
CLASS_TOP_DESIGN ?= designs/kwle_top_1_2.json
else ifeq ($(CLASS_RELEASE),1.1)
CLASS_ENGINE_DESIGN ?= designs/kwle_engine.json
CLASS_TOP_DESIGN ?= design.json
else
$(error CLASS_RELEASE is 1.2 or 1.1, not $(CLASS_RELEASE))
endif

# The stall counter splits each band's lost cycles into bucket and history stalls
CLASS_CHECKERS ?= tb/kwle_engine_stall_checks.sv tb/kwle_claims.sv tb/kwle_engine_stall_counts.sv
CLASS_DIR := $(BUILD)/bench_classes

# bench_classes FORM, FOLDER: the engine's conflicts run and the top's dr4 run with that form of the
# class set; both benches are built one after the other with THREADS threads
define bench_classes
	@rm -rf $(2)/engine/*/*.log $(2)/top/*/*.log
	@mkdir -p $(2)
	BUILD_DIR=$(2)/engine JOBS=$(THREADS) DESIGN=$(CLASS_ENGINE_DESIGN) CHECKERS="$(CLASS_CHECKERS)" \
		EXTRA_ARGS=+classes=$(1) tests/run_bench.sh engine conflicts > $(2)/engine.txt 2>&1; \
		status=$$?; cat $(2)/engine.txt; test $$status = 0
	BUILD_DIR=$(2)/top JOBS=$(THREADS) DESIGN=$(CLASS_TOP_DESIGN) CHECKERS="$(CLASS_CHECKERS)" \
		EXTRA_ARGS=+classes=$(1) tests/run_bench.sh top dr4 > $(2)/top.txt 2>&1; \
		status=$$?; cat $(2)/top.txt; test $$status = 0
	$(PYTHON) tests/gen_classes.py --summary $(2)/engine $(2)/top $(2)/summary.txt
endef

.PHONY: bench-classes bench-classes-short
bench-classes:
	$(call bench_classes,full,$(CLASS_DIR))

bench-classes-short:
	$(call bench_classes,short,$(CLASS_DIR)_short)

# The class cases' expected outputs of both releases must be what the model writes now: the cases
# target's check of tests/cases and tests/cases_1_2 covers them once they are written again here
.PHONY: cases-classes
cases-classes: model
	$(PYTHON) tests/gen_classes.py --model $(abspath $(BUILD))/model/kwle_model
	$(PYTHON) tests/gen_classes.py --model $(abspath $(BUILD))/model/kwle_model --schedule 1.2

cases: cases-classes
