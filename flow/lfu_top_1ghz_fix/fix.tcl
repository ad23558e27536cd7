# HOLDOFF floor and block ID on the 1 GHz grade's spare gates

# Read the final routed database
read_db $::env(FIX_START_ODB)
set block [ord::get_db_block]

# Return a cell's function, its master's name without drive and library
proc cell_function {inst} {
    set name [[$inst getMaster] getName]
    regexp {^(.+?)xp?[0-9]+[a-z0-9]*_ASAP7} $name -> name
    return $name
}

# Return the net behind any buffers in front of a net
proc source_net {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [cell_function [$driver getInst]] eq "BUF"} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    return $net
}

# Return the cell that drives a net, behind any buffers
proc driver_cell {net} {
    set driver [[source_net $net] getFirstOutput]
    if {$driver eq "NULL"} {
        error "fix: [$net getName] has no cell driver"
    }
    return [$driver getInst]
}

# Return the input pins of a cell whose nets come from a given net
proc pins_from {inst net} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[source_net [$iterm getNet]] eq $net} { lappend pins $iterm }
    }
    return $pins
}

# Return the input pin of a cell whose driver has the given function
proc pin_driven_by {inst function} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[cell_function [driver_cell [$iterm getNet]]] eq $function} { lappend pins $iterm }
    }
    if {[llength $pins] != 1} {
        error "fix: [$inst getName] has [llength $pins] inputs from $function, not one"
    }
    return [lindex $pins 0]
}

# Return the input pins of a cell driven by inverters of a given net
proc pins_inverted_from {inst net} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_cell [$iterm getNet]]
        if {[cell_function $driver] eq "INV" && [source_net [[$driver findITerm A] getNet]] eq $net} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Fail unless a cell has the expected function
proc expect {inst function} {
    if {[cell_function $inst] ne $function} {
        error "fix: [$inst getName] is [[$inst getMaster] getName], not $function"
    }
    return $inst
}

# Return every load of a net, through buffers
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[cell_function $inst] eq "BUF"} {
            lappend loads {*}[net_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Return the wire shapes of a net, one layer and box each
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

# Record the start's cells and wires
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_wires [$net getName] [wire_shapes $net]
}
puts "fix: start has [dict size $start_cells] cells and [dict size $start_wires] signal nets"

# Index the registers by their RTL names, which the database keeps with
# escaped brackets
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register_net {name pin} {
    set iterm [[dict get $::registers $name] findITerm $pin]
    return [$iterm getNet]
}

# Start the incremental route, so that the edits below are routed at its end
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Move a cell pin to another net and note both nets as touched
set touched {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    lappend ::touched $old $net
    $iterm disconnect
    $iterm connect $net
    puts "fix: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

# Take the nearest free spare of a function, join each input pin to its
# net, and drive a new net. A spare is free while its output is
# unconnected.
set used_spares {}
proc take_spare {function inputs near name} {
    global block used_spares touched
    lassign $near x y
    set best {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || $inst in $used_spares} continue
        if {[cell_function $inst] ne $function} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        lassign [$inst getLocation] spare_x spare_y
        lappend best [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $inst]
    }
    if {$best eq {}} {
        error "fix: no free spare $function"
    }
    set inst [lindex [lsort -integer -index 0 $best] 0 1]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] }
    }
    if {[lsort $pins] ne [lsort [dict keys $inputs]]} {
        error "fix: [$inst getName] has inputs [join [lsort $pins] {, }], not [join [lsort [dict keys $inputs]] {, }]"
    }
    lappend used_spares $inst
    $inst setDoNotTouch 0
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            lappend touched $tie
            set held [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch $held
        }
        $iterm connect $net
        lappend touched $net
    }
    set output [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $output
    lappend touched $output
    $inst setDoNotTouch 1
    puts [format "fix: %s (%s) at %.2f %.2f um drives %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] $name]
    return $output
}

# Return the middle of a set of cells
proc middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Find the floor's zero test: the AND gate that takes request_data[10] and
# request_data[11] from their flops' inverted outputs
set data10 [register_net u_apb_regs.request_data\[10\] QN]
set data11 [register_net u_apb_regs.request_data\[11\] QN]
set zero_gate {}
foreach iterm [net_loads $data10] {
    set inst [$iterm getInst]
    if {[string match AND* [cell_function $inst]] && [pins_from $inst $data11] ne {}} {
        lappend zero_gate $iterm
    }
}
if {[llength $zero_gate] != 1} {
    error "fix: [llength $zero_gate] AND gates take request_data\[10\] and \[11\]"
}
set zero_pin [lindex $zero_gate 0]
set zero_gate [$zero_pin getInst]

# Follow the zero test through its AND gates to the NOR2 that loads the
# data, high on a write whose bits 19:10 are not all clear
set zero_net [[$zero_gate findITerm Y] getNet]
while {1} {
    set loads [net_loads $zero_net]
    if {[llength $loads] != 1} {
        error "fix: the zero test has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match AND* [cell_function $inst]]} break
    set zero_net [[$inst findITerm Y] getNet]
}
set zero_end [driver_cell $zero_net]
set load_gate [expect $inst NOR2]
set load_net [[$load_gate findITerm Y] getNet]

# Fail unless the AND gates test exactly request_data[19:10]
proc and_inputs {net} {
    set inst [driver_cell $net]
    if {![string match AND* [cell_function $inst]]} { return [list [source_net $net]] }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend nets {*}[and_inputs [$iterm getNet]] }
    }
    return $nets
}
set data_bits {}
for {set bit 10} {$bit < 20} {incr bit} {
    lappend data_bits [register_net u_apb_regs.request_data\[$bit\] QN]
}
if {[lsort -unique [and_inputs $zero_net]] ne [lsort -unique $data_bits]} {
    error "fix: the zero test does not take request_data\[19:10\] alone"
}

# Find the NOR2's other input, high on a reset or when no write is made,
# and its complement
set no_load_net {}
foreach iterm [$load_gate getITerms] {
    if {[$iterm isInputSignal] && [source_net [$iterm getNet]] ne $zero_net} { lappend no_load_net [$iterm getNet] }
}
set write_net {}
foreach iterm [net_loads [lindex $no_load_net 0]] {
    set inst [$iterm getInst]
    if {[cell_function $inst] eq "INV"} { lappend write_net [[$inst findITerm Y] getNet] }
}
if {[llength $no_load_net] != 1 || [llength $write_net] != 1} {
    error "fix: the load's NOR2 has [llength $no_load_net] other inputs with [llength $write_net] inverters"
}
set no_load_net [lindex $no_load_net 0]
set write_net [lindex $write_net 0]

# Find the next-state gate of HOLDOFF bit 10, the complement of an AO221
# whose A term loads the data and whose C input clears the bit
set gate [expect [driver_cell [register_net u_core_regs.holdoff_cycles\[10\] D]] INV]
set bit10_gate [expect [driver_cell [[$gate findITerm A] getNet]] AO221]
set bit10_data [pins_from $bit10_gate $data10]
set bit10_load [pins_from $bit10_gate $load_net]
set bit10_hold [pins_from $bit10_gate [register_net u_core_regs.holdoff_cycles\[10\] QN]]
set bit10_clear [$bit10_gate findITerm C]
if {[llength $bit10_data] != 1 || [llength $bit10_load] != 1 || [llength $bit10_hold] != 1
    || [lsort [list [[$bit10_data getMTerm] getName] [[$bit10_load getMTerm] getName]]] ne {A1 A2}
    || [[$bit10_hold getMTerm] getName] ni {B1 B2}} {
    error "fix: HOLDOFF bit 10 is not built as expected"
}

# Find the next-state gate of HOLDOFF bit 11, an AO32 whose A term is the
# write and the data twice
set bit11_gate [expect [driver_cell [register_net u_core_regs.holdoff_cycles\[11\] D]] AO32]
set bit11_write [pins_from $bit11_gate $write_net]
set bit11_data [pins_inverted_from $bit11_gate $data11]
if {[llength $bit11_write] != 1 || [llength $bit11_data] != 2
    || [lsort [lmap iterm [concat $bit11_write $bit11_data] {[$iterm getMTerm] getName}]] ne {A1 A2 A3}} {
    error "fix: HOLDOFF bit 11 is not built as expected"
}

# Find the block ID's select, low when the ID is read: the OR4 of the read
# decode that takes request_address[0] and [1]
set id_select {}
array set address_true {0 {} 1 {}}
foreach name {0 1} {
    set net [register_net u_apb_regs.request_address\[$name\] QN]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[cell_function $inst] eq "INV"} { lappend address_true($name) [[$inst findITerm Y] getNet] }
    }
}
foreach iterm [net_loads [lindex $address_true(0) 0]] {
    set inst [$iterm getInst]
    if {[cell_function $inst] eq "OR4" && [pins_from $inst [lindex $address_true(1) 0]] ne {}} {
        lappend id_select [[$inst findITerm Y] getNet]
    }
}
if {[llength $address_true(0)] != 1 || [llength $address_true(1)] != 1 || [llength [lsort -unique $id_select]] != 1} {
    error "fix: the block ID's select is not found"
}
set id_select [lindex $id_select 0]

# Find response bit 0's inverted read value, an OR4 whose input from an
# inverter is the phase's complement
set gate [expect [driver_cell [register_net u_core_regs.response_data\[0\] D]] AO32]
set gate [expect [driver_cell [[$gate findITerm A1] getNet]] AO221]
set gate [expect [driver_cell [[$gate findITerm C] getNet]] INV]
set bit0_gate [expect [driver_cell [[$gate findITerm A] getNet]] OR4]
set bit0_phase [pin_driven_by $bit0_gate INV]
set phase_net [[[driver_cell [$bit0_phase getNet]] findITerm A] getNet]

# Find response bit 1's AND of inverted read terms
set gate [expect [driver_cell [register_net u_core_regs.response_data\[1\] D]] AO32]
set gate [expect [driver_cell [[$gate findITerm A1] getNet]] AO332]
set bit1_gate {}
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set inverter [driver_cell [$iterm getNet]]
    if {[cell_function $inverter] ne "INV"} continue
    set inst [driver_cell [[$inverter findITerm A] getNet]]
    if {[cell_function $inst] eq "AND3"} { lappend bit1_gate $inst }
}
if {[llength $bit1_gate] != 1} {
    error "fix: response bit 1 has [llength $bit1_gate] inverted AND3 terms"
}
set bit1_gate [lindex $bit1_gate 0]
set bit1_term [$bit1_gate findITerm C]

# Floor: the zero test's request_data[10] input joins its request_data[11]
# input, so that it tests bits 19 to 11
move_pin $zero_pin [[lindex [pins_from $zero_gate $data11] 0] getNet]

# Bit 10: cleared on a write with bits 19 to 11 clear, as on a reset
set net [take_spare AO21 [list A1 $zero_net A2 $write_net B [$bit10_clear getNet]] \
    [middle [list $bit10_gate $zero_end]] fix_holdoff_10]
move_pin $bit10_clear $net

# Bit 11: set on a write with bits 19 to 11 clear, loaded with data
# otherwise
set net [take_spare OR2 [list A [[lindex $bit11_data 0] getNet] B $zero_net] \
    [middle [list $bit11_gate $zero_end]] fix_holdoff_11]
foreach iterm $bit11_data { move_pin $iterm $net }

# Response bit 0: low when the ID is read
set net [take_spare NAND2 [list A $phase_net B $id_select] [middle [list $bit0_gate]] fix_response_0]
move_pin $bit0_phase $net

# Response bit 1: high when the ID is read
set net [take_spare AND2 [list A [$bit1_term getNet] B $id_select] [middle [list $bit1_gate]] fix_response_1]
move_pin $bit1_term $net

# Report the spares used by type
set types [dict create]
foreach inst $used_spares { dict lappend types [[$inst getMaster] getName] [$inst getName] }
dict for {type names} $types {
    puts "fix: spare $type used [llength $names]: [join $names {, }]"
}
puts "fix: tie cells used: none"

# Destroy the wires of the touched nets and route them
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fix: [llength $touched] nets rerouted: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(FIX_DRC_REPORT) -droute_end_iter 64 -verbose 1 \
    -or_seed 1 -bottom_routing_layer M2 -top_routing_layer M7

# Fail on any cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        puts "fix: cell $name added"
        incr changed
    } elseif {[dict get $start_cells $name] ne $now} {
        puts "fix: cell $name changed from [dict get $start_cells $name] to $now"
        incr changed
    }
}
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts "fix: cell $name removed"
        incr changed
    }
}
if {$changed} {
    error "fix: $changed cells differ from the start"
}

# Compare each net's wires with the start, by layer
set touched_names [lmap net $touched {$net getName}]
set other_nets 0
set layer_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    set after [wire_shapes $net]
    if {$before eq $after} continue
    set layers {}
    foreach shape $before { if {$shape ni $after} { lappend layers [lindex $shape 0] } }
    foreach shape $after { if {$shape ni $before} { lappend layers [lindex $shape 0] } }
    set layers [lsort -unique $layers]
    foreach layer $layers { dict incr layer_nets $layer }
    if {$name in $touched_names} {
        puts "fix: touched net $name changed on [join $layers {, }]"
    } else {
        puts "fix: other net $name changed on [join $layers {, }]"
        incr other_nets
    }
}
puts "fix: $other_nets nets that the fix did not touch were rerouted"
dict for {layer count} $layer_nets {
    puts "fix: layer $layer changed on $count nets"
}

write_db $::env(FIX_OUT_ODB)
