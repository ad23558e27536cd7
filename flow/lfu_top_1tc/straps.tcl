# Top strap plan, one-class derivative

source [file join [file dirname [info script]] ../lfu_top/straps.tcl]

# Set the east column's first M7 pair so that its third pair stands 1.3 um
# inside the 128x64, as the base's second pair stands inside its 256x64. A
# strap near the memory's west edge meets the memory's own M6 straps, and
# their V6 cuts come too close: the first route, with the base's 4.0 um,
# left 70 cut spacing faults at a VDD strap 1.2 um west of the memory.
proc east_strap_start {east core_x1 memory_width least pitch} {
    set inside [expr {$core_x1 - $memory_width + 1.3}]
    set gap [expr {$inside - 2 * $pitch - $east}]
    if {$gap < $least} {
        error "straps: the east column's first pair would stand [format %.3f $gap] um east of the partitions, under $least um"
    }
    return [expr {round($gap * 1000) / 1000.0}]
}
