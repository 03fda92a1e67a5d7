# Kerman-WLE build: synthesis and layout to GDS, and the engine's views, for the engine and the top.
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
CORNER_LIBS := $(foreach c,TT FF,$(foreach v,$(FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(v)_$(c)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)_$(c)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)_$(c)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(v)_$(c)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(v)_$(c)_nldm_211120.lib.gz))
KIT_GDS := $(foreach v,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
LAYER_MAP := $(PLATFORM)/KLayout/asap7.lyt
CLOSING := flow/corners.tcl flow/closing.tcl $(CORNER_LIBS) $(PLATFORM)/rcx_patterns.rules
KLAYOUT ?= klayout -zz

# Release that make builds, checks and signs off: 1.0.1 is the kit update's ECO alone, 1.0.2 adds the
# coupling repair, 1.1 lays both levels out again on the updated kit (R11), and 1.2 does so with the engine's
# new front (R12). 1.0.3 and 1.1.1 are 1.0.2 and 1.1 with the top's writer and register file mended by a
# logic ECO. RELEASE_DIR is the stage's folder within each level's ECO folder; under the other releases the
# ECO's targets still build 1.0.2.
RELEASE ?= 1.2
ifeq ($(RELEASE),1.0.1)
RELEASE_DIR := .
else ifneq ($(filter $(RELEASE),1.0.2 1.0.3 1.1 1.1.1 1.2),)
RELEASE_DIR := coupling
else
$(error RELEASE $(RELEASE): expected 1.0.1, 1.0.2, 1.0.3, 1.1, 1.1.1 or 1.2)
endif

RTL := $(sort $(wildcard rtl/*.sv))
RTL_ORDERED := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))
# Release 1.2's RTL: each file of rtl/release_1_2 in place of its namesake in rtl/, and any other file of
# that folder added
RTL_1_2_OWN := $(sort $(wildcard rtl/release_1_2/*.sv))
RTL_1_2 := $(foreach f,$(RTL),$(or $(filter rtl/release_1_2/$(notdir $(f)),$(RTL_1_2_OWN)),$(f))) \
	$(filter-out $(addprefix rtl/release_1_2/,$(notdir $(RTL))),$(RTL_1_2_OWN))
RTL_1_2_ORDERED := $(filter %_pkg.sv,$(RTL_1_2)) $(filter-out %_pkg.sv,$(RTL_1_2))
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(REPAIR_HOOK) $(PNR_PROCS)
# Every layout script reads the layout tool's own commands through flow/common.tcl
export LAYOUT_PROCS := $(abspath $(PNR_PROCS))
STAMP = $(PYTHON) scripts/content_stamp.py

KIT_DIR := $(BUILD)/kit
BANNED := $(KIT_DIR)/banned_cells.txt
E := $(BUILD)/kwle_engine
T := $(BUILD)/kwle_top
ENGINE_VIEWS := $(E)/views/kwle_engine.lef $(foreach c,SS TT FF,$(E)/views/kwle_engine_$(c).lib)

.PHONY: FORCE kit synth-engine floorplan-engine scan-engine pdn-engine place-engine views-engine check-engine \
	cts-engine route-engine final-engine gds-engine picture-engine engine \
	synth-top floorplan-top scan-top pdn-top place-top check-top cts-top route-top final-top gds-top picture-top top \
	pictures ci-flow versions clean-engine clean-top flat-timing flat-inputs-engine flat-inputs-top check-targets
.DELETE_ON_ERROR:

# The engine through placement with its floorplan check, and its placed netlist proved equal to the RTL: release
# 1.0.2's and the delivered release 1.2's
ci-flow: place-engine check-engine equiv-engine check-engine-1-2 equiv-engine-1-2

include tools/equiv.mk

# Kit update: banned cells from the Liberty
$(KIT_DIR)/banned.sha: FORCE
	@$(STAMP) $@ scripts/kit_cells.py $(CELL_LIBS)
$(BANNED): $(KIT_DIR)/banned.sha
	$(PYTHON) scripts/kit_cells.py banned -o $@ $(CELL_LIBS)
kit: $(BANNED)

# Kit update into a folder of its own, which no stage of the frozen flow reads: the banned cells, checked
# against the Liberty functions; the layer RC for estimates and the extraction rules, both with M1 to M7
# capacitance raised
KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_SCALE := 1.10
KIT_UPDATE_RULES ?= $(PLATFORM)/rcx_patterns.rules
KIT_UPDATE_INPUTS := $(PLATFORM)/setRC.tcl flow/common.tcl $(KIT_UPDATE_RULES) $(PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,banned_cells.txt setRC.tcl rcx_patterns.rules report.txt)
.PHONY: kit-update kit-update-timing
$(KIT_UPDATE)/update.sha: FORCE
	@$(STAMP) $@ scripts/kit_update.py scripts/kit_cells.py $(KIT_UPDATE_INPUTS) $(CELL_LIBS) \
		--setting "scale $(KIT_UPDATE_SCALE) M1-M7"
$(KIT_UPDATE_FILES) &: $(KIT_UPDATE)/update.sha
	$(PYTHON) scripts/kit_update.py --set-rc $(PLATFORM)/setRC.tcl --flow-rc flow/common.tcl \
		--rules $(KIT_UPDATE_RULES) --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --layers M1-M7 \
		--scale $(KIT_UPDATE_SCALE) --out $(KIT_UPDATE) $(CELL_LIBS)
kit-update: $(KIT_UPDATE_FILES)

# Margin under the update: each level's final DEF extracted with the kit's rules and with the update's, one
# corner a session, and timed in both modes at SS and FF; the top with the engine's views, and flat with the
# engines' netlists and parasitics. The two rule sets run side by side. A layout older than the committed
# constraints is timed with those it was built to (KIT_TOP_SDC).
KIT_TIMING ?= $(KIT_UPDATE)/timing
KIT_ENGINE_LAYOUT ?= $(E)/final/kwle_engine.def
KIT_TOP_LAYOUT ?= $(T)/final/kwle_top.def
KIT_ENGINE_SDC ?= constraints/kwle_engine.sdc
KIT_TOP_SDC ?= constraints/kwle_top.sdc
KIT_ENGINE_VIEWS ?= $(E)/views
KIT_TIMING_LEVELS ?= kwle_engine kwle_top flat
STA ?= sta
KIT_TIMING_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) ENGINE_LEF=$(abspath $(KIT_ENGINE_VIEWS)/kwle_engine.lef) \
	ENGINE_VIEWS=$(abspath $(KIT_ENGINE_VIEWS))
KIT_TIMING_RUN = $(KIT_TIMING_ENV) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/kit_update_timing.tcl
KIT_TIMING_FLAT = $(KIT_TIMING_ENV) $(STA) -no_init -threads $(THREADS) -exit scripts/kit_update_timing.tcl
kit-update-timing: $(KIT_UPDATE_FILES)
	@for rules in kit update; do \
		dir=$(KIT_TIMING)/$$rules; rm -rf $$dir; mkdir -p $$dir; \
		file=$(KIT_UPDATE)/rcx_patterns.rules; [ $$rules = update ] || file=$(PLATFORM)/rcx_patterns.rules; \
		( set -e; \
		for level in kwle_engine kwle_top; do \
			layout=$(KIT_ENGINE_LAYOUT); [ $$level = kwle_engine ] || layout=$(KIT_TOP_LAYOUT); \
			for corner in SS FF; do \
				STEP=extract LEVEL=$$level CORNER=$$corner RULES=$$file LAYOUT=$$layout OUT=$$dir/$$level \
					$(KIT_TIMING_RUN) > $$dir/$$level.extract_$$corner.log 2>&1; \
			done; \
		done; \
		for level in $(KIT_TIMING_LEVELS); do for mode in func shift; do for corner in SS FF; do \
			sdc=$(KIT_ENGINE_SDC); [ $$level = kwle_engine ] || sdc=$(KIT_TOP_SDC); \
			if [ $$level = flat ]; then run='$(KIT_TIMING_FLAT)'; else run='$(KIT_TIMING_RUN)'; fi; \
			env STEP=time LEVEL=$$level MODE=$$mode CORNER=$$corner SDC=$$sdc OUT=$$dir/$$level \
				ENGINE_OUT=$$dir/kwle_engine TOP_OUT=$$dir/kwle_top $$run > $$dir/$$level.$${mode}_$$corner.log 2>&1; \
			grep -E '^(pass|FAIL) ' $$dir/$$level.$${mode}_$$corner.log; \
		done; done; done ) > $$dir/runs.log 2>&1 & \
	done; \
	wait; \
	STEP=compare LEVELS='$(KIT_TIMING_LEVELS)' BEFORE=$(KIT_TIMING)/kit AFTER=$(KIT_TIMING)/update \
		SUMMARY=$(KIT_TIMING)/summary.txt $(KIT_TIMING_RUN) \
		> $(KIT_TIMING)/compare.log 2>&1; status=$$?; \
	grep -vE '^(OpenROAD|Features|This program|Components|\[INFO)' $(KIT_TIMING)/compare.log; \
	exit $$status

# Synthesis
$(E)/sources.f $(T)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_ORDERED)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/synth.sha: FORCE $(E)/sources.f $(BANNED)
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk constraints/kwle_engine.sdc $(E)/sources.f $(RTL_ORDERED) \
		$(BANNED) $(KIT) --setting "threads $(THREADS)"
$(E)/synth.v: $(E)/synth.sha | $(E)/sources.f $(BANNED)
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_engine $(E) $(E)/sources.f constraints/kwle_engine.sdc $(BANNED) \
		> $(E)/synth.log 2>&1 || { tail -20 $(E)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_engine \
		-o $(E)/synth_mix.txt $@
synth-engine: $(E)/synth.v

$(T)/synth.sha: FORCE $(T)/sources.f $(BANNED) $(E)/views/kwle_engine_SS.lib
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk constraints/kwle_top.sdc $(T)/sources.f $(RTL_ORDERED) \
		$(BANNED) $(KIT) $(E)/views/kwle_engine_SS.lib --setting "threads $(THREADS)"
$(T)/synth.v: $(T)/synth.sha | $(T)/sources.f $(BANNED) $(E)/views/kwle_engine_SS.lib
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_top $(T) $(T)/sources.f constraints/kwle_top.sdc $(BANNED) \
		$(E)/views/kwle_engine_SS.lib > $(T)/synth.log 2>&1 || { tail -20 $(T)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_top \
		--block kwle_engine -o $(T)/synth_mix.txt $@
synth-top: $(T)/synth.v

# Layout stages: floorplan, scan swap, power grid, global placement, clock tree, routing, fill
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) BANNED_CELLS=$(abspath $(BANNED)) REPAIR_HOOK=$(abspath $(REPAIR_HOOK)) \
	ENGINE_LEF=$(abspath $(E)/views/kwle_engine.lef) ENGINE_LIB=$(abspath $(E)/views/kwle_engine_SS.lib)

# Placement density of the top. At the flow's 0.65 the write data of the west SRAM pair missed setup by
# 56 ps at global route; 0.55 and 0.75 both routed, 0.75 with more slack.
TOP_PLACE_DENSITY ?= 0.75

# stage(level, directory, stage, script, sourced scripts, inputs, settings given to the script)
define stage
$(2)/$(3).sha: FORCE $(6)
	@$$(STAMP) $$@ $(4) $(5) $(FLOW_COMMON) constraints/$(1).sdc $(6) $$(BANNED) $$(KIT) --setting "threads $$(THREADS)"$(if $(7), --setting "$(7)")
$(2)/$(3).odb: $(2)/$(3).sha | $(6)
	$$(LAYOUT_ENV) $(7) LEVEL=$(1) BUILD_DIR=$$(abspath $(2)) NETLIST=$$(abspath $(2)/synth.v) \
		$$(PNR) $(4) > $(2)/$(3).log 2>&1 || { tail -20 $(2)/$(3).log; exit 1; }
endef

$(eval $(call stage,kwle_engine,$(E),1_floorplan,flow/floorplan_engine.tcl,flow/spares.tcl,$(E)/synth.v))
$(eval $(call stage,kwle_engine,$(E),2_scan,flow/scan_swap.tcl,,$(E)/1_floorplan.odb))
$(eval $(call stage,kwle_engine,$(E),3_pdn,flow/pdn_engine.tcl,,$(E)/2_scan.odb))
$(eval $(call stage,kwle_engine,$(E),4_place,flow/place.tcl,flow/scan_stitch.tcl,$(E)/3_pdn.odb))
$(eval $(call stage,kwle_engine,$(E),5_cts,flow/cts.tcl,flow/macros.tcl flow/scan_stitch.tcl $(CLOSING),$(E)/4_place.odb))
$(eval $(call stage,kwle_engine,$(E),6_route,flow/route.tcl,$(CLOSING),$(E)/5_cts.odb))
$(eval $(call stage,kwle_engine,$(E),7_final,flow/finish.tcl,$(CLOSING),$(E)/6_route.odb))
$(eval $(call stage,kwle_top,$(T),1_floorplan,flow/floorplan_top.tcl,flow/spares.tcl flow/top_pins.tcl,$(T)/synth.v $(E)/views/kwle_engine.lef))
$(eval $(call stage,kwle_top,$(T),2_scan,flow/scan_swap.tcl,,$(T)/1_floorplan.odb))
$(eval $(call stage,kwle_top,$(T),3_pdn,flow/pdn_top.tcl,,$(T)/2_scan.odb))
$(eval $(call stage,kwle_top,$(T),4_place,flow/place.tcl,flow/scan_stitch.tcl flow/top_pins.tcl,$(T)/3_pdn.odb,PLACE_DENSITY=$(TOP_PLACE_DENSITY)))
$(eval $(call stage,kwle_top,$(T),5_cts,flow/cts.tcl,flow/macros.tcl flow/scan_stitch.tcl $(CLOSING),$(T)/4_place.odb $(ENGINE_VIEWS)))
$(eval $(call stage,kwle_top,$(T),6_route,flow/route.tcl,$(CLOSING),$(T)/5_cts.odb $(ENGINE_VIEWS)))
$(eval $(call stage,kwle_top,$(T),7_final,flow/finish.tcl,$(CLOSING),$(T)/6_route.odb $(ENGINE_VIEWS)))

# The final stage also writes final/LEVEL.odb, .def and .v
$(E)/final/kwle_engine.odb $(E)/final/kwle_engine.def: $(E)/7_final.odb ;
$(T)/final/kwle_top.odb $(T)/final/kwle_top.def: $(T)/7_final.odb ;

# GDS: the final DEF streamed with the platform's layer map, with the kit's cells merged, and at the top
# the engine's GDS. The register files and SRAMs have no layout in the kit and stay black boxes.
# stream(level, directory, LEF views, GDS files)
define stream
$(2)/gds.sha: FORCE $(2)/final/$(1).def $(4)
	@$$(STAMP) $$@ flow/stream.py $(2)/final/$(1).def $(3) $(4) $$(LAYER_MAP)
$(2)/final/$(1).gds: $(2)/gds.sha | $(2)/final/$(1).def $(4)
	$$(KLAYOUT) -r flow/stream.py -rd TECH=$$(LAYER_MAP) -rd LEFS="$(abspath $(3))" \
		-rd GDS="$(abspath $(4))" -rd DEF=$(2)/final/$(1).def -rd TOP=$(1) -rd OUT=$$@ -rd ALLOW_EMPTY='fake.*' \
		> $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
endef
$(eval $(call stream,kwle_engine,$(E),$(KIT_LEFS),$(KIT_GDS)))
$(eval $(call stream,kwle_top,$(T),$(KIT_LEFS) $(E)/views/kwle_engine.lef,$(KIT_GDS) $(E)/final/kwle_engine.gds))

# Sign-off reads each level's synthesized netlist as synth/LEVEL.v
$(E)/synth/kwle_engine.v: $(E)/synth.v
	@mkdir -p $(@D)
	cp $< $@
$(T)/synth/kwle_top.v: $(T)/synth.v
	@mkdir -p $(@D)
	cp $< $@

# Picture of the final layout
$(E)/final/kwle_engine.png: $(E)/final/kwle_engine.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(VIEWER) flow/picture.tcl > $(E)/final/picture.log 2>&1 \
		|| { tail -20 $(E)/final/picture.log; exit 1; }
$(T)/final/kwle_top.png: $(T)/final/kwle_top.def flow/picture.tcl $(E)/views/kwle_engine.lef
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ ENGINE_LEF=$(abspath $(E)/views/kwle_engine.lef) $(VIEWER) flow/picture.tcl \
		> $(T)/final/picture.log 2>&1 || { tail -20 $(T)/final/picture.log; exit 1; }

# check_views(folder, level): each corner's timing model has its own corner's delays, arc by arc faster at
# FF than at TT than at SS (a model written with several corners loaded gets the slow clock-to-output)
check_views = $(PYTHON) scripts/check_views.py --views $(1) --level $(2)

# Engine views for the top, from the routed engine: the abstract, and a timing model for each corner, each
# written in a session with that corner alone
$(E)/views.sha: FORCE $(E)/final/kwle_engine.odb
	@$(STAMP) $@ flow/views.tcl $(FLOW_COMMON) $(CLOSING) constraints/kwle_engine.sdc $(E)/final/kwle_engine.odb \
		$(KIT) --setting "threads $(THREADS)"
$(ENGINE_VIEWS) &: $(E)/views.sha | $(E)/final/kwle_engine.odb
	@mkdir -p $(E)/views
	for corner in SS TT FF; do \
		$(LAYOUT_ENV) LEVEL=kwle_engine BUILD_DIR=$(abspath $(E)) CORNER=$$corner $(PNR) flow/views.tcl \
			> $(E)/views_$$corner.log 2>&1 || { tail -20 $(E)/views_$$corner.log; exit 1; }; \
	done
	$(call check_views,$(E)/views,kwle_engine)

synth-engine: $(E)/synth.v
floorplan-engine: $(E)/1_floorplan.odb
scan-engine: $(E)/2_scan.odb
pdn-engine: $(E)/3_pdn.odb
place-engine: $(E)/4_place.odb
cts-engine: $(E)/5_cts.odb
route-engine: $(E)/6_route.odb
final-engine: $(E)/7_final.odb
gds-engine: $(E)/final/kwle_engine.gds
views-engine: $(ENGINE_VIEWS)
picture-engine: $(E)/final/kwle_engine.png
engine: gds-engine views-engine picture-engine $(E)/synth/kwle_engine.v
floorplan-top: $(T)/1_floorplan.odb
scan-top: $(T)/2_scan.odb
pdn-top: $(T)/3_pdn.odb
place-top: $(T)/4_place.odb
cts-top: $(T)/5_cts.odb
route-top: $(T)/6_route.odb
final-top: $(T)/7_final.odb
gds-top: $(T)/final/kwle_top.gds
picture-top: $(T)/final/kwle_top.png
top: gds-top picture-top $(T)/synth/kwle_top.v

# Floorplan and scan checks on the placed DEF
check-engine: $(E)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_engine --build $(E) --platform $(PLATFORM)
check-top: $(T)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_top --build $(T) --platform $(PLATFORM) \
		--engine-lef $(E)/views/kwle_engine.lef --engine-chains $(E)/chains.txt

# Scan shift through every chain of the final netlists, in the kit's cell models made for all three
# thresholds; and no unknown control output after the resets, on the RTL
SCAN_ENGINE_NETLIST ?= $(E)/final/kwle_engine.v
SCAN_ENGINE_CHAINS ?= $(E)/chains.txt
SCAN_TOP_CHAINS ?= $(T)/chains.txt
SCAN_TOP_NETLIST ?= $(T)/final/kwle_top.v
SCAN_DIR ?= $(BUILD)/scan_sim
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_REPLACE ?=
XCHECK_ENGINE_NETLIST ?= $(E)/synth.v
XCHECK_TOP_NETLIST ?= $(T)/synth.v
SEED ?= 1
CELL_MODELS := $(PLATFORM)/verilog/stdcell

.PHONY: scan-sim xcheck xcheck-netlist
scan-sim:
	@status=0; \
	$(PYTHON) scripts/scan_sim.py --level engine --engine-netlist $(SCAN_ENGINE_NETLIST) --engine-chains $(SCAN_ENGINE_CHAINS) \
		--kit $(CELL_MODELS) --work $(SCAN_DIR)/engine --sim '$(SIM_NETLIST)' --seed $(SEED) || status=1; \
	$(PYTHON) scripts/scan_sim.py --level top --engine-netlist $(SCAN_ENGINE_NETLIST) --engine-chains $(SCAN_ENGINE_CHAINS) \
		--top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_CHAINS) \
		--kit $(CELL_MODELS) --work $(SCAN_DIR)/top --sim '$(SIM_NETLIST)' --seed $(SEED) || status=1; \
	exit $$status

xcheck:
	@status=0; \
	for level in engine top; do \
		$(PYTHON) scripts/xcheck.py --level $$level --work $(XCHECK_DIR)/rtl --sim '$(SIM)' --seed $(SEED) \
			$(addprefix --replace ,$(XCHECK_REPLACE)) || status=1; \
	done; \
	exit $$status

# The same on the synthesized netlists, in the kit's cell models
xcheck-netlist:
	@status=0; \
	$(PYTHON) scripts/xcheck.py --level engine --engine-netlist $(XCHECK_ENGINE_NETLIST) --kit $(CELL_MODELS) \
		--work $(XCHECK_DIR)/netlist --sim '$(SIM_NETLIST)' --seed $(SEED) || status=1; \
	$(PYTHON) scripts/xcheck.py --level top --engine-netlist $(XCHECK_ENGINE_NETLIST) --top-netlist $(XCHECK_TOP_NETLIST) \
		--kit $(CELL_MODELS) --work $(XCHECK_DIR)/netlist --sim '$(SIM_NETLIST)' --seed $(SEED) || status=1; \
	exit $$status

# Flat timing: the top linked with the six engines' own netlists, each engine's parasitics read for its
# instance, setup and hold in each mode at SS and FF. Each level's folder is laid out as sign-off writes
# it (layout/final.v, parasitics/CORNER.spef).
FLAT := $(BUILD)/flat
ENGINE_SIGNOFF ?= $(BUILD)/signoff/kwle_engine
TOP_SIGNOFF ?= $(BUILD)/signoff/kwle_top
FLAT_TOP_SDC ?= constraints/kwle_top.sdc
flat-timing:
	@mkdir -p $(FLAT)/timing
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
		run=$(FLAT)/timing/$${mode}_$$corner; \
		FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=$$mode CORNER=$$corner TOP_OUT=$(TOP_SIGNOFF) TOP_SDC=$(abspath $(FLAT_TOP_SDC)) \
			ENGINE_OUT=$(ENGINE_SIGNOFF) REPORT=$$run.txt $(PNR) scripts/flat_timing.tcl > $$run.log 2>&1 || status=1; \
		grep -E '^(pass|FAIL) ' $$run.log || { tail -5 $$run.log; status=1; }; \
	done; done; \
	exit $$status

# Flat timing with the extraction's coupling capacitances doubled at SS and left out at FF, on every net,
# clock nets too, in both modes: how far crosstalk could move the worst paths, which sign-off times with each
# coupling grounded once and no limit judges. Figures for reading, not a step of make signoff.
.PHONY: coupling-timing
coupling-timing:
	@mkdir -p $(FLAT)/coupling
	@status=0; \
	for mode in func shift; do for pair in SS=2 FF=0; do corner=$${pair%=*}; factor=$${pair#*=}; \
		run=$(FLAT)/coupling/$${mode}_$${corner}_x$$factor; \
		FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=$$mode CORNER=$$corner TOP_OUT=$(TOP_SIGNOFF) TOP_SDC=$(abspath $(FLAT_TOP_SDC)) \
			ENGINE_OUT=$(ENGINE_SIGNOFF) COUPLING_FACTOR=$$factor REPORT=$$run.txt $(PNR) scripts/flat_timing.tcl \
			> $$run.log 2>&1 || status=1; \
		grep -E '^(pass|FAIL) ' $$run.log || { tail -5 $$run.log; status=1; }; \
	done; done; \
	exit $$status

# The same with the factor on data nets only: copies of both levels' SPEF files in which the clock nets keep
# their coupling as extracted (scripts/spef_coupling.py), timed with each coupling grounded once.
.PHONY: coupling-timing-data
coupling-timing-data:
	@mkdir -p $(FLAT)/coupling_data
	@status=0; \
	for pair in SS=2 FF=0; do corner=$${pair%=*}; factor=$${pair#*=}; \
		$(PYTHON) scripts/spef_coupling.py --factor $$factor -o $(FLAT)/coupling_data/top_$$corner.spef \
			$(TOP_SIGNOFF)/parasitics/$$corner.spef || exit 1; \
		$(PYTHON) scripts/spef_coupling.py --factor $$factor -o $(FLAT)/coupling_data/engine_$$corner.spef \
			$(ENGINE_SIGNOFF)/parasitics/$$corner.spef || exit 1; \
		for mode in func shift; do run=$(FLAT)/coupling_data/$${mode}_$${corner}_x$$factor; \
			FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=$$mode CORNER=$$corner TOP_OUT=$(TOP_SIGNOFF) TOP_SDC=$(abspath $(FLAT_TOP_SDC)) \
				ENGINE_OUT=$(ENGINE_SIGNOFF) TOP_SPEF=$(FLAT)/coupling_data/top_$$corner.spef \
				ENGINE_SPEF=$(FLAT)/coupling_data/engine_$$corner.spef TIMING_LABEL="data coupling x$$factor" \
				REPORT=$$run.txt $(PNR) scripts/flat_timing.tcl > $$run.log 2>&1 || status=1; \
			grep -E '^(pass|FAIL) ' $$run.log || { tail -5 $$run.log; status=1; }; \
		done; \
	done; \
	exit $$status

# Nets of each level on the paths that fail the coupling bound on release 1.0.1's ECO layouts, from which the
# coupling repair works (flow/coupling_nets): sign-off's netlists and parasitics of both 1.0.1 ECO layouts,
# flat timing at SS with every coupling doubled in both modes, and the lists derived from its failing paths.
# The committed lists must equal what this writes.
NETS_OUT := $(BUILD)/coupling_nets
coupling-nets: macro-power-views
	@mkdir -p $(NETS_OUT)
	signoff run signoff/kwle_engine_eco.toml -D build=$(BUILD) -D release_dir=. --only parasitics \
		--out $(NETS_OUT)/kwle_engine_eco > $(NETS_OUT)/kwle_engine_eco.log 2>&1 || { tail -5 $(NETS_OUT)/kwle_engine_eco.log; exit 1; }
	signoff run signoff/kwle_top_eco.toml -D build=$(BUILD) -D release_dir=. --only parasitics \
		--out $(NETS_OUT)/kwle_top_eco > $(NETS_OUT)/kwle_top_eco.log 2>&1 || { tail -5 $(NETS_OUT)/kwle_top_eco.log; exit 1; }
	for mode in func shift; do \
		rm -f $(NETS_OUT)/$$mode.json; \
		FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=$$mode CORNER=SS TOP_OUT=$(NETS_OUT)/kwle_top_eco \
			ENGINE_OUT=$(NETS_OUT)/kwle_engine_eco COUPLING_FACTOR=2 REPORT=$(NETS_OUT)/$$mode.txt \
			PATHS=$(NETS_OUT)/$$mode.json $(PNR) scripts/flat_timing.tcl > $(NETS_OUT)/$$mode.log 2>&1; \
		$(PYTHON) scripts/path_table.py -o $(NETS_OUT)/$$mode.tsv $(NETS_OUT)/$$mode.json || exit 1; \
	done
	$(PYTHON) scripts/coupling_nets.py --paths func=$(NETS_OUT)/func.tsv shift=$(NETS_OUT)/shift.tsv \
		--top-spef $(NETS_OUT)/kwle_top_eco/parasitics/SS.spef --engine-spef $(NETS_OUT)/kwle_engine_eco/parasitics/SS.spef \
		--source "flat timing at SS with every coupling doubled, both modes, on the 1.0.1 ECO layouts as signed off" \
		-o flow/coupling_nets
	git diff --exit-code --stat -- flow/coupling_nets

# The coupling bound of the release after the ECO against the frozen design's figures (runs xc1 and xc3):
# flat timing on sign-off's parasitics of both ECO layouts, every coupling capacitance doubled at SS and left
# out at FF, on every net and on data nets alone. The two timing targets above fail on any negative slack,
# so their exit status is left aside and scripts/coupling_bound.py judges the reports they write; a report
# that is missing or unread fails it.
COUPLING_FLAT ?= $(BUILD)/flat_eco
COUPLING_TARGETS ?= coupling/func_SS_x2:setup_worst_ps=-83.4 coupling/func_SS_x2:setup_tns_ps=-2803.3 \
	coupling_data/func_SS_x2:setup_worst_ps=-79.5 coupling_data/func_SS_x2:setup_tns_ps=-2581.0 \
	coupling/shift_SS_x2:setup_worst_ps=-47.1 coupling/shift_SS_x2:setup_tns_ps=-55.7 \
	coupling_data/shift_SS_x2:setup_worst_ps=-48.1 coupling_data/shift_SS_x2:setup_tns_ps=-57.1 \
	coupling/func_FF_x0:hold_worst_ps=-14.5 coupling/shift_FF_x0:hold_worst_ps=-14.5 \
	coupling_data/func_FF_x0:hold_worst_ps=-16.4 coupling_data/shift_FF_x0:hold_worst_ps=-16.4
.PHONY: coupling-bound coupling-nets
ECO_ENGINE_SIGNOFF ?= $(BUILD)/signoff/kwle_engine_eco
ECO_TOP_SIGNOFF ?= $(BUILD)/signoff/kwle_top_eco
coupling-bound:
	rm -rf $(COUPLING_FLAT)/coupling $(COUPLING_FLAT)/coupling_data
	-$(MAKE) coupling-timing FLAT=$(COUPLING_FLAT) ENGINE_SIGNOFF=$(ECO_ENGINE_SIGNOFF) TOP_SIGNOFF=$(ECO_TOP_SIGNOFF)
	-$(MAKE) coupling-timing-data FLAT=$(COUPLING_FLAT) ENGINE_SIGNOFF=$(ECO_ENGINE_SIGNOFF) TOP_SIGNOFF=$(ECO_TOP_SIGNOFF)
	@$(PYTHON) scripts/coupling_bound.py --flat $(COUPLING_FLAT) $(COUPLING_TARGETS) > $(COUPLING_FLAT)/coupling_bound.txt; \
		status=$$?; cat $(COUPLING_FLAT)/coupling_bound.txt; exit $$status

# A level's netlist and parasitics from its layout database, laid out as sign-off's, for flat timing
# before sign-off has run on it: extracted where routed, else estimated from the placement
ENGINE_DATABASE ?= $(E)/final/kwle_engine.odb
TOP_DATABASE ?= $(T)/final/kwle_top.odb
flat-inputs-engine:
	@mkdir -p $(FLAT)
	$(LAYOUT_ENV) LEVEL=kwle_engine BUILD_DIR=$(abspath $(E)) DATABASE=$(ENGINE_DATABASE) OUT=$(FLAT)/kwle_engine \
		$(PNR) scripts/flat_inputs.tcl > $(FLAT)/kwle_engine_inputs.log 2>&1 || { tail -20 $(FLAT)/kwle_engine_inputs.log; exit 1; }
flat-inputs-top:
	@mkdir -p $(FLAT)
	$(LAYOUT_ENV) LEVEL=kwle_top BUILD_DIR=$(abspath $(T)) DATABASE=$(TOP_DATABASE) OUT=$(FLAT)/kwle_top \
		$(PNR) scripts/flat_inputs.tcl > $(FLAT)/kwle_top_inputs.log 2>&1 || { tail -20 $(FLAT)/kwle_top_inputs.log; exit 1; }

# Targets that sign-off does not measure, on the final layouts of both levels
ENGINE_LAYOUT ?= $(E)/final/kwle_engine.def
TOP_LAYOUT ?= $(T)/final/kwle_top.def
check-targets:
	$(PYTHON) scripts/check_targets.py --engine-def $(ENGINE_LAYOUT) --engine-floorplan $(E)/2_scan.def \
		--top-def $(TOP_LAYOUT) --engine-lef $(E)/views/kwle_engine.lef --platform $(PLATFORM) --banned $(BANNED)

# Placed cells of each level by class and by unit
.PHONY: cell-breakdown
cell-breakdown:
	$(PYTHON) scripts/cell_breakdown.py --def $(ENGINE_LAYOUT) --netlist $(E)/synth.v --platform $(PLATFORM) \
		--glue "engine glue" -o $(E)/cell_breakdown.txt
	$(PYTHON) scripts/cell_breakdown.py --def $(TOP_LAYOUT) --netlist $(T)/synth.v --platform $(PLATFORM) \
		--lef $(E)/views/kwle_engine.lef --split u_codes --glue "top glue" -o $(T)/cell_breakdown.txt

# Pictures of each checkpoint
pictures:
	@for stage in $(wildcard $(E)/[1-4]_*.def $(T)/[1-4]_*.def); do \
		echo "picture $${stage%.def}.png"; \
		QT_QPA_PLATFORM=offscreen DEF=$$stage IMAGE=$${stage%.def}.png ENGINE_LEF=$(abspath $(E)/views/kwle_engine.lef) \
			$(VIEWER) flow/picture.tcl > $${stage%.def}.picture.log 2>&1 || exit 1; \
	done

# SVG pictures of the top: its final floorplan, and its static drop on each rail from the solver's voltages
DROP_DIR ?= $(BUILD)/signoff/kwle_top/ir
DROP_SUPPLY ?= 0.7
TOP_PICTURE_INPUTS = --def $(TOP_LAYOUT) --platform $(PLATFORM) --lef $(E)/views/kwle_engine.lef
.PHONY: picture-floorplan-top picture-drop-top
picture-floorplan-top:
	$(PYTHON) scripts/floorplan_picture.py $(TOP_PICTURE_INPUTS) -o $(T)/final/kwle_top_floorplan.svg
picture-drop-top:
	$(PYTHON) scripts/drop_picture.py $(TOP_PICTURE_INPUTS) --voltages $(DROP_DIR)/VDD.voltage.csv --rail power \
		--supply $(DROP_SUPPLY) -o $(T)/final/kwle_top_drop_VDD.svg
	$(PYTHON) scripts/drop_picture.py $(TOP_PICTURE_INPUTS) --voltages $(DROP_DIR)/VSS.voltage.csv --rail ground \
		--supply $(DROP_SUPPLY) -o $(T)/final/kwle_top_drop_VSS.svg

# Power-free views of the kit's macros for sign-off's power and drop, whose [[macro]] tables name them: the
# specification gives each macro's power, which sign-off adds to whatever the view states
MACRO_POWER_VIEWS := $(BUILD)/macro_power
MACRO_POWER_MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
.PHONY: macro-power-views
macro-power-views:
	$(PYTHON) scripts/macro_power_views.py --lib-dir $(PLATFORM)/lib/NLDM --out $(MACRO_POWER_VIEWS) $(MACRO_POWER_MACROS)

# Static drop of the top on each rail against its share of the budget. Each engine draws the power of its own
# sign-off run (IR_ENGINE_SIGNOFF), read from that run's report; IR_ENGINE_MW, IR_SRAM_MW, IR_LIMIT_PCT,
# IR_TAP_PITCH, IR_BUMP_PITCH and IR_BUMP_SIZE set other figures for the script.
OPENROAD ?= openroad
IR_OUT ?= $(T)/ir
IR_ENGINE_LEF ?= $(E)/views/kwle_engine.lef
IR_ENGINE_SIGNOFF ?= $(BUILD)/signoff/kwle_engine
IR_ENGINE_MW ?=
.PHONY: ir-top
ir-top:
	@mkdir -p $(IR_OUT)
	@status=0; \
	engine_mw="$(IR_ENGINE_MW)"; \
	if [ -z "$$engine_mw" ]; then engine_mw=$$($(PYTHON) scripts/report_figure.py $(IR_ENGINE_SIGNOFF)/report.json power_mw) || exit 1; fi; \
	echo "engine power $$engine_mw mW"; \
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) ENGINE_LEF=$(abspath $(IR_ENGINE_LEF)) IR_ENGINE_MW=$$engine_mw \
		IR_LAYOUT=$(abspath $(TOP_LAYOUT)) IR_OUT=$(abspath $(IR_OUT)) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit scripts/ir_top.tcl > $(IR_OUT)/ir_top.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) drop/' $(IR_OUT)/ir_top.log || { tail -5 $(IR_OUT)/ir_top.log; status=1; }; \
	test "$$(grep -c '^pass drop/' $(IR_OUT)/ir_top.log)" = 2 || status=1; \
	exit $$status

# The same check with the SoC's bump array modelled, for want of its map, as a chequerboard of 10 um bumps at
# 30 um on the M9 straps (each rail's bumps 42 um apart on the diagonal), in place of the straps held whole
IR_BUMP_MODEL_PITCH ?= 30
IR_BUMP_MODEL_SIZE ?= 10
.PHONY: ir-top-bumps
ir-top-bumps:
	$(MAKE) ir-top IR_OUT=$(T)/ir_bumps IR_BUMP_PITCH=$(IR_BUMP_MODEL_PITCH) IR_BUMP_SIZE=$(IR_BUMP_MODEL_SIZE)

# Sign-off's feed points for the same bump array, read from the top's M9 straps: bump-sources writes them into
# the top's sign-off configurations' included file, check-sources fails when that file differs from them
BUMP_SOURCES := signoff/kwle_top.sources.toml
BUMP_SOURCES_ARGS = --pitch $(IR_BUMP_MODEL_PITCH) --size $(IR_BUMP_MODEL_SIZE) --source-name "the top's final DEF"
.PHONY: bump-sources check-sources
bump-sources: $(T)/final/kwle_top.def
	$(PYTHON) scripts/bump_sources.py $(T)/final/kwle_top.def $(BUMP_SOURCES_ARGS) -o $(BUMP_SOURCES)
check-sources:
	$(PYTHON) scripts/bump_sources.py $(T)/final/kwle_top.def $(BUMP_SOURCES_ARGS) --check $(BUMP_SOURCES)
	$(PYTHON) scripts/bump_sources.py $(ETR)/final/kwle_top.def $(BUMP_SOURCES_ARGS) --check $(BUMP_SOURCES)

# The same drop check on the ECO's top, fed from the same bump array, with each engine at the ECO engine's
# sign-off power
.PHONY: ir-top-eco
ir-top-eco:
	$(MAKE) ir-top TOP_LAYOUT=$(ETR)/final/kwle_top.def IR_ENGINE_LEF=$(EER)/views/kwle_engine.lef IR_OUT=$(ETR)/ir \
		IR_ENGINE_SIGNOFF=$(BUILD)/signoff/kwle_engine_eco IR_BUMP_PITCH=$(IR_BUMP_MODEL_PITCH) \
		IR_BUMP_SIZE=$(IR_BUMP_MODEL_SIZE)

# Hand-off of both levels: in HANDOFF_OUT/LEVEL the GDS, abstract, timing model and parasitics of each
# corner and netlist, in HANDOFF_OUT/constraints the SDC of each mode, and MANIFEST.txt. The layouts are
# taken as HANDOFF_ENGINE and HANDOFF_TOP hold them, and nothing in those folders is rebuilt: a missing
# input fails its step's stamp. Each corner is extracted with its own rules (HANDOFF_RULES_SS, _TT, _FF).
HANDOFF_ENGINE ?= $(E)
HANDOFF_TOP ?= $(T)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RULES ?= $(PLATFORM)/rcx_patterns.rules
HANDOFF_RULES_SS ?= $(HANDOFF_RULES)
HANDOFF_RULES_TT ?= $(HANDOFF_RULES)
HANDOFF_RULES_FF ?= $(HANDOFF_RULES)
# Stage stamps of the top that name the engine views and GDS it was built with
HANDOFF_RECORDS ?= 7_final.sha gds.sha
STA ?= sta
HO := $(HANDOFF_OUT)
HW := $(HANDOFF_OUT)/work
SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_CORNER_RULES = $(foreach c,SS TT FF,$(c)=$(abspath $(HANDOFF_RULES_$(c))))
HANDOFF_RULE_FILES = $(foreach c,SS TT FF,$(HANDOFF_RULES_$(c)))
HANDOFF_VIEW_NAMES = $(1).lef $(foreach c,SS TT FF,$(1)_$(c).lib)
HANDOFF_ENGINE_VIEWS := $(addprefix $(HANDOFF_ENGINE)/views/,$(call HANDOFF_VIEW_NAMES,kwle_engine))
HANDOFF_ENV = $(LAYOUT_ENV) ENGINE_LEF=$(abspath $(HANDOFF_ENGINE)/views/kwle_engine.lef) \
	ENGINE_LIB=$(abspath $(HANDOFF_ENGINE)/views/kwle_engine_SS.lib) $(HANDOFF_EXTRA_ENV)
# Constraints of each level that the hand-off reads and writes back, by release
HANDOFF_SDC_DIR ?= constraints
HANDOFF_EXTRA_ENV ?=
handoff_sdc_env = SDC_FILE=$(abspath $(HANDOFF_SDC_DIR))/$(1).sdc
handoff_folder = $(if $(filter kwle_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_ENGINE))
handoff_inputs = $(FLOW_COMMON) flow/corners.tcl $(HANDOFF_SDC_DIR)/$(1).sdc $(SDC_HELPER) \
	$(call handoff_folder,$(1))/final/$(1).odb $(CORNER_LIBS) $(KIT) $(BANNED) $(if $(filter kwle_top,$(1)),$(HANDOFF_ENGINE_VIEWS))
HANDOFF_FILES := $(foreach l,kwle_engine kwle_top,$(addprefix $(HO)/$(l)/,$(l).gds $(l).v $(call HANDOFF_VIEW_NAMES,$(l)) \
	$(foreach c,SS TT FF,$(l)_$(c).spef))) $(foreach l,kwle_engine kwle_top,$(foreach m,func shift,$(HO)/constraints/$(l)_$(m).sdc))

# handoff_views(level, views folder): the timing models, one corner a session, and with SS the abstract
define handoff_views
	@rm -rf $(2)/*.lib $(2)/*.lef
	@for pair in $(HANDOFF_CORNER_RULES); do \
		corner=$${pair%%=*}; log=$(HW)/$(1)/views_$$corner.log; \
		$(HANDOFF_ENV) $(call handoff_sdc_env,$(1)) LEVEL=$(1) BUILD_DIR=$(abspath $(call handoff_folder,$(1))) CORNER=$$corner RULES=$${pair#*=} \
			VIEWS_DIR=$(abspath $(2)) $(PNR) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^view ' $$log | sed 's/^/$(1) /'; \
	done
	$(call check_views,$(2),$(1))
endef

# The engine's views are made again from its database with the hand-off's rules, and must come out byte
# for byte as the engine's folder holds them: the top was built and timed with those.
$(HW)/kwle_engine/views.sha: FORCE $(BANNED)
	@$(STAMP) $@ flow/views.tcl $(call handoff_inputs,kwle_engine) $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_RULE_FILES) \
		--setting "threads $(THREADS)"
$(addprefix $(HO)/kwle_engine/,$(call HANDOFF_VIEW_NAMES,kwle_engine)) &: $(HW)/kwle_engine/views.sha
	$(call handoff_views,kwle_engine,$(HW)/kwle_engine/views)
	@for file in $(call HANDOFF_VIEW_NAMES,kwle_engine); do \
		cmp -s $(HW)/kwle_engine/views/$$file $(HANDOFF_ENGINE)/views/$$file \
			|| { echo "handoff: $(HANDOFF_ENGINE)/views/$$file differs from what its database and rules give"; exit 1; }; \
	done
	@mkdir -p $(HO)/kwle_engine
	cp $(addprefix $(HW)/kwle_engine/views/,$(call HANDOFF_VIEW_NAMES,kwle_engine)) $(HO)/kwle_engine/

# The top's abstract then leaves M7 open over the corridors, the M7 routing blockages of its DEF, which the
# abstract writer blocks with the rest of the layer. The corridors are the frozen floorplan's: an ECO moves
# no blockage, and its folder holds no floorplan of its own.
HANDOFF_FLOORPLAN ?= $(T)/floorplan.txt
$(HW)/kwle_top/views.sha: FORCE $(BANNED)
	@$(STAMP) $@ flow/views.tcl $(call handoff_inputs,kwle_top) $(HANDOFF_RULE_FILES) scripts/abstract_corridors.py \
		$(HANDOFF_TOP)/final/kwle_top.def $(HANDOFF_FLOORPLAN) --setting "threads $(THREADS)"
$(addprefix $(HO)/kwle_top/,$(call HANDOFF_VIEW_NAMES,kwle_top)) &: $(HW)/kwle_top/views.sha
	$(call handoff_views,kwle_top,$(HO)/kwle_top)
	@mv $(HO)/kwle_top/kwle_top.lef $(HW)/kwle_top/kwle_top_blocked.lef
	@$(PYTHON) scripts/abstract_corridors.py --abstract $(HW)/kwle_top/kwle_top_blocked.lef \
		--def $(HANDOFF_TOP)/final/kwle_top.def --floorplan $(HANDOFF_FLOORPLAN) \
		--tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --out $(HO)/kwle_top/kwle_top.lef \
		> $(HW)/kwle_top/corridors.log 2>&1; status=$$?; cat $(HW)/kwle_top/corridors.log; exit $$status

# handoff_spef(level, corner): parasitics with couplings, one corner a session
define handoff_spef
$(HW)/$(1)/spef_$(2).sha: FORCE $(BANNED)
	@$$(STAMP) $$@ flow/handoff.tcl $$(call handoff_inputs,$(1)) $$(HANDOFF_RULES_$(2)) --setting "threads $$(THREADS)"
$(HO)/$(1)/$(1)_$(2).spef: $(HW)/$(1)/spef_$(2).sha
	$$(HANDOFF_ENV) $$(call handoff_sdc_env,$(1)) STEP=spef LEVEL=$(1) BUILD_DIR=$$(abspath $$(call handoff_folder,$(1))) CORNER=$(2) \
		RULES=$$(abspath $$(HANDOFF_RULES_$(2))) OUT=$$(abspath $$@) $$(PNR) flow/handoff.tcl \
		> $(HW)/$(1)/spef_$(2).log 2>&1 || { tail -20 $(HW)/$(1)/spef_$(2).log; exit 1; }
endef

# handoff_sdc(level, mode): the constraints of one mode as the layout reads them, written back
define handoff_sdc
$(HW)/$(1)/sdc_$(2).sha: FORCE $(BANNED)
	@$$(STAMP) $$@ flow/handoff.tcl $$(call handoff_inputs,$(1)) --setting "threads $$(THREADS)"
$(HO)/constraints/$(1)_$(2).sdc: $(HW)/$(1)/sdc_$(2).sha
	$$(HANDOFF_ENV) $$(call handoff_sdc_env,$(1)) STEP=sdc LEVEL=$(1) BUILD_DIR=$$(abspath $$(call handoff_folder,$(1))) MODE=$(2) \
		OUT=$$(abspath $$@) $$(PNR) flow/handoff.tcl > $(HW)/$(1)/sdc_$(2).log 2>&1 || { tail -20 $(HW)/$(1)/sdc_$(2).log; exit 1; }
endef

# handoff_copy(level, file): a final file copied as stamped, so that one rewritten meanwhile is refused
define handoff_copy
$(HW)/$(1)/copy_$(2).sha: FORCE
	@$$(STAMP) $$@ $$(call handoff_folder,$(1))/final/$(2)
$(HO)/$(1)/$(2): $(HW)/$(1)/copy_$(2).sha
	@mkdir -p $$(@D)
	cp $$(call handoff_folder,$(1))/final/$(2) $$@.new
	@test "$$$$(sha256sum < $$@.new | cut -c1-64)" = "$$$$(awk '$$$$1 == "file" { print $$$$2 }' $$<)" \
		|| { rm -f $$@.new; echo "handoff: $$(call handoff_folder,$(1))/final/$(2) changed while copied"; exit 1; }
	@mv $$@.new $$@
endef

$(foreach l,kwle_engine kwle_top,$(foreach c,SS TT FF,$(eval $(call handoff_spef,$(l),$(c)))))
$(foreach l,kwle_engine kwle_top,$(foreach m,func shift,$(eval $(call handoff_sdc,$(l),$(m)))))
$(foreach l,kwle_engine kwle_top,$(foreach f,gds v,$(eval $(call handoff_copy,$(l),$(l).$(f)))))

# Pins of the views as sta reads the Liberty and OpenROAD the abstracts; the manifest compares them
HANDOFF_CHECK_VIEWS := $(foreach l,kwle_engine kwle_top,$(addprefix $(HO)/$(l)/,$(call HANDOFF_VIEW_NAMES,$(l))))
$(HW)/check.sha: FORCE $(HANDOFF_CHECK_VIEWS)
	@$(STAMP) $@ scripts/handoff_check.tcl $(HANDOFF_CHECK_VIEWS) $(PLATFORM)/lef/asap7_tech_1x_201209.lef
$(HW)/check.log: $(HW)/check.sha
	@for level in kwle_engine kwle_top; do \
		rm -rf $(HW)/$$level/pins; \
		LEVEL=$$level OUT=$(HW)/$$level/pins LIBS="$(foreach c,SS TT FF,$(HO)/$${level}/$${level}_$(c).lib)" \
			$(STA) -no_init -exit scripts/handoff_check.tcl || exit 1; \
		LEVEL=$$level OUT=$(HW)/$$level/pins TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef LEF=$(HO)/$${level}/$${level}.lef \
			$(OPENROAD) -no_init -exit scripts/handoff_check.tcl || exit 1; \
	done > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(lib|lef) ' $@

$(HW)/manifest.sha: FORCE $(HANDOFF_FILES) $(HW)/check.log
	@$(STAMP) $@ scripts/handoff_manifest.py $(HANDOFF_FILES) $(HW)/check.log $(PLATFORM)/rcx_patterns.rules \
		$(HANDOFF_RULE_FILES) $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_RECORDS)) $(HANDOFF_ENGINE)/final/kwle_engine.odb \
		$(HANDOFF_TOP)/final/kwle_top.odb --setting "records $(HANDOFF_RECORDS)"
$(HO)/MANIFEST.txt: $(HW)/manifest.sha
	$(PYTHON) scripts/handoff_manifest.py --out $(HO) --engine $(HANDOFF_ENGINE) --top $(HANDOFF_TOP) \
		--kit-rules $(PLATFORM)/rcx_patterns.rules $(addprefix --rules ,$(HANDOFF_CORNER_RULES)) \
		--records $(HANDOFF_RECORDS)
# make handoff builds the release's views: release 1.2 (handoff-1-2, into BUILD/handoff_1_2), release 1.1
# (handoff-1-1, into BUILD/handoff_1_1), or with RELEASE=1.0.2 both the frozen design (handoff-frozen, into
# BUILD/handoff, or HANDOFF_OUT with the HANDOFF_* settings above) and the design after the kit update's ECO
# (handoff-eco, into BUILD/handoff_eco).
.PHONY: handoff handoff-frozen handoff-eco
ifeq ($(RELEASE),1.2)
handoff: handoff-1-2
else ifeq ($(RELEASE),1.1.1)
handoff: handoff-1-1-1
else ifeq ($(RELEASE),1.0.3)
handoff: handoff-1-0-3
else ifeq ($(RELEASE),1.1)
handoff: handoff-1-1
else
handoff: handoff-frozen handoff-eco
endif
handoff-frozen: $(HO)/MANIFEST.txt
	@for level in kwle_engine kwle_top; do for corner in SS TT FF; do \
		sed -n "s/^view /$$level /p" $(HW)/$$level/views_$$corner.log; \
	done; done

# The worst hold paths at FF of each level as its timing model's session sees them (no driving cells, the
# hand-off's FF rules): a report for reading, in the hand-off's work folder. view-paths-eco does the same on
# the ECO's layouts with the update's rules.
VIEW_PATH_COUNT ?= 10
view_paths = $(HANDOFF_ENV) $(call handoff_sdc_env,$(1)) LEVEL=$(1) BUILD_DIR=$(abspath $(call handoff_folder,$(1))) CORNER=FF \
	RULES=$(abspath $(HANDOFF_RULES_FF)) PATH_SIDE=min PATH_COUNT=$(VIEW_PATH_COUNT) \
	REPORT=$(abspath $(HW))/$(1)/paths_FF_hold.txt $(PNR) scripts/view_paths.tcl > $(HW)/$(1)/paths_FF_hold.log 2>&1 \
	|| { tail -20 $(HW)/$(1)/paths_FF_hold.log; exit 1; }; grep '^view_paths' $(HW)/$(1)/paths_FF_hold.log
.PHONY: view-paths view-paths-eco
view-paths:
	@mkdir -p $(HW)/kwle_engine $(HW)/kwle_top
	@$(call view_paths,kwle_engine)
	@$(call view_paths,kwle_top)
view-paths-eco:
	$(MAKE) view-paths HANDOFF_ENGINE=$(EER) HANDOFF_TOP=$(ETR) \
		HANDOFF_OUT=$(BUILD)/handoff_eco HANDOFF_RULES=$(KIT_UPDATE)/rcx_patterns.rules

# Release 1.1: both levels after their coupling stage, extracted with the update's rules and timed with the
# release's constraints; the coupling stages' stamps name the engine views and GDS that the top read.
.PHONY: handoff-1-1
handoff-1-1:
	$(MAKE) handoff-frozen HANDOFF_ENGINE=$(E11C) HANDOFF_TOP=$(T11C) HANDOFF_OUT=$(BUILD)/handoff_1_1 \
		HANDOFF_RULES=$(KIT_UPDATE)/rcx_patterns.rules HANDOFF_RECORDS="stage.sha gds.sha" HANDOFF_SDC_DIR=$(R11_SDC) \
		HANDOFF_FLOORPLAN=$(T11)/floorplan.txt HANDOFF_EXTRA_ENV="BANNED_CELLS=$(abspath $(ECO_BANNED)) \
		LAYER_RC=$(abspath $(KIT_UPDATE)/setRC.tcl) RELEASE_SETTINGS=$(abspath $(R11_SETTINGS))"

# The design after the ECO: both levels' ECO layouts, extracted with the update's rules; the ECO's stamps
# name the engine views and GDS that the top's ECO read.
handoff-eco:
	$(MAKE) handoff-frozen HANDOFF_ENGINE=$(EER) HANDOFF_TOP=$(ETR) \
		HANDOFF_OUT=$(BUILD)/handoff_eco HANDOFF_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
		HANDOFF_RECORDS="eco.sha gds.sha"

# ECO of the kit update on copies of both levels' signed-off databases, in ECO_DIR: banned cells replaced,
# the update's layer RC and extraction rules, repair, and the changed nets routed again. The frozen folders
# are only read and never rebuilt from here: a missing input fails the ECO's stamp.
ECO_DIR ?= $(BUILD)/eco
EE := $(ECO_DIR)/kwle_engine
ET := $(ECO_DIR)/kwle_top
ECO_BANNED := $(KIT_UPDATE)/banned_cells.txt
ECO_RULES := $(KIT_UPDATE)/rcx_patterns.rules
ECO_LIMIT_PCT ?= 4
ECO_ENGINE_VIEWS := $(EE)/views/kwle_engine.lef $(foreach c,SS TT FF,$(EE)/views/kwle_engine_$(c).lib)
ECO_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) BANNED_CELLS=$(abspath $(ECO_BANNED)) \
	REPAIR_HOOK=$(abspath $(REPAIR_HOOK)) ECO_HOOK=$(abspath $(ECO_HOOK)) KIT_UPDATE=$(abspath $(KIT_UPDATE))
ECO_INPUTS = flow/eco.tcl flow/eco_procs.tcl $(ECO_HOOK) $(FLOW_COMMON) $(CLOSING) $(KIT) $(KIT_UPDATE_FILES)
.PHONY: eco eco-engine eco-top check-eco

# eco_run(level, ECO folder, frozen folder, engine views as signed off, engine views after the ECO): the
# signed-off timing on a copy of the frozen database, then the ECO on that copy
define eco_run
	@mkdir -p $(2)
	$(ECO_ENV) STEP=before LEVEL=$(1) BUILD_DIR=$(abspath $(2)) FROZEN_DIR=$(abspath $(3)) \
		ENGINE_LEF=$(abspath $(4))/kwle_engine.lef ENGINE_LIB=$(abspath $(4))/kwle_engine_SS.lib \
		$(PNR) flow/eco.tcl > $(2)/eco_before.log 2>&1 || { tail -20 $(2)/eco_before.log; exit 1; }
	$(ECO_ENV) STEP=eco LEVEL=$(1) BUILD_DIR=$(abspath $(2)) FROZEN_DIR=$(abspath $(3)) \
		ENGINE_LEF=$(abspath $(5))/kwle_engine.lef ENGINE_LIB=$(abspath $(5))/kwle_engine_SS.lib \
		$(PNR) flow/eco.tcl > $(2)/eco.log 2>&1 || { tail -20 $(2)/eco.log; exit 1; }
endef

$(EE)/eco.sha: FORCE $(KIT_UPDATE_FILES)
	@$(STAMP) $@ $(ECO_INPUTS) constraints/kwle_engine.sdc $(E)/final/kwle_engine.odb --setting "threads $(THREADS)"
$(EE)/final/kwle_engine.odb $(EE)/final/kwle_engine.def $(EE)/final/kwle_engine.v &: $(EE)/eco.sha | $(KIT_UPDATE_FILES)
	$(call eco_run,kwle_engine,$(EE),$(E),$(E)/views,$(EE)/views)

# The engine's views after the ECO, as for the frozen engine but extracted with the update's rules
$(EE)/views.sha: FORCE $(EE)/final/kwle_engine.odb
	@$(STAMP) $@ flow/views.tcl $(FLOW_COMMON) $(CLOSING) constraints/kwle_engine.sdc $(EE)/final/kwle_engine.odb \
		$(ECO_RULES) $(ECO_BANNED) $(KIT) --setting "threads $(THREADS)"
$(ECO_ENGINE_VIEWS) &: $(EE)/views.sha | $(EE)/final/kwle_engine.odb
	@mkdir -p $(EE)/views
	for corner in SS TT FF; do \
		$(ECO_ENV) LEVEL=kwle_engine BUILD_DIR=$(abspath $(EE)) CORNER=$$corner RULES=$(abspath $(ECO_RULES)) \
			$(PNR) flow/views.tcl > $(EE)/views_$$corner.log 2>&1 || { tail -20 $(EE)/views_$$corner.log; exit 1; }; \
	done
	$(call check_views,$(EE)/views,kwle_engine)

$(ET)/eco.sha: FORCE $(KIT_UPDATE_FILES) $(ECO_ENGINE_VIEWS)
	@$(STAMP) $@ $(ECO_INPUTS) constraints/kwle_top.sdc $(T)/final/kwle_top.odb $(ENGINE_VIEWS) $(ECO_ENGINE_VIEWS) \
		--setting "threads $(THREADS)"
$(ET)/final/kwle_top.odb $(ET)/final/kwle_top.def $(ET)/final/kwle_top.v &: $(ET)/eco.sha | $(KIT_UPDATE_FILES) \
		$(ECO_ENGINE_VIEWS)
	$(call eco_run,kwle_top,$(ET),$(T),$(E)/views,$(EE)/views)

$(eval $(call stream,kwle_engine,$(EE),$(KIT_LEFS),$(KIT_GDS)))
$(eval $(call stream,kwle_top,$(ET),$(KIT_LEFS) $(EE)/views/kwle_engine.lef,$(KIT_GDS) $(EE)/final/kwle_engine.gds))

# Coupling repair, a stage of its own after the kit update's ECO, in ECO_DIR/LEVEL/coupling: the ECO's
# database sized and buffered on the nets of the paths that fail the coupling bound (flow/coupling_nets, from
# make coupling-nets), timed under the bound's model, and the changed nets routed again. The engine goes
# first; the top reads its views after the repair, at SS also the view under the engine's model.
EC := $(EE)/coupling
TC := $(ET)/coupling
COUPLING_ENGINE_VIEWS := $(EC)/views/kwle_engine.lef $(foreach c,SS TT FF,$(EC)/views/kwle_engine_$(c).lib)
COUPLING_BOUND_VIEW := $(EC)/views_bound/kwle_engine_SS.lib

# The bound's model in the repair's sessions: the update's rules with their coupling column multiplied. The
# layout tool's extraction counts coupling apart from sign-off's, so each level's factor is the one with which
# its session gave the flat bound's slack on the worst paths of the 1.0.1 ECO layouts (runs/coupling_repair.rst).
COUPLING_MODEL_kwle_engine := 1.9
COUPLING_MODEL_kwle_top := 1.8
bound_rules = $(KIT_UPDATE)/rcx_bound_$(1).rules
BOUND_RULES := $(call bound_rules,kwle_engine) $(call bound_rules,kwle_top)
COUPLING_INPUTS = flow/coupling.tcl $(ECO_INPUTS)

$(KIT_UPDATE)/bound.sha: FORCE $(KIT_UPDATE_FILES)
	@$(STAMP) $@ scripts/bound_rules.py $(KIT_UPDATE)/rcx_patterns.rules \
		--setting "factors $(COUPLING_MODEL_kwle_engine) $(COUPLING_MODEL_kwle_top)"
$(BOUND_RULES) &: $(KIT_UPDATE)/bound.sha
	for level in kwle_engine kwle_top; do \
		factor=$$(case $$level in kwle_engine) echo $(COUPLING_MODEL_kwle_engine);; *) echo $(COUPLING_MODEL_kwle_top);; esac); \
		$(PYTHON) scripts/bound_rules.py --factor $$factor -o $(KIT_UPDATE)/rcx_bound_$$level.rules \
			$(KIT_UPDATE)/rcx_patterns.rules || exit 1; \
	done

# coupling_run(level, stage folder, ECO folder, engine views): the repair, then its timing under the update
define coupling_run
	@mkdir -p $(2)
	$(ECO_ENV) STEP=repair LEVEL=$(1) BUILD_DIR=$(abspath $(2)) ECO_IN=$(abspath $(3)) \
		BOUND_RULES=$(abspath $(call bound_rules,$(1))) NET_LIST=$(abspath flow/coupling_nets/$(1).txt) $(4) \
		$(PNR) flow/coupling.tcl > $(2)/coupling.log 2>&1 || { tail -20 $(2)/coupling.log; exit 1; }
	$(ECO_ENV) STEP=figures LEVEL=$(1) BUILD_DIR=$(abspath $(2)) ECO_IN=$(abspath $(3)) \
		BOUND_RULES=$(abspath $(call bound_rules,$(1))) NET_LIST=$(abspath flow/coupling_nets/$(1).txt) $(4) \
		$(PNR) flow/coupling.tcl > $(2)/coupling_figures.log 2>&1 || { tail -20 $(2)/coupling_figures.log; exit 1; }
endef

$(EC)/eco.sha: FORCE $(EE)/final/kwle_engine.odb $(BOUND_RULES)
	@$(STAMP) $@ $(COUPLING_INPUTS) $(call bound_rules,kwle_engine) constraints/kwle_engine.sdc \
		$(EE)/final/kwle_engine.odb flow/coupling_nets/kwle_engine.txt --setting "threads $(THREADS)"
$(EC)/final/kwle_engine.odb $(EC)/final/kwle_engine.def $(EC)/final/kwle_engine.v &: $(EC)/eco.sha
	$(call coupling_run,kwle_engine,$(EC),$(EE),)

$(EC)/views.sha: FORCE $(EC)/final/kwle_engine.odb
	@$(STAMP) $@ flow/views.tcl $(FLOW_COMMON) $(CLOSING) constraints/kwle_engine.sdc $(EC)/final/kwle_engine.odb \
		$(ECO_RULES) $(call bound_rules,kwle_engine) $(ECO_BANNED) $(KIT) --setting "threads $(THREADS)"
$(COUPLING_ENGINE_VIEWS) $(COUPLING_BOUND_VIEW) &: $(EC)/views.sha | $(EC)/final/kwle_engine.odb
	@mkdir -p $(EC)/views $(EC)/views_bound
	for corner in SS TT FF; do \
		$(ECO_ENV) LEVEL=kwle_engine BUILD_DIR=$(abspath $(EC)) CORNER=$$corner RULES=$(abspath $(ECO_RULES)) \
			$(PNR) flow/views.tcl > $(EC)/views_$$corner.log 2>&1 || { tail -20 $(EC)/views_$$corner.log; exit 1; }; \
	done
	$(ECO_ENV) LEVEL=kwle_engine BUILD_DIR=$(abspath $(EC)) CORNER=SS RULES=$(abspath $(call bound_rules,kwle_engine)) \
		VIEWS_DIR=$(abspath $(EC))/views_bound $(PNR) flow/views.tcl > $(EC)/views_bound.log 2>&1 \
		|| { tail -20 $(EC)/views_bound.log; exit 1; }
	$(call check_views,$(EC)/views,kwle_engine)

$(TC)/eco.sha: FORCE $(ET)/final/kwle_top.odb $(COUPLING_ENGINE_VIEWS) $(COUPLING_BOUND_VIEW) $(BOUND_RULES)
	@$(STAMP) $@ $(COUPLING_INPUTS) $(call bound_rules,kwle_top) constraints/kwle_top.sdc $(ET)/final/kwle_top.odb $(COUPLING_ENGINE_VIEWS) \
		$(COUPLING_BOUND_VIEW) flow/coupling_nets/kwle_top.txt --setting "threads $(THREADS)"
$(TC)/final/kwle_top.odb $(TC)/final/kwle_top.def $(TC)/final/kwle_top.v &: $(TC)/eco.sha
	$(call coupling_run,kwle_top,$(TC),$(ET),ENGINE_LEF=$(abspath $(EC))/views/kwle_engine.lef \
		ENGINE_LIB=$(abspath $(EC))/views/kwle_engine_SS.lib ENGINE_BOUND_LIB=$(abspath $(COUPLING_BOUND_VIEW)))

$(eval $(call stream,kwle_engine,$(EC),$(KIT_LEFS),$(KIT_GDS)))
$(eval $(call stream,kwle_top,$(TC),$(KIT_LEFS) $(EC)/views/kwle_engine.lef,$(KIT_GDS) $(EC)/final/kwle_engine.gds))

# Release 1.1: both levels synthesized and laid out again from the same RTL on the updated kit, in R11. Every
# stage reads the update: its banned cells as don't-use, its layer RC and its extraction rules. The release's
# constraints (constraints/release_1_1) and its settings and clock plan (flow/release_1_1) are files of their
# own, so that the folders above still rebuild release 1.0.2.
R11 := $(BUILD)/release_1_1
E11 := $(R11)/kwle_engine
T11 := $(R11)/kwle_top
R11_SDC := constraints/release_1_1
R11_SETTINGS := flow/release_1_1/settings.tcl
R11_CLOCK_PLAN := flow/release_1_1/clock_plan.tcl
ENGINE_VIEWS_11 := $(E11)/views/kwle_engine.lef $(foreach c,SS TT FF,$(E11)/views/kwle_engine_$(c).lib)
R11_ENV = $(LAYOUT_ENV) BANNED_CELLS=$(abspath $(ECO_BANNED)) LAYER_RC=$(abspath $(KIT_UPDATE)/setRC.tcl) \
	EXTRACTION_RULES=$(abspath $(ECO_RULES)) RELEASE_SETTINGS=$(abspath $(R11_SETTINGS)) \
	CLOCK_PLAN=$(abspath $(R11_CLOCK_PLAN)) ENGINE_LEF=$(abspath $(E11)/views/kwle_engine.lef) \
	ENGINE_LIB=$(abspath $(E11)/views/kwle_engine_SS.lib)
R11_STAMP_INPUTS = $(FLOW_COMMON) $(KIT_UPDATE_FILES) $(KIT)
# Constraints that each level's layout stages read: the engine's own, and at the top its own with the layout's aims
R11_LAYOUT_SDC_kwle_engine := $(R11_SDC)/kwle_engine.sdc
R11_LAYOUT_SDC_kwle_top := $(R11_SDC)/kwle_top_layout.sdc
.PHONY: synth-engine-1-1 synth-top-1-1 engine-1-1 top-1-1 release-1-1 check-engine-1-1 check-top-1-1

# Synthesis
$(E11)/sources.f $(T11)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_ORDERED)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(E11)/synth.sha: FORCE $(E11)/sources.f $(KIT_UPDATE_FILES)
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(R11_SDC)/kwle_engine.sdc $(E11)/sources.f $(RTL_ORDERED) \
		$(ECO_BANNED) $(KIT) --setting "threads $(THREADS)"
$(E11)/synth.v: $(E11)/synth.sha | $(E11)/sources.f
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_engine $(E11) $(E11)/sources.f $(R11_SDC)/kwle_engine.sdc \
		$(ECO_BANNED) > $(E11)/synth.log 2>&1 || { tail -20 $(E11)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(ECO_BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_engine \
		-o $(E11)/synth_mix.txt $@
$(T11)/synth.sha: FORCE $(T11)/sources.f $(KIT_UPDATE_FILES) $(E11)/views/kwle_engine_SS.lib
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(R11_SDC)/kwle_top.sdc $(T11)/sources.f $(RTL_ORDERED) \
		$(ECO_BANNED) $(KIT) $(E11)/views/kwle_engine_SS.lib --setting "threads $(THREADS)"
$(T11)/synth.v: $(T11)/synth.sha | $(T11)/sources.f $(E11)/views/kwle_engine_SS.lib
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_top $(T11) $(T11)/sources.f $(R11_SDC)/kwle_top.sdc $(ECO_BANNED) \
		$(E11)/views/kwle_engine_SS.lib > $(T11)/synth.log 2>&1 || { tail -20 $(T11)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(ECO_BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_top \
		--block kwle_engine -o $(T11)/synth_mix.txt $@
synth-engine-1-1: $(E11)/synth.v
synth-top-1-1: $(T11)/synth.v

# stage_1_1(level, directory, stage, script, sourced scripts, inputs, settings given to the script)
define stage_1_1
$(2)/$(3).sha: FORCE $(6) $$(KIT_UPDATE_FILES)
	@$$(STAMP) $$@ $(4) $(5) $$(R11_STAMP_INPUTS) $$(R11_SDC)/$(1).sdc $$(R11_LAYOUT_SDC_$(1)) $(6) --setting "threads $$(THREADS)"$(if $(7), --setting "$(7)")
$(2)/$(3).odb: $(2)/$(3).sha | $(6)
	$$(R11_ENV) $(7) LEVEL=$(1) SDC_FILE=$$(abspath $$(R11_LAYOUT_SDC_$(1))) BUILD_DIR=$$(abspath $(2)) \
		NETLIST=$$(abspath $(2)/synth.v) $$(PNR) $(4) > $(2)/$(3).log 2>&1 || { tail -20 $(2)/$(3).log; exit 1; }
endef

$(eval $(call stage_1_1,kwle_engine,$(E11),1_floorplan,flow/floorplan_engine.tcl,flow/spares.tcl,$(E11)/synth.v))
$(eval $(call stage_1_1,kwle_engine,$(E11),2_scan,flow/scan_swap.tcl,,$(E11)/1_floorplan.odb))
$(eval $(call stage_1_1,kwle_engine,$(E11),3_pdn,flow/pdn_engine.tcl,,$(E11)/2_scan.odb))
$(eval $(call stage_1_1,kwle_engine,$(E11),4_place,flow/place.tcl,flow/scan_stitch.tcl,$(E11)/3_pdn.odb))
$(eval $(call stage_1_1,kwle_engine,$(E11),5_cts,flow/cts.tcl,flow/macros.tcl flow/scan_stitch.tcl $(CLOSING) $(R11_SETTINGS) $(R11_CLOCK_PLAN),$(E11)/4_place.odb))
$(eval $(call stage_1_1,kwle_engine,$(E11),6_route,flow/route.tcl,$(CLOSING) $(R11_SETTINGS),$(E11)/5_cts.odb))
$(eval $(call stage_1_1,kwle_engine,$(E11),7_final,flow/finish.tcl,$(CLOSING) $(R11_SETTINGS),$(E11)/6_route.odb))
$(eval $(call stage_1_1,kwle_top,$(T11),1_floorplan,flow/floorplan_top.tcl,flow/spares.tcl flow/top_pins.tcl,$(T11)/synth.v $(E11)/views/kwle_engine.lef))
$(eval $(call stage_1_1,kwle_top,$(T11),2_scan,flow/scan_swap.tcl,,$(T11)/1_floorplan.odb))
$(eval $(call stage_1_1,kwle_top,$(T11),3_pdn,flow/pdn_top.tcl,,$(T11)/2_scan.odb))
$(eval $(call stage_1_1,kwle_top,$(T11),4_place,flow/place.tcl,flow/scan_stitch.tcl flow/top_pins.tcl,$(T11)/3_pdn.odb,PLACE_DENSITY=$(TOP_PLACE_DENSITY)))
$(eval $(call stage_1_1,kwle_top,$(T11),5_cts,flow/cts.tcl,flow/macros.tcl flow/scan_stitch.tcl $(CLOSING) $(R11_SETTINGS) $(R11_CLOCK_PLAN),$(T11)/4_place.odb $(ENGINE_VIEWS_11)))
$(eval $(call stage_1_1,kwle_top,$(T11),6_route,flow/route.tcl,$(CLOSING) $(R11_SETTINGS),$(T11)/5_cts.odb $(ENGINE_VIEWS_11)))
$(eval $(call stage_1_1,kwle_top,$(T11),7_final,flow/finish.tcl,$(CLOSING) $(R11_SETTINGS),$(T11)/6_route.odb $(ENGINE_VIEWS_11)))
$(E11)/final/kwle_engine.odb $(E11)/final/kwle_engine.def: $(E11)/7_final.odb ;
$(T11)/final/kwle_top.odb $(T11)/final/kwle_top.def: $(T11)/7_final.odb ;

# Engine views for the top, one corner a session, extracted with the update's rules
$(E11)/views.sha: FORCE $(E11)/final/kwle_engine.odb
	@$(STAMP) $@ flow/views.tcl $(R11_STAMP_INPUTS) $(CLOSING) $(R11_SETTINGS) $(R11_SDC)/kwle_engine.sdc $(E11)/final/kwle_engine.odb \
		--setting "threads $(THREADS)"
$(ENGINE_VIEWS_11) &: $(E11)/views.sha | $(E11)/final/kwle_engine.odb
	@mkdir -p $(E11)/views
	for corner in SS TT FF; do \
		$(R11_ENV) LEVEL=kwle_engine SDC_FILE=$(abspath $(R11_SDC)/kwle_engine.sdc) BUILD_DIR=$(abspath $(E11)) \
			CORNER=$$corner $(PNR) flow/views.tcl > $(E11)/views_$$corner.log 2>&1 \
			|| { tail -20 $(E11)/views_$$corner.log; exit 1; }; \
	done
	$(call check_views,$(E11)/views,kwle_engine)

$(eval $(call stream,kwle_engine,$(E11),$(KIT_LEFS),$(KIT_GDS)))
$(eval $(call stream,kwle_top,$(T11),$(KIT_LEFS) $(E11)/views/kwle_engine.lef,$(KIT_GDS) $(E11)/final/kwle_engine.gds))
$(E11)/synth/kwle_engine.v: $(E11)/synth.v
	@mkdir -p $(@D)
	cp $< $@
$(T11)/synth/kwle_top.v: $(T11)/synth.v
	@mkdir -p $(@D)
	cp $< $@

engine-1-1: $(E11)/final/kwle_engine.gds $(ENGINE_VIEWS_11) $(E11)/synth/kwle_engine.v
top-1-1: $(T11)/final/kwle_top.gds $(T11)/synth/kwle_top.v
release-1-1: engine-1-1 top-1-1 coupling-1-1

check-engine-1-1: $(E11)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_engine --build $(E11) --platform $(PLATFORM)
check-top-1-1: $(T11)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_top --build $(T11) --platform $(PLATFORM) \
		--engine-lef $(E11)/views/kwle_engine.lef --engine-chains $(E11)/chains.txt

# Coupling stage of release 1.1, from each level's routed database (R11/LEVEL/coupling): the repair of release
# 1.0.2's coupling stage, on release 1.1's own net lists (flow/release_1_1/coupling_nets, from make
# coupling-nets-1-1 on the routed layouts before it) and under its own model factors (runs/coupling_1_1.rst)
E11C := $(E11)/coupling
T11C := $(T11)/coupling
COUPLING_NETS_1_1 := flow/release_1_1/coupling_nets
COUPLING_MODEL_1_1_kwle_engine := 1.9
COUPLING_MODEL_1_1_kwle_top := 1.8
bound_rules_1_1 = $(KIT_UPDATE)/rcx_bound_1_1_$(1).rules
BOUND_RULES_1_1 := $(call bound_rules_1_1,kwle_engine) $(call bound_rules_1_1,kwle_top)
COUPLING_ENGINE_VIEWS_1_1 := $(E11C)/views/kwle_engine.lef $(foreach c,SS TT FF,$(E11C)/views/kwle_engine_$(c).lib)
COUPLING_BOUND_VIEW_1_1 := $(E11C)/views_bound/kwle_engine_SS.lib
R11_COUPLING_ENV = $(ECO_ENV) SDC_FILE=$(abspath $(R11_LAYOUT_SDC_$(1))) RELEASE_SETTINGS=$(abspath $(R11_SETTINGS)) \
	LAYER_RC=$(abspath $(KIT_UPDATE)/setRC.tcl) EXTRACTION_RULES=$(abspath $(ECO_RULES))

$(KIT_UPDATE)/bound_1_1.sha: FORCE $(KIT_UPDATE_FILES)
	@$(STAMP) $@ scripts/bound_rules.py $(KIT_UPDATE)/rcx_patterns.rules \
		--setting "factors $(COUPLING_MODEL_1_1_kwle_engine) $(COUPLING_MODEL_1_1_kwle_top)"
$(BOUND_RULES_1_1) &: $(KIT_UPDATE)/bound_1_1.sha
	$(PYTHON) scripts/bound_rules.py --factor $(COUPLING_MODEL_1_1_kwle_engine) -o $(call bound_rules_1_1,kwle_engine) \
		$(KIT_UPDATE)/rcx_patterns.rules
	$(PYTHON) scripts/bound_rules.py --factor $(COUPLING_MODEL_1_1_kwle_top) -o $(call bound_rules_1_1,kwle_top) \
		$(KIT_UPDATE)/rcx_patterns.rules

# coupling_run_1_1(level, stage folder, routed folder, engine views)
define coupling_run_1_1
	@mkdir -p $(2)
	$(call R11_COUPLING_ENV,$(1)) STEP=repair LEVEL=$(1) BUILD_DIR=$(abspath $(2)) ECO_IN=$(abspath $(3)) \
		START_FIGURES=$(abspath $(3))/7_final_timing.txt BOUND_RULES=$(abspath $(call bound_rules_1_1,$(1))) \
		NET_LIST=$(abspath $(COUPLING_NETS_1_1)/$(1).txt) $(4) $(PNR) flow/coupling.tcl > $(2)/coupling.log 2>&1 \
		|| { tail -20 $(2)/coupling.log; exit 1; }
	$(call R11_COUPLING_ENV,$(1)) STEP=figures LEVEL=$(1) BUILD_DIR=$(abspath $(2)) ECO_IN=$(abspath $(3)) \
		START_FIGURES=$(abspath $(3))/7_final_timing.txt BOUND_RULES=$(abspath $(call bound_rules_1_1,$(1))) \
		NET_LIST=$(abspath $(COUPLING_NETS_1_1)/$(1).txt) $(4) $(PNR) flow/coupling.tcl > $(2)/coupling_figures.log 2>&1 \
		|| { tail -20 $(2)/coupling_figures.log; exit 1; }
endef

$(E11C)/stage.sha: FORCE $(E11)/final/kwle_engine.odb $(BOUND_RULES_1_1)
	@$(STAMP) $@ $(COUPLING_INPUTS) $(R11_SETTINGS) $(call bound_rules_1_1,kwle_engine) $(R11_SDC)/kwle_engine.sdc \
		$(E11)/final/kwle_engine.odb $(E11)/7_final_timing.txt $(COUPLING_NETS_1_1)/kwle_engine.txt --setting "threads $(THREADS)"
$(E11C)/final/kwle_engine.odb $(E11C)/final/kwle_engine.def $(E11C)/final/kwle_engine.v &: $(E11C)/stage.sha
	$(call coupling_run_1_1,kwle_engine,$(E11C),$(E11),)

$(E11C)/views.sha: FORCE $(E11C)/final/kwle_engine.odb
	@$(STAMP) $@ flow/views.tcl $(R11_STAMP_INPUTS) $(CLOSING) $(R11_SETTINGS) $(R11_SDC)/kwle_engine.sdc \
		$(E11C)/final/kwle_engine.odb $(call bound_rules_1_1,kwle_engine) --setting "threads $(THREADS)"
$(COUPLING_ENGINE_VIEWS_1_1) $(COUPLING_BOUND_VIEW_1_1) &: $(E11C)/views.sha | $(E11C)/final/kwle_engine.odb
	@mkdir -p $(E11C)/views $(E11C)/views_bound
	for corner in SS TT FF; do \
		$(R11_ENV) LEVEL=kwle_engine SDC_FILE=$(abspath $(R11_SDC)/kwle_engine.sdc) BUILD_DIR=$(abspath $(E11C)) \
			CORNER=$$corner $(PNR) flow/views.tcl > $(E11C)/views_$$corner.log 2>&1 \
			|| { tail -20 $(E11C)/views_$$corner.log; exit 1; }; \
	done
	$(R11_ENV) LEVEL=kwle_engine SDC_FILE=$(abspath $(R11_SDC)/kwle_engine.sdc) BUILD_DIR=$(abspath $(E11C)) CORNER=SS \
		RULES=$(abspath $(call bound_rules_1_1,kwle_engine)) VIEWS_DIR=$(abspath $(E11C))/views_bound $(PNR) flow/views.tcl \
		> $(E11C)/views_bound.log 2>&1 || { tail -20 $(E11C)/views_bound.log; exit 1; }
	$(call check_views,$(E11C)/views,kwle_engine)

$(T11C)/stage.sha: FORCE $(T11)/final/kwle_top.odb $(COUPLING_ENGINE_VIEWS_1_1) $(COUPLING_BOUND_VIEW_1_1) $(BOUND_RULES_1_1)
	@$(STAMP) $@ $(COUPLING_INPUTS) $(R11_SETTINGS) $(call bound_rules_1_1,kwle_top) $(R11_SDC)/kwle_top.sdc $(R11_LAYOUT_SDC_kwle_top) \
		$(T11)/final/kwle_top.odb $(T11)/7_final_timing.txt $(COUPLING_ENGINE_VIEWS_1_1) $(COUPLING_BOUND_VIEW_1_1) \
		$(COUPLING_NETS_1_1)/kwle_top.txt --setting "threads $(THREADS)"
$(T11C)/final/kwle_top.odb $(T11C)/final/kwle_top.def $(T11C)/final/kwle_top.v &: $(T11C)/stage.sha
	$(call coupling_run_1_1,kwle_top,$(T11C),$(T11),ENGINE_LEF=$(abspath $(E11C))/views/kwle_engine.lef \
		ENGINE_LIB=$(abspath $(E11C))/views/kwle_engine_SS.lib ENGINE_BOUND_LIB=$(abspath $(COUPLING_BOUND_VIEW_1_1)))

$(eval $(call stream,kwle_engine,$(E11C),$(KIT_LEFS),$(KIT_GDS)))
$(eval $(call stream,kwle_top,$(T11C),$(KIT_LEFS) $(E11C)/views/kwle_engine.lef,$(KIT_GDS) $(E11C)/final/kwle_engine.gds))
.PHONY: coupling-1-1 coupling-nets-1-1
coupling-1-1: $(E11C)/final/kwle_engine.gds $(COUPLING_ENGINE_VIEWS_1_1) $(T11C)/final/kwle_top.gds

# Nets of each level on the paths that fail the coupling bound on release 1.1's routed layouts before its coupling
# stage: sign-off's parasitics of both, flat timing at SS with every coupling doubled, and the lists derived
# from the failing paths by the script that made release 1.0.2's. The committed lists must equal what this writes.
NETS_OUT_1_1 := $(R11)/coupling_nets
coupling-nets-1-1: macro-power-views
	@mkdir -p $(NETS_OUT_1_1)
	for level in kwle_engine kwle_top; do \
		signoff run signoff/$${level}_1_1.toml -D build=$(BUILD) -D stage_dir=. --only parasitics \
			--out $(NETS_OUT_1_1)/$$level > $(NETS_OUT_1_1)/$$level.log 2>&1 || { tail -5 $(NETS_OUT_1_1)/$$level.log; exit 1; }; \
	done
	@: > $(NETS_OUT_1_1)/paths.txt
	for mode in func shift; do \
		rm -f $(NETS_OUT_1_1)/$$mode.json $(NETS_OUT_1_1)/$$mode.txt; \
		FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=$$mode CORNER=SS TOP_OUT=$(NETS_OUT_1_1)/kwle_top \
			ENGINE_OUT=$(NETS_OUT_1_1)/kwle_engine TOP_SDC=$(abspath $(R11_SDC)/kwle_top.sdc) COUPLING_FACTOR=2 \
			REPORT=$(NETS_OUT_1_1)/$$mode.txt PATHS=$(NETS_OUT_1_1)/$$mode.json $(PNR) scripts/flat_timing.tcl \
			> $(NETS_OUT_1_1)/$$mode.log 2>&1; \
		worst=$$(sed -n 's/^setup_worst_ps //p' $(NETS_OUT_1_1)/$$mode.txt); \
		test -n "$$worst" || { echo "coupling nets: no setup figure for $$mode"; tail -5 $(NETS_OUT_1_1)/$$mode.log; exit 1; }; \
		if awk -v w=$$worst 'BEGIN { exit !(w >= 0) }'; then echo "$$mode: no endpoint fails the bound ($$worst ps)"; continue; fi; \
		$(PYTHON) scripts/path_table.py -o $(NETS_OUT_1_1)/$$mode.tsv $(NETS_OUT_1_1)/$$mode.json || exit 1; \
		echo "$$mode=$(NETS_OUT_1_1)/$$mode.tsv" >> $(NETS_OUT_1_1)/paths.txt; \
	done
	$(PYTHON) scripts/coupling_nets.py --paths $$(cat $(NETS_OUT_1_1)/paths.txt) \
		--top-spef $(NETS_OUT_1_1)/kwle_top/parasitics/SS.spef --engine-spef $(NETS_OUT_1_1)/kwle_engine/parasitics/SS.spef \
		--source "flat timing at SS with every coupling doubled, both modes, on release 1.1's routed layouts before its coupling stage" \
		-o $(COUPLING_NETS_1_1)
	git diff --exit-code --stat -- $(COUPLING_NETS_1_1)
	test -z "$$(git status --porcelain -- $(COUPLING_NETS_1_1))"

# Picture of release 1.1's top after its coupling stage: the floorplan drawing of its final DEF, and a PNG of
# it for the README (runs/pictures/kwle_top_1_1.png)
PICTURE_FONT ?= /usr/share/fonts/truetype/dejavu/DejaVuSerif-Bold.ttf
.PHONY: picture-1-1
picture-1-1: $(BUILD)/venv/bin/python
	$(PYTHON) scripts/floorplan_picture.py --def $(T11C)/final/kwle_top.def --platform $(PLATFORM) \
		--lef $(E11C)/views/kwle_engine.lef -o $(T11C)/final/kwle_top_floorplan.svg
	magick -font $(PICTURE_FONT) -density 110 $(T11C)/final/kwle_top_floorplan.svg -resize 1200x \
		$(T11C)/final/kwle_top_floorplan.png
	$(VENV)/bin/python -c "from PIL import Image; Image.open('$(T11C)/final/kwle_top_floorplan.png').convert('RGB') \
		.convert('P', palette=Image.ADAPTIVE, colors=64).save('runs/pictures/kwle_top_1_1.png', optimize=True)"

# The model's factor of each level, fitted on release 1.1's routed layouts before the coupling stage: each
# level's session under the update's rules with the coupling scaled, against the flat bound that
# coupling-nets-1-1 writes (runs/coupling_1_1.rst)
COUPLING_FIT_FACTORS ?= 1.5 1.7 1.8 1.9 2.0
.PHONY: coupling-fit-1-1
coupling-fit-1-1: $(KIT_UPDATE_FILES) $(ENGINE_VIEWS_11)
	@mkdir -p $(NETS_OUT_1_1)/fit
	@for factor in $(COUPLING_FIT_FACTORS); do \
		$(PYTHON) scripts/bound_rules.py --factor $$factor -o $(NETS_OUT_1_1)/fit/rules_$$factor.rules \
			$(KIT_UPDATE)/rcx_patterns.rules || exit 1; \
	done
	@pairs="$(foreach f,$(COUPLING_FIT_FACTORS),$(f) $(abspath $(NETS_OUT_1_1))/fit/rules_$(f).rules)"; \
	for level in kwle_engine kwle_top; do \
		folder=$(E11); [ $$level = kwle_engine ] || folder=$(T11); \
		$(R11_ENV) LEVEL=$$level SDC_FILE=$(abspath $(R11_SDC))/$$level.sdc BUILD_DIR=$(abspath $(NETS_OUT_1_1))/fit \
			DATABASE=$$folder/final/$$level.odb FACTOR_RULES="$$pairs" REPORT=$(NETS_OUT_1_1)/fit/$$level.txt \
			$(PNR) scripts/coupling_fit.tcl > $(NETS_OUT_1_1)/fit/$$level.log 2>&1 || { tail -5 $(NETS_OUT_1_1)/fit/$$level.log; exit 1; }; \
		cat $(NETS_OUT_1_1)/fit/$$level.txt; \
	done

# Release 1.1's own checks, on its final layouts (after the coupling stage) and on its sign-off's netlists and parasitics
E11_SIGNOFF := $(BUILD)/signoff/kwle_engine_1_1
T11_SIGNOFF := $(BUILD)/signoff/kwle_top_1_1
R11_FLAT := $(R11)/flat
.PHONY: check-views-1-1 check-targets-1-1 check-sources-1-1 scan-sim-1-1 xcheck-netlist-1-1 flat-timing-1-1 \
	input-budget ir-top-1-1 coupling-bound-1-1 rebuild-1-0-2
check-views-1-1:
	$(call check_views,$(E11)/views,kwle_engine)
	$(call check_views,$(E11C)/views,kwle_engine)
check-targets-1-1:
	$(PYTHON) scripts/check_targets.py --engine-def $(E11C)/final/kwle_engine.def --engine-floorplan $(E11)/2_scan.def \
		--top-def $(T11C)/final/kwle_top.def --engine-lef $(E11C)/views/kwle_engine.lef --platform $(PLATFORM) \
		--banned $(ECO_BANNED)
check-sources-1-1:
	$(PYTHON) scripts/bump_sources.py $(T11C)/final/kwle_top.def $(BUMP_SOURCES_ARGS) --check $(BUMP_SOURCES)
scan-sim-1-1:
	$(MAKE) scan-sim SCAN_ENGINE_NETLIST=$(E11C)/final/kwle_engine.v SCAN_TOP_NETLIST=$(T11C)/final/kwle_top.v \
		SCAN_ENGINE_CHAINS=$(E11)/chains.txt SCAN_TOP_CHAINS=$(T11)/chains.txt SCAN_DIR=$(R11)/scan_sim
xcheck-netlist-1-1:
	$(MAKE) xcheck-netlist XCHECK_ENGINE_NETLIST=$(E11)/synth.v XCHECK_TOP_NETLIST=$(T11)/synth.v XCHECK_DIR=$(R11)/xcheck
flat-timing-1-1:
	$(MAKE) flat-timing FLAT=$(R11_FLAT) ENGINE_SIGNOFF=$(E11_SIGNOFF) TOP_SIGNOFF=$(T11_SIGNOFF) \
		FLAT_TOP_SDC=$(R11_SDC)/kwle_top.sdc
ir-top-1-1:
	$(MAKE) ir-top TOP_LAYOUT=$(T11C)/final/kwle_top.def IR_ENGINE_LEF=$(E11C)/views/kwle_engine.lef IR_OUT=$(R11)/ir \
		IR_ENGINE_SIGNOFF=$(E11_SIGNOFF) IR_BUMP_PITCH=$(IR_BUMP_MODEL_PITCH) IR_BUMP_SIZE=$(IR_BUMP_MODEL_SIZE)

# The engine's minimum input delay against what the top gives: the earliest arrival at the engines' data inputs,
# from flat timing at FF and SS with every coupling left out, must be no less than the engine's constraints take
INPUT_BUDGET_SDC := $(R11_SDC)/kwle_engine.sdc
input-budget:
	@mkdir -p $(R11_FLAT)/budget
	@sdc=$$(sed -n 's/^set input_hold_budget \([0-9.]*\)$$/\1/p' $(INPUT_BUDGET_SDC)); \
	test -n "$$sdc" || { echo "FAIL  input budget: no input_hold_budget in $(INPUT_BUDGET_SDC)"; exit 1; }; \
	status=0; \
	for corner in FF SS; do run=$(R11_FLAT)/budget/func_$$corner; rm -f $$run.budget; \
		FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=func CORNER=$$corner TOP_OUT=$(T11_SIGNOFF) \
			ENGINE_OUT=$(E11_SIGNOFF) TOP_SDC=$(abspath $(R11_SDC)/kwle_top.sdc) COUPLING_FACTOR=0 REPORT=$$run.txt \
			INPUT_BUDGET=$$run.budget $(PNR) scripts/flat_timing.tcl > $$run.log 2>&1; \
		budget=$$(sed -n 's/^budget_ps \(-*[0-9.]*\)$$/\1/p' $$run.budget 2>/dev/null); \
		if [ -z "$$budget" ]; then echo "FAIL  input budget $$corner: no figure in $$run.budget"; tail -3 $$run.log; status=1; \
		elif awk -v b=$$budget -v s=$$sdc 'BEGIN { exit !(b >= s) }'; then \
			echo "pass  input budget $$corner: $$budget ps at the engines' inputs, the engine takes $$sdc ps"; \
		else echo "FAIL  input budget $$corner: $$budget ps at the engines' inputs, the engine takes $$sdc ps"; status=1; fi; \
	done; \
	exit $$status

# The coupling bound of release 1.1 against release 1.0.2's after its ECO (run xb1)
COUPLING_TARGETS_1_1 := coupling/func_SS_x2:setup_worst_ps=-69.8 coupling/func_SS_x2:setup_tns_ps=-1278.3 \
	coupling_data/func_SS_x2:setup_worst_ps=-53.5 coupling_data/func_SS_x2:setup_tns_ps=-798.4 \
	coupling/shift_SS_x2:setup_worst_ps=0.0 coupling/shift_SS_x2:setup_tns_ps=0.0 \
	coupling_data/shift_SS_x2:setup_worst_ps=0.0 coupling_data/shift_SS_x2:setup_tns_ps=0.0 \
	coupling/func_FF_x0:hold_worst_ps=-14.0 coupling/shift_FF_x0:hold_worst_ps=-14.0 \
	coupling_data/func_FF_x0:hold_worst_ps=-16.0 coupling_data/shift_FF_x0:hold_worst_ps=-16.0
coupling-bound-1-1:
	$(MAKE) coupling-bound COUPLING_FLAT=$(R11_FLAT) ECO_ENGINE_SIGNOFF=$(E11_SIGNOFF) ECO_TOP_SIGNOFF=$(T11_SIGNOFF) \
		FLAT_TOP_SDC=$(R11_SDC)/kwle_top.sdc COUPLING_TARGETS="$(COUPLING_TARGETS_1_1)"

# Release 1.0.2 rebuilt from this checkout: frozen layouts, 1.0.1's ECO and 1.0.2's coupling repair, each final
# DEF and GDS compared with the recorded digests
rebuild-1-0-2:
	$(MAKE) RELEASE=1.0.2 THREADS=4 engine top
	$(MAKE) RELEASE=1.0.2 THREADS=4 kit-update eco
	$(MAKE) RELEASE=1.0.2 layout-digest

# Release 1.1 rebuilt from this checkout: both levels on the updated kit with their coupling stage, each final
# DEF and GDS, routed and after the coupling stage, compared with the recorded digests
.PHONY: rebuild-1-1 layout-digest-1-1
rebuild-1-1:
	$(MAKE) RELEASE=1.1 THREADS=4 kit-update release-1-1
	$(MAKE) RELEASE=1.1 layout-digest-1-1
layout-digest-1-1:
	@mkdir -p $(R11)
	@$(PYTHON) scripts/layout_digest.py --expect runs/layout_digests.txt --root $(BUILD) \
		$(E11)/final/kwle_engine.def $(E11)/final/kwle_engine.gds $(T11)/final/kwle_top.def $(T11)/final/kwle_top.gds \
		$(E11C)/final/kwle_engine.def $(E11C)/final/kwle_engine.gds $(T11C)/final/kwle_top.def $(T11C)/final/kwle_top.gds \
		> $(R11)/layout_digest.txt; status=$$?; cat $(R11)/layout_digest.txt; exit $$status

# Release 1.2: the engine's front changed, and both levels laid out again from release 1.1's flow in R12. It
# synthesizes RTL_1_2, and its constraints, settings and clock plan are files of its own, so that they can
# change without touching release 1.1's builds.
R12 := $(BUILD)/release_1_2
E12 := $(R12)/kwle_engine
T12 := $(R12)/kwle_top
R12_SDC := constraints/release_1_2
R12_SETTINGS := flow/release_1_2/settings.tcl
# The settings and the scripts they source, for the stamps
R12_SETTINGS_FILES := $(R12_SETTINGS) flow/release_1_2/reset_bound.tcl flow/release_1_2/spaced_routes.tcl \
	flow/release_1_2/port_skew.tcl
R12_CLOCK_PLAN := flow/release_1_2/clock_plan.tcl
ENGINE_VIEWS_12 := $(E12)/views/kwle_engine.lef $(foreach c,SS TT FF,$(E12)/views/kwle_engine_$(c).lib)
R12_ENV = $(LAYOUT_ENV) BANNED_CELLS=$(abspath $(ECO_BANNED)) LAYER_RC=$(abspath $(KIT_UPDATE)/setRC.tcl) \
	EXTRACTION_RULES=$(abspath $(ECO_RULES)) RELEASE_SETTINGS=$(abspath $(R12_SETTINGS)) \
	CLOCK_PLAN=$(abspath $(R12_CLOCK_PLAN)) ENGINE_LEF=$(abspath $(E12)/views/kwle_engine.lef) \
	ENGINE_LIB=$(abspath $(E12)/views/kwle_engine_SS.lib)
R12_STAMP_INPUTS = $(FLOW_COMMON) $(KIT_UPDATE_FILES) $(KIT)
R12_LAYOUT_SDC_kwle_engine := $(R12_SDC)/kwle_engine.sdc
R12_LAYOUT_SDC_kwle_top := $(R12_SDC)/kwle_top_layout.sdc
# Placement density of the top, 1.1's to start with
R12_TOP_PLACE_DENSITY ?= 0.75
.PHONY: synth-engine-1-2 synth-top-1-2 engine-1-2 top-1-2 release-1-2 check-engine-1-2 check-top-1-2

# Synthesis
$(E12)/sources.f $(T12)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_1_2_ORDERED)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(E12)/synth.sha: FORCE $(E12)/sources.f $(KIT_UPDATE_FILES)
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(R12_SDC)/kwle_engine.sdc $(E12)/sources.f $(RTL_1_2_ORDERED) \
		$(ECO_BANNED) $(KIT) --setting "threads $(THREADS)"
$(E12)/synth.v: $(E12)/synth.sha | $(E12)/sources.f
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_engine $(E12) $(E12)/sources.f $(R12_SDC)/kwle_engine.sdc \
		$(ECO_BANNED) > $(E12)/synth.log 2>&1 || { tail -20 $(E12)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(ECO_BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_engine \
		-o $(E12)/synth_mix.txt $@
$(T12)/synth.sha: FORCE $(T12)/sources.f $(KIT_UPDATE_FILES) $(E12)/views/kwle_engine_SS.lib
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(R12_SDC)/kwle_top.sdc $(T12)/sources.f $(RTL_1_2_ORDERED) \
		$(ECO_BANNED) $(KIT) $(E12)/views/kwle_engine_SS.lib --setting "threads $(THREADS)"
$(T12)/synth.v: $(T12)/synth.sha | $(T12)/sources.f $(E12)/views/kwle_engine_SS.lib
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) kwle_top $(T12) $(T12)/sources.f $(R12_SDC)/kwle_top.sdc $(ECO_BANNED) \
		$(E12)/views/kwle_engine_SS.lib > $(T12)/synth.log 2>&1 || { tail -20 $(T12)/synth.log; exit 1; }
	$(PYTHON) scripts/kit_cells.py report --banned $(ECO_BANNED) --lib $(CELL_LIBS) $(MACRO_LIBS) --top kwle_top \
		--block kwle_engine -o $(T12)/synth_mix.txt $@
synth-engine-1-2: $(E12)/synth.v
synth-top-1-2: $(T12)/synth.v

# stage_1_2(level, directory, stage, script, sourced scripts, inputs, settings given to the script)
define stage_1_2
$(2)/$(3).sha: FORCE $(6) $$(KIT_UPDATE_FILES)
	@$$(STAMP) $$@ $(4) $(5) $$(R12_STAMP_INPUTS) $$(R12_SDC)/$(1).sdc $$(R12_LAYOUT_SDC_$(1)) $(6) --setting "threads $$(THREADS)"$(if $(7), --setting "$(7)")
$(2)/$(3).odb: $(2)/$(3).sha | $(6)
	$$(R12_ENV) $(7) LEVEL=$(1) SDC_FILE=$$(abspath $$(R12_LAYOUT_SDC_$(1))) BUILD_DIR=$$(abspath $(2)) \
		NETLIST=$$(abspath $(2)/synth.v) $$(PNR) $(4) > $(2)/$(3).log 2>&1 || { tail -20 $(2)/$(3).log; exit 1; }
endef

# The engine keeps release 1.1's outline (its core, from 1.1's floorplan), whatever the netlist's area
R12_ENGINE_CORE := 134.082x111.780
R12_ENGINE_DIE := 135.162x112.860
$(eval $(call stage_1_2,kwle_engine,$(E12),1_floorplan,flow/floorplan_engine.tcl,flow/spares.tcl,$(E12)/synth.v,ENGINE_CORE=$(R12_ENGINE_CORE)))
$(eval $(call stage_1_2,kwle_engine,$(E12),2_scan,flow/scan_swap.tcl,,$(E12)/1_floorplan.odb))
$(eval $(call stage_1_2,kwle_engine,$(E12),3_pdn,flow/pdn_engine.tcl,,$(E12)/2_scan.odb))
$(eval $(call stage_1_2,kwle_engine,$(E12),4_place,flow/place.tcl,flow/scan_stitch.tcl,$(E12)/3_pdn.odb))
$(eval $(call stage_1_2,kwle_engine,$(E12),5_cts,flow/cts.tcl,flow/macros.tcl flow/scan_stitch.tcl $(CLOSING) $(R12_SETTINGS_FILES) $(R12_CLOCK_PLAN),$(E12)/4_place.odb))
$(eval $(call stage_1_2,kwle_engine,$(E12),6_route,flow/route.tcl,$(CLOSING) $(R12_SETTINGS_FILES),$(E12)/5_cts.odb))
$(eval $(call stage_1_2,kwle_engine,$(E12),7_final,flow/finish.tcl,$(CLOSING) $(R12_SETTINGS_FILES),$(E12)/6_route.odb))
$(eval $(call stage_1_2,kwle_top,$(T12),1_floorplan,flow/floorplan_top.tcl,flow/spares.tcl flow/top_pins.tcl,$(T12)/synth.v $(E12)/views/kwle_engine.lef))
$(eval $(call stage_1_2,kwle_top,$(T12),2_scan,flow/scan_swap.tcl,,$(T12)/1_floorplan.odb))
$(eval $(call stage_1_2,kwle_top,$(T12),3_pdn,flow/pdn_top.tcl,,$(T12)/2_scan.odb))
$(eval $(call stage_1_2,kwle_top,$(T12),4_place,flow/place.tcl,flow/scan_stitch.tcl flow/top_pins.tcl,$(T12)/3_pdn.odb,PLACE_DENSITY=$(R12_TOP_PLACE_DENSITY)))
$(eval $(call stage_1_2,kwle_top,$(T12),5_cts,flow/cts.tcl,flow/macros.tcl flow/scan_stitch.tcl $(CLOSING) $(R12_SETTINGS_FILES) $(R12_CLOCK_PLAN),$(T12)/4_place.odb $(ENGINE_VIEWS_12)))
$(eval $(call stage_1_2,kwle_top,$(T12),6_route,flow/route.tcl,$(CLOSING) $(R12_SETTINGS_FILES),$(T12)/5_cts.odb $(ENGINE_VIEWS_12)))
$(eval $(call stage_1_2,kwle_top,$(T12),7_final,flow/finish.tcl,$(CLOSING) $(R12_SETTINGS_FILES),$(T12)/6_route.odb $(ENGINE_VIEWS_12)))
$(E12)/final/kwle_engine.odb $(E12)/final/kwle_engine.def: $(E12)/7_final.odb ;
$(T12)/final/kwle_top.odb $(T12)/final/kwle_top.def: $(T12)/7_final.odb ;

# Engine views for the top, one corner a session, extracted with the update's rules
$(E12)/views.sha: FORCE $(E12)/final/kwle_engine.odb
	@$(STAMP) $@ flow/views.tcl $(R12_STAMP_INPUTS) $(CLOSING) $(R12_SETTINGS_FILES) $(R12_SDC)/kwle_engine.sdc $(E12)/final/kwle_engine.odb \
		--setting "threads $(THREADS)"
$(ENGINE_VIEWS_12) &: $(E12)/views.sha | $(E12)/final/kwle_engine.odb
	@mkdir -p $(E12)/views
	for corner in SS TT FF; do \
		$(R12_ENV) LEVEL=kwle_engine SDC_FILE=$(abspath $(R12_SDC)/kwle_engine.sdc) BUILD_DIR=$(abspath $(E12)) \
			CORNER=$$corner $(PNR) flow/views.tcl > $(E12)/views_$$corner.log 2>&1 \
			|| { tail -20 $(E12)/views_$$corner.log; exit 1; }; \
	done
	$(call check_views,$(E12)/views,kwle_engine)

$(eval $(call stream,kwle_engine,$(E12),$(KIT_LEFS),$(KIT_GDS)))
$(eval $(call stream,kwle_top,$(T12),$(KIT_LEFS) $(E12)/views/kwle_engine.lef,$(KIT_GDS) $(E12)/final/kwle_engine.gds))
$(E12)/synth/kwle_engine.v: $(E12)/synth.v
	@mkdir -p $(@D)
	cp $< $@
$(T12)/synth/kwle_top.v: $(T12)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call equiv_engine,equiv-engine-1-2,$(E12)))

engine-1-2: $(E12)/final/kwle_engine.gds $(ENGINE_VIEWS_12) $(E12)/synth/kwle_engine.v
top-1-2: $(T12)/final/kwle_top.gds $(T12)/synth/kwle_top.v
release-1-2: engine-1-2 top-1-2 coupling-1-2

# The engine keeps 1.1's outline, and its netlist with the scan flops fills it to 53% within half a point at the
# floorplan, as 1.1's did (52.7%)
check-engine-1-2: $(E12)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_engine --build $(E12) --platform $(PLATFORM)
	$(PYTHON) scripts/check_floorplan.py --level kwle_engine --build $(E12) --platform $(PLATFORM) --def $(E12)/2_scan.def --fill-only \
		--utilization 0.525 0.535 --outline $(subst x, ,$(R12_ENGINE_DIE))
check-top-1-2: $(T12)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level kwle_top --build $(T12) --platform $(PLATFORM) \
		--engine-lef $(E12)/views/kwle_engine.lef --engine-chains $(E12)/chains.txt

# Coupling stage of release 1.2, from each level's routed database (R12/LEVEL/coupling), as release 1.1's. Its
# net lists (flow/release_1_2/coupling_nets) come from make coupling-nets-1-2 on 1.2's own routed layouts and
# are committed before the stage runs; 1.1's lists name another netlist's nets, so the stage stops without
# them. The model factors start at 1.1's until coupling-fit-1-2 fits them on 1.2's layouts.
E12C := $(E12)/coupling
T12C := $(T12)/coupling
COUPLING_NETS_1_2 := flow/release_1_2/coupling_nets
COUPLING_MODEL_1_2_kwle_engine := 1.9
COUPLING_MODEL_1_2_kwle_top := 1.8
bound_rules_1_2 = $(KIT_UPDATE)/rcx_bound_1_2_$(1).rules
BOUND_RULES_1_2 := $(call bound_rules_1_2,kwle_engine) $(call bound_rules_1_2,kwle_top)
COUPLING_ENGINE_VIEWS_1_2 := $(E12C)/views/kwle_engine.lef $(foreach c,SS TT FF,$(E12C)/views/kwle_engine_$(c).lib)
COUPLING_BOUND_VIEW_1_2 := $(E12C)/views_bound/kwle_engine_SS.lib
R12_COUPLING_ENV = $(ECO_ENV) SDC_FILE=$(abspath $(R12_LAYOUT_SDC_$(1))) RELEASE_SETTINGS=$(abspath $(R12_SETTINGS)) \
	LAYER_RC=$(abspath $(KIT_UPDATE)/setRC.tcl) EXTRACTION_RULES=$(abspath $(ECO_RULES))
coupling_nets_1_2 = test -f $(COUPLING_NETS_1_2)/$(1).txt || { echo "coupling stage 1.2: $(COUPLING_NETS_1_2)/$(1).txt \
	is missing; make coupling-nets-1-2 writes it from release 1.2's routed layouts, to be committed before this stage"; exit 1; }

$(KIT_UPDATE)/bound_1_2.sha: FORCE $(KIT_UPDATE_FILES)
	@$(STAMP) $@ scripts/bound_rules.py $(KIT_UPDATE)/rcx_patterns.rules \
		--setting "factors $(COUPLING_MODEL_1_2_kwle_engine) $(COUPLING_MODEL_1_2_kwle_top)"
$(BOUND_RULES_1_2) &: $(KIT_UPDATE)/bound_1_2.sha
	$(PYTHON) scripts/bound_rules.py --factor $(COUPLING_MODEL_1_2_kwle_engine) -o $(call bound_rules_1_2,kwle_engine) \
		$(KIT_UPDATE)/rcx_patterns.rules
	$(PYTHON) scripts/bound_rules.py --factor $(COUPLING_MODEL_1_2_kwle_top) -o $(call bound_rules_1_2,kwle_top) \
		$(KIT_UPDATE)/rcx_patterns.rules

# coupling_run_1_2(level, stage folder, routed folder, engine views)
define coupling_run_1_2
	@mkdir -p $(2)
	$(call R12_COUPLING_ENV,$(1)) STEP=repair LEVEL=$(1) BUILD_DIR=$(abspath $(2)) ECO_IN=$(abspath $(3)) \
		START_FIGURES=$(abspath $(3))/7_final_timing.txt BOUND_RULES=$(abspath $(call bound_rules_1_2,$(1))) \
		NET_LIST=$(abspath $(COUPLING_NETS_1_2)/$(1).txt) $(4) $(PNR) flow/coupling.tcl > $(2)/coupling.log 2>&1 \
		|| { tail -20 $(2)/coupling.log; exit 1; }
	$(call R12_COUPLING_ENV,$(1)) STEP=figures LEVEL=$(1) BUILD_DIR=$(abspath $(2)) ECO_IN=$(abspath $(3)) \
		START_FIGURES=$(abspath $(3))/7_final_timing.txt BOUND_RULES=$(abspath $(call bound_rules_1_2,$(1))) \
		NET_LIST=$(abspath $(COUPLING_NETS_1_2)/$(1).txt) $(4) $(PNR) flow/coupling.tcl > $(2)/coupling_figures.log 2>&1 \
		|| { tail -20 $(2)/coupling_figures.log; exit 1; }
endef

$(E12C)/stage.sha: FORCE $(E12)/final/kwle_engine.odb $(BOUND_RULES_1_2)
	@$(call coupling_nets_1_2,kwle_engine)
	@$(STAMP) $@ $(COUPLING_INPUTS) $(R12_SETTINGS_FILES) $(call bound_rules_1_2,kwle_engine) $(R12_SDC)/kwle_engine.sdc \
		$(E12)/final/kwle_engine.odb $(E12)/7_final_timing.txt $(COUPLING_NETS_1_2)/kwle_engine.txt --setting "threads $(THREADS)"
$(E12C)/final/kwle_engine.odb $(E12C)/final/kwle_engine.def $(E12C)/final/kwle_engine.v &: $(E12C)/stage.sha
	$(call coupling_run_1_2,kwle_engine,$(E12C),$(E12),)

$(E12C)/views.sha: FORCE $(E12C)/final/kwle_engine.odb
	@$(STAMP) $@ flow/views.tcl $(R12_STAMP_INPUTS) $(CLOSING) $(R12_SETTINGS_FILES) $(R12_SDC)/kwle_engine.sdc \
		$(E12C)/final/kwle_engine.odb $(call bound_rules_1_2,kwle_engine) --setting "threads $(THREADS)"
$(COUPLING_ENGINE_VIEWS_1_2) $(COUPLING_BOUND_VIEW_1_2) &: $(E12C)/views.sha | $(E12C)/final/kwle_engine.odb
	@mkdir -p $(E12C)/views $(E12C)/views_bound
	for corner in SS TT FF; do \
		$(R12_ENV) LEVEL=kwle_engine SDC_FILE=$(abspath $(R12_SDC)/kwle_engine.sdc) BUILD_DIR=$(abspath $(E12C)) \
			CORNER=$$corner $(PNR) flow/views.tcl > $(E12C)/views_$$corner.log 2>&1 \
			|| { tail -20 $(E12C)/views_$$corner.log; exit 1; }; \
	done
	$(R12_ENV) LEVEL=kwle_engine SDC_FILE=$(abspath $(R12_SDC)/kwle_engine.sdc) BUILD_DIR=$(abspath $(E12C)) CORNER=SS \
		RULES=$(abspath $(call bound_rules_1_2,kwle_engine)) VIEWS_DIR=$(abspath $(E12C))/views_bound $(PNR) flow/views.tcl \
		> $(E12C)/views_bound.log 2>&1 || { tail -20 $(E12C)/views_bound.log; exit 1; }
	$(call check_views,$(E12C)/views,kwle_engine)

$(T12C)/stage.sha: FORCE $(T12)/final/kwle_top.odb $(COUPLING_ENGINE_VIEWS_1_2) $(COUPLING_BOUND_VIEW_1_2) $(BOUND_RULES_1_2)
	@$(call coupling_nets_1_2,kwle_top)
	@$(STAMP) $@ $(COUPLING_INPUTS) $(R12_SETTINGS_FILES) $(call bound_rules_1_2,kwle_top) $(R12_SDC)/kwle_top.sdc $(R12_LAYOUT_SDC_kwle_top) \
		$(T12)/final/kwle_top.odb $(T12)/7_final_timing.txt $(COUPLING_ENGINE_VIEWS_1_2) $(COUPLING_BOUND_VIEW_1_2) \
		$(COUPLING_NETS_1_2)/kwle_top.txt --setting "threads $(THREADS)"
$(T12C)/final/kwle_top.odb $(T12C)/final/kwle_top.def $(T12C)/final/kwle_top.v &: $(T12C)/stage.sha
	$(call coupling_run_1_2,kwle_top,$(T12C),$(T12),ENGINE_LEF=$(abspath $(E12C))/views/kwle_engine.lef \
		ENGINE_LIB=$(abspath $(E12C))/views/kwle_engine_SS.lib ENGINE_BOUND_LIB=$(abspath $(COUPLING_BOUND_VIEW_1_2)))

$(eval $(call stream,kwle_engine,$(E12C),$(KIT_LEFS),$(KIT_GDS)))
$(eval $(call stream,kwle_top,$(T12C),$(KIT_LEFS) $(E12C)/views/kwle_engine.lef,$(KIT_GDS) $(E12C)/final/kwle_engine.gds))
.PHONY: coupling-1-2 coupling-nets-1-2
coupling-1-2: $(E12C)/final/kwle_engine.gds $(COUPLING_ENGINE_VIEWS_1_2) $(T12C)/final/kwle_top.gds

# Nets of each level on the paths that fail the coupling bound on release 1.2's routed layouts before its
# coupling stage, derived as 1.1's are; the committed lists must equal what this writes.
NETS_OUT_1_2 := $(R12)/coupling_nets
coupling-nets-1-2: macro-power-views
	@mkdir -p $(NETS_OUT_1_2)
	for level in kwle_engine kwle_top; do \
		signoff run signoff/$${level}_1_2.toml -D build=$(BUILD) -D stage_dir=. --only parasitics \
			--out $(NETS_OUT_1_2)/$$level > $(NETS_OUT_1_2)/$$level.log 2>&1 || { tail -5 $(NETS_OUT_1_2)/$$level.log; exit 1; }; \
	done
	@: > $(NETS_OUT_1_2)/paths.txt
	for mode in func shift; do \
		rm -f $(NETS_OUT_1_2)/$$mode.json $(NETS_OUT_1_2)/$$mode.txt; \
		FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=$$mode CORNER=SS TOP_OUT=$(NETS_OUT_1_2)/kwle_top \
			ENGINE_OUT=$(NETS_OUT_1_2)/kwle_engine TOP_SDC=$(abspath $(R12_SDC)/kwle_top.sdc) COUPLING_FACTOR=2 \
			REPORT=$(NETS_OUT_1_2)/$$mode.txt PATHS=$(NETS_OUT_1_2)/$$mode.json $(PNR) scripts/flat_timing.tcl \
			> $(NETS_OUT_1_2)/$$mode.log 2>&1; \
		worst=$$(sed -n 's/^setup_worst_ps //p' $(NETS_OUT_1_2)/$$mode.txt); \
		test -n "$$worst" || { echo "coupling nets: no setup figure for $$mode"; tail -5 $(NETS_OUT_1_2)/$$mode.log; exit 1; }; \
		if awk -v w=$$worst 'BEGIN { exit !(w >= 0) }'; then echo "$$mode: no endpoint fails the bound ($$worst ps)"; continue; fi; \
		$(PYTHON) scripts/path_table.py -o $(NETS_OUT_1_2)/$$mode.tsv $(NETS_OUT_1_2)/$$mode.json || exit 1; \
		echo "$$mode=$(NETS_OUT_1_2)/$$mode.tsv" >> $(NETS_OUT_1_2)/paths.txt; \
	done
	$(PYTHON) scripts/coupling_nets.py --paths $$(cat $(NETS_OUT_1_2)/paths.txt) \
		--top-spef $(NETS_OUT_1_2)/kwle_top/parasitics/SS.spef --engine-spef $(NETS_OUT_1_2)/kwle_engine/parasitics/SS.spef \
		--source "flat timing at SS with every coupling doubled, both modes, on release 1.2's routed layouts before its coupling stage" \
		-o $(COUPLING_NETS_1_2)
	git diff --exit-code --stat -- $(COUPLING_NETS_1_2)
	test -z "$$(git status --porcelain -- $(COUPLING_NETS_1_2))"

# Picture of release 1.2's top after its coupling stage (runs/pictures/kwle_top_1_2.png)
.PHONY: picture-1-2
picture-1-2: $(BUILD)/venv/bin/python
	$(PYTHON) scripts/floorplan_picture.py --def $(T12C)/final/kwle_top.def --platform $(PLATFORM) \
		--lef $(E12C)/views/kwle_engine.lef -o $(T12C)/final/kwle_top_floorplan.svg
	magick -font $(PICTURE_FONT) -density 110 $(T12C)/final/kwle_top_floorplan.svg -resize 1200x \
		$(T12C)/final/kwle_top_floorplan.png
	$(VENV)/bin/python -c "from PIL import Image; Image.open('$(T12C)/final/kwle_top_floorplan.png').convert('RGB') \
		.convert('P', palette=Image.ADAPTIVE, colors=64).save('runs/pictures/kwle_top_1_2.png', optimize=True)"

# The model's factor of each level, fitted on release 1.2's routed layouts before the coupling stage
.PHONY: coupling-fit-1-2
coupling-fit-1-2: $(KIT_UPDATE_FILES) $(ENGINE_VIEWS_12)
	@mkdir -p $(NETS_OUT_1_2)/fit
	@for factor in $(COUPLING_FIT_FACTORS); do \
		$(PYTHON) scripts/bound_rules.py --factor $$factor -o $(NETS_OUT_1_2)/fit/rules_$$factor.rules \
			$(KIT_UPDATE)/rcx_patterns.rules || exit 1; \
	done
	@pairs="$(foreach f,$(COUPLING_FIT_FACTORS),$(f) $(abspath $(NETS_OUT_1_2))/fit/rules_$(f).rules)"; \
	for level in kwle_engine kwle_top; do \
		folder=$(E12); [ $$level = kwle_engine ] || folder=$(T12); \
		$(R12_ENV) LEVEL=$$level SDC_FILE=$(abspath $(R12_SDC))/$$level.sdc BUILD_DIR=$(abspath $(NETS_OUT_1_2))/fit \
			DATABASE=$$folder/final/$$level.odb FACTOR_RULES="$$pairs" REPORT=$(NETS_OUT_1_2)/fit/$$level.txt \
			$(PNR) scripts/coupling_fit.tcl > $(NETS_OUT_1_2)/fit/$$level.log 2>&1 || { tail -5 $(NETS_OUT_1_2)/fit/$$level.log; exit 1; }; \
		cat $(NETS_OUT_1_2)/fit/$$level.txt; \
	done

# Release 1.2's own checks, on its final layouts and on its sign-off's netlists and parasitics. The X check on
# the RTL simulates each file of rtl/release_1_2 in place of its namesake.
E12_SIGNOFF := $(BUILD)/signoff/kwle_engine_1_2
T12_SIGNOFF := $(BUILD)/signoff/kwle_top_1_2
R12_FLAT := $(R12)/flat
.PHONY: check-views-1-2 check-targets-1-2 check-sources-1-2 scan-sim-1-2 xcheck-1-2 xcheck-netlist-1-2 flat-timing-1-2 \
	input-budget-1-2 ir-top-1-2 coupling-bound-1-2 handoff-1-2
check-views-1-2:
	$(call check_views,$(E12)/views,kwle_engine)
	$(call check_views,$(E12C)/views,kwle_engine)
check-targets-1-2:
	$(PYTHON) scripts/check_targets.py --engine-def $(E12C)/final/kwle_engine.def --engine-floorplan $(E12)/2_scan.def \
		--top-def $(T12C)/final/kwle_top.def --engine-lef $(E12C)/views/kwle_engine.lef --platform $(PLATFORM) \
		--banned $(ECO_BANNED)
check-sources-1-2:
	$(PYTHON) scripts/bump_sources.py $(T12C)/final/kwle_top.def $(BUMP_SOURCES_ARGS) --check $(BUMP_SOURCES)
scan-sim-1-2:
	$(MAKE) scan-sim SCAN_ENGINE_NETLIST=$(E12C)/final/kwle_engine.v SCAN_TOP_NETLIST=$(T12C)/final/kwle_top.v \
		SCAN_ENGINE_CHAINS=$(E12)/chains.txt SCAN_TOP_CHAINS=$(T12)/chains.txt SCAN_DIR=$(R12)/scan_sim
xcheck-1-2:
	$(MAKE) xcheck XCHECK_DIR=$(R12)/xcheck XCHECK_REPLACE="$(foreach f,$(RTL_1_2_OWN),$(notdir $(f))=$(abspath $(f)))"
xcheck-netlist-1-2:
	$(MAKE) xcheck-netlist XCHECK_ENGINE_NETLIST=$(E12)/synth.v XCHECK_TOP_NETLIST=$(T12)/synth.v XCHECK_DIR=$(R12)/xcheck
flat-timing-1-2:
	$(MAKE) flat-timing FLAT=$(R12_FLAT) ENGINE_SIGNOFF=$(E12_SIGNOFF) TOP_SIGNOFF=$(T12_SIGNOFF) \
		FLAT_TOP_SDC=$(R12_SDC)/kwle_top.sdc
ir-top-1-2:
	$(MAKE) ir-top TOP_LAYOUT=$(T12C)/final/kwle_top.def IR_ENGINE_LEF=$(E12C)/views/kwle_engine.lef IR_OUT=$(R12)/ir \
		IR_ENGINE_SIGNOFF=$(E12_SIGNOFF) IR_BUMP_PITCH=$(IR_BUMP_MODEL_PITCH) IR_BUMP_SIZE=$(IR_BUMP_MODEL_SIZE)

# The engine's minimum input delay in 1.2's constraints against what 1.2's top gives, as input-budget for 1.1
INPUT_BUDGET_SDC_1_2 := $(R12_SDC)/kwle_engine.sdc
input-budget-1-2:
	@mkdir -p $(R12_FLAT)/budget
	@sdc=$$(sed -n 's/^set input_hold_budget \([0-9.]*\)$$/\1/p' $(INPUT_BUDGET_SDC_1_2)); \
	test -n "$$sdc" || { echo "FAIL  input budget: no input_hold_budget in $(INPUT_BUDGET_SDC_1_2)"; exit 1; }; \
	status=0; \
	for corner in FF SS; do run=$(R12_FLAT)/budget/func_$$corner; rm -f $$run.budget; \
		FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SIGNOFF_MODE=func CORNER=$$corner TOP_OUT=$(T12_SIGNOFF) \
			ENGINE_OUT=$(E12_SIGNOFF) TOP_SDC=$(abspath $(R12_SDC)/kwle_top.sdc) COUPLING_FACTOR=0 REPORT=$$run.txt \
			INPUT_BUDGET=$$run.budget $(PNR) scripts/flat_timing.tcl > $$run.log 2>&1; \
		budget=$$(sed -n 's/^budget_ps \(-*[0-9.]*\)$$/\1/p' $$run.budget 2>/dev/null); \
		if [ -z "$$budget" ]; then echo "FAIL  input budget $$corner: no figure in $$run.budget"; tail -3 $$run.log; status=1; \
		elif awk -v b=$$budget -v s=$$sdc 'BEGIN { exit !(b >= s) }'; then \
			echo "pass  input budget $$corner: $$budget ps at the engines' inputs, the engine takes $$sdc ps"; \
		else echo "FAIL  input budget $$corner: $$budget ps at the engines' inputs, the engine takes $$sdc ps"; status=1; fi; \
	done; \
	exit $$status

# The coupling bound of release 1.2 against release 1.0.2's after its ECO, the targets of 1.1's
COUPLING_TARGETS_1_2 := $(COUPLING_TARGETS_1_1)
coupling-bound-1-2:
	$(MAKE) coupling-bound COUPLING_FLAT=$(R12_FLAT) ECO_ENGINE_SIGNOFF=$(E12_SIGNOFF) ECO_TOP_SIGNOFF=$(T12_SIGNOFF) \
		FLAT_TOP_SDC=$(R12_SDC)/kwle_top.sdc COUPLING_TARGETS="$(COUPLING_TARGETS_1_2)"

# Hand-off of release 1.2, as release 1.1's
handoff-1-2:
	$(MAKE) handoff-frozen HANDOFF_ENGINE=$(E12C) HANDOFF_TOP=$(T12C) HANDOFF_OUT=$(BUILD)/handoff_1_2 \
		HANDOFF_RULES=$(KIT_UPDATE)/rcx_patterns.rules HANDOFF_RECORDS="stage.sha gds.sha" HANDOFF_SDC_DIR=$(R12_SDC) \
		HANDOFF_FLOORPLAN=$(T12)/floorplan.txt HANDOFF_EXTRA_ENV="BANNED_CELLS=$(abspath $(ECO_BANNED)) \
		LAYER_RC=$(abspath $(KIT_UPDATE)/setRC.tcl) RELEASE_SETTINGS=$(abspath $(R12_SETTINGS))"

# Mends of the top's writer and register file (eco/top_mends.patch) as an ECO on the signed-off tops of
# releases 1.0.2 and 1.1, which gives releases 1.0.3 and 1.1.1. make applies the patch to copies of the two
# files in MENDS/rtl; each release's top is synthesized from the patched RTL as its start was, and the ECO
# stage (flow/mends.tcl) copies the changed registers' cones into a copy of the start's database
# (scripts/logic_eco.py writes the edits). The frozen RTL and every earlier stage stay as they are.
MENDS := $(BUILD)/mends
MENDS_FILES := kwle_writer.sv kwle_regs.sv
MENDS_RTL := $(addprefix $(MENDS)/rtl/,$(MENDS_FILES))
RTL_MENDS := $(foreach f,$(RTL_ORDERED),$(if $(filter $(MENDS_FILES),$(notdir $(f))),$(MENDS)/rtl/$(notdir $(f)),$(f)))
TM := $(ET)/mends
T11M := $(T11)/mends
MENDS_LIBERTY := $(CELL_LIBS)
MENDS_LEFS = $(KIT_LEFS) $(1)/kwle_engine.lef
.PHONY: mends-rtl mends-1-0-3 mends-1-1-1 synth-mends-1-0-3 synth-mends-1-1-1

$(MENDS)/rtl.sha: FORCE
	@$(STAMP) $@ eco/top_mends.patch $(addprefix rtl/,$(MENDS_FILES))
$(MENDS_RTL) &: $(MENDS)/rtl.sha
	@mkdir -p $(MENDS)/rtl
	cp $(addprefix rtl/,$(MENDS_FILES)) $(MENDS)/rtl/
	patch --quiet --fuzz=0 --no-backup-if-mismatch -d $(MENDS) -p1 < eco/top_mends.patch
mends-rtl: $(MENDS_RTL)

# mends_synth(folder, constraints, engine's slow view): the top from the patched RTL
define mends_synth
$(1)/sources.f: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(abspath $$(RTL_MENDS)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1)/synth.sha: FORCE $(1)/sources.f $$(MENDS_RTL) $$(KIT_UPDATE_FILES) $(3)
	@$$(STAMP) $$@ $$(SYNTH_SCRIPT) tools/tools.mk $(2) $(1)/sources.f $$(RTL_MENDS) $$(ECO_BANNED) $$(KIT) $(3) \
		--setting "threads $$(THREADS)"
$(1)/synth.v: $(1)/synth.sha | $(1)/sources.f $(3)
	THREADS=$$(THREADS) $$(SYNTH) $$(SYNTH_SCRIPT) kwle_top $(1) $(1)/sources.f $(2) $$(ECO_BANNED) $(3) \
		> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
$(1)/synth/kwle_top.v: $(1)/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call mends_synth,$(TM),constraints/kwle_top.sdc,$(EC)/views/kwle_engine_SS.lib))
$(eval $(call mends_synth,$(T11M),$(R11_SDC)/kwle_top.sdc,$(E11)/views/kwle_engine_SS.lib))
synth-mends-1-0-3: $(TM)/synth.v
synth-mends-1-1-1: $(T11M)/synth.v

# mends_stage(folder, start folder, start chains, engine views folder, environment): the edits, then the ECO
define mends_stage
$(1)/stage.sha: FORCE $(2)/final/kwle_top.odb $(1)/synth.v
	@$$(STAMP) $$@ flow/mends.tcl scripts/logic_eco.py tools/equiv_netlists.sh tools/equiv.mk $$(ECO_INPUTS) $(2)/final/kwle_top.odb $(2)/final/kwle_top.v \
		$(1)/synth.v $(3) $(4)/kwle_engine.lef $(4)/kwle_engine_SS.lib $$(RELEASE_SETTINGS_OF_$(1)) --setting "threads $$(THREADS)"
$(1)/final/kwle_top.odb $(1)/final/kwle_top.def $(1)/final/kwle_top.v $(1)/chains.txt &: $(1)/stage.sha
	@mkdir -p $(1)
	$$(PYTHON) scripts/logic_eco.py --start $(2)/final/kwle_top.v --new $(1)/synth.v --liberty $$(MENDS_LIBERTY) \
		--lef $$(call MENDS_LEFS,$(4)) -o $(1)/patch.txt --removed $(1)/patch_removed.txt --report $(1)/patch_report.txt \
		--netlist-out $(1)/patched.v --check-dir $(1)/equiv --check "$$(MENDS_CHECK) $$(abspath $(4))/kwle_engine_SS.lib" \
		> $(1)/patch.log 2>&1 || { tail -20 $(1)/patch.log; exit 1; }
	$(5) LEVEL=kwle_top BUILD_DIR=$$(abspath $(1)) START_DB=$$(abspath $(2))/final/kwle_top.odb \
		PATCH=$$(abspath $(1))/patch.txt START_CHAINS=$$(abspath $(3)) ENGINE_LEF=$$(abspath $(4))/kwle_engine.lef \
		ENGINE_LIB=$$(abspath $(4))/kwle_engine_SS.lib $$(PNR) flow/mends.tcl > $(1)/mends.log 2>&1 \
		|| { tail -20 $(1)/mends.log; exit 1; }
endef
$(eval $(call mends_stage,$(TM),$(TC),$(T)/chains.txt,$(EC)/views,$(ECO_ENV)))
$(eval $(call mends_stage,$(T11M),$(T11C),$(T11)/chains.txt,$(E11C)/views,$(call R11_COUPLING_ENV,kwle_top)))
RELEASE_SETTINGS_OF_$(T11M) := $(R11_SETTINGS) $(R11_LAYOUT_SDC_kwle_top)
$(eval $(call stream,kwle_top,$(TM),$(KIT_LEFS) $(EC)/views/kwle_engine.lef,$(KIT_GDS) $(EC)/final/kwle_engine.gds))
$(eval $(call stream,kwle_top,$(T11M),$(KIT_LEFS) $(E11C)/views/kwle_engine.lef,$(KIT_GDS) $(E11C)/final/kwle_engine.gds))
mends-1-0-3: $(TM)/final/kwle_top.gds $(TM)/synth/kwle_top.v
mends-1-1-1: $(T11M)/final/kwle_top.gds $(T11M)/synth/kwle_top.v

# Releases 1.0.3's and 1.1.1's own checks, on the mended top's final layout and on its sign-off's netlist and
# parasitics; the engines are releases 1.0.2's and 1.1's as signed off
TM_SIGNOFF := $(BUILD)/signoff/kwle_top_1_0_3
T11M_SIGNOFF := $(BUILD)/signoff/kwle_top_1_1_1
MENDS_REPLACE := $(foreach f,$(MENDS_FILES),$(f)=$(abspath $(MENDS)/rtl/$(f)))
.PHONY: check-mends-1-0-3 check-mends-1-1-1 mends-except-1-0-3 mends-except-1-1-1 scan-sim-1-0-3 scan-sim-1-1-1 \
	xcheck-mends xcheck-netlist-1-0-3 xcheck-netlist-1-1-1 flat-timing-1-0-3 flat-timing-1-1-1 coupling-bound-1-0-3 \
	coupling-bound-1-1-1 ir-top-1-0-3 ir-top-1-1-1 check-targets-1-0-3 check-targets-1-1-1 bench-checks-mends \
	layout-digest-1-0-3 layout-digest-1-1-1

# The committed [frozen] table of each mended top's configuration lists the cells that its stage took out
# (mends-except-* writes it)
FROZEN_EXCEPT_1_0_3 = --config signoff/kwle_top_1_0_3.toml --start '$$build/eco/kwle_top/coupling/final/kwle_top.def' \
	--removed $(TM)/removed.txt --summary $(TM)/mends_summary.txt
FROZEN_EXCEPT_1_1_1 = --config signoff/kwle_top_1_1_1.toml \
	--start '$$build/release_1_1/kwle_top/coupling/final/kwle_top.def' --removed $(T11M)/removed.txt \
	--summary $(T11M)/mends_summary.txt
check-mends-1-0-3:
	$(PYTHON) scripts/frozen_except.py $(FROZEN_EXCEPT_1_0_3)
check-mends-1-1-1:
	$(PYTHON) scripts/frozen_except.py $(FROZEN_EXCEPT_1_1_1)
mends-except-1-0-3:
	$(PYTHON) scripts/frozen_except.py $(FROZEN_EXCEPT_1_0_3) --write
mends-except-1-1-1:
	$(PYTHON) scripts/frozen_except.py $(FROZEN_EXCEPT_1_1_1) --write

scan-sim-1-0-3:
	$(MAKE) scan-sim SCAN_ENGINE_NETLIST=$(EC)/final/kwle_engine.v SCAN_TOP_NETLIST=$(TM)/final/kwle_top.v \
		SCAN_ENGINE_CHAINS=$(E)/chains.txt SCAN_TOP_CHAINS=$(TM)/chains.txt SCAN_DIR=$(TM)/scan_sim
scan-sim-1-1-1:
	$(MAKE) scan-sim SCAN_ENGINE_NETLIST=$(E11C)/final/kwle_engine.v SCAN_TOP_NETLIST=$(T11M)/final/kwle_top.v \
		SCAN_ENGINE_CHAINS=$(E11)/chains.txt SCAN_TOP_CHAINS=$(T11M)/chains.txt SCAN_DIR=$(T11M)/scan_sim
xcheck-mends: $(MENDS_RTL)
	$(MAKE) xcheck XCHECK_DIR=$(MENDS)/xcheck XCHECK_REPLACE="$(MENDS_REPLACE)"
xcheck-netlist-1-0-3:
	$(MAKE) xcheck-netlist XCHECK_ENGINE_NETLIST=$(E)/synth.v XCHECK_TOP_NETLIST=$(TM)/synth.v XCHECK_DIR=$(TM)/xcheck
xcheck-netlist-1-1-1:
	$(MAKE) xcheck-netlist XCHECK_ENGINE_NETLIST=$(E11)/synth.v XCHECK_TOP_NETLIST=$(T11M)/synth.v XCHECK_DIR=$(T11M)/xcheck
flat-timing-1-0-3:
	$(MAKE) flat-timing FLAT=$(TM)/flat ENGINE_SIGNOFF=$(BUILD)/signoff/kwle_engine_eco TOP_SIGNOFF=$(TM_SIGNOFF)
flat-timing-1-1-1:
	$(MAKE) flat-timing FLAT=$(T11M)/flat ENGINE_SIGNOFF=$(E11_SIGNOFF) TOP_SIGNOFF=$(T11M_SIGNOFF) \
		FLAT_TOP_SDC=$(R11_SDC)/kwle_top.sdc
# The coupling bound against the targets of the release that each starts from
coupling-bound-1-0-3:
	$(MAKE) coupling-bound COUPLING_FLAT=$(TM)/flat ECO_ENGINE_SIGNOFF=$(BUILD)/signoff/kwle_engine_eco \
		ECO_TOP_SIGNOFF=$(TM_SIGNOFF)
coupling-bound-1-1-1:
	$(MAKE) coupling-bound COUPLING_FLAT=$(T11M)/flat ECO_ENGINE_SIGNOFF=$(E11_SIGNOFF) ECO_TOP_SIGNOFF=$(T11M_SIGNOFF) \
		FLAT_TOP_SDC=$(R11_SDC)/kwle_top.sdc COUPLING_TARGETS="$(COUPLING_TARGETS_1_1)"
ir-top-1-0-3:
	$(MAKE) ir-top TOP_LAYOUT=$(TM)/final/kwle_top.def IR_ENGINE_LEF=$(EC)/views/kwle_engine.lef IR_OUT=$(TM)/ir \
		IR_ENGINE_SIGNOFF=$(BUILD)/signoff/kwle_engine_eco IR_BUMP_PITCH=$(IR_BUMP_MODEL_PITCH) \
		IR_BUMP_SIZE=$(IR_BUMP_MODEL_SIZE)
ir-top-1-1-1:
	$(MAKE) ir-top TOP_LAYOUT=$(T11M)/final/kwle_top.def IR_ENGINE_LEF=$(E11C)/views/kwle_engine.lef IR_OUT=$(T11M)/ir \
		IR_ENGINE_SIGNOFF=$(E11_SIGNOFF) IR_BUMP_PITCH=$(IR_BUMP_MODEL_PITCH) IR_BUMP_SIZE=$(IR_BUMP_MODEL_SIZE)
check-targets-1-0-3:
	$(PYTHON) scripts/check_targets.py --engine-def $(EC)/final/kwle_engine.def --engine-floorplan $(E)/2_scan.def \
		--top-def $(TM)/final/kwle_top.def --engine-lef $(EC)/views/kwle_engine.lef --platform $(PLATFORM) \
		--banned $(ECO_BANNED)
check-targets-1-1-1:
	$(PYTHON) scripts/check_targets.py --engine-def $(E11C)/final/kwle_engine.def --engine-floorplan $(E11)/2_scan.def \
		--top-def $(T11M)/final/kwle_top.def --engine-lef $(E11C)/views/kwle_engine.lef --platform $(PLATFORM) \
		--banned $(ECO_BANNED)
# Both benches with their bound checkers on the mended top's design file
bench-checks-mends: $(MENDS_RTL)
	@mkdir -p $(MENDS)/bench_checks
	@DESIGN=designs/kwle_top_mends.json BUILD_DIR=$(MENDS)/bench_checks JOBS=$(BENCH_JOBS) tests/run_bench.sh top \
		> $(MENDS)/bench_checks/top.txt 2>&1; status=$$?; cat $(MENDS)/bench_checks/top.txt; exit $$status
# Each mended top after its logic ECO as a picture, with the cells that the ECO added, resized, moved or
# removed against its start marked
.PHONY: mends-pictures
mends-pictures: $(BUILD)/venv/bin/python
	$(VENV)/bin/python scripts/eco_picture.py --frozen $(TC)/final/kwle_top.def --eco $(TM)/final/kwle_top.def \
		--lef $(KIT_LEFS) $(EC)/views/kwle_engine.lef -o $(TM)/final/kwle_top_mends.png \
		--title "kwle_top after the logic ECO of its mends (1.0.3)"
	$(VENV)/bin/python scripts/eco_picture.py --frozen $(T11C)/final/kwle_top.def --eco $(T11M)/final/kwle_top.def \
		--lef $(KIT_LEFS) $(E11C)/views/kwle_engine.lef -o $(T11M)/final/kwle_top_mends.png \
		--title "kwle_top after the logic ECO of its mends (1.1.1)"

# Each mended top's final DEF and GDS against the recorded digests
layout-digest-1-0-3:
	@$(PYTHON) scripts/layout_digest.py --expect runs/layout_digests.txt --root $(BUILD) \
		$(TM)/final/kwle_top.def $(TM)/final/kwle_top.gds > $(TM)/layout_digest.txt; \
		status=$$?; cat $(TM)/layout_digest.txt; exit $$status
layout-digest-1-1-1:
	@$(PYTHON) scripts/layout_digest.py --expect runs/layout_digests.txt --root $(BUILD) \
		$(T11M)/final/kwle_top.def $(T11M)/final/kwle_top.gds > $(T11M)/layout_digest.txt; \
		status=$$?; cat $(T11M)/layout_digest.txt; exit $$status

# Hand-off of releases 1.0.3 and 1.1.1: the mended top with its release's engine after the coupling stage,
# extracted with the update's rules
.PHONY: handoff-1-0-3 handoff-1-1-1
handoff-1-0-3:
	$(MAKE) handoff-frozen HANDOFF_ENGINE=$(EC) HANDOFF_TOP=$(TM) HANDOFF_OUT=$(BUILD)/handoff_1_0_3 \
		HANDOFF_RULES=$(KIT_UPDATE)/rcx_patterns.rules HANDOFF_RECORDS="stage.sha gds.sha"
handoff-1-1-1:
	$(MAKE) handoff-frozen HANDOFF_ENGINE=$(E11C) HANDOFF_TOP=$(T11M) HANDOFF_OUT=$(BUILD)/handoff_1_1_1 \
		HANDOFF_RULES=$(KIT_UPDATE)/rcx_patterns.rules HANDOFF_RECORDS="stage.sha gds.sha" HANDOFF_SDC_DIR=$(R11_SDC) \
		HANDOFF_FLOORPLAN=$(T11)/floorplan.txt HANDOFF_EXTRA_ENV="BANNED_CELLS=$(abspath $(ECO_BANNED)) \
		LAYER_RC=$(abspath $(KIT_UPDATE)/setRC.tcl) RELEASE_SETTINGS=$(abspath $(R11_SETTINGS))"

EER := $(if $(filter coupling,$(RELEASE_DIR)),$(EC),$(EE))
ETR := $(if $(filter coupling,$(RELEASE_DIR)),$(TC),$(ET))

# 1.0.2 builds 1.0.1's ECO layouts whole on the way, GDS files too, so that make layout-digest compares them
eco-engine: $(EE)/final/kwle_engine.gds $(EER)/final/kwle_engine.gds $(EER)/views/kwle_engine.lef
eco-top: $(ET)/final/kwle_top.gds $(ETR)/final/kwle_top.gds
eco: eco-engine eco-top

# The ECO's own checks: no cell that the update bans at either level, and at each level the cells added,
# removed, resized and moved against the frozen layout, in all within ECO_LIMIT_PCT of its cells
check-eco:
	@status=0; \
	$(PYTHON) scripts/check_targets.py --engine-def $(EER)/final/kwle_engine.def --engine-floorplan $(E)/2_scan.def \
		--top-def $(ETR)/final/kwle_top.def --engine-lef $(EER)/views/kwle_engine.lef --platform $(PLATFORM) \
		--banned $(ECO_BANNED) > $(ECO_DIR)/check_targets.txt 2>&1; \
	banned=$$(grep -c '^cells the kit update bans, .* PASS$$' $(ECO_DIR)/check_targets.txt); \
	grep '^cells the kit update bans' $(ECO_DIR)/check_targets.txt || tail -5 $(ECO_DIR)/check_targets.txt; \
	test "$$banned" = 2 || status=1; \
	$(PYTHON) scripts/eco_changes.py --frozen $(E)/final/kwle_engine.def --eco $(EER)/final/kwle_engine.def \
		--lef $(KIT_LEFS) --limit-pct $(ECO_LIMIT_PCT) -o $(EER)/changes.txt || status=1; \
	$(PYTHON) scripts/eco_changes.py --frozen $(T)/final/kwle_top.def --eco $(ETR)/final/kwle_top.def \
		--lef $(KIT_LEFS) $(EER)/views/kwle_engine.lef --limit-pct $(ECO_LIMIT_PCT) -o $(ETR)/changes.txt || status=1; \
	exit $$status

versions:
	@$(TOOL_VERSIONS)

clean-engine:
	rm -rf $(E)
clean-top:
	rm -rf $(T)

# Continuous integration: sign-off of the sources and benches at both levels,
# the model and its decode test, the engine's flow through placement with its
# checks, and the early sign-off of both levels, for release 1.0.2 and for the
# delivered release 1.2 (with coverage).
CI_OUT := $(BUILD)/ci
VENV := $(BUILD)/venv

.PHONY: ci ci-signoff ci-model ci-early model cases
ci: ci-signoff ci-model ci-flow ci-early ci-scripts bench-checks bench-checks-1-2 bench-checks-mends

# Release 1.2's bench classes (bench-classes-short among them)
include tests/classes.mk

# Every run of both benches with the checkers bound into the design's units, which sign-off's own bench
# runs leave out (tb/README.rst); the two benches run side by side, each build with BENCH_JOBS threads.
BENCH_JOBS ?= 6
.PHONY: bench-checks
bench-checks:
	@mkdir -p $(BUILD)/bench_checks
	@BUILD_DIR=$(BUILD)/bench_checks JOBS=$(BENCH_JOBS) tests/run_bench.sh engine > $(BUILD)/bench_checks/engine.txt 2>&1 & \
	engine=$$!; \
	BUILD_DIR=$(BUILD)/bench_checks JOBS=$(BENCH_JOBS) tests/run_bench.sh top > $(BUILD)/bench_checks/top.txt 2>&1; \
	top=$$?; wait $$engine; engine=$$?; \
	cat $(BUILD)/bench_checks/engine.txt $(BUILD)/bench_checks/top.txt; \
	test $$engine = 0 && test $$top = 0

# The same on release 1.2's design files, whose RTL lists name rtl/release_1_2's units
.PHONY: bench-checks-1-2
bench-checks-1-2:
	@mkdir -p $(R12)/bench_checks
	@DESIGN=designs/kwle_engine_1_2.json BUILD_DIR=$(R12)/bench_checks JOBS=$(BENCH_JOBS) tests/run_bench.sh engine \
		> $(R12)/bench_checks/engine.txt 2>&1 & \
	engine=$$!; \
	DESIGN=designs/kwle_top_1_2.json BUILD_DIR=$(R12)/bench_checks JOBS=$(BENCH_JOBS) tests/run_bench.sh top \
		> $(R12)/bench_checks/top.txt 2>&1; \
	top=$$?; wait $$engine; engine=$$?; \
	cat $(R12)/bench_checks/engine.txt $(R12)/bench_checks/top.txt; \
	test $$engine = 0 && test $$top = 0

# The views check on written cases: one set in order, and one whose fast view has the slow delays; the feed
# points on a written grid, and on one with a gap under a bump; the macros' power-free views, and the same
# script on a view that has no power group left; the bound's rules, its comparison and the layout digests
# on written cases, each also on one that must fail, the digests also on a file that has no recorded line
.PHONY: ci-scripts check-views
ci-scripts:
	$(call check_views,tests/cases/views_good,tiny)
	@mkdir -p $(CI_OUT)
	$(call check_views,tests/cases/views_slow_ff,tiny) > $(CI_OUT)/views_slow_ff.txt; status=$$?; \
		cat $(CI_OUT)/views_slow_ff.txt; test $$status = 1 \
		&& grep -q '^FAIL views/tiny: 2 of 2 arcs not faster' $(CI_OUT)/views_slow_ff.txt
	$(PYTHON) scripts/bump_sources.py tests/cases/bumps_grid.def --pitch 20 --size 8 --source-name "the case's grid" \
		--check tests/cases/bumps_grid.toml
	$(PYTHON) scripts/bump_sources.py tests/cases/bumps_gap.def --pitch 20 --size 8 > $(CI_OUT)/bumps_gap.txt; status=$$?; \
		cat $(CI_OUT)/bumps_gap.txt; test $$status = 1 \
		&& grep -q '^FAIL bump_sources: the VDD bump at (30.000, 30.000) lies over none' $(CI_OUT)/bumps_gap.txt
	$(MAKE) macro-power-views
	$(PYTHON) scripts/macro_power_views.py --lib-dir $(MACRO_POWER_VIEWS) --out $(CI_OUT)/macro_power_again \
		fakeram_256x64 > $(CI_OUT)/macro_power_again.txt 2>&1; status=$$?; \
		cat $(CI_OUT)/macro_power_again.txt; test $$status = 1 \
		&& grep -q '^ERROR fakeram_256x64: .* has no internal_power group to remove' $(CI_OUT)/macro_power_again.txt

	$(PYTHON) scripts/bound_rules.py --factor 2 -o $(CI_OUT)/rules_tiny.rules tests/cases/rules_tiny.rules
	$(PYTHON) scripts/bound_rules.py --factor 2 -o $(CI_OUT)/rules_cut.rules tests/cases/rules_cut.rules \
		> $(CI_OUT)/rules_cut.txt 2>&1; status=$$?; cat $(CI_OUT)/rules_cut.txt; test $$status = 1 \
		&& grep -q "^bound_rules: FAIL .*: no 'END DensityModel': the file is cut short" $(CI_OUT)/rules_cut.txt
	$(PYTHON) scripts/coupling_bound.py --flat tests/cases/coupling_bound coupling/func_SS_x2:setup_worst_ps=-83.4 \
		coupling/func_SS_x2:setup_tns_ps=-2803.3 > $(CI_OUT)/coupling_bound.txt; status=$$?; \
		cat $(CI_OUT)/coupling_bound.txt; test $$status = 1 \
		&& grep -q '^FAIL  coupling/func_SS_x2 setup_worst_ps: -90.0 ps, target -83.4 ps' $(CI_OUT)/coupling_bound.txt
	$(PYTHON) scripts/layout_digest.py --expect tests/cases/layout_digest/expect.txt --root tests/cases/layout_digest \
		tests/cases/layout_digest/tiny.def > $(CI_OUT)/layout_digest.txt; status=$$?; cat $(CI_OUT)/layout_digest.txt; \
		test $$status = 1 && grep -q '^FAIL  tiny.def differs from the recorded digest' $(CI_OUT)/layout_digest.txt
	$(PYTHON) scripts/layout_digest.py --expect tests/cases/layout_digest/expect.txt --root tests/cases \
		tests/cases/layout_digest/tiny.def > $(CI_OUT)/layout_digest_unlisted.txt; status=$$?; \
		cat $(CI_OUT)/layout_digest_unlisted.txt; test $$status = 1 \
		&& grep -q '^FAIL  layout_digest/tiny.def has no recorded digest' $(CI_OUT)/layout_digest_unlisted.txt
	$(PYTHON) scripts/cell_breakdown.py --def tests/cases/cell_breakdown/good.def --netlist tests/cases/cell_breakdown/tiny.v \
		--platform $(PLATFORM) --lef tests/cases/cell_breakdown/engine.lef -o $(CI_OUT)/cell_breakdown_good.txt \
		&& grep -q '^total  *1  *2  *1  *1  *2  *7$$' $(CI_OUT)/cell_breakdown_good.txt \
		&& grep -q '^Hold buffers into engine input pins (alone or with other loads): 1; by driver input port 0, register 1' \
		$(CI_OUT)/cell_breakdown_good.txt
	$(PYTHON) scripts/cell_breakdown.py --def tests/cases/cell_breakdown/no_driver.def --netlist tests/cases/cell_breakdown/tiny.v \
		--platform $(PLATFORM) --lef tests/cases/cell_breakdown/engine.lef > $(CI_OUT)/cell_breakdown_bad.txt 2>&1; status=$$?; \
		cat $(CI_OUT)/cell_breakdown_bad.txt; test $$status = 1 \
		&& grep -q '^cell_breakdown: FAIL: hold buffer hold5: net n_e has no driver' $(CI_OUT)/cell_breakdown_bad.txt
	$(MAKE) portability
	$(PYTHON) scripts/check_portability.py --words tests/cases/portability/words.txt --root tests/cases/portability/tree \
		> $(CI_OUT)/portability.txt; status=$$?; cat $(CI_OUT)/portability.txt; test $$status = 1 \
		&& grep -q '^FAIL portability: flow/stage.tcl:2: -frob_option' $(CI_OUT)/portability.txt \
		&& ! grep -q 'tools/hook.tcl' $(CI_OUT)/portability.txt
	$(PYTHON) scripts/option_audit.py --openroad "$(OPENROAD)" tests/cases/option_audit/stage.tcl \
		> $(CI_OUT)/option_audit.txt; status=$$?; cat $(CI_OUT)/option_audit.txt; test $$status = 1 \
		&& grep -q '^FAIL option_audit: extract_parasitics -frob_option is no OpenROAD option' $(CI_OUT)/option_audit.txt \
		&& ! grep -q 'define_pdn_grid' $(CI_OUT)/option_audit.txt

# The tools' own words (tools/own_words.txt) stand only in tools/, in committed files and commit messages;
# the layout scripts, the flat scripts and the constraints call OpenROAD's commands with its options only
.PHONY: portability
portability:
	$(PYTHON) scripts/check_portability.py --words tools/own_words.txt --keep tools --commits
	$(PYTHON) scripts/option_audit.py --openroad "$(OPENROAD)" flow/*.tcl flow/release_1_1/*.tcl flow/release_1_2/*.tcl \
		scripts/*.tcl constraints/*.sdc constraints/release_1_1/*.sdc constraints/release_1_2/*.sdc

# The engine's views as the top read them, frozen and after the ECO
check-views:
	$(call check_views,$(E)/views,kwle_engine)
	$(call check_views,$(EE)/views,kwle_engine)
	$(call check_views,$(EER)/views,kwle_engine)

ci-signoff: macro-power-views $(KIT_UPDATE_FILES) $(MENDS_RTL)
	signoff run signoff/kwle_engine.toml --only lock,design,bench,mutants --out $(CI_OUT)/engine
	signoff run signoff/kwle_top.toml --only lock,design,bench --out $(CI_OUT)/top
	signoff run signoff/kwle_top_1_0_3.toml --only lock,design,bench,mutants --out $(CI_OUT)/top_mends
	signoff run signoff/kwle_engine_1_2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/engine_1_2
	signoff run signoff/kwle_top_1_2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_1_2

$(VENV)/bin/python:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pillow

# Both levels after the coupling repair as pictures, with the cells that the ECO added, resized, moved or
# removed against the frozen layouts marked
.PHONY: eco-pictures
eco-pictures: $(VENV)/bin/python
	$(VENV)/bin/python scripts/eco_picture.py --frozen $(E)/final/kwle_engine.def --eco $(EC)/final/kwle_engine.def \
		--lef $(KIT_LEFS) -o $(EC)/final/kwle_engine_eco.png --title "kwle_engine after the coupling repair (1.0.2)"
	$(VENV)/bin/python scripts/eco_picture.py --frozen $(T)/final/kwle_top.def --eco $(TC)/final/kwle_top.def \
		--lef $(KIT_LEFS) $(EC)/views/kwle_engine.lef -o $(TC)/final/kwle_top_eco.png \
		--title "kwle_top after the coupling repair (1.0.2)"

model:
	$(MAKE) -C model BUILD_DIR=$(abspath $(BUILD))/model

# The committed expected outputs of both releases must be what the model writes now: release 1.1's
# beside the images in tests/cases, release 1.2's in tests/cases_1_2.
CASE_MODEL = $(abspath $(BUILD))/model/kwle_model
cases: model
	$(PYTHON) tests/gen_cases.py --model $(CASE_MODEL) --scratch $(BUILD)/cases
	$(PYTHON) tests/gen_cycle_cases.py --model $(CASE_MODEL)
	$(PYTHON) tests/gen_cases.py --model $(CASE_MODEL) --scratch $(BUILD)/cases --schedule 1.2
	$(PYTHON) tests/gen_cycle_cases.py --model $(CASE_MODEL) --schedule 1.2
	git diff --exit-code --stat -- tests/cases tests/cases_1_2
	test -z "$$(git status --porcelain -- tests/cases tests/cases_1_2)"

ci-model: cases $(VENV)/bin/python
	$(VENV)/bin/python tests/decode_test.py
	$(VENV)/bin/python tests/decode_test.py --expected tests/cases_1_2

ci-early: $(E)/4_place.odb $(T)/synth.v $(E12)/4_place.odb $(T12)/synth.v macro-power-views
	signoff run signoff/kwle_engine.toml --early $(E)/4_place.def --out $(CI_OUT)/early_engine
	signoff run signoff/kwle_top.toml --early $(T)/synth.v --out $(CI_OUT)/early_top
	signoff run signoff/kwle_engine_1_2.toml --early $(E12)/4_place.def --out $(CI_OUT)/early_engine_1_2
	signoff run signoff/kwle_top_1_2.toml --early $(T12)/synth.v --out $(CI_OUT)/early_top_1_2

# The design's sign-off for RELEASE: release 1.2's or 1.1's two levels with their coupling stage, or release
# 1.0.2's frozen levels and the ECO of both; the sign-off command whole on each configuration, and the
# project's own checks, the top's static drop with the engines' current spread along their pins, flat timing
# and the coupling bound against its targets among them. Every step runs, and the target fails if any of them
# failed. Thread counts are pinned so that a second run repeats the first; SIGNOFF_RECORD=--record adds the
# verdicts to runs/.
SIGNOFF_RECORD ?=
SIGNOFF_LOG := $(BUILD)/signoff_steps.txt
ifeq ($(RELEASE),1.2)
SIGNOFF_LEVELS ?= kwle_engine_1_2 kwle_top_1_2
SIGNOFF_STEPS ?= check-engine-1-2 check-top-1-2 check-views-1-2 check-targets-1-2 check-sources-1-2 scan-sim-1-2 xcheck-1-2 \
	xcheck-netlist-1-2 flat-timing-1-2 input-budget-1-2 ir-top-1-2 coupling-bound-1-2 bench-checks-1-2 bench-classes-short
SIGNOFF_BUILD := kit-update release-1-2
else ifeq ($(RELEASE),1.1.1)
SIGNOFF_LEVELS ?= kwle_engine_1_1 kwle_top_1_1_1
SIGNOFF_STEPS ?= check-mends-1-1-1 check-targets-1-1-1 scan-sim-1-1-1 xcheck-mends xcheck-netlist-1-1-1 flat-timing-1-1-1 \
	coupling-bound-1-1-1 ir-top-1-1-1 bench-checks-mends layout-digest-1-1 layout-digest-1-1-1
SIGNOFF_BUILD := kit-update release-1-1 mends-1-1-1
else ifeq ($(RELEASE),1.0.3)
SIGNOFF_LEVELS ?= kwle_engine_eco kwle_top_1_0_3
SIGNOFF_STEPS ?= check-mends-1-0-3 check-targets-1-0-3 scan-sim-1-0-3 xcheck-mends xcheck-netlist-1-0-3 flat-timing-1-0-3 \
	coupling-bound-1-0-3 ir-top-1-0-3 bench-checks-mends layout-digest layout-digest-1-0-3
SIGNOFF_BUILD := engine top kit-update eco mends-1-0-3
else ifeq ($(RELEASE),1.1)
SIGNOFF_LEVELS ?= kwle_engine_1_1 kwle_top_1_1
SIGNOFF_STEPS ?= check-engine-1-1 check-top-1-1 check-views-1-1 check-targets-1-1 check-sources-1-1 scan-sim-1-1 xcheck \
	xcheck-netlist-1-1 flat-timing-1-1 input-budget ir-top-1-1 coupling-bound-1-1 bench-checks
SIGNOFF_BUILD := kit-update release-1-1
else
SIGNOFF_LEVELS ?= kwle_engine kwle_top kwle_engine_eco kwle_top_eco
SIGNOFF_STEPS ?= check-engine check-top check-views check-targets check-sources scan-sim xcheck xcheck-netlist flat-timing \
	ir-top-bumps check-eco flat-timing-eco coupling-bound ir-top-eco bench-checks layout-digest
SIGNOFF_BUILD := engine top kit-update eco
endif
.PHONY: signoff flat-timing-eco
signoff:
	for target in $(SIGNOFF_BUILD); do $(MAKE) THREADS=4 $$target || exit 1; done
	$(MAKE) macro-power-views
	@mkdir -p $(BUILD)
	@: > $(SIGNOFF_LOG)
	@for level in $(SIGNOFF_LEVELS); do \
		echo "== sign-off of $$level"; \
		case $$level in *_eco) release="-D release_dir=$(RELEASE_DIR)";; *) release="";; esac; \
		signoff run signoff/$$level.toml -D build=$(BUILD) $$release $(SIGNOFF_RECORD) 2>&1 | tee $(BUILD)/signoff_$$level.log; \
		if tail -1 $(BUILD)/signoff_$$level.log | grep -q '^SIGNOFF PASS '; then verdict=pass; else verdict=FAIL; fi; \
		echo "$$verdict  sign-off of $$level: $$(tail -1 $(BUILD)/signoff_$$level.log)" >> $(SIGNOFF_LOG); \
	done
	@for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) THREADS=4 $$step; then echo "pass  $$step" >> $(SIGNOFF_LOG); else echo "FAIL  $$step" >> $(SIGNOFF_LOG); fi; \
	done
	@echo "== steps"; cat $(SIGNOFF_LOG); ! grep -qv '^pass ' $(SIGNOFF_LOG)

# Digests of the final DEFs and GDS files of both levels, frozen, after the kit update's ECO and after the
# coupling repair (the GDS without the writer's time stamps); the first two are compared with release 1.0.1's
.PHONY: layout-digest
layout-digest:
	@$(PYTHON) scripts/layout_digest.py --expect runs/layout_digests.txt --root $(BUILD) \
		$(E)/final/kwle_engine.def $(E)/final/kwle_engine.gds $(T)/final/kwle_top.def $(T)/final/kwle_top.gds \
		$(EE)/final/kwle_engine.def $(EE)/final/kwle_engine.gds $(ET)/final/kwle_top.def $(ET)/final/kwle_top.gds \
		$(if $(filter coupling,$(RELEASE_DIR)),$(EC)/final/kwle_engine.def $(EC)/final/kwle_engine.gds \
		$(TC)/final/kwle_top.def $(TC)/final/kwle_top.gds) > $(BUILD)/layout_digest.txt; \
		status=$$?; cat $(BUILD)/layout_digest.txt; exit $$status

# Flat timing of the ECO's layouts, on the parasitics that their sign-off extracted with the updated rules
flat-timing-eco:
	$(MAKE) flat-timing FLAT=$(BUILD)/flat_eco ENGINE_SIGNOFF=$(BUILD)/signoff/kwle_engine_eco \
		TOP_SIGNOFF=$(BUILD)/signoff/kwle_top_eco

# Tables of the kit update's change report from the outputs of kit-update, eco, check-eco, the four sign-offs,
# flat-timing, flat-timing-eco and, for release 1.0.2, coupling-bound; nothing is written unless every input
# is there and read whole
ECO_REPORT ?= doc/eco_tables.rst
.PHONY: eco-report
eco-report:
	$(PYTHON) scripts/eco_report.py --release $(RELEASE) --build $(BUILD) --kit-rc $(PLATFORM)/setRC.tcl \
		--flow-rc flow/common.tcl --kit-update $(KIT_UPDATE) --eco $(ECO_DIR) --limit-pct $(ECO_LIMIT_PCT) \
		--engine-signoff $(BUILD)/signoff/kwle_engine --top-signoff $(BUILD)/signoff/kwle_top \
		--engine-eco-signoff $(BUILD)/signoff/kwle_engine_eco --top-eco-signoff $(BUILD)/signoff/kwle_top_eco \
		--flat-before $(BUILD)/flat/timing --flat-after $(BUILD)/flat_eco/timing --bound $(COUPLING_FLAT) \
		--signoff-configs signoff --out $(ECO_REPORT)
