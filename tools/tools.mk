# Tool commands for the Makefile

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit
VIEWER := openroad -no_init -exit
TOOL_VERSIONS := gatesyn --version; laypnr -version; openroad -version
