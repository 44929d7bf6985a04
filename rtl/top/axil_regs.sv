// Register file and read-back engines
module axil_regs #(
  parameter int LANES = 26
) (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         handshake_rst_n,
  input  logic         slot_first,

  input  logic         write_request,
  input  logic [15:0]  write_address,
  input  logic [31:0]  write_data,
  output logic         write_done,
  output logic         write_error,
  input  logic         read_request,
  input  logic [15:0]  read_address,
  output logic         read_done,
  output logic         read_error,
  output logic [31:0]  read_data,
  output logic         read_hold,

  output logic         cfg_corr_en,
  output logic         cfg_track_en,
  output logic [3:0]   cfg_mu,
  output logic [39:0]  cfg_base_lag,
  output logic         cfg_acc_clear,
  output logic [2:0]   sweeps,

  output logic         cmd_capture,
  output logic         cmd_refine,
  output logic         cmd_load,
  input  logic         capture_busy,
  input  logic         refine_busy,
  input  logic         load_busy,
  input  logic         diag_skip,

  input  logic [63:0]  ch_status,
  output logic [3:0]   acc_rd_req,
  output logic [31:0]  acc_rd_addr,
  input  logic [3:0]   acc_rd_valid,
  input  logic [255:0] acc_rd_data,

  output logic         coef_bus_en,
  output logic         coef_bus_we,
  output logic [6:0]   coef_bus_addr,
  output logic [63:0]  coef_bus_wdata,
  input  logic [63:0]  coef_bus_rdata,
  output logic         ref_bus_en,
  output logic [9:0]   ref_bus_addr,
  input  logic [63:0]  ref_bus_rdata,
  output logic         bus_rd_en,
  output logic [11:0]  bus_rd_index,
  input  logic [31:0]  bus_rd_data
);

  localparam logic [31:0] ID_VALUE = 32'h504D_4300 + 32'(LANES);
  localparam logic [4:0]  LAG_MAX  = 5'(LANES / 2 - 3);

  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_CTRL     = 10'h001;
  localparam logic [9:0] WORD_CMD      = 10'h002;
  localparam logic [9:0] WORD_STATUS   = 10'h003;
  localparam logic [9:0] WORD_LAGS_LO  = 10'h004;
  localparam logic [9:0] WORD_LAGS_HI  = 10'h005;
  localparam logic [9:0] WORD_CH_STAT0 = 10'h008;
  localparam logic [9:0] WORD_CH_STAT3 = 10'h00B;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_MEMORY,
    READ_MEMORY_DATA,
    READ_CHANNEL
  } read_state_t;

  typedef enum logic [1:0] {
    SOURCE_COEF,
    SOURCE_REFINE,
    SOURCE_CAPTURE
  } read_source_t;

  logic [2:0]       command_request;
  logic [3:0][15:0] channel_status;
  logic [7:0][4:0]  base_lag;
  logic [23:0]      coef_held_i;
  logic             unit_busy;
  logic             memory_busy;

  // Sample each channel's status in the middle of a slot
  always_ff @(posedge clk_half) begin
    if (slot_first) begin
      channel_status <= ch_status;
    end
  end

  // Count a command on its way to the refinement unit as busy
  assign unit_busy   = capture_busy || refine_busy || load_busy || (command_request != 3'd0)
                       || cmd_capture || cmd_refine || cmd_load;
  assign memory_busy = capture_busy || refine_busy || command_request[0] || command_request[1]
                       || cmd_capture || cmd_refine;

  // Decode the write address
  logic [9:0] write_word;
  logic       write_local;
  logic       write_coef;
  logic       write_command_refused;

  assign write_word            = write_address[11:2];
  assign write_local           = (write_address[15:12] == 4'h0);
  assign write_coef            = (write_address[15:12] == 4'h1) && (write_address[11:0] < 12'h300);
  assign write_command_refused = (write_data[2:0] != 3'd0) && unit_busy;

  // Run a write, a coefficient word waiting one cycle when a read holds the store
  logic write_active;
  logic write_retry;
  logic coef_read_issue;

  assign write_active = write_request || write_retry;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      write_done  <= 1'b0;
      write_error <= 1'b0;
      write_retry <= 1'b0;
    end else begin
      write_done  <= 1'b0;
      write_retry <= 1'b0;
      if (write_active) begin
        write_done  <= 1'b1;
        write_error <= 1'b1;
        if (write_local) begin
          case (write_word)
            WORD_CTRL, WORD_LAGS_LO, WORD_LAGS_HI: begin
              write_error <= 1'b0;
            end
            WORD_CMD: begin
              write_error <= write_command_refused;
            end
            default: begin
              write_error <= 1'b1;
            end
          endcase
        end else if (write_coef) begin
          if (unit_busy) begin
            write_error <= 1'b1;
          end else if (write_address[2] && coef_read_issue) begin
            write_done  <= 1'b0;
            write_retry <= 1'b1;
          end else begin
            write_error <= 1'b0;
          end
        end
      end
    end
  end

  // Update control and lag registers
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      cfg_corr_en  <= 1'b0;
      cfg_track_en <= 1'b0;
      cfg_mu       <= 4'd4;
      sweeps       <= 3'd3;
      base_lag     <= '0;
    end else if (write_active && write_local) begin
      if (write_word == WORD_CTRL) begin
        cfg_corr_en  <= write_data[0];
        cfg_track_en <= write_data[1];
        cfg_mu       <= write_data[7:4];
        sweeps       <= write_data[10:8];
      end
      for (int t = 0; t < 8; t++) begin
        if (write_word == WORD_LAGS_LO + 10'(t / 4)) begin
          if (write_data[8*(t%4) +: 5] > LAG_MAX) begin
            base_lag[t] <= LAG_MAX;
          end else begin
            base_lag[t] <= write_data[8*(t%4) +: 5];
          end
        end
      end
    end
  end

  assign cfg_base_lag = base_lag;

  // Issue commands one cycle after the write, so that a read of the same cycle goes first
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      command_request <= 3'd0;
      cmd_capture     <= 1'b0;
      cmd_refine      <= 1'b0;
      cmd_load        <= 1'b0;
      cfg_acc_clear   <= 1'b0;
    end else begin
      command_request <= 3'd0;
      cfg_acc_clear   <= 1'b0;
      if (write_active && write_local && (write_word == WORD_CMD) && !write_command_refused) begin
        cfg_acc_clear <= write_data[3];
        if (write_data[1]) begin
          command_request <= 3'b010;
        end else if (write_data[0]) begin
          command_request <= 3'b001;
        end else if (write_data[2]) begin
          command_request <= 3'b100;
        end
      end
      cmd_capture <= command_request[0];
      cmd_refine  <= command_request[1];
      cmd_load    <= command_request[2];
    end
  end

  // Hold the I part of a coefficient word, dropped by the handshake reset
  always_ff @(posedge clk_half) begin
    if (!handshake_rst_n) begin
      coef_held_i <= 24'd0;
    end else if (write_active && write_coef && !write_address[2] && !unit_busy) begin
      coef_held_i <= write_data[23:0];
    end
  end

  // Decode the read address
  logic [9:0] read_word;
  logic       read_local;
  logic       read_coef;
  logic       read_sums;
  logic       read_capture;
  logic       read_refine;
  logic       read_local_mapped;
  logic [1:0] read_channel;

  assign read_word    = read_address[11:2];
  assign read_local   = (read_address[15:12] == 4'h0);
  assign read_coef    = (read_address[15:12] == 4'h1) && (read_address[11:0] < 12'h300);
  assign read_sums    = (read_address[15:13] == 3'b001);
  assign read_capture = (read_address[15:14] == 2'b01);
  assign read_refine  = read_address[15] && (read_address[14:0] < 15'h1800);
  assign read_channel = read_address[12:11];

  // Select a local register
  logic [31:0] local_value;

  always_comb begin
    local_value       = 32'd0;
    read_local_mapped = 1'b1;
    case (read_word)
      WORD_ID: begin
        local_value = ID_VALUE;
      end
      WORD_CTRL: begin
        local_value = {21'd0, sweeps, cfg_mu, 2'd0, cfg_track_en, cfg_corr_en};
      end
      WORD_CMD: begin
        local_value = 32'd0;
      end
      WORD_STATUS: begin
        for (int c = 0; c < 4; c++) begin
          local_value[8+c]  = channel_status[c][0];
          local_value[12+c] = channel_status[c][1];
        end
        local_value[0] = capture_busy || command_request[0] || cmd_capture;
        local_value[1] = refine_busy || command_request[1] || cmd_refine;
        local_value[2] = load_busy || command_request[2] || cmd_load;
        // A refinement on its way clears diag_skip when it starts, so it shows clear already
        local_value[3] = diag_skip && !(command_request[1] || cmd_refine);
      end
      WORD_LAGS_LO, WORD_LAGS_HI: begin
        for (int t = 0; t < 4; t++) begin
          local_value[8*t +: 5] = read_word[0] ? base_lag[t+4] : base_lag[t];
        end
      end
      default: begin
        if (read_word >= WORD_CH_STAT0 && read_word <= WORD_CH_STAT3) begin
          local_value = {16'd0, channel_status[read_word[1:0]]};
        end else begin
          read_local_mapped = 1'b0;
        end
      end
    endcase
  end

  // Run a read, staging every result before the port register
  read_state_t  read_state;
  read_source_t read_source;
  logic         read_part;
  logic         channel_pending;
  logic [1:0]   pending_channel;
  logic         channel_return;
  logic         read_start;

  assign read_start      = handshake_rst_n && (read_state == READ_IDLE) && read_request;
  assign coef_read_issue = read_start && read_coef && !unit_busy;
  assign channel_return  = channel_pending && acc_rd_valid[pending_channel];
  assign read_hold       = channel_pending;

  always_ff @(posedge clk_half) begin
    if (!handshake_rst_n) begin
      read_state <= READ_IDLE;
      read_done  <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_done <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (read_start) begin
            read_part  <= read_address[2];
            read_error <= 1'b0;
            if (read_local) begin
              read_data  <= read_local_mapped ? local_value : 32'd0;
              read_error <= !read_local_mapped;
              read_done  <= 1'b1;
            end else if (read_coef && !unit_busy) begin
              read_source <= SOURCE_COEF;
              read_state  <= READ_MEMORY;
            end else if (read_capture && !memory_busy) begin
              read_source <= SOURCE_CAPTURE;
              read_state  <= READ_MEMORY;
            end else if (read_refine && !unit_busy) begin
              read_source <= SOURCE_REFINE;
              read_state  <= READ_MEMORY;
            end else if (read_sums) begin
              read_state <= READ_CHANNEL;
            end else begin
              read_data  <= 32'd0;
              read_error <= 1'b1;
              read_done  <= 1'b1;
            end
          end
        end
        READ_MEMORY: begin
          read_state <= READ_MEMORY_DATA;
        end
        READ_MEMORY_DATA: begin
          case (read_source)
            SOURCE_COEF: begin
              read_data <= read_part ? coef_bus_rdata[63:32] : coef_bus_rdata[31:0];
            end
            SOURCE_REFINE: begin
              read_data <= read_part ? ref_bus_rdata[63:32] : ref_bus_rdata[31:0];
            end
            default: begin
              read_data <= bus_rd_data;
            end
          endcase
          read_done  <= 1'b1;
          read_state <= READ_IDLE;
        end
        default: begin
          if (channel_return) begin
            if (read_part) begin
              read_data <= acc_rd_data[64*pending_channel + 32 +: 32];
            end else begin
              read_data <= acc_rd_data[64*pending_channel +: 32];
            end
            read_done  <= 1'b1;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // Track the channel read-back, which the handshake reset leaves to drain
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      channel_pending <= 1'b0;
      acc_rd_req      <= 4'd0;
    end else begin
      acc_rd_req <= 4'd0;
      if (channel_return) begin
        channel_pending <= 1'b0;
      end
      if (read_start && read_sums) begin
        channel_pending          <= 1'b1;
        pending_channel          <= read_channel;
        acc_rd_req[read_channel] <= 1'b1;
        acc_rd_addr              <= {4{read_address[10:3]}};
      end
    end
  end

  // Drive the memory buses, a read ahead of a write in the same cycle
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      coef_bus_en <= 1'b0;
      coef_bus_we <= 1'b0;
      ref_bus_en  <= 1'b0;
      bus_rd_en   <= 1'b0;
    end else begin
      coef_bus_en <= 1'b0;
      coef_bus_we <= 1'b0;
      ref_bus_en  <= 1'b0;
      bus_rd_en   <= 1'b0;
      if (coef_read_issue) begin
        coef_bus_en   <= 1'b1;
        coef_bus_addr <= read_address[9:3];
      end else if (write_active && write_coef && write_address[2] && !unit_busy) begin
        coef_bus_en    <= 1'b1;
        coef_bus_we    <= 1'b1;
        coef_bus_addr  <= write_address[9:3];
        coef_bus_wdata <= {{8{write_data[23]}}, write_data[23:0], {8{coef_held_i[23]}}, coef_held_i};
      end
      if (read_start && read_refine && !unit_busy) begin
        ref_bus_en   <= 1'b1;
        ref_bus_addr <= read_address[12:3];
      end
      if (read_start && read_capture && !memory_busy) begin
        bus_rd_en    <= 1'b1;
        bus_rd_index <= read_address[13:2];
      end
    end
  end

endmodule
