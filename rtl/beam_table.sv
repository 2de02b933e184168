// Beam table memory with lane prefetch ahead of SPI access, and its clear.
module beam_table (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear_request,
  output logic        ready,
  input  logic        fetch_request,
  input  logic [8:0]  fetch_pair,
  output logic        fetch_valid,
  output logic [31:0] fetch_entry,
  input  logic        spi_request,
  input  logic        spi_write,
  input  logic [8:0]  spi_address,
  input  logic [31:0] spi_write_data,
  output logic        spi_done,
  output logic [31:0] spi_read_data,
  input  logic        bist_active,
  output logic [31:0] memory_data,
  input  logic        bist_clock,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data
);

  logic        clearing;
  logic [8:0]  clear_address;
  logic        spi_taken;               // request issued, waiting for it to fall
  logic        spi_issue;
  logic        spi_quiet;               // answered without the macro
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [8:0]  memory_address;
  logic [31:0] memory_write_data;
  logic        fetch_issued;
  logic        fetch_captured;
  logic        spi_issued;
  logic        spi_captured;
  logic        zero_issued;             // answered with 0
  logic        zero_captured;
  logic [31:0] read_word;

  // ARBITRATION
  // A fetch or SPI read during the clear is answered with 0, the value the
  // clear leaves, so that the fixed fetch latency holds. An SPI write waits
  // for the end of the clear.
  assign spi_issue = spi_request && !spi_taken && !fetch_request && (bist_active || !clearing || !spi_write);
  assign spi_quiet = bist_active || clearing;

  // CLEAR
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
    end else if (clear_request) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_address <= '0;
      memory_write_data <= '0;
    end else if (clearing) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b1;
      memory_read <= 1'b0;
      memory_address <= clear_address;
      memory_write_data <= '0;
    end else if (fetch_request) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b0;
      memory_read <= 1'b1;
      memory_address <= fetch_pair;
    end else if (spi_issue && !spi_quiet) begin
      memory_enable <= 1'b1;
      memory_write <= spi_write;
      memory_read <= !spi_write;
      memory_address <= spi_address;
      memory_write_data <= spi_write_data;
    end else begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end
  end

  // ACCESS PIPELINE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      spi_taken <= 1'b0;
      fetch_issued <= 1'b0;
      fetch_captured <= 1'b0;
      fetch_valid <= 1'b0;
      spi_issued <= 1'b0;
      spi_captured <= 1'b0;
      zero_issued <= 1'b0;
      zero_captured <= 1'b0;
      spi_done <= 1'b0;
    end else begin
      if (spi_issue) begin
        spi_taken <= 1'b1;
      end else if (!spi_request) begin
        spi_taken <= 1'b0;
      end
      fetch_issued <= fetch_request;
      fetch_captured <= fetch_issued;
      fetch_valid <= fetch_captured;
      spi_issued <= spi_issue;
      spi_captured <= spi_issued;
      zero_issued <= (fetch_request && clearing) || (spi_issue && (spi_quiet || spi_write));
      zero_captured <= zero_issued;
      spi_done <= spi_captured;
    end
  end

  // READ DATA
  // The macro's DOUT goes straight into this register beside its pins.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= '0;
    end else if (zero_captured) begin
      read_word <= '0;
    end else if (fetch_captured || spi_captured) begin
      read_word <= memory_data;
    end
  end

  assign fetch_entry = read_word;
  assign spi_read_data = read_word;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_ram (
    .A_CLK(clock),
    .A_MEN(memory_enable),
    .A_WEN(memory_write),
    .A_REN(memory_read),
    .A_ADDR(memory_address),
    .A_DIN(memory_write_data),
    .A_DLY(1'b1),
    .A_DOUT(memory_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(bist_clock),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}})
  );

  // BIST SWITCH CHECKS
  // The macro allows no functional access in the cycle before, the cycle of
  // or the cycle after a change of BIST_EN.
  memory_idle_at_bist_switch: assert property (@(posedge clock) bist_enable == $past(bist_enable) || !(memory_enable || $past(memory_enable)));
  memory_idle_after_bist_switch: assert property (@(posedge clock) $past(bist_enable) == $past(bist_enable, 2) || !memory_enable);

endmodule
