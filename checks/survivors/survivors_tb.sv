// Original lane beside its mutated copies, on one stimulus
`timescale 1ns/1ps

module survivors_tb;

  // Copy 0 is the original lane. The others are patched copies whose
  // module names carry the mutant's name, written by run.py.
  localparam int MUTANTS = 10;
  localparam int COPIES = MUTANTS + 1;
  localparam int PHASES = 8;
  localparam int RESET_CYCLES = 12;
  localparam int DRAIN_CYCLES = 12;
  localparam int FIRST_PRINTS = 3;

  localparam int CONTROL_NEAR2_SHARED = 1;
  localparam int TRAIL_PAIR1 = 2;
  localparam int MSB6_LOW = 3;
  localparam int LOAD_VALID_S2 = 4;
  localparam int TRAIL_PAIR0 = 5;
  localparam int CONTROL_MSB5 = 6;
  localparam int CONTROL_NEAR5 = 7;
  localparam int NEAR_REACH1 = 8;
  localparam int CSEL3_AS_NONE = 9;
  localparam int TRAIL_IMAG0 = 10;

  localparam int PHASE_RANDOM32 = 0;
  localparam int PHASE_RANDOM16 = 1;
  localparam int PHASE_NEAR32 = 2;
  localparam int PHASE_NEAR16 = 3;
  localparam int PHASE_TRAIL16 = 4;
  localparam int PHASE_ZERO16 = 5;
  localparam int PHASE_LOADS = 6;
  localparam int PHASE_TRAIL16_IMAG = 7;

  string mutant_name [COPIES] = '{"original", "control_near2_shared", "trail_pair1", "msb6_low",
                                  "load_valid_s2", "trail_pair0", "control_msb5", "control_near5",
                                  "near_reach1", "csel3_as_none", "trail_imag0"};
  string excited_name [COPIES] = '{"", "u_real.g_order[1].reach1 >= 0", "u_real.g_trail16[1].u_trail_p1.count",
                                   "u_real.u_round_low.msb", "load_valid_s2",
                                   "u_real.g_trail16[0].u_trail_p1.count", "u_real.u_round_low.msb",
                                   "u_real.g_order[1].reach1 >= 0", "u_real.g_order[1].reach1 >= 0",
                                   "csel_s5", "u_imag.g_trail16[0].u_trail_p1.count"};
  string propagated_name [COPIES] = '{"", "u_real edge-7 registers", "u_real edge-7 registers",
                                      "u_real.u_round_low result and flags", "register file words",
                                      "u_real edge-7 registers", "u_real.u_round_low result and flags",
                                      "u_real edge-7 registers", "u_real edge-7 registers",
                                      "addend_fixed_s6", "u_imag edge-7 registers"};
  string phase_name [PHASES] = '{"random32", "random16", "near32", "near16", "trail16", "zero16", "loads",
                               "trail16_imag"};

  typedef struct {
    int unsigned index;
    int          phase;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [5:0]  ra;
    logic [5:0]  rb;
    logic [5:0]  rc;
    logic        fp16;
    logic [1:0]  rm;
    logic        ftz;
    logic        daz;
    logic [2:0]  csel;
    logic        acc_we;
    logic [1:0]  acc;
    logic        neg_p;
    logic        neg_c;
    logic        conj_b;
  } op_t;

  // Lane inputs, shared by every copy
  logic        clk;
  logic        rst_n = 1'b0;
  logic        uop_read = 1'b0;
  logic        uop_valid = 1'b0;
  logic [5:0]  uop_raddr_a = '0;
  logic [5:0]  uop_raddr_b = '0;
  logic [5:0]  uop_raddr_c = '0;
  logic        uop_fp16 = 1'b0;
  logic [1:0]  uop_rm = '0;
  logic        uop_ftz = 1'b0;
  logic        uop_daz = 1'b0;
  logic [2:0]  uop_csel = '0;
  logic        uop_acc_we = 1'b0;
  logic [1:0]  uop_acc = '0;
  logic        uop_neg_p = 1'b0;
  logic        uop_neg_c = 1'b0;
  logic        uop_conj_b = 1'b0;
  logic [63:0] b_in = '0;
  logic        load_valid = 1'b0;
  logic [5:0]  load_index = '0;
  logic [63:0] load_data = '0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;

  // Lane outputs, one set a copy
  wire [63:0] b_out [COPIES];
  wire        result_valid [COPIES];
  wire [63:0] result_data [COPIES];
  wire [7:0]  result_flags [COPIES];
  wire [3:0]  scan_out [COPIES];

`define SURVIVORS_LANE(MODULE, INSTANCE, INDEX) \
  MODULE INSTANCE ( \
    .clk (clk), .rst_n (rst_n), .uop_read (uop_read), .uop_valid (uop_valid), \
    .uop_raddr_a (uop_raddr_a), .uop_raddr_b (uop_raddr_b), .uop_raddr_c (uop_raddr_c), \
    .uop_fp16 (uop_fp16), .uop_rm (uop_rm), .uop_ftz (uop_ftz), .uop_daz (uop_daz), \
    .uop_csel (uop_csel), .uop_acc_we (uop_acc_we), .uop_acc (uop_acc), .uop_neg_p (uop_neg_p), \
    .uop_neg_c (uop_neg_c), .uop_conj_b (uop_conj_b), .b_in (b_in), .b_out (b_out[INDEX]), \
    .load_valid (load_valid), .load_index (load_index), .load_data (load_data), \
    .result_valid (result_valid[INDEX]), .result_data (result_data[INDEX]), \
    .result_flags (result_flags[INDEX]), .scan_en (scan_en), .scan_in (scan_in), \
    .scan_out (scan_out[INDEX]));

  `SURVIVORS_LANE(vfpu_lane, u_original, 0)
  `SURVIVORS_LANE(vfpu_lane_control_near2_shared, u_control_near2_shared, CONTROL_NEAR2_SHARED)
  `SURVIVORS_LANE(vfpu_lane_trail_pair1, u_trail_pair1, TRAIL_PAIR1)
  `SURVIVORS_LANE(vfpu_lane_msb6_low, u_msb6_low, MSB6_LOW)
  `SURVIVORS_LANE(vfpu_lane_load_valid_s2, u_load_valid_s2, LOAD_VALID_S2)
  `SURVIVORS_LANE(vfpu_lane_trail_pair0, u_trail_pair0, TRAIL_PAIR0)
  `SURVIVORS_LANE(vfpu_lane_control_msb5, u_control_msb5, CONTROL_MSB5)
  `SURVIVORS_LANE(vfpu_lane_control_near5, u_control_near5, CONTROL_NEAR5)
  `SURVIVORS_LANE(vfpu_lane_near_reach1, u_near_reach1, NEAR_REACH1)
  `SURVIVORS_LANE(vfpu_lane_csel3_as_none, u_csel3_as_none, CSEL3_AS_NONE)
  `SURVIVORS_LANE(vfpu_lane_trail_imag0, u_trail_imag0, TRAIL_IMAG0)

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Random numbers
  // A xorshift64* generator of our own, so that a seed gives the same
  // stimulus on any simulator.
  longint unsigned rng_state;

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(input int count);
    return int'(rand64() % longint'(count));
  endfunction

  function automatic int range(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // Operand values
  function automatic logic [22:0] fraction32();
    logic [22:0] fraction;
    fraction = 23'(rand64());
    if (chance(35))
      fraction = fraction & ~((23'd1 << below(24)) - 23'd1);
    return fraction;
  endfunction

  function automatic logic [9:0] fraction16();
    logic [9:0] fraction;
    fraction = 10'(rand64());
    if (chance(35))
      fraction = fraction & ~((10'd1 << below(11)) - 10'd1);
    return fraction;
  endfunction

  // Significand 1.f (or 0.f) with exactly this many trailing zeros, 10 for 1.0
  function automatic logic [9:0] fraction16_trailing(input int zeros);
    logic [9:0] fraction;
    if (zeros >= 10)
      return '0;
    fraction = 10'(rand64()) << zeros;
    fraction[zeros] = 1'b1;
    return fraction;
  endfunction

  function automatic logic [31:0] random32();
    int kind;
    kind = below(100);
    if (kind < 5)
      return {1'(below(2)), 31'b0};
    if (kind < 10)
      return {1'(below(2)), 8'd0, fraction32() | 23'd1};
    if (kind < 12)
      return {1'(below(2)), 8'hFF, 23'd0};
    if (kind < 14)
      return {1'(below(2)), 8'hFF, 1'(below(2)), 22'(rand64()) | 22'd1};
    if (kind < 60)
      return {1'(below(2)), 8'(range(112, 142)), fraction32()};
    return {1'(below(2)), 8'(range(1, 254)), fraction32()};
  endfunction

  function automatic logic [15:0] random16();
    int kind;
    kind = below(100);
    if (kind < 5)
      return {1'(below(2)), 15'b0};
    if (kind < 12)
      return {1'(below(2)), 5'd0, fraction16() | 10'd1};
    if (kind < 14)
      return {1'(below(2)), 5'h1F, 10'd0};
    if (kind < 16)
      return {1'(below(2)), 5'h1F, 1'(below(2)), 9'(rand64()) | 9'd1};
    if (kind < 60)
      return {1'(below(2)), 5'(range(10, 20)), fraction16()};
    return {1'(below(2)), 5'(range(1, 30)), fraction16()};
  endfunction

  // Two exponent fields in 1 to top whose sum is total (total in 2 to 2 top)
  function automatic void split_sum(input int total, input int top, output int first, output int second);
    first = range((total - top > 1) ? total - top : 1, (total - 1 < top) ? total - 1 : top);
    second = total - first;
  endfunction

  // Micro-op controls
  function automatic void random_controls(inout op_t op, input bit own_addend);
    int pick;
    op.rm = 2'(below(4));
    op.ftz = chance(30);
    op.daz = chance(30);
    op.neg_p = chance(50);
    op.neg_c = chance(50);
    op.conj_b = chance(50);
    op.acc_we = chance(25);
    op.acc = 2'(below(4));
    pick = below(100);
    if (own_addend)
      op.csel = chance(5) ? 3'd2 : 3'd0;
    else if (pick < 50)
      op.csel = 3'd0;
    else if (pick < 65)
      op.csel = 3'd1;
    else if (pick < 75)
      op.csel = 3'(range(2, 3));
    else
      op.csel = 3'(range(4, 7));
  endfunction

  // Addend on top, product ar*br a chosen distance below it, ai*bi further
  // down or between. The distances straddle K and the mutated reach.
  function automatic void near32(inout op_t op);
    int distance;
    int distance2;
    int field_c;
    int code_c;
    int field_a;
    int field_b;
    distance = chance(60) ? range(48, 55) : range(20, 70);
    field_c = chance(5) ? 0 : range((distance - 124 > 1) ? distance - 124 : 1, 254);
    code_c = ((field_c == 0) ? 1 : field_c) + 126;
    split_sum(code_c - distance, 254, field_a, field_b);
    op.a[31:0] = {1'(below(2)), 8'(field_a), fraction32()};
    op.b[31:0] = {1'(below(2)), 8'(field_b), fraction32()};
    op.c[31:0] = {1'(below(2)), 8'(field_c), (field_c == 0) ? fraction32() | 23'd1 : fraction32()};
    distance2 = chance(25) ? range(1, distance) : range(distance - 2, 130);
    if (code_c - distance2 < 2 || chance(5)) begin
      op.a[63:32] = {1'(below(2)), 31'b0};
      op.b[63:32] = random32();
    end else begin
      split_sum(code_c - distance2, 254, field_a, field_b);
      op.a[63:32] = {1'(below(2)), 8'(field_a), fraction32()};
      op.b[63:32] = {1'(below(2)), 8'(field_b), fraction32()};
    end
    op.c[63:32] = random32();
  endfunction

  function automatic void near16_pair(inout op_t op, input int pair);
    int distance;
    int distance2;
    int field_c;
    int field_a;
    int field_b;
    logic [15:0] ar;
    logic [15:0] br;
    logic [15:0] ai;
    logic [15:0] bi;
    logic [15:0] cr;
    distance = chance(60) ? range(26, 32) : range(8, 40);
    field_c = range((distance - 12 > 1) ? distance - 12 : 1, 30);
    split_sum(field_c + 14 - distance, 30, field_a, field_b);
    ar = {1'(below(2)), 5'(field_a), fraction16()};
    br = {1'(below(2)), 5'(field_b), fraction16()};
    cr = {1'(below(2)), 5'(field_c), fraction16()};
    distance2 = chance(25) ? range(1, distance) : range(distance - 2, 60);
    if (field_c + 14 - distance2 < 2 || chance(5)) begin
      ai = {1'(below(2)), 15'b0};
      bi = random16();
    end else begin
      split_sum(field_c + 14 - distance2, 30, field_a, field_b);
      ai = {1'(below(2)), 5'(field_a), fraction16()};
      bi = {1'(below(2)), 5'(field_b), fraction16()};
    end
    op.a[32*pair +: 32] = {ai, ar};
    op.b[32*pair +: 32] = {bi, br};
    op.c[32*pair +: 32] = {random16(), cr};
  endfunction

  // ai*bi large and on top, ar*br far below it with many trailing zeros.
  // ar*br keeps its own shift, where the window can cut it, only while the
  // addend is near the top, so the addend is put there in most ops. For the
  // imaginary tree br and bi swap roles, so that ai*br is on top and ar*bi
  // far below, and the imaginary addend is the one put near the top.
  function automatic void trail16_pair(inout op_t op, input int pair, input bit imag);
    int code2;
    int code1;
    int field_a;
    int field_b;
    int field_c;
    int zeros_a;
    int zeros_b;
    logic [15:0] ar;
    logic [15:0] br;
    logic [15:0] ai;
    logic [15:0] bi;
    logic [15:0] cr;
    code2 = range(40, 60);
    code1 = code2 - (chance(70) ? range(47, 58) : range(30, 58));
    if (code1 < 2)
      code1 = 2;
    split_sum(code2, 30, field_a, field_b);
    ai = {1'(below(2)), 5'(field_a), fraction16()};
    bi = {1'(below(2)), 5'(field_b), fraction16()};
    if (chance(3))
      ai = {ai[15], 5'h1F, chance(50) ? 10'd0 : 10'h200};
    zeros_a = range(0, 10);
    zeros_b = chance(80) ? range((11 - zeros_a > 0) ? 11 - zeros_a : 0, 10) : range(0, 10);
    split_sum(code1, 30, field_a, field_b);
    if (chance(10) && field_a == 1)
      field_a = 0;
    ar = {1'(below(2)), 5'(field_a), fraction16_trailing(zeros_a)};
    br = {1'(below(2)), 5'(field_b), fraction16_trailing(zeros_b)};
    if (field_a == 0 && ar[9:0] == 0)
      ar[0] = 1'b1;
    cr = random16();
    if (chance(75)) begin
      field_c = range((code2 - 27 - 14 > 1) ? code2 - 27 - 14 : 1, 30);
      cr = {1'(below(2)), 5'(field_c), fraction16()};
    end
    op.a[32*pair +: 32] = {ai, ar};
    op.b[32*pair +: 32] = imag ? {br, bi} : {bi, br};
    op.c[32*pair +: 32] = imag ? {cr, random16()} : {random16(), cr};
  endfunction

  // Real part of the pair zero or nearly so: cancelling products, zero
  // factors, or a product that the addend cancels exactly.
  function automatic void zero16_pair(inout op_t op, input int pair);
    int kind;
    logic [15:0] ar;
    logic [15:0] br;
    logic [15:0] ai;
    logic [15:0] bi;
    logic [15:0] cr;
    logic        sign2;
    kind = below(5);
    ar = random16();
    br = random16();
    ai = random16();
    bi = random16();
    cr = {1'(below(2)), 15'b0};
    case (kind)
      0, 1: begin
        ai = op.conj_b ? ar ^ 16'h8000 : ar;
        bi = br;
        if (kind == 1)
          cr = random16();
      end
      2: begin
        if (chance(50))
          ar[14:0] = '0;
        else
          br[14:0] = '0;
        if (chance(50))
          ai[14:0] = '0;
        else
          bi[14:0] = '0;
      end
      3: begin
        br[14:0] = '0;
        bi = {1'(below(2)), 5'd15, 10'd0};
        sign2 = ai[15] ^ bi[15] ^ op.conj_b ^ op.neg_p ^ 1'b1;
        cr = {~sign2 ^ op.neg_c, ai[14:0]};
      end
      default: begin
      end
    endcase
    op.a[32*pair +: 32] = {ai, ar};
    op.b[32*pair +: 32] = {bi, br};
    op.c[32*pair +: 32] = {random16(), cr};
  endfunction

  function automatic op_t make_op(input int phase);
    op_t op;
    op.phase = phase;
    op.fp16 = 1'b0;
    op.a = {random32(), random32()};
    op.b = {random32(), random32()};
    op.c = {random32(), random32()};
    case (phase)
      PHASE_RANDOM32: random_controls(op, 1'b0);
      PHASE_RANDOM16: begin
        op.fp16 = 1'b1;
        op.a = {random16(), random16(), random16(), random16()};
        op.b = {random16(), random16(), random16(), random16()};
        op.c = {random16(), random16(), random16(), random16()};
        random_controls(op, 1'b0);
      end
      PHASE_NEAR32: begin
        random_controls(op, 1'b1);
        near32(op);
      end
      PHASE_NEAR16: begin
        op.fp16 = 1'b1;
        random_controls(op, 1'b1);
        near16_pair(op, 0);
        near16_pair(op, 1);
      end
      PHASE_TRAIL16: begin
        op.fp16 = 1'b1;
        random_controls(op, 1'b1);
        trail16_pair(op, 0, 1'b0);
        trail16_pair(op, 1, 1'b0);
      end
      PHASE_TRAIL16_IMAG: begin
        op.fp16 = 1'b1;
        random_controls(op, 1'b1);
        trail16_pair(op, 0, 1'b1);
        trail16_pair(op, 1, 1'b1);
      end
      PHASE_ZERO16: begin
        op.fp16 = 1'b1;
        random_controls(op, 1'b1);
        zero16_pair(op, 0);
        zero16_pair(op, 1);
      end
      default: begin
        op.fp16 = chance(50);
        if (op.fp16) begin
          op.a = {random16(), random16(), random16(), random16()};
          op.b = {random16(), random16(), random16(), random16()};
          op.c = {random16(), random16(), random16(), random16()};
        end
        random_controls(op, 1'b0);
      end
    endcase
    return op;
  endfunction

  // Run state
  int unsigned seed = 1;
  int unsigned ops_per_phase = 30000;
  int unsigned cycle = 0;
  int unsigned ops_issued = 0;
  int          phase_now = 0;
  bit          rst_n_before = 1'b0;
  bit          read_at_edge = 1'b0;
  logic [63:0] b_delay [2];
  op_t         in_flight [$];
  op_t         pending;
  bit          pending_valid = 1'b0;
  int unsigned ring = 0;
  logic [63:0] shadow [64];
  logic [5:0]  last_load = '0;
  bit          outputs_known = 1'b0;
  bit          b_out_known = 1'b0;
  int unsigned unknown_outputs = 0;
  int unsigned protocol_errors = 0;

  int unsigned excited [COPIES][PHASES];
  int unsigned propagated [COPIES][PHASES];
  int unsigned mismatches [COPIES][PHASES];
  int unsigned first_prints [COPIES];

  // Idle inputs carry junk where the lane must ignore them
  task automatic idle_inputs();
    uop_read = 1'b0;
    uop_valid = 1'b0;
    uop_raddr_a = 6'(rand64());
    uop_raddr_b = 6'(rand64());
    uop_raddr_c = 6'(rand64());
    {uop_fp16, uop_rm, uop_ftz, uop_daz, uop_csel, uop_acc_we, uop_acc, uop_neg_p, uop_neg_c,
     uop_conj_b} = 14'(rand64());
    load_valid = 1'b0;
    load_index = 6'(rand64());
    load_data = rand64();
    scan_in = 4'(rand64());
  endtask

  // A load or micro-op may only follow a cycle in which the lane's rst_n was
  // high, as at the slot, whose column and issue registers are reset one
  // edge ahead of the lane.
  task automatic present_load(input logic [5:0] index, input logic [63:0] data);
    if (!rst_n_before)
      protocol_errors++;
    load_valid = 1'b1;
    load_index = index;
    load_data = data;
    shadow[index] = data;
    last_load = index;
  endtask

  task automatic present_uop(input op_t op);
    if (!rst_n_before)
      protocol_errors++;
    uop_read = 1'b1;
    uop_valid = 1'b1;
    uop_raddr_a = op.ra;
    uop_raddr_b = op.rb;
    uop_raddr_c = op.rc;
    uop_fp16 = op.fp16;
    uop_rm = op.rm;
    uop_ftz = op.ftz;
    uop_daz = op.daz;
    uop_csel = op.csel;
    uop_acc_we = op.acc_we;
    uop_acc = op.acc;
    uop_neg_p = op.neg_p;
    uop_neg_c = op.neg_c;
    uop_conj_b = op.conj_b;
    b_delay[0] = op.b;
    in_flight.push_back(op);
    ops_issued++;
    b_out_known = outputs_known;
  endtask

  // A masked micro-op reads the three copies but does not compute
  task automatic present_masked_read();
    if (!rst_n_before)
      return;
    uop_read = 1'b1;
    uop_raddr_b = chance(50) ? last_load : 6'(rand64());
    b_out_known = outputs_known;
  endtask

  function automatic string describe(input op_t op);
    return $sformatf("op %0d (%s) fp16=%0d rm=%0d ftz=%0d daz=%0d csel=%0d acc_we=%0d acc=%0d neg_p=%0d neg_c=%0d conj_b=%0d a=%h b=%h c=%h",
                     op.index, phase_name[op.phase], op.fp16, op.rm, op.ftz, op.daz, op.csel, op.acc_we,
                     op.acc, op.neg_p, op.neg_c, op.conj_b, op.a, op.b, op.c);
  endfunction

  // Output comparison, after each edge
  // A mismatch is a result beat or a read whose outputs differ, so a wrong
  // word is counted once and not again in every cycle that it is held.
  task automatic compare_outputs();
    bit differs;
    for (int copy = 1; copy < COPIES; copy++) begin
      differs = (result_valid[copy] !== result_valid[0]) || (scan_out[copy] !== scan_out[0]) ||
                (result_valid[0] !== 1'b0 && (result_data[copy] !== result_data[0] ||
                                              result_flags[copy] !== result_flags[0])) ||
                (read_at_edge && b_out[copy] !== b_out[0]);
      if (differs) begin
        mismatches[copy][phase_now]++;
        if (first_prints[copy] < FIRST_PRINTS) begin
          first_prints[copy]++;
          $display("MISMATCH %s cycle=%0d phase=%s original: valid=%b data=%h flags=%h b_out=%h mutant: valid=%b data=%h flags=%h b_out=%h",
                   mutant_name[copy], cycle, phase_name[phase_now], result_valid[0], result_data[0],
                   result_flags[0], b_out[0], result_valid[copy], result_data[copy], result_flags[copy],
                   b_out[copy]);
          if (result_valid[0] === 1'b1 && in_flight.size() > 0)
            $display("MISMATCH %s result of %s", mutant_name[copy], describe(in_flight[0]));
        end
      end
    end

    if (outputs_known) begin
      if ($isunknown(result_valid[0]) || (result_valid[0] === 1'b1 &&
          ($isunknown(result_data[0]) || $isunknown(result_flags[0]))))
        unknown_outputs++;
      if (b_out_known && $isunknown(b_out[0]))
        unknown_outputs++;
    end

    if (result_valid[0] === 1'b1) begin
      if (in_flight.size() == 0)
        protocol_errors++;
      else
        void'(in_flight.pop_front());
    end
  endtask

  // Mutation probes
  // Each mutated signal is compared where it leaves the mutated logic, in
  // the cycles in which its stage holds a micro-op whose result uses it.
  `define WINDOW_TREE_S7(TREE) {TREE.m1_s7, TREE.m2_s7, TREE.mc_s7, TREE.negative_s7, \
    TREE.cut_s7, TREE.flip_s7, TREE.anchor_s7, TREE.alone_value_s7, TREE.alone_exp_s7, \
    TREE.alone_sign_s7, TREE.alone_allowed_s7}
  `define WINDOW_S7(LANE) `WINDOW_TREE_S7(LANE.u_cfma.u_real)
  `define ROUND_LOW(LANE) {LANE.u_cfma.u_real.result_low, LANE.u_cfma.u_real.flags_low}
  `define COUNT(COPY, WHEN, ORIGINAL, MUTANT) \
    if ((WHEN) && ((ORIGINAL) !== (MUTANT))) COPY[phase_now]++;

  task automatic probe();
    bit stage7;
    bit stage7_fp16;
    bit window;
    bit round_fp16;
    bit regfile_differs;

    stage7 = u_original.valid_s6 === 1'b1;
    stage7_fp16 = stage7 && u_original.u_cfma.fp16_s6 === 1'b1;
    window = u_original.valid_s7 === 1'b1;
    round_fp16 = u_original.valid_s8 === 1'b1 && u_original.u_cfma.u_real.fp16_s8 === 1'b1;

    `COUNT(excited[CONTROL_NEAR2_SHARED], stage7, u_original.u_cfma.u_real.g_order[1].reach1 >= 0,
           u_control_near2_shared.u_cfma.u_real.g_order[1].reach1 >= 0)
    `COUNT(propagated[CONTROL_NEAR2_SHARED], window, `WINDOW_S7(u_original), `WINDOW_S7(u_control_near2_shared))

    `COUNT(excited[NEAR_REACH1], stage7, u_original.u_cfma.u_real.g_order[1].reach1 >= 0,
           u_near_reach1.u_cfma.u_real.g_order[1].reach1 >= 0)
    `COUNT(propagated[NEAR_REACH1], window, `WINDOW_S7(u_original), `WINDOW_S7(u_near_reach1))

    `COUNT(excited[CONTROL_NEAR5], stage7, u_original.u_cfma.u_real.g_order[1].reach1 >= 0,
           u_control_near5.u_cfma.u_real.g_order[1].reach1 >= 0)
    `COUNT(propagated[CONTROL_NEAR5], window, `WINDOW_S7(u_original), `WINDOW_S7(u_control_near5))

    `COUNT(excited[TRAIL_PAIR1], stage7_fp16, u_original.u_cfma.u_real.p1_trail22[1],
           u_trail_pair1.u_cfma.u_real.p1_trail22[1])
    `COUNT(propagated[TRAIL_PAIR1], window, `WINDOW_S7(u_original), `WINDOW_S7(u_trail_pair1))

    `COUNT(excited[TRAIL_PAIR0], stage7_fp16, u_original.u_cfma.u_real.p1_trail22[0],
           u_trail_pair0.u_cfma.u_real.p1_trail22[0])
    `COUNT(propagated[TRAIL_PAIR0], window, `WINDOW_S7(u_original), `WINDOW_S7(u_trail_pair0))

    `COUNT(excited[TRAIL_IMAG0], stage7_fp16, u_original.u_cfma.u_imag.p1_trail22[0],
           u_trail_imag0.u_cfma.u_imag.p1_trail22[0])
    `COUNT(propagated[TRAIL_IMAG0], window, `WINDOW_TREE_S7(u_original.u_cfma.u_imag),
           `WINDOW_TREE_S7(u_trail_imag0.u_cfma.u_imag))

    `COUNT(excited[MSB6_LOW], round_fp16, u_original.u_cfma.u_real.u_round_low.msb,
           u_msb6_low.u_cfma.u_real.u_round_low.msb)
    `COUNT(propagated[MSB6_LOW], round_fp16, `ROUND_LOW(u_original), `ROUND_LOW(u_msb6_low))

    `COUNT(excited[CONTROL_MSB5], round_fp16, u_original.u_cfma.u_real.u_round_low.msb,
           u_control_msb5.u_cfma.u_real.u_round_low.msb)
    `COUNT(propagated[CONTROL_MSB5], round_fp16, `ROUND_LOW(u_original), `ROUND_LOW(u_control_msb5))

    `COUNT(excited[CSEL3_AS_NONE], u_original.valid_s5 === 1'b1, u_original.csel_s5, u_csel3_as_none.csel_s5)
    `COUNT(propagated[CSEL3_AS_NONE], u_original.valid_s6 === 1'b1, u_original.addend_fixed_s6,
           u_csel3_as_none.addend_fixed_s6)

    `COUNT(excited[LOAD_VALID_S2], outputs_known, u_original.load_valid_s2, u_load_valid_s2.load_valid_s2)
    regfile_differs = 1'b0;
    for (int word = 0; word < 64; word++)
      if (u_original.u_regfile.u_ram_a.memory[word] !== u_load_valid_s2.u_regfile.u_ram_a.memory[word] ||
          u_original.u_regfile.u_ram_b.memory[word] !== u_load_valid_s2.u_regfile.u_ram_b.memory[word] ||
          u_original.u_regfile.u_ram_c.memory[word] !== u_load_valid_s2.u_regfile.u_ram_c.memory[word])
        regfile_differs = 1'b1;
    `COUNT(propagated[LOAD_VALID_S2], outputs_known, regfile_differs, 1'b0)
  endtask

  // One cycle: the inputs set now meet the next rising edge, and outputs
  // are read at the falling edge after it, where the next inputs are set.
  task automatic tick();
    @(posedge clk);
    rst_n_before = rst_n;
    read_at_edge = uop_read === 1'b1;
    @(negedge clk);
    cycle++;
    compare_outputs();
    probe();
    b_in = b_delay[1];
    b_delay[1] = b_delay[0];
    b_delay[0] = rand64();
    idle_inputs();
  endtask

  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++)
      tick();
  endtask

  // Operands
  // Every op loads a and c into the next pair of a ring of 32 register
  // pairs. It is issued in the second cycle of the next op's loads, two
  // edges after its c was written, because a read at the edge of a write
  // returns the old word. The loads phase also reads and rewrites registers
  // outside the ring entries of the pending, current and next op.
  function automatic logic [5:0] old_register();
    logic [5:0] index;
    do
      index = 6'(rand64());
    while (((index - 6'(ring)) & 6'h3C) == 6'h3C || ((index - 6'(ring)) & 6'h3C) == 6'h00 ||
           (pending_valid && (index == pending.ra || index == pending.rc)));
    return index;
  endfunction

  task automatic run_op(input op_t op);
    bit load_a;
    bit load_c;

    op.index = ops_issued + (pending_valid ? 1 : 0);
    op.ra = 6'(ring);
    op.rc = 6'(ring + 1);
    ring = (ring + 2) % 64;
    load_a = 1'b1;
    load_c = 1'b1;
    if (op.phase == PHASE_LOADS && chance(30)) begin
      op.ra = old_register();
      op.a = shadow[op.ra];
      load_a = 1'b0;
    end
    if (op.phase == PHASE_LOADS && chance(20)) begin
      op.rc = old_register();
      op.c = shadow[op.rc];
      load_c = 1'b0;
    end
    op.rb = chance(50) ? last_load : 6'(rand64());

    if (load_a)
      present_load(op.ra, op.a);
    if (chance(op.phase == PHASE_LOADS ? 25 : 5))
      present_masked_read();
    tick();

    if (load_c)
      present_load(op.rc, op.c);
    if (pending_valid)
      present_uop(pending);
    tick();

    pending = op;
    pending_valid = 1'b1;
  endtask

  task automatic flush_pending();
    if (pending_valid) begin
      present_uop(pending);
      pending_valid = 1'b0;
      tick();
    end
  endtask

  // Core reset after the pipeline has drained. In the loads phase the first
  // reset cycle may still carry a load, as the slot allows.
  task automatic core_reset(input bit load_in_first_cycle);
    flush_pending();
    idle(DRAIN_CYCLES);
    rst_n = 1'b0;
    if (load_in_first_cycle)
      present_load(old_register(), rand64());
    tick();
    idle(RESET_CYCLES - 1);
    rst_n = 1'b1;
    idle(2);
    if (in_flight.size() != 0)
      protocol_errors++;
    in_flight.delete();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ops=%d", ops_per_phase));
    rng_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
    $display("STIMULUS seed=%0d ops_per_phase=%0d phases=%0d", seed, ops_per_phase, PHASES);
    for (int copy = 0; copy < COPIES; copy++) begin
      first_prints[copy] = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        excited[copy][phase] = 0;
        propagated[copy][phase] = 0;
        mismatches[copy][phase] = 0;
      end
    end
    b_delay[0] = '0;
    b_delay[1] = '0;
    idle_inputs();

    // Every register word is loaded after the power-up reset and before the
    // first read. An unloaded word is X in the macro model, so a read of one
    // would show as an unknown output of the original lane.
    rst_n = 1'b0;
    idle(16);
    rst_n = 1'b1;
    idle(2);
    for (int word = 0; word < 64; word++) begin
      present_load(6'(word), {random32(), random32()});
      tick();
    end
    idle(2);
    outputs_known = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      phase_now = phase;
      core_reset(1'b0);
      for (int unsigned n = 0; n < ops_per_phase; n++) begin
        run_op(make_op(phase));
        if (chance(phase == PHASE_LOADS ? 50 : 8))
          idle(range(1, phase == PHASE_LOADS ? 6 : 3));
        if (phase == PHASE_LOADS && chance(50)) begin
          present_load(old_register(), rand64());
          tick();
        end
        if (phase == PHASE_LOADS && n % 2000 == 1999)
          core_reset(chance(50));
      end
      flush_pending();
      idle(DRAIN_CYCLES);
    end

    $display("STIMULUS ops=%0d cycles=%0d", ops_issued, cycle);
    for (int copy = 1; copy < COPIES; copy++) begin
      int unsigned total_excited;
      int unsigned total_propagated;
      int unsigned total_mismatches;
      string by_phase;
      total_excited = 0;
      total_propagated = 0;
      total_mismatches = 0;
      by_phase = "";
      for (int phase = 0; phase < PHASES; phase++) begin
        total_excited += excited[copy][phase];
        total_propagated += propagated[copy][phase];
        total_mismatches += mismatches[copy][phase];
        by_phase = {by_phase, $sformatf(" %s:%0d/%0d/%0d", phase_name[phase], excited[copy][phase],
                                        propagated[copy][phase], mismatches[copy][phase])};
      end
      $display("PHASES %s%s", mutant_name[copy], by_phase);
      $display("MUTANT name=%s ops=%0d excited=%0d propagated=%0d mismatches=%0d excited_signal=\"%s\" propagated_signal=\"%s\"",
               mutant_name[copy], ops_issued, total_excited, total_propagated, total_mismatches,
               excited_name[copy], propagated_name[copy]);
    end
    $display("HARNESS unknown_outputs=%0d protocol_errors=%0d", unknown_outputs, protocol_errors);
    $display("HARNESS DONE");
    $finish;
  end

endmodule
