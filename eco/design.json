{
 "top": "chalkline_mmu",
 "files": [
  "build/eco/src/rtl/chalkline_pkg.sv",
  "build/eco/src/rtl/axi_read_port.sv",
  "build/eco/src/rtl/chalkline_mmu.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/ctx_shadow.sv",
  "build/eco/src/rtl/inv_sequencer.sv",
  "build/eco/src/rtl/jtag_tap.sv",
  "build/eco/src/rtl/lockstep_compare.sv",
  "build/eco/src/rtl/lockstep_delay.sv",
  "build/eco/src/rtl/lockstep_hold.sv",
  "build/eco/src/rtl/lockstep_recovery.sv",
  "build/eco/src/rtl/mbist_ctrl.sv",
  "build/eco/src/rtl/mmu_core.sv",
  "build/eco/src/rtl/port_queue.sv",
  "build/eco/src/rtl/reg_file.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/secded_decode.sv",
  "build/eco/src/rtl/secded_encode.sv",
  "build/eco/src/rtl/sram_256x128.sv",
  "build/eco/src/rtl/sram_256x64.sv",
  "build/eco/src/rtl/sync_cell.sv",
  "build/eco/src/rtl/tlb_array.sv",
  "build/eco/src/rtl/utlb.sv",
  "build/eco/src/rtl/walker.sv",
  "build/eco/src/rtl/wcache_array.sv"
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
   "build/eco/src/model/mmu_ref_pkg.sv",
   "build/eco/src/tb/tb_err_pair_monitor.sv",
   "build/eco/src/tb/tb_chalkline_mmu.sv"
  ],
  "inc": [],
  "defines": [
   "SRAM_TEST_MODE=tb_chalkline_mmu.test_mode"
  ],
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
   "+test=mbist +sram_fault=u_tlb.g_way[1].g_bank[0],165,77,0,1,5600:u_wcache.g_way[1],90,63,1,5600,11000",
   "+test=hazards"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/mmu_ref_pkg.sv",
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