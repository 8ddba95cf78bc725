Issue stall during a core reset, and its constraints
====================================================

``issue_stall`` came from a register loaded with ``~rst_n``, so it rose one
edge after a core reset began. At the reset's first edge the core saw
``issue_valid`` high and ``issue_stall`` low, counted the instruction as
accepted, and the slot dropped it (design review R13). Commit 2b2f51b ORs the
``rst_n`` pin and the register domain's reset flag into the port after the
register. The testbench's new assertion (no handshake with ``rst_n`` low)
fails on a copy of the RTL without the ``rst_n`` term and passes on the new
one.

That makes ``rst_n`` to ``issue_stall`` the slot's only path with no register
at either end, and the constraints had to give it a window.

Attempts
--------

All on the routed top, with the flow's reports at SS and FF and then the
sign-off command's timing, exception and constraint checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constraint
     - Result
   * - Port delays against the reference pins only, as every other port
     - -34.6 ps setup at SS and -28.2 ps hold. The reference pin's clock
       path is derated late at launch and early at capture (430.1 against
       369.3 ps) with no reconvergence credit, so setup allows 29 ps of path
       and hold needs 64 ps.
   * - ``set_max_delay -ignore_clock_latency`` over the path
     - -355.6 ps: the input delay keeps the reference pin's latency.
   * - Virtual clock ``slot_ports`` with the same budgets, and cuts written
       ``-through [get_ports rst_n]``
     - The flow met it (+30.7 ps setup at SS, +16.1 ps hold at FF). Sign-off
       failed shift (-94.0 ps, since shift gives each port half the period),
       found no limit for the new clock, and counted both cuts as matching
       no path.
   * - Cuts written ``-through [get_nets rst_n]``
     - Sign-off's timer stopped with a segmentation fault in its exception
       matching.
   * - Cut ``-from clk -to issue_stall``
     - Sign-off accepted it, but it also cut the stall register's path to
       the port, which would then go untimed. Dropped.
   * - ``rst_n`` on ``slot_ports`` alone, with the clock's latency set to
       the mean arrival
     - No cut needed, but the layout flow loads both corners in one session
       and read one latency (221.7 ps) for both, about 170 ps off at SS.
       Dropped.
   * - Virtual clock, cut of the ``clk`` copy ``-through`` the loads of the
       ``rst_n`` net, cut of ``slot_ports`` into ``clk`` and ``axi_clk``,
       path cut in shift, ``slot_ports`` given the core clock's limits
     - Kept (commit eb6492d). Sign-off's slack, constraint and SDC checks
       pass. Its exception check still counts the ``-through`` cut as
       matching no path.

Kept constraints against the sign-off command
---------------------------------------------

The exception check reports "1 of 5 exceptions match no path in any mode"
for the ``-through`` cut, while the same command's slack check fails the
copy that this cut removes when it is left out, and passes with it. The
copy shares its launch clock, capture clock and endpoint with the stall
register's path, which stays timed, so no cut without ``-through`` can
remove it alone. The item stands in signoff/pending with a reason that
starts with 'tool:'.

The project's flat timing stands in for it. In the functional mode it
checks that the ``clk`` copy has no path with the cut in place, takes the
cut off and finds the copy (4 path ends, slacks -29.4 and -36.5 ps among
them at SS), puts the cut back, and checks that ``slot_ports`` times the
path. It failed as it should on a copy of the constraints without the cut
("rst_n to issue_stall keeps a path against clk").
