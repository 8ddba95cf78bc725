// Self-checking top-level testbench of vfpu_slot
`timescale 1ns/1ps

module vfpu_tb;

  localparam int LANES = vfpu_pkg::LANES;
  localparam int DATA_BITS = 64 * LANES;
  localparam int FLAG_BITS = 8 * LANES;
  localparam int SCAN_CHAINS = 4 * LANES + 2;
  localparam int LATENCY = 11;
  localparam int RESET_CYCLES = 16;
  localparam int PROGRAM_DEPTH = 1 << 16;
  localparam int MISMATCH_PRINTS = 5;
  localparam int ERROR_PRINTS = 20;
  localparam int BEAT_TIMEOUT = 400;
  localparam int AXI_TIMEOUT = 64;
  localparam logic [LANES-1:0] ALL_LANES = '1;

  // Program record kinds
  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_LOAD = 4'd1;
  localparam logic [3:0] KIND_ISSUE = 4'd2;
  localparam logic [3:0] KIND_IDLE = 4'd3;
  localparam logic [3:0] KIND_AXI_WRITE = 4'd4;
  localparam logic [3:0] KIND_AXI_READ = 4'd5;
  localparam logic [3:0] KIND_EXPECT = 4'd6;
  localparam logic [3:0] KIND_CORE_RESET = 4'd7;
  localparam logic [3:0] KIND_AXI_RESET = 4'd8;
  localparam logic [3:0] KIND_WAIT = 4'd9;
  localparam logic [3:0] KIND_FLUSH = 4'd10;
  localparam logic [3:0] KIND_UNUSED = 4'd15;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_LANE_MASK = 8'h04;
  localparam logic [7:0] ADDR_FLAGS = 8'h08;
  localparam logic [7:0] ADDR_ID = 8'h0C;

  // Instruction opcodes
  localparam logic [1:0] OP_FMA = 2'd1;
  localparam logic [1:0] OP_XFORM = 2'd2;

  // FP32 constants used by the directed checks
  localparam logic [31:0] FP32_ONE_PLUS_ULP = 32'h3F80_0001;
  localparam logic [31:0] FP32_TWO_POW_127 = 32'h7F00_0000;
  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP32_TWO_POW_MINUS_30 = 32'h3080_0000;

  localparam logic [31:0] CTRL_RNE = 32'h0;
  localparam logic [31:0] CTRL_RUP = 32'h3;

  localparam logic [7:0] FLAG_INEXACT = 8'h01;
  localparam logic [7:0] FLAG_OVERFLOW = 8'h04;

  typedef struct packed {
    logic flush;
    logic [63:0] flags;
    logic [511:0] data;
  } expect_t;

  // Ports of the slot
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b0;

  logic issue_valid = 1'b0;
  logic [47:0] issue_instr = '0;
  logic issue_stall;

  logic load_valid = 1'b0;
  logic [5:0] load_index = '0;
  logic [LANES-1:0] load_mask = '0;
  logic [DATA_BITS-1:0] load_data = '0;

  logic result_valid;
  logic [DATA_BITS-1:0] result_data;
  logic [FLAG_BITS-1:0] result_flags;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vfpu_slot dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .issue_valid   (issue_valid),
    .issue_instr   (issue_instr),
    .issue_stall   (issue_stall),
    .load_valid    (load_valid),
    .load_index    (load_index),
    .load_mask     (load_mask),
    .load_data     (load_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_flags  (result_flags),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  //
  // axi_clk toggles at every clk rising edge, so its rising edges fall on
  // every other clk rising edge. next_edge_is_axi is set before the edge so
  // that the monitors never race the clock assignment.
  real period_ns = 1.25;
  bit next_edge_is_axi = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      next_edge_is_axi = ~axi_clk;
      clk = 1'b0;
    end
  end

  // Bench state
  //
  // Edge E is the E-th rising edge of clk and ends cycle E. The bench drives
  // every input at a falling edge of clk and reads every output there, so the
  // values read after edge E are those of cycle E + 1. issue_stall alone is
  // also read a quarter period before each rising edge, because its rst_n
  // term follows a reset driven at the falling edge within the same cycle.
  string test_name;
  string cases_dir;
  string program_name;
  int unsigned watchdog_cycles;

  int unsigned edge_count = 0;
  bit axi_edge = 1'b0;
  bit checks_on = 1'b0;
  logic rst_n_at_edge = 1'b0;
  logic axi_rst_n_at_edge = 1'b0;
  logic bready_at_edge = 1'b0;
  logic rready_at_edge = 1'b0;

  // Register reset as the latest axi_clk edge at or before this edge and
  // the previous one saw it, and the edges where it began and ended
  bit register_reset_now = 1'b1;
  bit register_reset_before = 1'b1;
  int unsigned axi_reset_edge = 0;
  int unsigned axi_release_edge = 0;

  logic stall_registered = 1'b1;
  logic stall_before_edge = 1'b1;

  bit issue_accepted = 1'b0;
  int unsigned issue_accept_edge = 0;
  int unsigned instructions_accepted = 0;
  int unsigned micro_ops_accepted = 0;
  int unsigned beats_dropped = 0;
  int unsigned beat_due[$];
  bit stall_busy = 1'b0;
  int unsigned stall_busy_last = 0;

  expect_t expect_queue[$];
  int unsigned expect_pushed = 0;
  int unsigned flush_requests = 0;
  int unsigned flushes_done = 0;
  int unsigned beats_checked = 0;
  int unsigned beats_seen = 0;
  int unsigned mismatches = 0;
  int unsigned errors = 0;
  int unsigned last_beat_edge = 0;

  logic [7:0] flags_model = '0;
  logic [7:0] flags_model_before = '0;
  int unsigned flags_clear_edge = 0;
  logic [7:0] flags_clear_bits = '0;

  logic bvalid_last = 1'b0;
  logic [1:0] bresp_last = '0;
  logic rvalid_last = 1'b0;
  logic [31:0] rdata_last = '0;
  logic [1:0] rresp_last = '0;

  bit measure_on = 1'b0;
  bit measure_started = 1'b0;
  int unsigned measure_first_edge = 0;
  int unsigned measure_fma_per_lane = 0;

  event cycle_start;

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR at edge %0d: %s", edge_count, message);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR: further errors not printed");
  endfunction

  // Instruction fields
  function automatic int unsigned micro_ops(input logic [47:0] instr);
    case (instr[47:46])
      OP_FMA:   return 1;
      OP_XFORM: return 3 * (int'(instr[12:9]) + 1);
      default:  return 0;
    endcase
  endfunction

  function automatic logic [47:0] fma_instr(input int ra, input int rb, input int rc, input int csel,
                                            input bit acc_we = 1'b0, input int acc = 0);
    logic [47:0] instr;
    instr = '0;
    instr[47:46] = OP_FMA;
    instr[44:39] = 6'(ra);
    instr[38:33] = 6'(rb);
    instr[32:27] = 6'(rc);
    instr[26:24] = 3'(csel);
    instr[23] = acc_we;
    instr[22:21] = 2'(acc);
    return instr;
  endfunction

  function automatic logic [47:0] xform_instr(input int ra, input int rb, input int rc, input int csel,
                                              input int steps);
    logic [47:0] instr;
    instr = fma_instr(ra, rb, rc, csel);
    instr[47:46] = OP_XFORM;
    instr[12:9] = 4'(steps - 1);
    return instr;
  endfunction

  // Exact FP32 encoding of a positive integer below 2^24
  function automatic logic [31:0] fp32_of_int(input int unsigned value);
    int top;
    logic [31:0] shifted;
    top = 31;
    while (top > 0 && !value[top])
      top--;
    shifted = value << (23 - top);
    return {1'b0, 8'(127 + top), shifted[22:0]};
  endfunction

  function automatic logic [63:0] complex32(input logic [31:0] real_part);
    return {32'h0000_0000, real_part};
  endfunction

  function automatic logic [DATA_BITS-1:0] every_lane(input logic [63:0] word);
    return {LANES{word}};
  endfunction

  function automatic expect_t expect_beat(input logic [63:0] word, input logic [7:0] flags,
                                          input logic [LANES-1:0] mask);
    expect_t entry;
    entry = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        entry.data[64*lane +: 64] = word;
        entry.flags[8*lane +: 8] = flags;
      end
    end
    return entry;
  endfunction

  function automatic void push_expect(input expect_t entry);
    expect_queue.push_back(entry);
    expect_pushed++;
  endfunction

  function automatic void push_flush();
    expect_t entry;
    entry = '0;
    entry.flush = 1'b1;
    push_expect(entry);
  endfunction

  function automatic int unsigned expect_consumed();
    return expect_pushed - expect_queue.size();
  endfunction

  // Result checker
  function automatic void check_beat();
    expect_t entry;
    logic [DATA_BITS-1:0] want_data;
    logic [FLAG_BITS-1:0] want_flags;

    beats_seen++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result beat %0d has no expected beat", beats_seen));
      return;
    end
    if (expect_queue[0].flush) begin
      fail($sformatf("result beat %0d arrived where the program expects a core reset", beats_seen));
      return;
    end

    entry = expect_queue.pop_front();
    want_data = entry.data[DATA_BITS-1:0];
    want_flags = entry.flags[FLAG_BITS-1:0];
    beats_checked++;
    if (result_data !== want_data || result_flags !== want_flags) begin
      mismatches++;
      if (mismatches <= MISMATCH_PRINTS) begin
        $display("MISMATCH beat %0d at edge %0d", beats_seen, edge_count);
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_data[64*lane +: 64] !== want_data[64*lane +: 64] ||
              result_flags[8*lane +: 8] !== want_flags[8*lane +: 8])
            $display("  lane %0d expected %h flags %h, got %h flags %h", lane,
                     want_data[64*lane +: 64], want_flags[8*lane +: 8],
                     result_data[64*lane +: 64], result_flags[8*lane +: 8]);
        end
      end
    end
  endfunction

  // A core reset drops the expected beats that are still outstanding, up to
  // and including the flush marker that stands for that reset.
  function automatic void flush_expected();
    bit found;
    found = 1'b0;
    while (expect_queue.size() != 0 && !found) begin
      expect_t entry;
      entry = expect_queue.pop_front();
      found = entry.flush;
    end
    if (!found)
      fail("core reset without a flush marker in the expected beats");
    flushes_done++;
  endfunction

  // Stall just before the edge
  always @(negedge clk) begin
    #(period_ns / 4.0);
    stall_before_edge = issue_stall;
  end

  // Edge monitor: inputs as sampled at this edge, acceptance, beat schedule
  always @(posedge clk) begin
    edge_count++;
    axi_edge = next_edge_is_axi;
    rst_n_at_edge = rst_n;
    register_reset_before = register_reset_now;

    if (axi_edge) begin
      axi_rst_n_at_edge = axi_rst_n;
      if (axi_rst_n !== 1'b1 && !register_reset_now)
        axi_reset_edge = edge_count;
      if (axi_rst_n === 1'b1 && register_reset_now)
        axi_release_edge = edge_count;
      register_reset_now = axi_rst_n !== 1'b1;
      bready_at_edge = s_axi_bready;
      rready_at_edge = s_axi_rready;
      if (rst_n === 1'b0 && axi_rst_n === 1'b0)
        checks_on = 1'b1;
    end

    // The port register drops the beat due at a reset edge, and the
    // sequencer (one edge behind the pin) drops every micro-op it has not
    // yet sent out. Beats due in between keep moving.
    if (rst_n !== 1'b1) begin
      for (int index = beat_due.size() - 1; index >= 0; index--) begin
        if (beat_due[index] == edge_count || beat_due[index] >= edge_count + LATENCY - 1) begin
          beat_due.delete(index);
          beats_dropped++;
        end
      end
      stall_busy = 1'b0;
    end

    if (stall_busy && edge_count > stall_busy_last)
      stall_busy = 1'b0;

    // The slot drops whatever reaches its port while rst_n is low, so the
    // stall must refuse it there.
    if (rst_n !== 1'b1 && issue_valid === 1'b1)
      assert (stall_before_edge === 1'b1)
        else fail("issue_valid high and issue_stall low at an edge with rst_n low");

    // Stall in the cycle this edge ends: the registered reasons plus the
    // rst_n pin
    if (checks_on)
      assert (stall_before_edge === (stall_registered || rst_n !== 1'b1))
        else fail($sformatf("issue_stall before the edge is %b, expected %b", stall_before_edge,
                            stall_registered || rst_n !== 1'b1));

    issue_accepted = checks_on && issue_valid === 1'b1 && stall_before_edge === 1'b0;
    if (issue_accepted) begin
      int unsigned count;
      count = micro_ops(issue_instr);
      issue_accept_edge = edge_count;
      instructions_accepted++;
      micro_ops_accepted += count;
      for (int k = 0; k < count; k++)
        beat_due.push_back(edge_count + LATENCY - 1 + k);
      if (issue_instr[47:46] == OP_XFORM) begin
        stall_busy = 1'b1;
        stall_busy_last = edge_count + count - 2;
      end
      if (measure_on && count != 0) begin
        if (!measure_started) begin
          measure_started = 1'b1;
          measure_first_edge = edge_count;
        end
        measure_fma_per_lane += count * (issue_instr[45] ? 2 : 1);
      end
    end
  end

  // Output monitor: everything the slot shows after the edge just passed
  always @(negedge clk) begin
    if (checks_on) begin
      bit due_now;
      logic [7:0] beat_flags;

      // Issue to result latency (design review R2)
      due_now = beat_due.size() != 0 && beat_due[0] == edge_count;
      assert (result_valid === due_now)
        else fail($sformatf("result_valid is %b, the issue schedule says %b", result_valid, due_now));
      if (due_now)
        void'(beat_due.pop_front());
      while (beat_due.size() != 0 && beat_due[0] <= edge_count)
        void'(beat_due.pop_front());

      beat_flags = '0;
      if (result_valid === 1'b1) begin
        check_beat();
        last_beat_edge = edge_count;
        for (int lane = 0; lane < LANES; lane++)
          beat_flags |= result_flags[8*lane +: 8];
      end

      if (rst_n_at_edge === 1'b0 && flushes_done < flush_requests)
        flush_expected();

      // Sticky flags as the register should hold them after this edge
      flags_model_before = flags_model;
      if (rst_n_at_edge !== 1'b1) begin
        flags_model = '0;
      end else begin
        if (flags_clear_edge == edge_count)
          flags_model &= ~flags_clear_bits;
        flags_model |= beat_flags;
      end

      // Issue stall in the next cycle, from registers alone. The register
      // reset holds it from the cycle after its first low axi_clk edge to the
      // cycle after its first high one.
      stall_registered = rst_n_at_edge !== 1'b1 || register_reset_now || register_reset_before ||
                         (stall_busy && edge_count <= stall_busy_last);
      assert (issue_stall === stall_registered)
        else fail($sformatf("issue_stall is %b, expected %b", issue_stall, stall_registered));

      // AXI4-Lite slave rules, once per axi_clk cycle
      if (axi_edge) begin
        if (rst_n_at_edge !== 1'b1 || axi_rst_n_at_edge !== 1'b1) begin
          assert (s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0)
            else fail("AXI ready high in the cycle after a reset edge");
        end
        assert (s_axi_awready === s_axi_wready)
          else fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
        assert (!$isunknown({s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          else fail("AXI handshake output unknown");
        if (axi_rst_n_at_edge !== 1'b1) begin
          assert (s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0)
            else fail("write response or read data kept through an AXI reset");
        end else begin
          if (bvalid_last === 1'b1 && bready_at_edge !== 1'b1)
            assert (s_axi_bvalid === 1'b1 && s_axi_bresp === bresp_last)
              else fail("bvalid or bresp changed before bready");
          if (rvalid_last === 1'b1 && rready_at_edge !== 1'b1)
            assert (s_axi_rvalid === 1'b1 && s_axi_rdata === rdata_last && s_axi_rresp === rresp_last)
              else fail("rvalid, rdata or rresp changed before rready");
        end
        if (s_axi_bvalid === 1'b1)
          assert (s_axi_bresp === 2'b00) else fail($sformatf("bresp %b", s_axi_bresp));
        if (s_axi_rvalid === 1'b1)
          assert (s_axi_rresp === 2'b00) else fail($sformatf("rresp %b", s_axi_rresp));
        bvalid_last = s_axi_bvalid;
        bresp_last = s_axi_bresp;
        rvalid_last = s_axi_rvalid;
        rdata_last = s_axi_rdata;
        rresp_last = s_axi_rresp;
      end
    end
    -> cycle_start;
  end

  // Drivers
  task automatic next_cycle();
    @(cycle_start);
  endtask

  task automatic wait_axi_point();
    do
      @(cycle_start);
    while (!axi_edge);
  endtask

  task automatic drive_load(input logic [5:0] index, input logic [LANES-1:0] mask,
                            input logic [DATA_BITS-1:0] data);
    load_valid = 1'b1;
    load_index = index;
    load_mask = mask;
    load_data = data;
    next_cycle();
    load_valid = 1'b0;
  endtask

  task automatic drive_issue(input logic [47:0] instr, output int unsigned accept_edge);
    int unsigned waited;
    issue_valid = 1'b1;
    issue_instr = instr;
    waited = 0;
    do begin
      next_cycle();
      waited++;
    end while (!issue_accepted && waited < BEAT_TIMEOUT);
    if (!issue_accepted)
      fail($sformatf("instruction %h not accepted within %0d cycles", instr, BEAT_TIMEOUT));
    accept_edge = issue_accept_edge;
    issue_valid = 1'b0;
  endtask

  task automatic wait_stall_low();
    int unsigned waited;
    waited = 0;
    while (issue_stall !== 1'b0 && waited < BEAT_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    if (issue_stall !== 1'b0)
      fail("issue_stall stays high");
  endtask

  // Waits until the checker has consumed the first target expected entries.
  // The timeout restarts with every beat, so long programs are not cut short.
  task automatic wait_expected(input int unsigned target);
    int unsigned quiet;
    int unsigned seen;
    quiet = 0;
    seen = beats_seen;
    while (expect_consumed() < target && quiet < BEAT_TIMEOUT) begin
      next_cycle();
      quiet = (beats_seen == seen) ? quiet + 1 : 0;
      seen = beats_seen;
    end
    if (expect_consumed() < target)
      fail($sformatf("%0d expected beats never arrived", target - expect_consumed()));
  endtask

  task automatic wait_all_beats();
    wait_expected(expect_pushed);
    while (beat_due.size() != 0)
      next_cycle();
  endtask

  // Both reset tasks return in the first cycle with the reset high, so a
  // transfer driven next meets the first edge after the reset.
  task automatic core_reset(input int unsigned edges, input bit flush);
    rst_n = 1'b0;
    if (flush)
      flush_requests++;
    repeat (edges)
      next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int unsigned axi_edges);
    if (!axi_edge)
      next_cycle();
    axi_rst_n = 1'b0;
    repeat (axi_edges)
      wait_axi_point();
    axi_rst_n = 1'b1;
  endtask

  task automatic bench_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      next_cycle();
    rst_n = 1'b1;
    if (!axi_edge)
      next_cycle();
    axi_rst_n = 1'b1;
  endtask

  // AXI4-Lite master
  //
  // Valids are driven right after an axi_clk edge. The slave must raise its
  // ready exactly one axi_clk cycle after it first sees the valids with both
  // resets high, and its response exactly one cycle after the handshake.
  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int unsigned response_delay, output int unsigned accept_edge,
                           output logic [1:0] response);
    int unsigned waited;
    bit handshake;

    wait_axi_point();
    assert (s_axi_awready === 1'b0) else fail("awready high before awvalid");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = response_delay == 0;

    handshake = 1'b0;
    waited = 0;
    while (!handshake && waited < AXI_TIMEOUT) begin
      logic ready_expected;
      wait_axi_point();
      waited++;
      ready_expected = rst_n_at_edge === 1'b1 && axi_rst_n_at_edge === 1'b1;
      assert (s_axi_awready === ready_expected && s_axi_wready === ready_expected)
        else fail($sformatf("write to %h: awready %b wready %b, expected %b", addr,
                            s_axi_awready, s_axi_wready, ready_expected));
      handshake = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    end
    if (!handshake) begin
      fail($sformatf("write to %h never accepted", addr));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      response = 2'bxx;
      accept_edge = 0;
      return;
    end

    wait_axi_point();
    accept_edge = edge_count;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (addr == ADDR_FLAGS && strb[0]) begin
      flags_clear_edge = accept_edge + 1;
      flags_clear_bits = data[7:0];
    end
    assert (s_axi_bvalid === 1'b1) else fail($sformatf("write to %h: bvalid late", addr));
    assert (s_axi_awready === 1'b0 && s_axi_wready === 1'b0)
      else fail($sformatf("write to %h: ready held past the handshake", addr));

    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      wait_axi_point();
      waited++;
    end
    repeat (response_delay)
      wait_axi_point();
    s_axi_bready = 1'b1;
    response = s_axi_bresp;
    wait_axi_point();
    assert (s_axi_bvalid === 1'b0) else fail($sformatf("write to %h: bvalid kept after bready", addr));
  endtask

  task automatic axi_read(input logic [7:0] addr, input int unsigned response_delay,
                          output int unsigned accept_edge, output logic [31:0] data,
                          output logic [1:0] response);
    int unsigned waited;
    bit handshake;
    logic [7:0] flags_expected;

    wait_axi_point();
    assert (s_axi_arready === 1'b0) else fail("arready high before arvalid");
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = response_delay == 0;

    handshake = 1'b0;
    waited = 0;
    while (!handshake && waited < AXI_TIMEOUT) begin
      logic ready_expected;
      wait_axi_point();
      waited++;
      ready_expected = rst_n_at_edge === 1'b1 && axi_rst_n_at_edge === 1'b1;
      assert (s_axi_arready === ready_expected)
        else fail($sformatf("read of %h: arready %b, expected %b", addr, s_axi_arready, ready_expected));
      handshake = s_axi_arready === 1'b1;
    end
    if (!handshake) begin
      fail($sformatf("read of %h never accepted", addr));
      s_axi_arvalid = 1'b0;
      data = 'x;
      response = 2'bxx;
      accept_edge = 0;
      return;
    end

    wait_axi_point();
    accept_edge = edge_count;
    flags_expected = flags_model_before;
    s_axi_arvalid = 1'b0;
    assert (s_axi_rvalid === 1'b1) else fail($sformatf("read of %h: rvalid late", addr));
    assert (s_axi_arready === 1'b0) else fail($sformatf("read of %h: arready held past the handshake", addr));

    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      wait_axi_point();
      waited++;
    end
    repeat (response_delay)
      wait_axi_point();
    s_axi_rready = 1'b1;
    data = s_axi_rdata;
    response = s_axi_rresp;
    wait_axi_point();
    assert (s_axi_rvalid === 1'b0) else fail($sformatf("read of %h: rvalid kept after rready", addr));

    // The bench keeps its own copy of the sticky flags from the beats it saw
    if (addr == ADDR_FLAGS)
      assert (data === {24'h0, flags_expected})
        else fail($sformatf("FLAGS read %h, the beats seen give %h", data, flags_expected));
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int unsigned accept_edge;
    logic [1:0] response;
    axi_write(addr, data, strb, 0, accept_edge, response);
    assert (response === 2'b00) else fail($sformatf("write to %h: bresp %b", addr, response));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected);
    int unsigned accept_edge;
    logic [31:0] data;
    logic [1:0] response;
    axi_read(addr, 0, accept_edge, data, response);
    assert (response === 2'b00) else fail($sformatf("read of %h: rresp %b", addr, response));
    assert (data === expected)
      else fail($sformatf("read of %h returned %h, expected %h", addr, data, expected));
  endtask

  // Test programs
  logic [599:0] program_memory [PROGRAM_DEPTH];

  task automatic run_program(input string name);
    string path;
    int file;
    int unsigned drive_index[$];
    int unsigned wait_target[$];
    int unsigned records;
    bit ended;

    path = {cases_dir, "/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(file);

    for (int index = 0; index < PROGRAM_DEPTH; index++)
      program_memory[index] = {KIND_UNUSED, 596'b0};
    $readmemh(path, program_memory);

    // Split the file into the driven records and the expected beats
    ended = 1'b0;
    records = 0;
    for (int index = 0; index < PROGRAM_DEPTH && !ended; index++) begin
      logic [599:0] record;
      record = program_memory[index];
      records++;
      case (record[599:596])
        KIND_EXPECT: begin
          expect_t entry;
          entry = '0;
          entry.data = record[511:0];
          entry.flags = record[575:512];
          push_expect(entry);
        end
        KIND_FLUSH:
          push_flush();
        KIND_LOAD, KIND_ISSUE, KIND_IDLE, KIND_AXI_WRITE, KIND_AXI_READ,
        KIND_CORE_RESET, KIND_AXI_RESET, KIND_WAIT: begin
          drive_index.push_back(index);
          wait_target.push_back(expect_pushed);
        end
        KIND_END: begin
          drive_index.push_back(index);
          wait_target.push_back(expect_pushed);
          ended = 1'b1;
        end
        KIND_UNUSED: begin
          fail({path, " has no END record"});
          return;
        end
        default: begin
          fail($sformatf("%s record %0d: kind %0d", path, index, record[599:596]));
          return;
        end
      endcase
    end
    $display("PROGRAM %s: %0d records", name, records);

    foreach (drive_index[position]) begin
      logic [599:0] record;
      record = program_memory[drive_index[position]];
      case (record[599:596])
        KIND_LOAD:
          drive_load(record[525:520], record[512 +: LANES], record[DATA_BITS-1:0]);

        KIND_ISSUE: begin
          int unsigned accept_edge;
          drive_issue(record[47:0], accept_edge);
        end

        KIND_IDLE:
          repeat (record[31:0])
            next_cycle();

        KIND_AXI_WRITE: begin
          int unsigned accept_edge;
          logic [1:0] response;
          wait_stall_low();
          axi_write(record[7:0], record[39:8], record[43:40], 0, accept_edge, response);
          assert (response === 2'b00) else fail($sformatf("write to %h: bresp %b", record[7:0], response));
          repeat (3)
            next_cycle();
        end

        KIND_AXI_READ: begin
          int unsigned accept_edge;
          logic [31:0] data;
          logic [1:0] response;
          wait_stall_low();
          axi_read(record[7:0], 0, accept_edge, data, response);
          assert (response === 2'b00) else fail($sformatf("read of %h: rresp %b", record[7:0], response));
          if (data !== record[39:8]) begin
            mismatches++;
            $display("MISMATCH read of %h: expected %h, got %h", record[7:0], record[39:8], data);
          end
          repeat (3)
            next_cycle();
        end

        KIND_CORE_RESET: begin
          if (record[31:0] < 10)
            fail($sformatf("CORE_RESET of %0d edges is shorter than the specification's 10", record[31:0]));
          core_reset(record[31:0], 1'b1);
        end

        KIND_AXI_RESET:
          axi_reset(record[31:0]);

        KIND_WAIT: begin
          wait_expected(wait_target[position]);
          repeat (3)
            next_cycle();
        end

        KIND_END: begin
          wait_all_beats();
          if (flushes_done != flush_requests)
            fail("a core reset found no flush marker");
          if (expect_queue.size() != 0)
            fail($sformatf("%0d expected entries left at the end", expect_queue.size()));
        end

        default:
          fail("driver met a record it does not drive");
      endcase
    end
  endtask

  // Workload throughput, per lane and cycle, from the first accepted
  // instruction to the last result beat with the latency taken off
  task automatic run_measured(input string name, input string figure);
    real cycles;
    measure_on = 1'b1;
    measure_started = 1'b0;
    measure_fma_per_lane = 0;
    run_program(name);
    measure_on = 1'b0;
    if (!measure_started) begin
      fail({name, ": no instruction accepted"});
      return;
    end
    cycles = real'(last_beat_edge) - real'(measure_first_edge) + 2.0 - real'(LATENCY);
    if (cycles < 1.0) begin
      fail({name, ": no result beats to measure"});
      return;
    end
    $display("FIGURE %s %0.4f", figure, real'(measure_fma_per_lane) / cycles);
  endtask

  // Directed checks

  task automatic protocol_registers();
    int unsigned write_edge;
    int unsigned read_edge;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;

    // Reset values and identification
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_LANE_MASK, 32'(ALL_LANES));
    expect_register(ADDR_FLAGS, 32'h0);
    expect_register(ADDR_ID, 32'h5646_0100 | 32'(LANES));
    write_register(ADDR_ID, 32'h0, 4'hF);
    expect_register(ADDR_ID, 32'h5646_0100 | 32'(LANES));

    // Byte strobes
    write_register(ADDR_CTRL, 32'hFFFF_FF0B, 4'b0001);
    expect_register(ADDR_CTRL, 32'h0000_000B);
    write_register(ADDR_CTRL, 32'h0000_0006, 4'b1110);
    expect_register(ADDR_CTRL, 32'h0000_000B);
    write_register(ADDR_CTRL, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_CTRL, 32'h0000_000B);
    write_register(ADDR_LANE_MASK, 32'hFFFF_FF5A, 4'b0001);
    expect_register(ADDR_LANE_MASK, 32'h0000_005A & 32'(ALL_LANES));
    write_register(ADDR_LANE_MASK, 32'hFFFF_FF00, 4'b1110);
    expect_register(ADDR_LANE_MASK, 32'h0000_005A & 32'(ALL_LANES));

    // Unmapped addresses
    write_register(8'h10, 32'hFFFF_FFFF, 4'hF);
    write_register(8'hFC, 32'hFFFF_FFFF, 4'hF);
    expect_register(8'h10, 32'h0);
    expect_register(8'h14, 32'h0);
    expect_register(8'hFC, 32'h0);
    expect_register(ADDR_CTRL, 32'h0000_000B);
    expect_register(ADDR_LANE_MASK, 32'h0000_005A & 32'(ALL_LANES));
    expect_register(ADDR_FLAGS, 32'h0);

    // Read and write of one register at one edge: the read sees the old value
    fork
      axi_write(ADDR_CTRL, 32'h0000_0006, 4'b0001, 0, write_edge, write_response);
      axi_read(ADDR_CTRL, 0, read_edge, data, read_response);
    join
    assert (write_edge == read_edge)
      else fail($sformatf("write accepted at edge %0d, read at %0d", write_edge, read_edge));
    assert (data === 32'h0000_000B) else fail($sformatf("read beside a write returned %h", data));
    assert (write_response === 2'b00 && read_response === 2'b00) else fail("response not OKAY");
    expect_register(ADDR_CTRL, 32'h0000_0006);

    // Responses held until the master takes them
    axi_write(ADDR_CTRL, 32'h0000_0000, 4'b0001, 3, write_edge, write_response);
    assert (write_response === 2'b00) else fail("delayed bresp not OKAY");
    axi_read(ADDR_CTRL, 3, read_edge, data, read_response);
    assert (data === 32'h0 && read_response === 2'b00)
      else fail($sformatf("delayed read returned %h resp %b", data, read_response));
  endtask

  // The lane mask is sampled with the instruction: FMAs accepted at or
  // before the edge that accepts the LANE_MASK write keep the old mask.
  task automatic protocol_lane_mask();
    int unsigned accept_edge[4];
    int unsigned write_edge;
    logic [1:0] write_response;

    wait_axi_point();
    fork
      axi_write(ADDR_LANE_MASK, 32'(ALL_LANES), 4'hF, 0, write_edge, write_response);
      begin
        repeat (4)
          next_cycle();
        for (int index = 0; index < 4; index++)
          drive_issue(fma_instr(6, 5, 0, 2), accept_edge[index]);
      end
    join
    for (int index = 0; index < 4; index++)
      push_expect(expect_beat(complex32(fp32_of_int(2)), 8'h00,
                              accept_edge[index] <= write_edge ? ALL_LANES & LANES'(8'h5A) : ALL_LANES));
    assert (accept_edge[0] < write_edge && accept_edge[3] > write_edge)
      else fail($sformatf("mask write at edge %0d not inside the instructions at %0d to %0d",
                          write_edge, accept_edge[0], accept_edge[3]));
    wait_all_beats();
  endtask

  // A write of ones to FLAGS accepted at axi_clk edge w clears at clk edge
  // w + 1. A flagged beat is timed at w + offset: at w it is cleared, at
  // w + 1 and w + 2 (the second clk edge of that axi_clk cycle) it stays.
  // Both flags of the timed beat were already set by an earlier beat, and a
  // read accepted with the write shows them set before the clear.
  task automatic protocol_flag_clear(input int unsigned offset, input bit timed_overflow,
                                     input logic [7:0] clear_bits, input logic [7:0] expected);
    int unsigned accept_edge;
    int unsigned write_edge;
    int unsigned read_edge;
    int unsigned beat_edge;
    logic [31:0] data;
    logic [7:0] timed_flags;
    logic [1:0] write_response;
    logic [1:0] read_response;

    write_register(ADDR_FLAGS, 32'hFF, 4'h1);
    expect_register(ADDR_FLAGS, 32'h0);

    // Overflow and inexact well before the clear
    drive_issue(fma_instr(9, 9, 0, 2), accept_edge);
    push_expect(expect_beat(complex32(FP32_INFINITY), FLAG_OVERFLOW | FLAG_INEXACT, ALL_LANES));

    // With A the axi_clk edge just passed, the timed instruction is accepted
    // at A + 1 or A + 2, so that w = beat - offset is an axi_clk edge. The
    // write is driven after edge w - 4 and accepted at w.
    wait_axi_point();
    if (offset != 1)
      next_cycle();
    issue_valid = 1'b1;
    issue_instr = timed_overflow ? fma_instr(9, 9, 0, 2) : fma_instr(8, 8, 0, 2);
    next_cycle();
    issue_valid = 1'b0;
    if (!issue_accepted)
      fail("timed instruction not accepted");
    beat_edge = issue_accept_edge + LATENCY - 1;
    timed_flags = timed_overflow ? FLAG_OVERFLOW | FLAG_INEXACT : FLAG_INEXACT;
    push_expect(expect_beat(complex32(timed_overflow ? FP32_INFINITY : 32'h3F80_0002), timed_flags, ALL_LANES));
    while (edge_count + 5 < beat_edge - offset)
      next_cycle();
    fork
      axi_write(ADDR_FLAGS, {24'h0, clear_bits}, 4'h1, 0, write_edge, write_response);
      axi_read(ADDR_FLAGS, 0, read_edge, data, read_response);
    join
    assert (beat_edge == write_edge + offset && read_edge == write_edge)
      else fail($sformatf("flag beat at edge %0d, clear at %0d, read at %0d: timing not as planned",
                          beat_edge, write_edge, read_edge));
    assert ((data[7:0] & timed_flags) == timed_flags)
      else fail($sformatf("FLAGS %h before the clear, expected %h set already", data, timed_flags));
    assert (write_response === 2'b00 && read_response === 2'b00) else fail("response not OKAY");
    wait_all_beats();
    expect_register(ADDR_FLAGS, {24'h0, expected});
  endtask

  task automatic protocol_register_files();
    // Every register 1.0, then a few with their own values
    for (int index = 0; index < 64; index++)
      drive_load(6'(index), ALL_LANES, every_lane(complex32(fp32_of_int(1))));
    drive_load(6'd5, ALL_LANES, every_lane(complex32(fp32_of_int(2))));
    drive_load(6'd7, ALL_LANES, every_lane(complex32(fp32_of_int(4))));
    drive_load(6'd8, ALL_LANES, every_lane(complex32(FP32_ONE_PLUS_ULP)));
    drive_load(6'd9, ALL_LANES, every_lane(complex32(FP32_TWO_POW_127)));
  endtask

  // Issue traffic during an AXI reset, and an access right after it
  task automatic protocol_axi_reset();
    int unsigned accept_edge;
    int unsigned release_edge;
    int unsigned read_edge;
    logic [31:0] data;
    logic [1:0] response;

    write_register(ADDR_CTRL, 32'h1, 4'h1);
    write_register(ADDR_LANE_MASK, 32'h0F, 4'h1);

    // Accepted before the reset, so it keeps mask 0x0F
    drive_issue(fma_instr(6, 7, 0, 2), accept_edge);
    push_expect(expect_beat(complex32(fp32_of_int(4)), 8'h00, ALL_LANES & LANES'(8'h0F)));

    fork
      begin
        // The master may raise a valid after the first axi_clk edge with the
        // reset high, which is two edges after axi_reset returns.
        axi_reset(6);
        release_edge = edge_count;
        axi_read(ADDR_CTRL, 0, read_edge, data, response);
        assert (read_edge == release_edge + 6)
          else fail($sformatf("first read after the AXI reset accepted at edge %0d, expected %0d",
                              read_edge, release_edge + 6));
        assert (data === 32'h0) else fail($sformatf("CTRL after AXI reset %h", data));
        expect_register(ADDR_LANE_MASK, 32'(ALL_LANES));
      end
      begin
        // Driven during the reset and taken at the earliest edge allowed,
        // with the reset values of CTRL and LANE_MASK. A load during the
        // reset is accepted as usual.
        repeat (2)
          next_cycle();
        drive_load(6'd10, ALL_LANES, every_lane(complex32(fp32_of_int(8))));
        drive_issue(fma_instr(6, 10, 0, 2), accept_edge);
        push_expect(expect_beat(complex32(fp32_of_int(8)), 8'h00, ALL_LANES));
      end
    join
    assert (accept_edge == release_edge + 4)
      else fail($sformatf("first instruction after the AXI reset accepted at edge %0d, expected %0d",
                          accept_edge, release_edge + 4));
    wait_all_beats();
  endtask

  // Core reset: AXI traffic during it, loads and instructions in the first
  // cycle after it, forwarding and accumulators cleared (design review R9, R10)
  task automatic protocol_core_reset();
    int unsigned accept_edge;
    int unsigned release_edge;
    int unsigned write_edge;
    int unsigned read_edge;
    int unsigned both_high_edge;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;

    // Non-zero forwarding register, accumulator 0 and FLAGS before the reset
    drive_issue(fma_instr(6, 7, 0, 2, 1'b1, 0), accept_edge);
    push_expect(expect_beat(complex32(fp32_of_int(4)), 8'h00, ALL_LANES));
    drive_issue(fma_instr(8, 8, 0, 2), accept_edge);
    push_expect(expect_beat(complex32(32'h3F80_0002), FLAG_INEXACT, ALL_LANES));
    wait_all_beats();

    fork
      begin
        wait_axi_point();
        fork
          axi_read(ADDR_FLAGS, 0, read_edge, data, read_response);
          axi_write(ADDR_CTRL, 32'h4, 4'h1, 0, write_edge, write_response);
        join
      end
      begin
        rst_n = 1'b0;
        load_valid = 1'b1;
        load_index = 6'd7;
        load_mask = ALL_LANES;
        load_data = every_lane(complex32(fp32_of_int(5)));
        issue_valid = 1'b1;
        issue_instr = fma_instr(6, 5, 0, 1);
        repeat (12)
          next_cycle();
        rst_n = 1'b1;
        load_index = 6'd5;
        load_data = every_lane(complex32(fp32_of_int(3)));
        next_cycle();
        release_edge = edge_count;
        load_valid = 1'b0;

        // m = r + 1 reads the old r5 with the forwarding register at +0
        drive_issue(fma_instr(6, 5, 0, 1), accept_edge);
        assert (accept_edge == release_edge + 1)
          else fail($sformatf("first instruction after the core reset at edge %0d, expected %0d",
                              accept_edge, release_edge + 1));
        push_expect(expect_beat(complex32(fp32_of_int(2)), 8'h00, ALL_LANES));
        // m = r + 2 reads the new r5, accumulator 0 is +0
        drive_issue(fma_instr(6, 5, 0, 4), accept_edge);
        push_expect(expect_beat(complex32(fp32_of_int(3)), 8'h00, ALL_LANES));
        // r7 kept 4.0: the load during the reset was refused
        drive_issue(fma_instr(6, 7, 0, 1), accept_edge);
        push_expect(expect_beat(complex32(fp32_of_int(4)), 8'h00, ALL_LANES));
        // Forwarded from the micro-op three edges earlier: 1 + 2
        drive_issue(fma_instr(6, 6, 0, 1), accept_edge);
        push_expect(expect_beat(complex32(fp32_of_int(3)), 8'h00, ALL_LANES));
      end
    join

    // The first axi_clk edge with both resets high is the release edge or
    // the one after it, and the accesses must be taken one cycle later.
    both_high_edge = (release_edge % 2 == write_edge % 2) ? release_edge : release_edge + 1;
    assert (write_edge == both_high_edge + 2 && read_edge == both_high_edge + 2)
      else fail($sformatf("accesses after the core reset accepted at edges %0d and %0d, expected %0d",
                          write_edge, read_edge, both_high_edge + 2));
    assert (data === 32'h0) else fail($sformatf("FLAGS after core reset %h", data));
    assert (write_response === 2'b00 && read_response === 2'b00) else fail("response not OKAY");
    wait_all_beats();
    expect_register(ADDR_CTRL, 32'h4);
    write_register(ADDR_CTRL, 32'h0, 4'h1);
  endtask

  // An access whose ready rose at the last axi_clk edge before a core reset
  // is accepted at the first axi_clk edge of the reset and completes there.
  // The access is a write of CTRL (0), a read of FLAGS (1) or a write of
  // ones to FLAGS (2). With lead 1, rst_n is already low at the clk edge
  // between the two axi_clk edges, so FLAGS is cleared before the read.
  // An access of the other direction, first seen at the reset's first
  // axi_clk edge, must wait for the release.
  task automatic protocol_access_core_reset(input int access, input int unsigned lead);
    localparam logic [31:0] OLD_CTRL = 32'h6;
    localparam logic [31:0] NEW_CTRL = 32'h9;
    localparam logic [31:0] LATE_CTRL = 32'hA;
    localparam logic [7:0] OLD_FLAGS = FLAG_OVERFLOW | FLAG_INEXACT;
    int unsigned accept_edge;
    int unsigned start_edge;
    int unsigned reset_edge;
    int unsigned release_edge;
    int unsigned first_low_edge;
    int unsigned both_high_edge;
    int unsigned timed_edge;
    int unsigned late_edge;
    logic [31:0] timed_data;
    logic [31:0] late_data;
    logic [1:0] timed_response;
    logic [1:0] late_response;
    logic [31:0] expected_ctrl;

    // Known FLAGS and CTRL
    write_register(ADDR_FLAGS, 32'hFF, 4'h1);
    drive_issue(fma_instr(9, 9, 0, 2), accept_edge);
    push_expect(expect_beat(complex32(FP32_INFINITY), OLD_FLAGS, ALL_LANES));
    wait_all_beats();
    write_register(ADDR_CTRL, OLD_CTRL, 4'h1);
    expect_register(ADDR_FLAGS, {24'h0, OLD_FLAGS});
    expect_register(ADDR_CTRL, OLD_CTRL);

    // With P the axi_clk edge just passed, the timed access is driven after
    // P + 2, its ready rises at P + 4 and it is accepted at P + 6, the first
    // axi_clk edge with rst_n low. The other access is driven after P + 4,
    // so P + 6 is the first edge that sees it.
    wait_axi_point();
    start_edge = edge_count;
    fork
      begin
        case (access)
          0: axi_write(ADDR_CTRL, NEW_CTRL, 4'h1, 0, timed_edge, timed_response);
          1: axi_read(ADDR_FLAGS, 0, timed_edge, timed_data, timed_response);
          default: axi_write(ADDR_FLAGS, 32'hFF, 4'h1, 0, timed_edge, timed_response);
        endcase
      end
      begin
        while (edge_count < start_edge + 5 - lead)
          next_cycle();
        reset_edge = edge_count + 1;
        core_reset(10, 1'b0);
        release_edge = edge_count + 1;
      end
      begin
        wait_axi_point();
        if (access == 1)
          axi_write(ADDR_CTRL, LATE_CTRL, 4'h1, 0, late_edge, late_response);
        else
          axi_read(ADDR_FLAGS, 0, late_edge, late_data, late_response);
      end
    join

    // First axi_clk edges with rst_n low and with both resets high again
    first_low_edge = (reset_edge % 2 == start_edge % 2) ? reset_edge : reset_edge + 1;
    both_high_edge = (release_edge % 2 == start_edge % 2) ? release_edge : release_edge + 1;
    assert (first_low_edge == start_edge + 6 && reset_edge == first_low_edge - lead)
      else fail($sformatf("core reset from edge %0d, first axi_clk edge %0d: timing not as planned",
                          reset_edge, first_low_edge));
    assert (timed_edge == first_low_edge)
      else fail($sformatf("access with ready up before the core reset accepted at edge %0d, expected %0d",
                          timed_edge, first_low_edge));
    assert (late_edge == both_high_edge + 2)
      else fail($sformatf("access first seen at edge %0d of a core reset accepted at %0d, expected %0d",
                          first_low_edge, late_edge, both_high_edge + 2));
    assert (timed_response === 2'b00 && late_response === 2'b00) else fail("response not OKAY");

    // The read returns FLAGS as it was before the accepting edge
    if (access == 1) begin
      assert (timed_data === (lead == 0 ? {24'h0, OLD_FLAGS} : 32'h0))
        else fail($sformatf("FLAGS read at the first axi_clk edge of a core reset returned %h", timed_data));
      expect_register(ADDR_FLAGS, 32'h0);
    end else begin
      assert (late_data === 32'h0) else fail($sformatf("FLAGS after core reset %h", late_data));
    end

    case (access)
      0: expected_ctrl = NEW_CTRL;
      1: expected_ctrl = LATE_CTRL;
      default: expected_ctrl = OLD_CTRL;
    endcase
    expect_register(ADDR_CTRL, expected_ctrl);
    write_register(ADDR_CTRL, CTRL_RNE, 4'h1);
  endtask

  // Core reset in mid-XFORM: the beats before it are checked, none after it
  task automatic protocol_xform_reset();
    int unsigned accept_edge;

    drive_issue(xform_instr(16, 32, 0, 2, 16), accept_edge);
    for (int k = 0; k < 48; k++)
      push_expect(expect_beat(complex32(fp32_of_int(k / 3 + 1)), 8'h00, ALL_LANES));
    push_flush();
    while (edge_count < accept_edge + 24)
      next_cycle();
    core_reset(10, 1'b1);
    drive_issue(fma_instr(6, 5, 0, 2), accept_edge);
    push_expect(expect_beat(complex32(fp32_of_int(3)), 8'h00, ALL_LANES));
    wait_all_beats();

    // A whole XFORM with an FMA straight behind it
    drive_issue(xform_instr(16, 32, 0, 2, 2), accept_edge);
    for (int k = 0; k < 6; k++)
      push_expect(expect_beat(complex32(fp32_of_int(k / 3 + 1)), 8'h00, ALL_LANES));
    drive_issue(fma_instr(6, 5, 0, 2), accept_edge);
    push_expect(expect_beat(complex32(fp32_of_int(3)), 8'h00, ALL_LANES));
    wait_all_beats();
  endtask

  // An instruction offered at the first edge of a core reset is refused
  // there and through the reset, and taken once at r + 1, the first edge
  // after the one at which rst_n is high again
  task automatic protocol_issue_core_reset(input int unsigned edges);
    int unsigned release_edge;
    int unsigned accepted_before;

    wait_stall_low();
    accepted_before = instructions_accepted;
    issue_valid = 1'b1;
    issue_instr = fma_instr(6, 7, 0, 2);
    rst_n = 1'b0;
    repeat (edges) begin
      next_cycle();
      if (issue_accepted)
        fail("instruction accepted at an edge with rst_n low");
    end
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    next_cycle();
    if (issue_accepted)
      fail("instruction accepted at the release edge of a core reset");
    next_cycle();
    issue_valid = 1'b0;
    if (issue_accepted && issue_accept_edge == release_edge + 1)
      push_expect(expect_beat(complex32(fp32_of_int(4)), 8'h00, ALL_LANES));
    else
      fail($sformatf("instruction held through a core reset not accepted at edge %0d", release_edge + 1));
    assert (instructions_accepted == accepted_before + 1)
      else fail($sformatf("%0d instructions accepted across a core reset, expected 1",
                          instructions_accepted - accepted_before));
    wait_all_beats();
  endtask

  // An instruction held on the port across a register reset is taken once:
  // at the first axi_clk edge with axi_rst_n low (A0) at the latest, with
  // the old CTRL and LANE_MASK, or else at a + 2 after the first edge a with
  // it high again, with their reset values. The instruction first meets
  // edge A0 - 1, A0 or A0 + 1 for a delay of 0, 1 or 2 cycles.
  task automatic protocol_issue_axi_reset(input int unsigned delay);
    localparam logic [LANES-1:0] OLD_MASK = LANES'(8'h2D);
    int unsigned start_edge;
    int unsigned accept_edge;
    int unsigned accepted_before;
    int unsigned expected_edge;

    write_register(ADDR_CTRL, CTRL_RUP, 4'h1);
    write_register(ADDR_LANE_MASK, 32'(OLD_MASK), 4'h1);
    wait_axi_point();
    start_edge = edge_count;
    accepted_before = instructions_accepted;
    fork
      axi_reset(3);
      begin
        repeat (delay)
          next_cycle();
        drive_issue(fma_instr(8, 8, 0, 2), accept_edge);
        if (accept_edge <= start_edge + 2)
          push_expect(expect_beat(complex32(32'h3F80_0003), FLAG_INEXACT, OLD_MASK));
        else
          push_expect(expect_beat(complex32(32'h3F80_0002), FLAG_INEXACT, ALL_LANES));
      end
    join

    while (edge_count < start_edge + 8)
      next_cycle();
    assert (axi_reset_edge == start_edge + 2 && axi_release_edge == start_edge + 8)
      else fail($sformatf("register reset seen from edge %0d to %0d, driven for %0d to %0d",
                          axi_reset_edge, axi_release_edge, start_edge + 2, start_edge + 8));
    expected_edge = delay < 2 ? start_edge + 1 + delay : axi_release_edge + 2;
    assert (accept_edge == expected_edge)
      else fail($sformatf("instruction held across a register reset accepted at edge %0d, expected %0d",
                          accept_edge, expected_edge));
    assert (instructions_accepted == accepted_before + 1)
      else fail($sformatf("%0d instructions accepted across a register reset, expected 1",
                          instructions_accepted - accepted_before));
    wait_all_beats();
  endtask

  // CTRL and LANE_MASK are sampled once for a whole XFORM. Each of its 48
  // micro-ops adds 2^-30 to a chain that starts at 1.0, so rounding to
  // nearest keeps 1.0 and rounding up adds one ulp at every step. In the
  // middle of the expansion CTRL is written (change 0), LANE_MASK is
  // written (change 1) or the register domain is reset for reset_edges
  // axi_clk edges (change 2). The FMA after the XFORM uses the new values.
  task automatic protocol_sampled_controls(input int change, input int unsigned reset_edges = 0);
    localparam int STEPS = 16;
    localparam int A_BASE = 11;
    localparam int B_BASE = 59;
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    logic [LANES-1:0] old_mask;
    logic [LANES-1:0] new_mask;
    logic [47:0] xform;
    int unsigned xform_edge;
    int unsigned fma_edge;
    int unsigned change_edge;
    int unsigned expected_edge;
    logic [1:0] response;

    case (change)
      0: begin
        old_ctrl = CTRL_RNE;
        new_ctrl = CTRL_RUP;
        old_mask = ALL_LANES;
        new_mask = ALL_LANES;
      end
      1: begin
        old_ctrl = CTRL_RUP;
        new_ctrl = CTRL_RUP;
        old_mask = LANES'(8'h33);
        new_mask = LANES'(8'h1E);
      end
      default: begin
        old_ctrl = CTRL_RUP;
        new_ctrl = CTRL_RNE;
        old_mask = LANES'(8'h33);
        new_mask = ALL_LANES;
      end
    endcase

    // Lane i of a net 3 transform takes register B_BASE + i at every step
    for (int lane = 0; lane < LANES; lane++)
      drive_load(6'(B_BASE + lane), ALL_LANES, every_lane(complex32(FP32_TWO_POW_MINUS_30)));
    write_register(ADDR_CTRL, old_ctrl, 4'h1);
    write_register(ADDR_LANE_MASK, 32'(old_mask), 4'h1);

    xform = xform_instr(A_BASE, B_BASE, A_BASE, 0, STEPS);
    xform[17:16] = 2'd3;
    xform_edge = 0;
    fork
      begin
        drive_issue(xform, xform_edge);
        for (int k = 0; k < 3 * STEPS; k++)
          push_expect(expect_beat(complex32(old_ctrl == CTRL_RUP ? FP32_ONE + 32'(k / 3 + 1) : FP32_ONE),
                                  FLAG_INEXACT, old_mask));
        drive_issue(fma_instr(A_BASE, B_BASE, A_BASE, 0), fma_edge);
        push_expect(expect_beat(complex32(new_ctrl == CTRL_RUP ? FP32_ONE + 32'd1 : FP32_ONE),
                                FLAG_INEXACT, new_mask));
      end
      begin
        while (xform_edge == 0)
          next_cycle();
        while (edge_count < xform_edge + 12)
          next_cycle();
        case (change)
          0: axi_write(ADDR_CTRL, new_ctrl, 4'h1, 0, change_edge, response);
          1: axi_write(ADDR_LANE_MASK, 32'(new_mask), 4'h1, 0, change_edge, response);
          default: begin
            axi_reset(reset_edges);
            change_edge = axi_reset_edge;
          end
        endcase
      end
    join

    assert (change_edge > xform_edge && change_edge < xform_edge + 3 * STEPS - 1)
      else fail($sformatf("change at edge %0d not inside the XFORM accepted at %0d", change_edge, xform_edge));
    expected_edge = xform_edge + 3 * STEPS;
    if (change == 2 && axi_release_edge + 2 > expected_edge)
      expected_edge = axi_release_edge + 2;
    assert (fma_edge == expected_edge)
      else fail($sformatf("FMA after the XFORM accepted at edge %0d, expected %0d", fma_edge, expected_edge));
    wait_all_beats();

    write_register(ADDR_CTRL, CTRL_RNE, 4'h1);
    write_register(ADDR_LANE_MASK, 32'(ALL_LANES), 4'h1);
    for (int lane = 0; lane < LANES; lane++)
      drive_load(6'(B_BASE + lane), ALL_LANES, every_lane(complex32(fp32_of_int(1))));
  endtask

  task automatic run_protocol();
    protocol_registers();
    protocol_register_files();
    write_register(ADDR_LANE_MASK, 32'h5A, 4'h1);
    protocol_lane_mask();
    protocol_flag_clear(0, 1'b1, FLAG_OVERFLOW, FLAG_INEXACT);
    protocol_flag_clear(1, 1'b0, 8'hFF, FLAG_INEXACT);
    protocol_flag_clear(1, 1'b1, FLAG_OVERFLOW, FLAG_OVERFLOW | FLAG_INEXACT);
    protocol_flag_clear(2, 1'b1, FLAG_OVERFLOW, FLAG_OVERFLOW | FLAG_INEXACT);
    protocol_flag_clear(2, 1'b0, 8'hFF, FLAG_INEXACT);
    protocol_axi_reset();
    protocol_core_reset();
    protocol_access_core_reset(0, 0);
    protocol_access_core_reset(0, 1);
    protocol_access_core_reset(1, 0);
    protocol_access_core_reset(1, 1);
    protocol_access_core_reset(2, 0);
    protocol_xform_reset();
    protocol_issue_core_reset(10);
    protocol_issue_core_reset(1);
    for (int delay = 0; delay < 3; delay++)
      protocol_issue_axi_reset(delay);
    protocol_sampled_controls(0);
    protocol_sampled_controls(1);
    protocol_sampled_controls(2, 12);
    protocol_sampled_controls(2, 20);
  endtask

  // Watchdog
  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    $display("RUN test=%s: watchdog expired", test_name);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "protocol";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("program=%s", program_name))
      program_name = test_name;

    bench_reset();

    case (test_name)
      "protocol":
        run_protocol();
      "workload": begin
        run_measured("workload_fp32", "fp32_fma_per_lane_cycle");
        bench_reset();
        run_measured("workload_fp16", "fp16_fma_per_lane_cycle");
      end
      "r1_exact", "fp32_random", "fp16_random", "backtoback", "xform", "network",
      "collisions", "flags", "core_reset", "axi_reset":
        run_program(program_name);
      default:
        fail({"unknown test ", test_name});
    endcase

    // Anything the slot still puts out now has no instruction behind it
    repeat (2 * LATENCY)
      next_cycle();

    // Every accepted micro-op gave a beat or was cleared by a core reset
    if (micro_ops_accepted != beats_seen + beats_dropped)
      fail($sformatf("%0d micro-ops accepted, %0d beats seen and %0d dropped by core resets",
                     micro_ops_accepted, beats_seen, beats_dropped));

    $display("RUN test=%s: %0d beats checked, %0d mismatches, %0d other errors, %0d instructions",
             test_name, beats_checked, mismatches, errors, instructions_accepted);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
