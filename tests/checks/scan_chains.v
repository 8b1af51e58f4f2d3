module scan_test (
  input        clk,
  input        scan_en,
  input  [1:0] scan_in,
  output [1:0] scan_out,
  input  [1:0] data_in,
  output       data_out
);

  wire a0_qn, a1_qn, a2_qn, a_mix, scan_en_hold;
  wire b0_qn, b1_qn, b1_hold, b2_qn, b3_qn, b3_hold;
  wire clk_leaf, b_clk;
  wire [63:0] narrow_data;
  wire [127:0] wide_data;

  // CHAIN 0
  SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(narrow_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(a0_qn), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  NAND2xp5_ASAP7_75t_R u_mix (.A(a1_qn), .B(data_in[1]), .Y(a_mix));
  SDFHx1_ASAP7_75t_L a_2 (.CLK(clk), .D(a_mix), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
  BUFx2_ASAP7_75t_R hold_en (.A(scan_en), .Y(scan_en_hold));
  AND2x2_ASAP7_75t_R out_0 (.A(a2_qn), .B(scan_en_hold), .Y(scan_out[0]));

  // CLOCK GATE
  // ENA is tied low so that only SE opens the gate. b_2 and b_3 are clocked two cells later than
  // b_1, so a race between clock and data shows up as a short chain 1.
  BUFx2_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R gate_b (.CLK(clk_leaf), .ENA(1'b0), .SE(scan_en_hold), .GCLK(b_clk));

  // CHAIN 1
  SDFHx1_ASAP7_75t_R b_0 (.CLK(clk), .D(wide_data[127]), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
  SDFHx1_ASAP7_75t_R b_1 (.CLK(clk), .D(b0_qn), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
  BUFx2_ASAP7_75t_R hold_0 (.A(b1_qn), .Y(b1_hold));
  SDFHx1_ASAP7_75t_R b_2 (.CLK(b_clk), .D(a_mix), .SE(scan_en), .SI(b1_hold), .QN(b2_qn));
  SDFHx1_ASAP7_75t_L b_3 (.CLK(b_clk), .D(b2_qn), .SE(scan_en), .SI(b2_qn), .QN(b3_qn));
  BUFx2_ASAP7_75t_R out_1 (.A(b3_qn), .Y(b3_hold));
  assign scan_out[1] = b3_hold;
  INVx1_ASAP7_75t_R out_data (.A(b3_qn), .Y(data_out));

  // MACROS
  fakeram_256x64 narrow_ram (.clk(clk), .ce_in(data_in[0]), .we_in(data_in[1]), .addr_in(8'h00),
                             .wd_in({a0_qn, 63'h0}), .rd_out(narrow_data));
  fakeram_256x128 wide_ram (.clk(clk), .ce_in(data_in[1]), .we_in(data_in[0]), .addr_in(8'hff),
                            .wd_in({b0_qn, 127'h0}), .rd_out(wide_data));

endmodule
