# Pingtung-DDC derivative C, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Functional core clock period, which bounds the resets and crossings here too
set clk_period 800

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan_en high: every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros further: they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains 0 to 6 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan chain 7 on pclk
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Functional ports on clk, at the same share of the shift period
set core_inputs [get_ports {adc_valid adc_data[*] out_ready}]
set core_outputs [get_ports {out_valid out_i[*] out_q[*] trig_out}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Functional ports on pclk
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets, asynchronous at their pins
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# Bound the resets' wires to one functional clk period: both are asynchronous and enter two-flop synchronizers
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
# The synchronizers take any arrival, so the resets need no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the crossings to one functional clk period: no chain crosses, and the wires are those of functional mode
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Bound the crossings to one functional clk period: no chain crosses, and the wires are those of functional mode
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so crossings need no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so crossings need no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
