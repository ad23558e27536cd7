# Power grid, one-class derivative

source [file join [file dirname [info script]] ../common/m7_straps.tcl]
source [file join [file dirname [info script]] straps.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 and M6 mesh in the top's own areas. Each M5 strap drops
# a via stack to every rail it crosses, and in the south strip those stacks
# took the M4 tracks that the crossing routes needed, so M5 stands at twice
# the M6 pitch. The rails carry a row's current at most 5.4 um to a strap.
set m5_pitch 10.8
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Run M7 over each partition at the offsets that its own grid was built for,
# so that its supply enters where its IR run took it. An offset places the
# strap's centre. The plan's centres past the partition's east edge fall in
# the channel and are left out.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfu_port"} continue
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set width [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] - $x}]
    lappend partitions [list [$inst getName] $x [ord::dbu_to_microns [[$inst getBBox] xMax]]]
    foreach net {VDD VSS} {
        foreach offset [m7_strap_centres $net] {
            if {$offset + $m7_strap_width / 2.0 > $width} continue
            add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -nets $net \
                -offset [expr {$x + $offset - $core_x}] -number_of_straps 1 -pitch 5.4
        }
    }
}

# Run M7 over the east column at the top's own pitch
set east [tcl::mathfunc::max {*}[lmap partition $partitions { lindex $partition 2 }]]
set memory_width ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { set memory_width [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
}
set east_strap_gap [east_strap_start $east $core_x1 $memory_width $east_strap_gap $east_strap_pitch]
# Run every pair whose VDD strap stays inside the core. The 128x64 takes
# its 3 mW with its own clock pin's power, about 5.4 mW at 850 MHz, over
# 361 um2, so the pair nearest the east edge crosses it too.
set straps [expr {int(($core_x1 - $east - $east_strap_gap - $east_strap_pair - $m7_strap_width / 2.0) / $east_strap_pitch) + 1}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing [expr {$east_strap_pair - $m7_strap_width}] \
    -pitch $east_strap_pitch -offset [expr {$east + $east_strap_gap - $core_x}] -number_of_straps $straps

# Join the layers. M6 to M7 vias take a wider cut pitch for the V6 spacing rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join each partition's M6 supply pins to the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lfu_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Tie each SRAM's M4 supply pins to wide M5 straps of its own, and those to
# dense M6 straps close above, which meet the M7 straps over it. The core's
# 5.4 um mesh left two M5 straps of a net over the event log SRAM. The grid
# takes no halo, so that the core's straps reach the rails of the rows beside
# the SRAM.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x28} -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.08 0.08}
