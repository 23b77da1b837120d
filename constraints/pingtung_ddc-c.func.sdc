# Pingtung-DDC derivative C, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock period of the functional mode, which also bounds the crossings, resets and scan ports
set clk_period 800

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan_en low: it is 0 in functional mode, and the clock gates then pass the functional enables
set_case_analysis 0 [get_ports scan_en]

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

# ADC receive
set adc_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core -max 360 $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs

# Filtered stream: out_ready drives the output stage's load enable directly
set_input_delay {*}$core -max 400 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Trigger
set_output_delay {*}$core -max 490 [get_ports trig_out]
set_output_delay {*}$core -min 0 [get_ports trig_out]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, on the clock of their chain
set_input_delay 0 -clock clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay 0 -clock clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay 0 -clock pclk [get_ports {scan_in[7]}]
set_output_delay 0 -clock pclk [get_ports {scan_out[7]}]

# Bound the scan ports' wires to one clk period: they move data only in shift mode, where their budgets are checked
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {scan_in[*]}]
# Bound the scan ports' wires to one clk period: they move data only in shift mode, where their budgets are checked
set_max_delay -ignore_clock_latency $clk_period -to [get_ports {scan_out[*]}]

# Resets, asynchronous at their pins
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# Bound the resets' wires to one clk period: both are asynchronous and enter two-flop synchronizers
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
# The synchronizers take any arrival, so the resets need no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the crossings to one clk period: each is a synchronized bit or data held stable under one
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Bound the crossings to one clk period: each is a synchronized bit or data held stable under one
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# The far side samples crossing data only once it is stable, so crossings need no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The far side samples crossing data only once it is stable, so crossings need no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
