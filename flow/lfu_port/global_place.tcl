# After global placement

# Stitch the chains by location and buffer scan enable
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
source [file join [file dirname [info script]] ../common/scan_enable_tree.tcl]

# Save the placement
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
