# Netlist update of the ECO stage, with laypnr's own command: registers,
# macros and ports take the signals of the new netlist, changed cones come in
# as new gates placed near their loads, and gates that no longer serve go.
proc eco_update_netlist {netlist} {
  set changed [update_netlist $netlist]
  utl::report "Netlist update: $changed nets changed"
}
