// Microcode sequencer with background, handover and debug-issue contexts.
module tucana_sequencer
  import tucana_le_pkg::*;
(
  input  logic                      clk,
  // The simulation checks disable themselves on the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // CONTROL
  input  logic                      run,
  input  logic                      issue_valid,
  input  logic [31:0]               issue_word,
  input  logic [1:0][7:0]           sym_length,

  // EVENTS
  input  logic                      ho_valid,
  input  logic                      ho_chain,
  input  logic [1:0]                dump_valid,
  input  logic [1:0]                trk_active,

  // SPECIAL OPERAND VALUES
  input  logic [CONSTS-1:0][31:0]   consts,
  input  logic [1:0][7:0][31:0]     dumps,

  // READ PORTS AND W0, A CYCLE AHEAD
  output logic [3:0]                read_next_en,
  output logic [3:0][4:0]           read_next_entry,
  output logic                      alu_write_next_en,
  output logic [4:0]                alu_write_next_entry,

  // EXECUTE STAGE
  output logic [ALU_OPS-1:0]        alu_op,
  output logic                      alu_subtract,
  output logic                      alu_a_signed,
  output logic                      alu_b_signed,
  output logic [31:0]               alu_special_a,
  output logic [31:0]               alu_special_b,
  output logic                      mac_issue,
  output logic                      mac_unsigned,
  output logic [4:0]                mac_shift,
  output logic [4:0]                mac_dst,
  output logic [1:0]                disc_op,
  output logic [4:0]                disc_dst,
  output logic [2:0]                out_op,
  output logic [2:0]                port_a_users,    // MAC, discriminator, output on R2
  output logic [2:0]                port_b_users,    // MAC, discriminator, output on R3
  output logic [5:0]                special_a_src,
  output logic [5:0]                special_b_src,
  output logic                      exec_chain,

  // STATUS
  output logic                      handover_chain,
  output logic                      issue_busy,
  output logic                      issue_first,
  output logic                      issue_last,
  output logic                      ho_busy,
  output logic                      ho_dropped,
  output logic                      dump_dropped,
  output logic [1:0]                dump_dropped_chain,
  output logic [1:0]                dump_keep,       // the chain's dump registers keep their dump
  output logic                      busy
);

  // CONTEXT STATE
  logic        ho_run_q;
  logic [2:0]  ho_pc_q;
  logic        ho_chain_q;
  logic        bg_run_q;
  logic [3:0]  bg_pc_q;
  logic        bg_chain_q;
  logic        bg_sym_end_q;
  logic        issue_run_q;
  logic        issue_first_q;
  logic [12:0] issue_count_q;
  logic [4:0]  issue_op_q;
  logic [4:0]  issue_dst_q;
  logic [4:0]  issue_a_q;
  logic [4:0]  issue_b_q;

  // PER-CHAIN STATE
  logic [1:0]      pending_q;
  logic [1:0]      discard_q;
  logic [1:0][7:0] symbol_count_q;

  // EXECUTE-STAGE FLAGS
  logic exec_ho_q;
  logic exec_issue_q;
  logic exec_any_q;
  logic load_cycle_q;     // the cycle of ho_load, after the NCO-load word

  // SLOT OWNER
  // A handover takes the slots from the cycle after ho_valid, so its first
  // word is decoded in the cycle of ho_valid itself.
  logic       ho_start;
  logic       decode_ho;
  logic       decode_issue;
  logic       bg_start;
  logic       decode_bg;
  logic       start_chain;
  logic       decode_chain;
  logic [4:0] rom_address;

  assign ho_start = ho_valid && run;
  assign decode_ho = ho_start || ho_run_q;
  assign decode_issue = !decode_ho && issue_run_q;
  assign start_chain = !pending_q[0];
  assign bg_start = !decode_ho && !issue_run_q && !bg_run_q && run && (pending_q != '0);
  assign decode_bg = !decode_ho && !issue_run_q && (bg_run_q || bg_start);

  always_comb begin
    if (ho_start) begin
      rom_address = HANDOVER_START;
      decode_chain = ho_chain;
    end else if (ho_run_q) begin
      rom_address = HANDOVER_START + 5'(ho_pc_q);
      decode_chain = ho_chain_q;
    end else if (bg_run_q) begin
      rom_address = LOOP_START + 5'(bg_pc_q);
      decode_chain = bg_chain_q;
    end else begin
      rom_address = LOOP_START;
      decode_chain = start_chain;
    end
  end

  // MICROCODE
  micro_t rom_word;
  micro_t word;

  tucana_microcode u_rom (
    .address (rom_address),
    .word    (rom_word)
  );

  assign word = (decode_ho || decode_bg) ? rom_word : '0;

  // SYMBOL END
  logic [1:0] chain_sym_end;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      chain_sym_end[c] = ({1'b0, symbol_count_q[c]} + 9'd1)
                       >= (sym_length[c] == '0 ? 9'd256 : {1'b0, sym_length[c]});
    end
  end

  logic decode_sym_end;

  assign decode_sym_end = bg_start ? chain_sym_end[start_chain] : bg_sym_end_q;

  // DECODE
  logic [3:0] decode_alu_code;
  logic       alu_squash;
  logic       alu_writes;
  logic [4:0] alu_dst_entry;
  logic [5:0] alu_a_src;
  logic [5:0] alu_b_src;
  logic [4:0] alu_a_entry;
  logic [4:0] alu_b_entry;
  logic [2:0] decode_out_op;

  always_comb begin
    if (decode_issue) begin
      decode_alu_code = issue_op_q <= 5'(ALU_SAT8) ? issue_op_q[3:0] : ALU_NOP;
      alu_dst_entry = issue_dst_q;
      alu_a_src = {CLASS_REG, 4'd0};
      alu_b_src = {CLASS_REG, 4'd0};
      alu_a_entry = issue_a_q;
      alu_b_entry = issue_b_q;
    end else begin
      decode_alu_code = word.alu_op;
      alu_dst_entry = {decode_chain, word.alu_dst};
      alu_a_src = word.alu_a;
      alu_b_src = word.alu_b;
      alu_a_entry = {decode_chain, word.alu_a[3:0]};
      alu_b_entry = {decode_chain, word.alu_b[3:0]};
    end
    alu_squash = word.cond && decode_bg && !decode_sym_end;
    alu_writes = decode_alu_code != ALU_NOP && decode_alu_code <= ALU_SAT8 && !alu_squash;
    decode_out_op = word.out_op;
    if (word.out_op == OUT_SYM && !decode_sym_end) begin
      decode_out_op = OUT_NONE;
    end
  end

  // SHARED OPERAND SIDES
  // MAC, discriminator and output operations take their A operands from R2
  // or from one shared special source, and their B operands from R3 or a
  // second one.
  logic disc_uses;
  logic out_uses_a;
  logic out_uses_b;
  logic mac_reads_a;
  logic mac_reads_b;
  logic disc_reads_a;
  logic disc_reads_b;
  logic out_reads_a;
  logic out_reads_b;
  logic mac_special_a;
  logic mac_special_b;
  logic disc_special_a;
  logic disc_special_b;
  logic out_special_a;
  logic out_special_b;

  assign disc_uses = word.disc_op != DISC_NOP;
  assign out_uses_a = decode_out_op inside {OUT_LOAD, OUT_NCO, OUT_SLIP, OUT_SYM, OUT_LOG};
  assign out_uses_b = decode_out_op inside {OUT_LOAD, OUT_NCO, OUT_LOG};

  assign mac_reads_a = word.mac_en && is_reg(word.mac_a);
  assign mac_reads_b = word.mac_en && is_reg(word.mac_b);
  assign disc_reads_a = disc_uses && is_reg(word.disc_a);
  assign disc_reads_b = disc_uses && is_reg(word.disc_b);
  assign out_reads_a = out_uses_a && is_reg(word.out_a);
  assign out_reads_b = out_uses_b && is_reg(word.out_b);

  assign mac_special_a = word.mac_en && !is_reg(word.mac_a);
  assign mac_special_b = word.mac_en && !is_reg(word.mac_b);
  assign disc_special_a = disc_uses && !is_reg(word.disc_a);
  assign disc_special_b = disc_uses && !is_reg(word.disc_b);
  assign out_special_a = out_uses_a && !is_reg(word.out_a);
  assign out_special_b = out_uses_b && !is_reg(word.out_b);

  always_comb begin
    read_next_en[0] = alu_writes && is_reg(alu_a_src);
    read_next_entry[0] = alu_a_entry;
    read_next_en[1] = alu_writes && is_reg(alu_b_src);
    read_next_entry[1] = alu_b_entry;

    read_next_en[2] = mac_reads_a || disc_reads_a || out_reads_a;
    read_next_entry[2] = {decode_chain, (mac_reads_a ? word.mac_a[3:0] : 4'd0)
                                      | (disc_reads_a ? word.disc_a[3:0] : 4'd0)
                                      | (out_reads_a ? word.out_a[3:0] : 4'd0)};
    read_next_en[3] = mac_reads_b || disc_reads_b || out_reads_b;
    read_next_entry[3] = {decode_chain, (mac_reads_b ? word.mac_b[3:0] : 4'd0)
                                      | (disc_reads_b ? word.disc_b[3:0] : 4'd0)
                                      | (out_reads_b ? word.out_b[3:0] : 4'd0)};
  end

  assign alu_write_next_en = alu_writes;
  assign alu_write_next_entry = alu_dst_entry;

  // EXECUTE-STAGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alu_op <= '0;
      alu_subtract <= 1'b0;
      alu_a_signed <= 1'b0;
      alu_b_signed <= 1'b0;
      alu_special_a <= '0;
      alu_special_b <= '0;
      mac_issue <= 1'b0;
      mac_unsigned <= 1'b0;
      mac_shift <= '0;
      mac_dst <= '0;
      disc_op <= DISC_NOP;
      disc_dst <= '0;
      out_op <= OUT_NONE;
      port_a_users <= '0;
      port_b_users <= '0;
      special_a_src <= SRC_ZERO;
      special_b_src <= SRC_ZERO;
      exec_chain <= 1'b0;
      exec_ho_q <= 1'b0;
      exec_issue_q <= 1'b0;
      exec_any_q <= 1'b0;
      load_cycle_q <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      for (int k = 1; k <= ALU_OPS; k++) begin
        alu_op[k-1] <= alu_writes && decode_alu_code == 4'(k);
      end
      alu_subtract <= decode_alu_code inside {ALU_SUB, ALU_SUBS, ALU_SUBP, ALU_SLT};
      alu_a_signed <= decode_alu_code inside {ALU_ADD, ALU_ADDS, ALU_SUB, ALU_SUBS, ALU_SLT};
      alu_b_signed <= decode_alu_code inside {ALU_ADD, ALU_ADDS, ALU_SUB, ALU_SUBS, ALU_SLT, ALU_ADDPS};
      alu_special_a <= is_reg(alu_a_src) ? '0 : source_value(alu_a_src, decode_chain, consts, dumps);
      alu_special_b <= is_reg(alu_b_src) ? '0 : source_value(alu_b_src, decode_chain, consts, dumps);
      mac_issue <= word.mac_en;
      mac_unsigned <= word.mac_unsigned;
      mac_shift <= word.mac_shift;
      mac_dst <= {decode_chain, word.mac_dst};
      disc_op <= word.disc_op;
      disc_dst <= {decode_chain, word.disc_dst};
      out_op <= decode_out_op;
      port_a_users <= {out_reads_a, disc_reads_a, mac_reads_a};
      port_b_users <= {out_reads_b, disc_reads_b, mac_reads_b};
      special_a_src <= (mac_special_a ? word.mac_a : 6'd0)
                     | (disc_special_a ? word.disc_a : 6'd0)
                     | (out_special_a ? word.out_a : 6'd0);
      special_b_src <= (mac_special_b ? word.mac_b : 6'd0)
                     | (disc_special_b ? word.disc_b : 6'd0)
                     | (out_special_b ? word.out_b : 6'd0);
      exec_chain <= decode_chain;
      exec_ho_q <= decode_ho;
      exec_issue_q <= decode_issue;
      exec_any_q <= decode_ho || decode_bg || decode_issue;
      load_cycle_q <= exec_ho_q && out_op == OUT_LOAD;
      issue_first <= decode_issue && issue_first_q;
      issue_last <= decode_issue && issue_count_q == 13'd1;
    end
  end

  // HANDOVER CONTEXT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_run_q <= 1'b0;
      ho_pc_q <= '0;
      ho_chain_q <= 1'b0;
    end else begin
      if (ho_start) begin
        ho_run_q <= !word.last;
        ho_pc_q <= 3'd1;
        ho_chain_q <= ho_chain;
      end else if (ho_run_q) begin
        ho_run_q <= !word.last;
        ho_pc_q <= ho_pc_q + 3'd1;
      end
    end
  end

  assign handover_chain = ho_chain_q;

  // BACKGROUND CONTEXT
  // A handover abandons a background run of its own chain together with the
  // chain's waiting dump, and restarts the chain's symbol count.
  logic abandon_bg;

  assign abandon_bg = ho_start && bg_run_q && bg_chain_q == ho_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_run_q <= 1'b0;
      bg_pc_q <= '0;
      bg_chain_q <= 1'b0;
      bg_sym_end_q <= 1'b0;
    end else begin
      if (abandon_bg) begin
        bg_run_q <= 1'b0;
      end else if (bg_start) begin
        bg_run_q <= !word.last;
        bg_pc_q <= 4'd1;
        bg_chain_q <= start_chain;
        bg_sym_end_q <= chain_sym_end[start_chain];
      end else if (decode_bg) begin
        bg_run_q <= !word.last;
        bg_pc_q <= bg_pc_q + 4'd1;
      end
    end
  end

  // DUMPS
  // Dumps of the handed-over chain are ignored from ho_valid through the
  // cycle of ho_load, since the chain runs on the old phase until the load.
  // A dump that waits, or whose program runs, keeps the chain's dump
  // registers: the correlator loads them at a period end only if the chain
  // has no such dump in the next cycle, so a dropped dump leaves them as
  // they were.
  logic [1:0] dump_accept;
  logic [1:0] dump_drop;
  logic [1:0] dump_ignore;
  logic [1:0] pending_d;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      dump_ignore[c] = (ho_start && ho_chain == 1'(c))
                    || ((ho_run_q || exec_ho_q || load_cycle_q) && ho_chain_q == 1'(c));
      dump_accept[c] = dump_valid[c] && trk_active[c] && !dump_ignore[c] && !discard_q[c]
                    && run && !pending_q[c];
      dump_drop[c] = dump_valid[c] && trk_active[c] && !dump_ignore[c] && !discard_q[c]
                  && (!run || pending_q[c]);
      if (dump_accept[c]) begin
        pending_d[c] = 1'b1;
      end else if (ho_start && ho_chain == 1'(c)) begin
        pending_d[c] = 1'b0;
      end else if (decode_bg && word.last && decode_chain == 1'(c)) begin
        pending_d[c] = 1'b0;
      end else if (!run && !(bg_run_q && bg_chain_q == 1'(c))) begin
        pending_d[c] = 1'b0;
      end else begin
        pending_d[c] = pending_q[c];
      end
    end
  end

  assign dump_keep = pending_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      discard_q <= '0;
      symbol_count_q <= '0;
      dump_dropped <= 1'b0;
      dump_dropped_chain <= '0;
      ho_dropped <= 1'b0;
    end else begin
      dump_dropped <= |dump_drop;
      dump_dropped_chain <= dump_drop;
      ho_dropped <= ho_valid && !run;
      pending_q <= pending_d;
      for (int c = 0; c < 2; c++) begin
        // First dump after a handover load
        if (exec_ho_q && out_op == OUT_LOAD && ho_chain_q == 1'(c)) begin
          discard_q[c] <= 1'b1;
        end else if (dump_valid[c] && trk_active[c] && !dump_ignore[c]) begin
          discard_q[c] <= 1'b0;
        end

        // Symbol count
        if (ho_start && ho_chain == 1'(c)) begin
          symbol_count_q[c] <= '0;
        end else if (bg_start && start_chain == 1'(c)) begin
          symbol_count_q[c] <= chain_sym_end[c] ? 8'd0 : symbol_count_q[c] + 8'd1;
        end
      end
    end
  end

  // ISSUE CONTEXT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_run_q <= 1'b0;
      issue_first_q <= 1'b0;
      issue_count_q <= '0;
      issue_op_q <= '0;
      issue_dst_q <= '0;
      issue_a_q <= '0;
      issue_b_q <= '0;
    end else begin
      if (issue_valid && !issue_run_q) begin
        issue_run_q <= 1'b1;
        issue_first_q <= 1'b1;
        issue_count_q <= issue_word[31:20] == '0 ? 13'd4096 : {1'b0, issue_word[31:20]};
        issue_op_q <= issue_word[4:0];
        issue_dst_q <= issue_word[9:5];
        issue_a_q <= issue_word[14:10];
        issue_b_q <= issue_word[19:15];
      end else if (decode_issue) begin
        issue_first_q <= 1'b0;
        issue_count_q <= issue_count_q - 13'd1;
        if (issue_count_q == 13'd1) begin
          issue_run_q <= 1'b0;
        end
      end
    end
  end

  // STATUS
  assign issue_busy = issue_run_q || exec_issue_q;
  assign ho_busy = ho_run_q || exec_ho_q;
  assign busy = ho_run_q || bg_run_q || issue_run_q || exec_any_q;

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  shared_read_port_a : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({mac_reads_a, disc_reads_a, out_reads_a}))
    else $error("sequencer: two units read port R2 in word %0d", rom_address);

  shared_read_port_b : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({mac_reads_b, disc_reads_b, out_reads_b}))
    else $error("sequencer: two units read port R3 in word %0d", rom_address);

  shared_special_a : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(mac_special_a && disc_special_a && word.mac_a != word.disc_a)
      && !(mac_special_a && out_special_a && word.mac_a != word.out_a)
      && !(disc_special_a && out_special_a && word.disc_a != word.out_a))
    else $error("sequencer: two special A operands in word %0d", rom_address);

  shared_special_b : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(mac_special_b && disc_special_b && word.mac_b != word.disc_b)
      && !(mac_special_b && out_special_b && word.mac_b != word.out_b)
      && !(disc_special_b && out_special_b && word.disc_b != word.out_b))
    else $error("sequencer: two special B operands in word %0d", rom_address);
`endif

endmodule
