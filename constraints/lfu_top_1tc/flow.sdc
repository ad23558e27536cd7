# Link fence unit top, layout constraints

source [file join $::env(LFU_TOP_CONSTRAINTS) func.sdc]

# Scan enable is held at 0 in the functional mode and at 1 in shift, so no
# timed path starts at it at sign-off. The layout leaves it free to repair
# the shift paths' hold in the same run, and cuts the paths from the port so
# that repair does not chase them.
set_false_path -from [get_ports scan_en]
