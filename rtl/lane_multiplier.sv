// Signed 12 x 11 multiplier on radix-4 Booth digits of the 11-bit factor.
module lane_multiplier (
  input  logic signed [11:0] sample,
  input  logic signed [10:0] factor,
  output logic signed [21:0] product
);

  localparam int DIGITS = 6;
  localparam int ROW_BITS = 14;

  // Each row carries an inverted sign bit in place of its sign extension;
  // this constant, -(2^13 + 2^15 + 2^17 + 2^19 + 2^21) mod 2^22, makes up
  // for all six rows.
  localparam logic [21:0] SIGN_CORRECTION = 22'h156000;

  logic [12:0]                     digit_bits;
  logic [DIGITS-1:0][2:0]          triplet;
  logic [DIGITS-1:0]               negative;
  logic [DIGITS-1:0]               single;
  logic [DIGITS-1:0]               double;
  logic [DIGITS-1:0][ROW_BITS-1:0] magnitude;
  logic [DIGITS-1:0][ROW_BITS-1:0] row;
  logic [DIGITS-1:0][21:0]         term;
  logic [DIGITS-1:0][21:0]         carry_in;

  assign digit_bits = {factor[10], factor, 1'b0};

  // PARTIAL PRODUCTS
  // A negative digit takes the inverted row here and its +1 as carry_in.
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    assign triplet[j] = digit_bits[2 * j +: 3];
    assign negative[j] = triplet[j][2] && !(triplet[j][1] && triplet[j][0]);
    assign single[j] = triplet[j][1] ^ triplet[j][0];
    assign double[j] = triplet[j] == 3'b011 || triplet[j] == 3'b100;
    assign magnitude[j] = single[j] ? ROW_BITS'(sample) : (double[j] ? ROW_BITS'(sample) << 1 : '0);
    assign row[j] = magnitude[j] ^ {ROW_BITS{negative[j]}};
    assign term[j] = 22'({!row[j][ROW_BITS-1], row[j][ROW_BITS-2:0]}) << (2 * j);
    assign carry_in[j] = 22'(negative[j]) << (2 * j);
  end

  // SUM OF ROWS
  always_comb begin
    product = SIGN_CORRECTION;
    for (int j = 0; j < DIGITS; j++) begin
      product = product + term[j] + carry_in[j];
    end
  end

endmodule
