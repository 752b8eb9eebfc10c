// One phase register before cloning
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

 SDFHx1_ASAP7_75t_L \u_sched.phase_q[0]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(q),
    .SE(scan_en),
    .SI(scan_in));
 AND2x2_ASAP7_75t_L _1_ (.A(q),
    .B(q),
    .Y(y));
 BUFx2_ASAP7_75t_L _2_ (.A(q),
    .Y(scan_out));
endmodule
