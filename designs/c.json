{
  "top": "pingtung_ddc",
  "files": [
    "rtl/ddc_halfband_pkg.sv",
    "rtl/ddc_regs_pkg.sv",
    "rtl/ddc_access.sv",
    "rtl/ddc_apb.sv",
    "rtl/ddc_cdc_config.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_coef_memory.sv",
    "rtl/ddc_control.sv",
    "rtl/ddc_delay_bank.sv",
    "rtl/ddc_envelope.sv",
    "rtl/ddc_envelope_squares.sv",
    "rtl/ddc_front_compressor_tree.sv",
    "rtl/ddc_front_end.sv",
    "rtl/ddc_halfband.sv",
    "rtl/ddc_mixer.sv",
    "rtl/ddc_nco.sv",
    "rtl/ddc_record.sv",
    "rtl/ddc_record_memory.sv",
    "rtl/ddc_regs.sv",
    "rtl/ddc_regs_field.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_sine_table.sv",
    "rtl/ddc_stream.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_zoom.sv",
    "rtl/ddc_zoom_compressor.sv",
    "rtl/ddc_zoom_mac.sv",
    "rtl/ddc_zoom_multiplier.sv",
    "rtl/ddc_zoom_tree.sv",
    "rtl/pingtung_ddc.sv"
  ],
  "inc": [],
  "defines": [
    "PINGTUNG_DDC_VARIANT_B"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pingtung_ddc_tb",
    "files": [
      "tb/pingtung_ddc_model.sv",
      "tb/pingtung_ddc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=decim256",
      "+test=odd_decim +seed=3",
      "+test=ready,stream_disable +seed=1,13",
      "+test=saturation,single_shot +seed=2,23",
      "+test=registers,single_control +seed=4,21",
      "+test=record,record_rearm +seed=5,10",
      "+test=smoother,trigger_entry +seed=1,11",
      "+test=core_reset,single_reset +seed=6,22",
      "+test=apb_reset,record_reset +seed=7,14 +pclk_ns=10,100",
      "+test=record_reset,reset_read +seed=8,12",
      "+test=mixed +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pingtung_ddc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pingtung_ddc-c.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
