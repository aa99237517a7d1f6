// =============================================================================
// clock_balance_slice.v             Small slice for the clock balance check
// =============================================================================

module cls_slice (clk,
    lk_valid,
    rs_valid);
 input clk;
 input lk_valid;
 output rs_valid;

 wire clk_leaf;
 wire key_q;
 wire key_n;
 wire hit_q;

 BUFx4_ASAP7_75t_R clkbuf_leaf (.A(clk),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R key_reg (.CLK(clk_leaf),
    .D(lk_valid),
    .QN(key_q));
 INVx1_ASAP7_75t_R key_inv (.A(key_q),
    .Y(key_n));
 DFFHQNx1_ASAP7_75t_R match_reg (.CLK(clk_leaf),
    .D(key_n),
    .QN(hit_q));
 DFFHQNx1_ASAP7_75t_R hit_reg (.CLK(clk_leaf),
    .D(hit_q),
    .QN(rs_valid));
endmodule
