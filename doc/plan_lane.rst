A lane holds its slice of the register file (three ``fakeregfile_64x64``
macros behind ``vfpu_regfile``), the operand registers, the complex FMA
datapath (``vfpu_cfma``, with four ``vfpu_mul24`` arrays and two ``vfpu_sum3``
trees), the forwarding register and four accumulators. Every lane is the same
hardened block, placed ``LANES`` times with no parameter override, so a lane
does not know its own number.

All lane signal ports are registered inside the lane, except ``b_out``, which
comes straight from the macro's output register. Inputs are driven by top-level
registers at the edges given below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - 1
     - The slot's ``rst_n`` delayed by one edge.
   * - ``uop_read``
     - in
     - 1
     - 1
     - Read the three copies at the next edge (any micro-op, masked or not).
   * - ``uop_valid``
     - in
     - 1
     - 1
     - This lane computes the micro-op (lane mask applied).
   * - ``uop_raddr_a``, ``uop_raddr_b``, ``uop_raddr_c``
     - in
     - 6 each
     - 1
     - Read addresses of the three copies; b already skewed for this lane.
   * - ``uop_fp16``
     - in
     - 1
     - 1
     - FP16 pair mode.
   * - ``uop_rm``
     - in
     - 2
     - 1
     - Rounding mode.
   * - ``uop_ftz``, ``uop_daz``
     - in
     - 1 each
     - 1
     - Flush subnormal results, treat subnormal inputs as zero.
   * - ``uop_csel``
     - in
     - 3
     - 1
     - Addend for this micro-op: 0 register c, 1 forwarding register, 2 -0,
       4 to 7 accumulator 0 to 3 (resolved by the sequencer).
   * - ``uop_acc_we``, ``uop_acc``
     - in
     - 1, 2
     - 1
     - Write the result into accumulator ``uop_acc``.
   * - ``uop_neg_p``, ``uop_neg_c``, ``uop_conj_b``
     - in
     - 1 each
     - 1
     - Sign controls.
   * - ``b_in``
     - in
     - 64
     - 3
     - Operand b from the crossbar register.
   * - ``load_valid``
     - in
     - 1
     - n + 1
     - Write ``load_data`` into register ``load_index`` (lane mask applied).
   * - ``load_index``
     - in
     - 6
     - n + 1
     - Register number.
   * - ``load_data``
     - in
     - 64
     - n + 1
     - Word to write.
   * - ``b_out``
     - out
     - 64
     - 2
     - Read data of the b copy, for the network.
   * - ``result_valid``
     - out
     - 1
     - 9
     - The lane computed the micro-op now in its result register.
   * - ``result_data``
     - out
     - 64
     - 9
     - Lane result register, which is also the forwarding register.
   * - ``result_flags``
     - out
     - 8
     - 9
     - Flags of that result.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     -
     - The lane's four scan chains.

Stages
~~~~~~

A micro-op enters the lane on the ``uop_`` ports one edge after the sequencer
issued it, at its edge 1. The three macros capture the read addresses at edge
2 while the lane keeps its own copy of the micro-op fields. The macros' read
data change at the next read, so a and c are captured at edge 3, the edge at
which the top captures b from the network, and the operand register puts a,
b and c together at edge 4 (design review R3). The datapath ``vfpu_cfma``
takes a, b and the sign and rounding controls from the operand register and
captures them at edge 5. The lane carries c and the addend select beside it
to edge 6, and the accumulator write fields to edge 8.

.. list-table:: Lane registers by edge
   :header-rows: 1
   :widths: 8 44 26 22

   * - Edge
     - Registers
     - Clock gate enable
     - Reset copy
   * - 2
     - Micro-op copy (``uop_s2``); read-address registers inside the macros
     - ``uop_valid`` (macros on ``clk``)
     - ``rst_s2_n``
   * - 2
     - Load register (``load_index_s2``, ``load_data_s2``)
     - ``load_valid``
     - ``rst_s2_n``
   * - 3
     - ``a_s3``, ``c_s3`` from the macros, ``uop_s3``
     - ``valid_s2``
     - ``rst_s3_n``
   * - 4
     - Operand register ``a_s4``, ``b_s4`` (from ``b_in``), ``c_s4``, ``uop_s4``
     - ``valid_s3``
     - ``rst_s4_n``
   * - 5
     - Datapath stage 1; ``c_s5``, ``csel_s5`` and the accumulator fields
     - ``valid_s4``
     - ``rst_s5_n``
   * - 6
     - Products; fixed addend and one-hot addend selects
     - ``valid_s5``
     - ``rst_s6_n``
   * - 7
     - Aligned terms; accumulator fields
     - ``valid_s6``
     - ``rst_s7_n``
   * - 8
     - Sum and leading-zero count; accumulator fields
     - ``valid_s7``
     - ``rst_s8_n``
   * - 9
     - Result register (forwarding register) and flags
     - ``valid_s8`` or reset
     - ``rst_s9_n``
   * - 9
     - Accumulator k
     - write of k, or reset
     - ``rst_s9_n``

The stage valids ``valid_s2`` to ``valid_s9`` and the load register's valid
run on the free clock. Each is the valid of the stage before it, ANDed with
the reset copy of its row. The other registers of a row are not reset, except
those at edge 9. ``result_valid`` is ``valid_s9``, ``result_data`` is the
result register and ``result_flags`` the flag register. ``b_out`` is the b
macro's read data, with no register of its own.

Multiplier arrays
~~~~~~~~~~~~~~~~~

Each ``vfpu_mul24`` is an unsigned 24x24 AND array whose 24 rows are reduced to
two carry-save rows by four levels of compressors built from XOR and AND-OR
cells: 4:2 (24 to 12 rows), 4:2 (12 to 6), 3:2 (6 to 4) and 4:2 (4 to 2).
In FP16 mode the cross terms are gated off, so the array holds two 12x12
products and, with no negative rows, never carries across bit 24. Edge 5
registers the six rows after the second level (174 live bits) and edge 6 the
two product rows. Alone at SS one array is 3,106 cells and 367 um2, with 20
logic levels before edge 5 and 6 after it. The cut point was chosen from four
trial syntheses, recorded in runs/.

Addend
~~~~~~

The addend is chosen in the cycle between edges 6 and 7 and is captured,
aligned, at edge 7.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``uop_csel``
     - Addend
   * - 0
     - Register c of the micro-op.
   * - 1
     - The forwarding register (the lane's result register).
   * - 2, 3
     - -0 in every part: 0x8000000080000000 in FP32, 0x8000800080008000 in FP16.
   * - 4 to 7
     - Accumulator 0 to 3.

The forwarding register feeds the align stage of the micro-op three edges
behind, through the addend select, the unpacking and the alignment, and back
to the result register through the add, normalize and round stages. This
three-edge loop is the lane's critical path, so the select is kept to one
AND-OR level on the forwarding side. The edge-6 register already holds the
fixed part of the addend (c, -0 or zero) and one-hot selects for the
forwarding register and for each accumulator. The accumulators can't be
folded into the edge-6 register, because one written at a reader's edge 6
must still reach that reader. The timing of these reads gives the outcomes
stated in the interface specification: an accumulator or forwarding register
written by a micro-op issued at edge w is seen by a micro-op issued at w + 3
or later.

Clock gates
~~~~~~~~~~~

Every register group except the valids sits behind its own clock gate
(``vfpu_icg``), enabled by the valid of the micro-op entering it, so an idle
lane clocks only its valids and its reset copies. The lane makes the edge 5 to
9 clocks for the datapath as well and passes them to ``vfpu_cfma``. The
three macros are clocked by ``clk`` directly.

Edges 5 to 8 hold 390 to 980 flops each, and behind one gate that many flops
need a third buffer level, which set the lane's clock insertion. These stages
therefore have several gates with the same enable, and the lane has 27 gates
in all:

.. list-table::
   :header-rows: 1

   * - Edge
     - Gates
     - Flops each
   * - 5
     - one per multiplier array, one for the rest
     - 174, and 182
   * - 6
     - one per multiplier array, one for the rest
     - 88, and 182
   * - 7
     - one per half of each tree's window, one for the rest
     - 240 to 249, and 4
   * - 8
     - one per tree, one for the rest
     - 192, and 4

The low half of a window holds bits 63 to 0 of the three aligned terms and
the lowest term kept for rule 2, the high half bits 127 to 64 and the tree's
control.

A synchronously reset register behind a gate needs the gate open while it is
reset. The edge-9 gate is therefore enabled by ``valid_s8`` or a low
``rst_s9_n``. Each accumulator has a gate of its own, enabled by
``valid_s8``, the micro-op's accumulator write and its index, or by a low
``rst_s9_n``. Its D input is then the D input of the result register
(``result_next`` of ``vfpu_cfma``, which is +0 while ``rst_s9_n`` is low), with
no hold multiplexer. Every gate takes ``scan_en`` as its test
enable, so all of them are open during scan shift.

Reset copies
~~~~~~~~~~~~

The lane's ``rst_n`` is the slot's reset delayed by one edge. The lane
delays it through a chain of eight flops on the free clock, ``rst_s2_n`` to
``rst_s9_n``, each the slot's reset delayed by the edge number in its name,
and every register uses the copy of the edge at which it captures. Only
control state is reset: the stage valids, the load valid, the forwarding
register and the flags (inside ``vfpu_cfma``, through its ``rst_s9_n``
input) and the accumulators. The forwarding register and the accumulators
reset to +0 in both words.

Every stage of one micro-op therefore sees the same sample of the slot's
reset, taken at the edge where the instruction was accepted, so a micro-op
either completes or leaves no trace. For example, with the slot's ``rst_n``
sampled low at edge k alone, the micro-op accepted at edge k - 1 completes at
edge k + 8, and at edge k + 9 the forwarding register and the accumulators
are cleared, just as a micro-op accepted at edge k that wrote +0 to all of
them would have done. The first micro-op that can follow such a reset is
issued at edge k + 2, and if it selects the forwarding register it still
receives the result of the micro-op issued at edge k - 1.

Register file
~~~~~~~~~~~~~

``vfpu_regfile`` holds the three macros (``u_ram_a``, ``u_ram_b``,
``u_ram_c``). All three read on ``uop_read`` at every micro-op, whatever the
lane mask, because the b copy feeds other lanes through the network. The
single write port, shared by the three copies, is driven by the lane's load
register, so a load reaches the macros at edge n + 3.

Our model of the macro (``fakeregfile_64x64``, pins ``rclk``, ``ren_in``,
``raddr_in``, ``rdata_out``, ``wclk``, ``wen_in``, ``waddr_in``,
``wdata_in``, ``wmask_in``) is used in simulation only. It reads at the rising
edge of ``rclk`` when ``ren_in`` is high and holds ``rdata_out`` otherwise.
It writes the bits of ``wdata_in`` whose ``wmask_in`` bit is high at the
rising edge of ``wclk`` when ``wen_in`` is high. A read and a write of one
address at the same edge return the old word. The wrapper ties ``wmask_in``
high and drives both clocks from ``clk``.

Scan
~~~~

The lane has four scan chains on ``scan_in`` and ``scan_out``. They are
stitched after placement, so in the RTL ``scan_in`` is unconnected and
``scan_out`` is tied low.
