module fab_port_in (
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [10:0]  s_axis_tuser,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [267:0] beat_data,
  input  logic         scan_en
);

  logic slice_ready;

  // no handshake while the port is closed
  assign s_axis_tready = slice_ready && port_open;

  skid_buffer #(
    .WIDTH (268)
  ) u_slice (
    .clk       (fab_clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid && port_open),
    .in_ready  (slice_ready),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .scan_en   (scan_en)
  );

endmodule
