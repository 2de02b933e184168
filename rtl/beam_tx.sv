// Beam port: result buffer reads on the core clock, bytes out on the beam clock.
module beam_tx (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        beam_clock,
  input  logic        beam_reset_n,
  input  logic        snapshot_ready,
  input  logic        snapshot_half,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        busy,
  output logic        sent,
  output logic [7:0]  beam_data,
  output logic        beam_valid,
  output logic        beam_frame
);

  // The beam clock is the core clock divided by two, so signals pass between
  // the two sides as ordinary one-cycle paths of the core clock. The beam
  // side takes a word every four beam cycles and toggles word_toggle; the
  // core side then reads the next word, which is in place five core cycles
  // before the beam side takes it.

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FETCH = 2'd1;     // word 0 being read
  localparam logic [1:0] STATE_READY = 2'd2;     // word 0 waits for the beam side
  localparam logic [1:0] STATE_SEND = 2'd3;

  logic [1:0]  state;
  logic        queued;                           // a second half is ready
  logic        queued_half;
  logic        toggle_seen;
  logic        word_taken;
  logic        frame_done;
  logic        frame_start;
  logic        fetch_next;
  logic        word_arriving;
  logic [31:0] word;
  logic        word_last;

  logic        active;
  logic        word_toggle;
  logic        last_word;
  logic [1:0]  byte_index;
  logic [23:0] shift;
  logic        word_end;
  logic        word_next;

  // CORE SIDE
  assign word_taken = word_toggle != toggle_seen;
  assign frame_done = state == STATE_SEND && !active;
  assign frame_start = (state == STATE_IDLE || frame_done) && (queued || snapshot_ready);
  assign fetch_next = word_taken && !word_last;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= STATE_IDLE;
    end else if (frame_start) begin
      state <= STATE_FETCH;
    end else if (frame_done) begin
      state <= STATE_IDLE;
    end else if (state == STATE_FETCH && word_arriving) begin
      state <= STATE_READY;
    end else if (state == STATE_READY && word_taken) begin
      state <= STATE_SEND;
    end
  end

  // The queue holds a half that becomes ready while a frame is in progress.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queued <= 1'b0;
      queued_half <= 1'b0;
    end else if (snapshot_ready && !(frame_start && !queued)) begin
      queued <= 1'b1;
      queued_half <= snapshot_half;
    end else if (frame_start) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      toggle_seen <= 1'b0;
      sent <= 1'b0;
    end else begin
      toggle_seen <= word_toggle;
      sent <= frame_done;
    end
  end

  // RESULT READS
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      word_arriving <= 1'b0;
    end else begin
      read_enable <= frame_start || fetch_next;
      word_arriving <= read_enable;
      if (frame_start) begin
        read_address <= {queued ? queued_half : snapshot_half, 7'd0};
      end else if (fetch_next) begin
        read_address[6:0] <= read_address[6:0] + 7'd1;
      end
    end
  end

  // The read data goes straight from the macro pins into the word register.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word <= '0;
      word_last <= 1'b0;
    end else if (word_arriving) begin
      word <= read_data;
      word_last <= read_address[6:0] == 7'd127;
    end
  end

  assign busy = state != STATE_IDLE;

  // BEAM SIDE
  assign word_end = byte_index == 2'd3;
  assign word_next = active ? word_end && !last_word : state == STATE_READY;

  always_ff @(posedge beam_clock or negedge beam_reset_n) begin
    if (!beam_reset_n) begin
      active <= 1'b0;
      word_toggle <= 1'b0;
      last_word <= 1'b0;
      byte_index <= '0;
      shift <= '0;
    end else if (word_next) begin
      active <= 1'b1;
      word_toggle <= !word_toggle;
      last_word <= word_last;
      byte_index <= '0;
      shift <= word[23:0];
    end else if (active && word_end) begin
      active <= 1'b0;
    end else if (active) begin
      byte_index <= byte_index + 2'd1;
      shift <= {shift[15:0], 8'd0};
    end
  end

  // OUTPUT REGISTERS
  // These drive the pads directly.
  always_ff @(posedge beam_clock or negedge beam_reset_n) begin
    if (!beam_reset_n) begin
      beam_data <= '0;
      beam_valid <= 1'b0;
      beam_frame <= 1'b0;
    end else if (word_next) begin
      beam_data <= word[31:24];
      beam_valid <= 1'b1;
      beam_frame <= !active;
    end else if (active && word_end) begin
      beam_data <= '0;
      beam_valid <= 1'b0;
      beam_frame <= 1'b0;
    end else if (active) begin
      beam_data <= shift[23:16];
      beam_frame <= 1'b0;
    end
  end

endmodule
