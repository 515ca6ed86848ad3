module strip_walker (
  input  logic        clk,
  input  logic        restart,
  input  logic        next,
  input  logic [11:0] width,
  input  logic [4:0]  kernel,
  input  logic [3:0]  reach,
  input  logic [10:0] strip_count,
  input  logic [7:0]  pairs_low,
  input  logic [10:0] strips_wide,
  output logic        ready,
  output logic        last,
  output logic [8:0]  span,
  output logic [8:0]  length,
  output logic [3:0]  pad
);

  logic [10:0] strip;
  logic [11:0] x0;
  logic [2:0]  settle;
  logic [8:0]  pairs;
  logic [11:0] room;
  logic [11:0] start;
  logic [12:0] stop;
  logic [12:0] stop_limited;

  // the derived values settle four cycles after every step
  always_ff @(posedge clk) begin
    if (restart) begin
      strip <= '0;
      x0 <= '0;
      settle <= 3'd4;
    end else if (next) begin
      strip <= strip + 11'd1;
      x0 <= x0 + {2'b00, pairs, 1'b0};
      settle <= 3'd4;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign ready = settle == 3'd0;

  always_ff @(posedge clk) begin
    pairs <= {1'b0, pairs_low} + {8'd0, (strip < strips_wide)};
    last <= (strip == strip_count - 11'd1);
    room <= width - x0;
    span <= ({pairs, 1'b0} > {1'b0, room[8:0]} && room < 12'd512) ? room[8:0] : {pairs[7:0], 1'b0};
    start <= (x0 > {8'd0, reach}) ? x0 - {8'd0, reach} : 12'd0;
    pad <= (x0 < {8'd0, reach}) ? reach - x0[3:0] : 4'd0;
    stop <= {1'b0, x0} + {4'd0, span} + {8'd0, kernel} - 13'd1 - {9'd0, reach};
  end

  assign stop_limited = (stop > {1'b0, width}) ? {1'b0, width} : stop;

  always_ff @(posedge clk) begin
    length <= stop_limited[8:0] - start[8:0];
  end

endmodule
