# Port paths that compare the Liberty abstract with flat timing, by clock

set compared_inputs {
  ireq_valid clk
  ireq_va[47] clk
  dreq_vmid[7] clk
  iresp_ready clk
  dresp_ready clk
  axi_arready clk
  axi_rvalid clk
  axi_rdata[0] clk
  axi_rid[1] clk
  tms tck
  tdi tck
}

set compared_outputs {
  ireq_ready clk
  iresp_valid clk
  iresp_pa[39] clk
  dreq_ready clk
  dresp_fault[0] clk
  axi_arvalid clk
  axi_araddr[39] clk
  axi_arid[0] clk
  err_pair[0] clk
  cfg_rdata[0] cfg_clk
  tdo tck
}
