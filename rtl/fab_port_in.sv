module fab_port_in (
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         port_open_next,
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
  logic take_beat;
  logic spare_next;
  logic ready;

  // ready is a registered copy of the skid buffer ready and the port flag, so
  // that the raw fab_rst_n only meets it in the last gate before the port
  assign s_axis_tready = ready && port_rst_n;
  assign take_beat = s_axis_tvalid && s_axis_tready;
  assign spare_next = rst_n && beat_valid && !beat_ready && (!slice_ready || take_beat);

  always_ff @(posedge fab_clk) begin
    ready <= port_open_next && !spare_next;
  end

  skid_buffer #(
    .WIDTH (268)
  ) u_slice (
    .clk       (fab_clk),
    .rst_n     (rst_n),
    .in_valid  (take_beat),
    .in_ready  (slice_ready),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .scan_en   (scan_en)
  );

endmodule
