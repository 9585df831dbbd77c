// Scan enable case: a slow and a tied scan enable pin, a late phase counter clock

module scan_enable_slow (test_clk, test_se, test_si, test_so);
  input test_clk;
  input test_se;
  input [1:0] test_si;
  output [1:0] test_so;
  wire clk;
  wire low;
  wire [1:0] middle;
  wire [23:0] slow;
  wire [5:0] late;
  wire [1:0] phase_n;
  wire [1:0] phase;
  wire [1:0] phase_next;
  wire phase_sum;
  wire shift_n;
  wire [3:0] phase_is;
  wire [3:0] enable;
  wire [3:0] shift_clk;
  BUFx4_ASAP7_75t_R u_clock (.A(test_clk), .Y(clk));
  TIELOx1_ASAP7_75t_R u_low (.L(low));

  // slow path to one scan enable pin
  HB4xp67_ASAP7_75t_R u_slow0 (.A(test_se), .Y(slow[0]));
  HB4xp67_ASAP7_75t_R u_slow1 (.A(slow[0]), .Y(slow[1]));
  HB4xp67_ASAP7_75t_R u_slow2 (.A(slow[1]), .Y(slow[2]));
  HB4xp67_ASAP7_75t_R u_slow3 (.A(slow[2]), .Y(slow[3]));
  HB4xp67_ASAP7_75t_R u_slow4 (.A(slow[3]), .Y(slow[4]));
  HB4xp67_ASAP7_75t_R u_slow5 (.A(slow[4]), .Y(slow[5]));
  HB4xp67_ASAP7_75t_R u_slow6 (.A(slow[5]), .Y(slow[6]));
  HB4xp67_ASAP7_75t_R u_slow7 (.A(slow[6]), .Y(slow[7]));
  HB4xp67_ASAP7_75t_R u_slow8 (.A(slow[7]), .Y(slow[8]));
  HB4xp67_ASAP7_75t_R u_slow9 (.A(slow[8]), .Y(slow[9]));
  HB4xp67_ASAP7_75t_R u_slow10 (.A(slow[9]), .Y(slow[10]));
  HB4xp67_ASAP7_75t_R u_slow11 (.A(slow[10]), .Y(slow[11]));
  HB4xp67_ASAP7_75t_R u_slow12 (.A(slow[11]), .Y(slow[12]));
  HB4xp67_ASAP7_75t_R u_slow13 (.A(slow[12]), .Y(slow[13]));
  HB4xp67_ASAP7_75t_R u_slow14 (.A(slow[13]), .Y(slow[14]));
  HB4xp67_ASAP7_75t_R u_slow15 (.A(slow[14]), .Y(slow[15]));
  HB4xp67_ASAP7_75t_R u_slow16 (.A(slow[15]), .Y(slow[16]));
  HB4xp67_ASAP7_75t_R u_slow17 (.A(slow[16]), .Y(slow[17]));
  HB4xp67_ASAP7_75t_R u_slow18 (.A(slow[17]), .Y(slow[18]));
  HB4xp67_ASAP7_75t_R u_slow19 (.A(slow[18]), .Y(slow[19]));
  HB4xp67_ASAP7_75t_R u_slow20 (.A(slow[19]), .Y(slow[20]));
  HB4xp67_ASAP7_75t_R u_slow21 (.A(slow[20]), .Y(slow[21]));
  HB4xp67_ASAP7_75t_R u_slow22 (.A(slow[21]), .Y(slow[22]));
  HB4xp67_ASAP7_75t_R u_slow23 (.A(slow[22]), .Y(slow[23]));

  // late clock of phase counter bit 0
  HB4xp67_ASAP7_75t_R u_late0 (.A(clk), .Y(late[0]));
  HB4xp67_ASAP7_75t_R u_late1 (.A(late[0]), .Y(late[1]));
  HB4xp67_ASAP7_75t_R u_late2 (.A(late[1]), .Y(late[2]));
  HB4xp67_ASAP7_75t_R u_late3 (.A(late[2]), .Y(late[3]));
  HB4xp67_ASAP7_75t_R u_late4 (.A(late[3]), .Y(late[4]));
  HB4xp67_ASAP7_75t_R u_late5 (.A(late[4]), .Y(late[5]));

  // shift phase counter, cleared while test_se is low
  DFFHQNx1_ASAP7_75t_R \u_test_clocks.phase[0]$_SDFF_PP0_  (.CLK(late[5]), .D(phase_next[0]), .QN(phase_n[0]));
  DFFHQNx1_ASAP7_75t_R \u_test_clocks.phase[1]$_SDFF_PP0_  (.CLK(clk), .D(phase_next[1]), .QN(phase_n[1]));
  AND2x2_ASAP7_75t_R u_next0 (.A(test_se), .B(phase_n[0]), .Y(phase_next[0]));
  XOR2x1_ASAP7_75t_R u_sum (.A(phase_n[0]), .B(phase_n[1]), .Y(phase_sum));
  AND2x2_ASAP7_75t_R u_next1 (.A(test_se), .B(phase_sum), .Y(phase_next[1]));

  // group enables: every group at capture, group g in phase g
  INVx1_ASAP7_75t_R u_phase0 (.A(phase_n[0]), .Y(phase[0]));
  INVx1_ASAP7_75t_R u_phase1 (.A(phase_n[1]), .Y(phase[1]));
  INVx1_ASAP7_75t_R u_shift_n (.A(test_se), .Y(shift_n));
  AND2x2_ASAP7_75t_R u_is0 (.A(phase_n[0]), .B(phase_n[1]), .Y(phase_is[0]));
  AND2x2_ASAP7_75t_R u_is1 (.A(phase[0]), .B(phase_n[1]), .Y(phase_is[1]));
  AND2x2_ASAP7_75t_R u_is2 (.A(phase_n[0]), .B(phase[1]), .Y(phase_is[2]));
  AND2x2_ASAP7_75t_R u_is3 (.A(phase[0]), .B(phase[1]), .Y(phase_is[3]));
  OR2x2_ASAP7_75t_R u_enable0 (.A(shift_n), .B(phase_is[0]), .Y(enable[0]));
  OR2x2_ASAP7_75t_R u_enable1 (.A(shift_n), .B(phase_is[1]), .Y(enable[1]));
  OR2x2_ASAP7_75t_R u_enable2 (.A(shift_n), .B(phase_is[2]), .Y(enable[2]));
  OR2x2_ASAP7_75t_R u_enable3 (.A(shift_n), .B(phase_is[3]), .Y(enable[3]));

  // group clock gates
  ICGx1_ASAP7_75t_R \u_test_clocks.u_gate_0.u_icg  (.CLK(clk), .ENA(enable[0]), .SE(low), .GCLK(shift_clk[0]));
  ICGx1_ASAP7_75t_R \u_test_clocks.u_gate_1.u_icg  (.CLK(clk), .ENA(enable[1]), .SE(low), .GCLK(shift_clk[1]));
  ICGx1_ASAP7_75t_R \u_test_clocks.u_gate_2.u_icg  (.CLK(clk), .ENA(enable[2]), .SE(low), .GCLK(shift_clk[2]));
  ICGx1_ASAP7_75t_R \u_test_clocks.u_gate_3.u_icg  (.CLK(clk), .ENA(enable[3]), .SE(low), .GCLK(shift_clk[3]));

  // chains of groups 0 and 1
  SDFHx1_ASAP7_75t_R u_chain0_0 (.CLK(shift_clk[0]), .D(low), .SE(test_se), .SI(test_si[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_R u_chain0_1 (.CLK(shift_clk[0]), .D(low), .SE(slow[23]), .SI(middle[0]), .QN(test_so[0]));
  SDFHx1_ASAP7_75t_R u_chain1_0 (.CLK(shift_clk[1]), .D(low), .SE(test_se), .SI(test_si[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_R u_chain1_1 (.CLK(shift_clk[1]), .D(low), .SE(low), .SI(middle[1]), .QN(test_so[1]));
endmodule
