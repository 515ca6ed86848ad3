module reorder_buffer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [3:0]   slice_valid,
  output logic [3:0]   slice_ready,
  input  logic [127:0] slice_data,
  input  logic [3:0]   slice_last,

  input  logic         layer_start,
  input  logic [11:0]  layer_width,
  input  logic [11:0]  layer_height,
  input  logic [4:0]   layer_band,
  input  logic [4:0]   layer_groups,
  input  logic [10:0]  layer_strips,
  input  logic [7:0]   layer_pairs,
  input  logic [10:0]  layer_wide,
  input  logic         layer_error,
  output logic         layer_done,

  input  logic         reject_valid,
  output logic         reject_ready,
  input  logic [6:0]   reject_reason,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [258:0] beat_data
);

  // band table, one entry for each slot of the banks
  localparam int SLOTS = 4;

  logic [SLOTS-1:0] info_valid;
  logic [4:0]       info_last_row [SLOTS];
  logic [8:0]       info_last_col [SLOTS];
  logic [8:0]       info_last_col_next [SLOTS];
  logic [3:0]       info_row_pairs [SLOTS];
  logic [3:0]       info_row_pairs_next [SLOTS];
  logic [7:0]       info_base [SLOTS];
  logic [7:0]       info_base_next [SLOTS];
  logic [6:0]       info_last_pair [SLOTS];
  logic [SLOTS-1:0] info_last;
  logic [SLOTS-1:0] info_behind;
  logic [3:0]       written [SLOTS];
  logic [3:0]       read_done [SLOTS];

  logic [SLOTS-1:0] fill_slot;
  logic [SLOTS-1:0] free_slot;

  // The bands follow each other around each bank as a ring of 256 words. A
  // writer may start the next band while the oldest band still drains to the
  // egress, and it waits only for words that the oldest band still holds.
  logic [7:0]  next_base;
  logic [1:0]  oldest;
  logic [1:0]  oldest_next;

  // band walker
  logic        walk_active;
  logic        walk_ready;
  logic        walk_sized;
  logic [1:0]  walk_slot;
  logic [4:0]  walk_group;
  logic [10:0] walk_strip;
  logic [11:0] walk_x0;
  logic [11:0] walk_y0;
  logic [9:0]  walk_span;
  logic [11:0] width_left;
  logic [11:0] height_left;
  logic [8:0]  band_cols;
  logic [4:0]  band_rows;
  logic [10:0] last_strip_index;
  logic [4:0]  last_group_index;
  logic        last_band_row;
  logic        last_strip;
  logic        last_group;
  logic        fill;

  logic [11:0] width;
  logic [11:0] height;
  logic [4:0]  band;
  logic [7:0]  pairs;
  logic [10:0] wide;

  assign fill = walk_active && walk_ready && !info_valid[walk_slot];

  // ring bookkeeping: the next band's first word and the oldest band
  logic [3:0] band_row_pairs;
  logic [7:0] band_col_pairs;

  assign band_row_pairs = band_rows[4:1] + {3'd0, band_rows[0]};
  assign band_col_pairs = band_cols[8:1] + {7'd0, band_cols[0]};
  assign oldest_next = (!rst_n || layer_start) ? 2'd0 : oldest + {1'b0, free_slot[oldest]};

  always_ff @(posedge core_clk) begin
    oldest <= oldest_next;
    if (!rst_n || layer_start) begin
      next_base <= '0;
    end else if (fill) begin
      next_base <= next_base + 8'(band_row_pairs * band_col_pairs);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_ready <= 1'b0;
      walk_sized <= 1'b0;
      walk_slot <= '0;
      walk_group <= '0;
      walk_strip <= '0;
      walk_x0 <= '0;
      walk_y0 <= '0;
      walk_span <= '0;
      width_left <= '0;
      height_left <= '0;
      band_cols <= '0;
      band_rows <= '0;
      last_band_row <= 1'b0;
      last_strip <= 1'b0;
      last_group <= 1'b0;
      last_strip_index <= '0;
      last_group_index <= '0;
      width <= '0;
      height <= '0;
      band <= '0;
      pairs <= '0;
      wide <= '0;
    end else if (layer_start) begin
      width <= layer_width;
      height <= layer_height;
      band <= layer_band;
      pairs <= layer_pairs;
      wide <= layer_wide;
      last_strip_index <= layer_strips - 11'd1;
      last_group_index <= layer_groups - 5'd1;
      walk_active <= 1'b1;
      walk_ready <= 1'b0;
      walk_sized <= 1'b0;
      walk_slot <= '0;
      walk_group <= '0;
      walk_strip <= '0;
      walk_x0 <= '0;
      walk_y0 <= '0;
    end else if (walk_active) begin
      // two steps to size the next band, then wait for a free slot
      if (!walk_sized) begin
        walk_span <= {({1'b0, pairs} + {8'd0, walk_strip < wide}), 1'b0};
        width_left <= width - walk_x0;
        height_left <= height - walk_y0;
        last_strip <= walk_strip == last_strip_index;
        last_group <= walk_group == last_group_index;
        walk_sized <= 1'b1;
      end else if (!walk_ready) begin
        band_cols <= {2'd0, walk_span} > width_left ? width_left[8:0] : walk_span[8:0];
        band_rows <= height_left > {7'd0, band} ? band : height_left[4:0];
        last_band_row <= height_left <= {7'd0, band};
        walk_ready <= 1'b1;
      end else if (fill) begin
        walk_ready <= 1'b0;
        walk_sized <= 1'b0;
        walk_slot <= walk_slot + 2'd1;
        if (!last_band_row) begin
          walk_y0 <= walk_y0 + {7'd0, band};
        end else begin
          walk_y0 <= '0;
          if (!last_strip) begin
            walk_strip <= walk_strip + 11'd1;
            walk_x0 <= walk_x0 + {2'd0, walk_span};
          end else begin
            walk_strip <= '0;
            walk_x0 <= '0;
            if (!last_group) begin
              walk_group <= walk_group + 5'd1;
            end else begin
              walk_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // slot states
  for (genvar h = 0; h < SLOTS; h++) begin : g_slot
    assign fill_slot[h] = fill && walk_slot == h;
    assign free_slot[h] = info_valid[h] && &read_done[h];
    assign info_last_col_next[h] = !rst_n ? 9'd0 : fill_slot[h] ? band_cols - 9'd1 : info_last_col[h];
    assign info_row_pairs_next[h] = fill_slot[h] ? band_row_pairs : info_row_pairs[h];
    assign info_base_next[h] = fill_slot[h] ? next_base : info_base[h];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        info_valid[h] <= 1'b0;
        info_last_row[h] <= '0;
        info_row_pairs[h] <= '0;
        info_last_pair[h] <= '0;
        info_last[h] <= 1'b0;
      end else if (fill_slot[h]) begin
        info_valid[h] <= 1'b1;
        info_last_row[h] <= band_rows - 5'd1;
        info_row_pairs[h] <= band_row_pairs;
        info_last_pair[h] <= band_cols[7:1] + {6'd0, band_cols[0]} - 7'd1;
        info_last[h] <= last_band_row && last_strip && last_group;
      end else if (free_slot[h]) begin
        info_valid[h] <= 1'b0;
      end
    end

    // a one-row band is read behind its writes, and so is the band before it,
    // because the one-row band's writes leave too few port cycles to read a
    // whole band before the writer needs its slot
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        info_behind[h] <= 1'b0;
      end else if (fill && band_rows == 5'd1 && (walk_slot == 2'(h) || walk_slot - 2'd1 == 2'(h))) begin
        info_behind[h] <= 1'b1;
      end else if (fill_slot[h]) begin
        info_behind[h] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      info_last_col[h] <= info_last_col_next[h];
      info_base[h] <= info_base_next[h];
    end
  end

  // one bank per slice
  logic [3:0]   write_valid;
  logic [3:0]   read_issue;
  logic [3:0]   read_done_set [SLOTS];
  logic [3:0]   written_set [SLOTS];
  logic [3:0]   queue_nonempty;
  logic [63:0]  queue_head [4];
  logic [3:0]   queue_tag;
  logic [3:0]   end_mismatch;
  logic         assemble;

  for (genvar s = 0; s < 4; s++) begin : g_bank
    // column capture at the slice edge
    logic        word_valid;
    logic        word_ready;
    logic        word_last;
    logic [31:0] word;

    skid_buffer #(
      .WIDTH (33)
    ) u_capture (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .in_valid  (slice_valid[s]),
      .in_ready  (slice_ready[s]),
      .in_data   ({slice_last[s], slice_data[32 * s +: 32]}),
      .out_valid (word_valid),
      .out_ready (word_ready),
      .out_data  ({word_last, word}),
      .scan_en   (scan_en)
    );

    // write side, column by column
    logic [1:0]   write_slot;
    logic [1:0]   write_slot_next;
    logic [8:0]   write_col;
    logic [8:0]   write_col_next;
    logic [4:0]   write_row;
    logic [6:0]   col_base;
    logic [6:0]   col_base_next;
    logic [7:0]   room_need;
    logic [7:0]   room_span;
    logic         room_ok;
    logic [31:0]  hold [16];
    logic [31:0]  previous;
    logic [6:0]   write_offset;
    logic [7:0]   write_addr;
    logic [127:0] write_data;
    logic         take_word;
    logic         pair_col;
    logic         alone_col;
    logic         last_col;
    logic         last_row;
    logic [2:0]   row_pair;
    logic [63:0]  held;

    assign word_ready = info_valid[write_slot] && !written[write_slot][s] && room_ok;
    assign take_word = word_valid && word_ready;
    assign last_row = write_row == info_last_row[write_slot];
    assign alone_col = !write_col[0] && last_col;
    assign pair_col = write_col[0] || alone_col;
    assign row_pair = write_row[3:1];
    assign held = {hold[{row_pair, 1'b1}], hold[{row_pair, 1'b0}]};

    for (genvar h = 0; h < SLOTS; h++) begin : g_written
      assign written_set[h][s] = take_word && last_col && last_row && write_slot == h;
    end

    // holding register, one clock gate for each row
    for (genvar r = 0; r < 16; r++) begin : g_hold
      logic        hold_clk;
      logic [31:0] stored;

      clock_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (take_word && !pair_col && write_row[3:0] == r),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        stored <= word;
      end

      assign hold[r] = stored;
    end

    // a word holds rows 2r and 2r+1 of columns 2p and 2p+1
    logic previous_clk;
    logic write_clk;

    clock_gate u_previous_gate (
      .clk         (core_clk),
      .enable      (take_word && pair_col && !write_row[0]),
      .test_enable (scan_en),
      .gated_clk   (previous_clk)
    );

    clock_gate u_write_gate (
      .clk         (core_clk),
      .enable      (take_word && pair_col),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous <= word;
    end

    assign write_offset = col_base + {4'd0, row_pair};

    always_ff @(posedge write_clk) begin
      write_addr <= info_base[write_slot] + {1'b0, write_offset};
      if (write_row[0]) begin
        write_data <= alone_col ? {32'd0, word, 32'd0, previous} : {word, held[63:32], previous, held[31:0]};
      end else begin
        write_data <= alone_col ? {96'd0, word} : {64'd0, word, held[31:0]};
      end
    end

    // the column compare is registered from the next column and slot,
    // because a live compare reaches the 128-bit write select too late
    always_comb begin
      write_col_next = write_col;
      write_slot_next = write_slot;
      if (!rst_n || layer_start) begin
        write_col_next = '0;
        write_slot_next = '0;
      end else if (take_word && last_row) begin
        if (last_col) begin
          write_col_next = '0;
          write_slot_next = write_slot + 2'd1;
        end else begin
          write_col_next = write_col + 9'd1;
        end
      end
    end

    always_comb begin
      col_base_next = col_base;
      if (!rst_n || layer_start) begin
        col_base_next = '0;
      end else if (take_word && last_row) begin
        if (last_col) begin
          col_base_next = '0;
        end else if (pair_col) begin
          col_base_next = col_base + {3'd0, info_row_pairs[write_slot]};
        end
      end
    end

    // Words of a column pair are taken once the ring holds room for all of
    // them. The room is registered from the next column pair, slot and oldest
    // band; the writer's own band has the whole ring when it is the oldest.
    assign room_need = {1'b0, col_base_next} + {4'd0, info_row_pairs_next[write_slot_next]};
    assign room_span = info_base_next[oldest_next] - info_base_next[write_slot_next];

    always_ff @(posedge core_clk) begin
      write_col <= write_col_next;
      write_slot <= write_slot_next;
      col_base <= col_base_next;
      last_col <= write_col_next == info_last_col_next[write_slot_next];
      room_ok <= write_slot_next == oldest_next || room_need <= room_span;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || layer_start) begin
        write_valid[s] <= 1'b0;
        end_mismatch[s] <= 1'b0;
        write_row <= '0;
      end else begin
        write_valid[s] <= take_word && pair_col && (write_row[0] || last_row);
        end_mismatch[s] <= take_word && word_last != (last_col && last_row);
        if (take_word) begin
          if (!last_row) begin
            write_row <= write_row + 5'd1;
          end else begin
            write_row <= '0;
          end
        end
      end
    end

    // read side, row by row, waiting for the bank's own writes
    logic [1:0]   read_slot;
    logic [1:0]   read_slot_next;
    logic [4:0]   read_row;
    logic [6:0]   read_pair;
    logic [6:0]   read_pair_next;
    logic         read_clear;
    logic [7:0]   read_addr;
    logic         read_open;
    logic         read_last_pair;
    logic         read_last_row;
    logic         in_flight;
    logic         flight_odd;
    logic         flight_tag;
    logic [2:0]   queue_count;
    logic [1:0]   queue_write;
    logic [3:0]   queue_read;
    logic [64:0]  queue_word;
    logic [64:0]  queue [4];
    logic [127:0] bank_rdata;

    // at most three entries and one read in flight fill the four-entry queue
    assign read_open = read_clear && !read_done[read_slot][s];
    assign read_last_pair = read_pair == info_last_pair[read_slot];
    assign read_last_row = read_row == info_last_row[read_slot];
    assign read_issue[s] = read_open && !write_valid[s] && queue_count < 3'd3;

    for (genvar h = 0; h < SLOTS; h++) begin : g_read_done
      assign read_done_set[h][s] = read_issue[s] && read_last_pair && read_last_row && read_slot == h;
    end

    always_comb begin
      read_pair_next = read_pair;
      read_slot_next = read_slot;
      if (!rst_n || layer_start) begin
        read_pair_next = '0;
        read_slot_next = '0;
      end else if (read_issue[s]) begin
        read_pair_next = read_last_pair ? 7'd0 : read_pair + 7'd1;
        if (read_last_pair && read_last_row) begin
          read_slot_next = read_slot + 2'd1;
        end
      end
    end

    // the next read is cleared a cycle ahead once the bank holds its columns,
    // pair by pair in a band read behind its writes, else when the band is
    // whole; a slot that is freed at this edge holds no band of its own yet,
    // so its old written flag clears nothing
    always_ff @(posedge core_clk) begin
      read_slot <= read_slot_next;
      read_pair <= read_pair_next;
      if (!rst_n || layer_start) begin
        read_clear <= 1'b0;
      end else begin
        read_clear <= written[read_slot_next][s] && !free_slot[read_slot_next] || written_set[read_slot_next][s]
                      || info_behind[read_slot_next] && write_slot_next == read_slot_next
                         && write_col_next[8:1] > {1'b0, read_pair_next};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || layer_start) begin
        read_row <= '0;
        read_addr <= '0;
        in_flight <= 1'b0;
        flight_odd <= 1'b0;
        flight_tag <= 1'b0;
      end else begin
        in_flight <= read_issue[s];
        flight_odd <= read_row[0];
        flight_tag <= info_last[read_slot] && read_last_pair && read_last_row;
        if (read_issue[s]) begin
          if (!read_last_pair) begin
            read_addr <= read_addr + {4'd0, info_row_pairs[read_slot]};
          end else if (!read_last_row) begin
            read_row <= read_row + 5'd1;
            read_addr <= info_base[read_slot] + {4'd0, read_row[4:1] + {3'd0, read_row[0]}};
          end else begin
            read_row <= '0;
            read_addr <= info_base_next[read_slot_next];
          end
        end else if (read_row == 5'd0 && read_pair == 7'd0) begin
          // a band's first word, again each cycle until its slot is filled
          read_addr <= info_base_next[read_slot];
        end
      end
    end

    sram_256x128 u_bank (
      .clk   (core_clk),
      .ce    ((write_valid[s] || read_issue[s]) && !test_mode),
      .we    (write_valid[s]),
      .addr  (write_valid[s] ? write_addr : read_addr),
      .wdata (write_data),
      .rdata (bank_rdata)
    );

    // read data queue in front of the beat assembly
    for (genvar e = 0; e < 4; e++) begin : g_queue
      logic        queue_clk;
      logic [64:0] stored;

      clock_gate u_queue_gate (
        .clk         (core_clk),
        .enable      (in_flight && queue_write == e),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        stored <= {flight_tag, flight_odd ? bank_rdata[127:64] : bank_rdata[63:0]};
      end

      assign queue[e] = stored;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || layer_start) begin
        queue_count <= '0;
        queue_write <= '0;
        queue_read <= 4'd1;
      end else begin
        if (in_flight) begin
          queue_write <= queue_write + 2'd1;
        end
        if (assemble) begin
          queue_read <= {queue_read[2:0], queue_read[3]};
        end
        queue_count <= queue_count + {2'd0, in_flight} - {2'd0, assemble};
      end
    end

    // one-hot read pointer in front of the wide beat mux
    always_comb begin
      queue_word = '0;
      for (int e = 0; e < 4; e++) begin
        if (queue_read[e]) begin
          queue_word = queue_word | queue[e];
        end
      end
    end

    assign queue_nonempty[s] = queue_count != 3'd0;
    assign queue_head[s] = queue_word[63:0];
    assign queue_tag[s] = queue_word[64];
  end

  // band bookkeeping shared by the banks
  for (genvar h = 0; h < SLOTS; h++) begin : g_progress
    always_ff @(posedge core_clk) begin
      if (!rst_n || layer_start || free_slot[h]) begin
        written[h] <= '0;
        read_done[h] <= '0;
      end else begin
        written[h] <= written[h] | written_set[h];
        read_done[h] <= read_done[h] | read_done_set[h];
      end
    end
  end

  // beat assembly and rejected descriptors
  logic         out_ready;
  logic         out_valid;
  logic [258:0] out_data;
  logic         layer_active;
  logic         first_pending;
  logic         band_error;
  logic [255:0] assembled;

  for (genvar s = 0; s < 4; s++) begin : g_lane_bytes
    assign assembled[32 * s +: 32] = queue_head[s][31:0];
    assign assembled[128 + 32 * s +: 32] = queue_head[s][63:32];
  end

  assign assemble = layer_active && &queue_nonempty && out_ready;
  assign reject_ready = !layer_active && out_ready;
  assign out_valid = assemble || reject_valid && reject_ready;
  assign out_data = layer_active ? {queue_tag[0] && (layer_error || band_error), first_pending, queue_tag[0], assembled}
                                 : {2'b11, 1'b1, 249'd0, reject_reason};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      layer_active <= 1'b0;
      first_pending <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      layer_done <= assemble && queue_tag[0];
      if (layer_start) begin
        layer_active <= 1'b1;
        first_pending <= 1'b1;
      end else if (assemble) begin
        first_pending <= 1'b0;
        if (queue_tag[0]) begin
          layer_active <= 1'b0;
        end
      end
    end
  end

  // a slice's band end that disagrees with the banks' own count sets the layer's
  // error flag, and the word is still placed by the count
  always_ff @(posedge core_clk) begin
    if (!rst_n || layer_start) begin
      band_error <= 1'b0;
    end else begin
      band_error <= band_error || |end_mismatch;
    end
  end

  skid_buffer #(
    .WIDTH (259)
  ) u_out (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .scan_en   (scan_en)
  );

endmodule
