// Correlator memory, one 512x64 single-port macro on the core clock.
module corr_memory (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_clock,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK(clock),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(bist_clock),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({64{1'b1}})
  );

  // BIST SWITCH CHECKS
  // The macro allows no functional access in the cycle before, the cycle of
  // or the cycle after a change of BIST_EN.
  access_idle_at_bist_switch: assert property (@(posedge clock) bist_enable == $past(bist_enable) || !(enable || $past(enable)));
  access_idle_after_bist_switch: assert property (@(posedge clock) $past(bist_enable) == $past(bist_enable, 2) || !enable);

endmodule
