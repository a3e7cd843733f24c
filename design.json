{
 "top": "chalkline_mmu",
 "files": [
  "rtl/chalkline_pkg.sv",
  "rtl/axi_read_port.sv",
  "rtl/chalkline_mmu.sv",
  "rtl/clock_gate.sv",
  "rtl/ctx_shadow.sv",
  "rtl/inv_sequencer.sv",
  "rtl/jtag_tap.sv",
  "rtl/lockstep_compare.sv",
  "rtl/lockstep_delay.sv",
  "rtl/lockstep_hold.sv",
  "rtl/lockstep_recovery.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/mmu_core.sv",
  "rtl/port_queue.sv",
  "rtl/reg_file.sv",
  "rtl/reset_sync.sv",
  "rtl/secded_decode.sv",
  "rtl/secded_encode.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_cell.sv",
  "rtl/tlb_array.sv",
  "rtl/utlb.sv",
  "rtl/walker.sv",
  "rtl/wcache_array.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb_chalkline_mmu",
  "files": [
   "model/mmu_ref_pkg.sv",
   "tb/tb_err_pair_monitor.sv",
   "tb/tb_chalkline_mmu.sv"
  ],
  "inc": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=random +seed=4",
   "+test=invalidate",
   "+test=errors +seed=1",
   "+test=errors +seed=2",
   "+test=resets",
   "+test=mbist +sram_fault=u_tlb.g_way[1].g_bank[0],165,77,0,1,5600:u_wcache.g_way[1],90,63,1,5600,11000:u_tlb.g_way[3].g_bank[1],255,100,1,15000,15600",
   "+test=hazards"
  ],
  "defines": [
   "SRAM_TEST_MODE=chalkline_mmu.test_mode"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/mmu_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hit_translations_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Generic Dual-Core Architecture with Error Containment",
   "Self-Checking Binary Decoder with Two-Rail Checkers"
  ]
 }
}
