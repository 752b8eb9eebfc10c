// One phase register with a spare cluster whose NAND drives logic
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
 wire spare_scheduler_0_0_a_low;
 wire spare_scheduler_0_0_b_low;
 wire spare_scheduler_0_0_flop_0_scan;
 wire spare_scheduler_0_0_nand2x1_0_out;

 SDFHx1_ASAP7_75t_L \u_sched.phase_q[0]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(q),
    .SE(scan_en),
    .SI(scan_in));
 TIELOx1_ASAP7_75t_L spare_scheduler_0_0_a_tie (.L(spare_scheduler_0_0_a_low));
 TIELOx1_ASAP7_75t_L spare_scheduler_0_0_b_tie (.L(spare_scheduler_0_0_b_low));
 NAND2x1_ASAP7_75t_L spare_scheduler_0_0_nand2x1_0 (.A(spare_scheduler_0_0_a_low),
    .B(spare_scheduler_0_0_b_low),
    .Y(spare_scheduler_0_0_nand2x1_0_out));
 AND2x2_ASAP7_75t_L _1_ (.A(q),
    .B(spare_scheduler_0_0_nand2x1_0_out),
    .Y(y));
 SDFHx1_ASAP7_75t_L spare_scheduler_0_0_flop_0 (.CLK(clk),
    .D(spare_scheduler_0_0_a_low),
    .QN(spare_scheduler_0_0_flop_0_scan),
    .SE(scan_en),
    .SI(q));
 ICGx1_ASAP7_75t_R spare_scheduler_0_0_clock_gate (.CLK(clk),
    .ENA(spare_scheduler_0_0_b_low),
    .SE(scan_en));
 BUFx2_ASAP7_75t_L _2_ (.A(spare_scheduler_0_0_flop_0_scan),
    .Y(scan_out));
endmodule
