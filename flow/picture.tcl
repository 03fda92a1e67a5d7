# Picture of a stage: openroad -no_init -exit picture.tcl, with DEF and IMAGE in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
if {[info exists ::env(ENGINE_LEF)] && [file exists $::env(ENGINE_LEF)]} { read_lef $::env(ENGINE_LEF) }
read_def $::env(DEF)
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(IMAGE)
