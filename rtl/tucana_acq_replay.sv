// Snapshot replay at one sample per cycle with the carrier wipe of the row.
module tucana_acq_replay
  import tucana_pkg::*;
#(
  parameter int NUM_LANES = 24,
  parameter int GROUPS    = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         run,
  input  logic                         start,
  input  logic [PHASE_BITS-1:0]        base,
  input  logic [PASS_BITS-1:0]         passes,         // passes minus one
  input  logic [15:0]                  increment,

  // SNAPSHOT READS
  output logic                         read_request,
  output logic [8:0]                   read_address,
  input  logic [31:0]                  read_data,

  // LANE STAGE
  output logic [GROUPS-1:0][6:0]       wiped_i,
  output logic [GROUPS-1:0][6:0]       wiped_q,
  output logic [NUM_LANES-1:0]         lane_first,
  output logic                         lane_valid,
  output logic                         lane_last,
  output logic                         lane_snap,

  // DUMP
  output logic                         dump_load,
  output logic                         dump_final,
  output logic [PHASE_BITS-1:0]        dump_base
);

  localparam logic [10:0] LAST_SAMPLE = 11'(HALF_CHIPS - 1);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       snap;
    logic       final_pass;
  } token_t;

  // READ-AHEAD COUNTER
  // It runs two samples ahead of the byte select, so the word read at sample 4w is
  // in the macro's output register when sample 4w is selected.
  logic                  ahead_active;
  logic [10:0]           ahead;
  logic [PASS_BITS-1:0]  passes_left;
  logic [PHASE_BITS-1:0] ahead_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_active <= 1'b0;
      ahead        <= '0;
      passes_left  <= '0;
      ahead_base   <= '0;
    end else if (!run) begin
      ahead_active <= 1'b0;
    end else if (start) begin
      ahead_active <= 1'b1;
      ahead        <= '0;
      passes_left  <= passes;
      ahead_base   <= base;
    end else if (ahead_active) begin
      if (ahead == LAST_SAMPLE) begin
        ahead <= '0;
        if (passes_left == '0) begin
          ahead_active <= 1'b0;
        end else begin
          passes_left <= passes_left - 1'b1;
          ahead_base  <= ahead_base + PHASE_BITS'(NUM_LANES);
        end
      end else begin
        ahead <= ahead + 1'b1;
      end
    end
  end

  assign read_request = ahead_active & (ahead[1:0] == 2'd0);
  assign read_address = ahead[10:2];

  // TOKEN PIPELINE
  token_t     token_read;
  token_t     token_select;
  token_t     token_wipe;
  logic [1:0] byte_read;
  logic [1:0] byte_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_read   <= '0;
      token_select <= '0;
      token_wipe   <= '0;
      byte_read    <= '0;
      byte_select  <= '0;
    end else begin
      token_read.valid      <= run & ahead_active;
      token_read.first      <= (ahead == '0);
      token_read.last       <= (ahead == LAST_SAMPLE);
      token_read.snap       <= (ahead == 11'(NUM_LANES));
      token_read.final_pass <= (passes_left == '0);
      byte_read             <= ahead[1:0];
      byte_select           <= byte_read;
      token_select          <= token_read;
      token_select.valid    <= run & token_read.valid;
      token_wipe            <= token_select;
      token_wipe.valid      <= run & token_select.valid;
    end
  end

  // CARRIER PHASE
  logic [15:0] theta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (token_read.valid) begin
      theta <= token_read.first ? 16'd0 : theta + increment;
    end
  end

  // BYTE SELECT
  logic [3:0] sample_i;
  logic [3:0] sample_q;
  logic [2:0] carrier_index;
  logic [7:0] sample_byte;

  assign sample_byte = read_data[8 * byte_select +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i      <= '0;
      sample_q      <= '0;
      carrier_index <= '0;
    end else if (token_select.valid) begin
      sample_i      <= sample_byte[7:4];
      sample_q      <= sample_byte[3:0];
      carrier_index <= theta[15:13];
    end
  end

  // CARRIER WIPE
  // The table entries are 0, 3 and 4 in magnitude, so each product is a sum or
  // difference of I and Q scaled by 3, or I or Q scaled by 4.
  logic signed [6:0] in_i;
  logic signed [6:0] in_q;
  logic signed [6:0] sum3;
  logic signed [6:0] difference3;
  logic signed [6:0] i4;
  logic signed [6:0] q4;
  logic signed [6:0] wipe_i;
  logic signed [6:0] wipe_q;

  assign in_i        = {{3{sample_i[3]}}, sample_i};
  assign in_q        = {{3{sample_q[3]}}, sample_q};
  assign sum3        = 7'sd3 * (in_i + in_q);
  assign difference3 = 7'sd3 * (in_q - in_i);
  assign i4          = in_i <<< 2;
  assign q4          = in_q <<< 2;

  always_comb begin
    case (carrier_index)
      3'd0:    begin wipe_i = i4;           wipe_q = q4;           end
      3'd1:    begin wipe_i = sum3;         wipe_q = difference3;  end
      3'd2:    begin wipe_i = q4;           wipe_q = -i4;          end
      3'd3:    begin wipe_i = difference3;  wipe_q = -sum3;        end
      3'd4:    begin wipe_i = -i4;          wipe_q = -q4;          end
      3'd5:    begin wipe_i = -sum3;        wipe_q = -difference3; end
      3'd6:    begin wipe_i = -q4;          wipe_q = i4;           end
      default: begin wipe_i = -difference3; wipe_q = sum3;         end
    endcase
  end

  // LANE REGISTERS
  // The wiped sample has one copy per group of eight lanes and the first flag one
  // per lane, which keeps the fan-out of each flop near the cell limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wiped_i    <= '0;
      wiped_q    <= '0;
      lane_first <= '0;
      lane_valid <= 1'b0;
      lane_last  <= 1'b0;
      lane_snap  <= 1'b0;
    end else begin
      if (token_wipe.valid) begin
        for (int g = 0; g < GROUPS; g++) begin
          wiped_i[g] <= wipe_i;
          wiped_q[g] <= wipe_q;
        end
        lane_first <= {NUM_LANES{token_wipe.first}};
      end
      lane_valid <= run & token_wipe.valid;
      lane_last  <= token_wipe.last;
      lane_snap  <= token_wipe.snap;
    end
  end

  // DUMP STROBE
  // The base moves to the pass at the lane stage on its first sample, in the
  // same cycle as the dump strobe of the pass before.
  logic lane_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_final <= 1'b0;
      dump_load  <= 1'b0;
      dump_final <= 1'b0;
      dump_base  <= '0;
    end else begin
      lane_final <= token_wipe.final_pass;
      dump_load  <= run & lane_valid & lane_last;
      dump_final <= lane_final;
      if (lane_valid & lane_first[0]) begin
        dump_base <= ahead_base;
      end
    end
  end

endmodule
