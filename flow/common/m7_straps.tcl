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

# List the strap centres of one net
proc m7_strap_centres {net} {
    global m7_strap_pitch m7_strap_count m7_strap_offset
    set centres {}
    for {set i 0} {$i < $m7_strap_count} {incr i} {
        lappend centres [format %.3f [expr {$m7_strap_offset($net) + $i * $m7_strap_pitch}]]
    }
    return $centres
}
