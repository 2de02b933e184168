// Beam lane: phase and delay accumulators, stave rotation and the two subaperture sums of one pair per pass.
module beam_lane #(
  parameter int INDEX = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [5:0]  pass_cycle,
  input  logic        assign_lane,          // the assign bus holds this lane's next pair
  input  logic        assign_active,
  input  logic [8:0]  assign_pair,
  input  logic [2:0]  assign_slot,          // snapshot number mod 8
  input  logic        assign_load,
  input  logic [2:0]  assign_shift,
  input  logic        assign_half,
  input  logic        entry_load,
  input  logic [31:0] entry,
  output logic        read_active,
  output logic [7:0]  read_address,         // {slot, stave[2:0], subband}
  input  logic [23:0] read_data,            // {Q, I} after the data rotation
  output logic        result_valid,
  output logic [63:0] result_data,          // {a_re, a_im, b_re, b_im}
  output logic [8:0]  result_pair,
  output logic        result_load,
  output logic [2:0]  result_shift,
  output logic        result_half
);

  localparam int OFFSET = 8 * INDEX;                         // first stave of the pass
  localparam logic [5:0] WRAP_CYCLE = 6'(63 - OFFSET);       // cycle before stave 0
  localparam logic [5:0] PHASE_STEP_CYCLE = 6'd2;            // phase lags the delay by four cycles
  localparam logic [5:0] PHASE_START_CYCLE = 6'd3;
  localparam logic [5:0] PHASE_WRAP_CYCLE = 6'(67 - OFFSET);
  localparam logic [5:0] SUM_FIRST_CYCLE = 6'd7;             // t = 0 reaches the sums
  localparam logic [5:0] SUM_STAVE_OFFSET = 6'(OFFSET + 57); // stave at the sums, less the pass cycle

  // NEXT PAIR
  logic               next_active;
  logic [2:0]         next_slot;
  logic [8:0]         next_pair;
  logic               next_load;
  logic [2:0]         next_shift;
  logic               next_half;
  logic [31:0]        next_entry;
  logic signed [16:0] delay_start;

  // PASS
  logic               active;
  logic [2:0]         slot;
  logic [1:0]         subband;
  logic [11:0]        phase_step;
  logic signed [9:0]  delay_step;
  logic [9:0]         delay_base;
  logic [11:0]        phase;                  // four cycles behind the delay
  logic signed [16:0] delay;
  logic [2:0]         coarse;

  // ROTATION PIPELINE
  logic [9:0]         direct;
  logic [9:0]         mirror;
  logic [9:0]         sine_magnitude;
  logic [9:0]         cosine_magnitude;
  logic signed [10:0] sine;
  logic signed [10:0] cosine;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;
  logic signed [21:0] multiply_ic;
  logic signed [21:0] multiply_qs;
  logic signed [21:0] multiply_qc;
  logic signed [21:0] multiply_is;
  logic signed [21:0] product_ic;
  logic signed [21:0] product_qs;
  logic signed [21:0] product_qc;
  logic signed [21:0] product_is;
  logic signed [22:0] rotated_re;
  logic signed [22:0] rotated_im;
  logic signed [13:0] y_re;
  logic signed [13:0] y_im;

  // SUBAPERTURE SUMS
  logic [5:0]         sum_stave;
  logic               in_a;
  logic               in_b;
  logic signed [19:0] sum_a_re;
  logic signed [19:0] sum_a_im;
  logic signed [19:0] sum_b_re;
  logic signed [19:0] sum_b_im;
  logic               sum_active;
  logic [8:0]         sum_pair;
  logic               sum_load;
  logic [2:0]         sum_shift;
  logic               sum_half;

  // NEXT PAIR
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_active <= 1'b0;
      next_slot <= '0;
      next_pair <= '0;
      next_load <= 1'b0;
      next_shift <= '0;
      next_half <= 1'b0;
    end else if (assign_lane) begin
      next_active <= assign_active;
      next_slot <= assign_slot;
      next_pair <= assign_pair;
      next_load <= assign_load;
      next_shift <= assign_shift;
      next_half <= assign_half;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_entry <= '0;
    end else if (entry_load) begin
      next_entry <= entry;
    end
  end

  // Stave 8k comes first, so the accumulators start at 8k steps.
  assign delay_start = 17'(next_entry[9:0]) + 17'(17'(signed'(next_entry[19:10])) * OFFSET);

  // PASS REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      slot <= '0;
      subband <= '0;
      delay_step <= '0;
      delay_base <= '0;
    end else if (pass_cycle == 6'd63) begin
      active <= next_active;
      slot <= next_slot;
      subband <= next_pair[1:0];
      delay_step <= signed'(next_entry[19:10]);
      delay_base <= next_entry[9:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_step <= '0;
    end else if (pass_cycle == PHASE_STEP_CYCLE) begin
      phase_step <= next_entry[31:20];
    end
  end

  // ACCUMULATORS
  // The stave index wraps from 63 to 0 after cycle 63 - 8k, where both
  // accumulators restart from stave 0.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay <= '0;
    end else if (pass_cycle == 6'd63) begin
      delay <= delay_start;
    end else if (pass_cycle == WRAP_CYCLE) begin
      delay <= 17'(delay_base);
    end else begin
      delay <= delay + 17'(delay_step);
    end
  end

  // The phase runs four cycles behind the delay, so that it meets the
  // operand without a delay line. Its step therefore changes in cycle 2,
  // after the last three staves of the previous pass.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (pass_cycle == PHASE_START_CYCLE) begin
      phase <= 12'(phase_step * OFFSET);
    end else if (pass_cycle == PHASE_WRAP_CYCLE) begin
      phase <= '0;
    end else begin
      phase <= phase + phase_step;
    end
  end

  // LANE ADDRESS
  always_comb begin
    if (delay < 0) begin
      coarse = 3'd0;
    end else if (delay[15:7] >= 9'd5) begin
      coarse = 3'd5;
    end else begin
      coarse = delay[9:7];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_address <= '0;
    end else begin
      read_active <= active;
      read_address <= {slot - coarse, pass_cycle[2:0], subband};
    end
  end

  // SINE AND COSINE
  // Quadrant phase[11:10], index phase[9:2].
  sine_table u_direct (
    .index(phase[9:2]),
    .value(direct)
  );

  sine_table u_mirror (
    .index(~phase[9:2]),
    .value(mirror)
  );

  assign sine_magnitude = phase[10] ? mirror : direct;
  assign cosine_magnitude = phase[10] ? direct : mirror;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sine <= '0;
      cosine <= '0;
    end else begin
      sine <= phase[11] ? -11'(sine_magnitude) : 11'(sine_magnitude);
      cosine <= (phase[11] ^ phase[10]) ? -11'(cosine_magnitude) : 11'(cosine_magnitude);
    end
  end

  // OPERAND
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_i <= '0;
      operand_q <= '0;
    end else begin
      operand_i <= signed'(read_data[11:0]);
      operand_q <= signed'(read_data[23:12]);
    end
  end

  // COMPLEX MULTIPLY
  lane_multiplier u_multiply_ic (
    .sample(operand_i),
    .factor(cosine),
    .product(multiply_ic)
  );

  lane_multiplier u_multiply_qs (
    .sample(operand_q),
    .factor(sine),
    .product(multiply_qs)
  );

  lane_multiplier u_multiply_qc (
    .sample(operand_q),
    .factor(cosine),
    .product(multiply_qc)
  );

  lane_multiplier u_multiply_is (
    .sample(operand_i),
    .factor(sine),
    .product(multiply_is)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_ic <= multiply_ic;
      product_qs <= multiply_qs;
      product_qc <= multiply_qc;
      product_is <= multiply_is;
    end
  end

  assign rotated_re = 23'(product_ic) + 23'(product_qs);
  assign rotated_im = 23'(product_qc) - 23'(product_is);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      y_re <= '0;
      y_im <= '0;
    end else begin
      y_re <= 14'(rotated_re >>> 10);
      y_im <= 14'(rotated_im >>> 10);
    end
  end

  // SUBAPERTURE SUMS
  // A takes staves 0 to 39 and B staves 24 to 63.
  assign sum_stave = pass_cycle + SUM_STAVE_OFFSET;
  assign in_a = sum_stave < 6'd40;
  assign in_b = sum_stave >= 6'd24;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_a_re <= '0;
      sum_a_im <= '0;
      sum_b_re <= '0;
      sum_b_im <= '0;
    end else if (pass_cycle == SUM_FIRST_CYCLE) begin
      sum_a_re <= in_a ? 20'(y_re) : '0;
      sum_a_im <= in_a ? 20'(y_im) : '0;
      sum_b_re <= in_b ? 20'(y_re) : '0;
      sum_b_im <= in_b ? 20'(y_im) : '0;
    end else begin
      if (in_a) begin
        sum_a_re <= sum_a_re + 20'(y_re);
        sum_a_im <= sum_a_im + 20'(y_im);
      end
      if (in_b) begin
        sum_b_re <= sum_b_re + 20'(y_re);
        sum_b_im <= sum_b_im + 20'(y_im);
      end
    end
  end

  // RESULT
  // The pair of a pass is complete when its stave t = 63 has been summed, in
  // cycle 7 of the next pass; it is then held for a whole pass. The pair's
  // fields are copied from the next-pair registers in cycle 7 of its own
  // pass, before the plan of the following pass overwrites them.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_active <= 1'b0;
      sum_pair <= '0;
      sum_load <= 1'b0;
      sum_shift <= '0;
      sum_half <= 1'b0;
    end else if (pass_cycle == SUM_FIRST_CYCLE) begin
      sum_active <= active;
      sum_pair <= next_pair;
      sum_load <= next_load;
      sum_shift <= next_shift;
      sum_half <= next_half;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pass_cycle == SUM_FIRST_CYCLE && sum_active;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_data <= '0;
      result_pair <= '0;
      result_load <= 1'b0;
      result_shift <= '0;
      result_half <= 1'b0;
    end else if (pass_cycle == SUM_FIRST_CYCLE && sum_active) begin
      result_data <= {16'(sum_a_re >>> 3), 16'(sum_a_im >>> 3), 16'(sum_b_re >>> 3), 16'(sum_b_im >>> 3)};
      result_pair <= sum_pair;
      result_load <= sum_load;
      result_shift <= sum_shift;
      result_half <= sum_half;
    end
  end

endmodule
