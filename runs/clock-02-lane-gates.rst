Lane clock insertion within its 180 ps share
============================================

The lane's own tree put its latest flop 200.3 to 201.8 ps behind the lane's
clock pin at SS on late wires (``make checks`` at 7de21a1), against the
plan's 180 ps share of the 595 ps insertion limit. The earlier attempts are
in clock-01-lane-tree.

Cause
-----

A scratch report of the routed lane listed every clock gate with the flops
behind it and the arrivals at its pins (SS, late derate, with the port's
small driver):

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Levels behind the gate
     - Clock at the gate (ps)
     - Flops (ps)
   * - ``u_icg_s7``
     - 982
     - 3
     - 59.7
     - 202.5 to 212.3
   * - ``u_icg_s5``
     - 878
     - 3
     - 59.5
     - 199.6 to 207.9
   * - ``u_icg_s6``
     - 534
     - 3
     - 59.1
     - 197.1 to 205.6
   * - ``u_icg_s8``
     - 388
     - 2
     - 95.9
     - 208.3 to 218.0
   * - ``u_icg_s2``
     - 14
     - 1
     - 178.7
     - 226.1 to 226.9

The three large groups needed a third buffer level behind their gate, and the
tree builder padded every other branch up to them, the small ones with whole
buffers that overshot (``u_icg_s2`` is the latest flop of the lane).

Changes
-------

Each was routed and measured with the project's clock check on the whole
slot (lane and top rebuilt), in a scratch checkout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Lane tree at SS (ps)
     - Lane cells
     - Lane setup at SS (flow, ps)
   * - None (7de21a1)
     - 200.3 to 201.8
     - 38,755
     - +22.5
   * - One gate per multiplier array at edges 5 and 6, per window half at
       edge 7, and per tree at edge 8, each with one more gate for the rest
       of the stage (RTL, 27 gates)
     - 185.7 to 187.0
     - 38,450
     - +20.4
   * - and the tree built for the top's BUFx16f that drives the pin, so
       without a root buffer
     - 181.0 to 181.2
     - 38,663
     - +20.4
   * - and x2 and x3 LVT buffers in the tree's list, for finer padding
     - 175.1 to 175.3
     - 38,871
     - +22.6

Two other tries gave nothing and were dropped. The tree builder's option to
copy clock gates made no copy at all, and the tree came out identical. Every
gate resized to the x4 LVT gate before the tree took 8 ps more in the gate
itself, and the tree settled at the same arrivals as before.

With all three changes the slot's insertion is 436 ps of 595 and its skew
34.6 ps of 100 at SS (``make checks`` at 225b2ce), and the lane's whole
sign-off passes with +35.7 ps of setup at SS and +13.6 ps of hold at FF.

Side effects
------------

- The lane's own sign-off drives its clock port with the limits' small port
  driver, which now feeds five tree buffers directly. It reads the lane's mean
  clock arrival as 257 ps at SS (188 ps before), with 24 ps of skew. In the
  slot the pin hangs on a BUFx16f of the top's H-tree, and the integration
  notes ask for that strength.
- The top balances its strip to the lane view's clock paths. Read at zero
  slew and without derate, the view now put the lanes 14 ps early, and the
  strip stopped within half a buffer below that. In the flat timing of the
  slot the stall register's path to ``issue_stall`` then missed hold by
  12.4 ps at FF. The strip's target now reads the view at the lane pins' slew
  with the late derate, the strip stops at or past it, and two delay buffers
  lengthen that one short path: the flat timing reads +8.9 ps of hold at FF.
- The lane's synthesized cell count fell from 36,028 to 35,813 and the
  mutant check drew one new survivor, which the mutants record answers.
