module vpass_lane #(
  parameter int TAG = 2
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [15:0]    vmult,
  input  logic [5:0]     vshift,
  input  logic [7:0]     out_zp,

  input  logic [1:0]     shadow_we,
  input  logic [5:0]     shadow_block,
  input  logic [7:0]     shadow_mask,
  input  logic [127:0]   shadow_data,
  input  logic           shadow_fold,
  input  logic [2:0]     shadow_fold_block,
  input  logic [7:0]     shadow_fold_mask,
  input  logic           transfer,
  input  logic [12:0]    transfer_keep,

  input  logic           issue,
  input  logic           issue_first,
  input  logic           issue_last,
  input  logic [5:0]     position,
  input  logic [1:0]     phase,
  input  logic [TAG-1:0] issue_tag,

  input  logic           tap_load,
  input  logic [255:0]   tap_data,
  input  logic [31:0]    tap_mask,

  output logic           result_valid,
  output logic [7:0]     result,
  output logic [TAG-1:0] result_tag
);

  // column window, up to 16 + 31 rows behind an offset of up to 3
  localparam int ROWS = 49;

  logic [15:0] shadow [ROWS];
  logic [15:0] window [ROWS];

  for (genvar e = 0; e < ROWS; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (shadow_we[(e%8)/4] && shadow_block[3*((e%8)/4) +: 3] == e / 8) begin
        shadow[e] <= shadow_data[16*(e%8) +: 16] & {16{shadow_mask[e%8]}};
      end else if (shadow_fold && shadow_fold_block == e / 8) begin
        shadow[e] <= shadow_data[16*(e%8) +: 16] & {16{shadow_fold_mask[e%8]}};
      end
      if (transfer) begin
        window[e] <= transfer_keep[e/4] ? shadow[e] : 16'd0;
      end
    end
  end

  // taps
  logic [7:0] tap [32];

  for (genvar t = 0; t < 32; t++) begin : g_tap
    always_ff @(posedge clk) begin
      if (tap_load) begin
        tap[t] <= tap_data[8*t +: 8] & {8{tap_mask[t]}};
      end
    end
  end

  // operands
  logic [15:0]    pick [16];
  logic           op_valid;
  logic           op_first;
  logic           op_last;
  logic [TAG-1:0] op_tag;
  logic [15:0]    op_value [8];
  logic [7:0]     op_tap [8];

  // rows past the window only meet zero taps
  for (genvar i = 0; i < 16; i++) begin : g_pick
    logic [6:0] index;
    assign index = {position[5:3], 3'd0} + 7'(i);
    assign pick[i] = (index < 7'(ROWS)) ? window[index] : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
    op_first <= issue_first;
    op_last <= issue_last;
    op_tag <= issue_tag;
    for (int j = 0; j < 8; j++) begin
      op_value[j] <= pick[position[2:0]+j];
      op_tap[j] <= tap[8*phase+j];
    end
  end

  // products
  logic           mul_valid;
  logic           mul_first;
  logic           mul_last;
  logic [TAG-1:0] mul_tag;
  logic [23:0]    product [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_valid;
    end
    mul_first <= op_first;
    mul_last <= op_last;
    mul_tag <= op_tag;
    for (int j = 0; j < 8; j++) begin
      product[j] <= 24'($signed(op_value[j]) * $signed(op_tap[j]));
    end
  end

  // adder tree
  logic           add_valid;
  logic           add_first;
  logic           add_last;
  logic [TAG-1:0] add_tag;
  logic [25:0]    sum_low;
  logic [25:0]    sum_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= mul_valid;
    end
    add_first <= mul_first;
    add_last <= mul_last;
    add_tag <= mul_tag;
    sum_low <= 26'($signed(product[0])) + 26'($signed(product[1])) + 26'($signed(product[2])) + 26'($signed(product[3]));
    sum_high <= 26'($signed(product[4])) + 26'($signed(product[5])) + 26'($signed(product[6])) + 26'($signed(product[7]));
  end

  // accumulate over the phases
  logic           acc_valid;
  logic [TAG-1:0] acc_tag;
  logic [28:0]    acc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= add_valid && add_last;
    end
    if (add_valid) begin
      acc <= (add_first ? 29'd0 : acc) + 29'($signed(sum_low)) + 29'($signed(sum_high));
      acc_tag <= add_tag;
    end
  end

  // requantization: split product, rounding add, shift, zero point and clamp
  logic           part_valid;
  logic [TAG-1:0] part_tag;
  logic [37:0]    part_low;
  logic [37:0]    part_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= acc_valid;
    end
    part_tag <= acc_tag;
    part_low <= 38'($signed(acc) * $signed({1'b0, vmult[7:0]}));
    part_high <= 38'($signed(acc) * $signed({1'b0, vmult[15:8]}));
  end

  logic           prod_valid;
  logic [TAG-1:0] prod_tag;
  logic [47:0]    prod;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= part_valid;
    end
    prod_tag <= part_tag;
    prod <= {{2{part_high[37]}}, part_high, 8'd0} + 48'($signed(part_low))
            + ((vshift == 6'd0) ? 48'd0 : (48'd1 << (vshift - 6'd1)));
  end

  logic           shift_valid;
  logic [TAG-1:0] shift_tag;
  logic [47:0]    shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= prod_valid;
    end
    shift_tag <= prod_tag;
    shifted <= $signed(prod) >>> vshift;
  end

  logic [48:0] biased;

  assign biased = 49'($signed(shifted)) + 49'($signed(out_zp));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= shift_valid;
    end
    result_tag <= shift_tag;
    if ($signed(biased) > 49'sd127) begin
      result <= 8'h7f;
    end else if ($signed(biased) < -49'sd128) begin
      result <= 8'h80;
    end else begin
      result <= biased[7:0];
    end
  end

endmodule
