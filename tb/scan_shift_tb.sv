`timescale 1ns / 1ps

module scan_shift_tb;

  logic        clock = 1'b0;
  logic [7:0]  slice_in = '0;
  logic [7:0]  slice_out;
  logic [37:0] top_in = '0;
  logic [37:0] top_out;
  int          cycles;
  int          seed;

  dwe_slice u_slice (
    .core_clk  (clock),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_kind   (2'd0),
    .in_data   (64'd0),
    .out_valid (),
    .out_ready (1'b0),
    .out_last  (),
    .out_data  (),
    .st_idle   (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (slice_in),
    .scan_out  (slice_out)
  );

`ifdef SCAN_TOP
  // Both clocks come from one source here, because no chain crosses between
  // the domains and one cycle count then serves every chain.
  dwe_top u_top (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .fab_clk       (clock),
    .fab_rst_n     (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (11'd0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (top_in),
    .scan_out      (top_out)
  );
`else
  assign top_out = '0;
`endif

  // the outputs are sampled just ahead of each rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      slice_in = 8'($urandom);
      top_in = {6'($urandom), 32'($urandom)};
      #4;
      $display("shift %0d %b %b %b %b", cycle, slice_in, slice_out, top_in, top_out);
      clock = 1'b1;
      #5;
      clock = 1'b0;
      #1;
    end
    $display("shift done");
    $finish;
  end

endmodule
