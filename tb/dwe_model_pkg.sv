package dwe_model_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_CHANNELS = 256;
  localparam int TAPS = 31;
  localparam int GROUP_CHANNELS = 16;

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_KERNEL = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  typedef struct packed {
    logic [255:0] data;
    logic [10:0]  user;
    logic         last;
  } in_beat_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
    logic [1:0]   user;
    int           layer;
    int           index;
  } out_beat_t;

  // raw descriptor fields, wide enough for rejected values
  typedef struct {
    logic [15:0] width;
    logic [15:0] height;
    logic [7:0]  klen;
    logic [7:0]  band;
    logic [15:0] strip_max;
    logic [7:0]  groups;
    logic [7:0]  hshift;
    logic [7:0]  vshift;
    logic [7:0]  out_zp;
    logic [7:0]  in_zp;
    logic [15:0] vmult;
  } desc_t;

  typedef struct {
    bit          vertical;
    int          channel;
    logic [255:0] taps;
  } kernel_load_t;

  // random numbers
  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  function automatic void rng_seed(input longint unsigned seed);
    rng_state = seed * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
    if (rng_state == 0)
      rng_state = 64'h1;
    repeat (4)
      void'(rng64());
  endfunction

  function automatic longint unsigned rng64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int unsigned rng32();
    longint unsigned value;
    value = rng64();
    return int'(value[63:32]);
  endfunction

  // uniform in lo to hi inclusive
  function automatic int rng_range(input int lo, input int hi);
    longint unsigned span;
    if (hi <= lo)
      return lo;
    span = longint'(hi) - longint'(lo) + 1;
    return lo + int'(rng64() % span);
  endfunction

  function automatic logic [255:0] rng_bits256();
    logic [255:0] value;
    for (int i = 0; i < 4; i++)
      value[64*i +: 64] = rng64();
    return value;
  endfunction

  // arithmetic of the specification
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    if (shift <= 0)
      return value;
    half = longint'(1) << (shift - 1);
    return (value + half) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint top;
    longint bottom;
    top = (longint'(1) << (bits - 1)) - 1;
    bottom = -(longint'(1) << (bits - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  function automatic int ceil_div(input int num, input int den);
    return (num + den - 1) / den;
  endfunction

  function automatic int int_sqrt(input int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic int log2_floor(input longint value);
    int bits;
    bits = 0;
    while (value > 1) begin
      value = value >>> 1;
      bits++;
    end
    return bits;
  endfunction

  // shifts and multiplier that keep most results inside INT8 with some saturation
  function automatic void choose_scaling(ref desc_t d, input int spread);
    longint h_size;
    longint v_size;
    int hshift;
    int vshift;
    int vmult;
    h_size = longint'(int_sqrt(int'(d.klen))) * 74 * spread;
    hshift = log2_floor(h_size / 3000) + rng_range(-1, 1);
    if (hshift < 0)
      hshift = 0;
    if (hshift > 15)
      hshift = 15;
    h_size = h_size >>> hshift;
    if (h_size > 32767)
      h_size = 32767;
    if (h_size < 1)
      h_size = 1;
    v_size = longint'(int_sqrt(int'(d.klen))) * 74 * h_size;
    vmult = rng_range(1, 65535);
    vshift = log2_floor(v_size * vmult / 50) + rng_range(-1, 1);
    if (vshift < 0)
      vshift = 0;
    if (vshift > 47)
      vshift = 47;
    d.hshift = hshift[7:0];
    d.vshift = vshift[7:0];
    d.vmult = vmult[15:0];
  endfunction

  // descriptor coding
  function automatic logic [255:0] desc_pack(input desc_t d, input bit scramble);
    logic [255:0] data;
    data = scramble ? rng_bits256() : '0;
    data[15:0] = d.width;
    data[31:16] = d.height;
    data[39:32] = d.klen;
    data[47:40] = d.band;
    data[63:48] = d.strip_max;
    data[71:64] = d.groups;
    data[79:72] = d.hshift;
    data[87:80] = d.vshift;
    data[95:88] = d.out_zp;
    data[103:96] = d.in_zp;
    data[127:112] = d.vmult;
    return data;
  endfunction

  function automatic desc_t desc_unpack(input logic [255:0] data);
    desc_t d;
    d.width = data[15:0];
    d.height = data[31:16];
    d.klen = data[39:32];
    d.band = data[47:40];
    d.strip_max = data[63:48];
    d.groups = data[71:64];
    d.hshift = data[79:72];
    d.vshift = data[87:80];
    d.out_zp = data[95:88];
    d.in_zp = data[103:96];
    d.vmult = data[127:112];
    return d;
  endfunction

  function automatic desc_t desc_make(input int width, input int height, input int klen, input int band,
                                      input int strip_max, input int groups, input int hshift,
                                      input int vshift, input int out_zp, input int in_zp,
                                      input int vmult);
    desc_t d;
    d.width = width[15:0];
    d.height = height[15:0];
    d.klen = klen[7:0];
    d.band = band[7:0];
    d.strip_max = strip_max[15:0];
    d.groups = groups[7:0];
    d.hshift = hshift[7:0];
    d.vshift = vshift[7:0];
    d.out_zp = out_zp[7:0];
    d.in_zp = in_zp[7:0];
    d.vmult = vmult[15:0];
    return d;
  endfunction

  function automatic string desc_text(input desc_t d);
    return $sformatf("W=%0d H=%0d K=%0d B=%0d S=%0d G=%0d HSHIFT=%0d VSHIFT=%0d OUT_ZP=%0d IN_ZP=%0d VMULT=%0d",
                     d.width, d.height, d.klen, d.band, d.strip_max, d.groups, d.hshift, d.vshift,
                     $signed(d.out_zp), $signed(d.in_zp), d.vmult);
  endfunction

  function automatic int ring_rows(input int klen, input int band);
    return 4 * ceil_div(2 * band + klen - 1, 4);
  endfunction

  // reason bits of a rejected descriptor, 0 when accepted
  function automatic logic [6:0] desc_reasons(input desc_t d);
    logic [6:0] reasons;
    int strip_max;
    reasons = '0;
    if (d.width < 1 || d.width > 2048)
      reasons[0] = 1'b1;
    if (d.height < 1 || d.height > 2048)
      reasons[1] = 1'b1;
    if (d.klen < 3 || d.klen > 31)
      reasons[2] = 1'b1;
    if (d.band < 1 || d.band > 16)
      reasons[3] = 1'b1;
    if (!reasons[2] && !reasons[3]) begin
      strip_max = int'(d.strip_max);
      if (strip_max[0] || strip_max < 2 || strip_max > 256 ||
          strip_max * ring_rows(int'(d.klen), int'(d.band)) > 1024)
        reasons[4] = 1'b1;
    end
    if (d.groups < 1 || d.groups > 16)
      reasons[5] = 1'b1;
    if (d.hshift > 15 || d.vshift > 47)
      reasons[6] = 1'b1;
    return reasons;
  endfunction

  // strips
  function automatic int strip_count(input int width, input int strip_max);
    return ceil_div(width, strip_max);
  endfunction

  function automatic int strip_pairs(input int width, input int strip_max, input int j);
    int n;
    int pairs;
    n = strip_count(width, strip_max);
    pairs = ceil_div(width, 2);
    return pairs / n + ((j < pairs % n) ? 1 : 0);
  endfunction

  function automatic int strip_x0(input int width, input int strip_max, input int j);
    int n;
    int pairs;
    int q;
    int m;
    n = strip_count(width, strip_max);
    pairs = ceil_div(width, 2);
    q = pairs / n;
    m = pairs % n;
    return 2 * (j * q + ((j < m) ? j : m));
  endfunction

  function automatic int strip_width(input int width, input int strip_max, input int j);
    int x0;
    int w;
    x0 = strip_x0(width, strip_max, j);
    w = 2 * strip_pairs(width, strip_max, j);
    return (w < width - x0) ? w : width - x0;
  endfunction

  function automatic int reach_left(input int klen);
    return (klen - 1) / 2;
  endfunction

  // input columns xa to xb of a strip
  function automatic int strip_first_col(input desc_t d, input int j);
    int x;
    x = strip_x0(int'(d.width), int'(d.strip_max), j) - reach_left(int'(d.klen));
    return (x > 0) ? x : 0;
  endfunction

  function automatic int strip_last_col(input desc_t d, input int j);
    int x0;
    int x;
    x0 = strip_x0(int'(d.width), int'(d.strip_max), j);
    x = x0 + strip_width(int'(d.width), int'(d.strip_max), j) + int'(d.klen) - 1 - reach_left(int'(d.klen));
    return ((x < int'(d.width)) ? x : int'(d.width)) - 1;
  endfunction

  function automatic int row_beats(input desc_t d, input int j);
    return ceil_div(strip_last_col(d, j) - strip_first_col(d, j) + 1, 2);
  endfunction

  function automatic int pixel_beat_count(input desc_t d);
    int total;
    total = 0;
    for (int j = 0; j < strip_count(int'(d.width), int'(d.strip_max)); j++)
      total += int'(d.height) * row_beats(d, j);
    return total * int'(d.groups);
  endfunction

  function automatic int egress_beat_count(input desc_t d);
    int total;
    total = 0;
    for (int j = 0; j < strip_count(int'(d.width), int'(d.strip_max)); j++)
      total += int'(d.height) * ceil_div(strip_width(int'(d.width), int'(d.strip_max), j), 2);
    return total * int'(d.groups);
  endfunction

  function automatic int image_index(input desc_t d, input int channel, input int x, input int y);
    return (channel * int'(d.height) + y) * int'(d.width) + x;
  endfunction

  // kernels of one engine, taps 0 to 30 of each channel
  typedef struct {
    byte hor [MAX_CHANNELS][TAPS];
    byte ver [MAX_CHANNELS][TAPS];
    bit  hor_loaded [MAX_CHANNELS];
    bit  ver_loaded [MAX_CHANNELS];
  } kernel_set_t;

  function automatic void kernels_forget(ref kernel_set_t kernels);
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      kernels.hor_loaded[c] = 1'b0;
      kernels.ver_loaded[c] = 1'b0;
    end
  endfunction

  function automatic void kernel_store(ref kernel_set_t kernels, input bit vertical, input int channel,
                                       input logic [255:0] data);
    for (int t = 0; t < TAPS; t++) begin
      if (vertical)
        kernels.ver[channel][t] = data[8*t +: 8];
      else
        kernels.hor[channel][t] = data[8*t +: 8];
    end
    if (vertical)
      kernels.ver_loaded[channel] = 1'b1;
    else
      kernels.hor_loaded[channel] = 1'b1;
  endfunction

  // results of every channel of an accepted layer, indexed like the image
  function automatic void layer_result(input desc_t d, const ref kernel_set_t kernels, const ref byte image[],
                                       ref byte result[]);
    int width;
    int height;
    int klen;
    int channels;
    int reach;
    int in_zp;
    int out_zp;
    longint vmult;
    longint hsum;
    longint vsum;
    longint value;
    int position;
    int h_row [];

    width = int'(d.width);
    height = int'(d.height);
    klen = int'(d.klen);
    channels = GROUP_CHANNELS * int'(d.groups);
    reach = reach_left(klen);
    in_zp = int'($signed(d.in_zp));
    out_zp = int'($signed(d.out_zp));
    vmult = longint'(d.vmult);
    h_row = new[width * height];
    result = new[channels * width * height];

    for (int c = 0; c < channels; c++) begin
      // horizontal pass
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          hsum = 0;
          if (kernels.hor_loaded[c]) begin
            for (int t = 0; t < klen; t++) begin
              position = x - reach + t;
              if (position >= 0 && position < width)
                hsum += longint'(kernels.hor[c][t]) * (longint'(image[image_index(d, c, position, y)]) - longint'(in_zp));
            end
          end
          h_row[y * width + x] = int'(saturate(round_shift(hsum, int'(d.hshift)), 16));
        end
      end

      // vertical pass and requantization
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          vsum = 0;
          if (kernels.ver_loaded[c]) begin
            for (int t = 0; t < klen; t++) begin
              position = y - reach + t;
              if (position >= 0 && position < height)
                vsum += longint'(kernels.ver[c][t]) * longint'(h_row[position * width + x]);
            end
          end
          value = round_shift(vsum * vmult, int'(d.vshift)) + longint'(out_zp);
          result[image_index(d, c, x, y)] = byte'(saturate(value, 8));
        end
      end
    end
  endfunction

  // expected egress of an accepted layer, appended to beats
  function automatic void layer_output(input desc_t d, input logic error_flag, const ref kernel_set_t kernels,
                                       const ref byte image[], ref out_beat_t beats[$], input int layer_id);
    int width;
    int height;
    int band;
    byte result [];
    int strips;
    int bands;
    int total;
    int index;
    out_beat_t beat;

    width = int'(d.width);
    height = int'(d.height);
    band = int'(d.band);
    layer_result(d, kernels, image, result);

    // egress order
    strips = strip_count(width, int'(d.strip_max));
    bands = ceil_div(height, band);
    total = egress_beat_count(d);
    index = 0;
    for (int g = 0; g < int'(d.groups); g++) begin
      for (int j = 0; j < strips; j++) begin
        int x0;
        int w;
        x0 = strip_x0(width, int'(d.strip_max), j);
        w = strip_width(width, int'(d.strip_max), j);
        for (int b = 0; b < bands; b++) begin
          for (int y = b * band; y < height && y < (b + 1) * band; y++) begin
            for (int p = 0; p < ceil_div(w, 2); p++) begin
              beat.data = '0;
              for (int i = 0; i < GROUP_CHANNELS; i++) begin
                beat.data[8*i +: 8] = result[image_index(d, GROUP_CHANNELS * g + i, x0 + 2 * p, y)];
                if (2 * p + 1 < w)
                  beat.data[128 + 8*i +: 8] = result[image_index(d, GROUP_CHANNELS * g + i, x0 + 2 * p + 1, y)];
              end
              beat.last = (index == total - 1);
              beat.user[0] = (index == 0);
              beat.user[1] = beat.last ? error_flag : 1'b0;
              beat.layer = layer_id;
              beat.index = index;
              beats.push_back(beat);
              index++;
            end
          end
        end
      end
    end
  endfunction

  function automatic out_beat_t error_beat(input logic [6:0] reasons, input int layer_id);
    out_beat_t beat;
    beat.data = '0;
    beat.data[6:0] = reasons;
    beat.last = 1'b1;
    beat.user = 2'b11;
    beat.layer = layer_id;
    beat.index = 0;
    return beat;
  endfunction

  // ingress of a layer: descriptor, kernel beats, pixel beats
  function automatic in_beat_t descriptor_beat(input desc_t d, input bit scramble);
    in_beat_t beat;
    beat.data = desc_pack(d, scramble);
    beat.user = scramble ? 11'(rng32()) : '0;
    beat.user[1:0] = KIND_DESCRIPTOR;
    beat.last = 1'b0;
    return beat;
  endfunction

  function automatic in_beat_t kernel_beat(input kernel_load_t load, input bit scramble);
    in_beat_t beat;
    beat.data = load.taps;
    if (scramble)
      beat.data[255:248] = 8'(rng32());
    else
      beat.data[255:248] = '0;
    beat.user[1:0] = KIND_KERNEL;
    beat.user[2] = load.vertical;
    beat.user[10:3] = load.channel[7:0];
    beat.last = 1'b0;
    return beat;
  endfunction

  function automatic void layer_input(input desc_t d, input kernel_load_t loads[$], const ref byte image[],
                                      ref in_beat_t beats[$], input bit scramble);
    in_beat_t beat;
    int strips;
    int total;
    int count;
    int first;
    int last;
    int x;

    beats.push_back(descriptor_beat(d, scramble));
    foreach (loads[i])
      beats.push_back(kernel_beat(loads[i], scramble));

    strips = strip_count(int'(d.width), int'(d.strip_max));
    total = pixel_beat_count(d);
    count = 0;
    for (int g = 0; g < int'(d.groups); g++) begin
      for (int j = 0; j < strips; j++) begin
        first = strip_first_col(d, j);
        last = strip_last_col(d, j);
        for (int y = 0; y < int'(d.height); y++) begin
          for (x = first; x <= last; x += 2) begin
            beat.data = scramble ? rng_bits256() : '0;
            beat.user = scramble ? 11'(rng32()) : '0;
            beat.user[1:0] = KIND_PIXEL;
            for (int i = 0; i < GROUP_CHANNELS; i++) begin
              beat.data[8*i +: 8] = image[image_index(d, GROUP_CHANNELS * g + i, x, y)];
              if (x + 1 <= last)
                beat.data[128 + 8*i +: 8] = image[image_index(d, GROUP_CHANNELS * g + i, x + 1, y)];
            end
            count++;
            beat.last = (count == total);
            beats.push_back(beat);
          end
        end
      end
    end
  endfunction

  // stall-free figure, counted like the workload measurement: channel-pixels
  // of every band after the layer's first over the lane time of those bands
  function automatic real model_pixels_per_cycle(input desc_t d);
    longint pixels;
    longint cycles;
    int cost;
    int strips;
    int bands;
    int rows;
    int w;
    bit first;
    cost = ceil_div(int'(d.klen), 8);
    strips = strip_count(int'(d.width), int'(d.strip_max));
    bands = ceil_div(int'(d.height), int'(d.band));
    pixels = 0;
    cycles = 0;
    first = 1'b1;
    for (int g = 0; g < int'(d.groups); g++) begin
      for (int j = 0; j < strips; j++) begin
        w = strip_width(int'(d.width), int'(d.strip_max), j);
        for (int b = 0; b < bands; b++) begin
          rows = int'(d.height) - b * int'(d.band);
          if (rows > int'(d.band))
            rows = int'(d.band);
          if (!first) begin
            pixels += longint'(GROUP_CHANNELS) * w * rows;
            cycles += longint'(w) * rows * cost;
          end
          first = 1'b0;
        end
      end
    end
    if (cycles == 0)
      return 0.0;
    return real'(pixels) / real'(cycles);
  endfunction

  function automatic longint measured_pixels(input desc_t d);
    int rows;
    rows = (int'(d.height) < int'(d.band)) ? int'(d.height) : int'(d.band);
    return longint'(GROUP_CHANNELS) * int'(d.groups) * int'(d.width) * int'(d.height) -
           longint'(GROUP_CHANNELS) * strip_width(int'(d.width), int'(d.strip_max), 0) * rows;
  endfunction

  // engine as seen at the ports: takes every ingress beat that the port
  // accepted and appends the expected egress beats
  typedef enum int {ENGINE_IDLE, ENGINE_KERNELS, ENGINE_PIXELS} engine_phase_t;

  typedef struct {
    engine_phase_t phase;
    desc_t         desc;
    logic          error;
    int            total;
    int            count;
    int            group;
    int            strip;
    int            row;
    int            column;
    byte           image [];
    int            outputs;
    int            discarded;
    kernel_set_t   kernels;
  } engine_t;

  function automatic void engine_reset(ref engine_t engine);
    engine.phase = ENGINE_IDLE;
    engine.error = 1'b0;
    engine.image.delete();
    kernels_forget(engine.kernels);
  endfunction

  function automatic void engine_take(ref engine_t engine, input in_beat_t beat, ref out_beat_t beats[$],
                                      ref string names[$]);
    logic [1:0] kind;
    desc_t d;
    logic [6:0] reasons;
    int last;
    int channel;
    kind = beat.user[1:0];
    case (kind)
      KIND_RESERVED: begin
        engine.discarded++;
        if (engine.phase != ENGINE_IDLE)
          engine.error = 1'b1;
      end

      KIND_DESCRIPTOR: begin
        if (engine.phase != ENGINE_IDLE) begin
          engine.discarded++;
          engine.error = 1'b1;
        end else begin
          d = desc_unpack(beat.data);
          reasons = desc_reasons(d);
          if (reasons != 0) begin
            beats.push_back(error_beat(reasons, engine.outputs));
            names.push_back($sformatf("error beat %b for %s", reasons, desc_text(d)));
            engine.outputs++;
          end else begin
            engine.desc = d;
            engine.phase = ENGINE_KERNELS;
            engine.error = 1'b0;
            engine.total = pixel_beat_count(d);
            engine.count = 0;
            engine.group = 0;
            engine.strip = 0;
            engine.row = 0;
            engine.column = strip_first_col(d, 0);
            engine.image = new[GROUP_CHANNELS * int'(d.groups) * int'(d.width) * int'(d.height)];
          end
        end
      end

      KIND_KERNEL: begin
        if (engine.phase == ENGINE_KERNELS)
          kernel_store(engine.kernels, beat.user[2], int'(beat.user[10:3]), beat.data);
        else begin
          engine.discarded++;
          if (engine.phase == ENGINE_PIXELS)
            engine.error = 1'b1;
        end
      end

      default: begin
        if (engine.phase == ENGINE_IDLE)
          engine.discarded++;
        else begin
          engine.phase = ENGINE_PIXELS;
          last = strip_last_col(engine.desc, engine.strip);
          for (int i = 0; i < GROUP_CHANNELS; i++) begin
            channel = GROUP_CHANNELS * engine.group + i;
            engine.image[image_index(engine.desc, channel, engine.column, engine.row)] = byte'(beat.data[8*i +: 8]);
            if (engine.column + 1 <= last)
              engine.image[image_index(engine.desc, channel, engine.column + 1, engine.row)] = byte'(beat.data[128 + 8*i +: 8]);
          end
          engine.count++;
          if (beat.last != (engine.count == engine.total))
            engine.error = 1'b1;

          // next beat position
          engine.column += 2;
          if (engine.column > last) begin
            engine.row++;
            if (engine.row == int'(engine.desc.height)) begin
              engine.row = 0;
              engine.strip++;
              if (engine.strip == strip_count(int'(engine.desc.width), int'(engine.desc.strip_max))) begin
                engine.strip = 0;
                engine.group++;
              end
            end
            engine.column = strip_first_col(engine.desc, engine.strip);
          end

          if (engine.count == engine.total) begin
            layer_output(engine.desc, engine.error, engine.kernels, engine.image, beats, engine.outputs);
            names.push_back($sformatf("layer %s error %0b", desc_text(engine.desc), engine.error));
            engine.outputs++;
            engine.phase = ENGINE_IDLE;
            engine.image.delete();
          end
        end
      end
    endcase
  endfunction

  // the engine behind the bench
  engine_t   model;
  out_beat_t expect_q [$];
  string     output_names [$];

  function automatic void model_reset();
    engine_reset(model);
  endfunction

  function automatic void model_take(input in_beat_t beat);
    engine_take(model, beat, expect_q, output_names);
  endfunction

endpackage
