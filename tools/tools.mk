# Tool commands for the Makefile

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit
VIEWER := openroad -no_init -exit

# Settings of the layout tool's own repairs, for the clock-tree, routing and finish stages
REPAIR_HOOK := tools/repair_hook.tcl
# The layout tool's own commands and options that the layout scripts call, as procedures
PNR_PROCS := tools/pnr_procs.tcl
# The ECO stages' repairs in the layout tool's own commands
ECO_HOOK := tools/eco_hook.tcl
TOOL_VERSIONS := gatesyn --version; laypnr -version; openroad -version; poppy --version

# Simulator: @FILES@ is a file list, @TOP@ the bench's top module, @SEED@ the seed
SIM := poppy sim --threads 4 --build-threads 4 --seed @SEED@ -f @FILES@ --top @TOP@
SIM_NETLIST := $(SIM) -nospecify --timescale 1ns/1ps
