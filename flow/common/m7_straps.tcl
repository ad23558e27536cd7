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
set m7_partition_width 64.962

# Take a denser plan from the environment. The 1 GHz grade halves the pitch,
# and a strap that would stand past the partition's east edge is left out.
if {[info exists ::env(M7_STRAP_PITCH)]} {
    set m7_strap_pitch $::env(M7_STRAP_PITCH)
    set m7_strap_count $::env(M7_STRAP_COUNT)
}

# List the strap centres of one net
proc m7_strap_centres {net} {
    global m7_strap_pitch m7_strap_count m7_strap_offset m7_strap_width m7_partition_width
    set centres {}
    for {set i 0} {$i < $m7_strap_count} {incr i} {
        set centre [expr {$m7_strap_offset($net) + $i * $m7_strap_pitch}]
        if {$centre + $m7_strap_width / 2.0 > $m7_partition_width} break
        lappend centres [format %.3f $centre]
    }
    return $centres
}
