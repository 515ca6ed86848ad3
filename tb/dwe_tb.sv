module dwe_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import dwe_model_pkg::*;

  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic         s_axis_tlast;
  logic [10:0]  s_axis_tuser;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire          m_axis_tlast;
  wire  [1:0]   m_axis_tuser;
  logic         scan_en;
  logic         test_mode;
  logic [37:0]  scan_in;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int FAB_PERIOD = 1000;
  localparam int MAX_OUTPUTS = 4096;
  localparam int FAILURE_LIMIT = 20;

  string test_name;
  int    seed;
  real   period_ns;
  int    core_period;
  int    core_high;
  int    fab_offset;
  int    core_offset;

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

  // clocks
  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
  end

  task automatic run_core_clock();
    #(core_offset);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  endtask

  task automatic run_fab_clock();
    #(fab_offset);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2);
    end
  endtask

  int core_edges = 0;
  always @(posedge core_clk)
    core_edges++;

  // ingress driver
  in_beat_t send_q [$];
  in_beat_t offer_beat;
  bit       offer_live = 1'b0;
  int       bubble_percent = 0;
  int       ingress_beats = 0;
  int       lost_beats = 0;
  int       model_beats = 0;
  int       epoch_fed = 0;
  int       epoch_taken = 0;

  // reset state seen by the checks; the bench starts in reset
  bit reset_epoch = 1'b1;
  bit epoch_fab = 1'b1;
  int epoch_edges = 0;
  int reset_events = 0;
  bit reopen_pending = 1'b0;
  int reopen_edges = 0;
  int reopen_worst = 0;

  // the model predicts each beat when it is queued, so that egress can be
  // checked while the layer is still arriving
  function automatic void queue_beat(input in_beat_t beat);
    send_q.push_back(beat);
    if (!reset_epoch) begin
      model_beats++;
      epoch_fed++;
      model_take(beat);
    end
  endfunction

  function automatic void ingress_taken(input in_beat_t beat);
    ingress_beats++;
    if (reset_epoch)
      lost_beats++;
    else
      epoch_taken++;
  endfunction

  always @(posedge fab_clk) begin : ingress_driver
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      ingress_taken(offer_beat);
      offer_live = 1'b0;
    end
    if (!offer_live && send_q.size() > 0 && (bubble_percent == 0 || rng_range(0, 99) >= bubble_percent)) begin
      offer_beat = send_q.pop_front();
      offer_live = 1'b1;
    end
    s_axis_tvalid <= offer_live;
    if (offer_live) begin
      s_axis_tdata <= offer_beat.data;
      s_axis_tuser <= offer_beat.user;
      s_axis_tlast <= offer_beat.last;
    end else begin
      s_axis_tdata <= rng_bits256();
      s_axis_tuser <= 11'(rng32());
      s_axis_tlast <= rng32() % 2 == 0;
    end
  end

  // egress ready
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  int ready_stall_percent = 0;
  int ready_stall_left = 0;

  function automatic bit next_ready();
    if (ready_hold_low)
      return 1'b0;
    if (ready_stall_left > 0) begin
      ready_stall_left--;
      return 1'b0;
    end
    if (ready_stall_percent > 0 && rng_range(0, 99) < ready_stall_percent) begin
      ready_stall_left = rng_range(8, 120);
      return 1'b0;
    end
    return ready_percent >= 100 || rng_range(0, 99) < ready_percent;
  endfunction

  // port checks and egress comparison
  out_beat_t old_q [$];
  bit        old_live = 1'b0;
  bit        prev_out_valid = 1'b0;
  bit        prev_out_ready = 1'b0;
  logic [255:0] prev_out_data;
  logic         prev_out_last;
  logic [1:0]   prev_out_user;
  bit        fab_fell = 1'b0;
  int        egress_beats = 0;
  int        old_beats = 0;
  longint    first_time [MAX_OUTPUTS];
  longint    last_time [MAX_OUTPUTS];

  // egress time of every beat of one layer, by beat index
  int        timed_layer = -1;
  longint    beat_time [int];

  function automatic string byte_diff(input logic [255:0] want, input logic [255:0] got);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < 32; i++) begin
      if (want[8*i +: 8] !== got[8*i +: 8] && shown < 6) begin
        text = {text, $sformatf(" byte%0d %h/%h", i, want[8*i +: 8], got[8*i +: 8])};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void compare_beat(input out_beat_t want, input string source);
    string name;
    name = (want.layer < output_names.size()) ? output_names[want.layer] : "?";
    if (m_axis_tdata !== want.data || m_axis_tlast !== want.last || m_axis_tuser !== want.user) begin
      fail($sformatf("egress mismatch (%s) output %0d beat %0d of %s: expected last=%b user=%b got last=%b user=%b, data expected/got%s",
                     source, want.layer, want.index, name, want.last, want.user, m_axis_tlast, m_axis_tuser,
                     byte_diff(want.data, m_axis_tdata)));
    end
    if (want.layer < MAX_OUTPUTS) begin
      if (want.index == 0)
        first_time[want.layer] = $time;
      if (want.last)
        last_time[want.layer] = $time;
    end
    if (want.layer == timed_layer)
      beat_time[want.index] = $time;
  endfunction

  always @(negedge fab_rst_n) begin
    fab_fell = 1'b1;
    if ($time > 0) begin
      #1;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("ports open 1 ps after fab_rst_n fell: s_axis_tready=%b m_axis_tvalid=%b", s_axis_tready, m_axis_tvalid));
    end
  end

  always @(core_rst_n or fab_rst_n) begin
    if (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1) begin
      if (!reset_epoch) begin
        reset_epoch = 1'b1;
        epoch_fab = 1'b0;
        epoch_edges = 0;
        reset_events++;
        reopen_pending = 1'b0;
        model_reset();
        old_q = expect_q;
        expect_q.delete();
        old_live = 1'b1;
      end
      if (fab_rst_n !== 1'b1) begin
        epoch_fab = 1'b1;
        old_live = 1'b0;
        old_q.delete();
      end
    end else if (reset_epoch) begin
      reset_epoch = 1'b0;
      reopen_pending = 1'b1;
      reopen_edges = 0;

      // beats still queued go to the new engine
      epoch_fed = 0;
      epoch_taken = 0;
      if (offer_live) begin
        model_beats++;
        epoch_fed++;
        model_take(offer_beat);
      end
      foreach (send_q[i]) begin
        model_beats++;
        epoch_fed++;
        model_take(send_q[i]);
      end
    end
  end

  always @(posedge fab_clk) begin : port_checker
    bit in_transfer;
    bit out_transfer;
    out_beat_t want;
    in_transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    out_transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    // closed ports
    if (reset_epoch) begin
      epoch_edges++;
      if ((epoch_fab || epoch_edges >= 5) && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready=%b while a reset is in effect (edge %0d of the reset)", s_axis_tready, epoch_edges));
      if (epoch_fab && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid=%b while fab_rst_n reset is in effect", m_axis_tvalid));
      if (!epoch_fab && epoch_edges >= 5) begin
        if (m_axis_tvalid === 1'b1 && !old_live)
          fail("m_axis_tvalid rose while core_rst_n reset is in effect");
        if (m_axis_tvalid !== 1'b1)
          old_live = 1'b0;
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid unknown while core_rst_n reset is in effect");
      end
    end else begin
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        fail("s_axis_tready unknown");
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid unknown");
      if (old_live && m_axis_tvalid !== 1'b1)
        old_live = 1'b0;
    end

    // valid stability
    if (prev_out_valid && !prev_out_ready && !fab_fell) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the transfer");
      else if (m_axis_tdata !== prev_out_data || m_axis_tlast !== prev_out_last || m_axis_tuser !== prev_out_user)
        fail("m_axis_tdata, m_axis_tlast or m_axis_tuser changed while the beat waited for m_axis_tready");
    end

    // egress beat
    if (out_transfer) begin
      egress_beats++;
      if (old_live) begin
        old_beats++;
        if (old_q.size() == 0)
          fail("egress beat of an ended layer with no beat left to give");
        else begin
          want = old_q.pop_front();
          compare_beat(want, "ended layer");
        end
        if (!reset_epoch || epoch_edges >= 5)
          old_live = 1'b0;
      end else if (expect_q.size() == 0)
        fail($sformatf("unexpected egress beat data=%h last=%b user=%b", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      else begin
        want = expect_q.pop_front();
        compare_beat(want, "");
      end
    end

    // reopen after the later release
    if (reopen_pending) begin
      reopen_edges++;
      if (in_transfer) begin
        reopen_pending = 1'b0;
        if (reopen_edges > reopen_worst)
          reopen_worst = reopen_edges;
      end else if (s_axis_tvalid !== 1'b1)
        reopen_pending = 1'b0;
      else if (reopen_edges > 65) begin
        fail("s_axis_tready still 0 at 64 fab_clk cycles after both resets were released");
        reopen_pending = 1'b0;
      end
    end

    prev_out_valid = m_axis_tvalid === 1'b1;
    prev_out_ready = m_axis_tready === 1'b1;
    prev_out_data = m_axis_tdata;
    prev_out_last = m_axis_tlast;
    prev_out_user = m_axis_tuser;
    fab_fell = 1'b0;

    m_axis_tready <= next_ready();
    if (failures >= FAILURE_LIMIT)
      finish_run();
  end

  // master side of the ingress port
  bit prev_in_valid = 1'b0;
  bit prev_in_ready = 1'b0;
  logic [267:0] prev_in_beat;
  always @(posedge fab_clk) begin : ingress_rules
    if (prev_in_valid && !prev_in_ready &&
        (s_axis_tvalid !== 1'b1 || {s_axis_tdata, s_axis_tuser, s_axis_tlast} !== prev_in_beat))
      fail("bench broke ingress valid stability");
    prev_in_valid = s_axis_tvalid === 1'b1;
    prev_in_ready = s_axis_tready === 1'b1;
    prev_in_beat = {s_axis_tdata, s_axis_tuser, s_axis_tlast};
  end

  // stimulus helpers
  bit scramble = 1'b1;

  function automatic desc_t scaled_layer(input int width, input int height, input int klen, input int band,
                                          input int strip_max, input int groups);
    desc_t d;
    d = desc_make(width, height, klen, band, strip_max, groups, 0, 0, rng_range(-128, 127), rng_range(-128, 127), 1);
    choose_scaling(d, 110);
    return d;
  endfunction

  // largest strip for K and B
  function automatic int strip_limit(input int klen, input int band);
    int limit;
    limit = 1024 / ring_rows(klen, band);
    if (limit > 256)
      limit = 256;
    return limit - limit % 2;
  endfunction

  function automatic kernel_load_t random_kernel(input bit vertical, input int channel);
    kernel_load_t load;
    load.vertical = vertical;
    load.channel = channel;
    load.taps = rng_bits256();
    return load;
  endfunction

  // kernel beats for the channels of a layer, percent of them loaded
  function automatic void layer_kernels(ref kernel_load_t loads[$], input desc_t d, input int percent);
    for (int c = 0; c < GROUP_CHANNELS * int'(d.groups); c++) begin
      if (percent >= 100 || rng_range(0, 99) < percent)
        loads.push_back(random_kernel(1'b0, c));
      if (percent >= 100 || rng_range(0, 99) < percent)
        loads.push_back(random_kernel(1'b1, c));
    end
  endfunction

  function automatic void random_image(ref byte image[], input desc_t d);
    image = new[GROUP_CHANNELS * int'(d.groups) * int'(d.width) * int'(d.height)];
    foreach (image[i])
      image[i] = byte'(rng32());
  endfunction

  function automatic void flat_image(ref byte image[], input desc_t d, input int value);
    image = new[GROUP_CHANNELS * int'(d.groups) * int'(d.width) * int'(d.height)];
    foreach (image[i])
      image[i] = byte'(value);
  endfunction

  function automatic void queue_beats(ref in_beat_t beats[$]);
    foreach (beats[i])
      queue_beat(beats[i]);
  endfunction

  // layer with random image, percent of its kernels loaded
  function automatic void send_layer(input desc_t d, input int kernel_percent);
    kernel_load_t loads [$];
    byte image [];
    in_beat_t beats [$];
    layer_kernels(loads, d, kernel_percent);
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    queue_beats(beats);
  endfunction

  task automatic wait_done(input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (send_q.size() != 0 || offer_live || expect_q.size() != 0 || old_live) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("watchdog: %s not finished after %0d fab_clk cycles (%0d beats to send, %0d beats expected)",
                       what, limit_cycles, send_q.size() + offer_live, expect_q.size()));
        finish_run();
      end
    end
    repeat (40)
      @(posedge fab_clk);
    if (!reset_epoch && epoch_fed != epoch_taken)
      fail($sformatf("ingress beat counts disagree after %s: %0d queued since the last reset, %0d taken", what, epoch_fed, epoch_taken));
  endtask

  task automatic wait_ingress(input int count, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (ingress_beats < count) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("watchdog: ingress stuck at beat %0d waiting for %0d", ingress_beats, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_egress(input int count, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (egress_beats < count) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("watchdog: egress stuck at beat %0d waiting for %0d", egress_beats, count));
        finish_run();
      end
    end
  endtask

  // resets
  task automatic release_resets(input int skew);
    if (skew >= 0) begin
      core_rst_n = 1'b1;
      #(skew);
      fab_rst_n = 1'b1;
    end else begin
      fab_rst_n = 1'b1;
      #(-skew);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic pulse_reset(input bit core, input bit fab, input int length);
    if (core)
      core_rst_n = 1'b0;
    if (fab)
      fab_rst_n = 1'b0;
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (fab)
      fab_rst_n = 1'b1;
  endtask

  // keep a few beats of the ended layer behind the beat on offer
  function automatic void trim_send_q(input int keep);
    if (core_rst_n === 1'b1 && fab_rst_n === 1'b1)
      fail("bench trimmed its queue outside a reset");
    while (send_q.size() > keep)
      void'(send_q.pop_back());
  endfunction

  // reset in traffic at a phase after a fab_clk edge, leftovers kept, then
  // a layer without kernel beats and a normal layer
  task automatic reset_and_recover(input bit core, input bit fab, input int phase, input int length,
                                   input int keep, input string what);
    desc_t d;
    @(posedge fab_clk);
    #(phase);
    if (core)
      core_rst_n = 1'b0;
    if (fab)
      fab_rst_n = 1'b0;
    trim_send_q(keep);
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (fab)
      fab_rst_n = 1'b1;
    recover(what);
  endtask

  task automatic recover(input string what);
    desc_t d;
    d = scaled_layer(rng_range(3, 9), rng_range(2, 5), rng_range(3, 6), rng_range(1, 4), 8, 1);
    send_layer(d, 0);
    d = scaled_layer(rng_range(3, 9), rng_range(2, 5), rng_range(3, 9), rng_range(1, 4), 8, 1);
    send_layer(d, 100);
    wait_done(20000, what);
  endtask

  // tests
  task automatic test_workload();
    desc_t d8;
    desc_t d31;
    int first8;
    int first31;
    scramble = 1'b0;
    d8 = scaled_layer(80, 64, 8, 8, 40, 1);
    d31 = scaled_layer(32, 64, 31, 8, 16, 1);
    first8 = model.outputs;
    send_layer(d8, 100);
    first31 = first8 + 1;
    send_layer(d31, 100);
    wait_done(60000, "workload");
    report_rate(d8, first8, "k8");
    report_rate(d31, first31, "k31");
  endtask

  // measured and stall-free figures; the measured one must reach 95% of the lanes' peak
  function automatic void report_rate(input desc_t d, input int layer, input string name);
    real cycles;
    real figure;
    real goal;
    cycles = real'(last_time[layer] - first_time[layer]) / real'(core_period);
    figure = real'(measured_pixels(d)) / cycles;
    goal = 0.95 * 16.0 / real'(ceil_div(int'(d.klen), 8));
    $display("FIGURE %s_pixels_per_cycle %.3f", name, figure);
    $display("FIGURE %s_model_pixels_per_cycle %.3f", name, model_pixels_per_cycle(d));
    if (figure < goal)
      fail($sformatf("K = %0d rate %.3f channel-pixels a cycle, below the goal of %.2f", d.klen, figure, goal));
  endfunction

  // channel-pixels of the second band to the one before the last, in egress
  // order, over the time from the second band's first beat to the last
  // band's first beat, strip changes included
  function automatic void report_band_rate(input desc_t d, input string name);
    int     starts [$];
    longint pixels [$];
    int     index;
    int     strips;
    int     bands;
    int     rows;
    int     width;
    int     last;
    longint steady;
    real    cycles;
    real    figure;
    real    goal;
    strips = strip_count(int'(d.width), int'(d.strip_max));
    bands = ceil_div(int'(d.height), int'(d.band));
    index = 0;
    for (int g = 0; g < int'(d.groups); g++) begin
      for (int j = 0; j < strips; j++) begin
        width = strip_width(int'(d.width), int'(d.strip_max), j);
        for (int b = 0; b < bands; b++) begin
          rows = int'(d.height) - b * int'(d.band);
          if (rows > int'(d.band))
            rows = int'(d.band);
          starts.push_back(index);
          pixels.push_back(longint'(GROUP_CHANNELS) * width * rows);
          index += rows * ceil_div(width, 2);
        end
      end
    end
    last = starts.size() - 1;
    if (last < 2) begin
      fail($sformatf("%s: %0d bands, too few for a steady window", name, starts.size()));
      return;
    end
    if (!beat_time.exists(starts[1]) || !beat_time.exists(starts[last])) begin
      fail($sformatf("%s: no egress time for beat %0d or %0d", name, starts[1], starts[last]));
      return;
    end
    steady = 0;
    for (int i = 1; i < last; i++)
      steady += pixels[i];
    cycles = real'(beat_time[starts[last]] - beat_time[starts[1]]) / real'(core_period);
    figure = real'(steady) / cycles;
    goal = 0.95 * 16.0 / real'(ceil_div(int'(d.klen), 8));
    $display("%s: %s, bands 2 to %0d of %0d (beats %0d to %0d), %0d channel-pixels in %.1f core cycles, goal %.2f",
             name, desc_text(d), last, starts.size(), starts[1], starts[last], steady, cycles, goal);
    $display("FIGURE %s_pixels_per_cycle %.3f", name, figure);
    if (figure < goal)
      fail($sformatf("%s: rate %.3f channel-pixels a cycle, below the goal of %.2f", name, figure, goal));
  endfunction

  // one layer with the ports open: ingress valid on every fab_clk edge,
  // egress always ready
  task automatic test_rate(input desc_t d);
    scramble = 1'b0;
    timed_layer = model.outputs;
    send_layer(d, 100);
    wait_done(200000, test_name);
    report_band_rate(d, test_name);
  endtask

  // a layer given on the command line (+width= +height= +klen= +band= +strip=)
  function automatic desc_t plusarg_layer();
    int width;
    int height;
    int klen;
    int band;
    int strip;
    if (!$value$plusargs("width=%d", width) || !$value$plusargs("height=%d", height)
        || !$value$plusargs("klen=%d", klen) || !$value$plusargs("band=%d", band)
        || !$value$plusargs("strip=%d", strip))
      fail("rate_layer needs +width, +height, +klen, +band and +strip");
    return scaled_layer(width, height, klen, band, strip, 1);
  endfunction

  function automatic desc_t random_layer(input int budget);
    desc_t d;
    int klen;
    int band;
    int strip_max;
    int groups;
    int width;
    int height;
    int area;
    klen = rng_range(3, 31);
    band = rng_range(1, 16);
    strip_max = 2 * rng_range(1, strip_limit(klen, band) / 2);
    if (strip_max > 16 && rng_range(0, 2) != 0)
      strip_max = 2 * rng_range(1, 8);
    groups = (rng_range(0, 3) == 0) ? 16 : rng_range(1, 4);
    area = budget / (groups * ((klen + 7) / 8));
    if (area < 1)
      area = 1;
    width = rng_range(1, 3 * strip_max + 3);
    if (width > area / 2 && rng_range(0, 1) == 0)
      width = rng_range(1, area / 2 + 1);
    if (width > area)
      width = area;
    height = rng_range(1, 2 * band + 3);
    if (height > area / width)
      height = (area / width > 0) ? area / width : 1;

    // ingress load of narrow strips with long halos
    while (height > 1 && groups * height * pixel_beat_count(desc_make(width, 1, klen, band, strip_max, 1, 0, 0, 0, 0, 1)) > budget)
      height--;
    d = scaled_layer(width, height, klen, band, strip_max, groups);
    return d;
  endfunction

  task automatic test_random();
    desc_t d;
    bubble_percent = (seed % 2 == 0) ? 20 : 0;
    ready_percent = (seed % 2 == 0) ? 80 : 100;
    for (int i = 0; i < 10; i++) begin
      d = random_layer(1600);
      $display("random layer %0d: %s", i, desc_text(d));
      send_layer(d, (i % 3 == 2) ? 60 : 100);
    end
    wait_done(200000, "random layers");
  endtask

  task automatic test_backtoback();
    desc_t d;
    kernel_load_t loads [$];
    byte image [];
    in_beat_t beats [$];
    int position;
    send_layer(scaled_layer(24, 20, 9, 6, 12, 2), 100);
    send_layer(desc_make(7, 7, 3, 8, 8, 1, 2, 14, -20, 9, 777), 100);
    send_layer(scaled_layer(10, 9, 16, 3, 6, 1), 50);
    send_layer(desc_make(7, 7, 3, 8, 8, 1, 0, 9, 33, -40, 4321), 100);

    // descriptor among the pixel beats
    d = scaled_layer(12, 6, 5, 2, 6, 1);
    layer_kernels(loads, d, 100);
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    position = 1 + loads.size() + rng_range(1, pixel_beat_count(d) - 1);
    beats.insert(position, descriptor_beat(scaled_layer(5, 5, 3, 1, 4, 1), scramble));
    queue_beats(beats);

    send_layer(scaled_layer(30, 11, 7, 4, 10, 1), 100);
    send_layer(desc_make(7, 7, 3, 8, 8, 1, 1, 12, 127, -128, 65535), 100);
    send_layer(scaled_layer(5, 17, 12, 16, 4, 1), 100);
    wait_done(100000, "back-to-back layers");
  endtask

  task automatic test_pressure();
    bubble_percent = 35;
    ready_percent = 60;
    ready_stall_percent = 3;
    send_layer(scaled_layer(40, 18, 7, 5, 16, 2), 100);
    send_layer(scaled_layer(21, 9, 20, 4, 12, 1), 100);
    send_layer(scaled_layer(64, 8, 3, 2, 64, 1), 100);
    send_layer(scaled_layer(9, 30, 10, 16, 6, 3), 100);
    wait_done(200000, "pressure layers");
    bubble_percent = 80;
    ready_percent = 25;
    ready_stall_percent = 0;
    send_layer(scaled_layer(16, 10, 8, 3, 8, 1), 100);
    wait_done(100000, "pressure layer with sparse handshakes");
  endtask

  task automatic test_errors();
    desc_t d;
    desc_t bad;
    kernel_load_t loads [$];
    kernel_load_t extra;
    byte image [];
    in_beat_t beats [$];
    in_beat_t reserved;
    int pixels;
    int first;

    // reserved kinds inside and outside a layer
    reserved.data = rng_bits256();
    reserved.user = 11'(rng32());
    reserved.user[1:0] = KIND_RESERVED;
    reserved.last = 1'b0;
    queue_beat(reserved);
    d = scaled_layer(10, 6, 5, 3, 6, 1);
    layer_kernels(loads, d, 100);
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    beats.insert(5, reserved);
    queue_beats(beats);
    queue_beat(reserved);

    // kernel beat after the first pixel beat, for a channel that the next
    // layer uses without reloading it
    loads.delete();
    beats.delete();
    d = scaled_layer(9, 5, 7, 2, 4, 1);
    layer_kernels(loads, d, 100);
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    first = 1 + loads.size();
    extra = random_kernel(1'b0, 3);
    beats.insert(first + 1, kernel_beat(extra, scramble));
    extra = random_kernel(1'b1, 3);
    beats.insert(beats.size() - 1, kernel_beat(extra, scramble));
    queue_beats(beats);
    send_layer(desc_make(9, 5, 7, 2, 4, 1, int'(d.hshift), int'(d.vshift), 0, 0, int'(d.vmult)), 0);

    // wrong TLAST: early and missing
    loads.delete();
    beats.delete();
    d = scaled_layer(8, 4, 3, 2, 8, 1);
    layer_kernels(loads, d, 100);
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    beats[1 + loads.size() + 2].last = 1'b1;
    queue_beats(beats);
    loads.delete();
    beats.delete();
    d = scaled_layer(6, 3, 4, 2, 4, 1);
    layer_kernels(loads, d, 100);
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    beats[beats.size() - 1].last = 1'b0;
    queue_beats(beats);

    // descriptor before the first pixel beat
    loads.delete();
    beats.delete();
    d = scaled_layer(6, 3, 3, 2, 4, 1);
    layer_kernels(loads, d, 100);
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    beats.insert(2, descriptor_beat(scaled_layer(4, 4, 3, 1, 4, 1), scramble));
    queue_beats(beats);

    // rejected descriptors, each followed by the rest of its layer
    bad = desc_make(0, 5, 3, 1, 4, 1, 0, 0, 0, 0, 1);
    send_layer(bad, 50);
    bad = desc_make(2049, 5, 3, 1, 4, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 0, 3, 1, 4, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 3000, 3, 1, 4, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 2, 1, 3, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 32, 1, 4, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 0, 5, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 17, 4, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 1, 5, 1, 0, 0, 0, 0, 1);
    send_layer(desc_make(5, 5, 3, 1, 6, 1, 0, 0, 0, 0, 1), 100);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 1, 0, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 1, 258, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 31, 16, 18, 1, 0, 0, 0, 0, 1);
    send_layer(bad, 100);
    bad = desc_make(5, 5, 8, 8, 44, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 1, 4, 0, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 1, 4, 17, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 1, 4, 1, 16, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 3, 1, 4, 1, 0, 48, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(0, 3000, 2, 17, 3, 0, 16, 0, 0, 0, 1);
    send_layer(bad, 100);
    bad = desc_make(65535, 65535, 255, 255, 65535, 255, 255, 255, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));
    bad = desc_make(5, 5, 40, 0, 3, 1, 0, 0, 0, 0, 1);
    queue_beat(descriptor_beat(bad, scramble));

    // clean layer, then beats after its last pixel beat, then a clean layer
    d = scaled_layer(7, 5, 6, 2, 4, 1);
    send_layer(d, 100);
    queue_beat(reserved);
    queue_beat(kernel_beat(random_kernel(1'b0, 5), scramble));
    beats.delete();
    loads.delete();
    random_image(image, d);
    layer_input(d, loads, image, beats, scramble);
    for (int i = 1; i < 6; i++)
      queue_beat(beats[i]);
    send_layer(scaled_layer(7, 5, 6, 2, 4, 1), 0);
    wait_done(100000, "error cases");
  endtask

  task automatic test_reset_core();
    // pixel beats in flight
    send_layer(scaled_layer(24, 16, 7, 4, 12, 2), 100);
    wait_ingress(ingress_beats + 150, 20000);
    reset_and_recover(1'b1, 1'b0, rng_range(1, 999), rng_range(16000, 30000), 3, "recovery after core reset in pixel beats");

    // egress beat held across the reset
    send_layer(scaled_layer(12, 8, 5, 4, 6, 1), 100);
    wait_egress(egress_beats + 10, 20000);
    ready_hold_low = 1'b1;
    repeat (20)
      @(posedge fab_clk);
    #(rng_range(1, 999));
    core_rst_n = 1'b0;
    trim_send_q(0);
    #(rng_range(16000, 20000));
    core_rst_n = 1'b1;
    repeat (30)
      @(posedge fab_clk);
    ready_hold_low = 1'b0;
    recover("recovery after core reset with a held egress beat");

    // descriptor waiting behind a draining layer
    send_layer(scaled_layer(16, 12, 9, 4, 16, 1), 100);
    send_layer(scaled_layer(8, 4, 3, 2, 8, 1), 100);
    wait_egress(egress_beats + 30, 20000);
    reset_and_recover(1'b1, 1'b0, rng_range(1, 999), rng_range(16000, 20000), 0, "recovery after core reset while a descriptor waits");

    // free running output
    send_layer(scaled_layer(20, 10, 4, 3, 10, 1), 100);
    wait_egress(egress_beats + 25, 20000);
    reset_and_recover(1'b1, 1'b0, rng_range(1, 999), rng_range(16000, 20000), 2, "recovery after core reset in egress");
    send_layer(scaled_layer(14, 9, 11, 3, 8, 2), 100);
    wait_done(40000, "normal layer after core resets");
  endtask

  task automatic test_reset_fab();
    send_layer(scaled_layer(24, 16, 7, 4, 12, 2), 100);
    wait_ingress(ingress_beats + 150, 20000);
    reset_and_recover(1'b0, 1'b1, rng_range(1, 999), rng_range(16000, 30000), 3, "recovery after fab reset in pixel beats");

    send_layer(scaled_layer(12, 8, 5, 4, 6, 1), 100);
    wait_egress(egress_beats + 10, 20000);
    ready_hold_low = 1'b1;
    repeat (20)
      @(posedge fab_clk);
    #(rng_range(1, 999));
    fab_rst_n = 1'b0;
    trim_send_q(0);
    #(rng_range(16000, 20000));
    fab_rst_n = 1'b1;
    ready_hold_low = 1'b0;
    recover("recovery after fab reset with an egress beat offered");

    send_layer(scaled_layer(16, 12, 9, 4, 16, 1), 100);
    send_layer(scaled_layer(8, 4, 3, 2, 8, 1), 100);
    wait_egress(egress_beats + 30, 20000);
    reset_and_recover(1'b0, 1'b1, rng_range(1, 999), rng_range(16000, 20000), 0, "recovery after fab reset while a descriptor waits");

    // fabric reset between layers, then a descriptor without kernel beats
    send_layer(scaled_layer(10, 6, 5, 2, 10, 1), 100);
    wait_done(20000, "layer before the fab reset");
    @(posedge fab_clk);
    #(rng_range(1, 999));
    pulse_reset(1'b0, 1'b1, rng_range(16000, 20000));
    send_layer(scaled_layer(10, 6, 5, 2, 10, 1), 0);
    wait_done(20000, "layer without kernels after fab reset");
    send_layer(scaled_layer(14, 9, 11, 3, 8, 2), 100);
    wait_done(40000, "normal layer after fab resets");
  endtask

  task automatic test_reset_both();
    send_layer(scaled_layer(20, 12, 6, 3, 10, 1), 100);
    wait_ingress(ingress_beats + 60, 20000);
    reset_and_recover(1'b0, 1'b1, rng_range(1, 999), 16000, 1, "recovery after minimum fab reset");

    send_layer(scaled_layer(20, 12, 6, 3, 10, 1), 100);
    wait_ingress(ingress_beats + 60, 20000);
    reset_and_recover(1'b1, 1'b0, rng_range(1, 999), 16000, 1, "recovery after minimum core reset");

    send_layer(scaled_layer(20, 12, 6, 3, 10, 1), 100);
    wait_ingress(ingress_beats + 60, 20000);
    reset_and_recover(1'b1, 1'b1, rng_range(1, 999), 16000, 1, "recovery after both resets together");

    // overlapping, each at minimum length
    send_layer(scaled_layer(20, 12, 6, 3, 10, 1), 100);
    wait_egress(egress_beats + 20, 20000);
    @(posedge fab_clk);
    #(rng_range(1, 999));
    fork
      pulse_reset(1'b1, 1'b0, 16000);
      begin
        #(rng_range(1000, 12000));
        pulse_reset(1'b0, 1'b1, 16000);
      end
      begin
        #1;
        trim_send_q(0);
      end
    join
    recover("recovery after overlapping resets");

    send_layer(scaled_layer(20, 12, 6, 3, 10, 1), 100);
    wait_egress(egress_beats + 20, 20000);
    @(posedge fab_clk);
    #(rng_range(1, 999));
    fork
      pulse_reset(1'b0, 1'b1, 16000);
      begin
        #(rng_range(1000, 12000));
        pulse_reset(1'b1, 1'b0, 16000);
      end
      begin
        #1;
        trim_send_q(0);
      end
    join
    recover("recovery after overlapping resets, fab first");
  endtask

  // victim layer, reset at a phase or a cycle after a handshake, recovery
  task automatic phase_case(input bit core, input bit fab, input int mode, input int step);
    desc_t d;
    int mark;
    d = scaled_layer(6, 6, 3, 2, 6, 1);
    mark = ingress_beats;
    send_layer(d, 100);
    if (mode == 0) begin
      wait_ingress(mark + 1 + 32 + 10, 5000);
      @(posedge fab_clk);
      #(step * 125 + 7);
    end else if (mode == 1) begin
      wait_ingress(mark + 1 + 32 + pixel_beat_count(d), 5000);
      repeat (step)
        @(posedge fab_clk);
      #(rng_range(1, 999));
    end else begin
      wait_egress(egress_beats + 1, 5000);
      repeat (step)
        @(posedge fab_clk);
      #(rng_range(1, 999));
    end
    if (core)
      core_rst_n = 1'b0;
    if (fab)
      fab_rst_n = 1'b0;
    trim_send_q(0);
    #(rng_range(16000, 17000));
    if (core)
      core_rst_n = 1'b1;
    if (fab)
      fab_rst_n = 1'b1;
    d = scaled_layer(4, 3, 3, 2, 4, 1);
    send_layer(d, 100);
    wait_done(10000, $sformatf("recovery of reset case core=%0b fab=%0b mode %0d step %0d", core, fab, mode, step));
  endtask

  task automatic test_reset_phase();
    int sent;
    int taken;
    for (int mode = 0; mode < 3; mode++) begin
      for (int step = 0; step < 8; step++) begin
        phase_case(1'b1, 1'b0, mode, step);
        phase_case(1'b0, 1'b1, mode, step);
      end
    end
    send_layer(scaled_layer(14, 9, 11, 3, 8, 2), 100);
    wait_done(40000, "normal layer after reset phases");
    $display("reset_phase: %0d resets, %0d ingress beats, %0d lost in resets, %0d predicted, %0d egress beats, %0d of ended layers, reopen within %0d edges",
             reset_events, ingress_beats, lost_beats, model_beats, egress_beats, old_beats, reopen_worst);
  endtask

  task automatic test_strips();
    send_layer(scaled_layer(36, 64, 31, 8, 16, 1), 100);
    send_layer(scaled_layer(100, 64, 31, 8, 16, 1), 100);
    send_layer(scaled_layer(100, 64, 8, 8, 40, 2), 100);
    send_layer(scaled_layer(120, 6, 8, 8, 40, 1), 100);
    send_layer(scaled_layer(37, 7, 5, 3, 12, 1), 100);
    send_layer(scaled_layer(1, 5, 3, 2, 2, 1), 100);
    send_layer(scaled_layer(3, 4, 30, 16, 2, 1), 100);
    send_layer(scaled_layer(51, 6, 26, 2, 18, 1), 100);

    // strips wider than 128 pixels, rows of more than 64 beats
    send_layer(scaled_layer(250, 4, 3, 1, 256, 1), 100);
    send_layer(scaled_layer(509, 3, 3, 1, 256, 1), 100);

    // bands of 16 rows under the longest kernels
    send_layer(scaled_layer(12, 40, 31, 16, 16, 1), 100);
    send_layer(scaled_layer(10, 34, 27, 16, 16, 1), 100);
    wait_done(200000, "strip layers");

    // columns that fold past an even ring, and strips of one column
    test_ring_fold();
    test_short_bands();
  endtask

  task automatic test_zeropoint();
    desc_t d;
    kernel_load_t loads [$];
    byte image [];
    in_beat_t beats [$];
    int values [3] = '{-128, 127, 0};
    for (int i = 0; i < 3; i++) begin
      d = desc_make(13, 9, 6 + i, 3, 6, 1, rng_range(0, 4), rng_range(10, 20), rng_range(-128, 127), values[i], rng_range(1, 65535));
      loads.delete();
      beats.delete();
      layer_kernels(loads, d, 100);
      flat_image(image, d, values[i]);
      layer_input(d, loads, image, beats, scramble);
      queue_beats(beats);
    end
    d = desc_make(11, 7, 9, 4, 6, 1, 0, 24, -128, -128, 65535);
    loads.delete();
    beats.delete();
    layer_kernels(loads, d, 100);
    flat_image(image, d, 127);
    layer_input(d, loads, image, beats, scramble);
    queue_beats(beats);
    d = desc_make(11, 7, 9, 4, 6, 1, 0, 24, 127, 127, 65535);
    loads.delete();
    beats.delete();
    layer_kernels(loads, d, 100);
    flat_image(image, d, -128);
    layer_input(d, loads, image, beats, scramble);
    queue_beats(beats);
    send_layer(desc_make(17, 6, 7, 2, 8, 1, 3, 18, -100, 100, 9000), 100);
    send_layer(desc_make(17, 6, 8, 2, 8, 1, 3, 18, 90, -90, 9000), 100);
    wait_done(60000, "zero point layers");
  endtask

  // A column of B = 1 at K = R - 1 or R - 2, or of B = 2 at K = R - 3 on the
  // odd ring offsets after an odd last band, reaches past the end of an even
  // ring, so its last block is the fold copy of its first read.
  task automatic test_ring_fold();
    send_layer(scaled_layer(4, 24, 31, 1, 32, 1), 100);
    send_layer(scaled_layer(6, 10, 7, 1, 6, 2), 100);
    send_layer(scaled_layer(5, 10, 14, 1, 4, 1), 100);
    send_layer(scaled_layer(8, 23, 29, 2, 4, 1), 100);

    // every even ring that a column reaches past (R = 8, 16, 24, 32), on
    // both rows of the folded block that can hold image rows
    send_layer(scaled_layer(4, 12, 6, 1, 4, 1), 100);
    send_layer(scaled_layer(4, 12, 15, 1, 4, 1), 100);
    send_layer(scaled_layer(4, 24, 22, 1, 4, 1), 100);
    send_layer(scaled_layer(4, 24, 23, 1, 4, 1), 100);
    send_layer(scaled_layer(4, 12, 30, 1, 4, 1), 100);
    send_layer(scaled_layer(8, 23, 5, 2, 4, 1), 100);
    send_layer(scaled_layer(8, 23, 13, 2, 4, 1), 100);
    send_layer(scaled_layer(8, 23, 21, 2, 4, 1), 100);
    wait_done(40000, "ring fold layers");
  endtask

  // Strips of one column with one or two reads a column end a band within
  // three cycles of the previous band's load, while the rows of the last bands
  // of a strip are already written.
  task automatic test_short_bands();
    send_layer(scaled_layer(1, 12, 3, 1, 2, 1), 100);
    send_layer(scaled_layer(3, 8, 5, 1, 2, 1), 100);
    send_layer(scaled_layer(1, 9, 3, 1, 2, 2), 100);
    send_layer(scaled_layer(1, 12, 9, 2, 2, 1), 100);
    wait_done(20000, "short band layers");
  endtask

  // Layers of narrow strips and short bands, each the first after a reset of
  // both clocks, with the ports open. The first layer's multiplier and zero
  // points are those of the case that mismatched, so it is not scaled.
  task automatic test_first_layers();
    desc_t layers [$];
    scramble = 1'b0;
    layers.push_back(desc_make(3, 1, 7, 4, 2, 2, 2, 19, 0, 0, 77));
    layers.push_back(scaled_layer(21, 8, 14, 7, 2, 1));
    layers.push_back(scaled_layer(61, 13, 4, 3, 2, 1));
    layers.push_back(scaled_layer(2, 19, 18, 6, 32, 2));
    layers.push_back(scaled_layer(4, 3, 3, 2, 2, 2));
    layers.push_back(scaled_layer(6, 4, 3, 3, 2, 1));
    foreach (layers[i]) begin
      if (i > 0) begin
        @(posedge fab_clk);
        #(rng_range(1, 999));
        pulse_reset(1'b1, 1'b1, rng_range(16000, 20000));
      end
      $display("first layer %0d: %s", i + 1, desc_text(layers[i]));
      send_layer(layers[i], 100);
      wait_done(40000, $sformatf("first layer %0d", i + 1));
    end
  endtask

  // run
  initial begin : main
    int release_skew;
    model_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.703;
    rng_seed(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name.getc(0)));
    core_period = $rtoi(period_ns * 1000.0 + 0.5);
    core_high = core_period / 2;
    fab_offset = rng_range(1, FAB_PERIOD - 1);
    core_offset = rng_range(1, core_period - 1);
    $display("dwe_tb: test %s seed %0d core_clk %0d ps fab_clk %0d ps, offsets %0d and %0d ps",
             test_name, seed, core_period, FAB_PERIOD, core_offset, fab_offset);

    // both resets low from time zero, inputs at random
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = rng_bits256();
    s_axis_tuser = 11'(rng32());
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    if (test_name == "reset_both") begin
      s_axis_tvalid = 1'b1;
      m_axis_tready = rng32() % 2 == 0;
      send_layer(scaled_layer(9, 5, 5, 2, 6, 1), 100);
      offer_beat = send_q.pop_front();
      offer_live = 1'b1;
      s_axis_tdata = offer_beat.data;
      s_axis_tuser = offer_beat.user;
      s_axis_tlast = offer_beat.last;
    end
    fork
      run_core_clock();
      run_fab_clock();
    join_none

    #(16000 + rng_range(0, 4000));
    release_skew = rng_range(-3000, 3000);
    release_resets(release_skew);
    if (test_name == "reset_both")
      wait_done(20000, "layer offered from time zero");
    else begin
      repeat (70)
        @(posedge fab_clk);
    end

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "backtoback":  test_backtoback();
      "pressure":    test_pressure();
      "errors":      test_errors();
      "reset_core":  test_reset_core();
      "reset_fab":   test_reset_fab();
      "reset_both":  test_reset_both();
      "reset_phase": test_reset_phase();
      "strips":      test_strips();
      "zeropoint":   test_zeropoint();
      "ring_fold":   test_ring_fold();
      "short_bands": test_short_bands();
      "first_layers": test_first_layers();
      "rate_k8_b1":  test_rate(scaled_layer(80, 24, 8, 1, 40, 1));
      "rate_k31_b1": test_rate(scaled_layer(2 * strip_limit(31, 1), 24, 31, 1, strip_limit(31, 1), 1));
      "rate_k17_b2": test_rate(scaled_layer(2 * strip_limit(17, 2), 24, 17, 2, strip_limit(17, 2), 1));
      // short bands whose inner strip rows need at most 90% of the
      // fabric's beats at 680 ps
      "rate_k4_b1":  test_rate(scaled_layer(144, 24, 4, 1, 72, 1));
      "rate_k9_b1":  test_rate(scaled_layer(80, 24, 9, 1, 40, 1));
      "rate_k5_b2":  test_rate(scaled_layer(80, 24, 5, 2, 40, 1));
      "rate_k7_b3":  test_rate(scaled_layer(120, 24, 7, 3, 60, 1));
      "rate_k3_b10": test_rate(scaled_layer(36, 30, 3, 10, 18, 1));

      // strips of four columns at K = 3 need 3 beats a row for 4 cycles of
      // the lanes, 1.07 G beats/s at 703 ps, more than the fabric's 1.0 G,
      // so they could reach only 15.0 channel-pixels a cycle. Six columns
      // need 4 beats for 6 cycles (0.95 G beats/s, at most 16.9).
      "rate_short":  test_rate(scaled_layer(24, 48, 3, 6, 6, 1));

      // one-row bands of narrow strips, one-row last bands and a group change
      "rate_k3_s8":  test_rate(scaled_layer(16, 24, 3, 1, 8, 1));
      "rate_k3_s16": test_rate(scaled_layer(32, 24, 3, 1, 16, 1));
      "rate_k3_s28": test_rate(scaled_layer(56, 56, 3, 1, 28, 1));
      "rate_k5_g16": test_rate(scaled_layer(14, 14, 5, 1, 14, 16));
      "rate_k8_h5":  test_rate(scaled_layer(80, 5, 8, 1, 40, 1));
      "rate_k16_h5": test_rate(scaled_layer(80, 5, 16, 1, 40, 1));
      "rate_k3_g2":  test_rate(scaled_layer(10, 3, 3, 1, 10, 2));

      // two or three tall bands a strip, the last one short
      "rate_k3_b4_h9":  test_rate(scaled_layer(24, 9, 3, 4, 12, 1));
      "rate_k3_b6_h9":  test_rate(scaled_layer(24, 9, 3, 6, 12, 1));
      "rate_k3_b6_h13": test_rate(scaled_layer(24, 13, 3, 6, 12, 1));
      "rate_k5_b6_h13": test_rate(scaled_layer(40, 13, 5, 6, 20, 1));

      // bands of 80 to 128 words of the reorder ring, the last one short
      "rate_k3_b8_h9":   test_rate(scaled_layer(80, 9, 3, 8, 40, 1));
      "rate_k3_b12_h13": test_rate(scaled_layer(48, 13, 3, 12, 24, 1));
      "rate_k3_b15_h16": test_rate(scaled_layer(64, 16, 3, 15, 32, 1));
      "rate_k3_b4_h5":   test_rate(scaled_layer(168, 5, 3, 4, 84, 1));

      "rate_layer":  test_rate(plusarg_layer());
      default:       fail({"unknown test ", test_name});
    endcase

    $display("dwe_tb: %0d ingress beats, %0d egress beats, %0d outputs, %0d resets, %0d core_clk cycles",
             ingress_beats, egress_beats, model.outputs, reset_events, core_edges);
    finish_run();
  end

  // hang guard
  initial begin : watchdog
    #(64'd5_000_000_000);
    fail("watchdog: run exceeded 5 ms");
    finish_run();
  end

endmodule
