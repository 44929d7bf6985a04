// Capture buffer
module capture_buffer (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         scan_mode,
  input  logic         slot_first,
  input  logic [127:0] tx_data,
  input  logic [127:0] rx_data,
  input  logic         start,
  output logic         busy,
  input  logic [3:0]   rd_en,
  input  logic [31:0]  rd_addr,
  output logic [511:0] rd_data,
  input  logic         bus_rd_en,
  input  logic [11:0]  bus_rd_index,
  output logic [31:0]  bus_rd_data
);

  logic [8:0] sample_index;
  logic       write_slot;
  logic [1:0] bus_macro;
  logic [1:0] bus_path;

  // Step through 512 slots once started
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      busy <= 1'b0;
      sample_index <= '0;
    end else if (!busy) begin
      busy <= start;
      sample_index <= '0;
    end else if (write_slot) begin
      sample_index <= sample_index + 9'd1;
      busy <= (sample_index != 9'd511);
    end
  end

  // Write each sample in the first half of its slot
  assign write_slot = busy && slot_first;

  // Place even samples in macros 0 and 2, odd ones in 1 and 3
  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic         write_here;
    logic         bus_here;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign write_here = write_slot && (sample_index[0] == k[0]);
    assign bus_here = bus_rd_en && (bus_rd_index[2] == k[1]) && (bus_rd_index[3] == k[0]);
    assign write_data = (k < 2) ? tx_data : rx_data;

    always_comb begin
      if (write_here) begin
        address = sample_index[8:1];
      end else if (bus_here) begin
        address = bus_rd_index[11:4];
      end else begin
        address = rd_addr[8*k +: 8];
      end
    end

    sram_256x128 u_sram (
      .clk       (clk_half),
      .scan_mode (scan_mode),
      .ce        (write_here || bus_here || rd_en[k]),
      .we        (write_here),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (rd_data[128*k +: 128])
    );
  end

  // Remember which word a bus read selects
  always_ff @(posedge clk_half) begin
    if (bus_rd_en) begin
      bus_macro <= {bus_rd_index[2], bus_rd_index[3]};
      bus_path <= bus_rd_index[1:0];
    end
  end

  assign bus_rd_data = rd_data[128*bus_macro + 32*bus_path +: 32];

endmodule
