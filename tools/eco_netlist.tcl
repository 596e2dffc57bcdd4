# Netlist step of the functional ECO, sourced by flow/eco_change.tcl in the router.
# update_netlist brings the loaded design to the target netlist: registers, memories and
# ports take its signals, cells that still serve stay, and the changed logic is mended with
# as few gates as the router finds. It also removes the wires of the nets that it changes.
set changed_nets [update_netlist $target]
puts "Netlist update: $changed_nets nets with other pins"
