# Single-shot trigger

# Take the control column's spares beside the registers that they join
spare spare_control_01_apbflop_0 apbflop
spare spare_control_01_nor2_0 nor2
spare spare_control_01_nand2_0 nand2
spare spare_control_01_aoi22_0 aoi22
spare spare_control_01_and2_0 and2
spare spare_control_01_inv_0 inv
spare spare_control_01_flop_0 flop
spare spare_control_01_or2_0 or2
spare spare_control_02_nor2_0 nor2
spare spare_control_02_or2_0 or2
spare spare_control_04_and2_0 and2

# Load CTRL.SINGLE on a CTRL write that finds ENABLE at 0
# ctrl_enable's next-state gate holds the CTRL write strobe, its inverse, ENABLE and the pclk reset.
net u_control.u_regs.ctrl_single_load
net u_control.u_regs.ctrl_single_load_n
net u_control.u_regs.ctrl_single_next
net u_control.u_regs.ctrl_single_d
connect spare_control_01_nor2_0 A net_of u_control.u_regs._1017_ A2
connect spare_control_01_nor2_0 B net_of u_control.u_regs._1017_ A3
connect spare_control_01_nor2_0 Y u_control.u_regs.ctrl_single_load
connect spare_control_01_nand2_0 A net_of u_control.u_regs._1017_ B2
connect spare_control_01_nand2_0 B net_of u_control.u_regs.ctrl_enable$_SDFFE_PP0P_ QN
connect spare_control_01_nand2_0 Y u_control.u_regs.ctrl_single_load_n
connect spare_control_01_aoi22_0 A1 u_control.u_regs.ctrl_single_load
connect spare_control_01_aoi22_0 A2 net_of u_control.u_apb.pwdata_q\[1\]$_DFF_P_ QN
connect spare_control_01_aoi22_0 B1 u_control.u_regs.ctrl_single_load_n
connect spare_control_01_aoi22_0 B2 net_of spare_control_01_apbflop_0 QN
connect spare_control_01_aoi22_0 Y u_control.u_regs.ctrl_single_next
connect spare_control_01_and2_0 A u_control.u_regs.ctrl_single_next
connect spare_control_01_and2_0 B net_of u_control.u_regs._1017_ A1
connect spare_control_01_and2_0 Y u_control.u_regs.ctrl_single_d
connect spare_control_01_apbflop_0 D u_control.u_regs.ctrl_single_d

# Copy it into the clk shadow on a leaf of the shadow registers' gated clock
net u_control.u_regs.ctrl_single
connect spare_control_01_inv_0 A net_of spare_control_01_apbflop_0 QN
connect spare_control_01_inv_0 Y u_control.u_regs.ctrl_single
connect spare_control_01_flop_0 D u_control.u_regs.ctrl_single
connect spare_control_01_flop_0 CLK net_of u_control.u_cdc_config.cfg_rearm_level\[8\]$_DFF_P_ CLK

# Read it as bit 1 of CTRL
# The OR4 gives the inverse of the CTRL word's decode, and the AO32 takes bit 1 of the local read data.
net u_control.u_regs.ctrl_read_single
net u_control.u_regs.read_data_1
connect spare_control_02_nor2_0 A net_of u_control.u_regs._0581_ Y
connect spare_control_02_nor2_0 B net_of spare_control_01_apbflop_0 QN
connect spare_control_02_nor2_0 Y u_control.u_regs.ctrl_read_single
connect spare_control_02_or2_0 A net_of u_control.u_apb._545_ B1
connect spare_control_02_or2_0 B u_control.u_regs.ctrl_read_single
connect spare_control_02_or2_0 Y u_control.u_regs.read_data_1
connect u_control.u_apb._545_ B1 u_control.u_regs.read_data_1

# Hold every firing after the first in a single-shot run
net trigger_single_pass
net trigger_transport_next
connect spare_control_01_or2_0 A net_of spare_control_01_flop_0 QN
connect spare_control_01_or2_0 B net_of u_record.triggered$_SDFFE_PP0P_ QN
connect spare_control_01_or2_0 Y trigger_single_pass
connect spare_control_04_and2_0 A net_of trigger_transport$_SDFF_PP0_ D
connect spare_control_04_and2_0 B trigger_single_pass
connect spare_control_04_and2_0 Y trigger_transport_next
connect trigger_transport$_SDFF_PP0_ D trigger_transport_next
