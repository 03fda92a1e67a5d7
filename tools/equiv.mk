# Equivalence of the placed engine netlist with the RTL

EQUIV := eqcheck
REFERENCE := gatesyn ref
EQUIV_THREADS := 4
EQUIV_WALL := 540

EQUIV_LIBS = $(realpath $(CELL_LIBS) $(MACRO_LIBS))
EQUIV_COMMA := ,
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)

.PHONY: equiv-engine equiv-engine-1-2

# equiv_engine(target, engine build folder): the placed netlist of that folder's engine against its RTL
# The scan outputs leave both designs: the RTL ties them low and the layout stitches the chains to them.
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder of
# the engine's build with its inputs in equiv/ and the synthesis stages in stages/ as hints.
define equiv_engine
$(2)/4_place.v: $(2)/4_place.odb flow/netlist.tcl flow/common.tcl
	$$(LAYOUT_ENV) LEVEL=kwle_engine BUILD_DIR=$$(abspath $(2)) $$(PNR) flow/netlist.tcl > $(2)/netlist.log 2>&1 \
		|| { tail -20 $(2)/netlist.log; exit 1; }

$(1): $(2)/4_place.v $(2)/synth.v $(2)/sources.f tools/equiv_engine.yaml scripts/drop_ports.py
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv
	test -f $(2)/stages/hints.lec || { echo "$(1): no synthesis stages in $(2)/stages"; exit 1; }
	$$(REFERENCE) --top kwle_engine $$(addprefix --lib ,$$(EQUIV_LIBS)) $$(addprefix --blackbox ,$$(MACROS)) \
		--remove-port scan_out --threads $$(EQUIV_THREADS) --findings $(2)/equiv/ref.findings \
		-o $(2)/equiv/ref.v $$$$(cat $(2)/sources.f) > $(2)/equiv/ref.log 2>&1 \
		|| { tail -20 $(2)/equiv/ref.log; exit 1; }
	$$(PYTHON) scripts/drop_ports.py --top kwle_engine --port scan_out -o $(2)/equiv/net.v $(2)/4_place.v
	sed -e "s|@LIBERTY@|$$(subst $$(EQUIV_SPACE),$$(EQUIV_COMMA) ,$$(foreach lib,$$(EQUIV_LIBS),'$$(lib)'))|" \
		-e "s|@THREADS@|$$(EQUIV_THREADS)|" -e "s|@WALL@|$$(EQUIV_WALL)|" tools/equiv_engine.yaml > $(2)/equiv/job.yaml
	cd "$$$$(realpath $(2))" && timeout $$$$(($$(EQUIV_WALL) + 120)) $$(EQUIV) --config equiv/job.yaml \
		> equiv/eqcheck.out 2>&1; status=$$$$?; \
		grep -h "Found difference\|Verdict" equiv/eqcheck.out | tail -5; \
		echo "$(1): eqcheck exit $$$$status"; test $$$$status -eq 0
endef

# Release 1.0.2's engine here; release 1.2's once its build folder is known (EQUIV_1_2 in the Makefile)
$(eval $(call equiv_engine,equiv-engine,$(E)))

# Equivalence of a patched netlist with the one synthesized from the patched RTL, for the patch generator of
# the top's mends (scripts/logic_eco.py --check); the engine's slow view is added last
MENDS_CHECK = tools/equiv_netlists.sh @GOLDEN@ @CANDIDATE@ @FOLDER@ $(EQUIV_LIBS)
