// Subband coherence by restoring division, one quotient bit a cycle.
module correlator_divider (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic        [31:0] dividend,       // c2
  input  logic signed [31:0] divisor,        // pp
  output logic        [7:0]  ratio           // g, from 9 cycles after start until the next result
);

  logic        [31:0] remainder;
  logic signed [31:0] divisor_reg;
  logic        [6:0]  quotient;
  logic        [2:0]  count;
  logic               active;
  logic               divisor_zero;
  logic               saturated;
  logic        [32:0] difference;
  logic               quotient_bit;

  // STEP
  assign difference = {remainder, 1'b0} - {1'b0, divisor_reg};
  assign quotient_bit = !difference[32];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= '0;
      divisor_reg <= '0;
      count <= '0;
      active <= 1'b0;
    end else if (start) begin
      remainder <= dividend;
      divisor_reg <= divisor;
      count <= '0;
      active <= 1'b1;
    end else if (active) begin
      remainder <= quotient_bit ? difference[31:0] : {remainder[30:0], 1'b0};
      count <= count + 3'd1;
      if (count == 3'd7) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quotient <= '0;
    end else if (active) begin
      quotient <= {quotient[5:0], quotient_bit};
    end
  end

  // LIMITS
  // Taken in the first step, while the remainder still holds c2. A negative
  // pp counts as below c2, as the comparison c2 >= pp reads.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divisor_zero <= 1'b0;
      saturated <= 1'b0;
    end else if (active && count == 3'd0) begin
      divisor_zero <= divisor_reg == 32'sd0;
      saturated <= $signed({1'b0, remainder}) >= 33'(divisor_reg);
    end
  end

  // RESULT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ratio <= '0;
    end else if (active && count == 3'd7) begin
      if (divisor_zero) begin
        ratio <= 8'd0;
      end else if (saturated) begin
        ratio <= 8'd255;
      end else begin
        ratio <= {quotient, quotient_bit};
      end
    end
  end

endmodule
