module slice_egress #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic [8*LANES-1:0]   push_data,
  input  logic                 push_band_end,
  input  logic                 push_layer_end,
  output logic [4:0]           count,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_last,
  output logic [8*LANES-1:0]   out_data,
  output logic                 layer_done
);

  localparam int DEPTH = 16;

  logic [8*LANES+1:0] queue [DEPTH];
  logic [3:0]         queue_read;
  logic [3:0]         queue_write;
  logic               out_layer_end;
  logic               load;

  // the output flops reload in the cycle their word is taken
  assign load = (!out_valid || out_ready) && count != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      count <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_layer_end <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      layer_done <= out_valid && out_ready && out_layer_end;
      if (load) begin
        {out_layer_end, out_last} <= queue[queue_read][8*LANES+1:8*LANES];
      end
      if (push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (load) begin
        queue_read <= queue_read + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, load};
      if (load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
    if (push) begin
      queue[queue_write] <= {push_layer_end, push_band_end, push_data};
    end
    if (load) begin
      out_data <= queue[queue_read][8*LANES-1:0];
    end
  end

endmodule
