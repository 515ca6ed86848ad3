module dwe_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [10:0]  s_axis_tuser,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  // reset synchronizers and the reset handshake
  logic core_reset_n;
  logic fab_reset_n;
  logic fab_open;
  logic fab_open_next;
  logic fab_logic_rst_n;
  logic core_logic_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_reset_n)
  );

  port_gate u_port_gate (
    .fab_clk          (fab_clk),
    .fab_reset_n      (fab_reset_n),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .fab_open         (fab_open),
    .fab_open_next    (fab_open_next),
    .fab_logic_rst_n  (fab_logic_rst_n),
    .core_logic_rst_n (core_logic_rst_n)
  );

  // core reset tree, one register stage to every unit
  logic       decoder_rst_n;
  logic       distributor_rst_n;
  logic       reorder_rst_n;
  logic       ingress_read_rst_n;
  logic       egress_write_rst_n;
  logic [3:0] slice_rst_n;

  always_ff @(posedge core_clk) begin
    decoder_rst_n <= core_logic_rst_n;
    distributor_rst_n <= core_logic_rst_n;
    reorder_rst_n <= core_logic_rst_n;
    ingress_read_rst_n <= core_logic_rst_n;
    egress_write_rst_n <= core_logic_rst_n;
    slice_rst_n <= {4{core_logic_rst_n}};
  end

  // ingress
  logic         fab_in_valid;
  logic         fab_in_ready;
  logic [267:0] fab_in_data;
  logic         ingress_valid;
  logic         ingress_ready;
  logic [267:0] ingress_data;

  fab_port_in u_fab_port_in (
    .fab_clk        (fab_clk),
    .rst_n          (fab_logic_rst_n),
    .port_rst_n     (fab_rst_n),
    .port_open_next (fab_open_next),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .beat_valid     (fab_in_valid),
    .beat_ready     (fab_in_ready),
    .beat_data      (fab_in_data),
    .scan_en        (scan_en)
  );

  async_fifo #(
    .WIDTH     (268),
    .ADDR_BITS (3)
  ) u_ingress_fifo (
    .write_clk   (fab_clk),
    .write_rst_n (fab_logic_rst_n),
    .write_valid (fab_in_valid),
    .write_ready (fab_in_ready),
    .write_data  (fab_in_data),
    .read_clk    (core_clk),
    .read_rst_n  (ingress_read_rst_n),
    .read_valid  (ingress_valid),
    .read_ready  (ingress_ready),
    .read_data   (ingress_data),
    .scan_en     (scan_en)
  );

  // decoder and distributor
  logic         cmd_valid;
  logic         cmd_ready;
  logic [266:0] cmd_data;
  logic         layer_start;
  logic [11:0]  layer_width;
  logic [11:0]  layer_height;
  logic [4:0]   layer_band;
  logic [4:0]   layer_groups;
  logic [10:0]  layer_strips;
  logic [7:0]   layer_pairs;
  logic [10:0]  layer_wide;
  logic         layer_error;
  logic         layer_done;
  logic         reject_valid;
  logic         reject_ready;
  logic [6:0]   reject_reason;
  logic [3:0]   idle_seen;
  logic         slices_idle;

  cfg_decoder u_cfg_decoder (
    .core_clk      (core_clk),
    .rst_n         (decoder_rst_n),
    .beat_valid    (ingress_valid),
    .beat_ready    (ingress_ready),
    .beat_data     (ingress_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .layer_start   (layer_start),
    .layer_width   (layer_width),
    .layer_height  (layer_height),
    .layer_band    (layer_band),
    .layer_groups  (layer_groups),
    .layer_strips  (layer_strips),
    .layer_pairs   (layer_pairs),
    .layer_wide    (layer_wide),
    .layer_error   (layer_error),
    .reject_valid  (reject_valid),
    .reject_ready  (reject_ready),
    .reject_reason (reject_reason),
    .layer_done    (layer_done),
    .slices_idle   (slices_idle)
  );

  logic [3:0]   in_valid;
  logic [3:0]   in_ready;
  logic [7:0]   in_kind;
  logic [255:0] in_data;

  channel_distributor u_channel_distributor (
    .core_clk    (core_clk),
    .rst_n       (distributor_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .slice_valid (in_valid),
    .slice_ready (in_ready),
    .slice_kind  (in_kind),
    .slice_data  (in_data),
    .scan_en     (scan_en)
  );

  // slices
  logic [3:0]   out_valid;
  logic [3:0]   out_ready;
  logic [3:0]   out_last;
  logic [127:0] out_data;
  logic [3:0]   st_idle;

  dwe_slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[0]),
    .in_valid  (in_valid[0]),
    .in_ready  (in_ready[0]),
    .in_kind   (in_kind[1:0]),
    .in_data   (in_data[63:0]),
    .out_valid (out_valid[0]),
    .out_ready (out_ready[0]),
    .out_last  (out_last[0]),
    .out_data  (out_data[31:0]),
    .st_idle   (st_idle[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0])
  );

  dwe_slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[1]),
    .in_valid  (in_valid[1]),
    .in_ready  (in_ready[1]),
    .in_kind   (in_kind[3:2]),
    .in_data   (in_data[127:64]),
    .out_valid (out_valid[1]),
    .out_ready (out_ready[1]),
    .out_last  (out_last[1]),
    .out_data  (out_data[63:32]),
    .st_idle   (st_idle[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8])
  );

  dwe_slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[2]),
    .in_valid  (in_valid[2]),
    .in_ready  (in_ready[2]),
    .in_kind   (in_kind[5:4]),
    .in_data   (in_data[191:128]),
    .out_valid (out_valid[2]),
    .out_ready (out_ready[2]),
    .out_last  (out_last[2]),
    .out_data  (out_data[95:64]),
    .st_idle   (st_idle[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:16]),
    .scan_out  (scan_out[23:16])
  );

  dwe_slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[3]),
    .in_valid  (in_valid[3]),
    .in_ready  (in_ready[3]),
    .in_kind   (in_kind[7:6]),
    .in_data   (in_data[255:192]),
    .out_valid (out_valid[3]),
    .out_ready (out_ready[3]),
    .out_last  (out_last[3]),
    .out_data  (out_data[127:96]),
    .st_idle   (st_idle[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:24]),
    .scan_out  (scan_out[31:24])
  );

  // the top chains are stitched in the layout flow
  assign scan_out[37:32] = '0;

  // idle flags, captured at the slice edge
  always_ff @(posedge core_clk) begin
    if (!decoder_rst_n) begin
      idle_seen <= '0;
      slices_idle <= 1'b0;
    end else begin
      idle_seen <= st_idle;
      slices_idle <= &idle_seen;
    end
  end

  // reorder and egress
  logic         reorder_valid;
  logic         reorder_ready;
  logic [258:0] reorder_data;
  logic         egress_valid;
  logic         egress_ready;
  logic [258:0] egress_data;

  reorder_buffer u_reorder_buffer (
    .core_clk      (core_clk),
    .rst_n         (reorder_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .slice_valid   (out_valid),
    .slice_ready   (out_ready),
    .slice_data    (out_data),
    .slice_last    (out_last),
    .layer_start   (layer_start),
    .layer_width   (layer_width),
    .layer_height  (layer_height),
    .layer_band    (layer_band),
    .layer_groups  (layer_groups),
    .layer_strips  (layer_strips),
    .layer_pairs   (layer_pairs),
    .layer_wide    (layer_wide),
    .layer_error   (layer_error),
    .layer_done    (layer_done),
    .reject_valid  (reject_valid),
    .reject_ready  (reject_ready),
    .reject_reason (reject_reason),
    .beat_valid    (reorder_valid),
    .beat_ready    (reorder_ready),
    .beat_data     (reorder_data)
  );

  async_fifo #(
    .WIDTH     (259),
    .ADDR_BITS (3)
  ) u_egress_fifo (
    .write_clk   (core_clk),
    .write_rst_n (egress_write_rst_n),
    .write_valid (reorder_valid),
    .write_ready (reorder_ready),
    .write_data  (reorder_data),
    .read_clk    (fab_clk),
    .read_rst_n  (fab_logic_rst_n),
    .read_valid  (egress_valid),
    .read_ready  (egress_ready),
    .read_data   (egress_data),
    .scan_en     (scan_en)
  );

  fab_port_out u_fab_port_out (
    .fab_clk       (fab_clk),
    .rst_n         (fab_reset_n),
    .port_rst_n    (fab_rst_n),
    .port_open     (fab_open),
    .beat_valid    (egress_valid),
    .beat_ready    (egress_ready),
    .beat_data     (egress_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en)
  );

endmodule
