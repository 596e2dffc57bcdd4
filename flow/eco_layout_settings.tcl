# SPARE FLOPS
# A spare flop whose nearest register's net reads over this takes the next nearest net that
# stays under it, since release 1.6's netlist put one 79 um from every register and took a
# gated clock net to 65.3 ps at SS (run layout-3).
set spare_clock_slew 50             ;# ps

# PORT CONES
# The logic of pkt_ready, three cells deep, is held beside its pin through global placement
# (flow/global_place.tcl).
set held_port_cones {pkt_ready 3}

# CLOCK SLEW AT THE ECO STAGE
# A clock pin over eco_clock_slew more than 40 um from its net's driver gets a tree buffer
# of its own (flow/eco.tcl).
set eco_clock_split_reach 40
