// Register file and beam table window served to the SPI slave.
module csr #(
  parameter int LANES = 4
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        datapath_reset_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [14:0] request_address,
  input  logic [31:0] request_data,
  output logic        read_toggle,
  output logic [31:0] read_data,
  output logic [2:0]  average_shift,
  output logic        stave_soft_reset,
  output logic        core_soft_reset,
  input  logic        stave_ready,
  input  logic        core_ready,
  input  logic        busy,
  input  logic        snapshot_sent,
  input  logic        snapshot_skipped,
  input  logic        snapshot_dropped,
  input  logic        frame_error,
  input  logic        ping_seen,
  output logic        table_request,
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  output logic        bist_start,
  output logic [3:0]  inject_macro,
  output logic        inject_enable,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [10:0] bist_fail,
  input  logic [15:0] bist_cycles
);

  localparam logic [31:0] ID_VALUE = 32'hC5AB0001;
  localparam logic [7:0] LANES_FIELD = 8'(LANES);

  localparam logic [14:0] ADDRESS_ID = 15'h0000;
  localparam logic [14:0] ADDRESS_CONFIG = 15'h0001;
  localparam logic [14:0] ADDRESS_STATUS = 15'h0002;
  localparam logic [14:0] ADDRESS_SNAPSHOT_COUNT = 15'h0003;
  localparam logic [14:0] ADDRESS_SKIP_COUNT = 15'h0004;
  localparam logic [14:0] ADDRESS_DROP_COUNT = 15'h0005;
  localparam logic [14:0] ADDRESS_FRAME_ERRORS = 15'h0006;
  localparam logic [14:0] ADDRESS_PING_COUNT = 15'h0007;
  localparam logic [14:0] ADDRESS_BIST_CONTROL = 15'h0008;
  localparam logic [14:0] ADDRESS_BIST_STATUS = 15'h0009;
  localparam logic [14:0] ADDRESS_BIST_CYCLES = 15'h000A;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_EXECUTE = 2'd1;
  localparam logic [1:0] STATE_TABLE = 2'd2;
  localparam logic [1:0] STATE_ANSWER = 2'd3;

  logic        toggle_synced;
  logic        toggle_seen;
  logic        stave_ready_synced;
  logic [1:0]  state;
  logic        access_write;
  logic [14:0] access_address;
  logic [31:0] access_data;
  logic        table_access;
  logic        register_write;
  logic [31:0] register_value;
  logic [15:0] snapshot_count;
  logic [15:0] skip_count;
  logic [15:0] drop_count;
  logic [15:0] frame_error_count;
  logic [15:0] ping_count;

  // SYNCHRONIZERS
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_request_toggle_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(request_toggle),
    .data_out(toggle_synced)
  );

  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_stave_ready_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(stave_ready),
    .data_out(stave_ready_synced)
  );

  // REQUEST CAPTURE
  // The SPI fields were launched on the same SCK edge as the toggle and stay put
  // until the next transfer, so they are stable when the synchronized toggle moves.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (state == STATE_IDLE && toggle_synced != toggle_seen) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // ACCESS SEQUENCE
  assign table_access = access_address[14:9] == 6'b100000;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      toggle_seen <= 1'b0;
      table_request <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (toggle_synced != toggle_seen) begin
            toggle_seen <= toggle_synced;
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (table_access) begin
            table_request <= 1'b1;
            state <= STATE_TABLE;
          end else begin
            state <= STATE_ANSWER;
          end
        end
        STATE_TABLE: begin
          if (table_done) begin
            table_request <= 1'b0;
            state <= STATE_ANSWER;
          end
        end
        default: begin
          // read_toggle follows read_data by one cycle, so the SPI side never sees it ahead of the word.
          read_toggle <= toggle_seen;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign table_write = access_write;
  assign table_address = access_address[8:0];
  assign table_write_data = access_data;

  // READ DATA
  always_comb begin
    case (access_address)
      ADDRESS_ID: register_value = ID_VALUE;
      ADDRESS_CONFIG: register_value = {22'd0, core_soft_reset, stave_soft_reset, 5'd0, average_shift};
      ADDRESS_STATUS: register_value = {16'd0, LANES_FIELD, 4'd0, bist_active, busy, core_ready, stave_ready_synced};
      ADDRESS_SNAPSHOT_COUNT: register_value = {16'd0, snapshot_count};
      ADDRESS_SKIP_COUNT: register_value = {16'd0, skip_count};
      ADDRESS_DROP_COUNT: register_value = {16'd0, drop_count};
      ADDRESS_FRAME_ERRORS: register_value = {16'd0, frame_error_count};
      ADDRESS_PING_COUNT: register_value = {16'd0, ping_count};
      ADDRESS_BIST_CONTROL: register_value = {19'd0, inject_enable, inject_macro, 8'd0};
      ADDRESS_BIST_STATUS: register_value = {14'd0, bist_running, bist_done, 5'd0, bist_fail};
      ADDRESS_BIST_CYCLES: register_value = {16'd0, bist_cycles};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (state == STATE_EXECUTE && !table_access && !access_write) begin
      read_data <= register_value;
    end else if (state == STATE_TABLE && table_done && !access_write) begin
      read_data <= table_read_data;
    end
  end

  // CONFIG AND BIST CONTROL
  assign register_write = state == STATE_EXECUTE && access_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      average_shift <= '0;
      stave_soft_reset <= 1'b0;
      core_soft_reset <= 1'b0;
    end else if (register_write && access_address == ADDRESS_CONFIG) begin
      average_shift <= access_data[2:0];
      stave_soft_reset <= access_data[8];
      core_soft_reset <= access_data[9];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      inject_macro <= '0;
      inject_enable <= 1'b0;
    end else if (register_write && access_address == ADDRESS_BIST_CONTROL) begin
      inject_macro <= access_data[11:8];
      inject_enable <= access_data[12];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= register_write && access_address == ADDRESS_BIST_CONTROL && access_data[0] && !bist_running;
    end
  end

  // COUNTERS
  // datapath_reset_n is low whenever rst_n is, so it alone clears the counters.
  always_ff @(posedge clock or negedge datapath_reset_n) begin
    if (!datapath_reset_n) begin
      snapshot_count <= '0;
      skip_count <= '0;
      drop_count <= '0;
      frame_error_count <= '0;
      ping_count <= '0;
    end else begin
      if (snapshot_sent) begin
        snapshot_count <= snapshot_count + 16'd1;
      end
      if (snapshot_skipped) begin
        skip_count <= skip_count + 16'd1;
      end
      if (snapshot_dropped) begin
        drop_count <= drop_count + 16'd1;
      end
      if (frame_error) begin
        frame_error_count <= frame_error_count + 16'd1;
      end
      if (ping_seen) begin
        ping_count <= ping_count + 16'd1;
      end
    end
  end

endmodule
