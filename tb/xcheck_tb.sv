module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_PS = 16000;
  localparam int REOPEN_CYCLES = 80;
  localparam int IDLE_CYCLES = 300;
  localparam int LAYER_CYCLES = 4000;
  localparam int TAIL_CYCLES = 200;
  localparam int LAYER_BEATS = 8;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [10:0]  s_axis_tuser = '0;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire          m_axis_tlast;
  wire  [1:0]   m_axis_tuser;
  wire  [37:0]  scan_out;

  dwe_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (38'd0),
    .scan_out      (scan_out)
  );

  // clocks, 703 ps and 1000 ps, apart in phase
  always begin
    #351 core_clk = 1'b1;
    #352 core_clk = 1'b0;
  end

  initial begin
    #137;
    forever begin
      #500 fab_clk = ~fab_clk;
    end
  end

  // watched signals
  localparam int PORT_SIGNALS = 4;
  localparam int SLICE_SIGNALS = 6;
  localparam int SIGNALS = PORT_SIGNALS + 4 * SLICE_SIGNALS;

  string names [SIGNALS];
  int    unknown_count [SIGNALS];
  time   first_unknown [SIGNALS];
  bit    watching = 1'b0;
  int    failures = 0;

  function automatic logic [SLICE_SIGNALS-1:0] slice_controls(input int index);
    case (index)
      0: return {dut.u_slice0.in_valid, dut.u_slice0.in_ready, dut.u_slice0.out_valid,
                 dut.u_slice0.out_ready, dut.u_slice0.out_last, dut.u_slice0.st_idle};
      1: return {dut.u_slice1.in_valid, dut.u_slice1.in_ready, dut.u_slice1.out_valid,
                 dut.u_slice1.out_ready, dut.u_slice1.out_last, dut.u_slice1.st_idle};
      2: return {dut.u_slice2.in_valid, dut.u_slice2.in_ready, dut.u_slice2.out_valid,
                 dut.u_slice2.out_ready, dut.u_slice2.out_last, dut.u_slice2.st_idle};
      default: return {dut.u_slice3.in_valid, dut.u_slice3.in_ready, dut.u_slice3.out_valid,
                       dut.u_slice3.out_ready, dut.u_slice3.out_last, dut.u_slice3.st_idle};
    endcase
  endfunction

  function automatic void note(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknown_count[index]++;
    end
  endfunction

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "m_axis_tuser";
    for (int slice = 0; slice < 4; slice++) begin
      names[PORT_SIGNALS + SLICE_SIGNALS * slice + 0] = $sformatf("u_slice%0d.in_valid", slice);
      names[PORT_SIGNALS + SLICE_SIGNALS * slice + 1] = $sformatf("u_slice%0d.in_ready", slice);
      names[PORT_SIGNALS + SLICE_SIGNALS * slice + 2] = $sformatf("u_slice%0d.out_valid", slice);
      names[PORT_SIGNALS + SLICE_SIGNALS * slice + 3] = $sformatf("u_slice%0d.out_ready", slice);
      names[PORT_SIGNALS + SLICE_SIGNALS * slice + 4] = $sformatf("u_slice%0d.out_last", slice);
      names[PORT_SIGNALS + SLICE_SIGNALS * slice + 5] = $sformatf("u_slice%0d.st_idle", slice);
    end
  end

  // ports at fab_clk edges, slice ports at core_clk edges
  always @(posedge fab_clk) begin
    if (watching) begin
      note(0, s_axis_tready);
      note(1, m_axis_tvalid);
      note(2, m_axis_tlast);
      note(3, ^m_axis_tuser);
    end
  end

  always @(posedge core_clk) begin
    if (watching) begin
      for (int slice = 0; slice < 4; slice++) begin
        logic [SLICE_SIGNALS-1:0] controls;
        controls = slice_controls(slice);
        for (int signal = 0; signal < SLICE_SIGNALS; signal++) begin
          note(PORT_SIGNALS + SLICE_SIGNALS * slice + signal, controls[SLICE_SIGNALS-1-signal]);
        end
      end
    end
  end

  // egress beats of the layer
  int beats = 0;
  bit layer_done = 1'b0;

  always @(posedge fab_clk) begin
    if (watching && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats++;
      if (m_axis_tlast === 1'b1) begin
        layer_done = 1'b1;
      end
    end
  end

  task automatic send(input logic [255:0] data, input logic [10:0] user, input logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do begin
      @(posedge fab_clk);
    end while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= '0;
    s_axis_tuser <= '0;
    s_axis_tlast <= 1'b0;
  endtask

  // 4 x 4 pixels, K = 3, B = 2, S = 4, one group, VMULT = 1
  task automatic send_layer();
    logic [255:0] descriptor;
    logic [255:0] pixels;
    descriptor = '0;
    descriptor[15:0] = 16'd4;
    descriptor[31:16] = 16'd4;
    descriptor[39:32] = 8'd3;
    descriptor[47:40] = 8'd2;
    descriptor[63:48] = 16'd4;
    descriptor[71:64] = 8'd1;
    descriptor[127:112] = 16'd1;
    send(descriptor, 11'd1, 1'b0);
    send({232'd0, 8'sd1, 8'sd2, 8'sd1}, {8'd0, 1'b0, 2'd2}, 1'b0);
    send({232'd0, 8'sd0, 8'sd1, 8'sd0}, {8'd0, 1'b1, 2'd2}, 1'b0);
    for (int beat = 0; beat < LAYER_BEATS; beat++) begin
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        pixels[8*byte_index +: 8] = 8'(beat * 32 + byte_index);
      end
      send(pixels, 11'd0, beat == LAYER_BEATS - 1);
    end
  endtask

  string held;
  int    reopen_wait;

  initial begin
    if (!$value$plusargs("hold_reset=%s", held)) begin
      held = "";
    end

    // both resets together from the start, then released
    #(RESET_PS);
    if (held != "core") begin
      core_rst_n = 1'b1;
    end
    if (held != "fab") begin
      fab_rst_n = 1'b1;
    end

    reopen_wait = 0;
    while (s_axis_tready !== 1'b1 && reopen_wait < REOPEN_CYCLES) begin
      @(posedge fab_clk);
      reopen_wait++;
    end
    if (s_axis_tready !== 1'b1) begin
      $display("xcheck: the ports did not reopen within %0d fab_clk cycles of the release", REOPEN_CYCLES);
      failures++;
    end else begin
      $display("xcheck: ports reopened %0d fab_clk cycles after the release", reopen_wait);
    end

    @(posedge fab_clk);
    watching = 1'b1;
    repeat (IDLE_CYCLES) @(posedge fab_clk);
    $display("xcheck: %0d idle fab_clk cycles watched", IDLE_CYCLES);

    send_layer();
    for (int cycle = 0; cycle < LAYER_CYCLES && !layer_done; cycle++) begin
      @(posedge fab_clk);
    end
    repeat (TAIL_CYCLES) @(posedge fab_clk);
    watching = 1'b0;
    $display("xcheck: layer of %0d pixel beats sent, %0d egress beats, last beat %s", LAYER_BEATS, beats,
             layer_done ? "seen" : "not seen");
    if (!layer_done || beats != LAYER_BEATS) begin
      $display("xcheck: expected %0d egress beats ending in m_axis_tlast", LAYER_BEATS);
      failures++;
    end

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("xcheck: %s is X or Z at %0d clock edges, first at %0t", names[index], unknown_count[index],
                 first_unknown[index]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("XCHECK FAIL (%0d findings)", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(RESET_PS + 1000 * (REOPEN_CYCLES + IDLE_CYCLES + LAYER_CYCLES + TAIL_CYCLES + 2000));
    $error("XCHECK FAIL (watchdog)");
    $finish;
  end

endmodule
