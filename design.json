{
 "top": "rdc_chip",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_vector.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_switch.sv",
  "rtl/sram_1p.sv",
  "rtl/sram_2p.sv",
  "rtl/async_fifo.sv",
  "rtl/adc_capture.sv",
  "rtl/laser_out.sv",
  "rtl/write_path.sv",
  "rtl/front_end.sv",
  "rtl/farrow.sv",
  "rtl/timing_loop.sv",
  "rtl/equalizer.sv",
  "rtl/viterbi.sv",
  "rtl/read_packer.sv",
  "rtl/read_path.sv",
  "rtl/rx_fifo.sv",
  "rtl/tx_fifo.sv",
  "rtl/reg_bridge.sv",
  "rtl/host_link.sv",
  "rtl/reg_file.sv",
  "rtl/band_control.sv",
  "rtl/mbist.sv",
  "rtl/rdc_core.sv",
  "rtl/rdc_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.3,
   "target_ns": 7.3
  },
  {
   "port": "adc_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "host_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_chan_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_host_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rdc_chip_tb",
  "files": [
   "tb/rdc_chip_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=frozen",
   "+test=write",
   "+test=idle",
   "+test=acquisition",
   "+test=bands",
   "+test=registers",
   "+test=mbist",
   "+test=resets",
   "+test=fifo",
   "+test=drain"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/read_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_read_msps",
  "claimed": 100.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}