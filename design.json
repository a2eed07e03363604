{
 "top": "mcp_top",
 "files": [
  "rtl/mcp_pkg.sv",
  "rtl/mcp_sync.sv",
  "rtl/mcp_setting_sync.sv",
  "rtl/mcp_icg.sv",
  "rtl/mcp_clkmux.sv",
  "rtl/mcp_sram_256x128.sv",
  "rtl/mcp_sram_64x256.sv",
  "rtl/mcp_rf_64x64.sv",
  "rtl/mcp_mbist.sv",
  "rtl/mcp_ring_station.sv",
  "rtl/mcp_pc_window.sv",
  "rtl/mcp_pc_pick.sv",
  "rtl/mcp_pc_check.sv",
  "rtl/mcp_pc_refresh.sv",
  "rtl/mcp_pc_startup.sv",
  "rtl/mcp_pc_sched.sv",
  "rtl/mcp_pc_slots.sv",
  "rtl/mcp_pc_wstore.sv",
  "rtl/mcp_pc.sv",
  "rtl/mcp_chain_pass_down.sv",
  "rtl/mcp_chain_pass_up.sv",
  "rtl/mcp_chain_merge.sv",
  "rtl/mcp_chan_ring.sv",
  "rtl/mcp_channel.sv",
  "rtl/mcp_rst_sync.sv",
  "rtl/mcp_sram_256x64.sv",
  "rtl/mcp_axi_in.sv",
  "rtl/mcp_axi_out.sv",
  "rtl/mcp_axi_port.sv",
  "rtl/mcp_id_table.sv",
  "rtl/mcp_id_tracker.sv",
  "rtl/mcp_id_park.sv",
  "rtl/mcp_err_resp.sv",
  "rtl/mcp_ingress.sv",
  "rtl/mcp_chain_end.sv",
  "rtl/mcp_rsp_merge.sv",
  "rtl/mcp_flit_pack.sv",
  "rtl/mcp_flit_unpack.sv",
  "rtl/mcp_top_ring.sv",
  "rtl/mcp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.851,
   "target_ns": 0.851
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mcp_tb",
  "files": [
   "tb/mcp_axi_request.sv",
   "tb/mcp_ref_model.sv",
   "tb/mcp_device_model.sv",
   "tb/mcp_scoreboard.sv",
   "tb/mcp_axi_driver.sv",
   "tb/mcp_ring_driver.sv",
   "tb/mcp_latency_monitor.sv",
   "tb/mcp_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
    "+test=aged_write,latency,mbist_restart",
    "+test=order",
    "+test=backpressure",
    "+test=errors,mbist_enable",
    "+test=linkdrop,link_cut,link_short,link_ready,link_late_request",
    "+test=core_reset,refresh_resets,refresh_link_blip",
    "+test=ring_reset,ring_release",
    "+test=mbist,mbist_reset,mbist_core_reset",
   "+test=shift",
   "+test=settings",
   "+test=starve"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/mcp_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeregfile_64x64",
  "mcp_channel"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/mcp_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lines_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
