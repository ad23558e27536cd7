# Before the clock tree

# Take the register files' clock pins off the clock net. The tree builder
# would give them a macro tree of their own, clocked well ahead of the
# registers, and hold repair would then pad every register file input.
# They join the register tree after it is built (cts.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "cts: [$inst getName] has no connected $pin"
        }
        $iterm disconnect
        incr detached
    }
}
puts "cts: $detached register file clock pins taken off the tree"

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
