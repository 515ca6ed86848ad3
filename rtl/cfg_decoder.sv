module cfg_decoder (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [267:0] beat_data,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [266:0] cmd_data,

  output logic         layer_start,
  output logic [11:0]  layer_width,
  output logic [11:0]  layer_height,
  output logic [4:0]   layer_band,
  output logic [4:0]   layer_groups,
  output logic [10:0]  layer_strips,
  output logic [7:0]   layer_pairs,
  output logic [10:0]  layer_wide,
  output logic         layer_error,

  output logic         reject_valid,
  input  logic         reject_ready,
  output logic [6:0]   reject_reason,

  input  logic         layer_done,
  input  logic         slices_idle
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_KERNEL = 2'd2;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_CHECK,
    ST_JUDGE,
    ST_DECIDE,
    ST_REJECT,
    ST_ACCEPT,
    ST_LAYER
  } state_t;

  typedef enum logic [2:0] {
    CT_IDLE,
    CT_GEOMETRY,
    CT_PREPARE,
    CT_SUM,
    CT_MULTIPLY_HEIGHT,
    CT_MULTIPLY_GROUPS,
    CT_READY
  } count_state_t;

  state_t       state;
  count_state_t count_state;

  logic [255:0] beat;
  logic         beat_last;
  logic [1:0]   beat_kind;
  logic         beat_select;
  logic [7:0]   beat_channel;

  logic [127:0] descriptor;
  logic [15:0]  desc_width;
  logic [15:0]  desc_height;
  logic [7:0]   desc_kernel;
  logic [7:0]   desc_band;
  logic [15:0]  desc_strip;
  logic [7:0]   desc_groups;
  logic [7:0]   desc_hshift;
  logic [7:0]   desc_vshift;

  logic         outstanding;
  logic         first_pixel_seen;

  assign beat = beat_data[255:0];
  assign beat_last = beat_data[256];
  assign beat_kind = beat_data[258:257];
  assign beat_select = beat_data[259];
  assign beat_channel = beat_data[267:260];

  assign desc_width = descriptor[15:0];
  assign desc_height = descriptor[31:16];
  assign desc_kernel = descriptor[39:32];
  assign desc_band = descriptor[47:40];
  assign desc_strip = descriptor[63:48];
  assign desc_groups = descriptor[71:64];
  assign desc_hshift = descriptor[79:72];
  assign desc_vshift = descriptor[87:80];

  // descriptor check, two stages
  logic        bad_width;
  logic        bad_height;
  logic        bad_kernel;
  logic        bad_band;
  logic        bad_groups;
  logic        bad_shift;
  logic        bad_strip_range;
  logic [4:0]  ring_quarters;
  logic [8:0]  strip_limit;
  logic [6:0]  reason;
  logic [6:0]  ring_span;

  assign ring_span = {desc_band[5:0], 1'b0} + desc_kernel[6:0] + 7'd2;

  // largest S with S x 4q <= 1024, for ring quarters q = R / 4
  always_comb begin
    case (ring_quarters)
      5'd1: strip_limit = 9'd256;
      5'd2: strip_limit = 9'd128;
      5'd3: strip_limit = 9'd85;
      5'd4: strip_limit = 9'd64;
      5'd5: strip_limit = 9'd51;
      5'd6: strip_limit = 9'd42;
      5'd7: strip_limit = 9'd36;
      5'd8: strip_limit = 9'd32;
      5'd9: strip_limit = 9'd28;
      5'd10: strip_limit = 9'd25;
      5'd11: strip_limit = 9'd23;
      5'd12: strip_limit = 9'd21;
      5'd13: strip_limit = 9'd19;
      5'd14: strip_limit = 9'd18;
      5'd15: strip_limit = 9'd17;
      5'd16: strip_limit = 9'd16;
      default: strip_limit = 9'd0;
    endcase
  end

  // beat handling
  logic pass_pixel;
  logic pass_kernel;
  logic drop_beat;
  logic flag_error;
  logic push_descriptor;
  logic take_descriptor;
  logic last_pixel;

  always_comb begin
    pass_pixel = 1'b0;
    pass_kernel = 1'b0;
    drop_beat = 1'b0;
    flag_error = 1'b0;
    take_descriptor = 1'b0;
    if (beat_valid) begin
      if (state == ST_IDLE) begin
        if (beat_kind == KIND_DESCRIPTOR) begin
          take_descriptor = !outstanding && slices_idle;
        end else begin
          drop_beat = 1'b1;
        end
      end else if (state == ST_LAYER) begin
        if (beat_kind == KIND_PIXEL) begin
          pass_pixel = count_state == CT_READY && cmd_ready;
        end else if (beat_kind == KIND_KERNEL && !first_pixel_seen) begin
          pass_kernel = cmd_ready;
        end else begin
          drop_beat = 1'b1;
          flag_error = 1'b1;
        end
      end
    end
  end

  assign push_descriptor = state == ST_ACCEPT && cmd_ready;
  assign beat_ready = pass_pixel || pass_kernel || drop_beat || take_descriptor;

  assign cmd_valid = pass_pixel || pass_kernel || state == ST_ACCEPT;
  assign cmd_data[266:256] = state == ST_ACCEPT ? {KIND_DESCRIPTOR, 9'd0} : {beat_kind, beat_select, beat_channel};
  assign cmd_data[255:128] = beat[255:128];
  assign cmd_data[127:0] = state == ST_ACCEPT ? descriptor : beat[127:0];

  always_ff @(posedge core_clk) begin
    if (take_descriptor) begin
      descriptor <= beat[127:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      outstanding <= 1'b0;
      first_pixel_seen <= 1'b0;
      layer_error <= 1'b0;
      reject_valid <= 1'b0;
      reject_reason <= '0;
      bad_width <= 1'b0;
      bad_height <= 1'b0;
      bad_kernel <= 1'b0;
      bad_band <= 1'b0;
      bad_groups <= 1'b0;
      bad_shift <= 1'b0;
      bad_strip_range <= 1'b0;
      ring_quarters <= '0;
      reason <= '0;
    end else begin
      if (layer_done) begin
        outstanding <= 1'b0;
      end

      case (state)
        ST_IDLE: begin
          if (take_descriptor) begin
            state <= ST_CHECK;
          end
        end

        ST_CHECK: begin
          bad_width <= desc_width == 16'd0 || desc_width > 16'd2048;
          bad_height <= desc_height == 16'd0 || desc_height > 16'd2048;
          bad_kernel <= desc_kernel < 8'd3 || desc_kernel > 8'd31;
          bad_band <= desc_band == 8'd0 || desc_band > 8'd16;
          bad_groups <= desc_groups == 8'd0 || desc_groups > 8'd16;
          bad_shift <= desc_hshift > 8'd15 || desc_vshift > 8'd47;
          bad_strip_range <= desc_strip[0] || desc_strip < 16'd2 || desc_strip > 16'd256;
          ring_quarters <= ring_span[6:2];
          state <= ST_JUDGE;
        end

        // the ring check only means something for a valid K and B
        ST_JUDGE: begin
          reason[0] <= bad_width;
          reason[1] <= bad_height;
          reason[2] <= bad_kernel;
          reason[3] <= bad_band;
          reason[4] <= !bad_kernel && !bad_band && (bad_strip_range || desc_strip[8:0] > strip_limit);
          reason[5] <= bad_groups;
          reason[6] <= bad_shift;
          state <= ST_DECIDE;
        end

        ST_DECIDE: begin
          if (reason != 7'd0) begin
            reject_valid <= 1'b1;
            reject_reason <= reason;
            state <= ST_REJECT;
          end else begin
            state <= ST_ACCEPT;
          end
        end

        ST_REJECT: begin
          if (reject_ready) begin
            reject_valid <= 1'b0;
            state <= ST_IDLE;
          end
        end

        ST_ACCEPT: begin
          if (push_descriptor) begin
            outstanding <= 1'b1;
            first_pixel_seen <= 1'b0;
            layer_error <= 1'b0;
            state <= ST_LAYER;
          end
        end

        ST_LAYER: begin
          if (flag_error) begin
            layer_error <= 1'b1;
          end
          if (pass_pixel) begin
            first_pixel_seen <= 1'b1;
            if (last_pixel) begin
              state <= ST_IDLE;
              if (!beat_last) begin
                layer_error <= 1'b1;
              end
            end else if (beat_last) begin
              layer_error <= 1'b1;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // pixel beats of the layer: G x H x sum over strips of ceil(L / 2)
  logic         geometry_start;
  logic         geometry_done;
  logic [10:0]  strip_count;
  logic [7:0]   pairs_low;
  logic [10:0]  strips_wide;

  logic [11:0]  width;
  logic [3:0]   reach_left;
  logic [4:0]   reach_right;
  logic [8:0]   wide_span;
  logic [8:0]   narrow_span;
  logic [9:0]   wide_reach;
  logic [9:0]   narrow_reach;
  logic [10:0]  last_strip;
  logic [10:0]  last_wide;
  logic [10:0]  strip;
  logic         strip_wide;
  logic [11:0]  strip_x0;
  logic         issue_valid;
  logic         ends_valid;
  logic         clip_valid;
  logic         length_valid;
  logic         beats_valid;
  logic [12:0]  right_end;
  logic [12:0]  left_end;
  logic [12:0]  clipped_right;
  logic [12:0]  clipped_left;
  logic [12:0]  row_length;
  logic [11:0]  row_beats;
  logic         pipeline_busy;

  // the 32-bit sums pass the low half's carry on a cycle later, so a
  // result is complete once no carry is left over
  logic [15:0]  sum_low;
  logic [15:0]  sum_high;
  logic         sum_carry;
  logic [31:0]  addend;
  logic [16:0]  next_low;
  logic [15:0]  next_high;
  logic [31:0]  multiplicand;
  logic [11:0]  multiplier;
  logic [15:0]  remaining_low;
  logic [15:0]  remaining_high;

  assign geometry_start = push_descriptor;
  assign pipeline_busy = issue_valid || ends_valid || clip_valid || length_valid || beats_valid;

  // only one of the two terms is ever live, because the multiplier is zero while strips are summed
  logic [31:0] next_addend;
  logic        addend_zero;

  assign next_addend = {32{beats_valid}} & {20'd0, row_beats} | {32{multiplier[0]}} & multiplicand;

  always_ff @(posedge core_clk) begin
    addend <= next_addend;
    addend_zero <= next_addend == 32'd0;
  end

  assign next_low = {1'b0, sum_low} + {1'b0, addend[15:0]};
  assign next_high = sum_high + addend[31:16] + {15'd0, sum_carry};

  strip_geometry u_geometry (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .start       (geometry_start),
    .width       (desc_width[11:0]),
    .strip_max   (desc_strip[8:0]),
    .done        (geometry_done),
    .strip_count (strip_count),
    .pairs_low   (pairs_low),
    .strips_wide (strips_wide)
  );

  // strip pipeline: ends, clipping, length, beats
  always_ff @(posedge core_clk) begin
    right_end <= {1'b0, strip_x0} + {3'd0, strip_wide ? wide_reach : narrow_reach};
    left_end <= {1'b0, strip_x0} - {9'd0, reach_left};
    clipped_right <= right_end > {1'b0, width} ? {1'b0, width} : right_end;
    clipped_left <= left_end[12] ? 13'd0 : left_end;
    row_length <= clipped_right - clipped_left;
    row_beats <= row_length[12:1] + {11'd0, row_length[0]};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_state <= CT_IDLE;
      layer_start <= 1'b0;
      issue_valid <= 1'b0;
      ends_valid <= 1'b0;
      clip_valid <= 1'b0;
      length_valid <= 1'b0;
      beats_valid <= 1'b0;
      remaining_low <= '0;
      remaining_high <= '0;
      last_pixel <= 1'b0;
      strip <= '0;
      strip_wide <= 1'b0;
      strip_x0 <= '0;
      sum_low <= '0;
      sum_high <= '0;
      sum_carry <= 1'b0;
      multiplicand <= '0;
      multiplier <= '0;
      width <= '0;
      reach_left <= '0;
      reach_right <= '0;
      wide_span <= '0;
      narrow_span <= '0;
      wide_reach <= '0;
      narrow_reach <= '0;
      last_strip <= '0;
      last_wide <= '0;
      layer_width <= '0;
      layer_height <= '0;
      layer_band <= '0;
      layer_groups <= '0;
      layer_strips <= '0;
      layer_pairs <= '0;
      layer_wide <= '0;
    end else begin
      layer_start <= 1'b0;
      ends_valid <= issue_valid;
      clip_valid <= ends_valid;
      length_valid <= clip_valid;
      beats_valid <= length_valid;
      sum_low <= next_low[15:0];
      sum_carry <= next_low[16];
      sum_high <= next_high;

      case (count_state)
        CT_IDLE: begin
          if (geometry_start) begin
            width <= desc_width[11:0];
            reach_left <= desc_kernel[4:1] - {3'd0, !desc_kernel[0]};
            reach_right <= desc_kernel[4:0] - 5'd1 - {1'd0, desc_kernel[4:1]} + {4'd0, !desc_kernel[0]};
            layer_width <= desc_width[11:0];
            layer_height <= desc_height[11:0];
            layer_band <= (desc_band[4:0] == 5'd1 && desc_kernel[2:0] == 3'd0) ? 5'd2 : desc_band[4:0];
            layer_groups <= desc_groups[4:0];
            count_state <= CT_GEOMETRY;
          end
        end

        CT_GEOMETRY: begin
          if (geometry_done) begin
            layer_strips <= strip_count;
            layer_pairs <= pairs_low;
            layer_wide <= strips_wide;
            layer_start <= 1'b1;
            wide_span <= {pairs_low + 8'd1, 1'b0};
            narrow_span <= {pairs_low, 1'b0};
            last_strip <= strip_count - 11'd1;
            last_wide <= strips_wide - 11'd1;
            strip_wide <= strips_wide != 11'd0;
            count_state <= CT_PREPARE;
          end
        end

        CT_PREPARE: begin
          wide_reach <= {1'b0, wide_span} + {5'd0, reach_right};
          narrow_reach <= {1'b0, narrow_span} + {5'd0, reach_right};
          strip <= '0;
          strip_x0 <= '0;
          sum_low <= '0;
          sum_high <= '0;
          sum_carry <= 1'b0;
          issue_valid <= 1'b1;
          count_state <= CT_SUM;
        end

        CT_SUM: begin
          if (issue_valid) begin
            strip <= strip + 11'd1;
            strip_x0 <= strip_x0 + {3'd0, strip_wide ? wide_span : narrow_span};
            if (strip == last_wide) begin
              strip_wide <= 1'b0;
            end
            if (strip == last_strip) begin
              issue_valid <= 1'b0;
            end
          end else if (!pipeline_busy && addend_zero && !sum_carry) begin
            multiplicand <= {sum_high, sum_low};
            multiplier <= layer_height;
            sum_low <= '0;
            sum_high <= '0;
            count_state <= CT_MULTIPLY_HEIGHT;
          end
        end

        CT_MULTIPLY_HEIGHT: begin
          if (multiplier != 12'd0) begin
            multiplicand <= {multiplicand[30:0], 1'b0};
            multiplier <= {1'b0, multiplier[11:1]};
          end else if (addend_zero && !sum_carry) begin
            multiplicand <= {sum_high, sum_low};
            multiplier <= {7'd0, layer_groups};
            sum_low <= '0;
            sum_high <= '0;
            count_state <= CT_MULTIPLY_GROUPS;
          end
        end

        CT_MULTIPLY_GROUPS: begin
          if (multiplier != 12'd0) begin
            multiplicand <= {multiplicand[30:0], 1'b0};
            multiplier <= {1'b0, multiplier[11:1]};
          end else if (addend_zero && !sum_carry) begin
            remaining_low <= sum_low;
            remaining_high <= sum_high;
            last_pixel <= sum_high == 16'd0 && sum_low == 16'd1;
            count_state <= CT_READY;
          end
        end

        CT_READY: begin
          if (pass_pixel) begin
            remaining_low <= remaining_low - 16'd1;
            if (remaining_low == 16'd0) begin
              remaining_high <= remaining_high - 16'd1;
            end
            last_pixel <= remaining_high == 16'd0 && remaining_low == 16'd2;
            if (last_pixel) begin
              count_state <= CT_IDLE;
            end
          end
        end

        default: begin
          count_state <= CT_IDLE;
        end
      endcase
    end
  end

endmodule
