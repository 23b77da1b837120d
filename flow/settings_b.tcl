# Variant b settings

# Placement
# Global placement leaves the trigger's port register 17.4 um from trig_out with the status patches' netlist,
# over the floorplan check's 15 um; once the chains are stitched, it and the inverter after it move to within
# 12 um
set port_chain_reach {trig_out 12.0}
