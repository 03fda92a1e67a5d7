# Floorplan and scan settings, read by the layout stages and by scripts/check_floorplan.py

# Engine outline
set engine_utilization 0.53
set engine_aspect 1.20
set core_margin 0.54

# Engine macros: pins face the shared channel of each pair
set macro_halo 1.0
set macro_edge 1.0
set ram_channel 6.0
set rf_channel 4.0
set rf_gap 2.0
set column_gap 2.0
set row_gap 3.0
set north_gap 3.0
set tier_gap 3.0

# Engine layers
set engine_pin_layer M5
set engine_top_layer M6
set engine_supply_layer M6

# Top outline
set top_channel 12.0
set top_spine 55.0
set top_edge 6.0
set top_pin_layer M7
set top_side_layer M6
set top_top_layer M7

# M7 corridors over the engines: this share of the M7 tracks stays free for the camera and display buses.
# The M7 strap pairs repeat every fourteenth of the engines' step (146.88 um), so that one pair stands
# centred on each engine's vertical centre line (m7_offset below).
set corridor_share 0.3333
set corridor_pitch 10.4914286

# Tap distance, in um
set tap_distance 25

# Spare cells: points on a grid, one group each
set spare_columns 4
set spare_rows 4
set spare_cells {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L}

# Scan: the top's chains follow the engines' 24, all on clk but the last, on pclk. Seven clk chains of
# 1,490 flops are the fewest within the balance of the engines' 1,434; six would hold 1,738.
set engine_chains 4
set top_chains 8
set chain_balance 0.10

# Top power straps on M7, whose gaps hold the corridors. The grid puts the VSS strap's centre line at the
# core's edge plus m7_offset, and the VDD strap 0.8 um east of it: with this offset the pair's middle lies on
# the engines' centre lines (73.629, 220.509 and 367.389 um), where each engine's M6 supply pins meet an M7
# strap of their net 0.128 um from their centre (pdn_top.tcl checks it).
set m7_width 0.544
set m7_offset 9.7404
