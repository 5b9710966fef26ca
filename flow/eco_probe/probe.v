// Netlist of the ECO probe

module eco_probe (clk, scan_en, scan_in, start, write, data, scan_out, busy, result);
 input clk;
 input scan_en;
 input scan_in;
 input start;
 input write;
 input data;
 output scan_out;
 output busy;
 output result;

 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire _009_;
 wire net9;

 // executing flag
 INVx1_ASAP7_75t_R _010_ (.A(start),
    .Y(_001_));
 NAND2x1_ASAP7_75t_R _011_ (.A(_001_),
    .B(_002_),
    .Y(_003_));
 SDFHx1_ASAP7_75t_R \u_regs.executing$_DFF_P_  (.CLK(clk),
    .D(_003_),
    .QN(_002_),
    .SE(scan_en),
    .SI(scan_in));
 INVx1_ASAP7_75t_R _015_ (.A(_002_),
    .Y(busy));

 // access registers
 SDFHx1_ASAP7_75t_R \u_regs.write_q$_DFF_P_  (.CLK(clk),
    .D(write),
    .QN(_004_),
    .SE(scan_en),
    .SI(_002_));
 SDFHx1_ASAP7_75t_R \u_regs.data_q[0]$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(_005_),
    .SE(scan_en),
    .SI(_004_));
 BUFx2_ASAP7_75t_R rebuffer9 (.A(_005_),
    .Y(net9));

 // result register
 NOR2x1_ASAP7_75t_R _012_ (.A(_004_),
    .B(_002_),
    .Y(_006_));
 INVx1_ASAP7_75t_R _014_ (.A(_008_),
    .Y(_009_));
 OA21x2_ASAP7_75t_R _013_ (.A1(_006_),
    .A2(_009_),
    .B(net9),
    .Y(_007_));
 SDFHx1_ASAP7_75t_R \u_regs.result$_DFF_P_  (.CLK(clk),
    .D(_007_),
    .QN(_008_),
    .SE(scan_en),
    .SI(_005_));
 INVx1_ASAP7_75t_L _016_ (.A(_008_),
    .Y(result));
 BUFx2_ASAP7_75t_SL _017_ (.A(_008_),
    .Y(scan_out));
endmodule
