module channel_distributor (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [266:0] cmd_data,

  output logic [3:0]   slice_valid,
  input  logic [3:0]   slice_ready,
  output logic [7:0]   slice_kind,
  output logic [255:0] slice_data,
  input  logic         scan_en
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;
  localparam logic [1:0] KIND_KERNEL_DATA = 2'd3;

  logic         head_valid;
  logic         head_ready;
  logic [269:0] head;
  logic         head_pixel;
  logic         head_descriptor;
  logic         head_header;
  logic         head_select;
  logic [7:0]   head_channel;
  logic [255:0] head_beat;
  logic [4:0]   phase;

  logic [3:0]   port_ready;
  logic [3:0]   target;
  logic         issue;
  logic         last_word;
  logic [1:0]   word_kind;
  logic [63:0]  shared_word;
  logic [5:0]   word_select;

  // the kind is decoded ahead of the head register to keep it off the word muxes
  skid_buffer #(
    .WIDTH (270)
  ) u_head (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   ({cmd_data[266:265] == KIND_PIXEL, cmd_data[266:265] == KIND_DESCRIPTOR, cmd_data[266:265] == KIND_HEADER, cmd_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head),
    .scan_en   (scan_en)
  );

  assign head_pixel = head[269];
  assign head_descriptor = head[268];
  assign head_header = head[267];
  assign head_select = head[264];
  assign head_channel = head[263:256];
  assign head_beat = head[255:0];

  // a kernel beat goes to the slice that owns its channel only
  assign target = head_header ? 4'b0001 << head_channel[3:2] : 4'b1111;
  assign issue = head_valid && (port_ready & target) == target;
  assign last_word = head_descriptor ? phase[1] : head_header ? phase[4] : 1'b1;
  assign head_ready = issue && last_word;

  // phase is one-hot over the words of a beat
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= 5'd1;
    end else if (issue) begin
      phase <= last_word ? 5'd1 : {phase[3:0], 1'b0};
    end
  end

  // words of descriptor and kernel beats
  assign word_select[0] = head_descriptor && phase[0] || head_header && phase[1];
  assign word_select[1] = head_descriptor && phase[1] || head_header && phase[2];
  assign word_select[2] = head_header && phase[3];
  assign word_select[3] = head_header && phase[4];
  assign word_select[4] = head_header && phase[0];
  assign word_select[5] = head_pixel;

  assign shared_word = {64{word_select[0]}} & head_beat[63:0]
                     | {64{word_select[1]}} & head_beat[127:64]
                     | {64{word_select[2]}} & head_beat[191:128]
                     | {64{word_select[3]}} & head_beat[255:192]
                     | {64{word_select[4]}} & {57'd0, head_select, head_channel[7:4], head_channel[1:0]};

  assign word_kind = head_pixel ? KIND_PIXEL
                   : head_descriptor ? KIND_DESCRIPTOR
                   : phase[0] ? KIND_HEADER
                   : KIND_KERNEL_DATA;

  // port registers at each slice
  for (genvar s = 0; s < 4; s++) begin : g_port
    logic [63:0] word;

    assign word = word_select[5] ? {head_beat[128 + 32 * s +: 32], head_beat[32 * s +: 32]} : shared_word;

    skid_buffer #(
      .WIDTH (66)
    ) u_port (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .in_valid  (issue && target[s]),
      .in_ready  (port_ready[s]),
      .in_data   ({word_kind, word}),
      .out_valid (slice_valid[s]),
      .out_ready (slice_ready[s]),
      .out_data  ({slice_kind[2 * s +: 2], slice_data[64 * s +: 64]}),
      .scan_en   (scan_en)
    );
  end

endmodule
