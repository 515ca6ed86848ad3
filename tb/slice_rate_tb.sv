module slice_rate_tb #(
  parameter int LANES = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  import dwe_model_pkg::*;

  localparam logic [1:0] WORD_PIXEL = 2'd0;
  localparam logic [1:0] WORD_DESCRIPTOR = 2'd1;
  localparam logic [1:0] WORD_HEADER = 2'd2;
  localparam logic [1:0] WORD_KERNEL = 2'd3;
  localparam int PERIOD = 703;
  localparam int FAILURE_LIMIT = 20;
  localparam int STALL_LIMIT = 20000;

  logic               core_clk;
  logic               rst_n;
  logic               in_valid;
  wire                in_ready;
  logic [1:0]         in_kind;
  logic [63:0]        in_data;
  wire                out_valid;
  logic               out_ready;
  wire                out_last;
  wire  [8*LANES-1:0] out_data;
  wire                st_idle;
  logic               scan_en;
  logic               test_mode;
  logic [7:0]         scan_in;
  wire  [7:0]         scan_out;

  dwe_slice #(
    .LANES (LANES)
  ) dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_kind   (in_kind),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .st_idle   (st_idle),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
  } word_t;

  typedef struct {
    logic [8*LANES-1:0] data;
    logic               last;
    int                 index;
    int                 x;
    int                 y;
  } result_t;

  string name;
  int    seed;
  int    slice;
  real   goal;

  // failures
  int    failures = 0;
  string first_failure = "";
  bit    finished = 1'b0;

  function automatic void fail(input string reason);
    failures++;
    if (first_failure == "")
      first_failure = reason;
    if (failures <= FAILURE_LIMIT)
      $display("[%0t] ERROR %s", $time, reason);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
      $fatal(1, "BENCH FAIL %s", first_failure);
    end
  endtask

  // clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      core_clk = 1'b1;
      #(PERIOD - PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  int cycle = 0;
  always @(posedge core_clk)
    cycle++;

  // input words, one offered every cycle
  word_t send_q [$];
  word_t offer;
  bit    offer_live = 1'b0;
  bit    feeding = 1'b0;
  int    words_taken = 0;

  always @(posedge core_clk) begin : input_driver
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      words_taken++;
      offer_live = 1'b0;
    end
    if (feeding && in_ready !== 1'b0 && in_ready !== 1'b1)
      fail("in_ready unknown");
    if (feeding && !offer_live && send_q.size() > 0) begin
      offer = send_q.pop_front();
      offer_live = 1'b1;
    end
    in_valid <= offer_live;
    if (offer_live) begin
      in_kind <= offer.kind;
      in_data <= offer.data;
    end else begin
      in_kind <= 2'(rng32());
      in_data <= rng64();
    end
  end

  // output words against the model, with the cycle of each
  result_t expect_q [$];
  int      word_cycle [int];
  int      words_out = 0;
  int      last_out_cycle = 0;

  always @(posedge core_clk) begin : output_check
    result_t want;
    if (feeding && out_valid !== 1'b0 && out_valid !== 1'b1)
      fail("out_valid unknown");
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (expect_q.size() == 0)
        fail($sformatf("unexpected output word data=%h last=%b", out_data, out_last));
      else begin
        want = expect_q.pop_front();
        if (out_data !== want.data || out_last !== want.last)
          fail($sformatf("output mismatch at word %0d (column %0d, row %0d): expected data=%h last=%b, got data=%h last=%b",
                         want.index, want.x, want.y, want.data, want.last, out_data, out_last));
        word_cycle[want.index] = cycle;
      end
      words_out++;
      last_out_cycle = cycle;
    end
    if (failures >= FAILURE_LIMIT)
      finish_run();
  end

  // layer given on the command line
  function automatic desc_t plusarg_layer();
    int width;
    int height;
    int klen;
    int band;
    int strip;
    int groups;
    desc_t d;
    if (!$value$plusargs("width=%d", width) || !$value$plusargs("height=%d", height)
        || !$value$plusargs("klen=%d", klen) || !$value$plusargs("band=%d", band)
        || !$value$plusargs("strip=%d", strip))
      fail("the bench needs +width, +height, +klen, +band and +strip");
    if (!$value$plusargs("groups=%d", groups))
      groups = 1;
    d = desc_make(width, height, klen, band, strip, groups, 0, 0, rng_range(-128, 127), rng_range(-128, 127), 1);
    choose_scaling(d, 110);
    if (desc_reasons(d) != 0)
      fail($sformatf("%s is not an accepted layer (reasons %b)", desc_text(d), desc_reasons(d)));
    return d;
  endfunction

  // words of the slice as the top's distributor sends them: the descriptor,
  // the kernel beats of the slice's own channels, its share of each pixel beat
  function automatic void layer_words(input desc_t d, const ref kernel_set_t kernels, const ref byte image[]);
    logic [255:0] beat;
    word_t word;
    int channel;
    int first;
    int last;

    beat = desc_pack(d, 1'b0);
    send_q.push_back({WORD_DESCRIPTOR, beat[63:0]});
    send_q.push_back({WORD_DESCRIPTOR, beat[127:64]});

    for (int g = 0; g < int'(d.groups); g++) begin
      for (int l = 0; l < 4; l++) begin
        channel = GROUP_CHANNELS * g + 4 * slice + l;
        for (int select = 0; select < 2; select++) begin
          beat = '0;
          for (int t = 0; t < TAPS; t++)
            beat[8*t +: 8] = select ? kernels.ver[channel][t] : kernels.hor[channel][t];
          word.kind = WORD_HEADER;
          word.data = '0;
          word.data[5:0] = 6'(4 * g + l);
          word.data[6] = select[0];
          send_q.push_back(word);
          for (int i = 0; i < 4; i++)
            send_q.push_back({WORD_KERNEL, beat[64*i +: 64]});
        end
      end
    end

    for (int g = 0; g < int'(d.groups); g++) begin
      for (int j = 0; j < strip_count(int'(d.width), int'(d.strip_max)); j++) begin
        first = strip_first_col(d, j);
        last = strip_last_col(d, j);
        for (int y = 0; y < int'(d.height); y++) begin
          for (int x = first; x <= last; x += 2) begin
            word.kind = WORD_PIXEL;
            word.data = '0;
            for (int l = 0; l < 4; l++) begin
              channel = GROUP_CHANNELS * g + 4 * slice + l;
              word.data[8*l +: 8] = image[image_index(d, channel, x, y)];
              if (x + 1 <= last)
                word.data[32 + 8*l +: 8] = image[image_index(d, channel, x + 1, y)];
            end
            send_q.push_back(word);
          end
        end
      end
    end
  endfunction

  // Band height that the slice runs (specification, Vertical pass): one-row
  // bands at K = 8, 16 and 24 run as two rows.
  function automatic int run_band(input desc_t d);
    return (int'(d.band) == 1 && int'(d.klen) % 8 == 0) ? 2 : int'(d.band);
  endfunction

  // output words in slice order (group, strip, band, column, row), with the
  // first word index of every band
  function automatic void layer_results(input desc_t d, const ref byte result[], ref int starts[$],
                                        ref int sizes[$]);
    result_t want;
    int index;
    int x0;
    int w;
    int top;
    int rows;
    index = 0;
    for (int g = 0; g < int'(d.groups); g++) begin
      for (int j = 0; j < strip_count(int'(d.width), int'(d.strip_max)); j++) begin
        x0 = strip_x0(int'(d.width), int'(d.strip_max), j);
        w = strip_width(int'(d.width), int'(d.strip_max), j);
        for (int b = 0; b < ceil_div(int'(d.height), run_band(d)); b++) begin
          top = b * run_band(d);
          rows = int'(d.height) - top;
          if (rows > run_band(d))
            rows = run_band(d);
          starts.push_back(index);
          sizes.push_back(w * rows);
          for (int x = x0; x < x0 + w; x++) begin
            for (int y = top; y < top + rows; y++) begin
              for (int l = 0; l < LANES; l++)
                want.data[8*l +: 8] = result[image_index(d, GROUP_CHANNELS * g + 4 * slice + l, x, y)];
              want.last = (x == x0 + w - 1) && (y == top + rows - 1);
              want.index = index;
              want.x = x;
              want.y = y;
              expect_q.push_back(want);
              index++;
            end
          end
        end
      end
    end
  endfunction

  // share of the ideal (one word per ceil(K/8) cycles) from the second band's
  // first word to the last band's first word, strip changes included; a goal
  // of 0 (+goal=0) reports the share and holds the layer only to its words
  function automatic void report_rate(input desc_t d, const ref int starts[$], const ref int sizes[$]);
    int  last;
    int  steady;
    int  cost;
    int  cycles;
    real share;
    last = starts.size() - 1;
    if (last < 2) begin
      fail($sformatf("%s: %0d bands, too few for a steady window", name, starts.size()));
      return;
    end
    if (!word_cycle.exists(starts[1]) || !word_cycle.exists(starts[last])) begin
      fail($sformatf("%s: no cycle for word %0d or %0d", name, starts[1], starts[last]));
      return;
    end
    steady = 0;
    for (int i = 1; i < last; i++)
      steady += sizes[i];
    cost = ceil_div(int'(d.klen), 8);
    cycles = word_cycle[starts[last]] - word_cycle[starts[1]];
    share = real'(steady * cost) / real'(cycles);
    $display("%s: %s, LANES %0d, slice %0d, bands 2 to %0d of %0d (words %0d to %0d), %0d words in %0d cycles, ideal %0d, goal %.2f",
             name, desc_text(d), LANES, slice, last, starts.size(), starts[1], starts[last], steady, cycles, steady * cost, goal);
    for (int i = 1; i < last; i++)
      $display("%s: band %0d, %0d words in %0d cycles", name, i + 1, sizes[i], word_cycle[starts[i + 1]] - word_cycle[starts[i]]);
    $display("FIGURE %s_share %.4f", name, share);
    $display("FIGURE %s_pixels_per_cycle %.3f", name, real'(steady * LANES) / real'(cycles));
    if (share < goal)
      fail($sformatf("%s: rate %.4f of the ideal, below the goal of %.2f", name, share, goal));
  endfunction

  initial begin : main
    desc_t d;
    kernel_set_t kernels;
    byte image [];
    byte result [];
    int starts [$];
    int sizes [$];
    if (!$value$plusargs("name=%s", name))
      name = "slice_rate";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("slice=%d", slice))
      slice = 0;
    if (!$value$plusargs("goal=%f", goal))
      goal = 0.95;
    rng_seed(longint'(seed) * 1000003 + 17);
    if (slice < 0 || slice > 3) begin
      fail($sformatf("slice %0d is not 0 to 3", slice));
      finish_run();
    end
    d = plusarg_layer();
    if (failures != 0)
      finish_run();
    $display("slice_rate_tb: %s, %s, LANES %0d, slice %0d, seed %0d", name, desc_text(d), LANES, slice, seed);

    kernels_forget(kernels);
    for (int c = 0; c < GROUP_CHANNELS * int'(d.groups); c++) begin
      kernel_store(kernels, 1'b0, c, rng_bits256());
      kernel_store(kernels, 1'b1, c, rng_bits256());
    end
    image = new[GROUP_CHANNELS * int'(d.groups) * int'(d.width) * int'(d.height)];
    foreach (image[i])
      image[i] = byte'(rng32());
    layer_result(d, kernels, image, result);
    layer_words(d, kernels, image);
    layer_results(d, result, starts, sizes);

    // reset, held for more than the two cycles the slice needs
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_kind = '0;
    in_data = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (6)
      @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4)
      @(posedge core_clk);
    if (st_idle !== 1'b1)
      fail($sformatf("st_idle=%b after reset", st_idle));
    feeding = 1'b1;

    // every word out, or no word for STALL_LIMIT cycles
    while (expect_q.size() > 0) begin
      @(posedge core_clk);
      if (cycle - last_out_cycle > STALL_LIMIT && cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: no output word for %0d cycles, %0d of %0d words out, %0d of %0d input words taken",
                       STALL_LIMIT, words_out, words_out + expect_q.size(), words_taken, words_taken + send_q.size() + offer_live));
        finish_run();
      end
    end
    repeat (3)
      @(posedge core_clk);
    if (send_q.size() != 0 || offer_live)
      fail($sformatf("%0d input words not taken", send_q.size() + offer_live));
    if (st_idle !== 1'b1)
      fail($sformatf("st_idle=%b two cycles after the layer's last word", st_idle));
    repeat (20)
      @(posedge core_clk);
    if (out_valid !== 1'b0)
      fail("output word after the layer's last");

    report_rate(d, starts, sizes);
    $display("slice_rate_tb: %0d input words, %0d output words, %0d cycles", words_taken, words_out, cycle);
    finish_run();
  end

endmodule
