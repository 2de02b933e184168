// Beam phase by vectoring CORDIC, one iteration a cycle.
module correlator_cordic (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic signed [25:0] real_sum,          // S_re
  input  logic signed [25:0] imaginary_sum,     // S_im
  output logic               busy,
  output logic               done,              // one cycle, phase valid
  output logic [9:0]         phase
);

  // |S| x 1.647 stays below 2^27 for any 26-bit S, so 28 bits hold X and Y
  // through all 14 iterations.
  logic signed [27:0] x;
  logic signed [27:0] y;
  logic        [15:0] z;
  logic        [3:0]  iteration;
  logic               rotating;
  logic        [15:0] angle;
  logic               y_negative;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic        [27:0] x_step;                  // Y >>> i, inverted when subtracted
  logic        [27:0] y_step;                  // X >>> i, inverted when subtracted
  logic        [15:0] z_step;                  // T[i], inverted when subtracted

  // ARCTANGENT TABLE
  // round(65536 atan(2^-i) / 2 pi)
  always_comb begin
    case (iteration)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  // ITERATIONS
  // A subtraction adds the inverted operand and a carry of one, so that X,
  // Y and Z need one adder each.
  assign y_negative = y < 0;
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign x_step = y_shifted ^ {28{y_negative}};
  assign y_step = x_shifted ^ {28{!y_negative}};
  assign z_step = angle ^ {16{y_negative}};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      iteration <= '0;
      rotating <= 1'b0;
    end else if (start) begin
      if (real_sum < 0) begin
        x <= -28'(real_sum);
        y <= -28'(imaginary_sum);
        z <= 16'd32768;
      end else begin
        x <= 28'(real_sum);
        y <= 28'(imaginary_sum);
        z <= 16'd0;
      end
      iteration <= '0;
      rotating <= 1'b1;
    end else if (rotating) begin
      x <= x + x_step + 28'(y_negative);
      y <= y + y_step + 28'(!y_negative);
      z <= z + z_step + 16'(y_negative);
      iteration <= iteration + 4'd1;
      if (iteration == 4'd13) begin
        rotating <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= rotating && iteration == 4'd13;
    end
  end

  assign busy = rotating | done;

  // PHASE
  // (Z + 32) >> 6 rounds Z to units of 2 pi / 1024.
  assign phase = z[15:6] + {9'd0, z[5]};

endmodule
