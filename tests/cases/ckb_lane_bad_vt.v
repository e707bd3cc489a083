// ==============================================================================
// ckb_lane_bad_vt.v   Lane netlist with too many SLVT cells
// ==============================================================================
// Written by hand for scripts/vt_share.py: three of the eight standard cells
// are SLVT (37.5 %), above the 32 % limit. The table macro is not a standard
// cell and is left out of the count.

module ckb_lane (clk, wr_valid, wr_credit);
 input clk;
 input wr_valid;
 output wr_credit;

 wire valid_q;
 wire valid_n;
 wire credit_d;
 wire credit_n;
 wire tie_low;

 SDFHx1_ASAP7_75t_L \valid_q$_DFF_P_  (.CLK(clk),
    .QN(valid_n),
    .D(wr_valid),
    .SE(tie_low),
    .SI(tie_low));
 INVx1_ASAP7_75t_SL _1_ (.A(valid_n),
    .Y(valid_q));
 AND2x2_ASAP7_75t_SL _2_ (.A(valid_q),
    .B(wr_valid),
    .Y(credit_d));
 SDFHx1_ASAP7_75t_L \credit$_DFF_P_  (.CLK(clk),
    .QN(credit_n),
    .D(credit_d),
    .SE(tie_low),
    .SI(valid_n));
 INVx2_ASAP7_75t_SL _3_ (.A(credit_n),
    .Y(wr_credit));
 BUFx2_ASAP7_75t_L _4_ (.A(clk),
    .Y());
 OR2x2_ASAP7_75t_L _5_ (.A(valid_q),
    .B(credit_d),
    .Y());
 TIELOx1_ASAP7_75t_L _6_ (.L(tie_low));
 fakeram7_256x32 u_table (.clk(clk));
endmodule
