// Slot-wide sizes and encodings
package vfpu_pkg;

  localparam int LANES = 6;

  // Instruction word
  localparam logic [1:0] OP_FMA   = 2'd1;
  localparam logic [1:0] OP_XFORM = 2'd2;

  localparam logic [1:0] NET_OWN   = 2'd0;
  localparam logic [1:0] NET_BCAST = 2'd1;
  localparam logic [1:0] NET_ROT   = 2'd2;
  localparam logic [1:0] NET_SKEW  = 2'd3;

  typedef struct packed {
    logic [1:0] op;
    logic       fp16;
    logic [5:0] ra;
    logic [5:0] rb;
    logic [5:0] rc;
    logic [2:0] csel;
    logic       acc_we;
    logic [1:0] acc;
    logic       neg_p;
    logic       neg_c;
    logic       conj_b;
    logic [1:0] net;
    logic [2:0] sel;
    logic [3:0] steps;
    logic [8:0] reserved;
  } instr_t;

  // Addend select at the lane port, as resolved by the sequencer
  localparam logic [2:0] CSEL_REG  = 3'd0;
  localparam logic [2:0] CSEL_FWD  = 3'd1;
  localparam logic [2:0] CSEL_NONE = 3'd2;
  localparam logic [2:0] CSEL_ACC  = 3'd4;

  // Micro-op fields at the lane port
  typedef struct packed {
    logic [5:0] raddr_a;
    logic [5:0] raddr_b;
    logic [5:0] raddr_c;
    logic       fp16;
    logic [1:0] rm;
    logic       ftz;
    logic       daz;
    logic [2:0] csel;
    logic       acc_we;
    logic [1:0] acc;
    logic       neg_p;
    logic       neg_c;
    logic       conj_b;
  } uop_t;

  // Register byte addresses
  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_LANE_MASK = 8'h04;
  localparam logic [7:0] ADDR_FLAGS     = 8'h08;
  localparam logic [7:0] ADDR_ID        = 8'h0C;

  localparam logic [31:0] ID_VALUE = {16'h5646, 8'h01, 8'(LANES)};

endpackage
