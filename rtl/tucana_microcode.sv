// Static microcode of the loop and handover programs.
module tucana_microcode
  import tucana_le_pkg::*;
(
  input  logic [4:0] address,
  output micro_t     word
);

  // FIELD BUILDERS
  function automatic micro_t alu(
    input logic [3:0] op,
    input logic [3:0] dst,
    input logic [5:0] a,
    input logic [5:0] b
  );
    micro_t m;
    m = '0;
    m.alu_op = op;
    m.alu_dst = dst;
    m.alu_a = a;
    m.alu_b = b;
    return m;
  endfunction

  function automatic micro_t mac(
    input logic       unsigned_a,
    input logic [4:0] shift,
    input logic [3:0] dst,
    input logic [5:0] a,
    input logic [5:0] b
  );
    micro_t m;
    m = '0;
    m.mac_en = 1'b1;
    m.mac_unsigned = unsigned_a;
    m.mac_shift = shift;
    m.mac_dst = dst;
    m.mac_a = a;
    m.mac_b = b;
    return m;
  endfunction

  function automatic micro_t disc(
    input logic [1:0] op,
    input logic [3:0] dst,
    input logic [5:0] a,
    input logic [5:0] b
  );
    micro_t m;
    m = '0;
    m.disc_op = op;
    m.disc_dst = dst;
    m.disc_a = a;
    m.disc_b = b;
    return m;
  endfunction

  function automatic micro_t out(
    input logic [2:0] op,
    input logic [5:0] a,
    input logic [5:0] b
  );
    micro_t m;
    m = '0;
    m.out_op = op;
    m.out_a = a;
    m.out_b = b;
    return m;
  endfunction

  function automatic logic [5:0] r(input logic [3:0] entry);
    return {CLASS_REG, entry};
  endfunction

  localparam micro_t NONE = '0;

  // Flags are OR-ed into a word.
  localparam micro_t LAST = '{last: 1'b1, default: '0};
  localparam micro_t COND = '{cond: 1'b1, default: '0};

  // PROGRAMS
  // Loop program: cycles 0 to 14 of one run. A MAC or discriminator result
  // issued in cycle t is readable from cycle t + 3, and no entry is read in
  // cycles t + 1 and t + 2. The handover program writes nothing before its
  // third cycle, so writes of operations in flight at preemption land first.
  always_comb begin
    case (address)
      // LOOP PROGRAM
      5'd0:  word = alu(ALU_ADDS, REG_SYM, r(REG_SYM), SRC_PI)
                  | disc(DISC_COSTAS, REG_S0, SRC_PI, SRC_PQ);
      5'd1:  word = mac(1'b0, 5'd16, REG_S3, r(REG_KS), r(REG_SYM))
                  | disc(DISC_ABSSUM, REG_S1, SRC_EI, SRC_EQ);
      5'd2:  word = alu(ALU_MOV, REG_SYM, SRC_ZERO, SRC_ZERO) | COND
                  | disc(DISC_ABSSUM, REG_S2, SRC_LI, SRC_LQ);
      5'd3:  word = mac(1'b0, 5'd8, REG_DELTA, r(REG_KF1), r(REG_S0));
      5'd4:  word = alu(ALU_SAT8, REG_S3, r(REG_S3), SRC_ZERO)
                  | mac(1'b0, 5'd4, REG_OMEGA, r(REG_KF2), r(REG_S0));
      5'd5:  word = alu(ALU_SUBS, REG_S1, r(REG_S1), r(REG_S2))
                  | disc(DISC_ABSSUM, REG_S2, SRC_LPI, SRC_LPQ)
                  | out(OUT_SYM, r(REG_S3), SRC_ZERO);
      5'd6:  word = alu(ALU_ADDS, REG_FINT, r(REG_FINT), r(REG_DELTA))
                  | mac(1'b0, 5'd12, REG_S3, r(REG_KC1), r(REG_S1));
      5'd7:  word = alu(ALU_ADDS, REG_OMEGA, r(REG_FINT), r(REG_OMEGA))
                  | mac(1'b0, 5'd8, REG_DELTA, r(REG_KC2), r(REG_S1));
      5'd8:  word = alu(ALU_SLT, REG_S2, r(REG_S2), r(REG_LCT))
                  | out(OUT_LOG, r(REG_S1), r(REG_S0));
      5'd9:  word = alu(ALU_ADDS, REG_CINT, r(REG_CINT), r(REG_S3))
                  | mac(1'b0, 5'd16, REG_S0, r(REG_KA), r(REG_FINT));
      5'd10: word = alu(ALU_ADDS, REG_DELTA, r(REG_CINT), r(REG_DELTA))
                  | out(OUT_SLIP, r(REG_S2), SRC_ZERO);
      5'd11: word = NONE;
      5'd12: word = alu(ALU_ADDS, REG_DELTA, r(REG_DELTA), r(REG_S0));
      5'd13: word = alu(ALU_ADD, REG_S1, r(REG_DELTA), SRC_TWO31)
                  | out(OUT_LOG, r(REG_OMEGA), r(REG_DELTA));
      5'd14: word = out(OUT_NCO, r(REG_S1), r(REG_OMEGA)) | LAST;

      // HANDOVER PROGRAM
      5'd16: word = out(OUT_MARK, SRC_ZERO, SRC_ZERO)
                  | disc(DISC_PASS, REG_FINT, SRC_ZERO, SRC_HO_CARR);
      5'd17: word = disc(DISC_PASS, REG_OMEGA, SRC_ZERO, SRC_HO_CARR);
      5'd18: word = alu(ALU_SUB, REG_S0, SRC_NOW, SRC_HO_STAMP)
                  | disc(DISC_PASS, REG_CINT, SRC_ZERO, SRC_HO_DELTA);
      5'd19: word = alu(ALU_SUBP, REG_S2, SRC_NOWP, SRC_HO_FIRST)
                  | mac(1'b1, 5'd3, REG_S1, r(REG_S0), SRC_HO_DELTA)
                  | disc(DISC_PASS, REG_DELTA, SRC_ZERO, SRC_HO_DELTA);
      5'd20: word = alu(ALU_ADDP, REG_S3, SRC_HO_PHASE, r(REG_S2))
                  | disc(DISC_PASS, REG_SYM, SRC_ZERO, SRC_ZERO);
      5'd21: word = alu(ALU_ADD, REG_S0, SRC_TWO31, SRC_HO_DELTA);
      5'd22: word = alu(ALU_ADDPS, REG_S3, r(REG_S3), r(REG_S1));
      5'd23: word = out(OUT_LOAD, r(REG_S3), r(REG_S0)) | LAST;

      default: word = NONE;
    endcase
  end

endmodule
