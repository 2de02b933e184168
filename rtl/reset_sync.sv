// Reset asserted at once and released on the second clock edge, or passed straight through in test mode.
module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic released;

  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clock(clock),
    .reset_n(reset_n_in),
    .data_in(1'b1),
    .data_out(released)
  );

  // Scan controls every flop reset from rst_n
  assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
