module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  input  logic             scan_en
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_load;

  assign in_ready = !spare_valid;
  assign main_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_load) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // data registers load without looking at in_valid to keep it off their clock gates
  logic main_clk;
  logic spare_clk;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
