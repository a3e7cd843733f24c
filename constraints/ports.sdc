# Port budgets by interface

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so the sign-off procedure
# gives a reference pin once the tree is built and the bare clock before that.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

# In the scan modes every port has 4 ns of the tester's cycle, resets included,
# because test_mode bypasses the reset synchronizers and makes them plain data.
if {$test_clocks} {
    port_budget clk 4000 \
        {rst_n ireq_valid ireq_va* ireq_asid* ireq_vmid* iresp_ready
         dreq_valid dreq_va* dreq_asid* dreq_vmid* dresp_ready
         axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast
         scan_in* scan_en test_mode} \
        {ireq_ready iresp_valid iresp_pa* iresp_attr* iresp_fault*
         dreq_ready dresp_valid dresp_pa* dresp_attr* dresp_fault*
         axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready
         err_pair* scan_out*}
    port_budget cfg_clk 4000 {cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata*}
    port_budget tck 4000 {trst_n tms tdi} {tdo}
    return
}

# Instruction and data translation ports
port_budget clk 560 \
    {ireq_valid ireq_va* ireq_asid* ireq_vmid* iresp_ready
     dreq_valid dreq_va* dreq_asid* dreq_vmid* dresp_ready} \
    {ireq_ready iresp_valid iresp_pa* iresp_attr* iresp_fault*
     dreq_ready dresp_valid dresp_pa* dresp_attr* dresp_fault*}

# AXI4 read port
port_budget clk 625 \
    {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast} \
    {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}

# Error pair
port_budget clk 560 {} {err_pair*}

# Scan ports carry no function data here, but a chain's last flop drives
# scan_out in every mode. They are held to the translation ports' budget.
port_budget clk 560 {scan_in*} {scan_out*}

# Register port
port_budget cfg_clk 4000 {cfg_req cfg_write cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata*}

# TAP, with tdo launched on the falling edge of tck
port_budget tck 16000 {tms tdi} {tdo}

# Resets
# They have no budget of their own. The bounds on asynchronous inputs in
# crossings.sdc time them and ignore clock latency, so rst_n and trst_n arrive
# at the source clock edge rather than at the registers' mean arrival, which
# would charge the whole insertion delay to the reset path.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
port_budget cfg_clk 0 {cfg_rst_n} {}
