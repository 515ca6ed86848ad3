module strip_geometry (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] width,
  input  logic [8:0]  strip_max,
  output logic        done,
  output logic [10:0] strip_count,
  output logic [7:0]  pairs_low,
  output logic [10:0] strips_wide
);

  // n = ceil(P / (S / 2)) equals ceil(W / S) because S is even
  logic [10:0] pair_total;
  logic [11:0] rounded_pairs;

  assign pair_total = width[11:1] + {10'd0, width[0]};
  assign rounded_pairs = {1'b0, pair_total} + {4'd0, strip_max[8:1]} - 12'd1;

  // first divider, one bit a cycle: the divisor S / 2 is at most 128
  logic        first_busy;
  logic [3:0]  first_step;
  logic [7:0]  half_strip;
  logic [6:0]  first_remainder;
  logic [10:0] first_quotient;
  logic [7:0]  first_shifted;
  logic [8:0]  first_trial;
  logic        first_fits;

  assign first_shifted = {first_remainder, first_quotient[10]};
  assign first_trial = {1'b0, first_shifted} - {1'b0, half_strip};
  assign first_fits = !first_trial[8];

  // second divider, one bit every two cycles: the divisor n is up to 1024
  logic        second_busy;
  logic        second_phase;
  logic [3:0]  second_step;
  logic [10:0] divisor;
  logic [9:0]  second_remainder;
  logic [10:0] second_quotient;
  logic [10:0] second_shifted;
  logic [11:0] second_trial;
  logic        second_fits;

  assign second_shifted = {second_remainder, second_quotient[10]};
  assign second_fits = !second_trial[11];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_busy <= 1'b0;
      first_step <= '0;
      half_strip <= '0;
      first_remainder <= '0;
      first_quotient <= '0;
      second_busy <= 1'b0;
      second_phase <= 1'b0;
      second_step <= '0;
      divisor <= '0;
      second_remainder <= '0;
      second_quotient <= '0;
      second_trial <= '0;
      done <= 1'b0;
      strip_count <= '0;
      pairs_low <= '0;
      strips_wide <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        first_busy <= 1'b1;
        first_step <= '0;
        half_strip <= strip_max[8:1];
        first_remainder <= '0;
        first_quotient <= rounded_pairs[10:0];
        second_busy <= 1'b0;
      end else if (first_busy) begin
        first_remainder <= first_fits ? first_trial[6:0] : first_shifted[6:0];
        first_quotient <= {first_quotient[9:0], first_fits};
        first_step <= first_step + 4'd1;
        if (first_step == 4'd10) begin
          first_busy <= 1'b0;
          second_busy <= 1'b1;
          second_phase <= 1'b0;
          second_step <= '0;
          divisor <= {first_quotient[9:0], first_fits};
          second_remainder <= '0;
          second_quotient <= pair_total;
        end
      end

      // q and m from P / n, with the subtraction registered
      if (second_busy) begin
        second_phase <= !second_phase;
        if (!second_phase) begin
          second_trial <= {1'b0, second_shifted} - {1'b0, divisor};
        end else begin
          second_remainder <= second_fits ? second_trial[9:0] : second_shifted[9:0];
          second_quotient <= {second_quotient[9:0], second_fits};
          second_step <= second_step + 4'd1;
          if (second_step == 4'd10) begin
            second_busy <= 1'b0;
            done <= 1'b1;
            strip_count <= divisor;
            pairs_low <= {second_quotient[6:0], second_fits};
            strips_wide <= {1'b0, second_fits ? second_trial[9:0] : second_shifted[9:0]};
          end
        end
      end
    end
  end

endmodule
