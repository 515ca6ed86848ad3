module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  input  logic             scan_en
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] read_gray_synced;
  logic               write_fire;

  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_bin_next;
  logic [ADDR_BITS:0] write_gray_synced;
  logic               read_empty;
  logic               read_load;
  logic [DEPTH-1:0]   read_select;
  logic [WIDTH-1:0]   read_word;

  logic [WIDTH-1:0]   entry [DEPTH];

  // write side
  assign write_ready = write_gray != {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]};
  assign write_fire = write_valid && write_ready;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_fire && write_bin[ADDR_BITS-1:0] == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  sync_bits #(
    .WIDTH (ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // read side with a registered output
  assign read_empty = read_gray == write_gray_synced;
  assign read_load = !read_empty && (!read_valid || read_ready);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
      read_valid <= 1'b0;
    end else begin
      if (read_load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (read_load) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  logic read_data_clk;

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  // one-hot select keeps the pointer decode out of the wide read mux
  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        read_word = read_word | entry[i];
      end
    end
  end

  always_ff @(posedge read_data_clk) begin
    read_data <= read_word;
  end

  sync_bits #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
