# SPARE FLOPS
# A spare flop whose nearest register's net reads over this takes the next nearest net that
# stays under it, since release 1.6's netlist put one 79 um from every register and took a
# gated clock net to 65.3 ps at SS (run layout-3).
set spare_clock_slew 50             ;# ps
