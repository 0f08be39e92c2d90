module spare_path (a_n, b_n, y_n, a_l, b_l, y_l, a_sl, b_sl, y_sl);
  input a_n, b_n, a_l, b_l, a_sl, b_sl;
  output y_n, y_l, y_sl;
  wire n_out_n, y1_n, y2_n;
  wire n_in_l, n_out_l, y1_l, y2_l;
  wire n_in_sl, n_out_sl, y1_sl, y2_sl;

  NAND2x1_ASAP7_75t_L u_n_drive (.A(a_n), .B(b_n), .Y(n_out_n));
  NAND2x1_ASAP7_75t_L u_n_load0 (.A(n_out_n), .B(b_n), .Y(y_n));
  NAND2x1_ASAP7_75t_L u_n_load1 (.A(n_out_n), .B(b_n), .Y(y1_n));
  NAND2x1_ASAP7_75t_L u_n_load2 (.A(n_out_n), .B(b_n), .Y(y2_n));

  NAND2x1_ASAP7_75t_L u_l_drive (.A(a_l), .B(b_l), .Y(n_in_l));
  NAND2x1_ASAP7_75t_L u_l_gate (.A(n_in_l), .B(b_l), .Y(n_out_l));
  NAND2x1_ASAP7_75t_L u_l_load0 (.A(n_out_l), .B(b_l), .Y(y_l));
  NAND2x1_ASAP7_75t_L u_l_load1 (.A(n_out_l), .B(b_l), .Y(y1_l));
  NAND2x1_ASAP7_75t_L u_l_load2 (.A(n_out_l), .B(b_l), .Y(y2_l));

  NAND2x1_ASAP7_75t_L u_sl_drive (.A(a_sl), .B(b_sl), .Y(n_in_sl));
  NAND2x1_ASAP7_75t_SL u_sl_gate (.A(n_in_sl), .B(b_sl), .Y(n_out_sl));
  NAND2x1_ASAP7_75t_L u_sl_load0 (.A(n_out_sl), .B(b_sl), .Y(y_sl));
  NAND2x1_ASAP7_75t_L u_sl_load1 (.A(n_out_sl), .B(b_sl), .Y(y1_sl));
  NAND2x1_ASAP7_75t_L u_sl_load2 (.A(n_out_sl), .B(b_sl), .Y(y2_sl));
endmodule
