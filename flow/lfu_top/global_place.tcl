# After global placement

# Stitch the scan chains by place
source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spare cells once the scan ties are cleaned up
source [file join [file dirname [info script]] spares.tcl]
