// Correlation accumulator bank
module acc_bank #(
  parameter int LANES      = 40,
  parameter int PART_WIDTH = 24
) (
  input  logic                         clk_half,
  input  logic                         half_rst_n,
  input  logic                         scan_mode,
  input  logic [1:0]                   phase,
  input  logic [5:0]                   slot_count,
  input  logic                         window_valid,
  input  logic                         window_counted,
  input  logic [2:0][2*PART_WIDTH-1:0] dump_words,
  input  logic                         cfg_acc_clear,
  input  logic                         acc_rd_req,
  input  logic [7:0]                   acc_rd_addr,
  output logic                         acc_rd_valid,
  output logic [63:0]                  acc_rd_data,
  output logic [4:0]                   coef_index,
  input  logic [47:0]                  coef_word,
  input  logic                         coef_busy,
  output logic                         overflow_flag,
  output logic                         busy,
  output logic                         flag_clear
);

  localparam int LAGS      = LANES / 2;
  localparam int WORDS     = 8 * LAGS;
  localparam int ADDRESSES = (WORDS + 2) / 3;
  localparam int W         = PART_WIDTH;

  typedef enum logic [1:0] {
    READ_SUM,
    READ_COEF,
    READ_ZERO
  } read_kind_t;

  logic                  dump_start;
  logic                  dump_active;
  logic [5:0]            dump_address;
  logic                  add_valid;
  logic [5:0]            add_address;
  logic [2:0][2*W-1:0]   part_hold;
  logic                  merge;
  logic [5:0]            merge_limit;
  logic                  clear_pending;
  logic                  clear_active;
  logic [5:0]            clear_address;
  logic                  clear_start;
  logic                  clear_request;
  logic                  clear_since_close;
  logic                  window_closed;
  logic                  dump_waiting;
  logic                  dump_go;
  logic [2:0]            read_enable;
  logic [2:0][5:0]       read_address;
  logic [2:0][63:0]      read_data;
  logic                  write_enable;
  logic [5:0]            write_address;
  logic [2:0][63:0]      write_data;
  logic [2:0][63:0]      sum_next;
  logic [2:0]            saturated;
  logic                  request_pending;
  logic [7:0]            request_address;
  logic                  request_issue;
  logic [1:0]            request_stage;
  read_kind_t            request_kind;
  logic [1:0]            request_macro;
  logic [63:0]           coef_hold;
  logic [5:0]            word_address;
  logic [1:0]            word_macro;

  // Start a dump at the half-rate edge where the lanes copy a window's sums
  // The start is decoded one half-rate cycle ahead, so that it leaves a register.
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      dump_start    <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      dump_start    <= window_valid & window_counted & (slot_count == 6'd4) & (phase == 2'd3);
      clear_request <= cfg_acc_clear;
    end
  end

  // Note a clear command that arrives after a window has ended
  // A window belongs to the sums from its last slot, so a clear between that slot and the dump
  // discards the dump, while a clear already running at that slot finishes inside the dump.
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      clear_since_close <= 1'b0;
    end else if ((slot_count == 6'd63) && (phase == 2'd3)) begin
      clear_since_close <= 1'b0;
    end else if (cfg_acc_clear) begin
      clear_since_close <= 1'b1;
    end
  end

  // Hold a counted window's dump as waiting from the edge that ends its last slot to its start,
  // so that read-backs wait for it and busy shows it
  assign window_closed = window_valid & window_counted & (slot_count == 6'd0);

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      dump_waiting <= 1'b0;
    end else if (dump_start) begin
      dump_waiting <= 1'b0;
    end else if (window_closed) begin
      dump_waiting <= 1'b1;
    end
  end

  assign dump_go     = dump_start & ~(clear_since_close & (clear_active | clear_pending | clear_request));
  assign clear_start = (clear_pending | clear_request) & ~dump_go & ~dump_active & ~add_valid
                       & ~write_enable & ~clear_active;

  // Walk the dump addresses
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      dump_active  <= 1'b0;
      dump_address <= 6'd0;
      add_valid    <= 1'b0;
    end else begin
      add_valid <= dump_active;
      if (dump_go) begin
        dump_active  <= 1'b1;
        dump_address <= 6'd0;
      end else if (dump_active) begin
        dump_address <= dump_address + 6'd1;
        if (dump_address == 6'(ADDRESSES - 1)) begin
          dump_active <= 1'b0;
        end
      end
    end
  end

  // The partial sums are held inverted, for the adder to read the registers' inverted outputs
  always_ff @(posedge clk_half) begin
    add_address <= dump_address;
    part_hold   <= ~dump_words;
  end

  // Clear all addresses, by command and after reset
  // A counted dump that starts during a clear, or with a clear waiting, finishes the clear: it adds
  // its sums to zero wherever the clear has not yet written.
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      clear_pending <= 1'b1;
      clear_active  <= 1'b0;
      clear_address <= 6'd0;
      merge         <= 1'b0;
      merge_limit   <= 6'd0;
      overflow_flag <= 1'b0;
      flag_clear    <= 1'b0;
    end else begin
      flag_clear <= clear_start;
      if (dump_go) begin
        if (clear_active || clear_pending || clear_request) begin
          merge         <= 1'b1;
          merge_limit   <= clear_active ? clear_address : 6'd0;
          clear_active  <= 1'b0;
          clear_pending <= 1'b0;
        end else begin
          merge <= 1'b0;
        end
        if ((clear_pending || clear_request) && !clear_active) begin
          overflow_flag <= 1'b0;
          flag_clear    <= 1'b1;
        end
      end else if (clear_start) begin
        clear_active  <= 1'b1;
        clear_pending <= 1'b0;
        clear_address <= 6'd0;
        overflow_flag <= 1'b0;
      end else begin
        if (clear_request) begin
          clear_pending <= 1'b1;
        end
        if (clear_active) begin
          clear_address <= clear_address + 6'd1;
          if (clear_address == 6'(ADDRESSES - 1)) begin
            clear_active <= 1'b0;
          end
        end
      end
      if (add_valid && (saturated != 3'd0)) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  // Add each partial sum to its long-term sum, saturating I and Q
  for (genvar m = 0; m < 3; m++) begin : g_add
    logic [1:0][31:0] old;
    logic [1:0][31:0] total;
    logic [1:0]       clipped;

    assign old[0] = (merge && add_address >= merge_limit) ? 32'd0 : read_data[m][31:0];
    assign old[1] = (merge && add_address >= merge_limit) ? 32'd0 : read_data[m][63:32];

    for (genvar c = 0; c < 2; c++) begin : g_part
      logic [32:0] wide;

      assign wide = {old[c][31], old[c]} + 33'(signed'(~part_hold[m][W*c +: W]));

      always_comb begin
        if (wide[32] != wide[31]) begin
          total[c]   = {wide[32], {31{~wide[32]}}};
          clipped[c] = 1'b1;
        end else begin
          total[c]   = wide[31:0];
          clipped[c] = 1'b0;
        end
      end
    end

    assign sum_next[m]  = {total[1], total[0]};
    assign saturated[m] = clipped[0] | clipped[1];
  end

  // Drive the write ports
  // A clear cut short by a dump skips its last write, which would meet the dump's first read.
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= add_valid | (clear_active & ~dump_go);
    end
  end

  always_ff @(posedge clk_half) begin
    if (add_valid) begin
      write_address <= add_address;
      write_data    <= sum_next;
    end else begin
      write_address <= clear_address;
      write_data    <= '0;
    end
  end

  // Split a read-back word into macro and address; 171 / 512 divides by 3 below 256
  assign word_address    = 6'((15'(request_address) * 15'd171) >> 9);
  assign word_macro      = 2'(request_address - 8'(3 * word_address));

  // Issue a read-back when the read ports and write ports are free
  // A read never shares a cycle with a write, so the macros never see a read and a write of one
  // address together. A sum read also waits from a counted window's end to its dump, so that it
  // returns the sum with the window.
  assign request_issue = request_pending & ~((window_closed | dump_waiting) & (request_address < 8'(WORDS)))
                         & ~dump_start & ~dump_active & ~add_valid & ~write_enable & ~clear_active
                         & ~clear_pending & ~clear_start & ~coef_busy;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      request_pending <= 1'b0;
      request_stage   <= 2'd0;
      acc_rd_valid    <= 1'b0;
    end else begin
      acc_rd_valid <= (request_stage == 2'd2);
      if (request_issue) begin
        request_pending <= 1'b0;
        request_stage   <= 2'd1;
      end else if (request_stage != 2'd0) begin
        request_stage <= (request_stage == 2'd2) ? 2'd0 : 2'd2;
      end
      if (acc_rd_req) begin
        request_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (acc_rd_req) begin
      request_address <= acc_rd_addr;
    end
    if (request_issue) begin
      request_macro <= word_macro;
      coef_index    <= 5'(request_address - 8'd192);
      if (request_address < 8'(WORDS)) begin
        request_kind <= READ_SUM;
      end else if (request_address >= 8'd192 && request_address < 8'd216) begin
        request_kind <= READ_COEF;
      end else begin
        request_kind <= READ_ZERO;
      end
    end
    if (request_stage == 2'd1) begin
      coef_hold <= {{8{coef_word[47]}}, coef_word[47:24], {8{coef_word[23]}}, coef_word[23:0]};
    end
    if (request_stage == 2'd2) begin
      case (request_kind)
        READ_SUM:  acc_rd_data <= (request_macro == 2'd0) ? read_data[0]
                                : ((request_macro == 2'd1) ? read_data[1] : read_data[2]);
        READ_COEF: acc_rd_data <= coef_hold;
        default:   acc_rd_data <= 64'd0;
      endcase
    end
  end

  // Drive the read ports
  always_ff @(posedge clk_half) begin
    for (int m = 0; m < 3; m++) begin
      if (dump_go || (dump_active && dump_address != 6'(ADDRESSES - 1))) begin
        read_enable[m]  <= 1'b1;
        read_address[m] <= dump_go ? 6'd0 : dump_address + 6'd1;
      end else if (request_issue && word_macro == 2'(m) && request_address < 8'(WORDS)) begin
        read_enable[m]  <= 1'b1;
        read_address[m] <= word_address;
      end else begin
        read_enable[m]  <= 1'b0;
        read_address[m] <= read_address[m];
      end
    end
  end

  assign busy = window_closed | dump_waiting | dump_start | dump_active | add_valid | write_enable
                | clear_active | clear_pending;

  // Accumulator macros
  // Each clock pin passes only the edges on which its port is enabled. The macros charge
  // their clock energy on every edge, and a dump enables them on about 35 of 128.
  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic read_clock;
    logic write_clock;

    clock_gate u_read_gate (
      .clk         (clk_half),
      .enable      (read_enable[m]),
      .test_enable (scan_mode),
      .gated_clk   (read_clock)
    );

    clock_gate u_write_gate (
      .clk         (clk_half),
      .enable      (write_enable),
      .test_enable (scan_mode),
      .gated_clk   (write_clock)
    );

    regfile_64x64 u_sums (
      .wclk  (write_clock),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data[m]),
      .rclk  (read_clock),
      .ren   (read_enable[m]),
      .raddr (read_address[m]),
      .rdata (read_data[m])
    );
  end

`ifndef SYNTHESIS
  // Check only once the domain has taken its reset, since a divided clock can first run
  // on the arbitrary state of power-up before its reset is registered
  // A scan shift leaves scan data in every register, so the checks stay off in shift mode and
  // until the domain has taken its reset again
  logic reset_taken = 1'b0;
  always @(posedge clk_half or posedge scan_mode) begin
    if (scan_mode) begin
      reset_taken <= 1'b0;
    end else if (!half_rst_n) begin
      reset_taken <= 1'b1;
    end
  end

  // A macro never reads and writes one address in the same cycle
  for (genvar m = 0; m < 3; m++) begin : g_check
    assert property (@(posedge clk_half) disable iff (scan_mode || half_rst_n !== 1'b1 || !reset_taken)
      !(write_enable && read_enable[m] && write_address == read_address[m]));
  end
`endif

endmodule
