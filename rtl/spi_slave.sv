// SPI mode 0 slave that hands requests to the core domain and returns read data.
module spi_slave (
  input  logic        spi_clock,
  input  logic        spi_reset_n,       // low while rst_n is low or spi_cs_n is high
  input  logic        chip_reset_n,      // rst_n alone
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [31:0] request_data,
  input  logic        read_toggle,
  input  logic [31:0] read_data
);

  logic [5:0]  bit_count;                // rising edges since spi_cs_n fell
  logic [30:0] shift;
  logic        read_toggle_synced;
  logic        read_ready;
  logic [31:0] output_shift;

  // BIT COUNT AND INPUT SHIFT
  // The count saturates, so that bits after the 48th never reach a request edge again.
  always_ff @(posedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= {shift[29:0], spi_mosi};
    end
  end

  // REQUEST FIELDS
  // The fields and the toggle are reset by rst_n alone. A toggle cleared at spi_cs_n
  // high would look like a new request, and cleared fields could change while the
  // core synchronizes the toggle. Direction and address load at bit 16 of every
  // transfer and the data at bit 48 of a write. The core takes them a few core
  // cycles after the toggle, long before bit 16 of the next transfer.
  always_ff @(posedge spi_clock or negedge chip_reset_n) begin
    if (!chip_reset_n) begin
      request_write <= 1'b0;
      request_address <= '0;
    end else if (bit_count == 6'd15) begin
      request_write <= ~shift[14];
      request_address <= {shift[13:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clock or negedge chip_reset_n) begin
    if (!chip_reset_n) begin
      request_data <= '0;
    end else if (bit_count == 6'd47 && request_write) begin
      request_data <= {shift[30:0], spi_mosi};
    end
  end

  // Request toggle
  always_ff @(posedge spi_clock or negedge chip_reset_n) begin
    if (!chip_reset_n) begin
      request_toggle <= 1'b0;
    end else if ((bit_count == 6'd15 && shift[14]) || (bit_count == 6'd47 && request_write)) begin
      request_toggle <= ~request_toggle;
    end
  end

  // READ RETURN
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_read_toggle_sync (
    .clock(spi_clock),
    .reset_n(spi_reset_n),
    .data_in(read_toggle),
    .data_out(read_toggle_synced)
  );

  assign read_ready = ~request_write & (read_toggle_synced == request_toggle);

  // read_data is taken only once the synchronized read_toggle shows the answer.
  // The core then holds it until the next request, which cannot come before this
  // transfer ends. A late answer sends 0.
  always_ff @(negedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      output_shift <= '0;
    end else if (bit_count == 6'd24) begin
      output_shift <= read_ready ? read_data : 32'd0;
    end else begin
      output_shift <= {output_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = output_shift[31];

endmodule
