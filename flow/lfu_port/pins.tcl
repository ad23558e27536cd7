# Partition pins

# List a bus from bit 0 up
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread pins evenly over a span of an edge, on M5 tracks
proc place_edge {pins edge left right} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set track 0.048
    set offset 0.012
    set length 0.192
    set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] - $length / 2 : $length / 2}]
    set step [expr {($right - $left) / [llength $pins]}]
    set x [expr {$left + $step / 2}]
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pins: no port $pin"
        }
        set on_track [expr {$offset + round(($x - $offset) / $track) * $track}]
        place_pin -pin_name $pin -layer M5 -location [list $on_track $y] -pin_size [list 0.024 $length]
        set x [expr {$x + $step}]
    }
    puts "pins: [llength $pins] on the $edge edge from $left to $right um"
}

# Keep pins clear of the register file columns
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_width 8.36
set clearance 1.08
set west [expr {[ord::dbu_to_microns [$core xMin]] + $macro_width + $clearance}]
set east [expr {[ord::dbu_to_microns [$core xMax]] - $macro_width - $clearance}]
set east_edge [expr {[ord::dbu_to_microns [$core xMax]] - $clearance}]

# Scheduler bus on the north edge, request in the middle
set north [concat \
    [lrange [bus_bits sch_rsp_data 34] 0 16] \
    sch_rsp_valid sch_req_valid [bus_bits sch_req_voq 6] \
    [lrange [bus_bits sch_rsp_data 34] 17 33]]
place_edge $north north $west $east

# Everything else on the south edge, west to east as the top's logic lies
set south [concat \
    ing_valid [bus_bits ing_data 64] ing_ready \
    [bus_bits fence_live 32] [bus_bits fence_freeze 32] \
    clk rst_n scan_en [bus_bits scan_in 4] [bus_bits scan_out 4] \
    [bus_bits fence_walked 32] \
    crd_deq_valid crd_deq_tc [bus_bits crd_deq_units 7] \
    crd_pg_valid crd_pg_tc [bus_bits crd_pg_units 7] \
    pcnt_valid [bus_bits pcnt_voq 6]]
place_edge $south south $west $east_edge

# Check that every port has a place
set placed [llength [concat $north $south]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pins: $placed placed, but the partition has $ports ports"
}
