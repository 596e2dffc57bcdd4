source flow/settings.tcl

# REFERENCE EXTRACTION
# OpenROAD's extraction of a routed DEF, which equals sign-off's SPEF (tools/README.rst,
# "Hand-off views"). The router's own extraction splits a long wire into short sections,
# where this one keeps each straight run of a layer whole: on release 1.7's layout the one
# 110 um clock branch on M7 read 50.2 ps of slew at SS in the router's extraction and 64.0 ps
# in this one, over the SDC's clock-path limit of 60 ps (run slew-1). The ECO stage judges
# the clock tree's slew, and the clock report its limit, on this extraction.
set def $::env(REFERENCE_DEF)
set spef $::env(REFERENCE_SPEF)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries slow
read_def $def

# The cut resistances of the kit's RC settings take effect once a library is read.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
