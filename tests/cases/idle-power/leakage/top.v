// Written by make_leakage_case.py
module rmc_top (clk, d, q);
  input clk;
  input [7:0] d;
  output [7:0] q;
  wire [7:0] bq;
  rmc_bank u_bank_0 (.clk(clk), .d(d[0]), .q(bq[0]));
  rmc_bank u_bank_1 (.clk(clk), .d(d[1]), .q(bq[1]));
  rmc_bank u_bank_2 (.clk(clk), .d(d[2]), .q(bq[2]));
  rmc_bank u_bank_3 (.clk(clk), .d(d[3]), .q(bq[3]));
  rmc_bank u_bank_4 (.clk(clk), .d(d[4]), .q(bq[4]));
  rmc_bank u_bank_5 (.clk(clk), .d(d[5]), .q(bq[5]));
  rmc_bank u_bank_6 (.clk(clk), .d(d[6]), .q(bq[6]));
  rmc_bank u_bank_7 (.clk(clk), .d(d[7]), .q(bq[7]));
  BUFx2_ASAP7_75t_R b0 (.A(bq[0]), .Y(q[0]));
  BUFx2_ASAP7_75t_R b1 (.A(bq[1]), .Y(q[1]));
  BUFx2_ASAP7_75t_R b2 (.A(bq[2]), .Y(q[2]));
  BUFx2_ASAP7_75t_R b3 (.A(bq[3]), .Y(q[3]));
  BUFx2_ASAP7_75t_R b4 (.A(bq[4]), .Y(q[4]));
  BUFx2_ASAP7_75t_R b5 (.A(bq[5]), .Y(q[5]));
  BUFx2_ASAP7_75t_R b6 (.A(bq[6]), .Y(q[6]));
  BUFx2_ASAP7_75t_R b7 (.A(bq[7]), .Y(q[7]));
endmodule
