module hpass_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         layer_go,
  input  logic [1:0]   last_phase,
  input  logic [3:0]   hshift,
  input  logic [7:0]   in_zp,
  input  logic [5:0]   ring_words,
  input  logic [6:0]   ring_rows,
  input  logic [11:0]  release_seq,
  input  logic [11:0]  part_seq,
  input  logic [8:0]   part_columns,
  input  logic [8:0]   part_span,

  input  logic [63:0]  row_rdata,
  input  logic         feed_valid,
  input  logic [3:0]   feed_count,
  input  logic         feed_first,
  input  logic         feed_last,
  input  logic         feed_shadow,
  input  logic [8:0]   feed_span,
  input  logic [2:0]   feed_offset,
  input  logic [5:0]   feed_slot,
  input  logic [11:0]  feed_seq,
  input  logic [3:0]   feed_group,
  output logic         room,
  output logic         start_ready,
  input  logic         start_all,

  input  logic         tap_load,
  input  logic [255:0] tap_data,
  input  logic [31:0]  tap_mask,
  output logic         tap_request,
  output logic [3:0]   tap_group_wanted,

  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [6:0]   wr_addr,
  output logic [1:0]   wr_slot,
  output logic [15:0]  wr_data,
  output logic         wr_end,
  input  logic         stall
);

  localparam int DEPTH = 4;
  localparam int STAGES = 7;

  // one gate per stage keeps the stall fanout small
  logic [STAGES-1:0] gclk;
  logic              hold;

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!hold || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gclk[s])
    );
  end

  // band-row word to chunk
  logic        f_valid;
  logic [63:0] f_data;
  logic [3:0]  f_count;
  logic [36:0] f_tag;
  logic [71:0] f_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= feed_valid;
    end
    f_data <= row_rdata;
    f_count <= feed_count;
    f_tag <= {feed_shadow, feed_first, feed_last, feed_span, feed_offset, feed_slot, feed_seq, feed_group};
  end

  for (genvar i = 0; i < 8; i++) begin : g_value
    assign f_chunk[9*i +: 9] = (i < f_count) ? {f_data[8*i+7], f_data[8*i +: 8]} - {in_zp[7], in_zp} : 9'd0;
  end

  // chunk queue
  logic [108:0] queue [DEPTH];
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_count;
  logic         pop;
  logic         head_valid;
  logic [71:0]  head_data;
  logic         head_shadow;
  logic         head_first;
  logic         head_last;
  logic [8:0]   head_span;
  logic [2:0]   head_offset;
  logic [5:0]   head_slot;
  logic [11:0]  head_seq;
  logic [3:0]   head_group;

  assign head_valid = queue_count != 3'd0;
  assign {head_shadow, head_first, head_last, head_span, head_offset, head_slot, head_seq, head_group, head_data}
    = queue[queue_read];
  assign room = queue_count <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (f_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, f_valid} - {2'd0, pop};
    end
    if (f_valid) begin
      queue[queue_write] <= {f_tag, f_chunk};
    end
  end

  // taps, loaded outside the stall
  logic [7:0] tap [32];
  logic       tap_ok;
  logic [3:0] tap_group;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_go) begin
      tap_ok <= 1'b0;
    end else if (tap_load) begin
      tap_ok <= 1'b1;
    end
    if (tap_load) begin
      tap_group <= tap_group_wanted;
    end
  end

  for (genvar t = 0; t < 32; t++) begin : g_tap
    always_ff @(posedge clk) begin
      if (tap_load) begin
        tap[t] <= tap_data[8*t +: 8] & {8{tap_mask[t]}};
      end
    end
  end

  // window control
  logic        active;
  logic [8:0]  column;
  logic [8:0]  span;
  logic [1:0]  phase;
  logic [2:0]  offset;
  logic        more;
  logic [7:0]  word;
  logic [1:0]  slot_low;
  logic [2:0]  fill;
  logic        full;
  logic        tail_seen;
  logic [8:0]  next_span;
  logic [2:0]  next_offset;
  logic [5:0]  next_slot;
  logic [11:0] next_seq;
  logic [3:0]  next_group;
  logic [8:0]  window [40];
  logic [8:0]  shadow [40];

  logic        phase_end;
  logic        column_end;
  logic        shift;
  logic        need_append;
  logic        issue;
  logic        start;
  logic        shadow_load;
  logic        seq_ok;
  logic        taps_ok;
  logic [11:0] seq_ahead;
  logic [11:0] part_ahead;
  logic [11:0] row_seq;
  logic        start_late;

  assign phase_end = phase == last_phase;
  assign column_end = column == span - 9'd1;
  assign shift = phase_end && !column_end && offset == 3'd7;
  assign need_append = shift && more;
  assign issue = active && (!need_append || (head_valid && !head_shadow));
  // A row starts once the vertical pass has released its ring slot, or once
  // only the loaded band still reads the slot; its writes then wait behind
  // that band's reads, column by column, at the write stage.
  assign seq_ahead = next_seq - release_seq;
  assign part_ahead = next_seq - part_seq;
  assign seq_ok = seq_ahead < {5'd0, ring_rows} || part_ahead < {5'd0, ring_rows};
  assign taps_ok = tap_ok && tap_group == next_group;
  // The lanes start each row together, so that their writes stay in step
  // and never meet on a bank. Taps load one lane at a time, which would
  // otherwise leave each lane three cycles behind the one before. A lane
  // that holds through a common start takes it late, at its first cycle
  // without a hold, and offers no start until then.
  assign start_ready = full && seq_ok && taps_ok && !start_late && (!active || (issue && phase_end && column_end));
  assign start = start_all || start_late;
  assign shadow_load = head_valid && head_shadow && !full;
  assign pop = (shadow_load || (issue && need_append)) && !hold;

  assign tap_request = full && !active && !taps_ok;

  assign tap_group_wanted = next_group;

  always_ff @(posedge gclk[0]) begin
    if (!rst_n) begin
      active <= 1'b0;
      fill <= '0;
      full <= 1'b0;
      tail_seen <= 1'b0;
    end else begin
      if (shadow_load) begin
        fill <= fill + 3'd1;
        full <= head_last || fill == 3'd4;
        tail_seen <= head_last;
        if (head_first) begin
          next_span <= head_span;
          next_offset <= head_offset;
          next_slot <= head_slot;
          next_seq <= head_seq;
          next_group <= head_group;
        end
      end

      if (start) begin
        active <= 1'b1;
        column <= '0;
        phase <= '0;
        offset <= next_offset;
        more <= !tail_seen;
        span <= next_span;
        word <= {4'd0, next_slot[5:2]};
        row_seq <= next_seq;
        slot_low <= next_slot[1:0];
        fill <= '0;
        full <= 1'b0;
        tail_seen <= 1'b0;
      end else if (issue) begin
        phase <= phase + 2'd1;
        if (phase_end) begin
          phase <= '0;
          if (column_end) begin
            active <= 1'b0;
          end else begin
            column <= column + 9'd1;
            offset <= offset + 3'd1;
            word <= word + {2'd0, ring_words};
            if (need_append) begin
              more <= !head_last;
            end
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_block
    for (genvar i = 0; i < 8; i++) begin : g_entry
      always_ff @(posedge gclk[0]) begin
        if (shadow_load && fill == b) begin
          shadow[8*b+i] <= head_data[9*i +: 9];
        end
        if (start) begin
          window[8*b+i] <= (b < fill) ? shadow[8*b+i] : 9'd0;
        end else if (issue && shift) begin
          if (b == 4) begin
            window[8*b+i] <= need_append ? head_data[9*i +: 9] : 9'd0;
          end else begin
            window[8*b+i] <= window[8*b+8+i];
          end
        end
      end
    end
  end

  // operands
  logic [8:0]  pick [16];
  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic [31:0] op_tag;
  logic [8:0]  op_value [8];
  logic [7:0]  op_tap [8];

  for (genvar i = 0; i < 16; i++) begin : g_pick
    assign pick[i] = window[8*phase+i];
  end

  always_ff @(posedge gclk[1]) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
    op_first <= phase == 2'd0;
    op_last <= phase_end;
    op_tag <= {row_seq, column, word, slot_low, phase_end && column_end};
    for (int j = 0; j < 8; j++) begin
      op_value[j] <= pick[offset+j];
      op_tap[j] <= tap[8*phase+j];
    end
  end

  // products
  logic        mul_valid;
  logic        mul_first;
  logic        mul_last;
  logic [31:0] mul_tag;
  logic [16:0] product [8];

  always_ff @(posedge gclk[2]) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_valid;
    end
    mul_first <= op_first;
    mul_last <= op_last;
    mul_tag <= op_tag;
    for (int j = 0; j < 8; j++) begin
      product[j] <= 17'($signed(op_value[j]) * $signed(op_tap[j]));
    end
  end

  // adder tree
  logic        add_valid;
  logic        add_first;
  logic        add_last;
  logic [31:0] add_tag;
  logic [18:0] sum_low;
  logic [18:0] sum_high;

  always_ff @(posedge gclk[3]) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= mul_valid;
    end
    add_first <= mul_first;
    add_last <= mul_last;
    add_tag <= mul_tag;
    sum_low <= 19'($signed(product[0])) + 19'($signed(product[1])) + 19'($signed(product[2])) + 19'($signed(product[3]));
    sum_high <= 19'($signed(product[4])) + 19'($signed(product[5])) + 19'($signed(product[6])) + 19'($signed(product[7]));
  end

  // accumulate over the phases
  logic        acc_valid;
  logic [31:0] acc_tag;
  logic [21:0] acc;

  always_ff @(posedge gclk[4]) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= add_valid && add_last;
    end
    if (add_valid) begin
      acc <= (add_first ? 22'd0 : acc) + 22'($signed(sum_low)) + 22'($signed(sum_high));
      acc_tag <= add_tag;
    end
  end

  // rounding shift and saturation
  logic        round_valid;
  logic [31:0] round_tag;
  logic [22:0] rounded;
  logic [22:0] shifted;
  logic        wr_full;
  logic [11:0] wr_seq;
  logic [8:0]  wr_column;

  always_ff @(posedge gclk[5]) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= acc_valid;
    end
    round_tag <= acc_tag;
    rounded <= 23'($signed(acc)) + ((hshift == 4'd0) ? 23'd0 : (23'd1 << (hshift - 4'd1)));
  end

  assign shifted = $signed(rounded) >>> hshift;

  always_ff @(posedge gclk[6]) begin
    if (!rst_n) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= round_valid;
    end
    if ($signed(shifted) > 23'sd32767) begin
      wr_data <= 16'h7fff;
    end else if ($signed(shifted) < -23'sd32768) begin
      wr_data <= 16'h8000;
    end else begin
      wr_data <= shifted[15:0];
    end
    wr_bank <= round_tag[5:3] + 3'(2 * LANE);
    wr_addr <= {2'(LANE), round_tag[10:6]};
    wr_slot <= round_tag[2:1];
    wr_end <= round_tag[0];
    wr_seq <= round_tag[31:20];
    wr_column <= round_tag[19:11];
  end

  // Column clearance of the write stage, taken a cycle ahead for the write
  // that holds there or the one that moves in. Releases only grow, so a
  // clearance taken a cycle early still holds. A column is clear once the
  // band that last reads the slot has issued its reads of that column, two
  // cycles before the write's edge at the earliest.
  logic        wr_ok;
  logic        held_clear;
  logic        next_clear;

  function automatic logic clear(input logic [11:0] seq, input logic [8:0] column);
    logic [11:0] free;
    logic [11:0] part;
    free = seq - release_seq;
    part = seq - part_seq;
    return free < {5'd0, ring_rows}
           || (part < {5'd0, ring_rows} && (column < part_columns || column >= part_span));
  endfunction

  // both clearances are taken in parallel, and the hold only picks one
  assign held_clear = clear(wr_seq, wr_column);
  assign next_clear = clear(round_tag[31:20], round_tag[19:11]);

  always_ff @(posedge clk) begin
    if (!rst_n || layer_go) begin
      wr_ok <= 1'b0;
    end else begin
      wr_ok <= hold ? held_clear : next_clear;
    end
  end

  // a write that waits for its slot holds the whole pipeline, as a lost bank does
  assign wr_valid = wr_full && wr_ok;
  assign hold = stall || (wr_full && !wr_ok);

  // a start missed under the hold, kept on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n || layer_go) begin
      start_late <= 1'b0;
    end else begin
      start_late <= start && hold;
    end
  end

endmodule
