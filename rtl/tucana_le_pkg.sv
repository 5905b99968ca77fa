// Microinstruction format, operand sources and opcodes of the loop engine.
package tucana_le_pkg;

  // ALU OPCODES
  localparam logic [3:0] ALU_NOP   = 4'd0;
  localparam logic [3:0] ALU_ADD   = 4'd1;
  localparam logic [3:0] ALU_ADDS  = 4'd2;
  localparam logic [3:0] ALU_SUB   = 4'd3;
  localparam logic [3:0] ALU_SUBS  = 4'd4;
  localparam logic [3:0] ALU_MOV   = 4'd5;
  localparam logic [3:0] ALU_ADDP  = 4'd6;
  localparam logic [3:0] ALU_ADDPS = 4'd7;
  localparam logic [3:0] ALU_SUBP  = 4'd8;
  localparam logic [3:0] ALU_SLT   = 4'd9;
  localparam logic [3:0] ALU_SAT8  = 4'd10;

  localparam int ALU_OPS = 10;

  // DISCRIMINATOR OPCODES
  // PASS writes operand B unchanged and serves as the load path onto W2.
  localparam logic [1:0] DISC_NOP    = 2'd0;
  localparam logic [1:0] DISC_ABSSUM = 2'd1;
  localparam logic [1:0] DISC_COSTAS = 2'd2;
  localparam logic [1:0] DISC_PASS   = 2'd3;

  // OUTPUT OPERATIONS
  localparam logic [2:0] OUT_NONE = 3'd0;
  localparam logic [2:0] OUT_MARK = 3'd1;
  localparam logic [2:0] OUT_LOAD = 3'd2;
  localparam logic [2:0] OUT_NCO  = 3'd3;
  localparam logic [2:0] OUT_SLIP = 3'd4;
  localparam logic [2:0] OUT_SYM  = 3'd5;
  localparam logic [2:0] OUT_LOG  = 3'd6;

  // OPERAND SOURCES
  // Bits [5:4] give the class, bits [3:0] the entry of the context's chain,
  // the constant or the dump value of the context's chain.
  localparam logic [1:0] CLASS_REG   = 2'd0;
  localparam logic [1:0] CLASS_CONST = 2'd1;
  localparam logic [1:0] CLASS_DUMP  = 2'd2;

  localparam logic [5:0] SRC_ZERO     = 6'h10;
  localparam logic [5:0] SRC_TWO31    = 6'h11;
  localparam logic [5:0] SRC_HO_PHASE = 6'h12;
  localparam logic [5:0] SRC_HO_STAMP = 6'h13;
  localparam logic [5:0] SRC_HO_FIRST = 6'h14;
  localparam logic [5:0] SRC_HO_DELTA = 6'h15;
  localparam logic [5:0] SRC_HO_CARR  = 6'h16;
  localparam logic [5:0] SRC_NOW      = 6'h17;
  localparam logic [5:0] SRC_NOWP     = 6'h18;

  localparam logic [5:0] SRC_EI  = 6'h20;
  localparam logic [5:0] SRC_EQ  = 6'h21;
  localparam logic [5:0] SRC_PI  = 6'h22;
  localparam logic [5:0] SRC_PQ  = 6'h23;
  localparam logic [5:0] SRC_LI  = 6'h24;
  localparam logic [5:0] SRC_LQ  = 6'h25;
  localparam logic [5:0] SRC_LPI = 6'h26;
  localparam logic [5:0] SRC_LPQ = 6'h27;

  localparam int CONSTS = 9;

  // CHAIN REGISTER ALLOCATION
  localparam logic [3:0] REG_KF1   = 4'd0;
  localparam logic [3:0] REG_KF2   = 4'd1;
  localparam logic [3:0] REG_KC1   = 4'd2;
  localparam logic [3:0] REG_KC2   = 4'd3;
  localparam logic [3:0] REG_KA    = 4'd4;
  localparam logic [3:0] REG_KS    = 4'd5;
  localparam logic [3:0] REG_LCT   = 4'd6;
  localparam logic [3:0] REG_FINT  = 4'd7;
  localparam logic [3:0] REG_CINT  = 4'd8;
  localparam logic [3:0] REG_SYM   = 4'd9;
  localparam logic [3:0] REG_OMEGA = 4'd10;
  localparam logic [3:0] REG_DELTA = 4'd11;
  localparam logic [3:0] REG_S0    = 4'd12;
  localparam logic [3:0] REG_S1    = 4'd13;
  localparam logic [3:0] REG_S2    = 4'd14;
  localparam logic [3:0] REG_S3    = 4'd15;

  // PROGRAM ADDRESSES
  localparam logic [4:0] LOOP_START     = 5'd0;
  localparam logic [4:0] HANDOVER_START = 5'd16;

  // MICROINSTRUCTION
  // ALU operands use read ports R0 and R1. MAC, discriminator and output
  // operands share R2 (A) and R3 (B), so a word gives at most one of them a
  // register operand on each port. In a loop run that ends no symbol the
  // condition flag suppresses the ALU write, and OUT_SYM pushes nothing.
  typedef struct packed {
    logic       last;
    logic       cond;
    logic [3:0] alu_op;
    logic [3:0] alu_dst;
    logic [5:0] alu_a;
    logic [5:0] alu_b;
    logic       mac_en;
    logic       mac_unsigned;
    logic [4:0] mac_shift;
    logic [3:0] mac_dst;
    logic [5:0] mac_a;
    logic [5:0] mac_b;
    logic [1:0] disc_op;
    logic [3:0] disc_dst;
    logic [5:0] disc_a;
    logic [5:0] disc_b;
    logic [2:0] out_op;
    logic [5:0] out_a;
    logic [5:0] out_b;
  } micro_t;

  // OPERAND VALUES
  function automatic logic is_reg(input logic [5:0] src);
    return src inside {[6'h00:6'h0F]};
  endfunction

  function automatic logic [31:0] source_value(
    input logic [5:0]                src,
    input logic                      chain,
    input logic [CONSTS-1:0][31:0]   consts,
    input logic [1:0][7:0][31:0]     dumps
  );
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < CONSTS; i++) begin
      if (src == {CLASS_CONST, 4'(i)}) begin
        value = consts[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (src == {CLASS_DUMP, 4'(i)}) begin
        value = dumps[chain][i];
      end
    end
    return value;
  endfunction

endpackage
