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
# Placement leaves the fill aside. The ECO takes out the start cells that its changed cones no
# longer read; they stand under except.
[frozen]
start = "$build/eco/kwle_top/coupling/final/kwle_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "cells of the old cones of the changed registers, which drive nothing after the logic ECO"
except = [
  '_048157_',
  '_048197_',
  '_048198_',
  '_048939_',
  '_048941_',
  '_048942_',
  '_048944_',
  '_048945_',
  '_048946_',
  '_048947_',
  '_048949_',
  '_048950_',
  '_048951_',
  '_048952_',
  '_048962_',
  '_048977_',
  '_048978_',
  '_048979_',
  '_048987_',
  '_048988_',
  '_048998_',
  '_049005_',
  '_049006_',
  '_049007_',
  '_049008_',
  '_049011_',
  '_049012_',
  '_049013_',
  '_049014_',
  '_049015_',
  '_049016_',
  '_049024_',
  '_049025_',
  '_049026_',
  '_049027_',
  '_049033_',
  '_049034_',
  '_049035_',
  '_049036_',
  '_049037_',
  '_049038_',
  '_049044_',
  '_049045_',
  '_049046_',
  '_049047_',
  '_049053_',
  '_049054_',
  '_049061_',
  '_049068_',
  '_049069_',
  '_049070_',
  '_049071_',
  '_049073_',
  '_049074_',
  '_049075_',
  '_049076_',
  '_049077_',
  '_049078_',
  '_049079_',
  '_049080_',
  '_049081_',
  '_049082_',
  '_049083_',
  '_049084_',
  '_049085_',
  '_049086_',
  '_049087_',
  '_049088_',
  '_049089_',
  '_049090_',
  '_049091_',
  '_049092_',
  '_049093_',
  '_049094_',
  '_049095_',
  '_049096_',
  '_049097_',
  '_049098_',
  '_049099_',
  '_049100_',
  '_049101_',
  '_049102_',
  '_049103_',
  '_049104_',
  '_049105_',
  '_049106_',
  '_049107_',
  '_049108_',
  '_049109_',
  '_049110_',
  '_049111_',
  '_049112_',
  '_049113_',
  '_049114_',
  '_049115_',
  '_049116_',
  '_049117_',
  '_049118_',
  '_049119_',
  '_049120_',
  '_049121_',
  '_049122_',
  '_049123_',
  '_049124_',
  '_049125_',
  '_049126_',
  '_049127_',
  '_049128_',
  '_049129_',
  '_049130_',
  '_049131_',
  '_049132_',
  '_049133_',
  '_049134_',
  '_049135_',
  '_049136_',
  '_049137_',
  '_049138_',
  '_049139_',
  '_049140_',
  '_049141_',
  '_049142_',
  '_049143_',
  '_049144_',
  '_049145_',
  '_049146_',
  '_049147_',
  '_049148_',
  '_049149_',
  '_049150_',
  '_049151_',
  '_049152_',
  '_049153_',
  '_049154_',
  '_049155_',
  '_049156_',
  '_049157_',
  '_049158_',
  '_049159_',
  '_049160_',
  '_049161_',
  '_049162_',
  '_049163_',
  '_049164_',
  '_049165_',
  '_049166_',
  '_049167_',
  '_049168_',
  '_049169_',
  '_049170_',
  '_049171_',
  '_049172_',
  '_049173_',
  '_049174_',
  '_049175_',
  '_049176_',
  '_049177_',
  '_049178_',
  '_049179_',
  '_049180_',
  '_049181_',
  '_049182_',
  '_049183_',
  '_049184_',
  '_049185_',
  '_049186_',
  '_049187_',
  '_049188_',
  '_049189_',
  '_049190_',
  '_049191_',
  '_049192_',
  '_049193_',
  '_049194_',
  '_049195_',
  '_049196_',
  '_049197_',
  '_049198_',
  '_049199_',
  '_049200_',
  '_049201_',
  '_049202_',
  '_049203_',
  '_049204_',
  '_049205_',
  '_049206_',
  '_049207_',
  '_049208_',
  '_049209_',
  '_049210_',
  '_049211_',
  '_049212_',
  '_049221_',
  '_049224_',
  '_049227_',
  '_049230_',
  '_049233_',
  '_049236_',
  '_049240_',
  '_049243_',
  '_049246_',
  '_049249_',
  '_049252_',
  '_049255_',
  '_049258_',
  '_049261_',
  '_049264_',
  '_049267_',
  '_049272_',
  '_049275_',
  '_049278_',
  '_049281_',
  '_049284_',
  '_049287_',
  '_049290_',
  '_049293_',
  '_049296_',
  '_049299_',
  '_049302_',
  '_049305_',
  '_049308_',
  '_049311_',
  '_049314_',
  '_049317_',
  '_049320_',
  '_049323_',
  '_049326_',
  '_049329_',
  '_049332_',
  '_049335_',
  '_049338_',
  '_049341_',
  '_049344_',
  '_049347_',
  '_049350_',
  '_049353_',
  '_049356_',
  '_049359_',
  '_049362_',
  '_049365_',
  '_049368_',
  '_049371_',
  '_049374_',
  '_049377_',
  '_049380_',
  '_049383_',
  '_049386_',
  '_049389_',
  '_049392_',
  '_049395_',
  '_049398_',
  '_049401_',
  '_049404_',
  '_049407_',
  '_049410_',
  '_049413_',
  '_049416_',
  '_049419_',
  '_049422_',
  '_049425_',
  '_049428_',
  '_049431_',
  '_049434_',
  '_049437_',
  '_049440_',
  '_049443_',
  '_049446_',
  '_049449_',
  '_049452_',
  '_049455_',
  '_049458_',
  '_049461_',
  '_049464_',
  '_049467_',
  '_049470_',
  '_049473_',
  '_049476_',
  '_049479_',
  '_049482_',
  '_049485_',
  '_049488_',
  '_049491_',
  '_049494_',
  '_049497_',
  '_049500_',
  '_049503_',
  '_049506_',
  '_049509_',
  '_049512_',
  '_049515_',
  '_049518_',
  '_049521_',
  '_049524_',
  '_049527_',
  '_049530_',
  '_049533_',
  '_049536_',
  '_049539_',
  '_049542_',
  '_049545_',
  '_049548_',
  '_049551_',
  '_049554_',
  '_049557_',
  '_049560_',
  '_049563_',
  '_049566_',
  '_049569_',
  '_049572_',
  '_049575_',
  '_049578_',
  '_049581_',
  '_049584_',
  '_049587_',
  '_049590_',
  '_049593_',
  '_049596_',
  '_049599_',
  '_049602_',
  '_049605_',
  '_049608_',
  '_049611_',
  '_049614_',
  '_049617_',
  '_049620_',
  '_049623_',
  '_049626_',
  '_049629_',
  '_049632_',
  '_049635_',
  '_049638_',
  '_049641_',
  '_049644_',
  '_049647_',
  '_049650_',
  '_049653_',
  '_049656_',
  '_049659_',
  '_049662_',
  '_049665_',
  '_049668_',
  '_049671_',
  '_049674_',
  '_049677_',
  '_049680_',
  '_049683_',
  '_049686_',
  '_049689_',
  '_049692_',
  '_049695_',
  '_049698_',
  '_049701_',
  '_049704_',
  '_049707_',
  '_049710_',
  '_049713_',
  '_049716_',
  '_049719_',
  '_049722_',
  '_049725_',
  '_049728_',
  '_049731_',
  '_049734_',
  '_049737_',
  '_049740_',
  '_049743_',
  '_049746_',
  '_049749_',
  '_049752_',
  '_049755_',
  '_049758_',
  '_049761_',
  '_049764_',
  '_049767_',
  '_049770_',
  '_049773_',
  '_049776_',
  '_049779_',
  '_049782_',
  '_049785_',
  '_049788_',
  '_049791_',
  '_049794_',
  '_049797_',
  '_050172_',
  '_050175_',
  '_050178_',
  '_050181_',
  '_050184_',
  '_050187_',
  '_050190_',
  '_050193_',
  '_050196_',
  '_050199_',
  '_050202_',
  '_050205_',
  '_050208_',
  '_050211_',
  '_050212_',
  '_050213_',
  '_050214_',
  '_050215_',
  '_050216_',
  '_050217_',
  '_050218_',
  '_050219_',
  '_050220_',
  '_050221_',
  '_050222_',
  '_050223_',
  '_050224_',
  '_050225_',
  '_050226_',
  '_050227_',
  '_050228_',
  '_050229_',
  '_050230_',
  '_050395_',
  '_050398_',
  '_050401_',
  '_050404_',
  '_050407_',
  '_050410_',
  '_050413_',
  '_050416_',
  '_050419_',
  '_050421_',
  '_050424_',
  '_050427_',
  '_050429_',
  '_050431_',
  '_050434_',
  '_050437_',
  '_050440_',
  '_050443_',
  '_050445_',
  '_050447_',
  '_050450_',
  '_050453_',
  '_050456_',
  '_050459_',
  '_050462_',
  '_050465_',
  '_050468_',
  '_050471_',
  '_050474_',
  '_050476_',
  '_050478_',
  '_050481_',
  '_051153_',
  '_051154_',
  '_051168_',
  '_051175_',
  '_051176_',
  '_051177_',
  '_051183_',
  '_051191_',
  '_051192_',
  '_051200_',
  '_051209_',
  '_051218_',
  '_051226_',
  '_051227_',
  '_051244_',
  '_051250_',
  '_051252_',
  '_051253_',
  '_051254_',
  '_051255_',
  '_051489_',
  '_051490_',
  '_051491_',
  '_051492_',
  '_051493_',
  '_051494_',
  '_051495_',
  '_051496_',
  '_051497_',
  '_051498_',
  '_051499_',
  '_051500_',
  '_051501_',
  '_051502_',
  '_051503_',
  '_051504_',
  '_051505_',
  '_051506_',
  '_051507_',
  '_051508_',
  '_051509_',
  '_051510_',
  '_051511_',
  '_051512_',
  '_051513_',
  '_051514_',
  '_051515_',
  '_051516_',
  '_051517_',
  '_051518_',
  '_051519_',
  '_051520_',
  '_052670_',
  '_052671_',
  '_052672_',
  '_052716_',
  '_074211_',
  '_074212_',
  '_074213_',
  '_074214_',
  '_074338_',
  '_074339_',
  '_074340_',
  '_074349_',
  '_074359_',
  '_074360_',
  '_074375_',
  '_074376_',
  '_074384_',
  '_074386_',
  '_074402_',
  '_074403_',
  '_074413_',
  '_074415_',
  '_074419_',
  '_074420_',
  '_074423_',
  '_074424_',
  '_074425_',
  '_074426_',
  '_074427_',
  '_074739_',
  '_074740_',
  '_074741_',
  '_074742_',
  '_074743_',
  '_074744_',
  '_075839_',
  '_075863_',
  '_075868_',
  '_075880_',
  '_075936_',
  '_075942_',
  '_075947_',
  '_075952_',
  '_075957_',
  '_075962_',
  '_076301_',
  'rebuffer7434',
  'rebuffer7748',
  'rebuffer8549',
  'rebuffer8550',
  'rebuffer8551',
  'rebuffer8552',
  'rebuffer8553',
  'rebuffer8554',
  'rebuffer8654',
  'rebuffer8655',
  'rebuffer8656',
  'rebuffer8657',
  'rebuffer8658',
  'rebuffer8663',
  'rebuffer8664',
  'rebuffer11943',
  'rebuffer11944',
  'rebuffer12025',
  'rebuffer12561',
  'rebuffer12562',
  'rebuffer12563',
  'remap12974',
  'remap12975',
  'remap13028',
  'remap13029',
  'rebuffer13440',
  'rebuffer13489',
  'rebuffer13490',
  'rebuffer13504',
  'rebuffer13505',
  'rebuffer13506',
  'rebuffer17258',
  'rebuffer17313',
  'rebuffer17314',
  'rebuffer17315',
  'rebuffer17361',
]

# Changes of the ECO: their sum within 4% of the start's 54,074 cells (fill, taps and
# blocks aside), a cell both resized and moved counting twice
[[goal]]
figure = "eco_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2162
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
