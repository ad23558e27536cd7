# Top outline

# Set the top's sizes from the partition's width and height, in um
proc top_outline {port_width port_height} {
    set grid 0.192
    set rows 2.16
    set site_height 0.27
    set edge 2.16
    set north 8.64
    set south_min 24.0

    # The east column holds the 256x64 (16.72 um), its halo and the core
    # margin, and about 9 um of the counter logic that drives its pins
    set east_min 30.0

    # A channel holds no cells and no wires, because every partition pin is
    # on a north or south edge, so it is the least gap that the step allows
    set channel_min 1.8

    # Step partitions on the grid that keeps their M5 pins and M7 straps on
    # the top's tracks, and their rows on its rows
    set port_x [expr {ceil($edge / $grid - 1e-6) * $grid}]
    set step [expr {ceil(($port_width + $channel_min) / $grid - 1e-6) * $grid}]
    set channel [expr {$step - $port_width}]
    set row_width [expr {$port_x + 3 * $step + $port_width}]

    # Take the taller of the two outlines, twice as wide as tall
    set height [expr {max($port_height + $north + $south_min, ($row_width + $east_min) / 2.0)}]
    set height [expr {ceil($height / $rows - 1e-6) * $rows}]
    set width [expr {2 * $height}]
    set port_y [expr {floor(($height - $north - $port_height) / $site_height + 1e-6) * $site_height}]
    set north [expr {$height - $port_y - $port_height}]

    return [dict create width $width height $height edge $edge step $step channel $channel \
        port_x $port_x port_y $port_y north $north south $port_y east [expr {$width - $row_width}]]
}

# Read the partition's size from its LEF
proc lef_size {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {MACRO\s+lfu_port\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no lfu_port size in $path"
    }
    return [list $width $height]
}

# Print the die or core area for the flow, or every size
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv what lef
    set sizes [top_outline {*}[lef_size $lef]]
    dict with sizes {
        switch $what {
            die { puts [format "0 0 %.3f %.3f" $width $height] }
            core { puts [format "%.3f %.3f %.3f %.3f" $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]] }
            default { dict for {key value} $sizes { puts [format "%-8s %8.3f" $key $value] } }
        }
    }
}
