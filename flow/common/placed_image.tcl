# Picture of a placed layout

# Read the layout
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Scale the longer side of the die to the width asked for
set die [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]

# Show cells and pins, and leave the grid out
set hidden {}
foreach control {"Nets/Power" "Nets/Ground"} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution [expr {$longer / $::env(IMAGE_WIDTH)}] {*}$hidden $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
