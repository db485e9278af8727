module readback (clk, scan_en, scan_in, d, scan_out, q);
  input clk, scan_en, scan_in, d;
  output scan_out;
  output [3:0] q;
  wire q_a, q_b, gated_clk;
  wire [255:0] read_data;
  SDFHx1_ASAP7_75t_R a (.CLK(clk), .D(d), .SI(scan_in), .SE(scan_en), .QN(q_a));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R b (.CLK(gated_clk), .D(q_a), .SI(q_a), .SE(scan_en), .QN(q_b));
  SDFHx1_ASAP7_75t_R c (.CLK(clk), .D(q_b), .SI(q_b), .SE(scan_en), .QN(scan_out));
  fakeram7_64x256 ram (.clk(clk), .we_in(q_a), .ce_in(q_a), .addr_in({q_a, q_a, q_a, q_a, q_a, q_a}),
    .wd_in({q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a, q_a}), .rd_out(read_data));
  assign q = read_data[3:0];
endmodule
