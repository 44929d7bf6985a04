// Carry-save reduction tree
module carry_save_reduce #(
  parameter int ROWS     = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] result
);

  localparam int GROUPS    = ROWS / 3;
  localparam int REST      = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + REST;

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

    // Add three rows into a sum and a carry row
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-2:0] majority;
      logic [WIDTH-2:0] low_a;
      logic [WIDTH-2:0] low_b;
      logic [WIDTH-2:0] low_c;

      assign low_a            = rows[3*g][WIDTH-2:0];
      assign low_b            = rows[3*g+1][WIDTH-2:0];
      assign low_c            = rows[3*g+2][WIDTH-2:0];
      assign majority         = (low_a & low_b) | (low_a & low_c) | (low_b & low_c);
      assign next_rows[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    // Pass the remaining rows
    for (genvar r = 0; r < REST; r++) begin : g_rest
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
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
