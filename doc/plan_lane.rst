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

The lane delays ``rst_n`` further, so that each register at slot edge d takes
the slot's reset delayed by d edges. Only control registers (valid bits,
forwarding register, accumulators) are reset; datapath registers are not.
The forwarding register and the accumulators reset to +0 in both words.

The register file wrapper has one write port, shared by the three copies, and
three read ports. Our model of the macro (``fakeregfile_64x64``, pins
``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``, ``wclk``, ``wen_in``,
``waddr_in``, ``wdata_in``, ``wmask_in``) reads at the rising edge of ``rclk``
when ``ren_in`` is high and holds ``rdata_out`` otherwise. It writes the bits
of ``wdata_in`` whose ``wmask_in`` bit is high at the rising edge of ``wclk``
when ``wen_in`` is high. A read and a write of one address at the same edge
return the old word. The wrapper ties ``wmask_in`` high and drives both clocks
from ``clk``.
