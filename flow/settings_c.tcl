# Derivative C settings

# Floorplan
# C fits variant b's die: 232 rows give its 62.64 um core and 334.8 x 66.96 um die.
set core_rows 232

# Keep variant b's columns, and with them its macro places, so that the delay banks' pin faces route as in b
set column_edges {control 73.494 zoom 254.826}


# Clock tree
# A leaf drives about a dozen flops within 20 um, which a BUFx4f drives at a third of the BUFx12f's internal energy
set clock_leaf_buffer BUFx4f_ASAP7_75t_L


# Placement
# Global placement may leave the trigger's port register in the far corner of its 5.4 um box, 17.4 um from
# trig_out with release 1.6's netlist; once the chains are stitched, it and the inverter after it move to
# within 12 um, under the 15 um limit
set port_chain_reach {trig_out 12.0}
# LVT costs no area, so the cells of every path within a tenth of the period of the clock go to LVT before repair
set vt_lift_slack 80.0
# Repair aims this far past the period, so that the routed design keeps room for the Vt recovery's floor
set setup_repair_margin 30.0


# Routing
# Hold back no tracks on M5 to M7. Horizontal wires that cross a delay bank have only M6, whose nine tracks a
# gcell the tenth held back cut to eight, and bank 0's edge then overflowed by one track. The upper layers reach
# no cell pins and are under a third used.
set layer_adjustments {M2-M4 0.25 M5-M7 0.0}
# Route the nets with markers alone first, then with their neighbours. At C's bank pin faces the wider rounds
# spread the markers to more nets, where the marker nets alone routed clean.
set marker_reaches {0 1.5 3.0}

# Vt recovery
# The stage times on sign-off's extraction, read ahead of the constraints. Its timer then read setup at most
# 1.9 ps above sign-off's at any endpoint of C's layout (run agreement-c), so it holds 3 ps over the 2% floor.
set vt_guard 3.0
# A register's clock pin switches every cycle, so registers go back to RVT first, and SLVT cells that can't
# reach RVT try LVT
set vt_registers_first 1
set vt_second_flavor L
# A path that the routed layout leaves under 3 ps, the stage's guard, takes LVT and then SLVT cells first
set vt_rescue_slack 3.0
