module dwe_top (a, y);
 input a;
 output y;
 INVx1_ASAP7_75t_SL u_0 (.A(a));
 NAND2xp5_ASAP7_75t_SL u_1 (.A(a));
 BUFx2_ASAP7_75t_SL u_2 (.A(a));
 INVx1_ASAP7_75t_R u_3 (.A(a));
 NAND2xp5_ASAP7_75t_R u_4 (.A(a));
 BUFx2_ASAP7_75t_R u_5 (.A(a));
 SDFHx1_ASAP7_75t_R u_6 (.A(a));
 AO21x1_ASAP7_75t_R u_7 (.A(a));
 INVx2_ASAP7_75t_L u_8 (.A(a));
endmodule
