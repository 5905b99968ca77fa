// Single-cycle ALU with saturating, wrapping and modulo-P adds.
module tucana_alu
  import tucana_le_pkg::*;
(
  input  logic [ALU_OPS-1:0] op,        // one-hot, bit n for opcode n + 1
  input  logic               subtract,
  input  logic               a_signed,
  input  logic               b_signed,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  output logic [31:0]        result
);

  localparam int W = 34;

  // Code period P and its negation, in the width of the adders
  localparam logic [W-1:0] PERIOD_PLUS  = W'(tucana_pkg::CODE_PERIOD_Q21);
  localparam logic [W-1:0] PERIOD_MINUS = W'(0) - W'(tucana_pkg::CODE_PERIOD_Q21);

  // KOGGE-STONE ADDER
  function automatic logic [W-1:0] prefix_add(
    input logic [W-1:0] x,
    input logic [W-1:0] y,
    input logic         carry_in
  );
    logic [W-1:0] propagate;
    logic [W-1:0] group_g;
    logic [W-1:0] group_p;
    logic [W-1:0] next_g;
    logic [W-1:0] next_p;
    propagate = x ^ y;
    group_g = x & y;
    group_p = propagate;
    group_g[0] = group_g[0] | (propagate[0] & carry_in);
    for (int distance = 1; distance < W; distance = distance * 2) begin
      next_g = group_g;
      next_p = group_p;
      for (int i = distance; i < W; i++) begin
        next_g[i] = group_g[i] | (group_p[i] & group_g[i-distance]);
        next_p[i] = group_p[i] & group_p[i-distance];
      end
      group_g = next_g;
      group_p = next_p;
    end
    return propagate ^ {group_g[W-2:0], carry_in};
  endfunction

  // Carry-save step that adds a constant ahead of the adder
  function automatic logic [W-1:0] add_three(
    input logic [W-1:0] x,
    input logic [W-1:0] y,
    input logic [W-1:0] k,
    input logic         carry_in
  );
    logic [W-1:0] sum;
    logic [W-1:0] carry;
    sum = x ^ y ^ k;
    carry = {(x[W-2:0] & y[W-2:0]) | (x[W-2:0] & k[W-2:0]) | (y[W-2:0] & k[W-2:0]), 1'b0};
    return prefix_add(sum, carry, carry_in);
  endfunction

  // OPERANDS
  logic [W-1:0] a_wide;
  logic [W-1:0] b_wide;

  assign a_wide = {{(W-32){a_signed & a[31]}}, a};
  assign b_wide = {{(W-32){b_signed & b[31]}}, b} ^ {W{subtract}};

  // SUMS
  // The plain sum and the sums with P added and subtracted are formed in
  // parallel, so the modulo operations cost one select after the adders.
  logic [W-1:0] sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [W-1:0] sum_plus_p;           // only the low word is selected
  /* verilator lint_on UNUSEDSIGNAL */
  logic [W-1:0] sum_minus_p;

  assign sum = prefix_add(a_wide, b_wide, subtract);
  assign sum_plus_p = add_three(a_wide, b_wide, PERIOD_PLUS, subtract);
  assign sum_minus_p = add_three(a_wide, b_wide, PERIOD_MINUS, subtract);

  // FLAGS
  logic op_add;
  logic op_adds;
  logic op_sub;
  logic op_subs;
  logic op_mov;
  logic op_addp;
  logic op_addps;
  logic op_subp;
  logic op_slt;
  logic op_sat8;

  assign op_add   = op[ALU_ADD-1];
  assign op_adds  = op[ALU_ADDS-1];
  assign op_sub   = op[ALU_SUB-1];
  assign op_subs  = op[ALU_SUBS-1];
  assign op_mov   = op[ALU_MOV-1];
  assign op_addp  = op[ALU_ADDP-1];
  assign op_addps = op[ALU_ADDPS-1];
  assign op_subp  = op[ALU_SUBP-1];
  assign op_slt   = op[ALU_SLT-1];
  assign op_sat8  = op[ALU_SAT8-1];

  logic saturating;
  logic overflow;
  logic negative;
  logic at_least_p;
  logic sat8_inside;

  assign saturating = op_adds | op_subs;
  assign overflow = sum[32] ^ sum[31];
  assign negative = sum[W-1];
  assign at_least_p = !sum_minus_p[W-1];
  assign sat8_inside = (a[31:7] == '0) || (a[31:7] == '1);

  // RESULT SELECT
  logic select_sum;
  logic select_plus_p;
  logic select_minus_p;
  logic select_max;
  logic select_min;
  logic select_a;
  logic select_sat8_max;
  logic select_sat8_min;

  assign select_sum = op_add | op_sub
                    | (saturating & !overflow)
                    | (op_addp & !at_least_p)
                    | (op_subp & !negative)
                    | (op_addps & !negative & !at_least_p);
  assign select_plus_p = (op_subp | op_addps) & negative;
  assign select_minus_p = (op_addp | (op_addps & !negative)) & at_least_p;
  assign select_max = saturating & overflow & !sum[32];
  assign select_min = saturating & overflow & sum[32];
  assign select_a = op_mov | (op_sat8 & sat8_inside);
  assign select_sat8_max = op_sat8 & !sat8_inside & !a[31];
  assign select_sat8_min = op_sat8 & !sat8_inside & a[31];

  assign result = ({32{select_sum}} & sum[31:0])
                | ({32{select_plus_p}} & sum_plus_p[31:0])
                | ({32{select_minus_p}} & sum_minus_p[31:0])
                | ({32{select_max}} & 32'h7FFF_FFFF)
                | ({32{select_min}} & 32'h8000_0000)
                | ({32{select_a}} & a)
                | ({32{select_sat8_max}} & 32'h0000_007F)
                | ({32{select_sat8_min}} & 32'hFFFF_FF80)
                | {31'd0, op_slt & sum[32]};

endmodule
