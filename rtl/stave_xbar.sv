// Stave crossbar: bank address rotation, bank address and data registers, and data rotation to the lanes.
module stave_xbar #(
  parameter int LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic [2:0]             rotation,        // pass cycle div 8, with the lane addresses
  input  logic [LANES-1:0]       lane_read,
  input  logic [LANES-1:0][7:0]  lane_address,
  output logic [7:0]             bank_enable,
  output logic [7:0][7:0]        bank_address,
  input  logic [7:0][23:0]       bank_dout,
  output logic [LANES-1:0][23:0] lane_data
);

  logic [2:0]        address_rotation;
  logic [2:0]        bank_rotation;
  logic [2:0]        memory_rotation;
  logic [2:0]        data_rotation;
  logic [7:0]        enable_next;
  logic [7:0][7:0]   address_next;
  logic [7:0][23:0]  bank_data;

  // ROTATION PIPELINE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      address_rotation <= '0;
      bank_rotation <= '0;
      memory_rotation <= '0;
      data_rotation <= '0;
    end else begin
      address_rotation <= rotation;
      bank_rotation <= address_rotation;
      memory_rotation <= bank_rotation;
      data_rotation <= memory_rotation;
    end
  end

  // ADDRESS ROTATION
  // Bank b serves lane (b - rotation) mod 8; a bank with no lane stays idle.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      enable_next[b] = 1'b0;
      address_next[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (3'(b - k) == address_rotation) begin
          enable_next[b] = lane_read[k];
          address_next[b] = lane_address[k];
        end
      end
    end
  end

  // BANK REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_address <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_address <= address_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= bank_dout;
    end
  end

  // DATA ROTATION
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_data[k] = bank_data[3'(k + 32'(data_rotation))];
    end
  end

endmodule
