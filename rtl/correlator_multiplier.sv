// Signed 16x16 multiplier in three register stages, radix-4 Booth.
module correlator_multiplier (
  input  logic               clock,
  input  logic               reset_n,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product          // three cycles after the operands
);

  logic signed [15:0] multiplicand_reg;
  logic signed [15:0] multiplier_reg;
  logic        [16:0] multiplier_bits;        // multiplier with a zero below bit 0
  logic  [7:0][17:0]  rows;                   // Booth rows, ones' complement when negative
  logic        [7:0]  negative;               // +1 that completes each negative row
  logic signed [24:0] lower_partial;          // rows 0 to 3
  logic signed [24:0] upper_partial;          // rows 4 to 7, in units of 256

  // OPERANDS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      multiplicand_reg <= '0;
      multiplier_reg <= '0;
    end else begin
      multiplicand_reg <= multiplicand;
      multiplier_reg <= multiplier;
    end
  end

  // BOOTH ROWS
  // Row k is the multiplicand times a digit of -2 to 2 taken from
  // multiplier bits 2k+1 to 2k-1.
  assign multiplier_bits = {multiplier_reg, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (multiplier_bits[2*k +: 3])
        3'b001, 3'b010: begin
          rows[k] = 18'(multiplicand_reg);
          negative[k] = 1'b0;
        end
        3'b011: begin
          rows[k] = 18'(multiplicand_reg) <<< 1;
          negative[k] = 1'b0;
        end
        3'b100: begin
          rows[k] = ~(18'(multiplicand_reg) <<< 1);
          negative[k] = 1'b1;
        end
        3'b101, 3'b110: begin
          rows[k] = ~18'(multiplicand_reg);
          negative[k] = 1'b1;
        end
        default: begin
          rows[k] = '0;
          negative[k] = 1'b0;
        end
      endcase
    end
  end

  // PARTIAL SUMS
  // The rows are summed in two halves, so that neither the reduction nor
  // the final carry chain needs more than one core period at the slow corner.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lower_partial <= '0;
      upper_partial <= '0;
    end else begin
      lower_partial <= 25'($signed(rows[0])) + (25'($signed(rows[1])) <<< 2) + (25'($signed(rows[2])) <<< 4)
                     + (25'($signed(rows[3])) <<< 6) + 25'({negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]});
      upper_partial <= 25'($signed(rows[4])) + (25'($signed(rows[5])) <<< 2) + (25'($signed(rows[6])) <<< 4)
                     + (25'($signed(rows[7])) <<< 6) + 25'({negative[7], 1'b0, negative[6], 1'b0, negative[5], 1'b0, negative[4]});
    end
  end

  // SUM
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else begin
      product <= 32'(lower_partial) + (32'(upper_partial) <<< 8);
    end
  end

endmodule
