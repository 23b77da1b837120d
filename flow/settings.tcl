# Flow settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavors {R RVT L LVT SL SLVT}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram_256x64}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set fill_cells {}
foreach {tag vt} $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan
set utilization 0.53
set die_aspect 5.0
# Core margin: a multiple of both the row height and the M4 track pitch, so macros flush with the core sit on track
set core_margin 2.16
set macro_halo 2.0
# Columns from west to east, each with the units that it holds
set columns {
  control {u_control u_envelope u_record}
  zoom {u_zoom u_stream}
  front_end {u_front_end}
}
set column_regions 1
# Top-level cells fenced beside a west or east pin: port, then cell name patterns and the box's reach in um.
# Other top-level cells join the column that they share most nets with.
set port_cells {}
# Cells that stand in another column than their unit's, by name pattern, each with the inverters on its outputs
set moved_cells {}
# Ports whose driving flop and inverters are drawn within this reach of the pin after global placement, in um
set port_chain_reach {}
set column_channel 2.16
# MAC lanes: a band this far above the banks, west of each bank
set lane_band 10.0

# Variant: a holds the coefficient word in one 256x128 macro, b in two 256x64 macros; c is b at 800 ps
set variant a
if {[info exists ::env(FLOW_VARIANT)]} { set variant $::env(FLOW_VARIANT) }
if {$variant ni {a b c}} { error "unknown variant '$variant': a, b or c" }

# Macros, found by master and instance name
set delay_bank_macro {fakeregfile_128x64 *}
set record_macro {fakeram_256x64 u_record.*}
set delay_banks 5
set delay_bank_orient R0
set record_orient MY
set record_gap 4.32
if {$variant eq "a"} {
  set coefficient_macro {fakeram_256x128 *}
  set coefficient_orient R0
} else {
  # Two macros side by side on the south edge, east of this many MAC lanes, their pins facing each other across
  # the channel that holds the capture register row: the west one mirrored, the east one upright
  set coefficient_macro {fakeram_256x64 u_zoom.u_coef_memory.*}
  set coefficient_orient {MY R0}
  set coefficient_lanes_west 2
  set coefficient_channel 12.96
  # In the lower core the lanes take most of the zoom column's height, beside and over their banks
  set lane_band 17.0
  # The trigger's port register stands in the control column, in a box this far each way from trig_out's pin
  set port_cells {trig_out {trig_out* 5.4}}
  # The NCO's configuration copies stand beside the NCO, so that their wire across the die is the pclk crossing's,
  # whose bound is a whole clk period, and not the lane offset's single-cycle path
  set moved_cells {front_end {u_control.u_cdc_config.cfg_ftw* u_control.u_cdc_config.cfg_phase_offset*}}
  set trigger_register_limit 15.0
}
set coefficient_access none
# Outline trials of variant a lay the coefficient macro on its side (R90) and draw its pin access (via or pad)
if {[info exists ::env(FLOW_COEFFICIENT_ORIENT)]} { set coefficient_orient $::env(FLOW_COEFFICIENT_ORIENT) }
if {[info exists ::env(FLOW_COEFFICIENT_ACCESS)]} { set coefficient_access $::env(FLOW_COEFFICIENT_ACCESS) }
# On its side the coefficient macro fills the band north of the lanes, which the rest of the zoom column needs,
# so the lanes then share the column
if {[lindex $coefficient_orient 0] ni {R0 R180 MX MY}} { set lane_band 0 }
set coefficient_track_pitch 0.048
set coefficient_track_offset 0.012

# Pins: edge, span along it as shares of the core (from the west or south end), layer, ports in order
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}
set pin_groups [list \
  [list south 0.80 0.92 M5 [concat adc_valid [bits adc_data 0 47]]] \
  [list south 0.497 0.503 M5 {clk rst_n}] \
  [list north 0.225 0.285 M5 [concat out_valid out_ready [bits out_i 0 15] [bits out_q 0 15]]] \
  [list west 0.02 0.26 M4 [concat pclk presetn psel penable pwrite [bits paddr 0 11] [bits pwdata 0 31] \
    [bits prdata 0 31] pready pslverr trig_out]] \
  [list east 0.10 0.90 M4 [concat scan_en [bits scan_in 0 7] [bits scan_out 0 7]]]]

# Clock tree: the buffer at each macro clock pin stands in for this many levels of the tree above the leaf
set macro_clock_levels [expr {$variant eq "a" ? 2 : 3}]
if {[info exists ::env(FLOW_MACRO_CLOCK_LEVELS)]} { set macro_clock_levels $::env(FLOW_MACRO_CLOCK_LEVELS) }
# A macro clock pin whose driver matches this is behind a clock gate, which then hangs one level higher
set macro_clock_gate_cells ICGx*
# Leaf buffers of the clock tree become this cell once the tree is built ("" keeps the tree builder's)
set clock_leaf_buffer ""

# Routing
# The detailed router keeps off M1 too: its patches on cell pins there left V0 narrower than M1.
set signal_layers M2-M7
set bottom_signal_layer M2
set top_signal_layer M7
# Global-route tracks held back for the detailed router: a quarter of M2 to M4, which reach the cells' pins, and a
# tenth of M5 to M7, which reach none
set layer_adjustments {M2-M4 0.25 M5-M7 0.10}
# Reach in um around the router's markers within which the routing ECO routes nets again, one round each
set marker_reaches {1.5 3.0 4.5}

# Power grid
set grid_pin_layer M9

# Scan
set scan_clocks {clk clk clk clk clk clk clk pclk}
set scan_band 5.4
set scan_buffer BUFx2_ASAP7_75t_R
set synchronizer_first_stage {*sync.stage1*}

# Placement
set place_density 0.62
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG* DHL* DLL*}
# Setup slack under which placement swaps RVT cells to LVT ahead of repair; 0 leaves the flavors to synthesis
set vt_lift_slack 0
# Setup slack that repair aims for, in placement and after the tree and global route
set setup_repair_margin 0

# Vt recovery: try the registers ahead of other cells, and try the SLVT cells that stay with this flavor's twin
# ("" for none)
set vt_registers_first 0
set vt_second_flavor ""
# Ahead of recovery, lift the cells of every path under this setup slack in ps to a faster flavor (0 for none)
set vt_rescue_slack 0
set register_masters {^(SDF|DFF|DHL|DLL)}

# Spare cells: on in variants b and c, which take late changes in metal alone. Variant a keeps release 1.0's netlist.
set spare_cells [expr {$variant ne "a"}]
set spare_pitch 21.0
set spare_reach 15.0
set spare_flavor R
# Each cluster's gates, by type and index, with the master of each
set spare_gates {
  inv 0 INVx2 inv 1 INVx4 buf 0 BUFx2 buf 1 BUFx4
  nand2 0 NAND2x1 nor2 0 NOR2x1 and2 0 AND2x2 or2 0 OR2x2
  xor2 0 XOR2x1 xnor2 0 XNOR2x1 aoi22 0 AOI22x1 oai22 0 OAI22x1
}
set spare_flop SDFHx1
set spare_tie TIELOx1

# The variant's own settings, which no other variant reads
set variant_settings [file join [file dirname [info script]] settings_$variant.tcl]
if {[file exists $variant_settings]} { source $variant_settings }
