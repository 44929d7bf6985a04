// Coefficient update and load
module coef_update #(
  parameter int LANES      = 40,
  parameter int PART_WIDTH = 24
) (
  input  logic                         clk_half,
  input  logic                         half_rst_n,
  input  logic                         scan_mode,
  input  logic [1:0]                   phase,
  input  logic [5:0]                   slot_count,
  input  logic                         window_valid,
  input  logic                         window_tracked,
  input  logic [2:0][2*PART_WIDTH-1:0] dump_words,
  input  logic [3:0]                   cfg_mu,
  input  logic [39:0]                  cfg_base_lag,
  input  logic                         coef_valid,
  input  logic [4:0]                   coef_addr,
  input  logic [63:0]                  coef_data,
  input  logic [23:0][47:0]            active_set,
  input  logic                         flag_clear,
  input  logic [4:0]                   coef_index,
  output logic [47:0]                  coef_word,
  output logic                         coef_busy,
  output logic [23:0][47:0]            shadow_set,
  output logic [23:0][47:0]            pending_set,
  output logic                         switch_load,
  output logic                         switch_update,
  output logic                         coef_sat_flag
);

  localparam int LAGS      = LANES / 2;
  localparam int WORDS     = 8 * LAGS;
  localparam int ADDRESSES = (WORDS + 2) / 3;
  localparam int LAST_BASE = LAGS - 3;
  localparam int W         = PART_WIDTH;
  localparam int DEPTH     = 8;

  logic                    slot_edge;
  logic                    drain_start;
  logic                    verdict;
  logic                    seen_current;
  logic                    seen_previous;
  logic                    update_valid;
  logic                    drain_active;
  logic [5:0]              drain_address;
  logic [7:0][7:0]         tap_start;
  logic [2:0][3:0]         term_pointer;
  logic [2:0]              match;
  logic [2:0]              match_next;
  logic [5:0]              next_address;
  logic                    next_active;
  logic [2:0][2:0]         rank;
  logic [2:0]              push_count;
  logic [DEPTH-1:0][2*W-1:0] queue;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              fill;
  logic                    pop;
  logic                    stage_valid;
  logic [4:0]              stage_index;
  logic [4:0]              pop_index;
  logic [1:0][23:0]        stage_rounded;
  logic [47:0]             stage_coefficient;
  logic [1:0][23:0]        rounded;
  logic [1:0][23:0]        updated;
  logic [1:0]              clipped;
  logic [4:0]              done_count;
  logic                    sat_seen;
  logic [4:0]              coef_select;
  logic [3:0]              mu;

  // A half-rate edge that is also a slot edge
  assign slot_edge = (phase == 2'd3);

  // Write the shadow set; address 23 requests the switch
  // Each word is clocked only when written, and the coefficient words hold their complement
  // for their readers, so no register needs a hold path or an output inverter.
  for (genvar i = 0; i < 24; i++) begin : g_shadow
    logic        shadow_clock;
    logic [47:0] shadow_inverted;

    clock_gate u_shadow_gate (
      .clk         (clk_half),
      .enable      ((coef_valid & (coef_addr == 5'(i))) | ~half_rst_n),
      .test_enable (scan_mode),
      .gated_clk   (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      shadow_inverted <= ~({coef_data[55:32], coef_data[23:0]} & {48{half_rst_n}});
    end

    assign shadow_set[i] = ~shadow_inverted;
  end

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      switch_load <= 1'b0;
    end else if (coef_valid && coef_addr == 5'd23) begin
      switch_load <= 1'b1;
    end else if (slot_edge) begin
      switch_load <= 1'b0;
    end
  end

  // Note loads per window of estimated samples
  // The set switched in at the start of slot s is first used for sample s - 2, so a window of
  // estimates turns over at the slot edge that leaves slot_count 1.
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      seen_current  <= 1'b0;
      seen_previous <= 1'b0;
    end else if (slot_edge) begin
      if (slot_count == 6'd1) begin
        seen_previous <= seen_current;
        seen_current  <= switch_load;
      end else begin
        seen_current <= seen_current | switch_load;
      end
    end
  end

  // Decide at the dump whether the window drives an update
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= window_valid & (slot_count == 6'd4) & (phase == 2'd3);
    end
  end

  assign verdict     = window_tracked & ~seen_previous & ~seen_current & ~switch_load;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      update_valid  <= 1'b0;
      switch_update <= 1'b0;
      coef_sat_flag <= 1'b0;
    end else begin
      switch_update <= update_valid & (done_count == 5'd24) & (slot_count == 6'd49) & (phase == 2'd1);
      if (drain_start) begin
        update_valid <= verdict;
      end else if (slot_edge && (switch_load || slot_count == 6'd49)) begin
        update_valid <= 1'b0;
      end
      if (flag_clear) begin
        coef_sat_flag <= 1'b0;
      end else if (slot_edge && switch_update && !switch_load && sat_seen) begin
        coef_sat_flag <= 1'b1;
      end
    end
  end

  // Find the first word of each term's taps
  for (genvar t = 0; t < 8; t++) begin : g_start
    logic [4:0] base;

    assign base = (cfg_base_lag[5*t +: 5] > 5'(LAST_BASE)) ? 5'(LAST_BASE) : cfg_base_lag[5*t +: 5];

    always_ff @(posedge clk_half) begin
      tap_start[t] <= 8'(t * LAGS) + 8'(base);
    end
  end

  // Take the step shift at the clk_smp edge that ends a window, as track_en is taken
  always_ff @(posedge clk_half) begin
    if (slot_edge && slot_count == 6'd63) begin
      mu <= cfg_mu;
    end
  end

  // Walk the dump stream
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      drain_active  <= 1'b0;
      drain_address <= 6'd0;
    end else if (drain_start) begin
      drain_active  <= verdict;
      drain_address <= 6'd0;
    end else if (drain_active) begin
      drain_address <= drain_address + 6'd1;
      if (drain_address == 6'(ADDRESSES - 1)) begin
        drain_active <= 1'b0;
      end
    end
  end

  // Pick out the tap words one address ahead; each macro's stream meets every term once
  assign next_address = drain_start ? 6'd0 : drain_address + 6'd1;
  assign next_active  = drain_start ? verdict : (drain_active & (drain_address != 6'(ADDRESSES - 1)));

  for (genvar m = 0; m < 3; m++) begin : g_match
    logic [7:0] word;
    logic [7:0] first;
    logic [7:0] offset;

    assign word          = 8'(3 * next_address) + 8'(m);
    assign first         = tap_start[term_pointer[m][2:0]];
    assign offset        = word - first;
    assign match_next[m] = next_active & ~term_pointer[m][3] & (word >= first) & (offset < 8'd3);

    always_ff @(posedge clk_half) begin
      if (match_next[m]) begin
        term_pointer[m] <= term_pointer[m] + 4'd1;
      end else if (!next_active) begin
        term_pointer[m] <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      match <= 3'd0;
    end else begin
      match <= match_next;
    end
  end

  // Queue the tap words in tap order
  assign rank[0]    = 3'd0;
  assign rank[1]    = {2'd0, match[0]};
  assign rank[2]    = {2'd0, match[0]} + {2'd0, match[1]};
  assign push_count = rank[2] + {2'd0, match[2]};
  assign pop        = (fill != 4'd0);

  always_ff @(posedge clk_half) begin
    for (int m = 0; m < 3; m++) begin
      if (match[m]) begin
        queue[write_pointer + rank[m]] <= dump_words[m];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (!half_rst_n || drain_start) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fill          <= 4'd0;
    end else begin
      write_pointer <= write_pointer + push_count;
      read_pointer  <= read_pointer + {2'd0, pop};
      fill          <= fill + {1'b0, push_count} - {3'd0, pop};
    end
  end

  // Round the partial sums by the step shift
  for (genvar c = 0; c < 2; c++) begin : g_round
    logic [23:0] extended;
    logic [23:0] half_step;
    logic [23:0] biased;

    assign extended   = 24'(signed'(queue[read_pointer][W*c +: W]));
    assign half_step  = (mu == 4'd0) ? 24'd0 : (24'd1 << (mu - 4'd1));
    assign biased     = extended + half_step;
    assign rounded[c] = 24'(signed'(biased) >>> mu);
  end

  always_ff @(posedge clk_half) begin
    if (!half_rst_n || drain_start) begin
      stage_valid <= 1'b0;
      pop_index   <= 5'd0;
    end else begin
      stage_valid <= pop;
      if (pop) begin
        pop_index <= pop_index + 5'd1;
      end
    end
  end

  // Read the coefficient in force with the step, or for a read-back when idle
  assign coef_select = pop ? pop_index : coef_index;

  always_ff @(posedge clk_half) begin
    if (pop) begin
      stage_index       <= pop_index;
      stage_rounded     <= rounded;
      stage_coefficient <= coef_word;
    end
  end

  // Add to the coefficient in force and saturate

  always_comb begin
    coef_word = 48'd0;
    for (int i = 0; i < 24; i++) begin
      if (coef_select == 5'(i)) begin
        coef_word = active_set[i];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_add
    logic [24:0] wide;

    assign wide = {stage_coefficient[24*c+23], stage_coefficient[24*c +: 24]} + {stage_rounded[c][23], stage_rounded[c]};

    always_comb begin
      if (wide[24] != wide[23]) begin
        updated[c] = {wide[24], {23{~wide[24]}}};
        clipped[c] = 1'b1;
      end else begin
        updated[c] = wide[23:0];
        clipped[c] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 24; i++) begin : g_pending
    logic        pending_clock;
    logic [47:0] pending_inverted;

    clock_gate u_pending_gate (
      .clk         (clk_half),
      .enable      (stage_valid & (stage_index == 5'(i))),
      .test_enable (scan_mode),
      .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      pending_inverted <= ~{updated[1], updated[0]};
    end

    assign pending_set[i] = ~pending_inverted;
  end

  always_ff @(posedge clk_half) begin
    if (!half_rst_n || drain_start) begin
      done_count <= 5'd0;
      sat_seen   <= 1'b0;
    end else if (stage_valid) begin
      done_count <= done_count + 5'd1;
      sat_seen   <= sat_seen | clipped[0] | clipped[1];
    end
  end

  assign coef_busy = drain_active | pop | stage_valid;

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

  // The tap queue never overflows, and an update is ready at its switch
  assert property (@(posedge clk_half) disable iff (scan_mode || half_rst_n !== 1'b1 || !reset_taken)
    ({1'b0, fill} + {2'b0, push_count}) <= 5'(DEPTH));
  assert property (@(posedge clk_half) disable iff (scan_mode || half_rst_n !== 1'b1 || !reset_taken)
    (update_valid && slot_count == 6'd49 && phase == 2'd1) |-> done_count == 5'd24);
`endif

endmodule
