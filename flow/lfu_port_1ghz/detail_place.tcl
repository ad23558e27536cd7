# After detailed placement, 1 GHz grade

# Add the spare cells in free sites, then save the placement with them
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] ../lfu_port/detail_place.tcl]
