// Loop-state register file, 32 entries of 32 bits, four read and three write ports.
module tucana_regfile (
  input  logic             clk,
  // The simulation checks disable themselves on the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             test_mode,

  // READ PORTS, ENTRY GIVEN A CYCLE AHEAD
  input  logic [3:0]       read_next_en,
  input  logic [3:0][4:0]  read_next_entry,
  output logic [3:0][31:0] read_data,

  // WRITE PORTS, ENTRY GIVEN A CYCLE AHEAD OF THE DATA
  input  logic [2:0]       write_next_en,
  input  logic [2:0][4:0]  write_next_entry,
  input  logic [2:0][31:0] write_data,

  output logic             write_conflict
);

  localparam int ENTRIES = 32;
  localparam int PORTS_R = 4;
  localparam int PORTS_W = 3;
  localparam int SLICES  = 1;
  localparam int SLICE_BITS = 32 / SLICES;

  // SELECT DECODE
  logic [PORTS_R-1:0][ENTRIES-1:0] read_hit;
  logic [ENTRIES-1:0][PORTS_W-1:0] write_hit;
  logic [ENTRIES-1:0][PORTS_W-1:0] write_win;
  logic [ENTRIES-1:0]              entry_conflict;

  always_comb begin
    for (int p = 0; p < PORTS_R; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        read_hit[p][e] = read_next_en[p] && read_next_entry[p] == 5'(e);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < PORTS_W; p++) begin
        write_hit[e][p] = write_next_en[p] && write_next_entry[p] == 5'(e);
      end

      // Lower port wins
      write_win[e][0] = write_hit[e][0];
      write_win[e][1] = write_hit[e][1] && !write_hit[e][0];
      write_win[e][2] = write_hit[e][2] && !write_hit[e][0] && !write_hit[e][1];
      entry_conflict[e] = (write_hit[e][0] && write_hit[e][1])
                        || (write_hit[e][0] && write_hit[e][2])
                        || (write_hit[e][1] && write_hit[e][2]);
    end
  end

  // SELECT CLOCK GATE
  // The selects, the entry gate enables and the conflict flag load while any
  // port is enabled and in the cycle after, which clears them. With every port
  // idle they already hold zero, so the engine's idle cycles do not clock them.
  logic select_next;
  logic select_busy_q;
  logic select_clk;

  assign select_next = (|read_next_en) || (|write_next_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_busy_q <= 1'b0;
    end else begin
      select_busy_q <= select_next;
    end
  end

  tucana_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_next || select_busy_q),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  // CONFLICT FLAG
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_conflict <= 1'b0;
    end else begin
      write_conflict <= |entry_conflict;
    end
  end

  // SLICES
  // Each slice has its own copy of the registered selects. One slice is
  // enough: with four, the layout still put a buffer behind almost every
  // select flip-flop, and the 672 copies were 5% of the standard-cell area.
  logic [ENTRIES-1:0][31:0] entry_q;
  logic [ENTRIES-1:0]       gate_enable_q;
  logic [ENTRIES-1:0]       entry_clk;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    (* keep *) logic [PORTS_R-1:0][ENTRIES-1:0] read_select_q;
    (* keep *) logic [ENTRIES-1:0][PORTS_W-1:0] write_select_q;

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select_q <= '0;
        write_select_q <= '0;
      end else begin
        read_select_q <= read_hit;
        write_select_q <= write_win;
      end
    end

    // Read mux, AND-OR of one-hot selects
    for (genvar p = 0; p < PORTS_R; p++) begin : gen_read
      logic [SLICE_BITS-1:0] slice_data;

      always_comb begin
        slice_data = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          slice_data = slice_data
                     | ({SLICE_BITS{read_select_q[p][e]}} & entry_q[e][s*SLICE_BITS +: SLICE_BITS]);
        end
      end

      assign read_data[p][s*SLICE_BITS +: SLICE_BITS] = slice_data;
    end

    // Write data mux and entries
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
      logic [SLICE_BITS-1:0] next_data;
      logic [SLICE_BITS-1:0] data_q;

      always_comb begin
        next_data = '0;
        for (int p = 0; p < PORTS_W; p++) begin
          next_data = next_data
                    | ({SLICE_BITS{write_select_q[e][p]}} & write_data[p][s*SLICE_BITS +: SLICE_BITS]);
        end
      end

      always_ff @(posedge entry_clk[e] or negedge rst_n) begin
        if (!rst_n) begin
          data_q <= '0;
        end else begin
          data_q <= next_data;
        end
      end

      assign entry_q[e][s*SLICE_BITS +: SLICE_BITS] = data_q;
    end
  end

  // ENTRY CLOCK GATES
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        gate_enable_q[e] <= |write_hit[e];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_gate
    tucana_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable_q[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );
  end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  // An entry must not be read while a MAC or discriminator write to it is
  // pending, that is in the cycle of the write or the one before it.
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] read_any;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending[e] = gen_slice[0].write_select_q[e][1]
                || gen_slice[0].write_select_q[e][2]
                || write_hit[e][1]
                || write_hit[e][2];
      read_any[e] = gen_slice[0].read_select_q[0][e]
                 || gen_slice[0].read_select_q[1][e]
                 || gen_slice[0].read_select_q[2][e]
                 || gen_slice[0].read_select_q[3][e];
    end
  end

  read_while_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (read_any & pending) == '0)
    else $error("register file: entry read while a write to it is pending (%b)", read_any & pending);

  write_port_conflict : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|entry_conflict))
    else $error("register file: two write ports address one entry (%b)", entry_conflict);
`endif

endmodule
