// March C- memory BIST controller with its entry and exit handshake.
module mbist_ctrl (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        inject_enable,
  input  logic [3:0]  inject_macro,
  output logic        bist_request,
  input  logic        stave_stopped,
  input  logic        core_idle,
  output logic        bist_enable,
  output logic        bist_active,
  output logic        memory_clear,
  output logic        op_valid,
  output logic        op_write,
  output logic        op_data,
  output logic        op_check,
  output logic        op_expect,
  output logic [8:0]  op_address,
  output logic [10:0] op_select,
  output logic [10:0] op_inject,
  output logic        collar_clear,
  input  logic [10:0] collar_fail,
  output logic        running,
  output logic        done,
  output logic [10:0] fail,
  output logic [15:0] cycles
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_RELEASE = 3'd1;
  localparam logic [2:0] STATE_REQUEST = 3'd2;
  localparam logic [2:0] STATE_ENTER = 3'd3;
  localparam logic [2:0] STATE_SETTLE = 3'd4;
  localparam logic [2:0] STATE_MARCH = 3'd5;
  localparam logic [2:0] STATE_DRAIN = 3'd6;
  localparam logic [2:0] STATE_LEAVE = 3'd7;

  localparam logic [10:0] GROUP_0_SELECT = 11'b001_1111_1111;   // banks and result buffer, 256 words
  localparam logic [10:0] GROUP_1_SELECT = 11'b110_0000_0000;   // beam table and correlator memory, 512 words
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;                    // last read through its collar compare

  logic [2:0]  state;
  logic [2:0]  wait_count;
  logic        stave_stopped_synced;
  logic        inject_armed;
  logic [3:0]  inject_target;
  logic        group;
  logic [2:0]  element;
  logic [8:0]  index;
  logic        second_operation;
  logic [8:0]  last_index;
  logic        single_operation;
  logic        write_operation;
  logic        descending;
  logic        element_step;
  logic        march_end;
  logic [10:0] group_select;
  logic [10:0] inject_mask;

  // ACKNOWLEDGE SYNCHRONIZER
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_stave_stopped_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(stave_stopped),
    .data_out(stave_stopped_synced)
  );

  // HANDSHAKE SEQUENCE
  // A run first waits for the previous run's acknowledge to fall, so that a stale
  // stave_stopped cannot admit BIST while the stave side still clears its banks.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      bist_request <= 1'b0;
      bist_enable <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            bist_request <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          if (!stave_stopped_synced) begin
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (stave_stopped_synced && core_idle) begin
            state <= STATE_ENTER;
          end
        end
        STATE_ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            wait_count <= '0;
            bist_enable <= 1'b1;
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            wait_count <= '0;
            state <= STATE_MARCH;
          end
        end
        STATE_MARCH: begin
          if (march_end) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == DRAIN_CYCLES) begin
            wait_count <= '0;
            bist_enable <= 1'b0;
            state <= STATE_LEAVE;
          end
        end
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            wait_count <= '0;
            bist_request <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign bist_active = bist_request;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      collar_clear <= 1'b0;
      memory_clear <= 1'b0;
    end else begin
      collar_clear <= state == STATE_IDLE && start;
      memory_clear <= state == STATE_LEAVE && wait_count == 3'd1;
    end
  end

  // RESULTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
      inject_target <= '0;
      fail <= '0;
    end else if (state == STATE_IDLE && start) begin
      inject_armed <= inject_enable;
      inject_target <= inject_macro;
      fail <= '0;
    end else if (state == STATE_LEAVE && wait_count == 3'd1) begin
      fail <= collar_fail;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycles <= '0;
    end else if (state == STATE_IDLE && start) begin
      cycles <= '0;
    end else if (running && cycles != 16'hFFFF) begin
      cycles <= cycles + 16'd1;
    end
  end

  // MARCH POSITION
  // Elements 0 to 5 are up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0.
  assign last_index = group ? 9'd511 : 9'd255;
  assign single_operation = element == 3'd0 || element == LAST_ELEMENT;
  assign write_operation = element == 3'd0 || (element != LAST_ELEMENT && second_operation);
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_step = single_operation || second_operation;
  assign march_end = element_step && index == last_index && element == LAST_ELEMENT && group;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group <= 1'b0;
      element <= '0;
      index <= '0;
      second_operation <= 1'b0;
    end else if (state == STATE_MARCH) begin
      second_operation <= !element_step;
      if (element_step) begin
        index <= index + 9'd1;
        if (index == last_index) begin
          index <= '0;
          element <= element + 3'd1;
          if (element == LAST_ELEMENT) begin
            element <= '0;
            group <= !group;
          end
        end
      end
    end
  end

  // OPERATION BROADCAST
  // The background bit is the write data of a write and the expected data of a read.
  assign group_select = group ? GROUP_1_SELECT : GROUP_0_SELECT;
  assign inject_mask = 11'b1 << inject_target;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= state == STATE_MARCH;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      op_write <= 1'b0;
      op_data <= 1'b0;
      op_address <= '0;
      op_select <= '0;
      op_inject <= '0;
    end else if (state == STATE_MARCH) begin
      op_write <= write_operation;
      op_data <= write_operation ? element[0] : !element[0];
      op_address <= descending ? index ^ last_index : index;
      op_select <= group_select;
      op_inject <= '0;
      if (inject_armed && element == 3'd1 && second_operation && index == 9'd0) begin
        op_inject <= inject_mask & group_select;
      end
    end
  end

  assign op_check = !op_write;
  assign op_expect = op_data;

endmodule
