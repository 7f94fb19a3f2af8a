// NAND2xp5 has a fractional drive, so check_cells must reject this netlist
module masked_flop (clk, d, enable, q);
  input clk;
  input d;
  input enable;
  output q;
  wire gated_n;
  wire gated;
  wire q_n;

  NAND2xp5_ASAP7_75t_R gate (
    .A(d),
    .B(enable),
    .Y(gated_n)
  );
  INVx1_ASAP7_75t_R invert (
    .A(gated_n),
    .Y(gated)
  );
  DFFHQNx1_ASAP7_75t_L q_reg (
    .CLK(clk),
    .D(gated),
    .QN(q_n)
  );
  INVx2_ASAP7_75t_L drive (
    .A(q_n),
    .Y(q)
  );
endmodule
