// Registers, stamps and bus access sequencing of the core domain.
module tucana_register_bank
  import tucana_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // ACCESS FROM THE BUS BRIDGE
  input  logic                        access_start,
  input  logic                        access_write,
  input  logic [13:0]                 access_address,
  input  logic [31:0]                 access_data,
  output logic                        access_done,
  output logic                        access_error,
  output logic [31:0]                 access_rdata,

  // ACQUISITION
  output logic                        acq_start,
  output logic                        acq_abort,
  output logic                        acq_cfg_chain,
  output logic [1:0]                  acq_cfg_code,
  output logic [1:0]                  acq_cfg_dwells,
  output logic [BIN_BITS-1:0]         acq_cfg_bins,
  output logic                        acq_cfg_handover,
  output logic [PASS_BITS-1:0]        acq_cfg_pass_first,
  output logic [PASS_BITS-1:0]        acq_cfg_pass_count,
  output logic [15:0]                 acq_cfg_dopp_start,
  output logic [15:0]                 acq_cfg_dopp_step,
  output logic [31:0]                 acq_cfg_code_start,
  output logic [31:0]                 acq_cfg_code_step,
  output logic [15:0]                 acq_cfg_threshold,
  input  logic                        acq_busy,
  input  logic                        acq_done,
  input  logic                        acq_detect,
  input  logic                        acq_peak_valid,
  input  logic [15:0]                 acq_peak_value,
  input  logic [PHASE_BITS-1:0]       acq_peak_phase,
  input  logic [BIN_BITS-1:0]         acq_peak_bin,
  input  logic [COUNT_BITS-1:0]       acq_peak_stamp,
  input  logic                        acq_pass_end,
  input  logic                        acq_final_result,
  output logic                        acq_mem_req,
  output logic                        acq_mem_sums,
  output logic [10:0]                 acq_mem_address,
  input  logic                        acq_mem_ack,
  input  logic                        acq_mem_error,
  input  logic [31:0]                 acq_mem_rdata,

  // MEMORY PORTS
  output logic                        code_bus_req,
  input  logic                        code_bus_grant,
  input  logic                        code_bus_rvalid,
  input  logic [63:0]                 code_rdata,
  output logic                        lc_bus_req,
  input  logic                        lc_bus_grant,
  input  logic                        lc_bus_rvalid,
  input  logic [31:0]                 lc_rdata,
  output logic                        history_bus_req,
  input  logic                        history_bus_grant,
  input  logic                        history_bus_rvalid,
  input  logic [63:0]                 history_rdata,
  input  logic [8:0]                  history_pointer,
  input  logic                        history_wrapped,

  // TRACKING
  output logic [1:0]                  trk_cfg_enable,
  output logic [1:0][1:0]             trk_cfg_code,
  input  logic [1:0]                  trk_active,
  input  logic [1:0]                  trk_lc_lock,
  input  logic [1:0][7:0]             trk_period_index,
  input  logic [1:0][31:0]            trk_code_phase,
  input  logic [1:0][31:0]            trk_code_rate,
  input  logic [1:0][31:0]            trk_carr_rate,
  input  logic                        trk_ho_loaded,
  input  logic [2:0]                  trk_ho_strobes,

  // LOOP ENGINE
  output logic                        le_run,
  output logic                        le_issue_valid,
  output logic [31:0]                 le_issue_word,
  input  logic                        le_issue_busy,
  input  logic                        le_issue_first,
  input  logic                        le_issue_last,
  output logic                        le_rf_req,
  output logic                        le_rf_write,
  output logic [4:0]                  le_rf_address,
  output logic [31:0]                 le_rf_wdata,
  input  logic                        le_rf_ack,
  input  logic [31:0]                 le_rf_rdata,
  output logic [1:0][7:0]             le_sym_length,
  input  logic                        le_write_conflict,
  input  logic                        le_dump_dropped,
  input  logic [1:0]                  le_dump_dropped_chain,
  input  logic                        le_ho_busy,
  input  logic                        le_ho_dropped,
  input  logic                        le_active,
  input  logic [31:0]                 le_ho_code_phase,
  input  logic                        le_ho_load,

  // SYMBOL FIFOS
  input  logic [1:0][3:0]             symbol_level,
  input  logic [1:0]                  symbol_overflow
);

  // REGISTER OFFSETS, IN WORDS
  localparam logic [5:0] REG_ID              = 6'h00;
  localparam logic [5:0] REG_CYCLE           = 6'h01;
  localparam logic [5:0] REG_STATUS          = 6'h02;
  localparam logic [5:0] REG_ERRORS          = 6'h03;
  localparam logic [5:0] REG_ACQ_CMD         = 6'h04;
  localparam logic [5:0] REG_ACQ_CFG         = 6'h05;
  localparam logic [5:0] REG_ACQ_WINDOW      = 6'h06;
  localparam logic [5:0] REG_ACQ_DOPP_START  = 6'h07;
  localparam logic [5:0] REG_ACQ_DOPP_STEP   = 6'h08;
  localparam logic [5:0] REG_ACQ_CODE_START  = 6'h09;
  localparam logic [5:0] REG_ACQ_CODE_STEP   = 6'h0A;
  localparam logic [5:0] REG_ACQ_THRESHOLD   = 6'h0B;
  localparam logic [5:0] REG_ACQ_PEAK        = 6'h0C;
  localparam logic [5:0] REG_ACQ_PEAK_BIN    = 6'h0D;
  localparam logic [5:0] REG_ACQ_PEAK_STAMP  = 6'h0E;
  localparam logic [5:0] REG_ACQ_PASS_STAMP  = 6'h0F;
  localparam logic [5:0] REG_ACQ_PASS_CYCLES = 6'h10;
  localparam logic [5:0] REG_ACQ_FINAL_STAMP = 6'h11;
  localparam logic [5:0] REG_ACQ_PROGRESS    = 6'h12;
  localparam logic [5:0] REG_LE_CTRL         = 6'h14;
  localparam logic [5:0] REG_LE_ISSUE        = 6'h15;
  localparam logic [5:0] REG_LE_ISSUE_FIRST  = 6'h16;
  localparam logic [5:0] REG_LE_ISSUE_LAST   = 6'h17;
  localparam logic [5:0] REG_HO_LOAD_STAMP   = 6'h18;
  localparam logic [5:0] REG_HO_CODE_PHASE   = 6'h19;
  localparam logic [5:0] REG_HO_STROBES      = 6'h1A;
  localparam logic [5:0] REG_HIST_PTR        = 6'h1B;
  localparam logic [5:0] REG_SYM_CFG         = 6'h1C;
  localparam logic [5:0] REG_TRK_CTRL        = 6'h20;
  localparam logic [5:0] REG_TRK_STATUS      = 6'h21;
  localparam logic [5:0] REG_TRK0_CODE_PHASE = 6'h22;
  localparam logic [5:0] REG_TRK0_CODE_RATE  = 6'h23;
  localparam logic [5:0] REG_TRK0_CARR_RATE  = 6'h24;
  localparam logic [5:0] REG_TRK1_CODE_PHASE = 6'h25;
  localparam logic [5:0] REG_TRK1_CODE_RATE  = 6'h26;
  localparam logic [5:0] REG_TRK1_CARR_RATE  = 6'h27;
  localparam logic [5:0] REG_CMD_LEVEL       = 6'h28;

  localparam int          PASSES    = (HALF_CHIPS + NUM_LANES - 1) / NUM_LANES;
  localparam logic [7:0]  LAST_PASS = 8'(PASSES - 1);
  localparam logic [31:0] ID_VALUE  = {16'h5444, 8'd2, 8'(NUM_LANES)};

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    WAIT_RF,
    WAIT_ACQ,
    WAIT_GRANT,
    WAIT_DATA
  } state_t;

  state_t state;

  logic [5:0]  index;
  logic        index_readable;
  logic        index_writable;
  logic        hit_register;
  logic        hit_rf;
  logic        hit_code;
  logic        hit_lc;
  logic        hit_history;
  logic        hit_acq;
  logic        region_register;
  logic        region_rf;
  logic        region_code;
  logic        region_lc;
  logic        region_history;
  logic        region_acq;
  logic        decode_error;
  logic        exec_error;
  logic        exec_finish;
  logic        memory_req;
  logic        memory_grant;
  logic        memory_rvalid;
  logic [31:0] memory_rdata;
  logic [31:0] register_rdata;
  logic        write_strobe;

  logic [31:0] cycle;
  logic        cycle_carry;
  logic [6:0]  errors;
  logic        search_done;
  logic        start_issue;

  logic        progress_first_pass;
  logic [6:0]  progress_pass;
  logic [5:0]  progress_bin;
  logic [1:0]  progress_dwell;
  logic [6:0]  progress_first;
  logic [6:0]  progress_last;
  logic [1:0]  progress_dwell_last;
  logic [7:0]  window_end;
  logic [6:0]  window_last;

  logic [31:0] pass_stamp;
  logic [31:0] pass_cycles;
  logic        pass_timer_clk;
  logic [31:0] pass_timer;
  logic        pass_timer_carry;
  logic [31:0] final_stamp;
  logic [31:0] issue_first_stamp;
  logic [31:0] issue_last_stamp;
  logic [31:0] ho_load_stamp;
  logic [2:0]  ho_strobes;
  logic [31:0] ho_code_phase;

  // ADDRESS DECODE
  assign index = access_address[5:0];

  always_comb begin
    index_readable = 1'b0;
    index_writable = 1'b0;
    case (index)
      REG_ID, REG_CYCLE, REG_STATUS, REG_ACQ_PEAK, REG_ACQ_PEAK_BIN,
      REG_ACQ_PEAK_STAMP, REG_ACQ_PASS_STAMP, REG_ACQ_PASS_CYCLES,
      REG_ACQ_FINAL_STAMP, REG_ACQ_PROGRESS, REG_LE_ISSUE_FIRST,
      REG_LE_ISSUE_LAST, REG_HO_LOAD_STAMP, REG_HO_CODE_PHASE,
      REG_HO_STROBES, REG_HIST_PTR, REG_TRK_STATUS, REG_TRK0_CODE_PHASE,
      REG_TRK0_CODE_RATE, REG_TRK0_CARR_RATE, REG_TRK1_CODE_PHASE,
      REG_TRK1_CODE_RATE, REG_TRK1_CARR_RATE, REG_CMD_LEVEL: begin
        index_readable = 1'b1;
      end
      REG_ERRORS, REG_ACQ_CMD, REG_ACQ_CFG, REG_ACQ_WINDOW,
      REG_ACQ_DOPP_START, REG_ACQ_DOPP_STEP, REG_ACQ_CODE_START,
      REG_ACQ_CODE_STEP, REG_ACQ_THRESHOLD, REG_LE_CTRL, REG_LE_ISSUE,
      REG_SYM_CFG, REG_TRK_CTRL: begin
        index_readable = 1'b1;
        index_writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign hit_register = access_address[13:6] == 8'h00;
  assign hit_rf       = access_address[13:5] == 9'h002;
  assign hit_code     = access_address[13:7] == 7'h08;
  assign hit_lc       = access_address[13:8] == 6'h08;
  assign hit_history  = access_address[13:10] == 4'h4;
  assign hit_acq      = (access_address[13:11] == 3'b100 && access_address[10:9] == 2'b00)
                     || access_address[13:11] == 3'b101;

  // Regions are decoded in the start cycle from the bridge's copy of the
  // address and held for the rest of the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_register <= 1'b0;
      region_rf       <= 1'b0;
      region_code     <= 1'b0;
      region_lc       <= 1'b0;
      region_history  <= 1'b0;
      region_acq      <= 1'b0;
      decode_error    <= 1'b0;
    end else if (access_start) begin
      region_register <= hit_register;
      region_rf       <= hit_rf;
      region_code     <= hit_code;
      region_lc       <= hit_lc;
      region_history  <= hit_history;
      region_acq      <= hit_acq;
      decode_error    <= (hit_register && (access_write ? !index_writable : !index_readable))
                      || (access_write && (hit_history || hit_acq))
                      || !(hit_register || hit_rf || hit_code || hit_lc || hit_history || hit_acq);
    end
  end

  // ACCESS SEQUENCE
  assign exec_error = decode_error
                    | (region_rf & le_active)
                    | (region_register & access_write & index == REG_LE_ISSUE & (le_active | le_issue_busy));
  assign exec_finish  = exec_error | region_register;
  assign write_strobe = state == EXEC & region_register & access_write & ~exec_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      le_rf_req   <= 1'b0;
      acq_mem_req <= 1'b0;
      memory_req  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (exec_finish) begin
            state <= IDLE;
          end else if (region_rf) begin
            le_rf_req <= 1'b1;
            state     <= WAIT_RF;
          end else if (region_acq) begin
            acq_mem_req <= 1'b1;
            state       <= WAIT_ACQ;
          end else begin
            memory_req <= 1'b1;
            state      <= WAIT_GRANT;
          end
        end
        WAIT_RF: begin
          if (le_rf_ack) begin
            le_rf_req <= 1'b0;
            state     <= IDLE;
          end
        end
        WAIT_ACQ: begin
          if (acq_mem_ack || acq_mem_error) begin
            acq_mem_req <= 1'b0;
            state       <= IDLE;
          end
        end
        WAIT_GRANT: begin
          if (memory_grant) begin
            memory_req <= 1'b0;
            state      <= access_write ? IDLE : WAIT_DATA;
          end
        end
        WAIT_DATA: begin
          if (memory_rvalid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign code_bus_req    = memory_req & region_code;
  assign lc_bus_req      = memory_req & region_lc;
  assign history_bus_req = memory_req & region_history;

  assign memory_grant  = (region_code & code_bus_grant)
                       | (region_lc & lc_bus_grant)
                       | (region_history & history_bus_grant);
  assign memory_rvalid = (region_code & code_bus_rvalid)
                       | (region_lc & lc_bus_rvalid)
                       | (region_history & history_bus_rvalid);

  // Each 64-bit word is read as two 32-bit halves, bit 2 of the byte
  // address picking the upper one.
  always_comb begin
    if (region_lc) begin
      memory_rdata = lc_rdata;
    end else if (region_code) begin
      memory_rdata = access_address[0] ? code_rdata[63:32] : code_rdata[31:0];
    end else begin
      memory_rdata = access_address[0] ? history_rdata[63:32] : history_rdata[31:0];
    end
  end

  always_comb begin
    access_done  = 1'b0;
    access_error = 1'b0;
    access_rdata = memory_rdata;
    case (state)
      EXEC: begin
        access_done  = exec_finish;
        access_error = exec_error;
        access_rdata = register_rdata;
      end
      WAIT_RF: begin
        access_done  = le_rf_ack;
        access_rdata = le_rf_rdata;
      end
      WAIT_ACQ: begin
        access_done  = acq_mem_ack | acq_mem_error;
        access_error = acq_mem_error;
        access_rdata = acq_mem_rdata;
      end
      WAIT_GRANT: begin
        access_done = memory_grant & access_write;
      end
      WAIT_DATA: begin
        access_done = memory_rvalid;
      end
      default: begin
      end
    endcase
  end

  // UNIT ACCESS FIELDS
  assign le_rf_write     = access_write;
  assign le_rf_address   = access_address[4:0];
  assign le_rf_wdata     = access_data;
  assign acq_mem_sums    = access_address[11];
  assign acq_mem_address = access_address[10:0];
  assign le_issue_word   = access_data;

  // CYCLE COUNTER
  // The upper half steps on a carry registered one cycle ahead, so no
  // 32-bit carry chain sits in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle       <= '0;
      cycle_carry <= 1'b0;
    end else begin
      cycle[15:0] <= cycle[15:0] + 16'd1;
      cycle_carry <= cycle[15:0] == 16'hFFFE;
      if (cycle_carry) begin
        cycle[31:16] <= cycle[31:16] + 16'd1;
      end
    end
  end

  // COMMANDS
  assign start_issue = write_strobe & index == REG_ACQ_CMD & access_data[0] & ~access_data[1] & ~acq_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_start      <= 1'b0;
      acq_abort      <= 1'b0;
      le_issue_valid <= 1'b0;
      le_run         <= 1'b0;
    end else begin
      acq_start      <= start_issue;
      acq_abort      <= write_strobe & index == REG_ACQ_CMD & access_data[1];
      le_issue_valid <= write_strobe & index == REG_LE_ISSUE;
      if (write_strobe && index == REG_LE_CTRL) begin
        le_run <= access_data[0];
      end
    end
  end

  // STATUS AND ERRORS
  // A flag that is set in the cycle of a write of one to clear it stays set.
  logic [6:0] error_set;

  assign error_set = {le_dump_dropped_chain, le_ho_dropped, le_dump_dropped, symbol_overflow, le_write_conflict};

  // A start clears search done, and the end of the started search sets it:
  // the acquisition clears its done level a cycle after the start, so the
  // bit follows the level's rising edge. Detection reads through it.
  logic acq_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      acq_done_q  <= 1'b0;
      errors      <= '0;
    end else begin
      acq_done_q <= acq_done;
      if (start_issue) begin
        search_done <= 1'b0;
      end else if (acq_done && !acq_done_q) begin
        search_done <= 1'b1;
      end
      if (write_strobe && index == REG_ERRORS) begin
        errors <= (errors & ~access_data[6:0]) | error_set;
      end else begin
        errors <= errors | error_set;
      end
    end
  end

  // CONFIGURATION REGISTERS
  tucana_gated_register #(.WIDTH(12)) u_acq_cfg (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_ACQ_CFG),
    .data        ({access_data[16], access_data[13:8], access_data[5:4], access_data[2:0]}),
    .value       ({acq_cfg_handover, acq_cfg_bins, acq_cfg_dwells, acq_cfg_code, acq_cfg_chain})
  );

  tucana_gated_register #(.WIDTH(14)) u_acq_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_ACQ_WINDOW),
    .data        ({access_data[14:8], access_data[6:0]}),
    .value       ({acq_cfg_pass_count, acq_cfg_pass_first})
  );

  tucana_gated_register #(.WIDTH(16)) u_acq_dopp_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_ACQ_DOPP_START),
    .data        (access_data[15:0]),
    .value       (acq_cfg_dopp_start)
  );

  tucana_gated_register #(.WIDTH(16)) u_acq_dopp_step (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_ACQ_DOPP_STEP),
    .data        (access_data[15:0]),
    .value       (acq_cfg_dopp_step)
  );

  tucana_gated_register #(.WIDTH(32)) u_acq_code_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_ACQ_CODE_START),
    .data        (access_data),
    .value       (acq_cfg_code_start)
  );

  tucana_gated_register #(.WIDTH(32)) u_acq_code_step (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_ACQ_CODE_STEP),
    .data        (access_data),
    .value       (acq_cfg_code_step)
  );

  tucana_gated_register #(.WIDTH(16)) u_acq_threshold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_ACQ_THRESHOLD),
    .data        (access_data[15:0]),
    .value       (acq_cfg_threshold)
  );

  tucana_gated_register #(.WIDTH(16)) u_sym_cfg (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_SYM_CFG),
    .data        (access_data[15:0]),
    .value       (le_sym_length)
  );

  tucana_gated_register #(.WIDTH(6)) u_trk_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (write_strobe & index == REG_TRK_CTRL),
    .data        ({access_data[7:4], access_data[1:0]}),
    .value       ({trk_cfg_code, trk_cfg_enable})
  );

  // SEARCH PROGRESS
  // Acquisition reports only pass ends, so the pass, dwell and bin are
  // followed here from the window and dwell count latched at the start.
  assign window_end  = {1'b0, acq_cfg_pass_first} + {1'b0, acq_cfg_pass_count} - 8'd1;
  assign window_last = (acq_cfg_pass_count == '0 || window_end > LAST_PASS) ? LAST_PASS[6:0] : window_end[6:0];
  assign progress_first_pass = progress_pass == progress_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_pass       <= '0;
      progress_bin        <= '0;
      progress_dwell      <= '0;
      progress_first      <= '0;
      progress_last       <= '0;
      progress_dwell_last <= '0;
    end else if (start_issue) begin
      progress_pass       <= acq_cfg_pass_first;
      progress_bin        <= '0;
      progress_dwell      <= '0;
      progress_first      <= acq_cfg_pass_first;
      progress_last       <= window_last;
      progress_dwell_last <= acq_cfg_dwells;
    end else if (acq_pass_end) begin
      if (progress_pass == progress_last) begin
        progress_pass <= progress_first;
        if (progress_dwell == progress_dwell_last) begin
          progress_dwell <= '0;
          progress_bin   <= progress_bin + 6'd1;
        end else begin
          progress_dwell <= progress_dwell + 2'd1;
        end
      end else begin
        progress_pass <= progress_pass + 7'd1;
      end
    end
  end

  // STAMPS
  tucana_gated_register #(.WIDTH(32)) u_pass_stamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (acq_pass_end),
    .data        (cycle),
    .value       (pass_stamp)
  );

  // PASS TIMER
  // The timer restarts at 1 on each pass end, so at the next one it holds
  // the pass time without a 32-bit subtraction. It halves its carry chain
  // like the cycle counter and stops while acquisition is idle.
  tucana_clock_gate u_pass_timer_gate (
    .clk         (clk),
    .enable      (acq_busy | acq_pass_end),
    .test_enable (test_mode),
    .gated_clk   (pass_timer_clk)
  );

  always_ff @(posedge pass_timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_timer       <= '0;
      pass_timer_carry <= 1'b0;
    end else if (acq_pass_end) begin
      pass_timer       <= 32'd1;
      pass_timer_carry <= 1'b0;
    end else begin
      pass_timer[15:0] <= pass_timer[15:0] + 16'd1;
      pass_timer_carry <= pass_timer[15:0] == 16'hFFFE;
      if (pass_timer_carry) begin
        pass_timer[31:16] <= pass_timer[31:16] + 16'd1;
      end
    end
  end

  // The first pass end of a dwell follows a capture, so only later ones
  // give a pass time.
  tucana_gated_register #(.WIDTH(32)) u_pass_cycles (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (acq_pass_end & ~progress_first_pass),
    .data        (pass_timer),
    .value       (pass_cycles)
  );

  tucana_gated_register #(.WIDTH(32)) u_final_stamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (acq_final_result),
    .data        (cycle),
    .value       (final_stamp)
  );

  tucana_gated_register #(.WIDTH(32)) u_issue_first_stamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (le_issue_first),
    .data        (cycle),
    .value       (issue_first_stamp)
  );

  tucana_gated_register #(.WIDTH(32)) u_issue_last_stamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (le_issue_last),
    .data        (cycle),
    .value       (issue_last_stamp)
  );

  tucana_gated_register #(.WIDTH(35)) u_ho_load_stamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (trk_ho_loaded),
    .data        ({trk_ho_strobes, cycle}),
    .value       ({ho_strobes, ho_load_stamp})
  );

  tucana_gated_register #(.WIDTH(32)) u_ho_code_phase (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (le_ho_load),
    .data        (le_ho_code_phase),
    .value       (ho_code_phase)
  );

  // READ MULTIPLEXER
  always_comb begin
    register_rdata = '0;
    case (index)
      REG_ID:              register_rdata = ID_VALUE;
      REG_CYCLE:           register_rdata = cycle;
      REG_STATUS:          register_rdata = {21'd0, le_ho_busy, le_issue_busy, le_active, trk_lc_lock,
                                             trk_active, acq_peak_valid, acq_detect & search_done, search_done, acq_busy};
      REG_ERRORS:          register_rdata = {25'd0, errors};
      REG_ACQ_CFG:         register_rdata = {15'd0, acq_cfg_handover, 2'd0, acq_cfg_bins, 2'd0,
                                             acq_cfg_dwells, 1'b0, acq_cfg_code, acq_cfg_chain};
      REG_ACQ_WINDOW:      register_rdata = {17'd0, acq_cfg_pass_count, 1'b0, acq_cfg_pass_first};
      REG_ACQ_DOPP_START:  register_rdata = {16'd0, acq_cfg_dopp_start};
      REG_ACQ_DOPP_STEP:   register_rdata = {16'd0, acq_cfg_dopp_step};
      REG_ACQ_CODE_START:  register_rdata = acq_cfg_code_start;
      REG_ACQ_CODE_STEP:   register_rdata = acq_cfg_code_step;
      REG_ACQ_THRESHOLD:   register_rdata = {16'd0, acq_cfg_threshold};
      REG_ACQ_PEAK:        register_rdata = {acq_peak_valid, 4'd0, acq_peak_phase, acq_peak_value};
      REG_ACQ_PEAK_BIN:    register_rdata = {26'd0, acq_peak_bin};
      REG_ACQ_PEAK_STAMP:  register_rdata = acq_peak_stamp;
      REG_ACQ_PASS_STAMP:  register_rdata = pass_stamp;
      REG_ACQ_PASS_CYCLES: register_rdata = pass_cycles;
      REG_ACQ_FINAL_STAMP: register_rdata = final_stamp;
      REG_ACQ_PROGRESS:    register_rdata = {14'd0, progress_dwell, 2'd0, progress_bin, 1'b0, progress_pass};
      REG_LE_CTRL:         register_rdata = {31'd0, le_run};
      REG_LE_ISSUE_FIRST:  register_rdata = issue_first_stamp;
      REG_LE_ISSUE_LAST:   register_rdata = issue_last_stamp;
      REG_HO_LOAD_STAMP:   register_rdata = ho_load_stamp;
      REG_HO_CODE_PHASE:   register_rdata = ho_code_phase;
      REG_HO_STROBES:      register_rdata = {29'd0, ho_strobes};
      REG_HIST_PTR:        register_rdata = {15'd0, history_wrapped, 7'd0, history_pointer};
      REG_SYM_CFG:         register_rdata = {16'd0, le_sym_length};
      REG_TRK_CTRL:        register_rdata = {24'd0, trk_cfg_code, 2'd0, trk_cfg_enable};
      REG_TRK_STATUS:      register_rdata = {8'd0, trk_period_index, 4'd0, trk_lc_lock, trk_active};
      REG_TRK0_CODE_PHASE: register_rdata = trk_code_phase[0];
      REG_TRK0_CODE_RATE:  register_rdata = trk_code_rate[0];
      REG_TRK0_CARR_RATE:  register_rdata = trk_carr_rate[0];
      REG_TRK1_CODE_PHASE: register_rdata = trk_code_phase[1];
      REG_TRK1_CODE_RATE:  register_rdata = trk_code_rate[1];
      REG_TRK1_CARR_RATE:  register_rdata = trk_carr_rate[1];
      REG_CMD_LEVEL:       register_rdata = {20'd0, symbol_level[1], 4'd0, symbol_level[0]};
      default:             register_rdata = '0;
    endcase
  end

endmodule
