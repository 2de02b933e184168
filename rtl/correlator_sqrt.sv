// Beam amplitude as the integer square root of 256 P, one root bit a cycle.
module correlator_sqrt (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [17:0] power,            // P
  output logic [12:0] root              // 13 cycles after start, held until the next start
);

  logic [17:0] radicand;                // P, two bits leave at the top each step
  logic [13:0] remainder;
  logic [3:0]  count;
  logic        active;
  logic [15:0] partial;
  logic [14:0] trial;

  // STEP
  // The radicand 256 P is P followed by four pairs of zero bits, which the
  // shift register supplies after P has left it.
  assign partial = {remainder, radicand[17:16]};
  assign trial = {root[12:0], 2'b01};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      radicand <= '0;
      remainder <= '0;
      root <= '0;
      count <= '0;
      active <= 1'b0;
    end else if (start) begin
      radicand <= power;
      remainder <= '0;
      root <= '0;
      count <= '0;
      active <= 1'b1;
    end else if (active) begin
      radicand <= {radicand[15:0], 2'b00};
      if (partial >= 16'(trial)) begin
        remainder <= 14'(partial - 16'(trial));
        root <= {root[11:0], 1'b1};
      end else begin
        remainder <= partial[13:0];
        root <= {root[11:0], 1'b0};
      end
      count <= count + 4'd1;
      if (count == 4'd12) begin
        active <= 1'b0;
      end
    end
  end

endmodule
