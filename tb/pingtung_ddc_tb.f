rtl/ddc_halfband_pkg.sv
rtl/ddc_regs_pkg.sv
rtl/ddc_access.sv
rtl/ddc_apb.sv
rtl/ddc_cdc_config.sv
rtl/ddc_clock_gate.sv
rtl/ddc_coef_memory.sv
rtl/ddc_control.sv
rtl/ddc_delay_bank.sv
rtl/ddc_envelope.sv
rtl/ddc_envelope_squares.sv
rtl/ddc_front_compressor_tree.sv
rtl/ddc_front_end.sv
rtl/ddc_halfband.sv
rtl/ddc_mixer.sv
rtl/ddc_nco.sv
rtl/ddc_record.sv
rtl/ddc_record_memory.sv
rtl/ddc_regs.sv
rtl/ddc_regs_field.sv
rtl/ddc_reset_sync.sv
rtl/ddc_sine_table.sv
rtl/ddc_stream.sv
rtl/ddc_sync.sv
rtl/ddc_zoom.sv
rtl/ddc_zoom_compressor.sv
rtl/ddc_zoom_mac.sv
rtl/ddc_zoom_multiplier.sv
rtl/ddc_zoom_tree.sv
rtl/pingtung_ddc.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
tb/pingtung_ddc_model.sv
tb/pingtung_ddc_tb.sv
