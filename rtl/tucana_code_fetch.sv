// Short-code word buffer with prefetch and the early, prompt and late chips.
module tucana_code_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        active,
  input  logic [1:0]  code_select,
  input  logic [10:0] half_chip,      // prompt half-chip of the current phase
  input  logic        advance,        // the phase steps to the next chip
  output logic        chip_early,
  output logic        chip_prompt,
  output logic        chip_late,
  output logic        chips_ready,
  output logic        busy,
  output logic        mem_req,
  output logic [5:0]  mem_address,
  input  logic        mem_grant,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata
);

  // Words hold the current and the next 64 chips, and one bit holds the last
  // chip of the previous word. A slot is valid while its tag matches the word
  // that the phase needs, so jumps and code changes refetch by themselves.
  logic [63:0] current_word;
  logic [63:0] next_word;
  logic        previous_chip;
  logic [5:0]  current_tag;
  logic [5:0]  next_tag;
  logic [5:0]  previous_tag;
  logic        current_full;
  logic        next_full;
  logic        previous_full;
  logic        waiting;

  // POSITION
  logic [3:0] word;
  logic [5:0] bit_index;
  logic       at_last;
  logic       at_first;
  logic       word_change;

  assign word      = half_chip[10:7];
  assign bit_index = half_chip[6:1];
  // Word 15 holds chips 960 to 1022 only
  assign at_last   = bit_index == ((word == 4'd15) ? 6'd62 : 6'd63);
  assign at_first  = bit_index == 6'd0;
  assign word_change     = advance & at_last;

  // SLOT STATE
  logic current_ok;
  logic next_ok;
  logic previous_ok;

  assign current_ok  = current_full  & (current_tag  == {code_select, word});
  assign next_ok     = next_full     & (next_tag     == {code_select, word + 4'd1});
  assign previous_ok = previous_full & (previous_tag == {code_select, word - 4'd1});

  // LOOKUP
  // Early equals prompt on an even half-chip and late equals prompt on an odd
  // one, so one lookup gives the prompt chip and one the neighbour.
  logic       chip_here;
  logic       chip_other;
  logic [5:0] other_index;

  assign other_index = half_chip[0] ? bit_index + 6'd1 : bit_index - 6'd1;
  assign chip_here   = current_word[bit_index];

  always_comb begin
    if (half_chip[0] & at_last) begin
      chip_other = next_word[0];
    end else if (~half_chip[0] & at_first) begin
      chip_other = previous_chip;
    end else begin
      chip_other = current_word[other_index];
    end
  end

  assign chip_prompt = chip_here;
  assign chip_early  = half_chip[0] ? chip_other : chip_here;
  assign chip_late   = half_chip[0] ? chip_here  : chip_other;
  assign chips_ready = current_ok
                     & (next_ok     | ~(half_chip[0] & at_last))
                     & (previous_ok | ~(~half_chip[0] & at_first));

  // FILL
  // Returned data go to the slot that wants their word after this cycle's
  // shift, and all word compares are made for both cases ahead of the shift.
  logic       returned;
  logic [3:0] returned_word;
  logic       returned_chip;
  logic       fill_current;
  logic       fill_next;
  logic       fill_previous;

  assign returned      = mem_rvalid & active & ~clear & (mem_address[5:4] == code_select);
  assign returned_word = mem_address[3:0];
  assign returned_chip = (returned_word == 4'd15) ? mem_rdata[62] : mem_rdata[63];

  assign fill_current  = returned & (word_change ? returned_word == word + 4'd1 : returned_word == word);
  assign fill_next     = returned & (word_change ? returned_word == word + 4'd2 : returned_word == word + 4'd1);
  assign fill_previous = returned & (word_change ? returned_word == word        : returned_word == word - 4'd1);

  // WORD REGISTERS
  logic current_clk;
  logic next_clk;

  tucana_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (fill_current | word_change),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  tucana_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fill_next),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
    end else begin
      current_word <= fill_current ? mem_rdata : next_word;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= mem_rdata;
    end
  end

  // TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tag   <= '0;
      current_full  <= 1'b0;
      next_tag      <= '0;
      next_full     <= 1'b0;
      previous_tag  <= '0;
      previous_full <= 1'b0;
      previous_chip <= 1'b0;
    end else if (clear) begin
      current_full  <= 1'b0;
      next_full     <= 1'b0;
      previous_full <= 1'b0;
    end else begin
      if (fill_current) begin
        current_tag  <= mem_address;
        current_full <= 1'b1;
      end else if (word_change) begin
        current_tag  <= next_tag;
        current_full <= next_full;
      end

      if (fill_next) begin
        next_tag  <= mem_address;
        next_full <= 1'b1;
      end else if (word_change) begin
        next_full <= 1'b0;
      end

      if (fill_previous) begin
        previous_tag  <= mem_address;
        previous_full <= 1'b1;
        previous_chip <= returned_chip;
      end else if (word_change) begin
        previous_tag  <= current_tag;
        previous_full <= current_full;
        previous_chip <= chip_here;
      end
    end
  end

  // REQUESTS
  // One read is outstanding at a time, and none starts in the cycle its data
  // return, so a word is never asked for twice.
  logic       start;
  logic [5:0] target;

  assign start  = ~mem_req & ~waiting & active & ~clear & ~(current_ok & next_ok & previous_ok);
  assign target = ~current_ok ? {code_select, word}
                : ~next_ok    ? {code_select, word + 4'd1}
                :               {code_select, word - 4'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req     <= 1'b0;
      mem_address <= '0;
      waiting     <= 1'b0;
    end else begin
      mem_req <= start | (mem_req & ~mem_grant);
      waiting <= (mem_req & mem_grant) | (waiting & ~mem_rvalid);
      if (start) begin
        mem_address <= target;
      end
    end
  end

  assign busy = mem_req | waiting;

endmodule
