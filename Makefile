# Kerman-WLE build: synthesis and layout up to global placement, for the engine and the top.
# Each stage is redone when the content of its inputs changes (scripts/content_stamp.py).

include tools/tools.mk

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
FLAVOURS := LVT RVT SLVT
CELL_LIBS := $(foreach v,$(FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(v)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(v)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(v)_SS_nldm_211120.lib.gz)
MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach v,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
	$(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
KIT := $(CELL_LIBS) $(MACRO_LIBS) $(KIT_LEFS) $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl

RTL := $(sort $(wildcard rtl/*.sv))
RTL_ORDERED := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))
FLOW_COMMON := flow/common.tcl flow/settings.tcl
STAMP = $(PYTHON) scripts/content_stamp.py

KIT_DIR := $(BUILD)/kit
BANNED := $(KIT_DIR)/banned_cells.txt
E := $(BUILD)/kwle_engine
T := $(BUILD)/kwle_top

.PHONY: FORCE kit synth-engine floorplan-engine scan-engine pdn-engine place-engine views-engine check-engine \
	synth-top floorplan-top scan-top pdn-top place-top check-top pictures ci-flow versions clean-engine clean-top
.DELETE_ON_ERROR:

ci-flow: place-engine check-engine

# Kit update: banned cells from the Liberty
$(KIT_DIR)/banned.sha: FORCE
	@$(STAMP) $@ scripts/kit_cells.py $(CELL_LIBS)
$(BANNED): $(KIT_DIR)/banned.sha
	$(PYTHON) scripts/kit_cells.py banned -o $@ $(CELL_LIBS)
kit: $(BANNED)

# Synthesis
$(E)/sources.f $(T)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_ORDERED)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/synth.sha: FORCE $(E)/sources.f $(BANNED)
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk constraints/kwle_engine.sdc $(E)/sources.f $(RTL_ORDERED) \
		$(BANNED) $(KIT) --setting "threads $(THREADS)"
$(E)/synth.v: $(E)/synth.sha $(E)/sources.f $(BANNED)
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_engine $(E) $(E)/sources.f constraints/kwle_engine.sdc $(BANNED) \
		> $(E)/synth.log 2>&1 || { tail -20 $(E)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_engine \
		-o $(E)/synth_mix.txt $@
synth-engine: $(E)/synth.v

$(T)/synth.sha: FORCE $(T)/sources.f $(BANNED) $(E)/views/kwle_engine.lib
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk constraints/kwle_top.sdc $(T)/sources.f $(RTL_ORDERED) \
		$(BANNED) $(KIT) $(E)/views/kwle_engine.lib --setting "threads $(THREADS)"
$(T)/synth.v: $(T)/synth.sha $(T)/sources.f $(BANNED) $(E)/views/kwle_engine.lib
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_top $(T) $(T)/sources.f constraints/kwle_top.sdc $(BANNED) \
		$(E)/views/kwle_engine.lib > $(T)/synth.log 2>&1 || { tail -20 $(T)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_top \
		--block kwle_engine -o $(T)/synth_mix.txt $@
synth-top: $(T)/synth.v

# Layout stages: floorplan, scan swap, power grid, global placement
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) BANNED_CELLS=$(abspath $(BANNED)) \
	ENGINE_LEF=$(abspath $(E)/views/kwle_engine.lef) ENGINE_LIB=$(abspath $(E)/views/kwle_engine.lib)

# stage(level, directory, stage, script, sourced scripts, inputs)
define stage
$(2)/$(3).sha: FORCE $(6)
	@$$(STAMP) $$@ $(4) $(5) $(FLOW_COMMON) constraints/$(1).sdc $(6) $$(BANNED) $$(KIT) --setting "threads $$(THREADS)"
$(2)/$(3).odb: $(2)/$(3).sha $(6)
	$$(LAYOUT_ENV) LEVEL=$(1) BUILD_DIR=$$(abspath $(2)) NETLIST=$$(abspath $(2)/synth.v) \
		$$(PNR) $(4) > $(2)/$(3).log 2>&1 || { tail -20 $(2)/$(3).log; exit 1; }
endef

$(eval $(call stage,kwle_engine,$(E),1_floorplan,flow/floorplan_engine.tcl,flow/spares.tcl,$(E)/synth.v))
$(eval $(call stage,kwle_engine,$(E),2_scan,flow/scan_swap.tcl,,$(E)/1_floorplan.odb))
$(eval $(call stage,kwle_engine,$(E),3_pdn,flow/pdn_engine.tcl,,$(E)/2_scan.odb))
$(eval $(call stage,kwle_engine,$(E),4_place,flow/place.tcl,flow/scan_stitch.tcl,$(E)/3_pdn.odb))
$(eval $(call stage,kwle_top,$(T),1_floorplan,flow/floorplan_top.tcl,flow/spares.tcl,$(T)/synth.v $(E)/views/kwle_engine.lef))
$(eval $(call stage,kwle_top,$(T),2_scan,flow/scan_swap.tcl,,$(T)/1_floorplan.odb))
$(eval $(call stage,kwle_top,$(T),3_pdn,flow/pdn_top.tcl,,$(T)/2_scan.odb))
$(eval $(call stage,kwle_top,$(T),4_place,flow/place.tcl,flow/scan_stitch.tcl flow/top_pins.tcl,$(T)/3_pdn.odb))

# Engine views for the top
$(E)/views.sha: FORCE $(E)/4_place.odb
	@$(STAMP) $@ flow/views.tcl $(FLOW_COMMON) constraints/kwle_engine.sdc $(E)/4_place.odb
$(E)/views/kwle_engine.lib $(E)/views/kwle_engine.lef &: $(E)/views.sha $(E)/4_place.odb
	$(LAYOUT_ENV) LEVEL=kwle_engine BUILD_DIR=$(abspath $(E)) $(PNR) flow/views.tcl > $(E)/views.log 2>&1 \
		|| { tail -20 $(E)/views.log; exit 1; }

synth-engine: $(E)/synth.v
floorplan-engine: $(E)/1_floorplan.odb
scan-engine: $(E)/2_scan.odb
pdn-engine: $(E)/3_pdn.odb
place-engine: $(E)/4_place.odb
views-engine: $(E)/views/kwle_engine.lib
floorplan-top: $(T)/1_floorplan.odb
scan-top: $(T)/2_scan.odb
pdn-top: $(T)/3_pdn.odb
place-top: $(T)/4_place.odb

# Floorplan and scan checks on the placed DEF
check-engine: $(E)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_engine --build $(E) --platform $(PLATFORM)
check-top: $(T)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_top --build $(T) --platform $(PLATFORM) \
		--engine-lef $(E)/views/kwle_engine.lef --engine-chains $(E)/chains.txt

# Pictures of each checkpoint
pictures:
	@for stage in $(wildcard $(E)/[1-4]_*.def $(T)/[1-4]_*.def); do \
		echo "picture $${stage%.def}.png"; \
		QT_QPA_PLATFORM=offscreen DEF=$$stage IMAGE=$${stage%.def}.png ENGINE_LEF=$(abspath $(E)/views/kwle_engine.lef) \
			$(VIEWER) flow/picture.tcl > $${stage%.def}.picture.log 2>&1 || exit 1; \
	done

versions:
	@$(TOOL_VERSIONS)

clean-engine:
	rm -rf $(E)
clean-top:
	rm -rf $(T)

# Continuous integration: sign-off of the sources and benches at both levels,
# the model and its decode test, the engine's flow through placement with its
# checks, and the early sign-off of both levels.
CI_OUT := $(BUILD)/ci
VENV := $(BUILD)/venv

.PHONY: ci ci-signoff ci-model ci-early model cases
ci: ci-signoff ci-model ci-flow ci-early

ci-signoff:
	signoff run signoff/kwle_engine.toml --only lock,design,bench --out $(CI_OUT)/engine
	signoff run signoff/kwle_top.toml --only lock,design,bench --out $(CI_OUT)/top

$(VENV)/bin/python:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pillow

model:
	$(MAKE) -C model BUILD_DIR=$(abspath $(BUILD))/model

# The committed expected outputs must be what the model writes now.
cases: model
	$(PYTHON) tests/gen_cases.py --model $(abspath $(BUILD))/model/kwle_model
	git diff --exit-code --stat -- tests/cases

ci-model: cases $(VENV)/bin/python
	$(VENV)/bin/python tests/decode_test.py

ci-early: $(E)/4_place.odb $(T)/synth.v
	signoff run signoff/kwle_engine.toml --early $(E)/4_place.def
	signoff run signoff/kwle_top.toml --early $(T)/synth.v
