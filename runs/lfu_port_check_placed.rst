Port partition: placed layout check on bad inputs
=================================================

The flow's stage check (``flow/common/check_placed.tcl``) passed on the
placed partition in both modes, and was then run once on each of four
broken copies, made outside the repository. Each failed with exit code 1 on
its own fault:

.. list-table::
   :header-rows: 1

   * - Input
     - Fault put in
     - What the check printed
   * - functional constraints
     - ``sch_req_vaild`` for ``sch_req_valid``
     - ``FAIL sdc: get_ports sch_req_vaild matches nothing``, and one input
       port without an input delay
   * - functional constraints
     - output delays of ``scan_out`` left out
     - ``FAIL timing setup: There are 4 unconstrained endpoints.``
   * - placed DEF
     - ``u_link_pg`` moved 10 um north
     - ``FAIL macro u_link_pg.u_macro overlaps u_link_dq.u_macro``
   * - placed DEF
     - ground pins joined to a net name that no pin has
     - ``FAIL supply pin walk_freeze\[9\]$_DFF_P_/VSS is not on a GROUND
       net``, for every cell

The unchanged layout and constraints gave ``check: placed layout passes``
with exit code 0. A missing or unreadable input stops the session with an
error, which also exits with 1.
