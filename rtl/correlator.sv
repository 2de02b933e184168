// Split-aperture correlator: averaged products, coherence and the beam word.
module correlator #(
  parameter int LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   clear_request,
  output logic                   ready,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][63:0] result_data,
  input  logic [LANES-1:0][8:0]  result_pair,
  input  logic [LANES-1:0]       result_load,
  input  logic [LANES-1:0][2:0]  result_shift,
  input  logic [LANES-1:0]       result_half,
  output logic                   busy,
  output logic                   memory_enable,
  output logic                   memory_write,
  output logic [8:0]             memory_address,
  output logic [63:0]            memory_write_data,
  input  logic [63:0]            memory_read_data,
  output logic                   result_write,
  output logic [7:0]             result_address,
  output logic [31:0]            result_word,
  output logic                   snapshot_ready,
  output logic                   snapshot_half
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // A pair passes through four beats of eight cycles, one stage a beat, and
  // every step below sits at a fixed phase of its beat. No two stages use a
  // multiplier, the memory port or a register field in the same phase, so a
  // new pair can enter at every beat.

  logic [2:0]                 beat_phase;
  logic                       beat_end;

  logic [LANES-1:0]           pending;
  logic [LANES-1:0][8:0]      lane_pair;
  logic [LANES-1:0]           lane_load;
  logic [LANES-1:0][2:0]      lane_shift;
  logic [LANES-1:0]           lane_half;
  logic [LANE_BITS-1:0]       next_lane;
  logic                       pair_start;
  logic [LANES-1:0]           lane_taken;

  logic [3:0]                 stage_valid;
  logic [3:0][8:0]            stage_pair;
  logic [3:0]                 stage_half;
  logic [1:0]                 stage_load;
  logic [1:0][2:0]            stage_shift;
  logic [LANE_BITS-1:0]       stage_lane;

  logic [63:0]                lane_data;
  logic signed [15:0]         term_multiplicand;
  logic signed [15:0]         term_multiplier;
  logic signed [31:0]         term_product;
  logic signed [31:0]         first_product;
  logic signed [15:0]         term;                  // x of the current term
  logic                       term_subtract;
  logic signed [31:0]         term_sum;

  logic [63:0]                read_average;          // m of the pair, {cr, ci, pa, pb}
  logic signed [15:0]         blend_average;
  logic [2:0]                 blend_shift;
  logic signed [16:0]         step;
  logic signed [15:0]         blend_result;          // new m of the current term
  logic                       average_read;
  logic                       average_write;

  logic [8:0]                 clear_address;

  logic signed [15:0]         coherence_multiplicand;
  logic signed [15:0]         coherence_multiplier;
  logic signed [31:0]         coherence_product;
  logic signed [31:0]         power_product;         // pp
  logic [31:0]                cross_square;          // m_cr^2
  logic                       divide_start;
  logic [31:0]                dividend;              // c2
  logic [7:0]                 ratio;                 // g
  logic signed [15:0]         saved_cross_re;
  logic signed [15:0]         saved_cross_im;
  logic [16:0]                pair_power;            // m_pa + m_pb

  logic [17:0]                beam_power;            // P
  logic [9:0]                 beam_coherence;        // G
  logic signed [25:0]         beam_real;             // S_re
  logic signed [25:0]         beam_imaginary;        // S_im
  logic                       root_start;
  logic                       cordic_start;
  logic [12:0]                root;
  logic [9:0]                 beam_phase;
  logic                       cordic_busy;
  logic                       cordic_done;

  // BEAT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_phase <= '0;
    end else begin
      beat_phase <= beat_phase + 3'd1;
    end
  end

  assign beat_end = beat_phase == 3'd7;

  // LANE RESULTS
  // Only result_data is held after the pulse, so the other fields are kept
  // here until the lane's pair starts.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_pair <= '0;
      lane_load <= '0;
      lane_shift <= '0;
      lane_half <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (result_valid[k]) begin
          lane_pair[k] <= result_pair[k];
          lane_load[k] <= result_load[k];
          lane_shift[k] <= result_shift[k];
          lane_half[k] <= result_half[k];
        end
      end
    end
  end

  always_comb begin
    next_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (pending[k]) begin
        next_lane = LANE_BITS'(k);
      end
    end
  end

  assign pair_start = beat_end && ready && pending != '0;
  assign lane_taken = pair_start ? LANES'(1) << next_lane : '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~lane_taken) | result_valid;
    end
  end

  // STAGES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_pair <= '0;
      stage_half <= '0;
      stage_load <= '0;
      stage_shift <= '0;
      stage_lane <= '0;
    end else if (beat_end) begin
      stage_valid <= {stage_valid[2:0], pair_start};
      stage_pair <= {stage_pair[2:0], lane_pair[next_lane]};
      stage_half <= {stage_half[2:0], lane_half[next_lane]};
      stage_load <= {stage_load[0], lane_load[next_lane]};
      stage_shift <= {stage_shift[0], lane_shift[next_lane]};
      stage_lane <= next_lane;
    end
  end

  // TERM PRODUCTS
  // One product a cycle in stage 0: a_re^2, a_im^2, b_re^2, b_im^2, then
  // a_re b_re, a_im b_im, a_im b_re, a_re b_im.
  assign lane_data = result_data[stage_lane];

  always_comb begin
    case (beat_phase)
      3'd0: begin
        term_multiplicand = lane_data[63:48];
        term_multiplier = lane_data[63:48];
      end
      3'd1: begin
        term_multiplicand = lane_data[47:32];
        term_multiplier = lane_data[47:32];
      end
      3'd2: begin
        term_multiplicand = lane_data[31:16];
        term_multiplier = lane_data[31:16];
      end
      3'd3: begin
        term_multiplicand = lane_data[15:0];
        term_multiplier = lane_data[15:0];
      end
      3'd4: begin
        term_multiplicand = lane_data[63:48];
        term_multiplier = lane_data[31:16];
      end
      3'd5: begin
        term_multiplicand = lane_data[47:32];
        term_multiplier = lane_data[15:0];
      end
      3'd6: begin
        term_multiplicand = lane_data[47:32];
        term_multiplier = lane_data[31:16];
      end
      default: begin
        term_multiplicand = lane_data[63:48];
        term_multiplier = lane_data[15:0];
      end
    endcase
  end

  correlator_multiplier u_term_multiplier (
    .clock(clock),
    .reset_n(reset_n),
    .multiplicand(term_multiplicand),
    .multiplier(term_multiplier),
    .product(term_product)
  );

  // TERMS
  // Products arrive in phases 3 to 7 and 0 to 2; each odd phase holds the
  // first of two, and the even phase after it forms x_pa, x_pb, x_cr or x_ci.
  // x_ci is a difference, which the same adder forms from the inverted
  // product and a carry.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_product <= '0;
      term <= '0;
    end else if (beat_phase[0]) begin
      first_product <= term_product;
    end else begin
      term <= 16'(term_sum >>> 15);
    end
  end

  assign term_subtract = beat_phase == 3'd2;
  assign term_sum = first_product + (term_product ^ {32{term_subtract}}) + 32'(term_subtract);

  // AVERAGE READ
  // The macro's read data goes straight into a register; it is read in
  // phase 3 and shows in phase 4.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_average <= '0;
    end else if (beat_phase == 3'd4 && stage_valid[0]) begin
      read_average <= memory_read_data;
    end
  end

  // BLEND
  // Two cycles a term: the odd phase registers (x - m) >>> shift, and the
  // even phase after it adds m. A load is a shift of 0, which gives x.
  always_comb begin
    case (beat_phase)
      3'd5, 3'd6: blend_average = read_average[31:16];
      3'd7, 3'd0: blend_average = read_average[15:0];
      3'd1, 3'd2: blend_average = read_average[63:48];
      default: blend_average = read_average[47:32];
    endcase
  end

  always_comb begin
    if (beat_phase[2]) begin
      blend_shift = stage_load[0] ? 3'd0 : stage_shift[0];
    end else begin
      blend_shift = stage_load[1] ? 3'd0 : stage_shift[1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
    end else if (beat_phase[0]) begin
      step <= (17'(term) - 17'(blend_average)) >>> blend_shift;
    end
  end

  assign blend_result = 16'(17'(blend_average) + step);

  // AVERAGE WRITE
  // The new averages collect in the memory's write-data register, pa in
  // stage 0 and pb, cr and ci in stage 1, and are written in phase 5.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_write_data <= '0;
    end else if (!ready) begin
      memory_write_data <= '0;
    end else begin
      case (beat_phase)
        3'd6: begin
          if (stage_valid[0]) begin
            memory_write_data[31:16] <= blend_result;
          end
        end
        3'd0: begin
          if (stage_valid[1]) begin
            memory_write_data[15:0] <= blend_result;
          end
        end
        3'd2: begin
          if (stage_valid[1]) begin
            memory_write_data[63:48] <= blend_result;
          end
        end
        3'd4: begin
          if (stage_valid[1]) begin
            memory_write_data[47:32] <= blend_result;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // MEMORY PORT
  assign average_read = beat_phase == 3'd2 && stage_valid[0];
  assign average_write = beat_phase == 3'd4 && stage_valid[1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else if (!ready) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b1;
      memory_address <= clear_address;
    end else begin
      memory_enable <= average_read || average_write;
      memory_write <= average_write;
      if (average_read) begin
        memory_address <= stage_pair[0];
      end else if (average_write) begin
        memory_address <= stage_pair[1];
      end
    end
  end

  // MEMORY CLEAR
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
      clear_address <= '0;
    end else if (clear_request) begin
      ready <= 1'b0;
      clear_address <= '0;
    end else if (!ready) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        ready <= 1'b1;
      end
    end
  end

  // COHERENCE PRODUCTS
  // Stage 1 loads pp in phase 0 and m_cr^2, m_ci^2 in phases 2 and 4;
  // stage 3 loads g m_cr and g m_ci in phases 1 and 3.
  always_comb begin
    case (beat_phase)
      3'd0: begin
        coherence_multiplicand = blend_result;
        coherence_multiplier = memory_write_data[31:16];
      end
      3'd1: begin
        coherence_multiplicand = $signed({8'd0, ratio});
        coherence_multiplier = saved_cross_re;
      end
      3'd3: begin
        coherence_multiplicand = $signed({8'd0, ratio});
        coherence_multiplier = saved_cross_im;
      end
      default: begin
        coherence_multiplicand = blend_result;
        coherence_multiplier = blend_result;
      end
    endcase
  end

  correlator_multiplier u_coherence_multiplier (
    .clock(clock),
    .reset_n(reset_n),
    .multiplicand(coherence_multiplicand),
    .multiplier(coherence_multiplier),
    .product(coherence_product)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      power_product <= '0;
      cross_square <= '0;
    end else if (stage_valid[1]) begin
      if (beat_phase == 3'd3) begin
        power_product <= coherence_product;
      end
      if (beat_phase == 3'd5) begin
        cross_square <= coherence_product;
      end
    end
  end

  // m_cr and m_ci leave the write-data register while the division runs, so
  // copies wait for the weighted products.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      saved_cross_re <= '0;
      saved_cross_im <= '0;
    end else if (stage_valid[2]) begin
      if (beat_phase == 3'd2) begin
        saved_cross_re <= memory_write_data[63:48];
      end
      if (beat_phase == 3'd4) begin
        saved_cross_im <= memory_write_data[47:32];
      end
    end
  end

  // DIVISION
  assign divide_start = beat_phase == 3'd7 && stage_valid[1];
  assign dividend = cross_square + coherence_product;

  correlator_divider u_divider (
    .clock(clock),
    .reset_n(reset_n),
    .start(divide_start),
    .dividend(dividend),
    .divisor(power_product),
    .ratio(ratio)
  );

  // BEAM SUMS
  // Subband 0 of a beam starts each sum afresh.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_power <= '0;
    end else if (beat_phase == 3'd6 && stage_valid[1]) begin
      pair_power <= 17'(memory_write_data[31:16]) + 17'(memory_write_data[15:0]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beam_power <= '0;
    end else if (beat_phase == 3'd6 && stage_valid[2]) begin
      beam_power <= (stage_pair[2][1:0] == 2'd0 ? 18'd0 : beam_power) + 18'(pair_power);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beam_coherence <= '0;
      beam_real <= '0;
      beam_imaginary <= '0;
    end else if (stage_valid[3]) begin
      if (beat_phase == 3'd0) begin
        beam_coherence <= (stage_pair[3][1:0] == 2'd0 ? 10'd0 : beam_coherence) + 10'(ratio);
      end
      if (beat_phase == 3'd4) begin
        beam_real <= (stage_pair[3][1:0] == 2'd0 ? 26'sd0 : beam_real) + coherence_product[25:0];
      end
      if (beat_phase == 3'd6) begin
        beam_imaginary <= (stage_pair[3][1:0] == 2'd0 ? 26'sd0 : beam_imaginary) + coherence_product[25:0];
      end
    end
  end

  // AMPLITUDE AND PHASE
  assign root_start = beat_phase == 3'd7 && stage_valid[2] && stage_pair[2][1:0] == 2'd3;
  assign cordic_start = beat_phase == 3'd7 && stage_valid[3] && stage_pair[3][1:0] == 2'd3;

  correlator_sqrt u_sqrt (
    .clock(clock),
    .reset_n(reset_n),
    .start(root_start),
    .power(beam_power),
    .root(root)
  );

  correlator_cordic u_cordic (
    .clock(clock),
    .reset_n(reset_n),
    .start(cordic_start),
    .real_sum(beam_real),
    .imaginary_sum(beam_imaginary),
    .busy(cordic_busy),
    .done(cordic_done),
    .phase(beam_phase)
  );

  // BEAM WORD
  // Address and coherence are taken when the CORDIC starts, because the next
  // beam's sums begin before it finishes. The root stays valid until the
  // next beam's square root starts.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_write <= 1'b0;
      result_address <= '0;
      result_word <= '0;
    end else begin
      result_write <= cordic_done;
      if (cordic_start) begin
        result_address <= {stage_half[3], stage_pair[3][8:2]};
        result_word[7:0] <= beam_coherence[9:2];
      end
      if (cordic_done) begin
        result_word[31:8] <= {1'b0, root, beam_phase};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_ready <= 1'b0;
    end else begin
      snapshot_ready <= result_write && result_address[6:0] == 7'd127;
    end
  end

  assign snapshot_half = result_address[7];

  assign busy = pending != '0 || stage_valid != '0 || cordic_busy || result_write || snapshot_ready;

endmodule
