// Wrapper and scan skeleton with a short boundary and no chain 5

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

  // instruction, bypass and MBIST registers
  DFFHQNx1_ASAP7_75t_R \u_wrapper.wir_shift[0]$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());
  DFFHQNx1_ASAP7_75t_R \u_wrapper.wir_shift[1]$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());
  DFFHQNx1_ASAP7_75t_R \u_wrapper.wir_shift[2]$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());
  DFFASRHQNx1_ASAP7_75t_R \u_wrapper.wir_update[0]$_DFFE_PN0P_  (.CLK(test_clk), .D(test_wsi), .QN(), .RESETN(test_rst_n), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_wrapper.wir_update[1]$_DFFE_PN0P_  (.CLK(test_clk), .D(test_wsi), .QN(), .RESETN(test_rst_n), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_wrapper.wir_update[2]$_DFFE_PN0P_  (.CLK(test_clk), .D(test_wsi), .QN(), .RESETN(test_rst_n), .SETN(1'b1));
  DFFHQNx1_ASAP7_75t_R \u_wrapper.bypass_stage$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());
  DFFHQNx1_ASAP7_75t_R \u_wrapper.mbist_shift[0]$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());

  // two input cells and one output cell of the 286
  DFFHQNx1_ASAP7_75t_R \u_wrapper.u_boundary_in.shift_stage[0]$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());
  DFFHQNx1_ASAP7_75t_R \u_wrapper.u_boundary_in.shift_stage[1]$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());
  DFFHQNx1_ASAP7_75t_R \u_wrapper.u_boundary_out.shift_stage[0]$_DFFE_PP_  (.CLK(test_clk), .D(test_wsi), .QN());

  // group clock gates
  ICGx2_ASAP7_75t_R \u_test_clocks.u_gate_0.u_icg  (.CLK(test_clk), .ENA(test_mode), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_test_clocks.u_gate_1.u_icg  (.CLK(test_clk), .ENA(test_mode), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_test_clocks.u_gate_2.u_icg  (.CLK(test_clk), .ENA(test_mode), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_test_clocks.u_gate_3.u_icg  (.CLK(test_clk), .ENA(test_mode), .SE(1'b0), .GCLK());

  // one scan cell for each chain but chain 5
  SDFHx1_ASAP7_75t_R \u_chain.cell_0$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[0]), .QN(test_so[0]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_1$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[1]), .QN(test_so[1]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_2$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[2]), .QN(test_so[2]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_3$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[3]), .QN(test_so[3]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_4$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[4]), .QN(test_so[4]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_6$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[6]), .QN(test_so[6]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_7$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[7]), .QN(test_so[7]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_8$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[8]), .QN(test_so[8]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_9$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[9]), .QN(test_so[9]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_10$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[10]), .QN(test_so[10]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_11$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[11]), .QN(test_so[11]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_12$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[12]), .QN(test_so[12]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_13$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[13]), .QN(test_so[13]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_14$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[14]), .QN(test_so[14]));
  SDFHx1_ASAP7_75t_R \u_chain.cell_15$_DFF_P_  (.CLK(test_clk), .D(1'b0), .SE(test_se), .SI(test_si[15]), .QN(test_so[15]));

endmodule
