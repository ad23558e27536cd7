# Constraints in one file

# Copy an SDC to standard output with every source of a project file
# inlined, so that a copy of it reads alone from any folder. Sources outside
# the project, such as the sign-off helper, stay as they are.
proc flatten {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {[regexp {^\s*source\s+(.+)$} $line -> argument]} {
            set target [subst [string map [list {[info script]} [list $path]] $argument]]
            if {[file pathtype $target] ne "absolute"} {
                puts "# From $target"
                flatten $target
                continue
            }
        }
        puts $line
    }
}

flatten [lindex $argv 0]
