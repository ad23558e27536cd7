Top clock tree: partitions against the register mean
===================================================

Flat timing of the signed-off top put ``u_port2``'s registers 24.0 ps before
the top's register mean at the slow corner and 22.3 ps at the fast one,
against the bound of 30 ps. The clock tree stage had measured the same
partition 6.2 and 6.0 ps early and added no delay buffer. The other three
partitions were 2 to 6 ps off between the two measures. These runs start from
the same placement and tree.

Cause
-----

The stage read the top's clock wires from the placement's estimate. Routed,
the clock wires are longer and slower: the 459 clock nets take 10,036 um of
wire against 7,521 um of half-perimeter, the root net 281 um against 222 um.
A path with long wires therefore reads too early at the stage. The top's
registers sit seven levels deep and far apart, so their mean read 14 ps
early. ``u_port0``'s leaf buffer stands 100 um from the root buffer, so its
pin also read early, and the errors cancelled to 2 to 3 ps. ``u_port2``'s leaf
buffer stands 7 um from the root buffer, so nearly none of its path is wire
and the partition kept only the mean's error.

.. code-block:: text

   root buffer to u_port0's leaf buffer, slow   placement 14.1:17.0 ps   extraction 21.8:26.1 ps
   root buffer to u_port2's leaf buffer, slow   placement  4.5:5.3 ps    extraction  2.2:2.6 ps
   top register mean, slow                      placement 303.3 ps       extraction 317.0 ps

The partition's view was not at fault. The same measure on the extracted top,
with the view's insertion delay read at the pin's slew, lies within 1.4 ps of
flat timing for every partition. The view's clock paths, with and without a
driving cell on the clock port in its constraints, are the same, and it is
written without one.

.. list-table:: Base tree, offset from the top's register mean (ps, slow / fast)
   :header-rows: 1

   * - Partition
     - Placement's estimate (stage)
     - Trial global route
     - Extracted top with views
     - Flat timing
   * - u_port0
     - -8.1 / +0.3
     - -12.0 / -2.5
     - -10.4 / -0.7
     - -11.4 / -1.5
   * - u_port1
     - -6.4 / -3.0
     - -12.9 / -7.9
     - -9.2 / -4.4
     - -10.6 / -5.7
   * - u_port2
     - -6.1 / -6.0
     - -20.9 / -19.0
     - -23.0 / -21.3
     - -24.0 / -22.3
   * - u_port3
     - -8.7 / -0.4
     - -11.6 / -2.3
     - -13.3 / -3.6
     - -14.3 / -4.4

Fix
---

The clock tree stage now measures the SRAMs and partitions once on a trial
global route, which it then takes back, and keeps the difference from the
placement's estimate as a correction for each macro and corner. It balances
the partitions on the corrected figures, and keeps a new delay buffer only
where it brings the worse corner at least 3 ps nearer the mean. The measure
procedures moved to ``flow/lfu_top/clock_levels.tcl``.

A trial route taken in the same session twice, or in a new session, moved the
register mean by up to 5 ps, and the stage's last trial read the partitions
up to 13 ps off flat timing. The global route stage therefore measures again
on its own route, after its design repair and before its timing repair, and
resizes or adds delay buffers. The detailed route follows that route.

The clock tree stage's timing repair moved 23 clock cells, off sagging rails
and in legalization (the root buffer by 3.7 um), which moved balanced macros
by up to 4.6 ps. Both stages' repairs now hold the tree's cells in place.

.. code-block:: text

   grt: u_port0/clk    -11.1 ps slow,   -1.7 ps fast from the register mean
   grt: u_port2/clk     -5.5 ps slow,  -14.5 ps fast from the register mean
   grt: u_port3/clk    -11.3 ps slow,   -2.2 ps fast from the register mean
   grt: u_port0 clock delayed by BUFx6f_ASAP7_75t_L, +5.7 ps slow, +6.9 ps fast
   grt: u_port2 clock delay u_port2_clock_delay2196 resized to BUFx4_ASAP7_75t_L, +1.9 ps slow, -9.0 ps fast
   grt: u_port3 clock delayed by BUFx6f_ASAP7_75t_L, +5.6 ps slow, +6.5 ps fast

Each partition now has one delay buffer. A buffer moves the slow corner 1.6
to 2.1 times as far as the fast one, while ``u_port2`` was nearly as early at
both, so it is left 4 ps late at the slow corner and 8 ps early at the fast
one.

.. list-table:: Balanced tree, offset from the top's register mean (ps, slow / fast)
   :header-rows: 1

   * - Partition
     - Global route stage, after repair
     - Flat timing
     - Difference
   * - u_port0
     - +7.8 / +8.3
     - +4.5 / +6.4
     - 3.3 / 1.9
   * - u_port1
     - +1.7 / +1.8
     - -1.1 / +0.1
     - 2.8 / 1.7
   * - u_port2
     - +4.0 / -7.6
     - +1.0 / -10.4
     - 3.0 / 2.8
   * - u_port3
     - +7.7 / +7.8
     - +5.2 / +6.5
     - 2.5 / 1.3

The global route stage reads every partition 1.3 to 3.3 ps later than flat
timing, since the detailed route and the last hold buffers lengthen the
top's clock routes a little more.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partitions against the register mean, flat, slow
     - -24.0 to -10.6 ps
     - -1.1 to +5.2 ps
   * - Partitions against the register mean, flat, fast
     - -22.3 to -1.5 ps
     - -10.4 to +6.5 ps
   * - Stage's measure against flat timing, worst
     - 17.8 ps slow, 16.3 ps fast (u_port2)
     - 3.3 ps slow, 2.8 ps fast
   * - Flat setup, slow corner
     - +68.1 ps
     - +68.1 ps
   * - Flat hold, fast corner
     - +8.8 ps
     - +11.0 ps
   * - Sign-off setup and hold (``--only timing``)
     - +123 ps, +12.5 ps
     - +124.5 ps, +12.7 ps
   * - Clock buffers, delay buffers among them
     - 425, 0
     - 429, 4
   * - Hold buffers
     - 790
     - 487
   * - Placed cells
     - 26,661
     - 26,320
   * - Edges over the adjusted capacity, all with free tracks
     - 46
     - 61
   * - Router violations
     - 0
     - 0

The hold buffers fell for a second reason, recorded in
``lfu_top_hold_padding``. Sign-off ran the timing checks alone on the new
layout (all 8 passed, clock skew at the registers 19.2 ps); the drop, the
gate simulation and the other checks were not run again. These stages ran
with 4 threads on the placement built with 8, whose tree came out the same.
