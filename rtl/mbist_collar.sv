// BIST register stage and read compare beside one macro.
module mbist_collar #(
  parameter int ABITS = 8,
  parameter int WIDTH = 32
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             select,
  input  logic             inject,
  input  logic             op_valid,
  input  logic             op_write,
  input  logic             op_data,
  input  logic             op_check,
  input  logic             op_expect,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]       op_address,          // bit 8 is unused at 256 words
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             clear,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [ABITS-1:0] bist_address,
  output logic [WIDTH-1:0] bist_data,
  input  logic [WIDTH-1:0] dout,
  output logic             fail
);

  logic             active;
  logic             write_data;          // background of the write
  logic             write_data_low;      // bit 0, flipped to inject a fault
  logic             issue_expect;
  logic             access_check;
  logic             access_expect;
  logic [WIDTH-1:0] read_word;
  logic             compare_check;
  logic             compare_expect;

  assign active = select & op_valid;

  // ISSUE STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= active;
      bist_wen <= active & op_write;
      bist_ren <= active & op_check;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_address <= '0;
      write_data <= 1'b0;
      write_data_low <= 1'b0;
      issue_expect <= 1'b0;
    end else if (active) begin
      bist_address <= op_address[ABITS-1:0];
      write_data <= op_data;
      write_data_low <= op_data ^ inject;
      issue_expect <= op_expect;
    end
  end

  assign bist_data = {{(WIDTH - 1){write_data}}, write_data_low};

  // READ COMPARE
  // The macro captures the read on the edge after bist_ren is registered and
  // shows the word one cycle later, so the expected bit follows two stages behind.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_check <= 1'b0;
      compare_check <= 1'b0;
    end else begin
      access_check <= bist_ren;
      compare_check <= access_check;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_expect <= 1'b0;
    end else if (bist_ren) begin
      access_expect <= issue_expect;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= '0;
      compare_expect <= 1'b0;
    end else if (access_check) begin
      read_word <= dout;
      compare_expect <= access_expect;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare_check && read_word != {WIDTH{compare_expect}}) begin
      fail <= 1'b1;
    end
  end

endmodule
