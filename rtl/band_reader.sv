module band_reader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        layer_go,
  input  logic [11:0] width,
  input  logic [11:0] height,
  input  logic [4:0]  kernel,
  input  logic [3:0]  reach,
  input  logic [4:0]  groups,
  input  logic [6:0]  ring_rows,
  input  logic [10:0] strip_count,
  input  logic [7:0]  pairs_low,
  input  logic [10:0] strips_wide,

  input  logic [8:0]  row_fill,
  input  logic        row_write,
  input  logic        room,
  output logic        row_read,
  output logic [7:0]  row_raddr,

  output logic        feed_valid,
  output logic [3:0]  feed_count,
  output logic        feed_first,
  output logic        feed_last,
  output logic        feed_shadow,
  output logic [8:0]  feed_span,
  output logic [2:0]  feed_offset,
  output logic [5:0]  feed_slot,
  output logic [11:0] feed_seq,
  output logic [3:0]  feed_group
);

  logic        walk_restart;
  logic        walk_next;
  logic        walk_ready;
  logic        walk_last;
  logic [8:0]  walk_span;
  logic [8:0]  walk_length;
  logic [3:0]  walk_pad;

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
    .length      (walk_length),
    .pad         (walk_pad)
  );

  // per strip
  logic [1:0]  settle;
  logic [5:0]  words;
  logic [1:0]  lead;
  logic [2:0]  offset;
  logic [5:0]  chunks;
  logic [3:0]  tail;
  logic [9:0]  extent;

  always_ff @(posedge clk) begin
    words <= walk_length[8:3] + {5'd0, walk_length[2:0] != 3'd0};
    lead <= (walk_pad == 4'd0) ? 2'd0 : (walk_pad <= 4'd8) ? 2'd1 : 2'd2;
    offset <= 3'd0 - walk_pad[2:0];
    tail <= (walk_length[2:0] == 3'd0) ? 4'd8 : {1'b0, walk_length[2:0]};
    extent <= {7'd0, offset} + {1'b0, walk_span} + {5'd0, kernel} + 10'd6;
    chunks <= extent[8:3];
  end

  // walk over groups, strips, rows and chunks
  logic       run;
  logic [5:0] chunk;
  logic [5:0] word;
  logic [11:0] row;
  logic [4:0] group;
  logic [11:0] seq;
  logic [5:0] slot;
  logic       from_memory;
  logic       go;
  logic       row_done;
  logic       strip_done;

  assign from_memory = ({4'd0, chunk} >= {6'd0, lead}) && (word < words);
  assign go = run && walk_ready && (settle == 2'd0) && room
              && (!from_memory || (row_fill != 9'd0 && !row_write));
  assign row_done = go && (chunk == chunks - 6'd1);
  assign strip_done = row_done && (row == height - 12'd1);

  assign walk_restart = layer_go || (strip_done && walk_last);
  assign walk_next = strip_done && !walk_last;
  assign row_read = go && from_memory;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      settle <= '0;
      chunk <= '0;
      word <= '0;
      row <= '0;
      group <= '0;
      seq <= '0;
      slot <= '0;
      row_raddr <= '0;
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= go;

      if (walk_restart || walk_next) begin
        settle <= 2'd3;
      end else if (walk_ready && settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (layer_go) begin
        run <= 1'b1;
        chunk <= '0;
        word <= '0;
        row <= '0;
        group <= '0;
        seq <= '0;
        slot <= '0;
      end else if (go) begin
        if (from_memory) begin
          row_raddr <= row_raddr + 8'd1;
          word <= word + 6'd1;
        end
        chunk <= chunk + 6'd1;
        if (row_done) begin
          chunk <= '0;
          word <= '0;
          seq <= seq + 12'd1;
          slot <= (slot == ring_rows[5:0] - 6'd1) ? 6'd0 : slot + 6'd1;
          row <= (row == height - 12'd1) ? 12'd0 : row + 12'd1;
          if (strip_done && walk_last) begin
            group <= group + 5'd1;
            if (group == groups - 5'd1) begin
              run <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    feed_count <= !from_memory ? 4'd0 : (word == words - 6'd1) ? tail : 4'd8;
    feed_first <= chunk == 6'd0;
    feed_last <= chunk == chunks - 6'd1;
    feed_shadow <= chunk < 6'd5;
    feed_span <= walk_span;
    feed_offset <= offset;
    feed_slot <= slot;
    feed_seq <= seq;
    feed_group <= group[3:0];
  end

endmodule
