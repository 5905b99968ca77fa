// Magnitudes of a dumped pass and their read-modify-write into the sum banks.
module tucana_acq_sums
  import tucana_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    run,

  // DUMP
  input  logic                    dump_load,
  input  logic                    dump_final,
  input  logic [PHASE_BITS-1:0]   dump_base,
  input  logic                    first_dwell,
  input  logic                    last_dwell,
  output logic [4:0]              lane,
  input  logic [35:0]             dump_lane,      // dump of that lane

  // SUM BANKS
  output logic [3:0]              bank_select,
  output logic [3:0]              bank_write,
  output logic [3:0][8:0]         bank_address,
  output logic [15:0]             bank_write_data,
  input  logic [3:0][15:0]        bank_read_data,

  // RESULTS
  output logic                    result_valid,
  output logic [15:0]             result_value,
  output logic [PHASE_BITS-1:0]   result_phase,
  output logic                    final_result
);

  localparam logic [10:0] LAST_PHASE = 11'(HALF_CHIPS - 1);

  typedef struct packed {
    logic                  valid;
    logic                  result;
    logic                  final_write;
    logic [PHASE_BITS-1:0] phase;
  } token_t;

  // DRAIN
  // One lane a cycle, and only phases below 2046.
  logic                  accumulate;
  logic                  results;
  logic                  final_pass;
  logic                  drain;
  logic [PHASE_BITS-1:0] phase;
  logic                  last_live;
  token_t                token_drain;

  assign last_live = (lane == 5'(NUM_LANES - 1)) | (phase == LAST_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain      <= 1'b0;
      accumulate <= 1'b0;
      results    <= 1'b0;
      final_pass <= 1'b0;
      lane       <= '0;
      phase      <= '0;
    end else if (!run) begin
      drain <= 1'b0;
    end else if (dump_load) begin
      drain      <= 1'b1;
      accumulate <= ~first_dwell;
      results    <= last_dwell;
      final_pass <= dump_final;
      lane       <= '0;
      phase      <= dump_base;
    end else if (drain) begin
      lane  <= lane + 1'b1;
      phase <= phase + 1'b1;
      if (last_live) begin
        drain <= 1'b0;
      end
    end
  end

  assign token_drain.valid       = drain;
  assign token_drain.result      = results;
  assign token_drain.final_write = results & final_pass & last_live;
  assign token_drain.phase       = phase;

  // MAGNITUDE
  logic signed [17:0] lane_i;
  logic signed [17:0] lane_q;
  logic [16:0]        abs_i;
  logic [16:0]        abs_q;
  logic [15:0]        magnitude;
  token_t             token_abs;
  token_t             token_add;
  token_t             token_write;
  logic               accumulate_abs;
  logic               accumulate_add;

  assign lane_i = dump_lane[35:18];
  assign lane_q = dump_lane[17:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_i     <= '0;
      abs_q     <= '0;
      magnitude <= '0;
      token_abs      <= '0;
      token_add      <= '0;
      accumulate_abs <= 1'b0;
      accumulate_add <= 1'b0;
    end else begin
      abs_i           <= lane_i[17] ? 17'(-lane_i) : lane_i[16:0];
      abs_q           <= lane_q[17] ? 17'(-lane_q) : lane_q[16:0];
      token_abs       <= token_drain;
      token_abs.valid <= run & token_drain.valid;
      magnitude       <= 16'(({1'b0, abs_i} + {1'b0, abs_q}) >> 2);
      token_add       <= token_abs;
      token_add.valid <= run & token_abs.valid;
      accumulate_abs  <= accumulate;
      accumulate_add  <= accumulate_abs;
    end
  end

  // NONCOHERENT ADD
  // The bank is read when the lane is selected, so its data meet the magnitude.
  logic [1:0]  add_bank;
  logic [16:0] total;

  assign add_bank = token_add.phase[1:0];
  assign total    = {1'b0, bank_read_data[add_bank]} + {1'b0, magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_data <= '0;
      token_write     <= '0;
    end else begin
      if (!accumulate_add) begin
        bank_write_data <= magnitude;
      end else if (total[16]) begin
        bank_write_data <= 16'hFFFF;
      end else begin
        bank_write_data <= total[15:0];
      end
      token_write       <= token_add;
      token_write.valid <= run & token_add.valid;
    end
  end

  // BANK PORTS
  // A bank is read by lane l and written by lane l - 3, which never share a bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]   = token_write.valid & (token_write.phase[1:0] == 2'(b));
      bank_select[b]  = bank_write[b] |
                        (token_drain.valid & accumulate & (token_drain.phase[1:0] == 2'(b)));
      bank_address[b] = bank_write[b] ? token_write.phase[10:2] : token_drain.phase[10:2];
    end
  end

  assign result_valid = token_write.valid & token_write.result;
  assign result_value = bank_write_data;
  assign result_phase = token_write.phase;
  assign final_result = token_write.valid & token_write.final_write;

endmodule
