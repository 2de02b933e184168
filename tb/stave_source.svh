  // STAVE SOURCE
  localparam real STAVE_LAUNCH_NS = 13.0;   // front end clock to output and cable

  bit     stave_busy;
  int     arrivals_started;

  task automatic stave_drive(input logic [11:0] data, input logic valid, input logic frame);
    @(posedge stave_clk);
    #(STAVE_LAUNCH_NS);
    stave_data = data;
    stave_valid = valid;
    stave_frame = frame;
  endtask

  // Gap cycles carry junk data, and every other one a frame without valid;
  // a gapped snapshot also ends with valid words after word 511. The chip
  // must ignore all of them.
  task automatic send_words(input int index, input int words, input int gap_every);
    stave_busy = 1;
    for (int w = 0; w < words; w++) begin
      if (gap_every > 0 && w % gap_every == gap_every - 1)
        stave_drive(12'hA5A, 1'b0, (w / gap_every) % 2 == 1);
      stave_drive(stave_words[index * 512 + w], 1'b1, w == 0);
    end
    if (gap_every > 0 && words == 512)
      for (int i = 0; i < 4; i++)
        stave_drive(12'h7FF - 12'(i), 1'b1, 1'b0);
    stave_drive(12'h000, 1'b0, 1'b0);
    stave_busy = 0;
  endtask

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  // Snapshots first .. first+count-1 of the case, one every spacing core cycles
  task automatic send_stream(input int first, input int count, input int spacing, input int gap_every);
    longint start;
    for (int k = 0; k < count; k++) begin
      start = core_cycle;
      arrivals_started++;
      send_words(first + k, 512, gap_every);
      if (k + 1 < count)
        wait_cycle(start + longint'(spacing));
    end
  endtask

  // A frame on every stave cycle, to hit the first cycle after a stave reset ends
  task automatic send_frame_burst(input int cycles);
    if (stave_busy)
      report_error("bench timing: frame burst overlaps a snapshot");
    stave_busy = 1;
    for (int i = 0; i < cycles; i++)
      stave_drive(stave_words[i], 1'b1, 1'b1);
    stave_drive(12'h000, 1'b0, 1'b0);
    stave_busy = 0;
  endtask

  task automatic ping();
    ping_trigger = 1'b1;
    #100;
    ping_trigger = 1'b0;
    #100;
  endtask
