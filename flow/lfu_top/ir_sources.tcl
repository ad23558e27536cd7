# Supply sources for the IR drop run
#
# The chip feeds the block from horizontal M8 straps, modeled 21.6 um apart
# for each rail, VDD from 5.4 um and VSS from 16.2 um above the die's south
# edge. Each crossing of such a strap with an M7 strap of the same rail is a
# source. The list replaces the [power] table at the end of the top's
# implementation settings.

set pitch 21.6
set first {VDD 5.4 VSS 16.2}
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Find every crossing of a rail's M7 straps with its M8 straps
set sources {}
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
            set y0 [ord::dbu_to_microns [$box yMin]]
            set y1 [ord::dbu_to_microns [$box yMax]]
            for {set y [dict get $first $net]} {$y < $die_y1} {set y [expr {$y + $pitch}]} {
                if {$y >= $y0 && $y <= $y1} { lappend points [format {["M7", %.3f, %.3f]} $x $y] }
            }
        }
    }
    if {![llength $points]} { error "sources: no M7 strap of $net crosses an M8 strap" }
    dict set sources $net $points
    puts "sources: [llength $points] on $net"
}

# Rewrite the table after its marker line
set marker "# Supply sources, written by flow/lfu_top/ir_sources.tcl from the placed layout"
set file [open $::env(SOURCES_TOML)]
set text [read $file]
close $file
set at [string first $marker $text]
if {$at < 0} { error "sources: no marker line in $::env(SOURCES_TOML)" }
set text [string range $text 0 [expr {$at + [string length $marker]}]]
append text "\[power\]\n"
dict for {net points} $sources {
    append text "sources.$net = \[\n    [join $points ",\n    "],\n\]\n"
}
set file [open $::env(SOURCES_TOML) w]
puts -nonewline $file $text
close $file
