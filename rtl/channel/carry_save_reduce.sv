// Carry-save reduction tree
module carry_save_reduce #(
  parameter int ROWS     = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] result
);

  localparam int QUADS     = ROWS / 4;
  localparam int REST      = ROWS % 4;
  localparam int NEXT_ROWS = 2 * QUADS + ((REST == 3) ? 2 : REST);

  if (ROWS <= OUT_ROWS) begin : g_done
    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
      if (r < ROWS) begin : g_pass
        assign result[r] = rows[r];
      end else begin : g_zero
        assign result[r] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Compress four rows into two
    // The carry out of each bit comes from its first three inputs only, so it never ripples,
    // and the sum passes three exclusive-or levels.
    for (genvar g = 0; g < QUADS; g++) begin : g_quad
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] d;
      logic [WIDTH-1:0] parity;
      logic [WIDTH-2:0] carry_out;
      logic [WIDTH-1:0] carry_in;
      logic [WIDTH-2:0] carry;

      assign a         = rows[4*g];
      assign b         = rows[4*g+1];
      assign c         = rows[4*g+2];
      assign d         = rows[4*g+3];
      assign parity    = (a ^ b) ^ (c ^ d);
      assign carry_out = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign carry_in  = {carry_out, 1'b0};
      assign carry     = (parity[WIDTH-2:0] & carry_in[WIDTH-2:0]) | (~parity[WIDTH-2:0] & d[WIDTH-2:0]);

      assign next_rows[2*g]   = parity ^ carry_in;
      assign next_rows[2*g+1] = {carry, 1'b0};
    end

    // Add three leftover rows into two, or pass one or two
    if (REST == 3) begin : g_triple
      logic [WIDTH-2:0] majority;
      logic [WIDTH-2:0] low_a;
      logic [WIDTH-2:0] low_b;
      logic [WIDTH-2:0] low_c;

      assign low_a    = rows[4*QUADS][WIDTH-2:0];
      assign low_b    = rows[4*QUADS+1][WIDTH-2:0];
      assign low_c    = rows[4*QUADS+2][WIDTH-2:0];
      assign majority = (low_a & low_b) | (low_a & low_c) | (low_b & low_c);

      assign next_rows[2*QUADS]   = rows[4*QUADS] ^ rows[4*QUADS+1] ^ rows[4*QUADS+2];
      assign next_rows[2*QUADS+1] = {majority, 1'b0};
    end else begin : g_rest
      for (genvar r = 0; r < REST; r++) begin : g_pass
        assign next_rows[2*QUADS+r] = rows[4*QUADS+r];
      end
    end

    carry_save_reduce #(
      .ROWS     (NEXT_ROWS),
      .OUT_ROWS (OUT_ROWS),
      .WIDTH    (WIDTH)
    ) u_next (
      .rows   (next_rows),
      .result (result)
    );
  end

endmodule
