# M7 straps over a port partition

# Strap centres in um from the partition's origin, on M7 tracks. A VDD and a
# VSS strap stand over each register file column and four pairs between
# them. The partition's own drop takes its sources where they cross its M6
# supply pins.
set m7_strap_width 0.544
set m7_strap_pitch 10.88
set m7_strap_count 6
set m7_strap_offset(VDD) 2.704
set m7_strap_offset(VSS) 6.736

# Straps of the 1 GHz grade between these, which run the die's height as
# these do. VDD stands at half the pitch. VSS stands off the half
# pitch where it would meet a pin of the 850 MHz base on M7 at the die's
# edge, so that both grades keep the same pins. A set of these on M7 tracks
# is taken when M7_STRAP_PLAN is dense.
set m7_extra(VDD) {}
set m7_extra(VSS) {}
if {[info exists ::env(M7_STRAP_PLAN)] && $::env(M7_STRAP_PLAN) eq "dense"} {
    set m7_extra(VDD) {8.144 19.024 29.904 40.784 51.664 62.544}
    set m7_extra(VSS) {11.536 22.224 32.848 45.392 55.056}
}

# List the strap centres of one net
proc m7_strap_centres {net} {
    global m7_strap_pitch m7_strap_count m7_strap_offset m7_extra
    set centres $m7_extra($net)
    for {set i 0} {$i < $m7_strap_count} {incr i} {
        lappend centres [format %.3f [expr {$m7_strap_offset($net) + $i * $m7_strap_pitch}]]
    }
    return [lsort -real $centres]
}
