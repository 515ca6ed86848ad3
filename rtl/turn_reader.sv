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

  output logic [7:0]           rd_en,
  output logic [55:0]          rd_addr,
  input  logic [511:0]         bank_rdata,

  output logic                 shadow_we,
  output logic [2:0]           shadow_block,
  output logic [7:0]           shadow_mask,
  output logic [LANES*128-1:0] shadow_data,
  output logic                 shadow_fold,
  output logic [2:0]           shadow_fold_block,
  output logic [7:0]           shadow_fold_mask,
  output logic                 transfer,
  output logic [6:0]           transfer_keep,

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
  logic [2:0]  settle;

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
  logic [9:0]  extent;
  logic [11:0] left;
  logic [6:0]  span_down;
  logic [3:0]  half_ring;

  assign below = {1'b0, top_slot} - {3'd0, reach};
  assign span_down = {2'd0, rows} + {2'd0, kernel} - 7'd2 - {3'd0, reach};
  assign left = height - top;
  assign half_ring = ring_words[4:1];

  always_ff @(posedge clk) begin
    rows <= (left < {7'd0, band}) ? left[4:0] : band;
    band_last <= left <= {7'd0, band};
    start_slot <= below[6] ? below + ring_rows : below;
    drop <= (top < {8'd0, reach}) ? {2'd0, reach} - top[5:0] : 6'd0;
    reach_up <= (top < {8'd0, reach}) ? top : {8'd0, reach};
    reach_down <= (left - 12'd1 < {5'd0, span_down}) ? 6'(left - 12'd1) : span_down[5:0];
    offset <= start_slot[1:0];
    first_word <= {1'b0, start_slot[6:2]};
    low <= {4'd0, start_slot[1:0]} + drop;
    high <= reach_down + {2'd0, reach} + {4'd0, start_slot[1:0]};
    extent <= {8'd0, start_slot[1:0]} + {5'd0, rows} + {5'd0, kernel} + 10'd6;
    chunks <= extent[6:3];
    need <= top_seq + {6'd0, reach_down} + 12'd1;
    release_next <= top_seq - reach_up;
  end

  // A column longer than an even ring would read its first two words again,
  // so its last block is written from the first read instead.
  assign fold = !ring_words[0] && chunks > half_ring;
  assign reads = fold ? half_ring : chunks;

  // loaded band
  logic        band_set;
  logic        band_final;
  logic [4:0]  band_rows;
  logic [1:0]  band_offset;
  logic [5:0]  band_first_word;
  logic [5:0]  band_low;
  logic [5:0]  band_high;
  logic [3:0]  band_chunks;
  logic [3:0]  band_reads;
  logic        band_fold;
  logic [11:0] band_need;
  logic [4:0]  band_group;
  logic [8:0]  band_span;
  logic [11:0] release_hold;
  logic [1:0]  release_wait;

  // column and chunk position
  logic [8:0]  column;
  logic [7:0]  column_base;
  logic [5:0]  ring_word;
  logic [3:0]  chunk;
  logic        half;
  logic        rows_ok;
  logic        shadow_free;
  logic        shadow_ready;
  logic        shadow_now;
  logic        early_ok;
  logic        go;
  logic        first_read;
  logic        load;
  logic        at_wrap;
  logic        high_needed;
  logic        split;
  logic        chunk_end;
  logic        column_end;
  logic        band_end;
  logic [7:0]  word;
  logic [7:0]  wrap_word;
  logic [6:0]  ring_word_next;
  logic [7:0]  position_mask;
  logic [7:0]  fold_mask;
  logic        transfer_now;
  logic        pending;

  logic [11:0] rows_short;

  // a band starts once every row it reads has been written by every lane
  assign rows_short = rows_done - band_need;
  assign rows_ok = !rows_short[11];

  // A pair that wraps the ring reads its two words in two cycles, because they
  // can share a bank, unless the ring is a multiple of eight words or the
  // second word holds no row of the column.
  assign at_wrap = ring_word == ring_words - 6'd1;
  assign high_needed = {chunk, 3'd4} <= {1'b0, band_high};
  assign split = at_wrap && ring_words[2:0] != 3'd0 && high_needed;
  assign first_read = chunk == 4'd0 && !half;
  assign go = run && band_set && rows_ok
              && (!first_read || (!pending && (shadow_free || transfer_now || early_ok)));
  assign chunk_end = !split || half;
  assign column_end = chunk_end && chunk == band_reads - 4'd1;
  assign band_end = column_end && column == band_span - 9'd1;
  assign word = column_base + {2'd0, ring_word};
  assign wrap_word = column_base;
  assign ring_word_next = {1'b0, ring_word} + 7'd2;

  for (genvar i = 0; i < 8; i++) begin : g_mask
    logic [6:0] slot;
    logic [6:0] fold_slot;
    assign slot = {chunk, 3'(i)};
    assign fold_slot = {half_ring, 3'(i)};
    assign position_mask[i] = slot >= {1'b0, band_low} && slot <= {1'b0, band_high};
    assign fold_mask[i] = fold_slot >= {1'b0, band_low} && fold_slot <= {1'b0, band_high};
  end

  // the next band loads as the current one issues its last read
  assign load = run && more && settle == 3'd0 && walk_ready && (!band_set || (go && band_end));
  assign walk_restart = layer_go || (load && band_last && walk_last);
  assign walk_next = load && band_last && !walk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      more <= 1'b0;
      band_set <= 1'b0;
      settle <= '0;
      release_seq <= '0;
      release_wait <= '0;
    end else if (layer_go) begin
      run <= 1'b1;
      more <= 1'b1;
      band_set <= 1'b0;
      settle <= 3'd4;
      group <= '0;
      top <= '0;
      top_slot <= '0;
      top_seq <= '0;
      column <= '0;
      column_base <= '0;
      chunk <= '0;
      half <= 1'b0;
      release_seq <= '0;
      release_wait <= '0;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      // rows are released three cycles after the band loads, once the
      // previous band's last read has left the banks
      if (release_wait != 2'd0) begin
        release_wait <= release_wait - 2'd1;
        if (release_wait == 2'd1) begin
          release_seq <= release_hold;
        end
      end

      if (go) begin
        half <= split && !half;
        if (chunk_end) begin
          chunk <= chunk + 4'd1;
          ring_word <= (ring_word_next >= {1'b0, ring_words})
                       ? ((ring_word_next - {1'b0, ring_words} >= {1'b0, ring_words})
                          ? 6'(ring_word_next - {ring_words, 1'b0})
                          : 6'(ring_word_next - {1'b0, ring_words}))
                       : ring_word_next[5:0];
        end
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
        band_chunks <= chunks;
        band_reads <= reads;
        band_fold <= fold;
        band_need <= need;
        band_group <= group;
        band_span <= walk_span;
        column <= '0;
        column_base <= '0;
        chunk <= '0;
        half <= 1'b0;
        ring_word <= first_word;
        release_hold <= release_next;
        release_wait <= 2'd3;

        settle <= 3'd4;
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

  // bank reads, lanes in step use separate bank pairs
  logic [2:0] base_low;
  logic [2:0] base_high;

  assign base_low = word[2:0];
  assign base_high = split ? wrap_word[2:0] : word[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        logic [2:0] distance;
        logic [7:0] target;
        distance = 3'(k) - ((split && half) ? wrap_word[2:0] : word[2:0]);
        target = ((split && half) || (at_wrap && distance[0])) ? wrap_word : word + {7'd0, distance[0]};
        rd_en[k] <= go && !test_mode && (!split || !distance[0]) && (int'(distance[2:1]) < LANES);
        rd_addr[7*k +: 7] <= {distance[2:1], target[7:3]};
      end
    end
  end

  // read tags along the bank latency
  logic       tag1_valid;
  logic       tag1_load_low;
  logic       tag1_load_high;
  logic       tag1_land;
  logic       tag1_final;
  logic [2:0] tag1_base_low;
  logic [2:0] tag1_base_high;
  logic [2:0] tag1_block;
  logic [7:0] tag1_mask;
  logic       tag1_fold;
  logic [7:0] tag1_fold_mask;
  logic       tag2_valid;
  logic       tag2_load_low;
  logic       tag2_load_high;
  logic       tag2_land;
  logic       tag2_final;
  logic [2:0] tag2_base_low;
  logic [2:0] tag2_base_high;
  logic [2:0] tag2_block;
  logic [7:0] tag2_mask;
  logic       tag2_fold;
  logic [7:0] tag2_fold_mask;
  logic       tag3_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      shadow_we <= 1'b0;
      tag3_final <= 1'b0;
    end else begin
      tag1_valid <= go;
      tag2_valid <= tag1_valid;
      shadow_we <= tag2_valid && tag2_land;
      tag3_final <= tag2_valid && tag2_final;
    end
    tag1_load_low <= !split || !half;
    tag1_load_high <= !split || half;
    tag1_land <= chunk_end;
    tag1_final <= column_end;
    tag1_base_low <= base_low;
    tag1_base_high <= base_high;
    tag1_block <= chunk[2:0];
    tag1_mask <= position_mask;
    tag1_fold <= band_fold && chunk == 4'd0;
    tag1_fold_mask <= fold_mask;
    tag2_load_low <= tag1_load_low;
    tag2_load_high <= tag1_load_high;
    tag2_land <= tag1_land;
    tag2_final <= tag1_final;
    tag2_base_low <= tag1_base_low;
    tag2_base_high <= tag1_base_high;
    tag2_block <= tag1_block;
    tag2_mask <= tag1_mask;
    tag2_fold <= tag1_fold;
    tag2_fold_mask <= tag1_fold_mask;
    shadow_block <= tag2_block;
    shadow_mask <= tag2_mask;
    shadow_fold <= tag2_fold;
    shadow_fold_block <= half_ring[2:0];
    shadow_fold_mask <= tag2_fold_mask;
  end

  // read crossbar, registered at the banks
  logic [2:0]   rotate;
  logic [511:0] rotate_one;
  logic [511:0] rotate_two;
  logic [511:0] rotated;

  // lane l takes banks base + 2l and base + 2l + 1, so one rotation serves every lane
  assign rotate = tag2_load_low ? tag2_base_low : tag2_base_high - 3'd1;
  assign rotate_one = rotate[0] ? {bank_rdata[63:0], bank_rdata[511:64]} : bank_rdata;
  assign rotate_two = rotate[1] ? {rotate_one[127:0], rotate_one[511:128]} : rotate_one;
  assign rotated = rotate[2] ? {rotate_two[255:0], rotate_two[511:256]} : rotate_two;

  for (genvar l = 0; l < LANES; l++) begin : g_cross
    always_ff @(posedge clk) begin
      if (tag2_valid && tag2_load_low) begin
        shadow_data[128*l +: 64] <= rotated[128*l +: 64];
      end
      if (tag2_valid && tag2_load_high) begin
        shadow_data[128*l+64 +: 64] <= rotated[128*l+64 +: 64];
      end
    end
  end

  // shadow window of the next column, and of the one read early behind it
  logic [4:0]  next_rows;
  logic [1:0]  next_offset;
  logic [3:0]  next_chunks;
  logic        next_band_end;
  logic        next_layer_end;
  logic [3:0]  next_group;
  logic [4:0]  pending_rows;
  logic [1:0]  pending_offset;
  logic [3:0]  pending_chunks;
  logic        pending_band_end;
  logic        pending_layer_end;
  logic [3:0]  pending_group;
  logic        start_column;
  logic        start_next;

  assign shadow_now = shadow_ready || tag3_final;
  assign start_column = go && first_read;
  assign start_next = start_column && (shadow_free || transfer_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_free <= 1'b1;
      shadow_ready <= 1'b0;
      pending <= 1'b0;
    end else begin
      shadow_ready <= !transfer_now && shadow_now;
      if (transfer_now) begin
        shadow_free <= !pending;
        pending <= 1'b0;
      end
      if (start_column) begin
        shadow_free <= 1'b0;
        if (!start_next) begin
          pending <= 1'b1;
        end
      end
    end
    if (start_next) begin
      next_rows <= band_rows;
      next_offset <= band_offset;
      next_chunks <= band_chunks;
      next_band_end <= column == band_span - 9'd1;
      next_layer_end <= column == band_span - 9'd1 && band_final;
      next_group <= band_group[3:0];
    end else if (transfer_now) begin
      next_rows <= pending_rows;
      next_offset <= pending_offset;
      next_chunks <= pending_chunks;
      next_band_end <= pending_band_end;
      next_layer_end <= pending_layer_end;
      next_group <= pending_group;
    end
    if (start_column && !start_next) begin
      pending_rows <= band_rows;
      pending_offset <= band_offset;
      pending_chunks <= band_chunks;
      pending_band_end <= column == band_span - 9'd1;
      pending_layer_end <= column == band_span - 9'd1 && band_final;
      pending_group <= band_group[3:0];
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
  logic [4:0] rows_left;
  logic [1:0] steps_left;
  logic       near_end;
  logic       credit_left;
  logic [5:0] queued;

  assign phase_end = step == last_phase;
  assign row_end = out_row == cur_rows - 5'd1;
  assign queued = {1'b0, inflight} + {1'b0, egress_count};
  assign credit = queued < 6'd14;
  assign issue_now = active && (step != 2'd0 || credit);
  assign taps_ok = vtap_ok && vtap_group == next_group;
  assign transfer_now = shadow_now && taps_ok && (!active || (issue_now && phase_end && row_end));
  assign tap_request = shadow_now && !active && !taps_ok;
  assign tap_group = next_group;

  // The first read of the column after next may go two cycles before the
  // shadow is copied, since its data lands after the copy. It goes only when
  // the copy is sure within two cycles: the lane is idle, or has at most three
  // issues left with credit for all of them.
  assign rows_left = cur_rows - 5'd1 - out_row;
  assign steps_left = last_phase - step;
  assign near_end = (rows_left == 5'd0 && steps_left != 2'd3)
                    || (last_phase == 2'd0 && rows_left <= 5'd2)
                    || (last_phase == 2'd1 && rows_left == 5'd1 && step == 2'd1);
  assign credit_left = (last_phase == 2'd0) ? queued + {1'b0, rows_left} <= 6'd13 : queued <= 6'd13;
  assign early_ok = !shadow_free && taps_ok && (!active || (near_end && credit_left));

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
    for (int b = 0; b < 7; b++) begin
      transfer_keep[b] <= b < int'(next_chunks);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      vtap_ok <= 1'b0;
      inflight <= '0;
    end else begin
      inflight <= inflight + {4'd0, issue_now && step == 2'd0} - {4'd0, result_valid};
      if (layer_go) begin
        vtap_ok <= 1'b0;
      end else if (tap_done) begin
        vtap_ok <= 1'b1;
        vtap_group <= next_group;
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
