Added cells of the base top
===========================

Release 1.0's top (commit ``6565ccb``) places 27,187 cells of its own, of
which synthesis gave 20,152. This record counts the cells that the layout
added, sorts the load, slew and timing repair buffers by the route they sit
on, shows where the purge counters were placed, and derives the repeaters
that the routes need. Every figure below was read from the base's final
database by ``flow/lfu_top/buffer_classes.tcl`` and
``flow/lfu_top/unit_places.tcl`` (``make top-classes`` on a build of
``6565ccb``), and from its global route log.

.. image:: ../doc/images/lfu_top_placed_1.0.png
   :alt: Placed top of release 1.0

The placed top of release 1.0 (``make top-image`` on ``6565ccb``): the
strip under the partitions and the east column above the
``fakeram_256x64`` are filled along their whole length.

Added cells
-----------

.. list-table::
   :header-rows: 1

   * - Kind (flow's name)
     - Cells
   * - Load and slew buffers (``load_slew``)
     - 4,039
   * - Timing repair buffers (``rebuffer``)
     - 1,452
   * - Port buffers (``input``, ``output``, scan ports)
     - 644
   * - Hold buffers (``hold``)
     - 430
   * - Clock tree cells
     - 355
   * - Scan enable tree
     - 119
   * - Gates rebuilt by timing repair (``remap``)
     - 53

The repair buffers came from two steps. Timing-driven global placement kept
1,488 buffers that it had inserted at overflows of 0.3 and 0.18, while the
cells were still far from their places. The design repair after global route
inserted 4,001 more on 3,800 nets:

.. code-block:: text

   [INFO RSZ-0038] Inserted 4001 buffers in 3800 nets.

The router's own note before it counted 3,759 nets into or over blocks
whose edges it wanted sharper.

Timed on the same global route just before that repair, the design had no
slew, capacitance or fanout violation (``report_check_types -violators``
printed nothing), and a count-register output that drew a buffer had an
88 ps slew against the 320 ps limit. The buffers come from the router's
crosstalk repair, which buffers nets against crosstalk from their neighbours. No limit
of the specification asks for them and sign-off does not time crosstalk.
With the crosstalk repair turned off, the same design repair inserted 10
buffers.

Routes by class
---------------

A route is a net from its first driver that is not a buffer to every sink
that is not one. Its class comes from the registers, memories and pins that
the logic on both of its ends reaches. High-fanout routes (32 sinks or more)
are counted apart. The floor is derived below.

.. list-table::
   :header-rows: 1

   * - Class
     - Routes
     - With buffers
     - Load and slew
     - Repair
     - Floor
     - Longest (um)
   * - Sequencer and credit merge
     - 5,961
     - 572
     - 1,018
     - 406
     - 106
     - 270
   * - Ingress and credit along the strip
     - 1,058
     - 309
     - 559
     - 256
     - 70
     - 249
   * - Flush capture to the ``fakeram_256x64``
     - 4,942
     - 543
     - 580
     - 66
     - 4
     - 180
   * - Counters' own reads and writes
     - 8,074
     - 531
     - 539
     - 34
     - 5
     - 229
   * - High fanout: flush selects
     - 73
     - 73
     - 303
     - 238
     - 76
     - 334
   * - High fanout: counter decodes and increments
     - 55
     - 55
     - 194
     - 140
     - 50
     - 251
   * - High fanout: sequencer and credit merge
     - 81
     - 81
     - 128
     - 134
     - 26
     - 115
   * - Scan enable
     - 120
     - 120
     - 294
     - 153
     - 38
     - 175
   * - Scan shift (between chained flops)
     -
     -
     - 301
     - 0
     - 0
     -
   * - Registers, log and APB
     - 610
     - 107
     - 109
     - 15
     - 0
     - 107
   * - Partitions' purge events
     - 32
     - 7
     - 7
     - 5
     - 0
     - 95
   * - Others (high fanout ingress, scheduler ports)
     - 205
     - 5
     - 7
     - 5
     - 0
     - 24
   * - All
     - 21,211
     - 2,403
     - 4,039
     - 1,452
     - 375
     -

Most buffered routes are short. Of the 4,039 load and slew buffers, 714
sit on counter and capture routes of under 20 um, and 301 between a flop and
the scan input of the next flop in its chain.

Where the counters were placed
------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x, 10th to 90th percentile (um)
     - Zone
   * - Bank of ``u_port0`` (64 counts and their increment logic)
     - 2,655
     - 43 to 80
     - strip under ``u_port0`` and ``u_port1``
   * - Bank of ``u_port1``
     - 2,652
     - 92 to 130
     - strip under ``u_port1``
   * - Bank of ``u_port2``
     - 2,312
     - 209 to 246
     - strip under ``u_port3``
   * - Bank of ``u_port3``
     - 2,654
     - 160 to 198
     - strip under ``u_port2``
   * - Flush capture logic
     - 1,838
     - 66 to 278
     - whole strip, 286 cells in the east column
   * - Flush and capture registers
     - 237
     - 143 to 282
     - east column
   * - Fence sequencer
     - 3,739
     - 271 to 292
     - east column, y 22 to 112 um

The banks of ``u_port2`` and ``u_port3`` stand in each other's places, the
capture logic spreads over the whole strip to reach all four banks, and the
sequencer sits in the east column, from which its freeze and live masks
reach all four partitions and its walked reports come back across the strip.

Overflowing edges
-----------------

The base's global route ended with 28 gcell edges over the adjusted capacity
(30 by the router's note), all horizontal edges in the strip but one. Its
first route overflowed by 44,262 tracks. The routes that cross the 29 listed
edges, from the route guides:

.. code-block:: text

   sequencer_credit_merge=188 flush_capture=132 ingress_credit=111 counter_read_write=93 scan_enable=10

Counted across the strip (``scripts/strip_tracks.py`` on the base's
guides), the routes that run horizontally past a point reach 357 on M4 and
205 on M6 at the busiest, against 456 M4 tracks and 317 M6 tracks clear of
the straps in the strip's 21.87 um (about 342 and 238 after the router's
quarter).

The floor
---------

A route needs repeaters for its length and its load, as far as its driver,
sized up once, can't carry them. At the slow corner, within the 320 ps slew
limit, a flop reaches 150 um of M4 or 33.6 fF of flop inputs as an
``SDFHx2`` (100 um and 16.8 fF as the netlist's ``SDFHx1``), a gate about
as far as a ``BUFx2`` (175 um, 33.6 fF), a ``BUFx3`` or a partition's
output 200 um or 50.4 fF, and a ``BUFx4``, a port's driving cell and the
``BUFx4f`` repeater 225 um or 84 fF (``flow/common/route_reach.tcl`` and
``flow/common/load_reach.tcl``). The delay-optimal chain of S and R, with
``BUFx12f`` repeaters, is fastest on a 150 um route with no repeater and on
a 225 um route with one (120 ps against 135 ps)
(``flow/common/route_delay.tcl``). A route whose length ``L`` to its
farthest sink and pin load ``C``, as shares of its driver's reach, add to no
more than 1 needs no repeater, and else ``max(1, ceil(L / 225 + C / 84) -
1)``. The sum over the base's routes is the floor, 375, in the table above.
The target for the repair buffers is at most 1.2 times the floor, 450.

A first count took every driver at a repeater's strength and gave 141. The
review of the release 1.1 placement (case W2) showed that no layout could
come near it, since the netlist's drivers reach far less, and the floor was
derived again as above.
