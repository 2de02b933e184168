// Two-port result buffer, written through port A and read through port B on the core clock.
module result_buffer (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_clock,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    // WRITE PORT
    .A_CLK(clock),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT(),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(bist_clock),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_men & bist_wen),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}}),
    // READ PORT
    .B_CLK(clock),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(bist_clock),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_men & bist_ren),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b1}})
  );

  // BIST SWITCH CHECKS
  // The macro allows no functional access in the cycle before, the cycle of
  // or the cycle after a change of BIST_EN.
  write_idle_at_bist_switch: assert property (@(posedge clock) bist_enable == $past(bist_enable) || !(write_enable || $past(write_enable)));
  write_idle_after_bist_switch: assert property (@(posedge clock) $past(bist_enable) == $past(bist_enable, 2) || !write_enable);
  read_idle_at_bist_switch: assert property (@(posedge clock) bist_enable == $past(bist_enable) || !(read_enable || $past(read_enable)));
  read_idle_after_bist_switch: assert property (@(posedge clock) $past(bist_enable) == $past(bist_enable, 2) || !read_enable);

endmodule
