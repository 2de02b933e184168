  // SPI HOST
  localparam real SPI_HALF_NS = 50.0;     // 10 MHz SCK

  bit     spi_busy;
  longint spi_rise_cycle;                 // core cycle of the last rising SCK edge
  event   spi_write_taken;                // 48th rising edge of a write

  // Mode 0, MSB first. The host samples spi_miso just before it raises SCK and
  // changes spi_mosi after the falling edge. Fewer edges than bits aborts the
  // transfer by raising spi_cs_n after the last falling edge.
  task automatic spi_transfer(input logic [55:0] out_bits, input int bit_count, input int edges,
                              output logic [55:0] in_bits);
    while (spi_busy)
      #(SPI_HALF_NS);
    spi_busy = 1;
    if (checks_enabled && spi_miso !== 1'b0)
      report_error($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));

    in_bits = '0;
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[bit_count - 1];
    #(SPI_HALF_NS);

    for (int i = 0; i < edges; i++) begin
      in_bits = {in_bits[54:0], spi_miso};
      spi_sck = 1'b1;
      spi_rise_cycle = core_cycle;
      if (i == 47 && out_bits[bit_count - 1] == 1'b0)
        -> spi_write_taken;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
      spi_mosi = (i + 1 < bit_count) ? out_bits[bit_count - 2 - i] : 1'b0;
      #(SPI_HALF_NS);
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF_NS);
    spi_busy = 0;
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [55:0] in_bits;
    if (address == BIST_CONTROL && data[0])
      bist_requested = 1;
    spi_transfer({8'h00, 1'b0, address, data}, 48, 48, in_bits);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [55:0] in_bits;
    spi_transfer({1'b1, address, 8'h00, 32'h0}, 56, 56, in_bits);
    if (in_bits[55:32] !== 24'h0)
      report_error($sformatf("SPI read of 0x%04h: first 24 spi_miso bits are %06h, not 0", address, in_bits[55:32]));
    data = in_bits[31:0];
  endtask

  // Bits after the 48th are ignored
  task automatic spi_write_long(input logic [14:0] address, input logic [31:0] data);
    logic [55:0] in_bits;
    spi_transfer({1'b0, address, data, 8'hFF}, 56, 56, in_bits);
  endtask

  task automatic spi_write_abort(input logic [14:0] address, input logic [31:0] data, input int edges);
    logic [55:0] in_bits;
    spi_transfer({8'h00, 1'b0, address, data}, 48, edges, in_bits);
  endtask

  task automatic spi_read_abort(input logic [14:0] address, input int edges);
    logic [55:0] in_bits;
    spi_transfer({1'b1, address, 8'h00, 32'h0}, 56, edges, in_bits);
  endtask

  always @(spi_miso)
    if (checks_enabled && spi_sck && !spi_cs_n)
      report_error("spi_miso changed while spi_sck is high");

  task automatic expect_register(input logic [14:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected)
      report_error($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask
