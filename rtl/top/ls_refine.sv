// Least-squares refinement
module ls_refine #(
  parameter int LAGS = 13
) (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         scan_mode,
  input  logic         cmd_capture,
  input  logic         cmd_refine,
  input  logic         cmd_load,
  input  logic [2:0]   sweeps,
  input  logic [39:0]  base_lag,
  output logic         capture_busy,
  output logic         refine_busy,
  output logic         load_busy,
  output logic         diag_skip,
  output logic         cap_start,
  input  logic         cap_busy,
  output logic [3:0]   cap_rd_en,
  output logic [31:0]  cap_rd_addr,
  input  logic [511:0] cap_rd_data,
  input  logic         coef_bus_en,
  input  logic         coef_bus_we,
  input  logic [6:0]   coef_bus_addr,
  input  logic [63:0]  coef_bus_wdata,
  output logic [63:0]  coef_bus_rdata,
  input  logic         ref_bus_en,
  input  logic [9:0]   ref_bus_addr,
  output logic [63:0]  ref_bus_rdata,
  output logic [3:0]   coef_valid,
  output logic [4:0]   coef_addr,
  output logic [255:0] coef_data
);

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_GRAM,
    PHASE_CROSS,
    PHASE_SOLVE,
    PHASE_LOAD
  } phase_t;

  typedef enum logic [1:0] {
    PASS_START,
    PASS_ISSUE,
    PASS_WAIT,
    PASS_DRAIN
  } pass_state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] stream_a;
    logic [1:0] stream_b;
    logic [1:0] tap_a;
    logic [1:0] tap_b;
  } slot_t;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       last;
    logic [1:0] stream;
  } stream_tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       high;
    logic       last;
  } solve_tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] channel;
    logic [4:0] tap;
    logic [6:0] index;
  } load_tag_t;

  localparam logic [1:0] KIND_CROSS = 2'd0;
  localparam logic [1:0] KIND_PRODUCT = 2'd1;
  localparam logic [1:0] KIND_DIAGONAL = 2'd2;

  localparam logic [1:0] OP_CORRELATE = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_SUBTRACT = 2'd2;

  localparam logic [12:0] UNIT_SHIFTED = 13'd1024;

  // Group the terms so that every pair of terms meets in exactly one pass
  function automatic logic [11:0] group_entry(input logic [3:0] group);
    case (group)
      4'd0:    group_entry = {1'b1, 3'd0, 3'd1, 3'd2, 2'd3};
      4'd1:    group_entry = {1'b1, 3'd0, 3'd3, 3'd4, 2'd1};
      4'd2:    group_entry = {1'b1, 3'd0, 3'd5, 3'd6, 2'd2};
      4'd3:    group_entry = {1'b1, 3'd1, 3'd3, 3'd5, 2'd2};
      4'd4:    group_entry = {1'b1, 3'd1, 3'd4, 3'd7, 2'd2};
      4'd5:    group_entry = {1'b1, 3'd2, 3'd4, 3'd6, 2'd3};
      4'd6:    group_entry = {1'b1, 3'd2, 3'd5, 3'd7, 2'd3};
      4'd7:    group_entry = {1'b1, 3'd3, 3'd6, 3'd7, 2'd3};
      4'd8:    group_entry = {1'b0, 3'd0, 3'd7, 3'd0, 2'd0};
      4'd9:    group_entry = {1'b0, 3'd1, 3'd6, 3'd0, 2'd0};
      4'd10:   group_entry = {1'b0, 3'd2, 3'd3, 3'd0, 2'd0};
      default: group_entry = {1'b0, 3'd4, 3'd5, 3'd0, 2'd0};
    endcase
  endfunction

  // Map a pass slot to a stream pair and the taps of its lag diagonal
  function automatic slot_t slot_entry(
    input logic       triangle,
    input logic [1:0] pass_number,
    input logic [2:0] slot_number,
    input logic [1:0] diagonal_stream
  );
    logic [4:0] index;
    logic [2:0] diagonal_type;
    if (triangle) begin
      index = 5'(6 * pass_number) + 5'(slot_number);
    end else begin
      index = 5'(4 * pass_number) + 5'(slot_number);
      if (index >= 5'd5) begin
        index = index + 5'd10;
      end
    end
    slot_entry.valid = 1'b1;
    if (index < 5'd5) begin
      slot_entry.stream_a = 2'd0;
      slot_entry.stream_b = 2'd1;
      diagonal_type = 3'(index);
    end else if (index < 5'd10) begin
      slot_entry.stream_a = 2'd0;
      slot_entry.stream_b = 2'd2;
      diagonal_type = 3'(index - 5'd5);
    end else if (index < 5'd15) begin
      slot_entry.stream_a = 2'd1;
      slot_entry.stream_b = 2'd2;
      diagonal_type = 3'(index - 5'd10);
    end else begin
      slot_entry.stream_a = (diagonal_stream == 2'd3) ? 2'd0 : diagonal_stream;
      slot_entry.stream_b = slot_entry.stream_a;
      diagonal_type = 3'(index - 5'd15);
      slot_entry.valid = (diagonal_stream != 2'd3) && (index < 5'd18);
    end
    case (diagonal_type)
      3'd0:    {slot_entry.tap_a, slot_entry.tap_b} = {2'd0, 2'd0};
      3'd1:    {slot_entry.tap_a, slot_entry.tap_b} = {2'd0, 2'd1};
      3'd2:    {slot_entry.tap_a, slot_entry.tap_b} = {2'd0, 2'd2};
      3'd3:    {slot_entry.tap_a, slot_entry.tap_b} = {2'd1, 2'd0};
      default: {slot_entry.tap_a, slot_entry.tap_b} = {2'd2, 2'd0};
    endcase
  endfunction

  // Split a cross-correlation sum number into channel and tap
  function automatic logic [3:0] cross_entry(input logic [3:0] sum_number);
    if (sum_number >= 4'd9) begin
      cross_entry = {2'd3, 2'(sum_number - 4'd9)};
    end else if (sum_number >= 4'd6) begin
      cross_entry = {2'd2, 2'(sum_number - 4'd6)};
    end else if (sum_number >= 4'd3) begin
      cross_entry = {2'd1, 2'(sum_number - 4'd3)};
    end else begin
      cross_entry = {2'd0, 2'(sum_number)};
    end
  endfunction

  phase_t      phase;
  logic        idle;
  logic        refining;
  logic        capture_seen;
  logic [6:0]  clear_index;
  logic [4:0]  lag [8];
  logic [2:0]  sweep_last;

  pass_state_t pass_state;
  logic        pass_phase;
  logic        pass_clear;
  logic [3:0]  group;
  logic [1:0]  group_pass;
  logic [2:0]  cross_term;
  logic [2:0]  cross_pass;
  logic [8:0]  step;
  logic [1:0]  issue_stream;
  logic [1:0]  snapshot;
  logic [3:0]  drain_index;
  logic [3:0]  drain_last;
  logic        drain_final;
  logic        pass_done;
  logic        pass_final;
  logic        pipeline_empty;

  logic        triangle;
  logic [2:0]  stream_term [3];
  logic [1:0]  diagonal_stream;
  logic [1:0]  last_stream;
  logic [1:0]  cross_channel [2];
  logic [1:0]  cross_tap [2];

  logic        issue;
  logic [2:0]  issue_term;
  logic [9:0]  issue_sample;
  logic        issue_zero;

  stream_tag_t stream_tag [1:7];
  logic        tag_parity [1:2];
  logic [2:0]  tag_term [1:2];
  logic [8:0]  rx_step;
  logic        rx_parity [1:2];

  logic [127:0] tx_word;
  logic [1:0]   path_a;
  logic [1:0]   path_c;
  logic         basis_enable;
  logic [31:0]  basis_xa;
  logic [31:0]  basis_xc;
  logic [23:0]  basis_value;
  logic [23:0]  term_value;
  logic         shift_event;
  logic [23:0]  tap [3][3];
  logic [23:0]  staging [2];

  logic         slot_active;
  logic [1:0]   slot_phase;
  logic [127:0] rx_word;

  logic         mac_load [2];
  logic [1:0]   mac_operation;
  logic [1:0]   mac_slot;
  logic         mac_high;
  logic [16:0]  mac_a_real [2];
  logic [16:0]  mac_a_imag [2];
  logic [12:0]  mac_b_real [2];
  logic [12:0]  mac_b_imag [2];
  logic [12:0]  mac_c_real;
  logic [12:0]  mac_c_imag;
  logic [1:0]   mac_read_slot;
  logic [39:0]  mac_read_real [2];
  logic [39:0]  mac_read_imag [2];
  logic [61:0]  mac_sum [2];
  logic         mac_busy [2];

  slot_t        drain_slot;
  logic         drain_mac;
  logic         drain_mirror;
  logic [2:0]   drain_tap_a;
  logic [2:0]   drain_tap_b;
  logic [4:0]   drain_row;
  logic [4:0]   drain_column;
  logic         drain_valid;
  logic [4:0]   target_row;
  logic [4:0]   target_column;
  logic         entry_valid;
  logic [4:0]   entry_row;
  logic [4:0]   entry_column;
  logic [9:0]   entry_word;
  logic         entry_mac;
  logic         entry_mirror;
  logic [1:0]   entry_read_slot;
  logic signed [39:0] drain_real;
  logic signed [39:0] drain_imag;
  logic signed [39:0] drain_imag_negated;
  logic [63:0]  drain_data;

  logic [2:0]   solve_sweep;
  logic [4:0]   solve_unknown;
  logic [1:0]   solve_channel;
  logic [4:0]   solve_index;
  logic         solve_high;
  logic         solve_cross_read;
  logic         solve_done;
  logic [9:0]   solve_word;
  logic         solve_issue;
  logic         solve_last;
  solve_tag_t   solve_tag [1:2];
  logic [2:0]   finish;
  logic [1:0]   finish_channel;
  logic [4:0]   finish_unknown;
  logic [31:0]  divisor_pending;
  logic [31:0]  divisor_final;
  logic [23:0]  coefficient_real;
  logic [23:0]  coefficient_imag;
  logic         solve_finished;

  logic         divider_busy;
  logic         divider_done;
  logic         divider_skipped;
  logic [23:0]  quotient_real;
  logic [23:0]  quotient_imag;
  logic [1:0]   divider_channel;
  logic [4:0]   divider_unknown;

  logic [6:0]   load_index;
  logic [1:0]   load_channel;
  logic [4:0]   load_tap;
  logic         load_issue_done;
  logic         load_issue;
  load_tag_t    load_tag [1:2];
  logic         load_finished;
  logic [63:0]  load_word;
  logic [63:0]  coef_word;

  logic [2:0]   ref_request_ce;
  logic         ref_request_we;
  logic [7:0]   ref_request_addr;
  logic [63:0]  ref_request_wdata;
  logic [1:0]   ref_request_select;
  logic [1:0]   ref_read_select;
  logic [63:0]  ref_rdata [3];
  logic [63:0]  ref_read_data;
  logic         store_request_ce;
  logic         store_request_we;
  logic [6:0]   store_request_addr;
  logic [63:0]  store_request_wdata;
  logic [63:0]  store_rdata;

  // Sequence the commands
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      phase <= PHASE_CLEAR;
      refining <= 1'b0;
      capture_seen <= 1'b0;
      clear_index <= '0;
      cap_start <= 1'b0;
      diag_skip <= 1'b0;
    end else begin
      cap_start <= 1'b0;
      case (phase)
        // Stay one cycle past the last word, whose write reaches the store a cycle late
        PHASE_CLEAR: begin
          clear_index <= clear_index + 7'd1;
          if (clear_index == 7'd96) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          capture_seen <= 1'b0;
          if (cmd_refine) begin
            phase <= PHASE_CAPTURE;
            refining <= 1'b1;
            diag_skip <= 1'b0;
            cap_start <= 1'b1;
          end else if (cmd_capture) begin
            phase <= PHASE_CAPTURE;
            cap_start <= 1'b1;
          end else if (cmd_load) begin
            phase <= PHASE_LOAD;
          end
        end
        PHASE_CAPTURE: begin
          if (cap_busy) begin
            capture_seen <= 1'b1;
          end
          if (capture_seen && !cap_busy) begin
            phase <= refining ? PHASE_GRAM : PHASE_IDLE;
          end
        end
        PHASE_GRAM: begin
          if (pass_done && pass_final) begin
            phase <= PHASE_CROSS;
          end
        end
        PHASE_CROSS: begin
          if (pass_done && pass_final) begin
            phase <= PHASE_SOLVE;
          end
        end
        PHASE_SOLVE: begin
          if (solve_finished) begin
            phase <= PHASE_LOAD;
          end
        end
        default: begin
          if (load_finished) begin
            phase <= PHASE_IDLE;
            refining <= 1'b0;
          end
        end
      endcase
      if (divider_done && divider_skipped) begin
        diag_skip <= 1'b1;
      end
    end
  end

  assign idle = (phase == PHASE_IDLE);

  // Hold the base lags and sweep count for the whole refinement
  always_ff @(posedge clk_half) begin
    if (idle && cmd_refine) begin
      for (int t = 0; t < 8; t++) begin
        lag[t] <= base_lag[5*t +: 5];
      end
      sweep_last <= sweeps;
    end
  end

`ifndef SYNTHESIS
  // A scan shift leaves scan data in every register, so the check stays off in shift mode and
  // until the domain has taken its reset again
  logic reset_taken = 1'b0;
  always @(posedge clk_half or posedge scan_mode) begin
    if (scan_mode) begin
      reset_taken <= 1'b0;
    end else if (!rst_half_n) begin
      reset_taken <= 1'b1;
    end
  end

  // Check the clamped base lags
  always @(posedge clk_half) begin
    if (!scan_mode && reset_taken && rst_half_n && idle && cmd_refine) begin
      for (int t = 0; t < 8; t++) begin
        assert (int'(base_lag[5*t +: 5]) <= LAGS - 3);
      end
    end
  end
`endif

  // Decode the current group or cross-correlation pass
  always_comb begin
    {triangle, stream_term[0], stream_term[1], stream_term[2], diagonal_stream} = group_entry(group);
    if (phase == PHASE_CROSS) begin
      triangle = 1'b0;
      stream_term[0] = cross_term;
      last_stream = 2'd0;
      drain_last = 4'd1;
    end else if (triangle) begin
      last_stream = 2'd2;
      drain_last = 4'd11;
    end else begin
      last_stream = 2'd1;
      drain_last = 4'd7;
    end
    for (int q = 0; q < 2; q++) begin
      {cross_channel[q], cross_tap[q]} = cross_entry(4'(2 * cross_pass) + 4'(q));
    end
  end

  assign pass_phase = (phase == PHASE_GRAM) || (phase == PHASE_CROSS);
  assign pass_clear = pass_phase && (pass_state == PASS_START);
  assign pass_done = (pass_state == PASS_DRAIN) && drain_final && (snapshot == 2'd0);
  assign pass_final = (phase == PHASE_CROSS) ? ((cross_term == 3'd7) && (cross_pass == 3'd5)) :
                                               ((group == 4'd11) && (group_pass == 2'd1));

  // Run each pass to step 509, 510 and 511, draining the sums after each.
  // A Gram sum stopped one or two steps early is the entry one or two taps further down its lag diagonal.
  // The drain index runs a cycle ahead of the entry being written.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || !pass_phase) begin
      pass_state <= PASS_START;
      drain_index <= '0;
      group <= '0;
      group_pass <= '0;
      cross_term <= '0;
      cross_pass <= '0;
    end else begin
      case (pass_state)
        PASS_START: begin
          step <= '0;
          issue_stream <= '0;
          snapshot <= (phase == PHASE_GRAM) ? 2'd2 : 2'd0;
          pass_state <= PASS_ISSUE;
        end
        PASS_ISSUE: begin
          if (issue_stream == last_stream) begin
            issue_stream <= '0;
            step <= step + 9'd1;
            if (step == 9'd511 - 9'(snapshot)) begin
              pass_state <= PASS_WAIT;
            end
          end else begin
            issue_stream <= issue_stream + 2'd1;
          end
        end
        PASS_WAIT: begin
          if (pipeline_empty) begin
            drain_index <= drain_index + 4'd1;
            pass_state <= PASS_DRAIN;
          end
        end
        default: begin
          drain_index <= drain_index + 4'd1;
          if (drain_final) begin
            drain_index <= '0;
            if (snapshot == 2'd0) begin
              pass_state <= PASS_START;
              if (phase == PHASE_CROSS) begin
                cross_pass <= (cross_pass == 3'd5) ? 3'd0 : cross_pass + 3'd1;
                if (cross_pass == 3'd5) begin
                  cross_term <= cross_term + 3'd1;
                end
              end else if (group_pass == (triangle ? 2'd2 : 2'd1)) begin
                group_pass <= '0;
                group <= group + 4'd1;
              end else begin
                group_pass <= group_pass + 2'd1;
              end
            end else begin
              snapshot <= snapshot - 2'd1;
              pass_state <= PASS_ISSUE;
            end
          end
        end
      endcase
    end
  end

  // Name the term of one stream
  function automatic logic [2:0] term_select(input logic [1:0] stream);
    case (stream)
      2'd1:    term_select = stream_term[1];
      2'd2:    term_select = stream_term[2];
      default: term_select = stream_term[0];
    endcase
  endfunction

  // Read the TX sample of the stream's term at this step
  assign issue = pass_phase && (pass_state == PASS_ISSUE);
  always_comb begin
    issue_term = term_select(issue_stream);
  end

  assign issue_sample = {1'b0, step} - 10'd3 - {5'd0, lag[issue_term]};
  assign issue_zero = issue_sample[9];

  // Track each read through the basis pipeline
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      for (int k = 1; k <= 7; k++) begin
        stream_tag[k] <= '0;
      end
    end else begin
      stream_tag[1] <= {issue, issue_zero, issue_stream == last_stream, issue_stream};
      for (int k = 2; k <= 7; k++) begin
        stream_tag[k] <= stream_tag[k-1];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    tag_parity[1] <= issue_sample[0];
    tag_term[1] <= issue_term;
    tag_parity[2] <= tag_parity[1];
    tag_term[2] <= tag_term[1];
    rx_parity[1] <= rx_step[0];
    rx_parity[2] <= rx_parity[1];
  end

  // Count the RX samples of a cross-correlation pass
  always_ff @(posedge clk_half) begin
    if (pass_clear) begin
      rx_step <= '0;
    end else if (stream_tag[6].valid && (phase == PHASE_CROSS)) begin
      rx_step <= rx_step + 9'd1;
    end
  end

  // Select the paths of the term: a and b share one path
  assign tx_word = tag_parity[2] ? cap_rd_data[255:128] : cap_rd_data[127:0];
  assign path_a = tag_term[2][1:0];
  assign path_c = tag_term[2][2] ? tag_term[2][1:0] + 2'd1 : tag_term[2][1:0];

  always_ff @(posedge clk_half) begin
    basis_xa <= tx_word[32*path_a +: 32];
    basis_xc <= tx_word[32*path_c +: 32];
  end

  assign basis_enable = pass_phase;

  basis_term u_basis (
    .clk    (clk_half),
    .enable (basis_enable),
    .xa     (basis_xa),
    .xb     (basis_xa),
    .xc     (basis_xc),
    .term   (basis_value)
  );

  // Force the terms of negative sample indices to zero
  assign term_value = stream_tag[7].zero ? 24'd0 : basis_value;
  assign shift_event = stream_tag[7].valid && stream_tag[7].last;

  // Shift every stream's taps together once the step's last term arrives
  always_ff @(posedge clk_half) begin
    if (pass_clear) begin
      for (int s = 0; s < 3; s++) begin
        for (int k = 0; k < 3; k++) begin
          tap[s][k] <= '0;
        end
      end
    end else if (shift_event) begin
      for (int s = 0; s < 3; s++) begin
        if (2'(s) <= last_stream) begin
          tap[s][2] <= tap[s][1];
          tap[s][1] <= tap[s][0];
          if (2'(s) == last_stream) begin
            tap[s][0] <= term_value;
          end else begin
            tap[s][0] <= staging[s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (stream_tag[7].valid && !stream_tag[7].last) begin
      if (stream_tag[7].stream == 2'd0) begin
        staging[0] <= term_value;
      end
      if (stream_tag[7].stream == 2'd1) begin
        staging[1] <= term_value;
      end
    end
  end

  // Run one slot per stream after each shift
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || pass_clear) begin
      slot_active <= 1'b0;
      slot_phase <= '0;
    end else if (shift_event) begin
      slot_active <= 1'b1;
      slot_phase <= '0;
    end else if (slot_active) begin
      slot_active <= (slot_phase != last_stream);
      slot_phase <= slot_phase + 2'd1;
    end
  end

  assign rx_word = rx_parity[2] ? cap_rd_data[511:384] : cap_rd_data[383:256];

  // Pick one tap of one stream
  function automatic logic [23:0] tap_select(input logic [1:0] stream, input logic [1:0] position);
    logic [23:0] candidates [9];
    logic [3:0]  index;
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 3; k++) begin
        candidates[3*s + k] = tap[s][k];
      end
    end
    index = 4'(3 * stream) + 4'(position);
    tap_select = (index < 4'd9) ? candidates[index] : 24'd0;
  endfunction

  // Feed both MACs from the taps, or from the column reads while solving
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      slot_t      entry;
      logic [23:0] a_term;
      logic [23:0] b_term;
      logic [31:0] rx_sample;
      entry = slot_entry(triangle, group_pass, {slot_phase, 1'(q)}, diagonal_stream);
      a_term = tap_select(entry.stream_a, entry.tap_a);
      b_term = tap_select(entry.stream_b, entry.tap_b);
      rx_sample = rx_word[32*cross_channel[q] +: 32];
      if (phase == PHASE_CROSS) begin
        b_term = tap_select(2'd0, cross_tap[q]);
        mac_a_real[q] = {rx_sample[15], rx_sample[15:0]};
        mac_a_imag[q] = {rx_sample[31], rx_sample[31:16]};
        mac_load[q] = slot_active;
      end else begin
        mac_a_real[q] = 17'(signed'(a_term[11:0]));
        mac_a_imag[q] = 17'(signed'(a_term[23:12]));
        mac_load[q] = slot_active && entry.valid;
      end
      mac_b_real[q] = {b_term[11], b_term[11:0]};
      mac_b_imag[q] = {b_term[23], b_term[23:12]};
      if (phase == PHASE_SOLVE) begin
        mac_load[q] = solve_tag[2].valid && (solve_tag[2].kind != KIND_DIAGONAL);
      end
    end
  end

  always_comb begin
    if (phase == PHASE_SOLVE) begin
      mac_operation = (solve_tag[2].kind == KIND_CROSS) ? OP_LOAD : OP_SUBTRACT;
      mac_slot = '0;
      mac_high = solve_tag[2].high;
    end else begin
      mac_operation = OP_CORRELATE;
      mac_slot = slot_phase;
      mac_high = 1'b0;
    end
  end

  // Split a start value into its upper and lower 12 bits
  assign coefficient_real = store_rdata[23:0];
  assign coefficient_imag = store_rdata[55:32];

  always_comb begin
    if (solve_tag[2].kind == KIND_CROSS) begin
      mac_c_real = UNIT_SHIFTED;
      mac_c_imag = '0;
    end else if (solve_tag[2].high) begin
      mac_c_real = {coefficient_real[23], coefficient_real[23:12]};
      mac_c_imag = {coefficient_imag[23], coefficient_imag[23:12]};
    end else begin
      mac_c_real = {1'b0, coefficient_real[11:0]};
      mac_c_imag = {1'b0, coefficient_imag[11:0]};
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_mac
    refine_mac #(
      .IMAG (q == 1)
    ) u_mac (
      .clk       (clk_half),
      .clear     (pass_clear),
      .load      (mac_load[q]),
      .operation (mac_operation),
      .slot      (mac_slot),
      .high      (mac_high),
      .a_real    (mac_a_real[q]),
      .a_imag    (mac_a_imag[q]),
      .b_real    (mac_b_real[q]),
      .b_imag    (mac_b_imag[q]),
      .g_real    (ref_read_data[31:0]),
      .g_imag    (ref_read_data[63:32]),
      .c_real    (mac_c_real),
      .c_imag    (mac_c_imag),
      .read_slot (mac_read_slot),
      .read_real (mac_read_real[q]),
      .read_imag (mac_read_imag[q]),
      .sum       (mac_sum[q]),
      .busy      (mac_busy[q])
    );
  end

  assign pipeline_empty = !(stream_tag[1].valid || stream_tag[2].valid || stream_tag[3].valid ||
                            stream_tag[4].valid || stream_tag[5].valid || stream_tag[6].valid ||
                            stream_tag[7].valid || slot_active || mac_busy[0] || mac_busy[1]);

  // Name the Gram entry or cross-correlation that the next drain cycle writes.
  // Its word is 24 times the target row plus the target column, and the cross-correlations
  // take rows 24 to 27.
  always_comb begin
    drain_slot = slot_entry(triangle, group_pass, drain_index[3:1], diagonal_stream);
    drain_mirror = drain_index[0];
    drain_tap_a = {1'b0, drain_slot.tap_a} + {1'b0, snapshot};
    drain_tap_b = {1'b0, drain_slot.tap_b} + {1'b0, snapshot};
    drain_row = 5'(3 * term_select(drain_slot.stream_a)) + 5'(drain_tap_a);
    drain_column = 5'(3 * term_select(drain_slot.stream_b)) + 5'(drain_tap_b);
    if (phase == PHASE_CROSS) begin
      drain_mac = drain_index[0];
      drain_valid = 1'b1;
      target_row = 5'd24 + 5'(cross_channel[drain_mac]);
      target_column = 5'(3 * cross_term) + 5'(cross_tap[drain_mac]);
    end else begin
      drain_mac = drain_index[1];
      drain_valid = drain_slot.valid && (drain_tap_a <= 3'd2) && (drain_tap_b <= 3'd2) &&
                    !(drain_mirror && (drain_row == drain_column));
      if (drain_mirror) begin
        target_row = drain_column;
        target_column = drain_row;
      end else begin
        target_row = drain_row;
        target_column = drain_column;
      end
    end
  end

  // Register the decoded entry for the next cycle's write
  always_ff @(posedge clk_half) begin
    drain_final <= (drain_index == drain_last);
    entry_valid <= drain_valid;
    entry_row <= target_row;
    entry_column <= target_column;
    entry_mac <= drain_mac;
    entry_mirror <= drain_mirror;
    entry_read_slot <= drain_index[3:2];
  end

  // Read slot 0 for a cross-correlation. Selecting it here by the phase lets synthesis see
  // that the other slots hold Gram sums only, so it drops their unused top bits.
  assign mac_read_slot = (phase == PHASE_CROSS) ? 2'd0 : entry_read_slot;
  assign entry_word = 10'(24 * entry_row) + 10'(entry_column);

  // Scale the entry's sum for storing
  always_comb begin
    drain_real = mac_read_real[entry_mac];
    drain_imag = mac_read_imag[entry_mac];
    drain_imag_negated = -drain_imag;
    // Negate the mirrored entry's sum before the floor shift, which is not the negated stored value
    if (phase == PHASE_CROSS) begin
      drain_data = {32'(drain_imag >>> 6), 32'(drain_real >>> 6)};
    end else if (entry_mirror) begin
      drain_data = {32'(drain_imag_negated >>> 2), 32'(drain_real >>> 2)};
    end else begin
      drain_data = {32'(drain_imag >>> 2), 32'(drain_real >>> 2)};
    end
  end

  // Walk the unknowns channel by channel, two cycles per column entry.
  // Column i is read, not row i, because a stored mirror is not the exact conjugate after its shift.
  assign solve_issue = (phase == PHASE_SOLVE) && !solve_done && !divider_done;
  assign solve_last = (solve_index == 5'd23) && !solve_high && !solve_cross_read;

  always_ff @(posedge clk_half) begin
    if (phase != PHASE_SOLVE) begin
      solve_sweep <= '0;
      solve_unknown <= '0;
      solve_channel <= '0;
      solve_cross_read <= 1'b1;
      solve_done <= 1'b0;
    end else if (solve_issue) begin
      if (solve_cross_read) begin
        solve_cross_read <= 1'b0;
        solve_index <= '0;
        solve_high <= 1'b1;
        solve_word <= {5'd0, solve_unknown};
      end else if (solve_high) begin
        solve_high <= 1'b0;
      end else begin
        solve_high <= 1'b1;
        solve_index <= solve_index + 5'd1;
        solve_word <= solve_word + 10'd24;
        if (solve_last) begin
          solve_cross_read <= 1'b1;
          solve_channel <= solve_channel + 2'd1;
          if (solve_channel == 2'd3) begin
            solve_unknown <= (solve_unknown == 5'd23) ? 5'd0 : solve_unknown + 5'd1;
            if (solve_unknown == 5'd23) begin
              solve_sweep <= solve_sweep + 3'd1;
              solve_done <= (solve_sweep == sweep_last);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (solve_issue && solve_last) begin
      finish_channel <= solve_channel;
      finish_unknown <= solve_unknown;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      solve_tag[1] <= '0;
      solve_tag[2] <= '0;
      finish <= '0;
    end else begin
      solve_tag[1].valid <= solve_issue;
      if (solve_cross_read) begin
        solve_tag[1].kind <= KIND_CROSS;
      end else if (solve_index == solve_unknown) begin
        solve_tag[1].kind <= KIND_DIAGONAL;
      end else begin
        solve_tag[1].kind <= KIND_PRODUCT;
      end
      solve_tag[1].high <= solve_high || solve_cross_read;
      solve_tag[1].last <= solve_last;
      solve_tag[2] <= solve_tag[1];
      finish <= {finish[1:0], solve_tag[2].valid && solve_tag[2].last};
    end
  end

  // Keep the diagonal entry as the divisor, and hold it once the unknown's last read is in
  always_ff @(posedge clk_half) begin
    if (solve_tag[2].valid && (solve_tag[2].kind == KIND_DIAGONAL)) begin
      divisor_pending <= ref_read_data[31:0];
    end
    if (solve_tag[2].valid && solve_tag[2].last) begin
      divisor_final <= (solve_tag[2].kind == KIND_DIAGONAL) ? ref_read_data[31:0] : divisor_pending;
    end
  end

  // Divide the accumulated numerator once its last product is in
  refine_divider u_divider (
    .clk            (clk_half),
    .rst_n          (rst_half_n),
    .start          (finish[2]),
    .numerator_real (mac_sum[0]),
    .numerator_imag (mac_sum[1]),
    .divisor        (divisor_final),
    .busy           (divider_busy),
    .done           (divider_done),
    .skipped        (divider_skipped),
    .quotient_real  (quotient_real),
    .quotient_imag  (quotient_imag)
  );

  always_ff @(posedge clk_half) begin
    if (finish[2]) begin
      divider_channel <= finish_channel;
      divider_unknown <= finish_unknown;
    end
  end

  assign solve_finished = solve_done && !solve_tag[1].valid && !solve_tag[2].valid && (finish == 3'd0) &&
                          !mac_busy[0] && !mac_busy[1] && !divider_busy && !divider_done;

  // Send the store to the channels, one word per cycle
  assign load_issue = (phase == PHASE_LOAD) && !load_issue_done;

  always_ff @(posedge clk_half) begin
    if (phase != PHASE_LOAD) begin
      load_index <= '0;
      load_channel <= '0;
      load_tap <= '0;
      load_issue_done <= 1'b0;
    end else if (load_issue) begin
      load_index <= load_index + 7'd1;
      load_tap <= (load_tap == 5'd23) ? 5'd0 : load_tap + 5'd1;
      if (load_tap == 5'd23) begin
        load_channel <= load_channel + 2'd1;
      end
      load_issue_done <= (load_index == 7'd95);
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      load_tag[1] <= '0;
      load_tag[2] <= '0;
    end else begin
      load_tag[1] <= {load_issue, load_channel, load_tap, load_index};
      load_tag[2] <= load_tag[1];
    end
  end

  assign load_finished = load_issue_done && !load_tag[1].valid && !load_tag[2].valid;
  assign load_word = {{8{store_rdata[55]}}, store_rdata[55:32], {8{store_rdata[23]}}, store_rdata[23:0]};

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      coef_valid <= '0;
    end else begin
      coef_valid <= load_tag[2].valid ? (4'd1 << load_tag[2].channel) : 4'd0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (load_tag[2].valid) begin
      coef_addr <= load_tag[2].tap;
      coef_word <= load_word;
    end
  end

  // Drive every channel with the word, which only the addressed channel takes
  assign coef_data = {4{coef_word}};

  // Register every memory request
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      cap_rd_en <= '0;
      ref_request_ce <= '0;
      ref_request_we <= 1'b0;
      store_request_ce <= 1'b0;
      store_request_we <= 1'b0;
    end else begin
      cap_rd_en <= '0;
      ref_request_ce <= '0;
      ref_request_we <= 1'b0;
      store_request_ce <= 1'b0;
      store_request_we <= 1'b0;

      // Read TX for the streams and RX for the cross-correlations
      if (issue && !issue_zero) begin
        cap_rd_en[{1'b0, issue_sample[0]}] <= 1'b1;
        if (issue_sample[0]) begin
          cap_rd_addr[15:8] <= issue_sample[8:1];
        end else begin
          cap_rd_addr[7:0] <= issue_sample[8:1];
        end
      end
      if (stream_tag[6].valid && (phase == PHASE_CROSS)) begin
        cap_rd_en[2 + rx_step[0]] <= 1'b1;
        if (rx_step[0]) begin
          cap_rd_addr[31:24] <= rx_step[8:1];
        end else begin
          cap_rd_addr[23:16] <= rx_step[8:1];
        end
      end

      // Write the drained sums
      if (pass_phase && (pass_state == PASS_DRAIN) && entry_valid) begin
        ref_request_ce[entry_word[9:8]] <= 1'b1;
        ref_request_we <= 1'b1;
        ref_request_addr <= entry_word[7:0];
        ref_request_wdata <= drain_data;
      end

      // Read the cross-correlation, then the Gram column and start values
      if (solve_issue) begin
        if (solve_cross_read) begin
          ref_request_ce[2] <= 1'b1;
          ref_request_addr <= 8'd64 + 8'(24 * solve_channel) + 8'(solve_unknown);
          ref_request_select <= 2'd2;
        end else begin
          ref_request_ce[solve_word[9:8]] <= 1'b1;
          ref_request_addr <= solve_word[7:0];
          ref_request_select <= solve_word[9:8];
          store_request_ce <= 1'b1;
          store_request_addr <= 7'(24 * solve_channel) + 7'(solve_index);
        end
      end

      // Write each quotient back as the newest value
      if (divider_done) begin
        store_request_ce <= 1'b1;
        store_request_we <= 1'b1;
        store_request_addr <= 7'(24 * divider_channel) + 7'(divider_unknown);
        store_request_wdata <= {{8{quotient_imag[23]}}, quotient_imag, {8{quotient_real[23]}}, quotient_real};
      end

      // Clear the store after reset
      if (phase == PHASE_CLEAR && clear_index <= 7'd95) begin
        store_request_ce <= 1'b1;
        store_request_we <= 1'b1;
        store_request_addr <= clear_index;
        store_request_wdata <= '0;
      end

      // Read the store for a load, and keep the solutions of a refinement
      if (load_issue) begin
        store_request_ce <= 1'b1;
        store_request_addr <= load_index;
      end
      if (load_tag[2].valid && refining) begin
        ref_request_ce[2] <= 1'b1;
        ref_request_we <= 1'b1;
        ref_request_addr <= 8'd160 + 8'(load_tag[2].index);
        ref_request_wdata <= load_word;
      end
    end
  end

  // Give the register block the memories while idle
  always_ff @(posedge clk_half) begin
    ref_read_select <= idle ? ref_bus_addr[9:8] : ref_request_select;
  end

  for (genvar k = 0; k < 3; k++) begin : g_refine_memory
    sram_256x64 u_sram (
      .clk       (clk_half),
      .scan_mode (scan_mode),
      .ce        (idle ? (ref_bus_en && (ref_bus_addr[9:8] == 2'(k))) : ref_request_ce[k]),
      .we        (!idle && ref_request_we),
      .addr      (idle ? ref_bus_addr[7:0] : ref_request_addr),
      .wdata     (ref_request_wdata),
      .rdata     (ref_rdata[k])
    );
  end

  always_comb begin
    case (ref_read_select)
      2'd0:    ref_read_data = ref_rdata[0];
      2'd1:    ref_read_data = ref_rdata[1];
      2'd2:    ref_read_data = ref_rdata[2];
      default: ref_read_data = '0;
    endcase
  end

  assign ref_bus_rdata = ref_read_data;

  sram_128x64 u_store (
    .clk       (clk_half),
    .scan_mode (scan_mode),
    .ce        (idle ? coef_bus_en : store_request_ce),
    .we        (idle ? coef_bus_we : store_request_we),
    .addr      (idle ? coef_bus_addr : store_request_addr),
    .wdata     (idle ? coef_bus_wdata : store_request_wdata),
    .rdata     (store_rdata)
  );

  assign coef_bus_rdata = store_rdata;

  // Report activity
  assign capture_busy = (phase == PHASE_CAPTURE);
  assign refine_busy = refining;
  assign load_busy = (phase == PHASE_LOAD) || (phase == PHASE_CLEAR);

endmodule
