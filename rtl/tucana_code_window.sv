// Short-code fetch and the half-chip window that feeds the lanes.
module tucana_code_window
  import tucana_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  input  logic                  clk,
  input  logic                  bank_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  run,
  input  logic                  init,
  input  logic [PHASE_BITS-1:0] base,
  input  logic [1:0]            code,
  output logic                  ready,

  // LANE STAGE
  input  logic                  lane_valid,
  input  logic                  lane_last,
  input  logic                  lane_snap,
  output logic [NUM_LANES-1:0]  window,       // bit l is the chip of lane l, 1 for -1

  // CODE MEMORY
  output logic                  code_req,
  output logic [5:0]            code_address,
  input  logic                  code_grant,
  input  logic                  code_rvalid,
  input  logic [63:0]           code_rdata
);

  localparam logic [10:0] PERIOD = 11'(HALF_CHIPS);

  // POSITION
  // The position is the half-chip that enters the window at the next shift.
  // The window jumps to the shadow copy at the end of a pass, and the position
  // then skips NUM_LANES + 1 half-chips to follow it.
  logic [PHASE_BITS-1:0] position;
  logic [PHASE_BITS-1:0] next_position;
  logic [PHASE_BITS:0]   advanced;
  logic [5:0]            step;
  logic                  filling;
  logic [5:0]            fill_count;
  logic                  fill_step;
  logic                  advance;
  logic                  words_valid;

  assign fill_step     = filling & words_valid;
  assign advance       = fill_step | lane_valid;
  assign step          = (lane_valid & lane_last) ? 6'(NUM_LANES + 1) : 6'd1;
  assign advanced      = {1'b0, position} + {6'd0, step};
  assign next_position = (advanced >= {1'b0, PERIOD}) ? PHASE_BITS'(advanced - {1'b0, PERIOD})
                                                     : advanced[PHASE_BITS-1:0];

  // CODE WORDS
  logic [3:0]  word_index;                   // word of the position
  logic        word_a_valid;
  logic        word_b_valid;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        word_shift;
  logic        feed;

  assign words_valid = word_a_valid & word_b_valid;
  assign word_shift  = advance & (next_position[10:7] != word_index);
  assign feed        = word_a[position[6:1]];

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      filling    <= 1'b0;
      fill_count <= '0;
      ready      <= 1'b0;
    end else if (!run) begin
      filling <= 1'b0;
      ready   <= 1'b0;
    end else if (init) begin
      position   <= base;
      filling    <= 1'b1;
      fill_count <= '0;
      ready      <= 1'b0;
    end else begin
      if (advance) begin
        position <= next_position;
      end
      if (fill_step) begin
        fill_count <= fill_count + 1'b1;
        if (fill_count == 6'(NUM_LANES - 1)) begin
          filling <= 1'b0;
          ready   <= 1'b1;
        end
      end
    end
  end

  // WINDOW AND SHADOW
  // At sample NUM_LANES of a pass the window holds the first window of the next pass.
  logic [NUM_LANES-1:0] shadow;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      shadow <= '0;
    end else begin
      if (lane_valid & lane_last) begin
        window <= shadow;
      end else if (advance) begin
        window <= {feed, window[NUM_LANES-1:1]};
      end
      if (lane_valid & lane_snap) begin
        shadow <= window;
      end
    end
  end

  // FETCH
  // A request in flight at an init still completes, and its data are dropped.
  logic outstanding;
  logic target_b;
  logic stale;
  logic load_a;
  logic load_b;

  assign load_a = code_rvalid & ~stale & ~target_b & ~init;
  assign load_b = code_rvalid & ~stale & target_b & ~init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_req     <= 1'b0;
      code_address <= '0;
      outstanding  <= 1'b0;
      target_b     <= 1'b0;
      stale        <= 1'b0;
      word_index   <= '0;
      word_a_valid <= 1'b0;
      word_b_valid <= 1'b0;
    end else begin
      if (code_req & code_grant) begin
        code_req    <= 1'b0;
        outstanding <= 1'b1;
      end
      if (code_rvalid) begin
        outstanding <= 1'b0;
        stale       <= 1'b0;
      end

      if (init) begin
        word_index   <= base[10:7];
        word_a_valid <= 1'b0;
        word_b_valid <= 1'b0;
        stale        <= code_req | (outstanding & ~code_rvalid);
      end else begin
        if (load_a) begin
          word_a_valid <= 1'b1;
        end
        if (load_b) begin
          word_b_valid <= 1'b1;
        end
        if (word_shift) begin
          word_index   <= word_index + 1'b1;
          word_b_valid <= 1'b0;
        end
        if (run & ~code_req & ~outstanding & ~word_shift & ~(word_a_valid & word_b_valid)) begin
          code_req     <= 1'b1;
          code_address <= {code, word_a_valid ? word_index + 4'd1 : word_index};
          target_b     <= word_a_valid;
        end
      end
    end
  end

  // WORD REGISTERS
  logic word_a_clk;
  logic word_b_clk;

  tucana_clock_gate u_gate_word_a (
    .clk         (clk),
    .enable      (load_a | word_shift),
    .test_enable (test_mode),
    .gated_clk   (word_a_clk)
  );

  tucana_clock_gate u_gate_word_b (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (test_mode),
    .gated_clk   (word_b_clk)
  );

  always_ff @(posedge word_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_a <= '0;
    end else begin
      word_a <= load_a ? code_rdata : word_b;
    end
  end

  always_ff @(posedge word_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_b <= '0;
    end else begin
      word_b <= code_rdata;
    end
  end

  // A shift must find the next word already fetched.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) word_shift |-> word_b_valid);

endmodule
