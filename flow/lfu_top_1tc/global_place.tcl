# After global placement, one-class derivative

source [file join [file dirname [info script]] ../lfu_top/scan_stitch.tcl]

# Move the core reset synchronizer to the middle of the partitions' reset
# pins, and give those pins a buffer of their own at it. Its other loads
# are mostly the sequencer's and counters' registers in the east column,
# where the placer put it, and the partitions' pins then hung at the leaves
# of that reset tree: the first layouts brought the reset to u_port0 340 to
# 366 ps after the registers' mean, 120 ps later than to u_port3, and moving
# the synchronizer alone made it 460 ps at global route. The partition's
# reset budget takes this share, and the reset reaches ing_ready through one
# gate, so that path kept too little of the period in the partition.
set block [ord::get_db_block]
set xs {}
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfu_port"} continue
    set box [[$inst findITerm rst_n] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend south [[$inst getBBox] yMin]
}
if {[llength $xs] != 4} {
    error "reset: [llength $xs] partition reset pins found, 4 expected"
}
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set y [expr {[tcl::mathfunc::min {*}$south] - [ord::microns_to_dbu 2.0]}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match {u_core_reset.stage*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved != 2} {
    error "reset: $moved synchronizer registers found, 2 expected"
}

# Take the gates that the synchronizer's output drives along. Left where
# the placer put them, its output inverter stood 52 um east of it, and the
# reset went there and back before the partitions' buffer.
set stage2 ""
foreach inst [$block getInsts] {
    if {[string match {u_core_reset.stage2*} [$inst getName]] && [[$inst getMaster] isSequential]} { set stage2 $inst }
}
foreach iterm [$stage2 getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts "reset: [$gate getName] moved with the synchronizer"
    }
}
puts "reset: synchronizer moved to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"

# Drive the four reset pins from one buffer beside the synchronizer
set pins [lmap index {0 1 2 3} {get_pins u_port$index/rst_n}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -buffer_name reset_partitions -net_name reset_partitions
set buffer ""
foreach iterm [[[[$block findInst u_port0] findITerm rst_n] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx4f_ASAP7_75t_R"} {
    error "reset: the partitions' reset pins have no buffer of their own after insert_buffer"
}
$buffer setLocation $x [expr {$y - [ord::microns_to_dbu 1.0]}]
$buffer setPlacementStatus PLACED

# Keep the buffer and its net from the repairs. With slack to spare they
# rebuilt it into the top's reset tree, which took u_port0's reset back to
# 326 ps after the mean.
set_dont_touch [list [get_cells [$buffer getName]] [get_nets [[[$buffer findITerm Y] getNet] getName]]]
puts "reset: the partitions' reset pins on their own buffer"
