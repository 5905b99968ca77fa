// The register file against a copy with slice 0's write selects unreset.
module survivor12_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       read_next_en,
  input  logic [3:0][4:0]  read_next_entry,
  input  logic [2:0]       write_next_en,
  input  logic [2:0][4:0]  write_next_entry,
  input  logic [2:0][31:0] write_data
);

  localparam int ENTRIES = 32;
  localparam int PORTS_R = 4;
  localparam int SLICES  = 1;

  logic [3:0][31:0] read_data_reference;
  logic [3:0][31:0] read_data_mutant;
  logic             write_conflict_reference;
  logic             write_conflict_mutant;

  tucana_regfile u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .read_next_en     (read_next_en),
    .read_next_entry  (read_next_entry),
    .read_data        (read_data_reference),
    .write_next_en    (write_next_en),
    .write_next_entry (write_next_entry),
    .write_data       (write_data),
    .write_conflict   (write_conflict_reference)
  );

  tucana_regfile_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .read_next_en     (read_next_en),
    .read_next_entry  (read_next_entry),
    .read_data        (read_data_mutant),
    .write_next_en    (write_next_en),
    .write_next_entry (write_next_entry),
    .write_data       (write_data),
    .write_conflict   (write_conflict_mutant)
  );

  // START AND CHECKED BIT
  // The data bit under check is chosen once, at any value, so a pass covers
  // every bit. All 1024 entry bits at once took the solver three times as long.
  logic [4:0] bit_index;

  survivor12_formal u_formal (
    .rst_n     (rst_n),
    .bit_index (bit_index)
  );

  // PROPERTIES
  // Three groups, each asserted in its own run and assumed only in later
  // runs: CONTROL_CHECK, then DATA_CHECK, then OUTPUT_CHECK. A group left
  // undefined is not part of the run. The clock gate latches start apart in
  // the two copies and agree once the clock has been low.
  logic clock_was_low = 1'b0;

  always_latch begin
    if (!clk) begin
      clock_was_low = 1'b1;
    end
  end

`ifdef CONTROL_CHECK
  always_comb begin
    busy_equal : `CONTROL_CHECK (u_mutant.select_busy_q == u_reference.select_busy_q);
    gate_enables_equal : `CONTROL_CHECK (u_mutant.gate_enable_q == u_reference.gate_enable_q);
    select_latch_equal : `CONTROL_CHECK (!clock_was_low
      || u_mutant.u_select_gate.u_cell.enable == u_reference.u_select_gate.u_cell.enable);
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    always_comb begin
      read_selects_equal : `CONTROL_CHECK (u_mutant.gen_slice[s].read_select_q == u_reference.gen_slice[s].read_select_q);
    end

    if (s > 0) begin : gen_reset
      always_comb begin
        write_selects_equal : `CONTROL_CHECK (u_mutant.gen_slice[s].write_select_q == u_reference.gen_slice[s].write_select_q);
      end
    end
  end

  // A stale select of slice 0 is allowed only where the entry's gate is shut
  // and can give no edge before its enable is next loaded
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_control
    logic gate_latch;
    logic stale;

    assign gate_latch = u_reference.gen_gate[e].u_gate.u_cell.enable;
    assign stale = u_mutant.gen_slice[0].write_select_q[e] != u_reference.gen_slice[0].write_select_q[e];

    always_comb begin
      entry_latch_equal : `CONTROL_CHECK (!clock_was_low || u_mutant.gen_gate[e].u_gate.u_cell.enable == gate_latch);
      stale_select_shut : `CONTROL_CHECK (!stale || (!u_reference.gate_enable_q[e] && (!gate_latch || clk)));
    end
  end
`endif

`ifdef DATA_CHECK
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_data
    always_comb begin
      data_equal : `DATA_CHECK (u_mutant.entry_q[e][bit_index] == u_reference.entry_q[e][bit_index]);
    end
  end
`endif

`ifdef OUTPUT_CHECK
  always_comb begin
    write_conflict_equal : `OUTPUT_CHECK (write_conflict_mutant == write_conflict_reference);
  end

  for (genvar p = 0; p < PORTS_R; p++) begin : gen_output
    always_comb begin
      read_data_equal : `OUTPUT_CHECK (read_data_mutant[p][bit_index] == read_data_reference[p][bit_index]);
    end
  end
`endif

endmodule

// Declared for the SystemVerilog reader, which lacks $initstate and
// $anyconst. survivor12_formal.v replaces it.
(* blackbox *)
module survivor12_formal (
  input  logic       rst_n,
  output logic [4:0] bit_index
);
endmodule
