# Top sign-off, release 1.0.3: release 1.0.2's top after its ECO, with the writer's and register file's
# mends (eco/top_mends.patch) copied into it by a logic ECO, and release 1.0.2's engines
# The top's limits, and the feed points of the modelled bump array (written by make bump-sources)
include = ["signoff/kwle_top.limits.toml", "signoff/kwle_top.sources.toml"]
design = "designs/kwle_top_mends.json"

# Build folder; another one is given with -D build=FOLDER
[vars]
build = "build"
patience = 4

# The synthesized netlist is the patched RTL's, whose changed cones the ECO copied
[files]
synth = "$build/eco/kwle_top/mends/synth/kwle_top.v"
def = "$build/eco/kwle_top/mends/final/kwle_top.def"
gds = "$build/eco/kwle_top/mends/final/kwle_top.gds"

# [frozen] and the change goal, written by scripts/frozen_except.py
# end of the lines written by scripts/frozen_except.py

# Every corner extracted with the kit update's rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$build/kit_update/rcx_patterns.rules"

# Power and drop read the kit's macro views without their power groups (make macro-power-views), so
# that each macro counts only the specification's figure; timing at SS and FF reads the kit's views.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "$build/macro_power/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "$build/macro_power/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "$build/macro_power/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "kwle_engine"
lef = "$build/eco/kwle_engine/coupling/views/kwle_engine.lef"
gds = "$build/eco/kwle_engine/coupling/final/kwle_engine.gds"
lib = { slow = "$build/eco/kwle_engine/coupling/views/kwle_engine_SS.lib", fast = "$build/eco/kwle_engine/coupling/views/kwle_engine_FF.lib", typical = "$build/eco/kwle_engine/coupling/views/kwle_engine_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kwle_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kwle_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets that the specification leaves to the block: scan ports in
# every mode, and the functional ports in shift mode at their functional
# figures. Scan ports get 10% of the period outside the block: in func mode
# scan_en is held low and they are static, and in shift mode the tester
# drives them at 10 ns.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.0]


# Outputs that the write port's rules hold constant
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every burst starts on a 16-byte word and has at most four beats, so the address's low four bits and the length's upper six bits are 0"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_ack", "u_regs.cmd_req", "u_regs.stat_ack", "u_regs.stat_req"]
reason = "levels of the two four-phase handshakes between pclk and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst.u_core_sync.stage1", "u_rst.u_core_sync.stage2"]
reason = "the core reset port, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_rst.u_apb_sync.stage1", "u_rst.u_apb_sync.stage2"]
reason = "the APB reset port, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst.u_apb_sync.delay2", "u_rst.u_core_sync.delay2"]
reason = "each domain's reset reaches the other domain through a synchronizer, so that a command in flight is dropped and CORE_RESET is shown"

[[crossing]]
scheme = "qualified"
from = ["u_regs.width_reg", "u_regs.height_reg", "u_regs.out_addr_hi", "u_regs.out_addr_lo", "u_regs.lead_data_reg", "u_regs.lead_bits_reg", "u_regs.attr_cache", "u_regs.attr_prot", "u_regs.attr_qos", "u_regs.cmd_bits"]
reason = "configuration and command bits are held while a command crosses and are taken in the core only once the synchronized request arrives; writes to them are refused while a command is in flight or the core is busy"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_events", "u_regs.snap_fresh", "u_regs.snap_results", "u_regs.snap_cycles", "u_regs.snap_status", "u_codes.u_header.header_bits", "u_codes.coded_bits", "u_codes.u_table.band_size"]
reason = "status and results are held in the core while the status handshake crosses, and are copied in the pclk domain only once its synchronized request arrives; the results only from a message started outside the code build, the one time when the codes change them"
