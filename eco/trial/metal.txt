# Qualification trial: spares clone logic of the base

# Clone a NAND2 of the record unit
spare spare_control_00_nand2_0 nand2
net eco_trial_control_nand2
connect spare_control_00_nand2_0 A net_of u_record._0652_ A
connect spare_control_00_nand2_0 B net_of u_record._0652_ B
connect spare_control_00_nand2_0 Y eco_trial_control_nand2
connect u_record._0654_ A eco_trial_control_nand2

# Clone a NOR2 of lane 2's in-phase multiplier
spare spare_zoom_18_nor2_0 nor2
net eco_trial_zoom_nor2
connect spare_zoom_18_nor2_0 A net_of u_zoom.lane\[2\].u_mac.u_multiplier_i.u_compressor._466_ A
connect spare_zoom_18_nor2_0 B net_of u_zoom.lane\[2\].u_mac.u_multiplier_i.u_compressor._466_ B
connect spare_zoom_18_nor2_0 Y eco_trial_zoom_nor2
connect u_zoom.lane\[2\].u_mac.u_multiplier_i.u_compressor._473_ A eco_trial_zoom_nor2

# Clone an AND2 of a mixer product tree
spare spare_front_end_06_and2_0 and2
net eco_trial_front_end_and2
connect spare_front_end_06_and2_0 A net_of u_front_end.u_mixer.g_lane\[2\].g_rail\[1\].u_tree._554_ A
connect spare_front_end_06_and2_0 B net_of u_front_end.u_mixer.g_lane\[2\].g_rail\[1\].u_tree._554_ B
connect spare_front_end_06_and2_0 Y eco_trial_front_end_and2
connect u_front_end.u_mixer.g_lane\[2\].g_rail\[1\].u_tree._555_ A eco_trial_front_end_and2

# Clone lane 2's valid register on its own clock leaf
# The spare keeps its scan links, so its output net is its link to the next flop.
spare spare_zoom_16_flop_0 flop
connect spare_zoom_16_flop_0 D net_of u_zoom.lane\[2\].u_mac.valid_6$_SDFF_PP0_ D
connect u_zoom.lane\[2\].u_mac._2106_ A net_of spare_zoom_16_flop_0 QN

# Clone an APB write data register on its own pclk leaf
spare spare_control_00_apbflop_0 apbflop
connect spare_control_00_apbflop_0 D net_of u_control.u_apb.pwdata_q\[29\]$_DFF_P_ D
connect u_control.u_apb._322_ A net_of spare_control_00_apbflop_0 QN
