// Packs one code period of requantised samples into snapshot words.
module tucana_snapshot_writer
  import tucana_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       start,
  input  logic                       chain,
  input  logic                       align,
  input  logic [PHASE_BITS-1:0]      align_phase,
  input  logic [1:0]                 sample_valid,
  input  logic [1:0][3:0]            sample_i,
  input  logic [1:0][3:0]            sample_q,
  input  logic [1:0][COUNT_BITS-1:0] sample_count,
  input  logic [1:0][PHASE_BITS-1:0] period_phase,
  output logic                       busy,
  output logic                       done,
  output logic [COUNT_BITS-1:0]      stamp,
  output logic [PHASE_BITS-1:0]      first_phase,
  output logic                       write,
  output logic [8:0]                 address,
  output logic [31:0]                data
);

  localparam logic [10:0] LAST_SAMPLE = 11'(HALF_CHIPS - 1);

  // CLOCK GATE
  logic writer_clk;

  tucana_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy | done),
    .test_enable (test_mode),
    .gated_clk   (writer_clk)
  );

  // SELECTED CHAIN
  logic                  armed;
  logic                  capturing;
  logic                  selected;
  logic                  aligned;
  logic [PHASE_BITS-1:0] target_phase;
  logic [10:0]           index;             // sample within the snapshot
  logic [23:0]           hold;              // bytes 0 to 2 of the word in progress

  logic       take_valid;
  logic [7:0] take_byte;
  logic       first_hit;
  logic       take;
  logic       last_sample;
  logic       word_end;

  assign take_valid  = sample_valid[selected];
  assign take_byte   = {sample_i[selected], sample_q[selected]};
  assign first_hit   = armed & take_valid & (~aligned | (period_phase[selected] == target_phase));
  assign take        = first_hit | (capturing & take_valid);
  assign last_sample = (index == LAST_SAMPLE);
  assign word_end    = (index[1:0] == 2'd3) | last_sample;

  // CONTROL
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      capturing    <= 1'b0;
      selected     <= 1'b0;
      aligned      <= 1'b0;
      target_phase <= '0;
      index        <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
      stamp        <= '0;
      first_phase  <= '0;
    end else begin
      done <= ~start & write & (address == 9'd511);
      if (write & (address == 9'd511)) begin
        busy <= 1'b0;
      end

      if (start) begin
        armed        <= 1'b1;
        capturing    <= 1'b0;
        selected     <= chain;
        aligned      <= align;
        target_phase <= align_phase;
        index        <= '0;
        busy         <= 1'b1;
      end else if (take) begin
        index <= index + 1'b1;
        if (first_hit) begin
          armed       <= 1'b0;
          capturing   <= 1'b1;
          stamp       <= sample_count[selected];
          first_phase <= period_phase[selected];
        end
        if (last_sample) begin
          capturing <= 1'b0;
        end
      end
    end
  end

  // WORD PACKING
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold    <= '0;
      write   <= 1'b0;
      address <= '0;
      data    <= '0;
    end else begin
      write <= ~start & take & word_end;
      if (~start & take) begin
        case (index[1:0])
          2'd0:    hold[7:0]   <= take_byte;
          2'd1:    hold[15:8]  <= take_byte;
          2'd2:    hold[23:16] <= take_byte;
          default: hold        <= hold;
        endcase
        if (word_end) begin
          address <= index[10:2];
          data    <= last_sample ? {16'h0000, take_byte, hold[7:0]} : {take_byte, hold};
        end
      end
    end
  end

endmodule
