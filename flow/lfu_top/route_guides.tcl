# Route guides of a saved global route

# Write each net's guides in the router's guide format
read_db $::env(GUIDE_DB)
set out [open $::env(GUIDE_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} { continue }
    incr count
    puts $out [$net getName]
    puts $out "("
    foreach guide $guides {
        set box [$guide getBox]
        puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $out ")"
}
close $out
if {$count == 0} {
    error "route guides: no net of $::env(GUIDE_DB) has a guide"
}
puts "route guides: $count nets in $::env(GUIDE_OUT)"
