# Top sign-off, release 1.1.1: release 1.1's top after its coupling stage, with the writer's and register
# file's mends (eco/top_mends.patch) copied into it by a logic ECO, and release 1.1's engines
# The top's limits, and the feed points of the modelled bump array (written by make bump-sources)
include = ["signoff/kwle_top.limits.toml", "signoff/kwle_top.sources.toml"]
design = "designs/kwle_top_mends.json"

# Build folder; another one is given with -D build=FOLDER
[vars]
build = "build"
patience = 4

# The synthesized netlist is the patched RTL's, whose changed cones the ECO copied
[files]
synth = "$build/release_1_1/kwle_top/mends/synth/kwle_top.v"
def = "$build/release_1_1/kwle_top/mends/final/kwle_top.def"
gds = "$build/release_1_1/kwle_top/mends/final/kwle_top.gds"

# [frozen] and the change goal, written by scripts/frozen_except.py
# Placement leaves the fill aside. The ECO takes out the start cells that its changed cones no
# longer read; they stand under except.
[frozen]
start = "$build/release_1_1/kwle_top/coupling/final/kwle_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "cells of the old cones of the changed registers, which drive nothing after the logic ECO"
except = [
  '_048210_',
  '_048893_',
  '_048896_',
  '_048897_',
  '_048899_',
  '_048900_',
  '_048901_',
  '_048902_',
  '_048904_',
  '_048905_',
  '_048906_',
  '_048907_',
  '_048917_',
  '_048928_',
  '_048929_',
  '_048930_',
  '_048938_',
  '_048939_',
  '_048950_',
  '_048957_',
  '_048958_',
  '_048959_',
  '_048960_',
  '_048968_',
  '_048976_',
  '_048977_',
  '_048978_',
  '_048979_',
  '_048985_',
  '_048986_',
  '_048987_',
  '_048988_',
  '_048989_',
  '_048990_',
  '_048996_',
  '_048997_',
  '_048998_',
  '_049004_',
  '_049011_',
  '_049018_',
  '_049019_',
  '_049020_',
  '_049021_',
  '_049023_',
  '_049024_',
  '_049025_',
  '_049026_',
  '_049027_',
  '_049028_',
  '_049029_',
  '_049030_',
  '_049031_',
  '_049032_',
  '_049033_',
  '_049034_',
  '_049035_',
  '_049036_',
  '_049037_',
  '_049038_',
  '_049039_',
  '_049040_',
  '_049041_',
  '_049042_',
  '_049043_',
  '_049044_',
  '_049045_',
  '_049046_',
  '_049047_',
  '_049048_',
  '_049049_',
  '_049050_',
  '_049051_',
  '_049052_',
  '_049053_',
  '_049054_',
  '_049055_',
  '_049056_',
  '_049057_',
  '_049058_',
  '_049059_',
  '_049060_',
  '_049061_',
  '_049062_',
  '_049063_',
  '_049064_',
  '_049065_',
  '_049066_',
  '_049067_',
  '_049068_',
  '_049069_',
  '_049070_',
  '_049071_',
  '_049072_',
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
  '_049173_',
  '_049176_',
  '_049179_',
  '_049182_',
  '_049185_',
  '_049188_',
  '_049191_',
  '_049194_',
  '_049197_',
  '_049200_',
  '_049203_',
  '_049206_',
  '_049209_',
  '_049212_',
  '_049215_',
  '_049218_',
  '_049221_',
  '_049224_',
  '_049227_',
  '_049230_',
  '_049233_',
  '_049236_',
  '_049239_',
  '_049242_',
  '_049245_',
  '_049248_',
  '_049251_',
  '_049254_',
  '_049257_',
  '_049260_',
  '_049263_',
  '_049266_',
  '_049269_',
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
  '_050106_',
  '_050109_',
  '_050112_',
  '_050115_',
  '_050118_',
  '_050121_',
  '_050124_',
  '_050127_',
  '_050130_',
  '_050133_',
  '_050136_',
  '_050139_',
  '_050142_',
  '_050145_',
  '_050146_',
  '_050147_',
  '_050148_',
  '_050149_',
  '_050150_',
  '_050151_',
  '_050152_',
  '_050153_',
  '_050154_',
  '_050155_',
  '_050156_',
  '_050157_',
  '_050158_',
  '_050159_',
  '_050160_',
  '_050161_',
  '_050162_',
  '_050163_',
  '_050164_',
  '_050329_',
  '_050332_',
  '_050335_',
  '_050338_',
  '_050341_',
  '_050344_',
  '_050347_',
  '_050350_',
  '_050353_',
  '_050356_',
  '_050359_',
  '_050362_',
  '_050365_',
  '_050368_',
  '_050371_',
  '_050374_',
  '_050377_',
  '_050380_',
  '_050383_',
  '_050386_',
  '_050389_',
  '_050392_',
  '_050395_',
  '_050398_',
  '_050401_',
  '_050404_',
  '_050407_',
  '_050410_',
  '_050413_',
  '_050416_',
  '_050419_',
  '_050422_',
  '_051200_',
  '_051201_',
  '_051202_',
  '_051204_',
  '_051205_',
  '_051285_',
  '_051286_',
  '_051287_',
  '_051288_',
  '_051289_',
  '_051290_',
  '_051291_',
  '_051292_',
  '_051293_',
  '_051294_',
  '_051295_',
  '_051296_',
  '_051297_',
  '_051298_',
  '_051299_',
  '_051300_',
  '_051301_',
  '_051302_',
  '_051303_',
  '_051304_',
  '_051305_',
  '_051306_',
  '_051307_',
  '_051308_',
  '_051309_',
  '_051310_',
  '_051311_',
  '_051312_',
  '_051313_',
  '_051314_',
  '_051315_',
  '_051316_',
  '_052440_',
  '_052441_',
  '_052442_',
  '_052446_',
  '_064133_',
  '_065322_',
  '_065323_',
  '_074138_',
  '_074239_',
  '_074330_',
  '_074331_',
  '_074332_',
  '_074333_',
  '_074334_',
  '_074335_',
  '_074336_',
  '_074337_',
  '_074338_',
  '_074346_',
  '_074347_',
  '_074362_',
  '_074363_',
  '_074364_',
  '_074365_',
  '_074366_',
  '_074374_',
  '_074674_',
  '_074675_',
  '_074676_',
  '_074677_',
  '_074678_',
  '_074679_',
  '_075746_',
  '_075766_',
  '_075768_',
  '_075773_',
  '_075788_',
  '_075841_',
  '_075846_',
  '_075851_',
  '_075856_',
  '_075861_',
  '_075866_',
  '_076183_',
  'rebuffer7333',
  'rebuffer8436',
  'rebuffer8437',
  'rebuffer8438',
  'rebuffer8517',
  'rebuffer8518',
  'rebuffer8520',
  'rebuffer8521',
  'rebuffer8523',
  'rebuffer12546',
  'rebuffer12548',
  'rebuffer13117',
  'rebuffer13118',
  'rebuffer13119',
  'rebuffer13120',
  'rebuffer13121',
  'remap13588',
  'rebuffer13857',
  'rebuffer13858',
  'rebuffer13859',
  'rebuffer13860',
  'rebuffer13861',
  'rebuffer13876',
]

# Changes of the ECO: their sum within 4% of the start's 52,687 cells (fill, taps and
# blocks aside), a cell both resized and moved counting twice
[[goal]]
figure = "eco_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2107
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
lef = "$build/release_1_1/kwle_engine/coupling/views/kwle_engine.lef"
gds = "$build/release_1_1/kwle_engine/coupling/final/kwle_engine.gds"
lib = { slow = "$build/release_1_1/kwle_engine/coupling/views/kwle_engine_SS.lib", fast = "$build/release_1_1/kwle_engine/coupling/views/kwle_engine_FF.lib", typical = "$build/release_1_1/kwle_engine/coupling/views/kwle_engine_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/release_1_1/kwle_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_1/kwle_top.sdc"]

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
