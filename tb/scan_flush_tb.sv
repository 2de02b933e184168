// Shift-mode flush of the four scan chains of a gate-level netlist.
`timescale 1ns/1ps
module scan_flush_tb;

  `include "chain_cycles.svh"  // CHAIN_CYCLES_0 to _3 and LONGEST_CHAIN, in shift cycles

  localparam int CHAINS = 4;
  localparam int MARKER_AT = 8;
  localparam int PATTERN_BITS = LONGEST_CHAIN + 64;

  // CLOCKS AND PINS
  logic core_clk = 0;
  logic stave_clk = 0;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic rst_n = 1;
  logic ping_trigger = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [3:0] scan_in = 0;
  logic [11:0] stave_data = 0;
  logic stave_valid = 0;
  logic stave_frame = 0;
  wire beam_clk;
  wire [7:0] beam_data;
  wire beam_valid;
  wire beam_frame;
  wire spi_miso;
  wire [3:0] scan_out;
  wire bist_done;

  always #20 core_clk = ~core_clk;  // 40 ns shift clock

  chaffinch dut (
    .stave_clk(stave_clk), .stave_data(stave_data), .stave_valid(stave_valid), .stave_frame(stave_frame),
    .beam_clk(beam_clk), .beam_data(beam_data), .beam_valid(beam_valid), .beam_frame(beam_frame),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .rst_n(rst_n), .ping_trigger(ping_trigger),
    .core_clk(core_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in),
    .scan_out(scan_out), .bist_done(bist_done)
  );

  // PATTERN
  // Each chain gets 0011 repeated from its own starting point, with the
  // marker 0111110 at MARKER_AT, the only run of more than two ones. A chain
  // that is longer or shorter by any number of cycles then fails the
  // comparison.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN_BITS)
      return 1'b0;
    if (index >= MARKER_AT && index < MARKER_AT + 7)
      return index != MARKER_AT && index != MARKER_AT + 6;
    return (index + chain) % 4 >= 2;
  endfunction

  // SHIFT AND COMPARE
  // Pins change a quarter period after the rising edge, clear of both edges
  // of the shift clock; scan_out is sampled just before each change.
  int cycles [CHAINS] = '{CHAIN_CYCLES_0, CHAIN_CYCLES_1, CHAIN_CYCLES_2, CHAIN_CYCLES_3};
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  int ones [CHAINS];
  int marker_seen [CHAINS];
  int failures = 0;
  logic expected;
  logic observed;
  int index;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
      ones[chain] = 0;
      marker_seen[chain] = -1;
    end

    for (int cycle = 0; cycle < PATTERN_BITS + LONGEST_CHAIN + 2; cycle++) begin
      @(posedge core_clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        ones[chain] = observed === 1'b1 ? ones[chain] + 1 : 0;
        if (ones[chain] == 5 && marker_seen[chain] < 0)
          marker_seen[chain] = cycle - (MARKER_AT + 5);
        index = cycle - cycles[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index);
          checked[chain]++;
          if ($isunknown(observed)) begin
            unknowns[chain]++;
          end else if (observed !== expected) begin
            mismatches[chain]++;
          end
          if (observed !== expected && mismatches[chain] + unknowns[chain] <= 3)
            $display("chain %0d: bit %0d came out as %b at cycle %0d, expected %b",
                     chain, index, observed, cycle, expected);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d cycles, marker after %0d, %0d bits checked, %0d mismatches, %0d unknown",
               chain, cycles[chain], marker_seen[chain], checked[chain], mismatches[chain], unknowns[chain]);
      failures += mismatches[chain] + unknowns[chain];
    end
    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
