// Eight-entry command symbol FIFO with the oldest symbol in a register.
module tucana_symbol_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // FROM THE LOOP ENGINE
  input  logic       push,
  input  logic [7:0] push_symbol,
  output logic       overflow,
  output logic [3:0] level,

  // TO THE PORT
  output logic [7:0] cmd_sym,
  output logic       cmd_valid,
  input  logic       cmd_ready
);

  logic [7:0][7:0] ring;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic            full;
  logic            write;
  logic            ring_write;
  logic            ring_empty;
  logic            refill;
  logic [7:0]      refill_symbol;
  logic            pop;
  logic            ring_clk;
  logic            head_clk;

  // The oldest symbol sits in the head register that drives cmd_sym, and
  // the others in a ring behind it. cmd_ready only picks between values
  // prepared without it, to keep the port path short.
  assign full       = level[3];
  assign write      = push & ~full;
  assign overflow   = push & full;
  assign pop        = cmd_valid & cmd_ready;
  assign ring_empty = write_pointer == read_pointer;

  // A symbol that arrives with the head in use always enters the ring. If
  // the ring was empty and the head is popped in the same cycle, the head
  // takes the symbol directly and the ring copy is skipped.
  assign ring_write    = write & cmd_valid;
  assign refill        = ~ring_empty | ring_write;
  assign refill_symbol = ring_empty ? push_symbol : ring[read_pointer];

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level         <= '0;
      cmd_valid     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (ring_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        level     <= level + {3'd0, write} - 4'd1;
        cmd_valid <= refill;
        if (refill) begin
          read_pointer <= read_pointer + 3'd1;
        end
      end else begin
        level     <= level + {3'd0, write};
        cmd_valid <= cmd_valid | write;
      end
    end
  end

  // HEAD
  tucana_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop | (write & ~cmd_valid)),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_sym <= '0;
    end else begin
      cmd_sym <= cmd_valid ? refill_symbol : push_symbol;
    end
  end

  // RING
  tucana_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_write),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring[write_pointer] <= push_symbol;
    end
  end

endmodule
