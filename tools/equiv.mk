# Equivalence of the placed engine netlist with the RTL

EQUIV := eqcheck
REFERENCE := gatesyn ref
EQUIV_THREADS := 4
EQUIV_WALL := 540
EQUIV_DIR := $(E)/equiv
ENGINE_NETLIST ?= $(E)/4_place.v

EQUIV_LIBS = $(realpath $(CELL_LIBS) $(MACRO_LIBS))
EQUIV_COMMA := ,
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)

.PHONY: equiv-engine

$(E)/4_place.v: $(E)/4_place.odb flow/netlist.tcl flow/common.tcl
	$(LAYOUT_ENV) LEVEL=kwle_engine BUILD_DIR=$(abspath $(E)) $(PNR) flow/netlist.tcl > $(E)/netlist.log 2>&1 \
		|| { tail -20 $(E)/netlist.log; exit 1; }

# Reference, netlist copy and job, then the proof
# The scan outputs leave both designs: the RTL ties them low and the layout stitches the chains to them.
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder of
# the engine's build with its inputs in equiv/ and the synthesis stages in stages/ as hints.
equiv-engine: $(ENGINE_NETLIST) $(E)/synth.v $(E)/sources.f tools/equiv_engine.yaml scripts/drop_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	test -f $(E)/stages/hints.lec || { echo "equiv-engine: no synthesis stages in $(E)/stages"; exit 1; }
	$(REFERENCE) --top kwle_engine $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MACROS)) \
		--remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/ref.findings \
		-o $(EQUIV_DIR)/ref.v $$(cat $(E)/sources.f) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py --top kwle_engine --port scan_out -o $(EQUIV_DIR)/net.v $(ENGINE_NETLIST)
	sed -e "s|@LIBERTY@|$(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv_engine.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(E))" && timeout $$(($(EQUIV_WALL) + 120)) $(EQUIV) --config equiv/job.yaml \
		> equiv/eqcheck.out 2>&1; status=$$?; \
		grep -h "Found difference\|Verdict" equiv/eqcheck.out | tail -5; \
		echo "equiv-engine: eqcheck exit $$status"; test $$status -eq 0
