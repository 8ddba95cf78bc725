slot8-04: the port budgets' reference in the router's sessions
==============================================================

Runs/ record slot8-03-result-hold-eco put the derivative's thin flat hold on
the result port down to the reference of the port budgets: the flat timing
would count the output delays from the mean clock arrival over every flop,
lanes included, and the router's sessions from the mean over the top's own
registers. The fix proposed in that reading was to give the router's
sessions the flat reference and drop the ECO stage. Before routing with it
we measured the reference that each session really uses. The means turned
out equal at FF, and the gap lies in which pin carries the reference, so the
ECO stage stays and no constraint changed.

References measured
-------------------

Every port budget of ``clk`` comes from ``at_mean_arrival clk``, which
returns one register clock pin whose arrival, midway between early and
late, is nearest the mean. The timer then times the port against that pin's
early or late arrival and gives credit for the clock path that the pin
shares with the register at the other end of the path.

Three sessions were read: a scratch session of the routing stage on the
routed slot of runs/ record slot8-03-result-hold-eco before its ECO stage
(``5_route.odb``, extracted as the stage does), a scratch session of the flat timing on its
finished netlists and parasitics (the ECO stage leaves the clock tree as it
was), and the scripts and ``sta.tsv`` files that ``signoff run`` left in
build/signoff/vfpu_slot8/timing/func. The router's sessions load SS and FF
only, and the flat check runs SS and FF, so TT exists only in sign-off.

.. list-table::
   :header-rows: 1

   * - Session
     - Registers averaged
     - Reference pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - router
     - 2,621 of the top, lanes left out as macros
     - ``u_xbar.b_in[100]$_DFF_P_/CLK``
     - mean 428.9, pin 399.1 to 464.4
     - not loaded
     - mean 263.9, pin 246.1 to 283.6
   * - flat timing
     - 31,117 (28,496 in the lanes)
     - ``g_lane[0].u_lane/a_s4[30]$_DFF_P_/CLK``
     - mean 413.6, pin 385.3 to 444.5
     - not run
     - mean 264.8, pin 251.0 to 291.8
   * - sign-off
     - 2,621 of the top, lanes left out as macros
     - ``u_load.port_data[445]``, ``u_xbar.b_in[248]``,
       ``u_collect.g_lane[7].data_q[23]`` (FF, TT, SS)
     - mean 438.6
     - mean 332.9
     - mean 272.9

Sign-off times the slot with the lanes' Liberty views and leaves them out of
the mean, as the router does, so it does not share the flat reference. At FF
the lanes' flops arrive at 264.9 ps on average and the top's at 263.9 ps, so
the mean over every flop is within 1 ps of the router's. At SS the lanes'
flops are 16.7 ps earlier than the top's.

Cause
-----

The router's reference pin is a strip register on the same tree as the
result registers, down to ``clkbuf_4_0__f_clk``. On the hold path from
``u_collect.result_valid`` to its port the timer therefore takes off 24.6 ps
of reconvergence pessimism at FF, and the pin's late arrival is 283.6 ps.
The flat reference is a lane flop behind the H-tree, which shares only the
``clk`` pin with the strip, so there is no credit, and its late arrival is
291.8 ps. That accounts for the whole gap:

.. code-block:: text

    result_valid hold at FF, routed slot before the ECO stage
    router's session            +35.0 ps   (reconvergence -24.6 ps, reference late 283.6 ps)
    flat timing                  +2.3 ps   (reconvergence 0.0 ps, reference late 291.8 ps)

The 240.7 ps that runs/ record slot8-03-result-hold-eco gives for the strip
is the result register's own early arrival, and the 291.8 ps is the late
arrival of the flat reference pin, not the mean over all flops.

Trial of the proposed reference
-------------------------------

In the same scratch session of the routing stage, the clock's port delays
were set again against two other references. The lanes' flops entered the
mean at their clock pin's arrival plus an internal mean of 142.6 ps at SS
and 89.4 ps at FF (the flat session's lane flops less a lane pin's arrival
in the router's session), weighted by their 3,562 flops each:

.. list-table::
   :header-rows: 1

   * - Reference in the router's session
     - Result hold at FF
     - Result ports under 15 ps
     - Result setup at SS
   * - as released (top registers' mean)
     - +35.0 ps
     - 0 of 577
     - +437.5 ps
   * - top register nearest the mean over every flop
       (``u_issue.lane_uop[21]``)
     - +34.4 ps
     - 0 of 577
     - +428.5 ps
   * - lane clock pin (``g_lane[1].u_lane/clk``) with the lanes' offset
     - +11.9 ps
     - 1 of 577
     - +395.0 ps

The mean over every flop moves the reference pin to another strip register,
and the repair still sees 34 ps of hold on the result port. A lane's clock
pin as the reference removes the credit, but the router still sees 9.6 ps
more than the flat timing. One output delay serves both corners, so the
offset can be exact only for setup at SS and hold at FF. The offset also
needs the lanes' internal mean as placed in the slot, which a lane session
does not give. Measured on the routed lane from its own clock port it is
255.0 ps at SS and 129.1 ps at FF, far from the 142.6 and 89.4 ps seen in
the slot, because the lane's port driver is weaker than the H-tree buffer
that drives the pin in the slot. Neither reference brings the router's
view to the flat one, and sign-off keeps its own reference whichever the
router uses.

Decision
--------

The ECO stage stays as committed in 9ec27bc, and neither the constraints
nor ``S8_SETTINGS`` changed. Its figures, from runs/ record
slot8-03-result-hold-eco, stand:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed slot without the ECO stage
     - With the ECO stage
   * - added cells on the result paths
     - 0
     - 1,154 ``BUFx2_ASAP7_75t_R``
   * - placed cells, cell area
     - 23,405
     - 24,559, 2,992.5 um2 (+101 um2)
   * - flat hold at FF, worst result port
     - +2.3 ps
     - +23.8 ps (worst overall +13.7 ps, inside lane 4)
   * - flat setup at SS, worst result port
     - +381.5 ps
     - +329.4 ps
   * - sign-off setup and hold
     - +27.2 ps, +10.8 ps
     - +27.3 ps, +10.8 ps
   * - power on the workload
     - 273.15 mW
     - 273.33 mW

Sign-off on the ECO'd slot reads the result port's least hold at FF as
+70.3 ps and its least setup at SS as +411.4 ps (``sta.tsv`` of
build/signoff/vfpu_slot8/timing/func), above the flat figures because of
its own reference.

Not run
-------

No route was made with either trial reference, since the scratch session
showed that the router would see the result paths as before. For the same
reason ``make slot8-checks``, ``signoff run --only power`` and ``--only
timing`` were not run again, and the releases were not rebuilt, because no
file that they read changed. The flat timing was not run at TT.
