// Loop engine: register file, ALU, MAC, discriminator unit and sequencer.
module tucana_loop_engine
  import tucana_pkg::*;
  import tucana_le_pkg::*;
(
  input  logic                              clk,
  // The simulation checks disable themselves on the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                              rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                              test_mode,

  // CONTROL
  input  logic                              run,
  input  logic                              issue_valid,
  input  logic [31:0]                       issue_word,
  output logic                              issue_busy,
  output logic                              issue_first,
  output logic                              issue_last,
  input  logic                              rf_req,
  input  logic                              rf_write,
  input  logic [4:0]                        rf_address,
  input  logic [31:0]                       rf_wdata,
  output logic                              rf_ack,
  output logic [31:0]                       rf_rdata,
  input  logic [1:0][7:0]                   sym_length,

  // HANDOVER FROM ACQUISITION
  input  logic                              ho_valid,
  input  logic                              ho_chain,
  input  logic [PHASE_BITS-1:0]             ho_phase,
  input  logic [COUNT_BITS-1:0]             ho_stamp,
  input  logic [PHASE_BITS-1:0]             ho_first_phase,
  input  logic [15:0]                       ho_carrier,
  input  logic [31:0]                       ho_delta,

  // SAMPLE COUNTERS
  input  logic [1:0][COUNT_BITS-1:0]        sample_count,
  input  logic [1:0][PHASE_BITS-1:0]        period_phase,

  // TRACKING
  input  logic [1:0]                        trk_active,
  input  logic [1:0]                        dump_valid,
  input  logic [1:0][7:0][DUMP_BITS-1:0]    dump_data,
  output logic                              nco_valid,
  output logic                              nco_chain,
  output logic [31:0]                       nco_code_rate,
  output logic [31:0]                       nco_carr_rate,
  output logic                              ho_mark,
  output logic                              ho_load,
  output logic                              ho_load_chain,
  output logic [31:0]                       ho_code_phase,
  output logic [31:0]                       ho_code_rate,
  output logic [31:0]                       ho_carr_rate,
  output logic                              slip_valid,
  output logic                              slip_chain,

  // SYMBOLS AND HISTORY
  output logic                              sym_valid,
  output logic                              sym_chain,
  output logic [7:0]                        sym_data,
  output logic                              log_valid,
  output logic [63:0]                       log_data,

  // STATUS
  output logic                              write_conflict,
  output logic                              dump_dropped,
  output logic [1:0]                        dump_dropped_chain,
  output logic [1:0]                        dump_keep,
  output logic                              ho_busy,
  output logic                              ho_dropped,
  output logic                              active
);

  // HANDOVER REGISTERS
  logic                  ho_latch;
  logic [PHASE_BITS-1:0] ho_phase_q;
  logic [COUNT_BITS-8:0] ho_stamp_q;        // stamp >> 7
  logic [PHASE_BITS-1:0] ho_first_phase_q;
  logic [15:0]           ho_carrier_q;
  logic [31:0]           ho_delta_q;

  logic                  ho_clk;

  assign ho_latch = ho_valid && run;

  tucana_clock_gate u_ho_gate (
    .clk         (clk),
    .enable      (ho_latch),
    .test_enable (test_mode),
    .gated_clk   (ho_clk)
  );

  always_ff @(posedge ho_clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_phase_q <= '0;
      ho_stamp_q <= '0;
      ho_first_phase_q <= '0;
      ho_carrier_q <= '0;
      ho_delta_q <= '0;
    end else begin
      ho_phase_q <= ho_phase;
      ho_stamp_q <= ho_stamp[COUNT_BITS-1:7];
      ho_first_phase_q <= ho_first_phase;
      ho_carrier_q <= ho_carrier;
      ho_delta_q <= ho_delta;
    end
  end

  // COUNT READ
  logic [2:0]            out_op;
  logic                  exec_chain;
  logic [COUNT_BITS-8:0] now_q;             // count >> 7
  logic [PHASE_BITS-1:0] now_phase_q;
  logic                  now_clk;

  tucana_clock_gate u_now_gate (
    .clk         (clk),
    .enable      (out_op == OUT_MARK),
    .test_enable (test_mode),
    .gated_clk   (now_clk)
  );

  always_ff @(posedge now_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= '0;
      now_phase_q <= '0;
    end else begin
      now_q <= sample_count[exec_chain][COUNT_BITS-1:7];
      now_phase_q <= period_phase[exec_chain];
    end
  end

  assign ho_mark = out_op == OUT_MARK;

  // SPECIAL SOURCES
  logic [CONSTS-1:0][31:0] consts;
  logic [1:0][7:0][31:0]   dumps;

  assign consts[0] = 32'd0;
  assign consts[1] = CODE_RATE_NOMINAL;
  assign consts[2] = {ho_phase_q, 21'd0};
  assign consts[3] = {7'd0, ho_stamp_q};
  assign consts[4] = {ho_first_phase_q, 21'd0};
  assign consts[5] = ho_delta_q;
  assign consts[6] = {ho_carrier_q, 16'd0};
  assign consts[7] = {7'd0, now_q};
  assign consts[8] = {now_phase_q, 21'd0};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 8; i++) begin
        dumps[c][i] = {{(32-DUMP_BITS){dump_data[c][i][DUMP_BITS-1]}}, dump_data[c][i]};
      end
    end
  end

  // SEQUENCER
  logic [3:0]          seq_read_next_en;
  logic [3:0][4:0]     seq_read_next_entry;
  logic                alu_write_next_en;
  logic [4:0]          alu_write_next_entry;
  logic [ALU_OPS-1:0]  alu_op;
  logic                alu_subtract;
  logic                alu_a_signed;
  logic                alu_b_signed;
  logic [31:0]         alu_special_a;
  logic [31:0]         alu_special_b;
  logic                mac_issue;
  logic                mac_unsigned;
  logic [4:0]          mac_shift;
  logic [4:0]          mac_dst;
  logic [1:0]          disc_op;
  logic [4:0]          disc_dst;
  logic [2:0]          port_a_users;
  logic [2:0]          port_b_users;
  logic [5:0]          special_a_src;
  logic [5:0]          special_b_src;
  logic                handover_chain;
  logic                seq_busy;

  tucana_sequencer u_seq (
    .clk                  (clk),
    .rst_n                (rst_n),
    .run                  (run),
    .issue_valid          (issue_valid),
    .issue_word           (issue_word),
    .sym_length           (sym_length),
    .ho_valid             (ho_valid),
    .ho_chain             (ho_chain),
    .dump_valid           (dump_valid),
    .trk_active           (trk_active),
    .consts               (consts),
    .dumps                (dumps),
    .read_next_en         (seq_read_next_en),
    .read_next_entry      (seq_read_next_entry),
    .alu_write_next_en    (alu_write_next_en),
    .alu_write_next_entry (alu_write_next_entry),
    .alu_op               (alu_op),
    .alu_subtract         (alu_subtract),
    .alu_a_signed         (alu_a_signed),
    .alu_b_signed         (alu_b_signed),
    .alu_special_a        (alu_special_a),
    .alu_special_b        (alu_special_b),
    .mac_issue            (mac_issue),
    .mac_unsigned         (mac_unsigned),
    .mac_shift            (mac_shift),
    .mac_dst              (mac_dst),
    .disc_op              (disc_op),
    .disc_dst             (disc_dst),
    .out_op               (out_op),
    .port_a_users         (port_a_users),
    .port_b_users         (port_b_users),
    .special_a_src        (special_a_src),
    .special_b_src        (special_b_src),
    .exec_chain           (exec_chain),
    .handover_chain       (handover_chain),
    .issue_busy           (issue_busy),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .ho_busy              (ho_busy),
    .ho_dropped           (ho_dropped),
    .dump_dropped         (dump_dropped),
    .dump_dropped_chain   (dump_dropped_chain),
    .dump_keep            (dump_keep),
    .busy                 (seq_busy)
  );

  // BUS ACCESS
  // The bus reaches the file only while the engine is idle, reading on R3
  // and writing on W2. The acknowledge follows two cycles after the request
  // is taken.
  logic mac_busy;
  logic disc_busy;
  logic engine_busy;
  logic bus_take;
  logic bus_access_q;
  logic bus_write_q;

  assign engine_busy = seq_busy || mac_busy || disc_busy;
  assign bus_take = rf_req && !bus_access_q && !rf_ack && !engine_busy && !issue_valid && !ho_latch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_access_q <= 1'b0;
      bus_write_q <= 1'b0;
      rf_ack <= 1'b0;
    end else begin
      bus_access_q <= bus_take;
      rf_ack <= bus_access_q;
      if (bus_take) begin
        bus_write_q <= rf_write;
      end
    end
  end

  // REGISTER FILE
  logic [3:0]       read_next_en;
  logic [3:0][4:0]  read_next_entry;
  logic [3:0][31:0] read_data;
  logic [2:0]       write_next_en;
  logic [2:0][4:0]  write_next_entry;
  logic [2:0][31:0] write_data;
  logic             mac_write_next_en;
  logic [4:0]       mac_write_next_entry;
  logic [31:0]      mac_result;
  logic             disc_write_next_en;
  logic [4:0]       disc_write_next_entry;
  logic [31:0]      disc_result;
  logic [31:0]      alu_result;

  always_comb begin
    read_next_en = seq_read_next_en;
    read_next_entry = seq_read_next_entry;
    if (bus_take && !rf_write) begin
      read_next_en[3] = 1'b1;
      read_next_entry[3] = rf_address;
    end

    write_next_en[0] = alu_write_next_en;
    write_next_entry[0] = alu_write_next_entry;
    write_next_en[1] = mac_write_next_en;
    write_next_entry[1] = mac_write_next_entry;
    write_next_en[2] = disc_write_next_en || (bus_take && rf_write);
    write_next_entry[2] = (bus_take && rf_write) ? rf_address : disc_write_next_entry;

    write_data[0] = alu_result;
    write_data[1] = mac_result;
    write_data[2] = (bus_access_q && bus_write_q) ? rf_wdata : disc_result;
  end

  tucana_regfile u_rf (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .read_next_en     (read_next_en),
    .read_next_entry  (read_next_entry),
    .read_data        (read_data),
    .write_next_en    (write_next_en),
    .write_next_entry (write_next_entry),
    .write_data       (write_data),
    .write_conflict   (write_conflict)
  );

  tucana_gated_register #(.WIDTH(32)) u_rf_rdata (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (bus_access_q && !bus_write_q),
    .data      (read_data[3]),
    .value     (rf_rdata)
  );

  // ALU
  // The special operands arrive registered, and an unselected read port
  // reads zero, so an OR joins them without a select in the loop.
  tucana_alu u_alu (
    .op       (alu_op),
    .subtract (alu_subtract),
    .a_signed (alu_a_signed),
    .b_signed (alu_b_signed),
    .a        (read_data[0] | alu_special_a),
    .b        (read_data[1] | alu_special_b),
    .result   (alu_result)
  );

  // SHARED PORT OPERANDS
  logic [31:0] special_a;
  logic [31:0] special_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] mac_a;                 // the MAC takes bits [15:0]
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] mac_b;
  logic [31:0] disc_a;
  logic [31:0] disc_b;
  logic [31:0] out_a;
  logic [31:0] out_b;

  assign special_a = source_value(special_a_src, exec_chain, consts, dumps);
  assign special_b = source_value(special_b_src, exec_chain, consts, dumps);

  assign mac_a = port_a_users[0] ? read_data[2] : special_a;
  assign mac_b = port_b_users[0] ? read_data[3] : special_b;
  assign disc_a = port_a_users[1] ? read_data[2] : special_a;
  assign disc_b = port_b_users[1] ? read_data[3] : special_b;
  assign out_a = port_a_users[2] ? read_data[2] : special_a;
  assign out_b = port_b_users[2] ? read_data[3] : special_b;

  // MAC
  tucana_mac u_mac (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .issue            (mac_issue),
    .unsigned_a       (mac_unsigned),
    .shift            (mac_shift),
    .dst              (mac_dst),
    .a                (mac_a[15:0]),
    .b                (mac_b),
    .write_next_en    (mac_write_next_en),
    .write_next_entry (mac_write_next_entry),
    .result           (mac_result),
    .busy             (mac_busy)
  );

  // DISCRIMINATOR
  tucana_disc u_disc (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .op               (disc_op),
    .dst              (disc_dst),
    .a                (disc_a),
    .b                (disc_b),
    .write_next_en    (disc_write_next_en),
    .write_next_entry (disc_write_next_entry),
    .result           (disc_result),
    .busy             (disc_busy)
  );

  // OUTPUT STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      ho_load <= 1'b0;
      slip_valid <= 1'b0;
      sym_valid <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      nco_valid <= out_op == OUT_NCO;
      ho_load <= out_op == OUT_LOAD;
      slip_valid <= out_op == OUT_SLIP && out_a[0];
      sym_valid <= out_op == OUT_SYM;
      log_valid <= out_op == OUT_LOG;
    end
  end

  assign ho_load_chain = handover_chain;

  // OUTPUT DATA
  // The output registers hold between operations, so they share one gate.
  logic out_clk;

  tucana_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_op != OUT_NONE),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_chain <= 1'b0;
      nco_code_rate <= '0;
      nco_carr_rate <= '0;
      ho_code_phase <= '0;
      ho_code_rate <= '0;
      ho_carr_rate <= '0;
      slip_chain <= 1'b0;
      sym_chain <= 1'b0;
      sym_data <= '0;
      log_data <= '0;
    end else begin
      case (out_op)
        OUT_NCO: begin
          nco_chain <= exec_chain;
          nco_code_rate <= out_a;
          nco_carr_rate <= out_b;
        end
        OUT_LOAD: begin
          ho_code_phase <= out_a;
          ho_code_rate <= out_b;
          ho_carr_rate <= {ho_carrier_q, 16'd0};
        end
        OUT_SLIP: begin
          slip_chain <= exec_chain;
        end
        OUT_SYM: begin
          sym_chain <= exec_chain;
          sym_data <= out_a[7:0];
        end
        OUT_LOG: begin
          log_data <= {out_a, out_b};
        end
        default: begin
        end
      endcase
    end
  end

  // ACTIVITY
  assign active = run || engine_busy;

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  bus_port_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(bus_take && (seq_read_next_en[3] || disc_write_next_en)))
    else $error("loop engine: bus access met a program on R3 or W2");
`endif

endmodule
