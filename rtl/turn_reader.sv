module turn_reader #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 layer_go,
  input  logic [11:0]          width,
  input  logic [11:0]          height,
  input  logic [4:0]           kernel,
  input  logic [3:0]           reach,
  input  logic [4:0]           band,
  input  logic [4:0]           groups,
  input  logic [6:0]           ring_rows,
  input  logic [5:0]           ring_words,
  input  logic [1:0]           last_phase,
  input  logic [10:0]          strip_count,
  input  logic [7:0]           pairs_low,
  input  logic [10:0]          strips_wide,

  input  logic [11:0]          rows_done,
  output logic [11:0]          release_seq,
  output logic [11:0]          part_seq,
  output logic [8:0]           part_columns,
  output logic [8:0]           part_span,

  output logic [7:0]           rd_en,
  output logic [55:0]          rd_addr,
  input  logic [511:0]         bank_rdata,

  output logic [1:0]           shadow_we,
  output logic [5:0]           shadow_block,
  output logic [7:0]           shadow_mask,
  output logic [LANES*128-1:0] shadow_data,
  output logic                 shadow_fold,
  output logic [2:0]           shadow_fold_block,
  output logic [7:0]           shadow_fold_mask,
  output logic                 transfer,
  output logic [12:0]          transfer_keep,

  output logic                 issue,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic [5:0]           position,
  output logic [1:0]           phase,
  output logic [1:0]           issue_tag,

  output logic                 tap_request,
  output logic [3:0]           tap_group,
  input  logic                 tap_done,

  input  logic [4:0]           egress_count,
  input  logic                 result_valid
);

  logic        walk_restart;
  logic        walk_next;
  logic        walk_ready;
  logic        walk_last;
  logic [8:0]  walk_span;

  strip_walker u_walker (
    .clk         (clk),
    .restart     (walk_restart),
    .next        (walk_next),
    .width       (width),
    .kernel      (kernel),
    .reach       (reach),
    .strip_count (strip_count),
    .pairs_low   (pairs_low),
    .strips_wide (strips_wide),
    .ready       (walk_ready),
    .last        (walk_last),
    .span        (walk_span),
    .length      (),
    .pad         ()
  );

  // band setup, three register steps from the position of the band that loads next
  logic        run;
  logic        more;
  logic [4:0]  group;
  logic [11:0] top;
  logic [5:0]  top_slot;
  logic [11:0] top_seq;
  logic [1:0]  settle;

  logic [4:0]  rows;
  logic [6:0]  start_slot;
  logic [6:0]  below;
  logic [5:0]  drop;
  logic [5:0]  reach_down;
  logic [11:0] reach_up;
  logic [1:0]  offset;
  logic [5:0]  first_word;
  logic [5:0]  low;
  logic [5:0]  high;
  logic [3:0]  chunks;
  logic [3:0]  reads;
  logic        fold;
  logic [11:0] need;
  logic [11:0] release_next;
  logic        band_last;
  logic [5:0]  words;
  logic [5:0]  wrap_index;
  logic        skew;
  logic [5:0]  skew_words;
  logic [3:0]  skew_reads;
  logic [11:0] left;
  logic [6:0]  span_down;
  logic [3:0]  half_ring;
  logic [6:0]  start_wrap;

  assign below = {1'b0, top_slot} - {3'd0, reach};
  assign span_down = {2'd0, rows} + {2'd0, kernel} - 7'd2 - {3'd0, reach};
  assign left = height - top;
  assign half_ring = ring_words[4:1];
  assign start_wrap = below[6] ? below + ring_rows : below;

  always_ff @(posedge clk) begin
    rows <= (left < {7'd0, band}) ? left[4:0] : band;
    band_last <= left <= {7'd0, band};
    start_slot <= start_wrap;
    drop <= (top < {8'd0, reach}) ? {2'd0, reach} - top[5:0] : 6'd0;
    reach_up <= (top < {8'd0, reach}) ? top : {8'd0, reach};
    reach_down <= (left - 12'd1 < {5'd0, span_down}) ? 6'(left - 12'd1) : span_down[5:0];
    offset <= start_slot[1:0];
    first_word <= {1'b0, start_slot[6:2]};
    low <= {4'd0, start_slot[1:0]} + drop;
    // A column is read down to its last row inside the image (high). Rows
    // below the bottom edge are padding, so the words that hold only those
    // rows are not read, and the window copy zeroes them.
    high <= reach_down + {2'd0, reach} + {4'd0, start_slot[1:0]};
    wrap_index <= ring_words - 6'd1 - {1'b0, start_slot[6:2]};
    words <= {2'd0, high[5:2]} + 6'd1;
    chunks <= {1'b0, high[5:3]} + 4'd1;
    skew <= ring_words[0] && ring_words != 6'd1 && !wrap_index[0] && wrap_index < {2'd0, high[5:2]};
    skew_words <= ({2'd0, high[5:2]} >= ring_words) ? ring_words : {2'd0, high[5:2]} + 6'd1;
    need <= top_seq + {6'd0, reach_down} + 12'd1;
    release_next <= top_seq - reach_up;
  end

  // A column longer than an even ring would read its first two words again,
  // so its last block is written from the first read instead. On an odd ring
  // the pair that wraps shares its banks, so a column that holds that pair at
  // an even index reads skewed: its first word alone (with the word after the
  // ring, the same word, when the column reaches past the ring), then pairs
  // starting at odd indices.
  assign fold = !ring_words[0] && chunks > half_ring;
  assign skew_reads = 4'd1 + 4'(skew_words >> 1);
  assign reads = fold ? half_ring : skew ? skew_reads : chunks;

  // loaded band
  logic        band_set;
  logic        band_final;
  logic [4:0]  band_rows;
  logic [1:0]  band_offset;
  logic [5:0]  band_first_word;
  logic [5:0]  band_low;
  logic [5:0]  band_high;
  logic [3:0]  band_reads;
  logic        band_fold;
  logic        band_skew;
  logic        band_past;
  logic [5:0]  band_words;
  logic [11:0] band_need;
  logic [4:0]  band_group;
  logic [8:0]  band_span;
  logic [11:0] part_next;
  logic [11:0] next_top;
  logic [11:0] next_seq_top;

  // column and read position
  logic [8:0]  column;
  logic [7:0]  column_base;
  logic [5:0]  ring_word;
  logic [5:0]  pair_word;
  logic [3:0]  chunk;
  logic        rows_ok;
  logic        shadow_ready;
  logic        shadow_now;
  logic        start_ok;
  logic        go;
  logic        first_read;
  logic        load;
  logic        column_end;
  logic        band_end;
  logic [7:0]  word_even;
  logic [7:0]  word_odd;
  logic [2:0]  block_even;
  logic [2:0]  block_odd;
  logic        write_even;
  logic        write_odd;
  logic        read_even;
  logic        read_odd;
  logic [4:0]  index_even;
  logic [4:0]  index_odd;
  logic [6:0]  ring_word_next;
  logic [3:0]  mask_even;
  logic [3:0]  mask_odd;
  logic [7:0]  fold_mask;
  logic        transfer_now;

  logic [11:0] rows_short;

  // a band starts once every row it reads has been written by every lane
  assign rows_short = rows_done - band_need;
  assign rows_ok = !rows_short[11];

  // Read k of a column takes index 2k into the even half of block k and index
  // 2k + 1 into the odd half; a skewed read k > 0 takes 2k - 1 and 2k.
  assign first_read = chunk == 4'd0;
  assign go = run && band_set && rows_ok && (!first_read || start_ok);
  assign column_end = chunk == band_reads - 4'd1;
  assign band_end = column_end && column == band_span - 9'd1;
  assign ring_word_next = {1'b0, ring_word} + 7'd2;

  always_comb begin
    index_even = {chunk, 1'b0};
    block_even = chunk[2:0];
    write_even = 1'b1;
    if (!band_skew) begin
      pair_word = (ring_word == ring_words - 6'd1) ? 6'd0 : ring_word + 6'd1;
      index_odd = {chunk, 1'b1};
      block_odd = chunk[2:0];
      write_odd = 1'b1;
    end else if (first_read) begin
      pair_word = ring_word;
      index_odd = ring_words[4:0];
      block_odd = 3'(ring_words[5:1]);
      write_odd = band_past;
    end else begin
      pair_word = (ring_word == 6'd0) ? ring_words - 6'd1 : ring_word - 6'd1;
      index_odd = {chunk, 1'b0} - 5'd1;
      block_odd = 3'(chunk - 4'd1);
      write_odd = 1'b1;
    end
  end

  assign read_even = {1'b0, index_even} < band_words;
  assign read_odd = write_odd && {1'b0, index_odd} < band_words;
  assign word_even = column_base + {2'd0, ring_word};
  assign word_odd = column_base + {2'd0, pair_word};

  for (genvar i = 0; i < 4; i++) begin : g_mask
    logic [6:0] slot_even;
    logic [6:0] slot_odd;
    assign slot_even = {1'b0, block_even, 1'b0, 2'(i)};
    assign slot_odd = {1'b0, block_odd, 1'b1, 2'(i)};
    assign mask_even[i] = slot_even >= {1'b0, band_low} && slot_even <= {1'b0, band_high};
    assign mask_odd[i] = slot_odd >= {1'b0, band_low} && slot_odd <= {1'b0, band_high};
  end

  for (genvar i = 0; i < 8; i++) begin : g_fold_mask
    logic [6:0] fold_slot;
    assign fold_slot = {half_ring, 3'(i)};
    assign fold_mask[i] = fold_slot >= {1'b0, band_low} && fold_slot <= {1'b0, band_high};
  end

  // the next band loads as the current one issues its last read
  assign load = run && more && settle == 2'd0 && walk_ready && (!band_set || (go && band_end));
  assign walk_restart = layer_go || (load && band_last && walk_last);
  assign walk_next = load && band_last && !walk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      more <= 1'b0;
      band_set <= 1'b0;
      settle <= '0;
      release_seq <= '0;
      part_seq <= '0;
      part_span <= '0;
    end else if (layer_go) begin
      run <= 1'b1;
      more <= 1'b1;
      band_set <= 1'b0;
      settle <= 2'd3;
      group <= '0;
      top <= '0;
      top_slot <= '0;
      top_seq <= '0;
      column <= '0;
      column_base <= '0;
      chunk <= '0;
      release_seq <= '0;
      part_seq <= '0;
      part_span <= '0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (go) begin
        chunk <= chunk + 4'd1;
        ring_word <= (ring_word_next >= {1'b0, ring_words})
                     ? ((ring_word_next - {1'b0, ring_words} >= {1'b0, ring_words})
                        ? 6'(ring_word_next - {ring_words, 1'b0})
                        : 6'(ring_word_next - {1'b0, ring_words}))
                     : ring_word_next[5:0];
        if (column_end) begin
          chunk <= '0;
          ring_word <= band_first_word;
          column <= column + 9'd1;
          column_base <= column_base + {2'd0, ring_words};
        end
        if (band_end) begin
          band_set <= 1'b0;
          if (band_final) begin
            run <= 1'b0;
          end
        end
      end

      if (load) begin
        band_set <= 1'b1;
        band_final <= band_last && walk_last && group == groups - 5'd1;
        band_rows <= rows;
        band_offset <= offset;
        band_first_word <= first_word;
        band_low <= low;
        band_high <= high;
        band_reads <= reads;
        band_fold <= fold;
        band_skew <= skew;
        band_past <= words > ring_words;
        band_words <= words;
        band_need <= need;
        band_group <= group;
        band_span <= walk_span;
        column <= '0;
        column_base <= '0;
        chunk <= '0;
        ring_word <= first_word;
        // A row's first write comes at least seven cycles after it starts,
        // so the rows of the band before are released as this one loads.
        // The rows that only this band reads are offered behind its reads.
        release_seq <= release_next;
        part_seq <= (band_last && walk_last && group == groups - 5'd1) ? release_next : part_next;
        part_span <= walk_span;

        settle <= 2'd3;
        top <= band_last ? 12'd0 : top + {7'd0, rows};
        top_slot <= ({1'b0, top_slot} + {2'd0, rows} >= ring_rows)
                    ? 6'({1'b0, top_slot} + {2'd0, rows} - ring_rows)
                    : top_slot + {1'b0, rows};
        top_seq <= top_seq + {7'd0, rows};
        if (band_last && walk_last) begin
          group <= group + 5'd1;
          if (group == groups - 5'd1) begin
            more <= 1'b0;
          end
        end
      end
    end
  end

  // release point of the band after the one that loads
  assign next_top = band_last ? 12'd0 : top + {7'd0, rows};
  assign next_seq_top = top_seq + {7'd0, rows};
  assign part_next = next_seq_top - ((next_top < {8'd0, reach}) ? next_top : {8'd0, reach});

  // columns of the loaded band whose reads have gone
  always_ff @(posedge clk) begin
    part_columns <= load ? 9'd0 : column;
  end

  // bank reads: a word of lane l lies in bank word + 2l, and the two words of
  // a read differ in parity or are the same word, so no bank is asked twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        logic [2:0] distance_even;
        logic [2:0] distance_odd;
        logic       take_even;
        logic       take_odd;
        distance_even = 3'(k) - word_even[2:0];
        distance_odd = 3'(k) - word_odd[2:0];
        take_even = read_even && !distance_even[0] && (int'(distance_even[2:1]) < LANES);
        take_odd = read_odd && !distance_odd[0] && (int'(distance_odd[2:1]) < LANES);
        rd_en[k] <= go && !test_mode && (take_even || take_odd);
        rd_addr[7*k +: 7] <= (read_even && !distance_even[0])
                             ? {distance_even[2:1], word_even[7:3]}
                             : {distance_odd[2:1], word_odd[7:3]};
      end
    end
  end

  // read tags along the bank latency
  logic       tag1_valid;
  logic [1:0] tag1_write;
  logic       tag1_final;
  logic [2:0] tag1_base_even;
  logic [2:0] tag1_base_odd;
  logic [5:0] tag1_block;
  logic [7:0] tag1_mask;
  logic       tag1_fold;
  logic [7:0] tag1_fold_mask;
  logic       tag2_valid;
  logic [1:0] tag2_write;
  logic       tag2_final;
  logic [2:0] tag2_base_even;
  logic [2:0] tag2_base_odd;
  logic [5:0] tag2_block;
  logic [7:0] tag2_mask;
  logic       tag2_fold;
  logic [7:0] tag2_fold_mask;
  logic       tag3_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      shadow_we <= '0;
      shadow_fold <= 1'b0;
      tag3_final <= 1'b0;
    end else begin
      tag1_valid <= go;
      tag2_valid <= tag1_valid;
      shadow_we <= {2{tag2_valid}} & tag2_write;
      shadow_fold <= tag2_valid && tag2_fold;
      tag3_final <= tag2_valid && tag2_final;
    end
    tag1_write <= {write_odd, write_even};
    tag1_final <= column_end;
    tag1_base_even <= word_even[2:0];
    tag1_base_odd <= word_odd[2:0];
    tag1_block <= {block_odd, block_even};
    tag1_mask <= {mask_odd, mask_even};
    tag1_fold <= band_fold && chunk == 4'd0;
    tag1_fold_mask <= fold_mask;
    tag2_write <= tag1_write;
    tag2_final <= tag1_final;
    tag2_base_even <= tag1_base_even;
    tag2_base_odd <= tag1_base_odd;
    tag2_block <= tag1_block;
    tag2_mask <= tag1_mask;
    tag2_fold <= tag1_fold;
    tag2_fold_mask <= tag1_fold_mask;
    shadow_block <= tag2_block;
    shadow_mask <= tag2_mask;
    shadow_fold_block <= half_ring[2:0];
    shadow_fold_mask <= tag2_fold_mask;
  end

  // read crossbar, registered at the banks: the even half of lane l comes
  // from bank base_even + 2l and the odd half from bank base_odd + 2l
  logic [255:0] even_banks;
  logic [255:0] odd_banks;

  for (genvar p = 0; p < 4; p++) begin : g_pick
    assign even_banks[64*p +: 64] = tag2_base_even[0] ? bank_rdata[128*p+64 +: 64] : bank_rdata[128*p +: 64];
    assign odd_banks[64*p +: 64] = tag2_base_odd[0] ? bank_rdata[128*p+64 +: 64] : bank_rdata[128*p +: 64];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_cross
    logic [1:0] pair_even;
    logic [1:0] pair_odd;
    assign pair_even = tag2_base_even[2:1] + 2'(l);
    assign pair_odd = tag2_base_odd[2:1] + 2'(l);
    always_ff @(posedge clk) begin
      if (tag2_valid && tag2_write[0]) begin
        shadow_data[128*l +: 64] <= even_banks[64*pair_even +: 64];
      end
      if (tag2_valid && tag2_write[1]) begin
        shadow_data[128*l+64 +: 64] <= odd_banks[64*pair_odd +: 64];
      end
    end
  end

  // columns read ahead of the lanes: entry 0 is the one copied next
  localparam int QUEUE = 3;

  logic [4:0]  queue_rows [QUEUE];
  logic [1:0]  queue_offset [QUEUE];
  logic [5:0]  queue_words [QUEUE];
  logic        queue_band_end [QUEUE];
  logic        queue_layer_end [QUEUE];
  logic [3:0]  queue_group [QUEUE];
  logic [1:0]  queue_cost [QUEUE];
  logic [1:0]  queue_count;
  logic        start_column;
  logic [1:0]  queue_slot;
  logic [1:0]  start_cost;
  logic [4:0]  next_rows;
  logic [1:0]  next_offset;
  logic [5:0]  next_words;
  logic        next_band_end;
  logic        next_layer_end;
  logic [3:0]  next_group;

  assign shadow_now = shadow_ready || tag3_final;
  assign start_column = go && first_read;
  assign queue_slot = queue_count - {1'b0, transfer_now};
  assign next_rows = queue_rows[0];
  assign next_offset = queue_offset[0];
  assign next_words = queue_words[0];
  assign next_band_end = queue_band_end[0];
  assign next_layer_end = queue_layer_end[0];
  assign next_group = queue_group[0];

  // lane cycles of a column of the loaded band: 1, 2 or more (3)
  assign start_cost = (band_rows == 5'd1 && last_phase == 2'd0) ? 2'd1
                      : ((band_rows == 5'd2 && last_phase == 2'd0) || (band_rows == 5'd1 && last_phase == 2'd1)) ? 2'd2
                      : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_ready <= 1'b0;
      queue_count <= '0;
    end else begin
      shadow_ready <= !transfer_now && shadow_now;
      queue_count <= queue_count + {1'b0, start_column} - {1'b0, transfer_now};
    end
    for (int e = 0; e < QUEUE; e++) begin
      if (transfer_now && e < QUEUE - 1) begin
        queue_rows[e] <= queue_rows[e+1];
        queue_offset[e] <= queue_offset[e+1];
        queue_words[e] <= queue_words[e+1];
        queue_band_end[e] <= queue_band_end[e+1];
        queue_layer_end[e] <= queue_layer_end[e+1];
        queue_group[e] <= queue_group[e+1];
        queue_cost[e] <= queue_cost[e+1];
      end
      if (start_column && queue_slot == 2'(e)) begin
        queue_rows[e] <= band_rows;
        queue_offset[e] <= band_offset;
        queue_words[e] <= band_words;
        queue_band_end[e] <= column == band_span - 9'd1;
        queue_layer_end[e] <= column == band_span - 9'd1 && band_final;
        queue_group[e] <= band_group[3:0];
        queue_cost[e] <= start_cost;
      end
    end
  end

  // column walk of the vertical pass
  logic       active;
  logic [4:0] out_row;
  logic [1:0] step;
  logic       issue_now;
  logic [4:0] cur_rows;
  logic [1:0] cur_offset;
  logic       cur_band_end;
  logic       cur_layer_end;
  logic       vtap_ok;
  logic [3:0] vtap_group;
  logic [4:0] inflight;
  logic       phase_end;
  logic       row_end;
  logic       credit;
  logic       taps_ok;
  logic [5:0] queued;
  logic [6:0] remaining;
  logic [6:0] next_cost;
  logic       credit_sure;
  logic       groups_ok;

  assign phase_end = step == last_phase;
  assign row_end = out_row == cur_rows - 5'd1;
  assign queued = {1'b0, inflight} + {1'b0, egress_count};
  assign credit = queued < 6'd14;
  assign issue_now = active && (step != 2'd0 || credit);
  assign taps_ok = vtap_ok && vtap_group == next_group;
  assign transfer_now = shadow_now && taps_ok && (!active || (issue_now && phase_end && row_end));
  // A new group's taps are asked for in the last issue of the group before,
  // since the first lane's load lands two cycles later, or by an idle lane
  // once the new group's first read has gone. The first taps of a layer wait
  // for that column's data.
  assign tap_request = !taps_ok && (active ? issue_now && phase_end && row_end && queue_count != 2'd0
                                           : (vtap_ok ? queue_count != 2'd0 : shadow_now));
  assign tap_group = next_group;

  always_comb begin
    case (last_phase)
      2'd0: next_cost = {2'd0, next_rows};
      2'd1: next_cost = {1'b0, next_rows, 1'b0};
      2'd2: next_cost = {1'b0, next_rows, 1'b0} + {2'd0, next_rows};
      default: next_cost = {next_rows, 2'b00};
    endcase
  end

  // The first read of a column may go while up to three columns wait to be
  // copied, provided the column before it is copied within two cycles, since
  // its data lands three cycles after the read. With the lane's issues left
  // (remaining), the lane cycles of the waiting columns and the cycle in
  // which their last tag lands, that copy is sure when the lane has credit
  // and taps for every column ahead.
  assign credit_sure = queued <= ((last_phase == 2'd0) ? 6'd11 : 6'd12);
  assign groups_ok = vtap_ok && (queue_count == 2'd0 || queue_group[0] == vtap_group)
                     && (queue_count < 2'd2 || queue_group[1] == vtap_group)
                     && (queue_count < 2'd3 || queue_group[2] == vtap_group);

  // At a group change the head column's taps are due a fixed time after the
  // request of the last issue, and the done pulse comes one cycle ahead of
  // them. The reads behind the head go two cycles ahead (taps_soon) and one
  // cycle ahead (taps_next), as if the head were copied at that time.
  logic taps_soon;
  logic taps_next;

  assign taps_next = tap_done && vtap_ok;

  if (LANES == 2) begin : g_soon
    assign taps_soon = active && phase_end && row_end && vtap_ok && !taps_ok;
  end else begin : g_soon
    logic [LANES-3:0] soon;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        soon <= '0;
      end else begin
        soon <= (LANES-2)'({soon, tap_request && active && vtap_ok});
      end
    end

    assign taps_soon = soon[LANES-3] && vtap_ok;
  end

  always_comb begin
    case (queue_count)
      2'd0: start_ok = 1'b1;
      2'd1: start_ok = (groups_ok || taps_soon || taps_next) && (!active || (remaining <= 7'd3 && credit_sure));
      2'd2: start_ok = credit_sure
                       && ((groups_ok && ((queue_cost[0] == 2'd1 && remaining <= 7'd2)
                                          || (queue_cost[0] == 2'd2 && shadow_now && remaining <= 7'd1)))
                           || (taps_next && queue_cost[0] == 2'd1 && queue_group[1] == queue_group[0]));
      default: start_ok = groups_ok && credit_sure && queue_cost[0] == 2'd1 && queue_cost[1] == 2'd1
                          && remaining <= 7'd1;
    endcase
  end

  // lane controls leave from flops, the window copy moves with them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      transfer <= 1'b0;
    end else begin
      issue <= issue_now;
      transfer <= transfer_now;
    end
    issue_first <= step == 2'd0;
    issue_last <= phase_end;
    position <= {4'd0, cur_offset} + {1'b0, out_row} + {1'b0, step, 3'd0};
    phase <= step;
    issue_tag <= {cur_layer_end && row_end, cur_band_end && row_end};
    for (int h = 0; h < 13; h++) begin
      transfer_keep[h] <= h < int'(next_words);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      vtap_ok <= 1'b0;
      inflight <= '0;
      remaining <= '0;
    end else begin
      inflight <= inflight + {4'd0, issue_now && step == 2'd0} - {4'd0, result_valid};
      if (layer_go) begin
        vtap_ok <= 1'b0;
      end else if (tap_done) begin
        vtap_ok <= 1'b1;
        vtap_group <= next_group;
      end

      if (transfer_now) begin
        remaining <= next_cost;
      end else if (issue_now) begin
        remaining <= remaining - 7'd1;
      end

      if (transfer_now) begin
        active <= 1'b1;
        out_row <= '0;
        step <= '0;
        cur_rows <= next_rows;
        cur_offset <= next_offset;
        cur_band_end <= next_band_end;
        cur_layer_end <= next_layer_end;
      end else if (issue_now) begin
        step <= step + 2'd1;
        if (phase_end) begin
          step <= '0;
          out_row <= out_row + 5'd1;
          if (row_end) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

endmodule
