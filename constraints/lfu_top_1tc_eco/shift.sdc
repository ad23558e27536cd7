# Link fence unit top, one-class derivative, ECO revision, scan shift mode

# Take the base's constraints. Scan shift gives every port 40% of its clock,
# the scheduler bus too, so the ECO changes nothing here.
source [file join [file dirname [info script]] .. lfu_top_1tc shift.sdc]
