// Small scan netlist whose chain 4 is broken after its first cell

module ainslie_l2 (core_clk, core_rst_n, fabric_clk, fabric_rst_n, test_clk, test_rst_n, xbar_req_valid, xbar_req_data,
    xbar_req_ready, dp_cmd_valid, dp_cmd_data, dp_cmd_credit, mem_req_valid, mem_req_data, mem_req_credit, mem_fill_valid,
    mem_fill_data, mem_fill_credit, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
    ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, test_mode, test_se, test_si, test_so,
    test_wsi, test_wso, test_selectwir, test_shiftwr, test_capturewr, test_updatewr, test_phase);
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input test_clk;
  input test_rst_n;
  input xbar_req_valid;
  input [63:0] xbar_req_data;
  output xbar_req_ready;
  output dp_cmd_valid;
  output [47:0] dp_cmd_data;
  input dp_cmd_credit;
  output mem_req_valid;
  output [63:0] mem_req_data;
  input mem_req_credit;
  input mem_fill_valid;
  input [15:0] mem_fill_data;
  output mem_fill_credit;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  input test_mode;
  input test_se;
  input [15:0] test_si;
  output [15:0] test_so;
  input test_wsi;
  output test_wso;
  input test_selectwir;
  input test_shiftwr;
  input test_capturewr;
  input test_updatewr;
  output [1:0] test_phase;
  wire low;
  wire high;
  wire se_n;
  wire count_en;
  wire p0_qn;
  wire p0;
  wire p0_d;
  wire p1_qn;
  wire p1;
  wire p1_x;
  wire p1_d;
  wire wir_shift_en;
  wire wir_update_en;
  wire update_n;
  wire intest;
  wire scan_en;
  wire w0_qn;
  wire w0;
  wire u0_mux;
  wire u0_d;
  wire u0_qn;
  wire u0;
  wire w1_qn;
  wire w1;
  wire u1_mux;
  wire u1_d;
  wire u1_qn;
  wire u1;
  wire w2_qn;
  wire w2;
  wire u2_mux;
  wire u2_d;
  wire u2_qn;
  wire u2;
  wire match0;
  wire open0;
  wire enable0;
  wire group_clk0;
  wire match1;
  wire open1;
  wire enable1;
  wire group_clk1;
  wire c0_0_qn;
  wire c0_1_qn;
  wire c0_2_qn;
  wire c1_0_qn;
  wire c1_1_qn;
  wire c4_0_qn;
  wire c4_1_qn;
  wire c4_2_qn;
  wire c5_0_qn;
  wire c5_1_qn;
  wire c5_2_qn;

  // ties
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  TIEHIx1_ASAP7_75t_R u_high (.H(high));

  // phase counter, held at 0 while test_se is low
  INVx1_ASAP7_75t_R u_se_n (.A(test_se), .Y(se_n));
  AND2x2_ASAP7_75t_R u_count_en (.A(test_se), .B(test_rst_n), .Y(count_en));
  AND2x2_ASAP7_75t_R u_p0_d (.A(count_en), .B(p0_qn), .Y(p0_d));
  DFFHQNx1_ASAP7_75t_R u_p0 (.CLK(test_clk), .D(p0_d), .QN(p0_qn));
  INVx1_ASAP7_75t_R u_p0_q (.A(p0_qn), .Y(p0));
  XOR2x2_ASAP7_75t_R u_p1_x (.A(p1), .B(p0), .Y(p1_x));
  AND2x2_ASAP7_75t_R u_p1_d (.A(count_en), .B(p1_x), .Y(p1_d));
  DFFHQNx1_ASAP7_75t_R u_p1 (.CLK(test_clk), .D(p1_d), .QN(p1_qn));
  INVx1_ASAP7_75t_R u_p1_q (.A(p1_qn), .Y(p1));
  BUFx2_ASAP7_75t_R u_phase0 (.A(p0), .Y(test_phase[0]));
  BUFx2_ASAP7_75t_R u_phase1 (.A(p1), .Y(test_phase[1]));

  // instruction shift stage, bit 0 next to test_wsi
  AND2x2_ASAP7_75t_R u_wir_shift_en (.A(test_selectwir), .B(test_shiftwr), .Y(wir_shift_en));
  SDFHx1_ASAP7_75t_R u_w0 (.CLK(test_clk), .D(w0), .SE(wir_shift_en), .SI(test_wsi), .QN(w0_qn));
  INVx1_ASAP7_75t_R u_w0_q (.A(w0_qn), .Y(w0));
  SDFHx1_ASAP7_75t_R u_w1 (.CLK(test_clk), .D(w1), .SE(wir_shift_en), .SI(w0), .QN(w1_qn));
  INVx1_ASAP7_75t_R u_w1_q (.A(w1_qn), .Y(w1));
  SDFHx1_ASAP7_75t_R u_w2 (.CLK(test_clk), .D(w2), .SE(wir_shift_en), .SI(w1), .QN(w2_qn));
  INVx1_ASAP7_75t_R u_w2_q (.A(w2_qn), .Y(w2));
  BUFx2_ASAP7_75t_R u_wso (.A(w2), .Y(test_wso));

  // instruction update stage, cleared by test_rst_n
  AND2x2_ASAP7_75t_R u_wir_update_en (.A(test_selectwir), .B(test_updatewr), .Y(wir_update_en));
  INVx1_ASAP7_75t_R u_update_n (.A(wir_update_en), .Y(update_n));
  AO22x1_ASAP7_75t_R u_u0_mux (.A1(wir_update_en), .A2(w0), .B1(update_n), .B2(u0), .Y(u0_mux));
  AND2x2_ASAP7_75t_R u_u0_d (.A(test_rst_n), .B(u0_mux), .Y(u0_d));
  DFFHQNx1_ASAP7_75t_R u_u0 (.CLK(test_clk), .D(u0_d), .QN(u0_qn));
  INVx1_ASAP7_75t_R u_u0_q (.A(u0_qn), .Y(u0));
  AO22x1_ASAP7_75t_R u_u1_mux (.A1(wir_update_en), .A2(w1), .B1(update_n), .B2(u1), .Y(u1_mux));
  AND2x2_ASAP7_75t_R u_u1_d (.A(test_rst_n), .B(u1_mux), .Y(u1_d));
  DFFHQNx1_ASAP7_75t_R u_u1 (.CLK(test_clk), .D(u1_d), .QN(u1_qn));
  INVx1_ASAP7_75t_R u_u1_q (.A(u1_qn), .Y(u1));
  AO22x1_ASAP7_75t_R u_u2_mux (.A1(wir_update_en), .A2(w2), .B1(update_n), .B2(u2), .Y(u2_mux));
  AND2x2_ASAP7_75t_R u_u2_d (.A(test_rst_n), .B(u2_mux), .Y(u2_d));
  DFFHQNx1_ASAP7_75t_R u_u2 (.CLK(test_clk), .D(u2_d), .QN(u2_qn));
  INVx1_ASAP7_75t_R u_u2_q (.A(u2_qn), .Y(u2));

  // scan enable only under WP_INTEST (code 4)
  AND3x1_ASAP7_75t_R u_intest (.A(u2), .B(u1_qn), .C(u0_qn), .Y(intest));
  AND2x2_ASAP7_75t_R u_scan_en (.A(test_se), .B(intest), .Y(scan_en));

  // group clock gates, each open in its own phase and at capture
  AND2x2_ASAP7_75t_R u_match0 (.A(p1_qn), .B(p0_qn), .Y(match0));
  AND2x2_ASAP7_75t_R u_match1 (.A(p1_qn), .B(p0), .Y(match1));
  OR2x2_ASAP7_75t_R u_open0 (.A(se_n), .B(match0), .Y(open0));
  AND2x2_ASAP7_75t_R u_enable0 (.A(test_mode), .B(open0), .Y(enable0));
  ICGx1_ASAP7_75t_R u_gate0 (.CLK(test_clk), .ENA(enable0), .SE(low), .GCLK(group_clk0));
  OR2x2_ASAP7_75t_R u_open1 (.A(se_n), .B(match1), .Y(open1));
  AND2x2_ASAP7_75t_R u_enable1 (.A(test_mode), .B(open1), .Y(enable1));
  ICGx1_ASAP7_75t_R u_gate1 (.CLK(test_clk), .ENA(enable1), .SE(low), .GCLK(group_clk1));

  // chain 0, group 0
  SDFHx1_ASAP7_75t_R u_c0_0 (.CLK(group_clk0), .D(low), .SE(scan_en), .SI(test_si[0]), .QN(c0_0_qn));
  SDFHx1_ASAP7_75t_R u_c0_1 (.CLK(group_clk0), .D(low), .SE(scan_en), .SI(c0_0_qn), .QN(c0_1_qn));
  SDFHx1_ASAP7_75t_R u_c0_2 (.CLK(group_clk0), .D(low), .SE(scan_en), .SI(c0_1_qn), .QN(c0_2_qn));
  BUFx2_ASAP7_75t_R u_so0 (.A(c0_2_qn), .Y(test_so[0]));

  // chain 1, group 0
  SDFHx1_ASAP7_75t_R u_c1_0 (.CLK(group_clk0), .D(low), .SE(scan_en), .SI(test_si[1]), .QN(c1_0_qn));
  SDFHx1_ASAP7_75t_R u_c1_1 (.CLK(group_clk0), .D(low), .SE(scan_en), .SI(c1_0_qn), .QN(c1_1_qn));
  BUFx2_ASAP7_75t_R u_so1 (.A(c1_1_qn), .Y(test_so[1]));

  // chain 4, group 1
  SDFHx1_ASAP7_75t_R u_c4_0 (.CLK(group_clk1), .D(low), .SE(scan_en), .SI(test_si[4]), .QN(c4_0_qn));
  SDFHx1_ASAP7_75t_R u_c4_1 (.CLK(group_clk1), .D(low), .SE(scan_en), .SI(low), .QN(c4_1_qn));
  SDFHx1_ASAP7_75t_R u_c4_2 (.CLK(group_clk1), .D(low), .SE(scan_en), .SI(c4_1_qn), .QN(c4_2_qn));
  BUFx2_ASAP7_75t_R u_so4 (.A(c4_2_qn), .Y(test_so[4]));

  // chain 5, group 1
  SDFHx1_ASAP7_75t_R u_c5_0 (.CLK(group_clk1), .D(low), .SE(scan_en), .SI(test_si[5]), .QN(c5_0_qn));
  SDFHx1_ASAP7_75t_R u_c5_1 (.CLK(group_clk1), .D(low), .SE(scan_en), .SI(c5_0_qn), .QN(c5_1_qn));
  SDFHx1_ASAP7_75t_R u_c5_2 (.CLK(group_clk1), .D(low), .SE(scan_en), .SI(c5_1_qn), .QN(c5_2_qn));
  BUFx2_ASAP7_75t_R u_so5 (.A(c5_2_qn), .Y(test_so[5]));

  // outputs without logic
  assign xbar_req_ready = low;
  assign dp_cmd_valid = low;
  assign mem_req_valid = low;
  assign mem_fill_credit = low;
  assign ahb_hreadyout = high;
  assign ahb_hresp = low;
  assign dp_cmd_data = 48'h0;
  assign mem_req_data = 64'h0;
  assign ahb_hrdata = 32'h0;
  assign test_so[2] = low;
  assign test_so[3] = low;
  assign test_so[6] = low;
  assign test_so[7] = low;
  assign test_so[8] = low;
  assign test_so[9] = low;
  assign test_so[10] = low;
  assign test_so[11] = low;
  assign test_so[12] = low;
  assign test_so[13] = low;
  assign test_so[14] = low;
  assign test_so[15] = low;
endmodule
