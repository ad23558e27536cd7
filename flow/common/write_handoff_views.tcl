# Hand-off views of a routed level

# Check that the constraints derate the level. The model's setup and hold
# checks take the derates of the session that writes them, and the chip
# can't apply them afterwards, since its own derates scale delays only.
set file [open $::env(VIEW_SDC)]
set derates [regexp -all -line -inline {^\s*set_timing_derate\s.*$} [read $file]]
close $file
if {![llength $derates]} {
    error "views: $::env(VIEW_SDC) has no set_timing_derate, so the model's checks would leave out the level's derates"
}
foreach line $derates {
    puts "views: derate [string trim $line]"
}

# Write the views as the partition's are written, with the derates read
source [file join [file dirname [info script]] write_views.tcl]

# Say in the model what its arcs hold
set file [open $::env(VIEW_LIB)]
set text [read $file]
close $file
set note "Setup and hold checks hold the block's derates. Delay and clock tree arcs hold none: derate them as any macro's."
if {[regsub {comment : "";} $text "comment : \"$note\";" text] != 1} {
    error "views: no empty comment in $::env(VIEW_LIB)"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file $text
close $file
puts "views: noted the derates in $::env(VIEW_LIB)"
