Repair buffers and placement density of the top
================================================

The analysis of release 1.0's top (``lfu_top_route_added_cells``) found
5,491 load, slew and repair buffers against a floor of 375 that the routes
need, most of them placed by two steps without a limit asking for them, and
a global route that left 30 gcell edges over the adjusted capacity. The
floor was first counted as 141 and derived again after the review of this
change (case W2), with each route's own driver. Release 1.1 changes the top's placement and repair settings only. The partitions,
the outline, the pins, the RTL and the constraints are those of 1.0, and the
top reads the partitions' 1.0 views.

Cause and fix
-------------

The design repair after global route buffered 3,800 nets that met every
limit, placed by the router's crosstalk repair, which guards nets against
crosstalk. Turned off (``tools/top_router.tcl``), the same repair on the same route inserted
10 buffers. Timing-driven global placement kept 1,488 buffers from its
repairs at overflows of 0.3 and 0.18; with ``GPL_KEEP_OVERFLOW = 0`` it keeps
none, and the design repair after placement buffers the violations of the
placed netlist (440 slew and 44 capacitance violations on 1.1, with 816
buffers on 612 nets, some of them on nets that the repair judged too close
to their limits for what routing may add).

With both steps fixed, the overflow of the last global route was compared
over placement densities and placement regions. The trials ran the top's
flow to global route on the same netlist, each in a build folder of its own
(``make top-grt TOP_BUILD=...`` with ``PLACE_DENSITY`` given on the command
line), and the regions came from a trial script, not kept, that put a
unit's registers and the combinational cells around them into an OpenROAD
region for global placement and released it after. The edges are the
router's own count on its last route.

.. list-table::
   :header-rows: 1

   * - Layout
     - Density
     - Wire (mm)
     - Edges over
     - Load, slew and repair buffers
     - Worst setup at global route (ps)
   * - No region
     - 0.55
     - 309
     - 63
     - 802
     - +33
   * - No region (1.1)
     - 0.45
     - 331
     - 46
     - 1,039
     - +98
   * - Banks of ``u_port0`` and ``u_port1`` above the ``fakeram_256x64``
     - 0.55
     - 302
     - 63
     - 837
     - +39
   * - The same
     - 0.45
     - 397
     - 27
     - 2,159
     - +98
   * - The same, cells given by nets of any fanout
     - 0.55, 0.50, 0.45, 0.40
     - 318, 329, 351, 362
     - 37, 32, 14, 13
     - 1,389, 1,460, 1,730, 1,881
     - +93, +56, +57, +52
   * - Counters in the east column and the strip under ``u_port3``, log and
       registers beside them, sequencer in the middle of the strip
     - 0.45
     - 374
     - 43
     - 1,678
     - +47

The router's regions keep every other cell out of their boxes, so each
region also pushed the units without one onto longer routes. The regions
that cleared the most edges were those whose cells were chosen with the
votes of nets of any fanout, so that resets and selects drew logic of other
units into them, and they cost 700 to 850 buffers more than the layout
without regions. The top is placed without regions at 0.45, which gave the
fewest edges of the layouts whose buffers stayed near the least.

At the busiest points of the strip the routes that cross it fill M4 to the
router's adjusted capacity: 351 routes against 456 M4 tracks, about 342
after the router's quarter, and 205 against 317 M6 tracks clear of the
straps, about 238 after it (``scripts/strip_tracks.py`` on the guides of
1.1's global route). Every horizontal overflowing edge of 1.1 has an M5
strap in its gcell or the next gcell east, where the via stacks down to the
M2 rails take M3 and M4 tracks every 5.4 um.

.. image:: ../doc/images/lfu_top_placed.png
   :alt: Placed top of release 1.1

The placed top of release 1.1 (``make top-image``).

Before and after
----------------

Release 1.0 is commit ``6565ccb``; release 1.1's figures come from the
layouts built by ``make`` on the commit named in the README, the added cells
from ``make top-classes``, and the sign-off figures from
``signoff run signoff/lfu_top.toml --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Load and slew buffers
     - 4,039
     - 796
   * - Timing repair buffers
     - 1,452
     - 243
   * - Load, slew and repair buffers against the bar of 450 (floor 375)
     - 5,491
     - 1,039 (missed)
   * - On sequencer and credit merge routes (and their high-fanout selects)
     - 1,424 (262)
     - 334 (87)
   * - On ingress and credit routes
     - 815
     - 168
   * - On flush capture routes (and selects)
     - 646 (541)
     - 136 (160)
   * - On counter reads and writes (and decodes and increments)
     - 573 (334)
     - 19 (116)
   * - On scan enable and scan shift routes
     - 447 and 301
     - 4 and 2
   * - On registers, log, APB, events and others
     - 148
     - 13
   * - Hold buffers
     - 430
     - 373
   * - Clock tree cells
     - 355
     - 277
   * - Port buffers, scan enable tree
     - 644, 119
     - 641, 130
   * - Top's own cells placed (sign-off)
     - 27,187
     - 22,615
   * - Cell area (sign-off)
     - 3,843 um2
     - 3,491 um2
   * - Power (sign-off, typical)
     - 184.8 mW
     - 184.3 mW
   * - Wire length (sign-off)
     - 259,201 um
     - 268,228 um
   * - Gcell edges over the adjusted capacity on the last global route
     - 30
     - 46 (missed)
   * - Overflow of the first global route
     - 44,262 tracks
     - 38,897 tracks
   * - Setup, slow corner (sign-off; flat)
     - +112.1 ps; +86.2 ps
     - +122.6 ps; +86.2 ps
   * - Setup, fast corner (sign-off; flat)
     - +345.2 ps; not kept
     - +370.1 ps; +360.6 ps
   * - Hold, slow corner (sign-off; flat)
     - +37.1 ps; not kept
     - +13.4 ps; +16.8 ps
   * - Hold, fast corner (sign-off; flat)
     - +10.6 ps; +7.4 ps
     - +8.4 ps; +10.8 ps
   * - Static drop, VDD and VSS
     - 1.26%, 1.34%
     - 1.26%, 1.34%
   * - Partitions' register means against the top's, worst (flat, SS and FF)
     - 12.0 ps, 9.9 ps
     - 14.0 ps, 10.2 ps

By class, the load, slew and repair buffers of 1.1 sit on the sequencer's
and credit merges' routes (334, and 87 on their high-fanout selects), the
ingress and credit routes (168), the flush's selects and capture (296), the
counters' decodes and increments (135), and the registers, log, scan enable
and shift routes (19). Summed over 1.1's own routes the floor is 306. Repair
put 605 buffers on the 293 routes to which the floor gives repeaters (298),
and 432 on 389 routes that a once-upsized driver reaches, 134 of them over
100 um long; 8 routes to which it gives a repeater got none.

Misses
------

The overflow of the last global route is not 0, and the load, slew and
repair buffers are 2.8 times the floor against a bar of 1.2 times. Both are
listed in the README and in ``signoff/pending``, where the target check
prints them as open. The detailed route of 1.1 has no violation. Most of
the buffers above the floor stand on routes that a once-upsized driver
would reach, where repair buffered rather than sized.

Clean-clone rebuild
-------------------

``make signoff`` from a clean clone of ``a0ca88c``, with the Makefile's
defaults and other runs sharing the machine, took 104 minutes. It rebuilt
every level to GDS with the same figures (46 edges on the last global route,
796 load and slew and 243 repair buffers, 22,615 cells) and gave SIGNOFF
PASS for all three levels, each compared with ``runs/signoff.csv``. Its own
checks passed but for the top's target check, which also failed on a
missing class report, since ``top-final-targets`` did not yet ask for it.
With that rule fixed (``e406139``), the check on the clone failed on the two
listed misses alone.
