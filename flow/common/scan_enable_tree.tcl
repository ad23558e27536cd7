# Scan enable buffer tree

# Return the sinks of a net grouped by bins of a given size, as
# {pins x y} with the centroid of each group
proc scan_enable_groups {pins size} {
    set groups [dict create]
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            lassign [[$pin getInst] getLocation] x y
        }
        set key [expr {int($x / $size)}],[expr {int($y / $size)}]
        dict lappend groups $key [list $pin $x $y]
    }
    set result {}
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set n [llength $members]
        lappend result [list [lmap member $members {lindex $member 0}] \
            [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    }
    return $result
}

# Buffer each group of sinks on a net, from its centroid
proc scan_enable_level {net size cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set index 0
    foreach group [scan_enable_groups $pins [ord::microns_to_dbu $size]] {
        lassign $group members x y
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set out [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        foreach pin $members {
            $pin disconnect
            $pin connect $out
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    return $index
}

set block [ord::get_db_block]
set enable [scan_logic_net [[$block findBTerm scan_en] getNet]]

# Buffer the flops and clock gates in bins of 10 um, then the bin buffers in
# bins of 30 um, so that no buffer drives more than a few dozen pins
set leaves [scan_enable_level $enable 10 BUFx4_ASAP7_75t_L scan_en_leaf]
set trunks [scan_enable_level $enable 30 BUFx4_ASAP7_75t_L scan_en_trunk]
global_connect
puts "scan: scan enable tree of $trunks trunk and $leaves leaf buffers"
