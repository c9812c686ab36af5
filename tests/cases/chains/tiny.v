// Scan check case tiny

module tiny (clk, tck, scan_en, d, scan_in, scan_out);
 input clk;
 input tck;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 AND2x2_ASAP7_75t_R branch (.A(clk), .B(1'b1), .Y(clk_branch));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk_branch), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(f4_qn));
 DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk_branch), .D(f4_qn), .Q(lockup_0_q));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(lockup_0_q), .QN(f0_qn));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
 assign scan_out[0] = f1_qn;
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(f2_qn));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(d), .SE(scan_en), .SI(f2_qn), .QN(f3_qn));
 SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(d), .SE(scan_en), .SI(f3_qn), .QN(f5_qn));
 assign scan_out[1] = f5_qn;
 DFFHQNx1_ASAP7_75t_R f6 (.CLK(tck), .D(d), .QN(f6_qn));
endmodule
