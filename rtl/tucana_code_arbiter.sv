// Fixed-priority arbiter of a single-port code memory, user 0 first.
module tucana_code_arbiter #(
  parameter int USERS         = 4,
  parameter int ADDRESS_BITS  = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // USERS, THE LAST ONE THE BUS
  input  logic [USERS-1:0]                     req,
  input  logic [USERS-1:0][ADDRESS_BITS-1:0]   address,
  input  logic                                 bus_write,
  output logic [USERS-1:0]                     grant,
  output logic [USERS-1:0]                     rvalid,

  // MEMORY
  output logic                                 mem_select,
  output logic                                 mem_write,
  output logic [ADDRESS_BITS-1:0]              mem_address
);

  logic [USERS-1:0]        eligible;
  logic [USERS-1:0]        winner;
  logic [ADDRESS_BITS-1:0] winner_address;
  logic [USERS-1:0]        read_grant;
  logic [USERS-1:0]        read_delay;

  // A user still holds its request in its grant cycle, so it is masked
  // there to keep it from a second grant.
  assign eligible = req & ~grant;
  assign winner   = eligible & (~eligible + USERS'(1));

  always_comb begin
    winner_address = '0;
    for (int user = 0; user < USERS; user++) begin
      winner_address = winner_address | (address[user] & {ADDRESS_BITS{winner[user]}});
    end
  end

  // The grant and the memory inputs are registered together, so the grant
  // is high in the cycle in which the memory is driven.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant       <= '0;
      mem_select  <= 1'b0;
      mem_write   <= 1'b0;
      mem_address <= '0;
    end else begin
      grant       <= winner;
      mem_select  <= |eligible;
      mem_write   <= winner[USERS-1] & bus_write;
      mem_address <= winner_address;
    end
  end

  // READ DATA TIMING
  assign read_grant = grant & ~{mem_write, {(USERS-1){1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      rvalid     <= '0;
    end else begin
      read_delay <= read_grant;
      rvalid     <= read_delay;
    end
  end

endmodule
