module fab_port_out (
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         port_open,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [258:0] beat_data,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic         scan_en
);

  logic         offered;
  logic         spare_valid;
  logic [258:0] spare_data;
  logic         main_load;
  logic         take_beat;

  // a beat on the port stays there until taken, even after the port closes
  assign beat_ready = !spare_valid && port_open;
  assign take_beat = beat_valid && beat_ready;
  assign main_load = !offered || m_axis_tready;
  // the raw port reset closes the port between fab_clk edges
  assign m_axis_tvalid = offered && port_rst_n;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!port_open) begin
      if (m_axis_tready) begin
        offered <= 1'b0;
      end
      spare_valid <= 1'b0;
    end else if (main_load) begin
      offered <= spare_valid || take_beat;
      spare_valid <= 1'b0;
    end else if (take_beat) begin
      spare_valid <= 1'b1;
    end
  end

  logic main_clk;
  logic spare_clk;

  clock_gate u_main_gate (
    .clk         (fab_clk),
    .enable      (main_load && port_open),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_spare_gate (
    .clk         (fab_clk),
    .enable      (!spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= spare_valid ? spare_data : beat_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
  end

endmodule
