slot8-04: the port budgets' reference in the router's sessions
==============================================================

Runs/ record slot8-03-result-hold-eco put the derivative's thin flat hold on
the result port down to the reference of the port budgets: the flat timing
would count the output delays from the mean clock arrival over every flop,
lanes included, and the router's sessions from the mean over the top's own
registers. The fix proposed in that reading was to give the router's
sessions the flat reference and drop the ECO stage. We first measured the
reference that each session really uses. The means turned out equal at FF,
and the gap lies in which pin carries the reference.

We then routed the slot once without the ECO stage, with the result port
budgets counted from a lane clock pin moved by the lanes' offset, the trial
reference nearest the flat one. The router buffered the result paths itself.
The flat hold at FF came out as on the ECO'd slot (+13.7 ps, inside lane 4),
the result port gained 10.4 ps of hold and 23.4 ps of setup, and the slot has
27 fewer placed cells but 5.1 um2 more cell area and 0.03 mW more power.
That is no clear gain, so the ECO stage stays the default and the trial
constraints are kept only in this record.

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

Route with the lane-pin reference
---------------------------------

The trial changes the result ports alone. With the lane pin as reference,
the other core ports would be timed optimistically: the pin's late arrival
at SS plus the offset is 438.1 ps (294.8 + 143.3), 6.4 ps ahead of the flat
reference pin and 26.3 ps ahead of the strip pin, and the inputs' worst setup
in the scratch session above went from +128.0 to +154.2 ps. ``issue_stall``
keeps the release reference as well, since the bounds of ``rst_n`` to
``issue_stall`` are taken from that reference's latency.

The result line of the slot's port budgets was replaced by the lines below,
in a copy of the functional SDC and its port budgets that only the
derivative's layout stages read. The lanes' offset is the distance from lane
1's clock pin to the mean over every flop measured in the scratch session.
The flat check and sign-off read the release SDC, and synthesis kept it too,
because the layout stages took the copy through a make variable of their own
that was added to the working tree for this run only.

.. code-block:: tcl

    # Result port
    set slot_result_ports [get_ports result_*]
    if {"-reference_pin" in $slot_core} {
        set slot_result_pin [get_pins {g_lane\[1\].u_lane/clk}]
        set_output_delay -clock clk -reference_pin $slot_result_pin -max [expr {$slot_share(result) * $slot_core_period - 143.3}] $slot_result_ports
        set_output_delay -clock clk -reference_pin $slot_result_pin -min -88.3 $slot_result_ports
    } else {
        slot_port_delay output $slot_core $slot_share(result) $slot_core_period $slot_result_ports
    }

One delay of each kind serves both corners, so the setup delay takes the SS
offset and the hold delay the FF one. Before the clock tree the clock has no
reference pin and the release line applies, so floorplan and placement ran
again and came out the same byte for byte. Read in a routing-stage session
on the routed slot before its ECO stage, the lines give the result port
+11.9 ps of hold at FF and +395.0 ps of setup at SS, as in the trial above,
and leave ``issue_stall`` and the inputs as they were (+17.2, +14.8 and
+128.0 ps).

The settings were the derivative's own without the two of the slot's ECO
stage, plus the trial SDC (its two files stood under slot8/trial/ in the
working tree and were not committed):

.. code-block:: text

    S8_SETTINGS="LANE_PDN_TCL=slot8/pdn_lane.tcl TOP_PDN_TCL=slot8/pdn_top.tcl HTREE_SEGMENT=125
        LANE_ROUTED_STAGE=5_1_eco LANE_ECO_TCL=slot8/lane_eco.tcl
        TOP_LAYOUT_SDC=slot8/trial/vfpu_slot8.func.sdc
        TOP_LAYOUT_SDC_FILES='slot8/trial/vfpu_slot8.func.sdc slot8/trial/vfpu_slot8.ports.sdc flow/sdc/common.sdc flow/sdc/drivers.sdc'"

    make THREADS=8 slot8-top S8_SETTINGS=...          2 min 13 s (4_cts 17 s, 5_route 27 s, 6_final 7 s)
    make THREADS=8 slot8-checks S8_SETTINGS=...       1 min 39 s, checks: PASS
    signoff run signoff/vfpu_slot8.toml --only power --out build/signoff-scratch/slot8_trial_power
                                                       8 min 5 s

Other jobs shared the machine during these runs. Lines from the stage logs,
the checks and the power group:

.. code-block:: text

    4_cts fast: worst setup 220.31 ps, worst hold 15.00 ps
    5_global_repair fast: worst setup 233.26 ps, worst hold 11.57 ps
    5_route: 0 router markers left
    5_route fast: worst setup 233.26 ps, worst hold 13.76 ps
    5_route: 24532 cells, RVT 93.2%, LVT 5.1%, SLVT 1.7%
    flat func SS (extracted parasitics, 0 drivers unannotated, propagated clocks, 8 lanes): worst setup 24.2 ps (total 0.0 ps), worst hold 30.0 ps (total 0.0 ps)
    flat func FF (extracted parasitics, 0 drivers unannotated, propagated clocks, 8 lanes): worst setup 51.1 ps (total 0.0 ps), worst hold 13.7 ps (total 0.0 ps)
    clock tree SS: clk                    31141     421.1     483.9      62.8
    check_cells: vfpu_slot 24532 cells, RVT 93.2%, LVT 5.1%, SLVT 1.7% (limit 25%)
    PASS  power        4 of 4 items passed, 481 s
    figures: power_mw=273.37

The router's hold buffers, counted from the repair messages of each stage
log, and the cells between each result port and its register, counted on
the finished database:

.. list-table::
   :header-rows: 1

   * - Hold buffers added
     - Release reference (ECO'd slot)
     - Lane-pin reference
   * - clock tree stage
     - 2,134
     - 2,139
   * - repair after global route
     - 570
     - 896
   * - repair after detailed route
     - 21
     - 937
   * - in all
     - 2,725
     - 3,972
   * - of them on the result paths
     - 0
     - 1,219 (951 BUFx2, 268 BUFx4)

The result port figures come from a scratch session of the flat timing (the
netlists and parasitics that ``make slot8-checks`` reads), which lists the
least hold and setup of every result port. The same session on the ECO'd
slot gives the figures of runs/ record slot8-03-result-hold-eco again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed slot, no ECO stage
     - ECO stage
     - Lane-pin reference, no ECO stage
   * - cells added for the result port's hold
     - 0
     - 1,154 BUFx2 (84.1 um2)
     - 1,219 hold buffers, and 129 port buffers grown to BUFx4
   * - placed cells
     - 23,405
     - 24,559
     - 24,532
   * - cell area
     - 2,908.4 um2
     - 2,992.5 um2
     - 2,997.6 um2
   * - flat hold at FF, worst
     - +2.3 ps (result port)
     - +13.7 ps (lane 4)
     - +13.7 ps (lane 4)
   * - flat hold at FF, worst result port
     - +2.3 ps (``result_valid``)
     - +23.8 ps (``result_valid``)
     - +34.2 ps (``result_data[261]``)
   * - result ports under 15 ps of hold at FF
     - 118 of 577
     - 0 of 577
     - 0 of 577
   * - flat setup at SS, worst result port
     - +381.5 ps
     - +329.4 ps (``result_flags[34]``)
     - +352.8 ps (``result_data[262]``)
   * - flat setup at SS, worst
     - +26.7 ps
     - +26.8 ps
     - +24.2 ps (``rst_n`` to ``issue_stall``)
   * - skew of ``clk`` at SS
     - 55.5 ps
     - 55.5 ps
     - 62.8 ps
   * - sign-off power on the workload
     - 273.15 mW
     - 273.33 mW
     - 273.37 mW

The first column is from runs/ records slot8-02-clean-rebuild and
slot8-03-result-hold-eco, but for the cell area, which was summed here over
the routed slot before the ECO stage in the same way as sign-off sums it
(the same sum gives sign-off's 2,992.5 um2 on the ECO'd slot). The ECO's
1,154 buffers of 0.0729 um2 take 84.1 um2, not the 101 um2 that the earlier
record gave.

With the lane pin the router put hold buffers on 567 of the 577 result
paths, about two a port as the ECO stage does, nearly all of them in the two
repairs after routing. It gave them more hold than they need, because the
repair after detailed routing also pads endpoints that meet hold with little
to spare (458 of them in this run, 44 with the release reference). In a
routing-stage session on the trial's own route the least result port hold
at FF is +43.1 ps against +34.2 ps flat, so the router still sees 8.9 ps
more than the flat timing.

The setup repair also took another course. The clock tree stage closed
setup (+22.2 ps, where the release reference left -56.7 ps on
``scan_in[6]`` into lane 1), and the routing stage set the strip's delay
buffers so that its ``clk`` flops arrive 6.3 ps later on average (468.7
against 462.4 ps in the stage's report). The latest flop at SS is 6.3 ps
later in the flat check as well (483.9 against 477.6 ps), which makes most
of the 7.3 ps of extra skew. The worst flat setup at SS stays on ``rst_n``
to ``issue_stall``, now 2.6 ps less than on the ECO'd slot.

Decision
--------

The ECO stage stays the default, as committed in 9ec27bc, and neither the
constraints nor ``S8_SETTINGS`` changed. The trial route matched the ECO'd
slot's flat hold at FF and has 27 fewer placed cells, but it put more cells
on the result paths than the ECO stage, with 5.1 um2 more cell area and
0.03 mW more power. The extra 10.4 ps of hold on the result port gains
nothing while the worst flat hold lies in lane 4, and the slot lost 2.6 ps of
flat setup and 7.3 ps of skew margin. Its real gain is a shorter flow, one
stage less, with the result ports' hold repaired where the router sees them.

A kept version would need the copy of the functional SDC in slot8/ with the
result block above, a layout SDC variable in the flow's make files that
defaults to the release's, so that the releases' stamps stay as they are,
and ``S8_SETTINGS`` without the ECO stage. The two offsets would have to be
derived rather than typed, since they follow the lanes' clock trees and the
H-tree, and a lane session does not give them. The lane pin would be found
by query as the one nearest the mean. The result paths would need a bound on
the padding after detailed routing, or the router will keep adding hold that
the flat timing does not need. Sign-off times the result port with its own
reference whatever the router uses, so the slot would need a whole sign-off
and a ``make signoff`` from a clean checkout.

Not run
-------

No whole sign-off was run on the trial slot, only its power group, so its
sign-off timing, IR drop, DRC and LVS are unknown. The releases were not
rebuilt, because the layout SDC variable defaulted to the release SDC and no
file that their stages read changed. The flat timing was not run at TT, and
the trial's netlist was not proved equal to the RTL. The trial SDC and the
make variable were taken out of the working tree after the run. The build
folder was then put back to the ECO'd slot from a copy made before the
trial. Its ``6_final.odb``, ``final.def`` and ``final.gds`` match the ECO'd
slot's hashes, and ``make THREADS=8 slot8-top`` with the default settings
then found every stage's inputs unchanged.
