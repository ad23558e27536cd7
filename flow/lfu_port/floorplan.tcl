# After the floorplan

# Swap flops for scan flops
source [file join [file dirname [info script]] ../common/scan_swap.tcl]
