The top level owns every register between the slot's ports and the lanes. It
has six units and the ``LANES`` lanes, which are instantiated in a generate
loop, so lane *i* is ``g_lane[i].u_lane``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Instance
     - Module
     - Edges
     - Contents
   * - ``u_issue``
     - ``vfpu_issue``
     - 0, 1
     - Issue port register, sequencer, ``issue_stall``, micro-op register.
   * - ``u_xbar``
     - ``vfpu_xbar``
     - 2, 3
     - Network select register, crossbar register (``b_in`` of every lane).
   * - ``u_load``
     - ``vfpu_loadport``
     - n, n + 1
     - Load port register, column register.
   * - ``u_collect``
     - ``vfpu_collect``
     - 2 to 10
     - Micro-op valid carried to edge 9, result port register, ``FLAGS``.
   * - ``u_csr``
     - ``vfpu_csr``
     - ``axi_clk``
     - AXI4-Lite slave, ``CTRL``, ``LANE_MASK``, the ``FLAGS`` clear request.
   * - ``u_reset``
     - ``vfpu_reset``
     - 1 to 9
     - Staged copies of ``rst_n``, and ``axi_in_reset``.

Sequencer
~~~~~~~~~

An instruction is accepted at an edge where ``issue_valid`` is high and
``issue_stall`` is low. ``issue_stall`` is the OR of ``~rst_n`` at its pin,
``axi_in_reset`` and the stall register, so acceptance also needs ``rst_n``
high and ``axi_in_reset`` low. ``axi_in_reset`` is an ``axi_clk`` register
loaded with ``~axi_rst_n`` at every ``axi_clk`` edge, so it tells the core
domain what the register domain saw at its last edge. At an accepting edge the issue port register takes the
instruction fields together with ``CTRL`` and ``LANE_MASK``, and from then on
the micro-ops of that instruction never look at the registers again. A
no-operation (``op`` 0 or 3) is accepted like any instruction but leaves the
port register empty.

The port register holds an ``XFORM`` for the whole of its expansion. The
sequencer keeps the position of the pending micro-op k = 3s + j as a step
count s, a chain count j (0 to 2), the rotation r = (``sel`` + s) mod LANES
and two running register numbers, one for a (``ra`` + k) and one for b
(``rb`` + s, held at ``rb`` for ``net`` 3), so that no multiplier or modulo
is needed. The pending micro-op is resolved as below and registered at its
edge 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Lane port
     - Value for micro-op k = 3s + j (an ``FMA`` has k = s = j = 0)
   * - ``uop_raddr_a``
     - (``ra`` + k) mod 64
   * - ``uop_raddr_b``
     - (``rb`` + s) mod 64, or (``rb`` + ((*i* - r) mod LANES)) mod 64 in
       lane *i* when ``net`` is 3
   * - ``uop_raddr_c``
     - (``rc`` + j) mod 64
   * - ``uop_csel``
     - 1 (forwarding register) for s > 0. For s = 0, ``csel`` 0 gives 0,
       ``csel`` 1 gives 1, ``csel`` 2 and 3 give 2 (-0), and ``csel`` 4 to 7
       give 4 + ((``csel`` - 4 + j) mod 4).
   * - ``uop_acc_we``
     - ``acc_we``, for an ``XFORM`` only on its last step (s = ``steps``)
   * - ``uop_acc``
     - (``acc`` + j) mod 4
   * - ``uop_read``
     - 1 for every micro-op
   * - ``uop_valid``
     - bit *i* of the sampled ``LANE_MASK``
   * - other ``uop_*``
     - the sampled instruction fields and ``CTRL``

The micro-op register is built once per lane (34 bits each), so each copy can
stand next to its lane and drives only that lane's pins. A further top copy
holds the micro-op valid, ``net``, ``sel`` and r for the network and for
result collection.

The stall register is loaded at every edge with
``~rst_n | axi_in_reset | busy``, where ``busy`` is high when, after this edge,
the port register will still hold an ``XFORM`` with at least two micro-ops
left to register. The stall therefore falls one edge before the last micro-op
is registered, and the next instruction enters the port register at the same
edge as that micro-op. For example, an ``XFORM`` with two steps accepted at
edge 100 registers its micro-ops at edges 101 to 106, holds ``issue_stall``
high after edges 100 to 104 and lets the next instruction in at edge 106,
whose first micro-op follows at 107. An ``FMA`` never raises ``busy``.

The OR with ``rst_n`` at the pin closes the port in the cycle in which a core
reset begins, which the stall register alone would only do one edge later.
Without it the core would see ``issue_valid`` high and ``issue_stall`` low at
the first reset edge and count as accepted an instruction that the slot drops.
The OR with ``axi_in_reset`` closes the same gap at the start of a register
reset.

The path from the ``rst_n`` pin to the ``issue_stall`` pin is the only one in
the slot with no register at either end. Its ends are the core's registers,
and its budget is what the two port budgets leave: 1,250 ps less 625 ps of
input delay, 500 ps of output delay and 40 ps of uncertainty, or 85 ps. The
other ports' delays count from a reference register at the mean clock
arrival, and on this path that would charge the derates of our own 400 ps
clock network at both ends (61 ps at SS, with no reconvergence credit), for
setup and for hold alike, which leaves no window. So the functional
constraints bound the path from port to port with ``set_max_delay`` and
``set_min_delay``. The timer measures such a bound from the clock edge and
adds the input delay with its reference pin's launch latency, while it takes
the output delay and the uncertainty off the bound with no latency at
capture. The setup bound is therefore one period plus the reference pin's
late arrival and the hold bound its early arrival, which the SDC reads from
the timer once the tree is built. The latency then drops out, and the path
gets exactly its 85 ps at late derate and needs 8 ps at early derate. Before
the tree the latency is 0 and the bounds are 1,250 ps and 0.
In scan shift every port has half the period,
so the path is not timed there, where the ports carry no transfers. The two
pins are 2.7 um apart on the west edge, and the path is an input buffer, one
gate and an output buffer (62.6 ps at SS after routing, runs/ record
signoff-08-outline).

The stall register reaches ``issue_stall`` through the same gate, the
shortest path from a strip register to a port. The layout puts two delay
buffers on the register's output, because at FF the strip's flops arrive
about 25 ps ahead of the lanes' and the flat timing of the slot takes the
lanes' mean as the ports' reference.

Network
~~~~~~~

Operand b of destination lane *i* comes from one source lane, chosen by
``net`` and the micro-op's ``sel`` and rotation r, as the interface
specification's "Network" section gives.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``net``
     - Source lane of destination *i*
   * - 0
     - *i*
   * - 1
     - ``sel`` mod LANES
   * - 2, 3
     - (*i* + r) mod LANES

We decode the choice at edge 2 into a one-hot select of ``LANES`` bits per
destination (36 bits with 6 lanes), so the path from the lanes' ``b_out`` to the
crossbar register at edge 3 is a single AND-OR selector. ``b_out`` leaves the
macro's output register after edge 2 and is the only lane output that is not
registered inside the lane. The crossbar register of each destination is
clock-gated by that lane's ``uop_valid`` carried to edge 2, because a masked
lane ignores ``b_in``. A masked lane still reads its register file and serves
as a source.

A transpose uses ``net`` 3 on a matrix whose row *q* was loaded rotated by *q*
lanes. With ``rb`` = 10 and r = 3, destination 5 takes lane 2, and lane 2 reads
register 10 + ((2 - 3) mod 6) = 15, which holds element 3 of row 5, so
destination 5 gets X[5][3] and every destination gets its element of column 3.

Loads
~~~~~

A load is accepted at an edge where ``load_valid`` and ``rst_n`` are high. The
load port register takes the index and mask once and each lane's 64 bits under
its own clock gate, enabled by that lane's mask bit. At edge n + 1 the column
register gives lane *i* its ``load_valid`` (port valid and mask bit),
``load_index`` and ``load_data``. The lane then writes the macros at n + 3.

Result collection
~~~~~~~~~~~~~~~~~

The top carries the micro-op valid from edge 1 to edge 9 in its own register
chain, so every micro-op gives exactly one beat even when every lane is
masked. At edge 10 the result port register takes ``result_valid`` from that
chain (and from ``rst_n`` at its pin), and for every lane the lane's result
and flags ANDed with the lane's ``result_valid``, so a masked lane shows zero.
The data registers are clock-gated by the beat.

``FLAGS`` is a ``clk`` register reset by ``rst_n`` at its pin. At every beat
it takes the OR of all lanes' flags of that beat. A write of ones to ``FLAGS``
is carried across as a toggle and a held mask, both ``axi_clk`` registers
reset by ``axi_rst_n`` (the mask to 0). The core side keeps a copy of the
toggle without reset, and in the ``clk`` cycle where copy and toggle differ it
clears the mask bits before the beat's flags are ORed in. If the write is
accepted at ``axi_clk`` edge w, the clear happens at edge w + 1, and a flag of
the beat at w + 1 stays set. Because the copy has no reset, a core reset never
turns into a clear. A register reset can flip the toggle back, but the mask is
zero from that same edge, so the resulting clear removes nothing. Two clears
are at least three ``axi_clk`` edges apart, so the held mask never changes
under a pending clear.

Registers
~~~~~~~~~

The slave follows the interface specification, sections "Registers" and
"AXI4-Lite slave". ``s_axi_awready`` and ``s_axi_wready`` are one register,
loaded with ``awvalid & wvalid & ~ready & ~bvalid`` while ``rst_n`` and
``axi_rst_n`` are both high,
and ``s_axi_arready`` works alike with ``rvalid``. A response
counts as pending until the edge after its handshake, so with ``bready`` (or
``rready``) held high one write (or read) is accepted every third ``axi_clk``
edge. The address is decoded in all 8 bits, so an address with either low bit
set reads 0 and ignores writes like any unused address. The fields of
``CTRL``, ``LANE_MASK`` and ``FLAGS`` all lie in byte 0, so ``s_axi_wstrb[0]``
alone decides whether a write changes them. ``ID`` reads 0x5646_0106 with 6
lanes in release 1.0. Read data are registered at the accepting edge from the values before
it, ``FLAGS`` included, which is read across from the ``clk`` domain.

Reset staging
~~~~~~~~~~~~~

``vfpu_reset`` delays ``rst_n`` by a chain of nine registers, and bit d of the
chain is the copy for the registers that capture at edge d. The valid flops of
the three port registers take ``rst_n`` from its pin. Only valid bits and
state are reset, never data.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reset
     - Registers
   * - ``rst_n`` at its pin
     - Issue port register valid, ``issue_stall``, load port register valid,
       ``result_valid``, ``FLAGS``, the AXI ready registers (sampled at
       ``axi_clk`` edges)
   * - delayed by 1
     - Micro-op register valids, column register valids, the lanes' ``rst_n``
       port
   * - delayed by d (2 to 9)
     - Network select valids (2), the carried micro-op valid at edge d
   * - ``axi_rst_n``
     - ``CTRL``, ``LANE_MASK``, ``bvalid``, ``rvalid``, clear toggle and mask,
       ``axi_in_reset`` (set by it), the AXI ready registers

Each lane delays its ``rst_n`` port further by its own registers, so that
every lane register at edge d also sees ``rst_n`` delayed by d.

Let ``rst_n`` be low at edges k to k + L - 1. The micro-op register still
registers a micro-op at edge k, since its reset copy is one edge late, and
nothing after that, because the issue port register was cleared at edge k.
That last micro-op reaches the lane result register at edge k + 8 and would be
a beat at edge k + 9. Every stage at edge d is cleared at edge k + d, behind
the last micro-op, so the forwarding registers and accumulators are cleared at
edge k + 9. A beat needs ``rst_n`` high at its own edge, so a reset of
L = 10 edges suppresses every beat of the micro-ops that were in flight, and
10 is exactly the shortest reset that clears everything in flight. With a
shorter reset the beats at edges k + L to k + 9 still appear. For example,
with L = 3 the micro-ops registered at edges k - 6 to k give their beats at
k + 3 to k + 9.

After a core reset, the first edge with ``rst_n`` high (edge r) accepts a
load, ``issue_stall`` falls after r, and an instruction is accepted from
r + 1. After a register reset, ``axi_in_reset`` falls after the first
``axi_clk`` edge a with ``axi_rst_n`` high, ``issue_stall`` falls after
a + 1, and an instruction is accepted from a + 2. An instruction already
accepted finishes its micro-ops during a register reset, with the values it
sampled.

Paths between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``axi_clk`` are related, and every crossing is a timed,
single-cycle path of at most 1.25 ns, the distance from an edge of one clock
to the next edge of the other. No synchronizer is used.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - From
     - To
   * - ``CTRL``, ``LANE_MASK`` (``axi_clk``)
     - Issue port register (``clk``)
   * - ``axi_in_reset`` (``axi_clk``)
     - Acceptance, ``issue_stall`` and the issue port register valid
   * - Clear toggle and mask (``axi_clk``)
     - Toggle copy and ``FLAGS`` (``clk``)
   * - ``FLAGS`` (``clk``)
     - AXI read data register (``axi_clk``)
   * - ``rst_n`` pin
     - AXI ready registers (``axi_clk``)

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Every register group is behind a ``vfpu_icg`` whose enable is the valid of
the data it takes and whose test enable is ``scan_en``. Valid bits, the reset
chain, ``issue_stall``, ``FLAGS`` and the toggle copy run on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Group
     - Gates
     - Enable
   * - Issue port register, sequencer position
     - 2
     - Accepted ``FMA`` or ``XFORM``; that or an advance
   * - Micro-op register (per lane, top copy)
     - LANES + 1
     - Pending micro-op
   * - Network select, crossbar register per lane
     - 1 + LANES
     - Micro-op at edge 1; lane's ``uop_valid`` at edge 2
   * - Load port register (index and mask, per lane)
     - 1 + LANES
     - Accepted load; and the lane's mask bit
   * - Column register per lane
     - LANES
     - Port valid and the lane's mask bit
   * - Result port register per lane
     - LANES
     - Micro-op valid at edge 9
   * - ``CTRL``, ``LANE_MASK``, clear request; read data
     - 2
     - Accepted write or ``axi_rst_n`` low; accepted read

Scan chain 4\ *i* + k runs from ``scan_in`` through lane *i* to ``scan_out``.
The top's two chains (``clk`` and ``axi_clk``) are stitched after placement,
and until then their ``scan_out`` bits are tied low.

Size
~~~~

Synthesis with the six lanes as black boxes, at the SS corner with the
restricted cell list and a 1.25 ns clock, gave the figures below. The
registers are those that synthesis kept. The register block loses the read
data bits that are zero at every address, and the issue unit the per-lane
copies of ``uop_read``, which equal the top copy of the micro-op valid.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Unit
     - Cells
     - Registers
   * - ``u_load``
     - 1,671
     - 823
   * - ``u_xbar``
     - 2,079
     - 426
   * - ``u_collect``
     - 1,379
     - 450
   * - ``u_issue``
     - 670
     - 266
   * - ``u_csr``
     - 195
     - 55
   * - ``u_reset``
     - 21
     - 10
   * - top itself (tie cells and the 6 lanes)
     - 14
     -
   * - Total
     - 6,029
     - 2,030

About 2,000 of the cells are inverters behind the plain flip-flops, which
have only an inverted output. Paths to and from the lane pins were not timed
in that run, since the black boxes had no timing model.
