module slice_ingress #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [1:0]           in_kind,
  input  logic [63:0]          in_data,

  output logic                 desc_seen,
  output logic                 desc_done,
  output logic [11:0]          width,
  output logic [11:0]          height,
  output logic [4:0]           kernel,
  output logic [4:0]           band,
  output logic [8:0]           strip_max,
  output logic [4:0]           groups,
  output logic [3:0]           hshift,
  output logic [5:0]           vshift,
  output logic [7:0]           out_zp,
  output logic [7:0]           in_zp,
  output logic [15:0]          vmult,

  input  logic                 layer_go,
  input  logic [3:0]           reach,
  input  logic [10:0]          strip_count,
  input  logic [7:0]           pairs_low,
  input  logic [10:0]          strips_wide,

  output logic                 kern_we,
  output logic                 kern_select,
  output logic [5:0]           kern_addr,
  output logic [255:0]         kern_wdata,
  output logic [127:0]         kern_loaded,

  output logic                 row_we,
  output logic [7:0]           row_waddr,
  output logic [LANES*64-1:0]  row_wdata,
  output logic [8:0]           row_fill,
  input  logic                 row_read
);

  localparam int DEPTH = 4;

  // port capture
  logic        cap_valid;
  logic [1:0]  cap_kind;
  logic [63:0] cap_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= in_valid && in_ready;
    end
    cap_kind <= in_kind;
    cap_data <= in_data;
  end

  assign desc_seen = cap_valid && (cap_kind == 2'd1);

  // word queue
  logic [1:0]  queue_kind [DEPTH];
  logic [63:0] queue_data [DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        pop;
  logic [1:0]  head_kind;
  logic [63:0] head_data;
  logic        head_valid;

  assign head_valid = queue_count != 3'd0;
  assign head_kind = queue_kind[queue_read];
  assign head_data = queue_data[queue_read];
  assign queue_count_next = queue_count + {2'd0, cap_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (cap_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      // two words can still be on their way when ready falls
      in_ready <= queue_count_next <= 3'd1;
    end
    if (cap_valid) begin
      queue_kind[queue_write] <= cap_kind;
      queue_data[queue_write] <= cap_data;
    end
  end

  // layer state
  logic desc_second;
  logic layer_wait;
  logic layer_run;

  // kernel beats
  logic [1:0]   kern_word;
  logic [191:0] kern_buffer;

  // pixel walk
  logic        walk_restart;
  logic        walk_next;
  logic        walk_ready;
  logic        walk_last;
  logic [8:0]  walk_length;
  logic [1:0]  settle;
  logic [7:0]  row_beats;
  logic [7:0]  beat;
  logic [11:0] row;
  logic [4:0]  group;
  logic        take_pixel;
  logic        row_end;
  logic [LANES*48-1:0] assembly;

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
    .span        (),
    .length      (walk_length),
    .pad         ()
  );

  assign take_pixel = layer_run && walk_ready && (settle == 2'd0) && (row_fill < 9'd254);
  assign row_end = beat == row_beats - 8'd1;

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      case (head_kind)
        2'd0: pop = take_pixel || !(layer_run || layer_wait);
        default: pop = 1'b1;
      endcase
    end
  end

  assign walk_restart = layer_go || (pop && head_kind == 2'd0 && layer_run && row_end
                                     && row == height - 12'd1 && walk_last);
  assign walk_next = pop && head_kind == 2'd0 && layer_run && row_end
                     && row == height - 12'd1 && !walk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_second <= 1'b0;
      desc_done <= 1'b0;
      layer_wait <= 1'b0;
      layer_run <= 1'b0;
      kern_word <= '0;
      kern_loaded <= '0;
      row_we <= 1'b0;
      row_waddr <= '0;
      row_fill <= '0;
      settle <= '0;
      beat <= '0;
      row <= '0;
      group <= '0;
    end else begin
      desc_done <= 1'b0;
      row_we <= 1'b0;

      if (row_we) begin
        row_waddr <= row_waddr + 8'd1;
      end
      row_fill <= row_fill + {8'd0, row_we} - {8'd0, row_read};

      if (walk_restart || walk_next) begin
        settle <= 2'd2;
      end else if (walk_ready && settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (layer_go) begin
        layer_wait <= 1'b0;
        layer_run <= 1'b1;
        beat <= '0;
        row <= '0;
        group <= '0;
      end

      if (pop) begin
        case (head_kind)
          2'd1: begin
            desc_second <= !desc_second;
            if (desc_second) begin
              desc_done <= 1'b1;
              layer_wait <= 1'b1;
              layer_run <= 1'b0;
            end
          end
          2'd2: begin
            kern_word <= '0;
            kern_select <= head_data[6];
            kern_addr <= head_data[5:0];
          end
          2'd3: begin
            kern_word <= kern_word + 2'd1;
            if (kern_word == 2'd3) begin
              kern_loaded[{kern_select, kern_addr}] <= 1'b1;
            end
          end
          default: begin
            if (layer_run) begin
              beat <= row_end ? 8'd0 : beat + 8'd1;
              row_we <= row_end || (beat[1:0] == 2'd3);
              if (row_end) begin
                row <= (row == height - 12'd1) ? 12'd0 : row + 12'd1;
                if (row == height - 12'd1 && walk_last) begin
                  group <= group + 5'd1;
                  if (group == groups - 5'd1) begin
                    layer_run <= 1'b0;
                  end
                end
              end
            end
          end
        endcase
      end
    end
  end

  // descriptor fields
  always_ff @(posedge clk) begin
    if (pop && head_kind == 2'd1) begin
      if (!desc_second) begin
        width <= head_data[11:0];
        height <= head_data[27:16];
        kernel <= head_data[36:32];
        // A one-row band at K = 8, 16 or 24 runs as two rows on the same
        // ring, because a column of K rows spans one word more than its
        // cycle reads. The output order does not depend on the band height.
        band <= (head_data[44:40] == 5'd1 && head_data[34:32] == 3'd0) ? 5'd2 : head_data[44:40];
        strip_max <= head_data[56:48];
      end else begin
        groups <= head_data[4:0];
        hshift <= head_data[11:8];
        vshift <= head_data[21:16];
        out_zp <= head_data[31:24];
        in_zp <= head_data[39:32];
        vmult <= head_data[63:48];
      end
    end
  end

  // kernel words collect in order, the fourth goes straight to the memory
  assign kern_we = pop && head_kind == 2'd3 && kern_word == 2'd3;
  assign kern_wdata = {head_data, kern_buffer};

  always_ff @(posedge clk) begin
    if (pop && head_kind == 2'd3) begin
      case (kern_word)
        2'd0: kern_buffer[63:0] <= head_data;
        2'd1: kern_buffer[127:64] <= head_data;
        2'd2: kern_buffer[191:128] <= head_data;
        default: ;
      endcase
    end
  end

  // band rows, eight pixels a memory word
  always_ff @(posedge clk) begin
    if (walk_ready && settle == 2'd1) begin
      row_beats <= walk_length[8:1] + {7'd0, walk_length[0]};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] pair;
    logic [63:0] word;

    assign pair = {head_data[32+8*l +: 8], head_data[8*l +: 8]};

    // constant slices only, because a variable-offset write comes out of synthesis as a
    // select with a negative base, which the simulator reads as wholly out of range
    always_comb begin
      word = {16'd0, assembly[48*l +: 48]};
      case (beat[1:0])
        2'd0: word[15:0] = pair;
        2'd1: word[31:16] = pair;
        2'd2: word[47:32] = pair;
        default: word[63:48] = pair;
      endcase
    end

    always_ff @(posedge clk) begin
      if (pop && head_kind == 2'd0 && layer_run) begin
        case (beat[1:0])
          2'd0: assembly[48*l +: 16] <= pair;
          2'd1: assembly[48*l+16 +: 16] <= pair;
          2'd2: assembly[48*l+32 +: 16] <= pair;
          default: ;
        endcase
        row_wdata[64*l +: 64] <= word;
      end
    end
  end

endmodule
