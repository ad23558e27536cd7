Hold margin of the top in release 1.1
=====================================

Release 1.1's top keeps +13.4 ps of hold at the slow corner in sign-off,
where release 1.0 kept +37.1 ps. This record names the paths that lost the
margin and the part of the change that explains it, so that you can judge a
later base's hold against it. No layout was changed.

Both final databases were timed at the slow corner for hold. Sign-off's own
reports give the worst path of each release (``report.json`` of the
recorded runs, and the hold report of 1.1's run). The paths below the worst
were timed again in OpenSTA inside the layout tool, on each release's final
netlist and SPEF, with the partitions as their slow views and the top's
functional constraints. That timing reads within 0.5 ps of sign-off's worst
paths (+13.0 against +13.4 ps on 1.1, +36.6 against +37.1 ps on 1.0),
because sign-off extracts the parasitics afresh and takes its own reference
register for the port budgets.

Worst paths
-----------

Sign-off's worst hold paths of 1.1 at the slow corner are all link-up
inputs, each into its capture register in the fence sequencer:

.. code-block:: text

   link_up[26] to u_fence_sequencer.link_up_seen[26]$_DFF_P_/D   0.0133 slack (MET)
   link_up[23] to u_fence_sequencer.link_up_seen[23]$_DFF_P_/D   0.0220 slack (MET)
   link_up[0]  to u_fence_sequencer.link_up_seen[0]$_DFF_P_/D    0.0250 slack (MET)
   link_up[3]  to u_fence_sequencer.link_up_seen[3]$_DFF_P_/D    0.0261 slack (MET)
   link_up[10] to u_fence_sequencer.link_up_seen[10]$_DFF_P_/D   0.0264 slack (MET)

The same path is the worst of 1.1 at the fast corner too (+8.4 ps), and the
paths of the APB clock follow at the slow corner from +36.1 ps. On 1.0 the worst paths
at the slow corner ran from the credit-return ready input into the credit
merge, and the link-up inputs kept +44.3 ps or more:

.. code-block:: text

   crd2_ready to u_credit2.pending_tc0[0]$_SDFF_PP0_/D   36.58 slack (MET)
   crd2_ready to u_credit2.pending_tc1[3]$_SDFF_PP0_/D   37.16 slack (MET)
   crd2_ready to u_credit2.pending_tc1[0]$_SDFF_PP0_/D   37.29 slack (MET)
   crd2_ready to u_credit2.pending_tc0[1]$_SDFF_PP0_/D   38.78 slack (MET)

On 1.1 the credit path ``crd2_ready`` to ``pending_tc0[0]`` keeps +77.6 ps,
since hold repair put a buffer on it.

Cause
-----

A link-up input may change 0 ps after the mean clock arrival at the top's
registers (its minimum input delay), so its hold slack is the input route's
delay less the capture register's clock delay after that mean, the
uncertainty and the register's hold time. The clock side did not change.
The capture register of ``link_up[26]`` is clocked 49.8 ps after the
reference register on 1.0 and 49.6 ps after it on 1.1. The route did.

.. code-block:: text

   1.0  link_up[26] (in)     11.29  304.68
        load_slew2849/Y      58.41  363.09   BUFx2, x 209.8 um
        input325/Y           42.65  405.74   BUFx2, x 248.3 um
        hold2612/Y           26.43  432.17   BUFx2
        link_up_seen[26]/D    0.03  432.20   x 251.7 um
   1.1  link_up[26] (in)     19.57  322.44
        input325/Y           61.35  383.79   BUFx2, x 280.0 um
        link_up_seen[26]/D    0.17  383.96   x 281.9 um

On 1.0 each of the 32 link-up routes carried one to three load and slew
buffers (40 in all) ahead of its input buffer, and 23 of them a hold buffer
after it. On 1.1 no link-up route has a load or slew buffer, and 5 have a
hold buffer. The route of ``link_up[26]`` from its pin, at x = 168.7 um on
the south edge, is now a single wire of about 111 um to the input buffer
beside the capture register, and its delay from the reference register
fell from 138.8 to 81.1 ps. The other link-up routes lost their buffers in
the same way.

Two parts of release 1.1's change explain it. First, the buffers on these
routes were load and slew buffers that no limit needed. Release 1.1 turns
the router's crosstalk repair off and keeps none of the placement's early
repairs, which together removed 4,452 of 1.0's 5,491 load, slew and repair
buffers, these 40 among them. Their cell delay (58 ps on ``link_up[26]``)
is most of the margin lost. Second, placement at a density of 0.45 put the
capture registers further east (``link_up_seen[26]`` at x = 281.9 um,
against 251.7 um on 1.0), so the single wire is longer. It slows the input
buffer, but adds less delay than the buffers did. Hold repair, which pads
only ends under its 15 ps margin as the flow times them before the
detailed route, buffered 5 of these routes but not ``link_up[26]``, which
keeps +8.4 ps at the fast corner in sign-off.

Before and after
----------------

Release 1.0 is commit ``6565ccb`` and release 1.1 commit ``a0ca88c``. The
sign-off figures come from each release's recorded run of ``lfu_top``, and
the others from the timing described above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Worst hold at the slow corner (sign-off)
     - +37.1 ps, ``crd2_ready`` to ``u_credit2.pending_tc0[0]``
     - +13.4 ps, ``link_up[26]`` to ``u_fence_sequencer.link_up_seen[26]``
   * - Worst hold at the fast corner (sign-off)
     - +10.6 ps, a purge counter's scan path
     - +8.4 ps, ``link_up[26]`` to ``u_fence_sequencer.link_up_seen[26]``
   * - ``link_up[26]`` to its capture register, slow corner
     - +70.6 ps
     - +13.0 ps
   * - ``crd2_ready`` to ``u_credit2.pending_tc0[0]``, slow corner
     - +36.6 ps
     - +77.6 ps
   * - Route delay of ``link_up[26]`` from the reference register
     - 138.8 ps
     - 81.1 ps
   * - Capture clock of ``link_up[26]`` after the reference register
     - 49.8 ps
     - 49.6 ps
   * - Load and slew buffers on the 32 link-up routes
     - 40
     - 0
   * - Link-up routes with a hold buffer
     - 23
     - 5

Judging a later base
--------------------

The link-up inputs are the paths to watch. Their hold margin at both
corners rests on the route from the south edge pins to the fence
sequencer's capture registers, and on whether hold repair buffers it.
Where a base puts the sequencer nearer the pins, or buffers these routes
again, the margin returns toward 1.0's. The fast corner's +8.4 ps on the
same path is the binding hold margin of 1.1. The setup side of these
inputs, with a budget of 410 ps, was not timed here.
