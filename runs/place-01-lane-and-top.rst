First placement of the lane and the top
=======================================

The lane netlist of the first full-size synthesis (34,786 cells with the
register-keep policy, 3,559 registers) went through floorplan, scan swap,
global placement with chain stitching, and detailed placement with
``repair_design`` (``make lane-detail-place``). Timing is at SS with scan
flops, clock gates, 40 ps uncertainty, 5% derates and 10% on the macros, with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Global placement WNS
     - Detailed placement WNS / TNS
   * - lane
     - 172.3 x 61.3
     - 52.0% floorplan, 52.9% placed
     - +36.6 ps
     - +33.1 ps / 0
   * - top, 8 lanes
     - 396.7 x 305.7
     - 72.2% (lanes as macros)
     - -46.2 ps
     - -125.8 ps / -890.6 ps

The lane's worst path runs from ``acc_read_s6`` through about 40 levels of
align-stage control to ``u_cfma.u_imag.alone_allowed_s7``. It is logic depth,
not wire. The lane meets the stage's allowance of -62 ps with 95 ps to spare.
Its four chains hold 889 to 890 flops each.

The top missed on three counts:

- Lane ``b_out`` into the crossbar register, about -119 ps: 237 ps of macro
  read time, then a long wire from the east lanes to the strip.
- ``scan_in[7]`` into lane 1's ``scan_in[3]``, -126 ps in functional mode: a
  south-edge port feeding the north-east lane across the die.
- Top cells spread into the lane channels, because no blockage kept them in
  the strip.

The top run used an abstract of the placed, not routed, lane, and 8 lanes.
After the choice of 6 lanes the top is placed again with blockages over the
channels; the functional-mode scan path is traced to its cause before any
constraint is written for it.
