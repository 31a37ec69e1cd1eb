{
 "top": "xrf_chip",
 "files": [
  "rtl/xrf_pkg.sv",
  "rtl/xrf_sync.sv",
  "rtl/xrf_reset_sync.sv",
  "rtl/xrf_clock_mux.sv",
  "rtl/xrf_clock_gate.sv",
  "rtl/xrf_test_mux.sv",
  "rtl/xrf_async_fifo.sv",
  "rtl/xrf_sram_bank.sv",
  "rtl/xrf_bank_slice.sv",
  "rtl/xrf_accumulator.sv",
  "rtl/xrf_interpolator.sv",
  "rtl/xrf_reorder.sv",
  "rtl/xrf_lane_capture.sv",
  "rtl/xrf_lane.sv",
  "rtl/xrf_encoder.sv",
  "rtl/xrf_rotation.sv",
  "rtl/xrf_output.sv",
  "rtl/xrf_spi.sv",
  "rtl/xrf_tap.sv",
  "rtl/xrf_bist.sv",
  "rtl/xrf_core.sv",
  "rtl/xrf_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "clk_sys",
   "period_ns": 20,
   "target_ns": 20
  },
  {
   "port": "jtag_tck",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "jtag_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "xrf_tb",
  "files": [
   "tb/sg13g2_io_pads.sv",
   "tb/xrf_stimulus.sv",
   "tb/xrf_model.sv",
   "tb/xrf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=late",
   "+test=bursty,sweep_drift",
   "+test=lines",
   "+test=long_line,config",
   "+test=tap",
   "+test=errors,snapshot_cut",
   "+test=resets",
   "+test=model,double_cross,correction_burst,slow_events,bist_handshake",
   "+test=resets +seed=3",
   "+test=late +seed=2",
   "+test=retire"
  ],
  "defines": [
   "FUNCTIONAL"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/xrf_model.sv",
 "macros": [
  "RM_IHPSG13_2P_1024x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/xrf_chip.sdc",
   "constraints/xrf_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}