Interface of vfpu_slot
======================

The slot is seen from the DSP core through four ports: the issue port, the
load port, the result port and an AXI4-Lite slave. All of them are synchronous.
The issue, load and result ports are on ``clk`` (1.25 ns) and the AXI4-Lite
slave is on ``axi_clk`` (2.5 ns). Both clocks come from one PLL and their rising
edges are aligned, so every ``axi_clk`` rising edge is also a ``clk`` rising
edge. ``LANES`` sets the width of the lane-sized ports. It is 6 in releases
1.0 and 1.1 and 8 in the eight-lane derivative.

.. list-table:: Configurations
   :header-rows: 1

   * - Configuration
     - ``LANES``
     - ``ID``
     - ``LANE_MASK``, reset
     - ``load_mask``
     - ``load_data``, ``result_data``
     - ``result_flags``
     - ``scan_in``, ``scan_out``
   * - Release 1.0
     - 6
     - 0x5646_0106
     - [5:0], 0x3F
     - 6
     - 384
     - 48
     - 26
   * - Release 1.1
     - 6
     - 0x5646_0206
     - [5:0], 0x3F
     - 6
     - 384
     - 48
     - 26
   * - Eight-lane derivative
     - 8
     - 0x5646_0208
     - [7:0], 0xFF
     - 8
     - 512
     - 64
     - 34

In this document an *edge* is a rising edge of ``clk``. A signal is *sampled at
an edge* when a register captures it there, and a transfer is *accepted at an
edge* when the conditions below hold at that edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``.
   * - ``axi_clk``
     - in
     - 1
     - Register clock, 400 MHz, rising edges aligned with ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - Register reset, active low, synchronous to ``axi_clk``.
   * - ``issue_valid``
     - in
     - 1
     - An instruction is on ``issue_instr``.
   * - ``issue_instr``
     - in
     - 48
     - The instruction (see `Instructions`_).
   * - ``issue_stall``
     - out
     - 1
     - The slot cannot take an instruction at the next edge.
   * - ``load_valid``
     - in
     - 1
     - A register write is on the load port.
   * - ``load_index``
     - in
     - 6
     - Register number, 0 to 63.
   * - ``load_mask``
     - in
     - LANES
     - Bit *i* enables the write in lane *i*.
   * - ``load_data``
     - in
     - 64 x LANES
     - Bits [64i+63:64i] are lane *i*'s word.
   * - ``result_valid``
     - out
     - 1
     - A micro-op result is on the result port.
   * - ``result_data``
     - out
     - 64 x LANES
     - Bits [64i+63:64i] are lane *i*'s result, zero for a masked lane.
   * - ``result_flags``
     - out
     - 8 x LANES
     - Bits [8i+7:8i] are lane *i*'s exception flags, zero for a masked lane.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 8
     - Write byte address.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - Write data handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - Byte enables of the write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - Always OKAY (0).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 8
     - Read byte address.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - Read data handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - Always OKAY (0).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation.
   * - ``scan_in``
     - in
     - 4 x LANES + 2
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4 x LANES + 2
     - Scan chain outputs.

Scan chain *4i+k* (k = 0 to 3) runs through lane *i*. Chain *4 x LANES* holds
the top level's ``clk`` registers and chain *4 x LANES + 1* its ``axi_clk``
registers. The chains are stitched after placement. In the RTL the lane and
top chains are wired port to port and the scan outputs of the top level's own
chains are tied low.

While ``scan_en`` is high the slot's registers shift, and the issue, load,
result and AXI4-Lite ports carry no transfers. The core drives no
instruction then and does not read ``issue_stall``.

Word formats
------------

Every lane word is 64 bits. In FP32 mode it holds one complex number,
``{imag[63:32], real[31:0]}``. In FP16 mode it holds two complex numbers,
``{imag1[63:48], real1[47:32], imag0[31:16], real0[15:0]}``. Both are IEEE 754
binary32 and binary16 encodings.

A lane's 8 flag bits are ``{pair1[3:0], pair0[3:0]}``, each pair ordered as
below. In FP32 mode pair 0 carries the flags and pair 1 is zero. The flags of a
complex result are the OR of those of its real and imaginary parts.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
   * - 0
     - inexact
   * - 1
     - underflow
   * - 2
     - overflow
   * - 3
     - invalid

Instructions
------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - ``op``
     - 0 no operation, 1 ``FMA``, 2 ``XFORM`` (transform), 3 reserved (no operation).
   * - 45
     - ``fp16``
     - 0 one complex FP32 FMA per lane, 1 two complex FP16 FMAs per lane.
   * - 44:39
     - ``ra``
     - Register of operand a.
   * - 38:33
     - ``rb``
     - Register of operand b, read in the source lane chosen by ``net``.
   * - 32:27
     - ``rc``
     - Register of operand c.
   * - 26:24
     - ``csel``
     - Addend: 0 register ``rc``, 1 forwarded result, 2 and 3 no addend,
       4 to 7 accumulator ``csel - 4``.
   * - 23
     - ``acc_we``
     - Write the result into an accumulator.
   * - 22:21
     - ``acc``
     - Accumulator written when ``acc_we`` is set.
   * - 20
     - ``neg_p``
     - Negate the product: the result is -(a*b) + c.
   * - 19
     - ``neg_c``
     - Negate the addend.
   * - 18
     - ``conj_b``
     - Use the complex conjugate of b.
   * - 17:16
     - ``net``
     - b source: 0 own lane, 1 broadcast of lane ``sel``, 2 row of a
       skewed matrix, 3 column of a skewed matrix (see `Network`_).
   * - 15:13
     - ``sel``
     - Lane number or rotation amount, taken modulo LANES.
   * - 12:9
     - ``steps``
     - ``XFORM`` only: number of steps less one (1 to 16 steps).
   * - 8:0
     - reserved
     - Ignored.

"No addend" adds -0, which leaves every product unchanged, a -0 product
included. ``neg_c`` negates whichever addend is chosen, so with "no addend" it
adds +0. The addend read from register ``rc`` (``csel`` 0) comes from the
lane's own register file; only b goes through the network.

``FMA`` is one micro-op. Every enabled lane computes a*b + c on its own
operands, rounded once for each real and imaginary part.

``XFORM`` with S steps is 3S micro-ops. It runs three accumulation chains
(j = 0, 1, 2) over S steps (s = 0 to S-1), interleaved so that micro-op
k = 3s + j belongs to chain j. Micro-op k has:

- a from register (``ra`` + k) mod 64,
- b through the network as ``net`` says, from register (``rb`` + s) mod 64
  for ``net`` 0 to 2 and as `Network`_ gives for ``net`` 3,
- for s = 0, the addend that ``csel`` names, with register (``rc`` + j) mod 64
  for ``csel`` 0 and accumulator (``csel`` - 4 + j) mod 4 for ``csel`` 4 to 7;
  for s > 0, the forwarded result, which is that of micro-op k - 3 of the same
  chain,
- when ``acc_we`` is set and s = S-1, a write of accumulator (``acc`` + j) mod 4,
- every other field as in the instruction.

A matrix-vector product y = Mx with three rows is an ``XFORM`` whose matrix is
stored with element M[j][s] in register ``ra`` + 3s + j and whose vector
element x[s] is in register ``rb`` + s.

Network
-------

Operand b of lane *i* is read in one source lane and carried to lane *i* by
the network. The rotation of micro-op k = 3s + j is r = (``sel`` + s) mod
LANES, so it is ``sel`` for an ``FMA`` and advances by one at every step of an
``XFORM``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - ``net``
     - Source lane of lane *i*
     - Register read in source lane *l*
   * - 0
     - *i*
     - (``rb`` + s) mod 64
   * - 1
     - ``sel`` mod LANES
     - (``rb`` + s) mod 64
   * - 2
     - (*i* + r) mod LANES
     - (``rb`` + s) mod 64
   * - 3
     - (*i* + r) mod LANES
     - (``rb`` + ((*l* - r) mod LANES)) mod 64, the same at every step

Nets 2 and 3 serve a LANES x LANES matrix X that is stored skewed: row *q* is
in register B + *q*, rotated by *q* lanes, so lane (*c* + *q*) mod LANES holds
X[*q*][*c*]. The DSP core rotates each row by its own number before the load
that writes it. With ``rb`` = B + *q* and r = *q*, ``net`` 2 gives lane *i* the
element X[*q*][*i*], so row *q* arrives in lane order. With ``rb`` = B and
r = *c*, ``net`` 3 gives lane *i* the element X[*i*][*c*], which is column *c*
of X, or row *c* of its transpose. Each source lane reads one register and
every lane gets an element of the same row or column, so a whole row of either
X or its transpose moves in one cycle.

An ``XFORM`` with ``net`` 2, ``rb`` = B + *q* and ``sel`` = *q* therefore
reads rows *q*, *q* + 1 and so on in lane order, and one with ``net`` 3,
``rb`` = B and ``sel`` = *c* reads columns *c*, *c* + 1 and so on, wrapping to
column 0 after column LANES - 1. For example, with 6 lanes, ``sel`` = 2 and
``rb`` = 10, step 1 of a ``net`` 3 transform has r = 3. Lane 5 takes lane 2,
which reads register 10 + ((2 - 3) mod 6) = 15 and holds X[5][3].

A plain vector, loaded without rotation, moves through ``net`` 2 of an
``FMA`` as a rotation by ``sel``: lane *i* takes lane (*i* + ``sel``) mod
LANES.

Issue port
----------

An instruction is accepted at an edge where ``issue_valid`` is high and
``issue_stall`` is low. The slot samples the rounding mode, flush control and
lane mask with the instruction, so each micro-op uses the register values that
held at the edge where its instruction was accepted.

``issue_stall`` is high in a cycle for any of the reasons below. The first is
logic from the ``rst_n`` pin, the others come from registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reason
     - Cycles with ``issue_stall`` high
   * - Core reset
     - Every cycle in which ``rst_n`` is low, and the cycle after each edge at
       which ``rst_n`` was low.
   * - Register reset
     - From the cycle after the first ``axi_clk`` edge with ``axi_rst_n``
       low to the cycle after the first ``axi_clk`` edge with it high.
   * - Transform
     - After an ``XFORM`` of S steps is accepted at edge e, the cycles up to
       edge e + 3S - 1. A core reset clears the sequencer and ends it.

The core therefore never sees ``issue_valid`` high and ``issue_stall`` low at
an edge at which the slot refuses the instruction. An instruction driven at
the first edge of a core reset is refused, and the core keeps it on the port
until ``issue_stall`` falls. The next instruction after an ``XFORM`` is accepted
at edge e + 3S, so its first micro-op follows the last one of the transform
with no gap. ``FMA`` and no-operation instructions do not raise the stall, so
one instruction can be accepted at every edge.

Results
-------

Every micro-op gives one result beat on the result port, in issue order. An
instruction accepted at edge e (driven in cycle t, which ends at e) has micro-op
k on the result port in cycle t + 11 + k, that is ``result_valid`` is high
after edge e + 10 + k and is sampled by the core at edge e + 11 + k. A
no-operation instruction gives no beat. The issue-to-result latency seen by the
compiler is therefore 11.

Load port
---------

A load is accepted at an edge where ``load_valid`` and ``rst_n`` are high. There
is no stall: the slot takes one load at every edge. Lane *i* writes
``load_data[64i+63:64i]`` into register ``load_index`` if ``load_mask[i]`` is
set, in all three copies of its register file. A load accepted at edge n is
written at edge n + 3.

Forwarding and accumulators
---------------------------

Each lane keeps its latest result in the forwarding register and has four
accumulators, each reset to +0. A micro-op that selects the forwarded result
reads the forwarding register three edges after its issue edge, so it receives
the result of the latest micro-op issued three or more edges before it (in a
stream without gaps, exactly three). A micro-op that writes an accumulator does
so at the same edge as the forwarding register. In FP16 mode both registers hold
both pairs.

A masked lane (lane mask bit clear) computes nothing for that micro-op: its
forwarding register and accumulators keep their values, and its result and
flags on the result port are zero. Its register file still serves reads for the
network.

Registers
---------

All registers are 32 bits wide at word addresses. Reads of other addresses,
an address with either of its two low bits set among them, return 0 and writes
to them are ignored. Unused register bits read as 0, and writes to ``ID``
and ``STATUS`` are ignored. Bytes whose ``s_axi_wstrb`` bit is clear are not written, and
since every field lies in byte 0, ``s_axi_wstrb[0]`` alone decides whether a
write changes a register.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - read, write
     - 0
     - [1:0] rounding mode (0 RNE, 1 RTZ, 2 RDN, 3 RUP); [2] ``ftz``, flush
       subnormal results to zero; [3] ``daz``, treat subnormal inputs as zero.
   * - 0x04
     - ``LANE_MASK``
     - read, write
     - all LANES bits set
     - [LANES-1:0] lane *i* computes when bit *i* is set.
   * - 0x08
     - ``FLAGS``
     - read, write 1 to clear
     - 0
     - [7:0] sticky flags, the OR of ``result_flags`` over all lanes and all
       beats since they were last cleared, in the layout of one lane's flags.
   * - 0x0C
     - ``ID``
     - read
     - 0x5646_02xx
     - [7:0] LANES, [15:8] version 2, [31:16] 0x5646.
   * - 0x10
     - ``STATUS``
     - read
     - see `Status`_
     - [0] ``busy``, an accepted instruction still has a beat to put on the
       result port (see `Status`_).

``CTRL`` and ``LANE_MASK`` are in the ``axi_clk`` domain and are reset by
``axi_rst_n`` alone. ``FLAGS`` is in the ``clk`` domain, gathered by result
collection at the edge where a beat is put on the result port, and is reset by
``rst_n`` alone.

The version in ``ID`` names the register map. Release 1.0 of the slot has
version 1 and no ``STATUS``, so address 0x10 reads 0 there. Release 1.1 has
version 2 and adds ``STATUS``. With 6 lanes ``ID`` reads 0x5646_0106 in
release 1.0 and 0x5646_0206 in release 1.1. The eight-lane derivative keeps
release 1.1's register map, and its ``ID`` reads 0x5646_0208 (version 2,
8 lanes).

Status
------

``STATUS.busy`` lets an AXI master that reads ``FLAGS``, or that is about to
write ``CTRL`` or ``LANE_MASK``, find out whether every instruction accepted
so far has put all of its beats on the result port. ``busy`` is high while the
sequencer holds a micro-op and while a micro-op is on its way from issue to
the result port register. It is not a register of its own. Like ``FLAGS`` it
belongs to the ``clk`` domain, and a read returns its value from the ``clk``
cycle that ends at the accepting ``axi_clk`` edge, which is also a ``clk``
edge.

Take an instruction accepted at edge e that has K micro-ops: K = 1 for an
``FMA`` and K = 3S for an ``XFORM`` of S steps. Its last beat is put on the
result port at edge e + K + 9 and sampled by the core at edge e + K + 10 (see
`Results`_). With no other instruction in flight, ``busy`` rises after edge e
and falls after edge e + K + 9. A read accepted at edge A then returns:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Read accepted at edge A
     - ``busy``
     - Reason
   * - A <= e
     - 0
     - The instruction is not yet counted at the edge that accepts it.
   * - e + 1 <= A <= e + K + 9
     - 1
     - At A = e + K + 9 the last beat is being put on the port.
   * - A >= e + K + 10
     - 0
     - The last beat was on the port by the cycle that ends at A.

For example, a single ``FMA`` accepted at edge e reads busy from e + 1 to
e + 10. A stream of ``FMA`` instructions accepted at every edge from e to
e + n - 1 keeps ``busy`` high from e + 1 until its last beat at e + n + 9,
and a read at e + n + 10 returns 0. An ``XFORM`` of 2 steps accepted at edge
e has its beats at e + 10 to e + 15, and reads return 1 from e + 1 to e + 15.
An instruction accepted at e + 3S, right behind an ``XFORM``, keeps ``busy``
high without a gap. Reads are accepted only at ``axi_clk`` edges, which are
every other edge, so a master sees at most one of two neighbouring edges in
these tables. No-operation instructions have no micro-op and leave ``busy``
alone.

A core reset that begins at edge R0 clears the sequencer at R0, and the
micro-ops of an ``XFORM`` that were still to be expanded are dropped and no
longer counted. Micro-ops issued before R0 keep moving and are counted until
the edge at which their beat is put on the port, or would have been had
``rst_n`` been high there (a beat is dropped at an edge with ``rst_n`` low).
The last of them, issued at R0 - 1, is therefore counted by reads accepted up
to edge R0 + 9, and its beat is dropped if the reset lasts 10 edges or more.

After a core reset of L edges, ``rst_n`` is first high again at edge
r = R0 + L, and the first access can be accepted at r + 2 if r is an
``axi_clk`` edge and at r + 3 otherwise (see `Resets`_). That first read
shows work from before the reset only if it comes no later than R0 + 9, which
takes 2 <= L <= 7 when r is an ``axi_clk`` edge and 2 <= L <= 6 otherwise. After a core reset of 8
edges or more it returns 0, unless an instruction was accepted after the
release and before the read's accepting edge, which can happen because
instructions are accepted from r + 1.

A register reset leaves ``busy`` alone, since it stops no micro-op. An
instruction accepted at the register reset's first ``axi_clk`` edge, or
before it, is still counted by the first read after the register reset if its
last beat comes late enough. For example, an ``XFORM`` of 16 steps
accepted at that edge keeps ``busy`` high for 57 edges. So ``STATUS`` has no
reset value of its own, and reads 0 after a reset only once the work in
flight has drained.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` rise together for one cycle after both ``s_axi_awvalid`` and
``s_axi_wvalid`` are seen high with no write response pending, so address and
data are accepted at the same ``axi_clk`` edge. The register is written at that
edge and ``s_axi_bvalid`` rises after it. ``s_axi_arready`` rises for one cycle
after ``s_axi_arvalid`` is seen high with no read data pending; the read data
are the register's value before the accepting edge and ``s_axi_rvalid`` rises
after it. A response counts as pending up to the edge at which the master
takes it, so a stream of writes (or of reads) is accepted at most at every
third ``axi_clk`` edge.

The ready outputs come from ``axi_clk`` registers. They are low in every
``axi_clk`` cycle that follows an ``axi_clk`` edge at which ``rst_n`` or
``axi_rst_n`` was low, so an access is accepted only if both resets were high at
the ``axi_clk`` edge before it. The register domain sees ``rst_n`` only at
``axi_clk`` edges, which are every other ``clk`` edge, so every core reset of
2 edges or more (see `Resets`_) spans at least one of them. A core reset of
one edge between two ``axi_clk`` edges, which is outside that rule, leaves
the ready outputs and the accesses alone, and the core domain still clears
``FLAGS``. As AXI requires, the master holds its valid
outputs low while ``axi_rst_n`` is low.

An access whose ready output rose at the last ``axi_clk`` edge before a core
reset is still accepted at the reset's first ``axi_clk`` edge, and completes
with its response. That edge is the reset's first edge R0 when R0 is an
``axi_clk`` edge, and R0 + 1 otherwise. In the second case the core domain
has already seen one edge of the reset, so a read there returns ``FLAGS`` as
cleared (0), and ``STATUS`` as `Status`_ gives for R0 + 1. A write there reaches ``CTRL`` or ``LANE_MASK``, which the
core reset leaves alone, a clear of ``FLAGS`` has no effect because ``FLAGS``
is being reset, and a read returns the value before that edge. The ready
outputs can't follow ``rst_n`` within the cycle, because the port budgets
leave no time for a path from the ``rst_n`` pin to them: 625 ps of input delay
after a ``clk`` edge and 1,375 ps of output delay before the next ``axi_clk``
edge, which can be 1.25 ns later.

Where requests meet
-------------------

The table covers every pair of requests that can meet on one register,
address or resource, with the outcome of the RTL. The last column names the
testbench runs (``make sim``) that check it. In release 1.1 the run
``protocol`` also runs every ``STATUS`` case (``make eco-sim``), and
``+test=status`` runs them alone. An instruction and a load
on their own ports never block each other, and their only common resource is
the register file.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Testbench run
   * - Load and read of one register
     - A micro-op issued at edge m reads the register file at edge m + 2, and
       a load accepted at edge n writes it at edge n + 3. The read returns
       the old value when m <= n + 1 and the new value when m >= n + 2. At
       m = n + 1 the read and the write share an edge, and the macro returns
       the old word. That is the behaviour of the macro model in the RTL,
       since the kit gives no functional model of this two-port macro. An
       instruction and a load accepted at the same edge (m = n) read the old
       value.
     - ``collisions`` (distances 1 to 4, each operand and the network),
       ``protocol``
   * - Load and result write of one register
     - Cannot happen. The load port is the only writer of the register
       files. Results go to the result port, the forwarding register and
       the accumulators.
     -
   * - Two loads to one register
     - They are written in acceptance order, so the later one stays. With
       different lane masks each lane keeps the latest load that was enabled
       for it.
     - ``collisions``
   * - Load while an ``XFORM`` is expanding
     - Allowed. Each micro-op follows the load rule above with its own issue
       edge.
     - ``collisions``
   * - Load at an edge with ``rst_n`` low
     - Not accepted, and the port gives no sign of it because it has no
       stall. A load accepted before the reset began is still written.
     - ``protocol``, ``core_reset``
   * - Accumulator read within three edges of its write
     - The writer issued at edge w writes at edge w + 9, and a reader issued
       at edge r reads at edge r + 6 (it is sampled into the align register
       at r + 7). A reader issued at w + 1 or w + 2 gets the earlier value,
       one issued at w + 3 or later the new value. A micro-op that names one
       accumulator both as its addend and for its write reads the value
       before its own write.
     - ``collisions``
   * - Two writes of one accumulator
     - Written in issue order, so the later micro-op's result stays.
     - ``collisions``
   * - Forwarded result with no micro-op three edges earlier
     - The forwarding register still holds the latest result, from the
       latest micro-op issued more than three edges earlier, or +0 after a
       reset.
     - ``collisions`` (gaps of 0 to 6)
   * - AXI write of ``CTRL`` or ``LANE_MASK`` and an instruction accepted at
       the same edge
     - The issue port register samples the registers as they stood before
       the edge, so the instruction takes the old values. An instruction
       accepted at the next ``clk`` edge takes the new ones. ``CTRL`` and
       ``LANE_MASK`` are sampled once, at acceptance, and every micro-op of
       an ``XFORM`` uses those values, whatever is written during its
       expansion.
     - ``protocol`` (FMAs accepted before, at and after the edge of a
       ``LANE_MASK`` write, and a ``CTRL`` or ``LANE_MASK`` write in the
       middle of an ``XFORM``), ``collisions``
   * - AXI read and write of one register at the same edge
     - Both are accepted. The read returns the value before the write. A
       read of ``FLAGS`` beside a write of ones to ``FLAGS`` shows the flags
       before the clear, which acts one ``clk`` edge later.
     - ``protocol``
   * - AXI read and write of different registers at the same edge
     - Both are accepted and take effect independently. The read returns
       its register's value before the edge.
     - ``protocol`` (read of ``FLAGS`` beside a write of ``CTRL``)
   * - Write address and write data offered at different edges
     - The order is free. The slave waits until it has seen both valids
       high and then takes address and data at one edge.
     - not covered, the bench offers both together
   * - Flag clear in the cycle a flag is set
     - A write of ones to ``FLAGS`` accepted at ``axi_clk`` edge w flips a
       toggle and holds the written bits as a mask. The core domain turns
       the toggle into a clear of exactly one ``clk`` cycle, so the clear
       acts at the ``clk`` edge w + 1 alone. At that edge a set wins. A flag
       raised by the beat put on the result port at w + 1 stays set, and
       one raised at edge w or earlier is cleared. Flags raised from w + 2
       on are not touched. A write of ``FLAGS`` with ``s_axi_wstrb[0]`` low
       clears nothing.
     - ``protocol`` (beats at w, w + 1 and w + 2), ``flags``
   * - Read of ``STATUS`` and an instruction accepted at the same edge
     - The read returns ``busy`` as it stood before the edge, so the
       instruction is not counted. A read at the next ``axi_clk`` edge
       counts it.
     - ``protocol``
   * - Read of ``STATUS`` and the last beat of the work in flight
     - A read at the edge that puts the last beat on the port returns 1, and
       a read at the edge after it returns 0. Only one of the two is an
       ``axi_clk`` edge.
     - ``protocol`` (both parities of the last beat's edge)
   * - Write of ``STATUS`` or ``ID``
     - Ignored, with an OKAY response, and a read of the same register at
       the same edge is not affected.
     - ``protocol``
   * - Read of ``FLAGS`` and a flagged beat at the same edge
     - The read returns ``FLAGS`` as it stood before the edge, so the
       beat's flags appear only in a later read.
     - ``protocol``, only with flags that were set already
   * - Core reset while AXI traffic runs
     - A response already pending completes as usual, since ``s_axi_bvalid``
       and ``s_axi_rvalid`` do not depend on ``rst_n``. An access whose
       ready rose at the last ``axi_clk`` edge before the reset is accepted
       at the reset's first ``axi_clk`` edge (see `AXI4-Lite slave`_). Any
       other access waits for the ``axi_clk`` edge after the first one at
       which ``rst_n`` is high again. ``CTRL`` and ``LANE_MASK`` keep their
       values and ``FLAGS`` is cleared.
     - ``protocol`` (accesses at the first edge of a core reset, traffic
       during a core reset), ``core_reset``
   * - Register reset while a transform expands
     - The ``XFORM`` finishes all of its micro-ops with the values it
       sampled. ``issue_stall`` is high from the cycle after the first
       ``axi_clk`` edge at which ``axi_rst_n`` is low (edge A0). An
       instruction accepted at A0 itself still takes the old ``CTRL`` and
       ``LANE_MASK``. Loads, results and ``FLAGS`` go on.
     - ``protocol`` (register reset in the middle of an ``XFORM``, an
       instruction held across a register reset), ``axi_reset`` (register
       resets between FMAs)
   * - AXI valid held high at an ``axi_clk`` edge with ``axi_rst_n`` low
     - Outside the protocol, since the master must hold its valids low in
       reset. If the ready rose at the edge before, the handshake completes
       at that edge, but the register domain is reset instead of written and
       no response or read data follow.
     - not covered
   * - ``issue_valid`` while ``issue_stall`` is high
     - Refused, with no effect. ``issue_instr`` is not sampled. The
       instruction is accepted at the first edge at which ``issue_stall`` is
       low, if the core still offers it then.
     - ``xform``, ``protocol`` (the bench checks ``issue_stall`` before
       every edge)
   * - ``issue_valid`` while ``rst_n`` is low
     - Refused, because ``issue_stall`` is high in every cycle in which
       ``rst_n`` is low and in the cycle after each edge at which it was
       low. An instruction held on the port through a core reset is
       accepted once, at edge r + 1 after the release edge r.
     - ``protocol`` (core resets of 10 edges, and of 1 edge, which is
       outside the rule of `Resets`_)
   * - Core reset while ``STATUS`` shows work in flight
     - The sequencer is cleared at the reset's first edge and the rest of
       an expanding ``XFORM`` is dropped. Issued micro-ops are counted until
       their beat edge, and beats at edges with ``rst_n`` low are dropped.
       A read accepted at the reset's first ``axi_clk`` edge returns the value
       before it. The first read after a reset of 8 edges or more returns
       0, or 1 if an instruction was accepted after the release and before
       the read's edge. After shorter resets it can still show the micro-ops
       issued before the reset (see `Status`_).
     - ``protocol`` (core resets of 2, 6, 7, 8, 9 and 10 edges, and of 1
       edge outside the rule of `Resets`_, starting at both parities against
       ``axi_clk``, in the middle of
       an ``XFORM`` and of an ``FMA`` stream, and the first read after each)
   * - Register reset while ``STATUS`` shows work in flight
     - ``busy`` is not affected. The first read after the reset returns it
       as usual.
     - ``protocol`` (register resets of 1 to 5 ``axi_clk`` edges with an
       ``FMA``, and of 10 with an ``XFORM`` of 16 steps, accepted at the
       first edge, and the first read after each)
   * - The two resets against each other
     - The order is free. Each reset may be asserted and released while the
       other domain runs, and each acts as `Resets`_ gives.
     - ``protocol``, ``core_reset``, ``axi_reset``

Resets
------

Both resets are synchronous and active low. ``rst_n`` is held low for at least
10 ``clk`` edges after power-up, which clears everything in flight from any
start state, and for at least 2 ``clk`` edges at any later reset. Every
outcome in this specification holds for resets that keep this rule, and the
few cases of a core reset of one edge are marked as outside it. After such a
reset, low at edge R0 alone, ``rst_n`` is high again at edge r = R0 + 1, and
the forwarding registers and the accumulators are cleared at edge R0 + 9,
the edge at which the micro-op issued at r + 1 = R0 + 2 samples them, so
that micro-op reads their values from before the reset instead of +0.

The issue, load and result port registers take ``rst_n`` from its pin, so no
transfer is accepted or presented at an edge where ``rst_n`` is low. Every
later pipeline stage takes a copy of ``rst_n`` delayed by its own depth, so
the reset passes down the pipeline behind the last transfer accepted before
it and the release passes behind the first transfer accepted after it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Refuses instructions and loads, holds ``result_valid`` low and
       ``issue_stall`` high, clears the sequencer, the forwarding registers,
       the accumulators and ``FLAGS``, and holds the AXI ready outputs low
       after every ``axi_clk`` edge at which it is low.
       Micro-ops accepted before the reset keep moving, but no beat is put on
       the result port at an edge where ``rst_n`` is low. A reset held for at
       least 10 edges therefore clears everything in flight, and with it
       ``STATUS.busy``. A load accepted before the reset is still written.
       The register files, ``CTRL`` and ``LANE_MASK`` keep their contents.
   * - ``axi_rst_n`` alone
     - Returns ``CTRL`` and ``LANE_MASK`` to their reset values, drops any
       pending write response or read data, and holds the AXI ready outputs
       low. The issue port refuses instructions and ``issue_stall`` is high
       from the cycle after the first ``axi_clk`` edge at which ``axi_rst_n``
       is low. An instruction accepted at that edge, and every instruction
       already accepted, finishes with the values it sampled. Loads, results,
       ``FLAGS`` and ``STATUS.busy`` are not affected.
   * - Both
     - Both of the above.

After a reset ends, a load can be accepted at the first edge at which
``rst_n`` is high (edge r). ``issue_stall`` falls after edge r, so an
instruction can be accepted from edge r + 1. After ``axi_rst_n`` is first
high at ``axi_clk`` edge a, ``issue_stall`` falls after edge a + 1 and an
instruction can be accepted from edge a + 2. After a reset that spans an
``axi_clk`` edge, an AXI access can be accepted from the ``axi_clk`` edge
after the first one at which both resets are high. A master that held its
valid outputs through a core reset is accepted there. After a register
reset the master raises its valid outputs after edge a at the earliest, so
its first access is accepted at a + 4. Reset lengths are counted
in ``clk`` edges, so a register reset always spans an even number of them.
