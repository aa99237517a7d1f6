// =============================================================================
// clock_balance_top.v          Small top with six slices for the balance check
// =============================================================================

module spurix_cls (clk,
    key_valid,
    res_valid);
 input clk;
 input key_valid;
 output res_valid;

 wire clk_root;
 wire clk_top;
 wire key_q;
 wire res_q1;
 wire [5:0] hit;

 BUFx4_ASAP7_75t_R clkbuf_root (.A(clk),
    .Y(clk_root));
 BUFx4_ASAP7_75t_R clkbuf_top (.A(clk_root),
    .Y(clk_top));
 DFFHQNx1_ASAP7_75t_R key_reg (.CLK(clk_top),
    .D(key_valid),
    .QN(key_q));
 DFFHQNx1_ASAP7_75t_R res_reg_0 (.CLK(clk_top),
    .D(hit[0]),
    .QN(res_valid));
 DFFHQNx1_ASAP7_75t_R res_reg_1 (.CLK(clk_top),
    .D(hit[1]),
    .QN(res_q1));
 DFFHQNx1_ASAP7_75t_R res_reg_2 (.CLK(clk_top),
    .D(hit[2]),
    .QN());
 DFFHQNx1_ASAP7_75t_R res_reg_3 (.CLK(clk_top),
    .D(hit[3]),
    .QN());
 DFFHQNx1_ASAP7_75t_R res_reg_4 (.CLK(clk_top),
    .D(hit[4]),
    .QN());
 DFFHQNx1_ASAP7_75t_R res_reg_5 (.CLK(clk_top),
    .D(hit[5]),
    .QN());
 DFFHQNx1_ASAP7_75t_R status_reg (.CLK(clk_top),
    .D(res_q1),
    .QN());
 cls_slice \g_slice[0].u_slice  (.clk(clk_root),
    .lk_valid(key_q),
    .rs_valid(hit[0]));
 cls_slice \g_slice[1].u_slice  (.clk(clk_root),
    .lk_valid(key_q),
    .rs_valid(hit[1]));
 cls_slice \g_slice[2].u_slice  (.clk(clk_root),
    .lk_valid(key_q),
    .rs_valid(hit[2]));
 cls_slice \g_slice[3].u_slice  (.clk(clk_root),
    .lk_valid(key_q),
    .rs_valid(hit[3]));
 cls_slice \g_slice[4].u_slice  (.clk(clk_root),
    .lk_valid(key_q),
    .rs_valid(hit[4]));
 cls_slice \g_slice[5].u_slice  (.clk(clk_root),
    .lk_valid(key_q),
    .rs_valid(hit[5]));
endmodule
