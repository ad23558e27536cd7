Port partition routing: register file pin access
================================================

The first global route of the partition stopped before it began, on the
free FIFO's register file in the south-west corner. Pin access found no
access point on 182 of its pins, all on M4:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_free.u_macro/rdata_out[0]

The register file's pins are on M4, whose tracks lie 0.012 um above every
multiple of 0.048 um. A pin is 0.012 um above the macro's origin plus a
multiple of 0.048 um, so its pins meet the tracks only where the origin is
on a multiple of 0.048 um. The macros of the north corners and the east
column were on such multiples (93.84, 60.24 and 26.64 um), and the
south-west one, flush with the core at 0.54 um, was not. It was lifted to 0.576 um.

The detailed route then left 718 violations after 11 rounds, all but nine
on M4 at x = 8.80 to 8.93 um, which is the pin edge of the two mirrored
register files of the west column. By type they were 396 metal spacing, 160
end-of-line spacing, 81 end-of-line keep-out, 79 corner spacing and 2 cut
spacing. A typical one from the router's report:

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_03458_ net:VDD
           bbox = (8.8520, 0.9360) - (8.8690, 0.9600) on Layer M4

The register file's M4 supply straps end 0.024 um from its pins. In the
east column no M5 track crosses a pin, and the router reaches each pin along
M4 from outside. Mirrored at the west edge, the pins (8.876 to 8.900 um) had
an M5 track over them at 8.892 um, and the router dropped vias onto them,
whose M4 enclosures crowd the supply strap ends. The west column was moved
26 nm east, so that its pins meet the M5 tracks as the east column's do.
The macros stay within 0.1 um of the core's edge.

.. list-table::
   :header-rows: 1

   * - Placement of the register files
     - Global route
     - Detailed route
   * - as placed (west column at 0.54 um, south-west at y = 0.54 um)
     - stops, 182 pins without access
     - not run
   * - south-west lifted to y = 0.576 um
     - no overflow, setup +21 ps
     - 718 violations after 11 rounds
   * - west column also moved to x = 0.566 um
     - no overflow, setup +18 ps
     - 0 violations after 7 rounds

Both rules live in the floorplan's macro script (``flow/lfu_port/macros.tcl``)
and are derived from the track grid, so a change of the core's size keeps
them.

The route stages hold themselves to this. The global route stage
(``make port-grt``) stops on any overflow or a setup slack under -10 ps,
and was seen to stop when given a floor of 30 ps on this route, whose setup
slack was 21 ps, and when given empty reports. The detailed route
stage stops on any violation in the router's report, which it did on the
718 above.
