// A phase register copy that takes D from another net
module evd (clk,
    d,
    e,
    scan_en,
    scan_in,
    scan_out,
    y);
 input clk;
 input d;
 input e;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;

 wire q;
 wire q_copy;

 SDFHx1_ASAP7_75t_L \u_sched.phase_q[0]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(q),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_sched.phase_q[0]_copy1$_DFF_P_  (.CLK(clk),
    .D(e),
    .QN(q_copy),
    .SE(scan_en),
    .SI(q));
 AND2x2_ASAP7_75t_L _1_ (.A(q),
    .B(q_copy),
    .Y(y));
 BUFx2_ASAP7_75t_L _2_ (.A(q_copy),
    .Y(scan_out));
endmodule
