Port partition clock tree: register file clocks
===============================================

The five register files read and write on the core clock. If the tree gives
them a tree of their own, they are clocked well ahead of the registers and
every register file input needs hold buffers on top of its 50 ps of hold.
The first tree of the routed flow therefore took their clock pins off the
clock net before the tree was built and hung each on a leaf buffer of the
register tree afterwards, fed from the level of the tree that clocked it
nearest the registers' mean. Its script measured the register files within
17 ps of the mean at the slow corner, but the repair and the constraints
read again after the tree left the two link copies, which it had fed from
the clock port's own net, about 115 ps ahead of the registers, and the
setup slack fell to +19 ps.

The tree builder's own tree was then measured on the same placement, with
the constraints read again and the same repair. It already gives each
register file clock pin a leaf buffer of its own (``BUFx12``) under a branch
of the register tree that also feeds register leaves:

.. code-block:: text

   cts: u_free.u_macro/rclk on clkbuf_leaf_49_clk under clknet_4_0__f_clk, +4.8 ps from the registers' mean of 228.1 ps
   cts: u_link_pg.u_macro/rclk on clkbuf_leaf_116_clk under clknet_leaf_11_clk, -2.8 ps from the registers' mean of 228.1 ps
   [INFO RSZ-0032] Inserted 625 hold buffers.

The tree has 276 buffers and its registers are clocked 209 to 225 ps after
the clock port at the slow corner.

The script was dropped. The step after the tree (``flow/lfu_port/cts.tcl``)
now checks that each register file clock pin hangs under a branch that
clocks registers and prints its arrival against the registers' mean. Given
a copy of the clocked partition in which ``u_free``'s read clock had a tree
of its own from the clock port, it failed with ``cts: u_free.u_macro/rclk
is clocked by a branch without registers (macro_root_net)``.

.. list-table::
   :header-rows: 1

   * - Register file clock pins
     - Against the registers' mean, slow corner
     - Hold buffers, tree and global route
     - Setup slack after the tree
   * - moved by script onto leaf buffers of their own
     - -17 to +3 ps at the script, link copies about -115 ps after repair
     - 827 and 157
     - +19 ps
   * - left to the tree builder
     - -2.8 to +7.5 ps
     - 625 and 127
     - +37 ps

Of the 752 hold buffers in the final layout, 426 drive scan inputs of the
next flop in a chain, 133 drive register file inputs and 82 drive data
inputs of flops, most of them from input ports. The previous trial tree,
whose constraints were not read again after it, had inserted 1,135.

The tree is built with ``-max_skew 25`` and with clock wires estimated on
M5 (``flow/lfu_port/cts_wires.tcl``). The tree builder prices its trunks by
the layers that they will be routed on, and the database came out the same
byte for byte with and without that setting. At sign-off the clock's mean arrival at the registers is 229 ps at the slow
corner and 124 ps at the fast one.
