# Top strap plan

# The east column's M7 straps start this far east of the last partition, a
# VSS and a VDD strap 1.544 um apart, and repeat at this pitch. No strap may
# stand on the 256x64's west edge, where the core's and the memory's M6
# straps both drop vias to it and the cuts come too close (V6 spacing), so
# the second pair stands 1.3 um inside the memory.
set east_strap_gap 4.0
set east_strap_pitch 10.8
set east_strap_pair 1.544

# The chip feeds the block from horizontal M8 straps, modeled 21.6 um apart
# for each rail, VDD from 5.4 um and VSS from 16.2 um above the die's south
# edge
set m8_strap_pitch 21.6
set m8_strap_first(VDD) 5.4
set m8_strap_first(VSS) 16.2
