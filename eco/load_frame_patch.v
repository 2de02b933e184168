// Gates that ECO 1 adds to the release 1.2 netlist for LOAD_FRAME and ID revision 2.
module load_frame_patch (
  input  logic        stream_half,             // sequencer, Q
  input  logic        stream_load,             // sequencer, Q
  input  logic [1:0]  transmit_state,          // beam_tx core side, Q
  input  logic        transmit_active,         // beam_tx beam side, Q
  input  logic        transmit_queued,         // beam_tx, Q
  input  logic        transmit_sent,           // beam_tx, Q
  input  logic        snapshot_ready,          // correlator, Q
  input  logic        snapshot_half,           // correlator result_address[7], Q
  input  logic        access_execute,          // csr one-hot state bit of EXECUTE, Q
  input  logic        access_write,            // csr, Q
  input  logic [14:0] access_address,          // csr, Q
  input  logic [15:0] snapshot_count_next,     // csr snapshot_count, D
  input  logic [31:0] read_data_old,           // csr read_data, D as released
  input  logic [1:0]  half_load,
  input  logic        queued_load,
  input  logic        frame_load,
  input  logic        sent_load,
  input  logic [15:0] load_frame_number,
  input  logic [15:0] load_frame_count,
  output logic [1:0]  half_load_next,
  output logic        queued_load_next,
  output logic        frame_load_next,
  output logic        sent_load_next,
  output logic [15:0] load_frame_number_next,
  output logic [15:0] load_frame_count_next,
  output logic [31:0] read_data_next
);

  logic frame_done;
  logic frame_start;
  logic snapshot_load;
  logic counted;
  logic register_read;

  // SEQUENCER
  assign half_load_next[0] = stream_half ? half_load[0] : stream_load;
  assign half_load_next[1] = stream_half ? stream_load : half_load[1];

  // BEAM PORT
  assign frame_done = transmit_state == 2'd3 && !transmit_active;
  assign frame_start = (transmit_state == 2'd0 || frame_done) && (transmit_queued || snapshot_ready);
  assign snapshot_load = half_load[snapshot_half];
  assign queued_load_next = snapshot_ready && !(frame_start && !transmit_queued) ? snapshot_load : queued_load;
  assign frame_load_next = frame_start ? (transmit_queued ? queued_load : snapshot_load) : frame_load;
  assign sent_load_next = frame_done && frame_load;

  // REGISTERS
  // When the sent pulse is high the counter's D pins carry SNAPSHOT_COUNT + 1.
  assign counted = transmit_sent && sent_load;
  assign load_frame_number_next = counted ? snapshot_count_next : load_frame_number;
  assign load_frame_count_next = load_frame_count + 16'(counted);

  // READ DATA
  assign register_read = access_execute && !access_write;
  always_comb begin
    if (register_read && access_address == 15'h000B) begin
      read_data_next = {load_frame_count, load_frame_number};
    end else if (register_read && access_address == 15'h0000) begin
      read_data_next = {read_data_old[31:2], 2'b10};
    end else begin
      read_data_next = read_data_old;
    end
  end

endmodule
