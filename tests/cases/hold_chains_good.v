module jihlava_nfc (clk, scan_en, scan_in, rx_valid, ready, tx_valid);
 input clk;
 input scan_en;
 input scan_in;
 input rx_valid;
 output ready;
 output tx_valid;

 wire q_first;
 wire q_second;
 wire q_third;
 wire gate_out;
 wire gate_other;
 wire to_si_a;
 wire to_si_b;
 wire to_logic_a;
 wire to_d_a;
 wire port_a;
 wire port_b;
 wire macro_a;

 // two hold buffers from a flop to the next scan input
 SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(scan_in), .SE(scan_en), .SI(scan_in), .QN(q_first));
 BUFx2_ASAP7_75t_R hold1 (.A(q_first), .Y(to_si_a));
 BUFx2_ASAP7_75t_R hold2 (.A(to_si_a), .Y(to_si_b));
 SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(gate_other), .SE(scan_en), .SI(to_si_b), .QN(q_second));

 // one hold buffer from a flop to a gate and a scan input
 BUFx2_ASAP7_75t_R hold3 (.A(q_second), .Y(to_logic_a));
 NAND2x1_ASAP7_75t_R gate (.A(to_logic_a), .B(q_first), .Y(gate_out));
 SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(to_d_a), .SE(scan_en), .SI(to_logic_a), .QN(q_third));

 // one hold buffer from a gate to a data input
 BUFx2_ASAP7_75t_R hold4 (.A(gate_out), .Y(to_d_a));

 // a port through a hold buffer and a repair buffer into a gate
 BUFx2_ASAP7_75t_R hold5 (.A(rx_valid), .Y(port_a));
 BUFx2_ASAP7_75t_R place1 (.A(port_a), .Y(port_b));
 NAND2x1_ASAP7_75t_R other (.A(port_b), .B(q_third), .Y(gate_other));

 // a gate through a hold buffer to a macro input
 BUFx2_ASAP7_75t_R hold6 (.A(gate_other), .Y(macro_a));
 fakeram_256x64 store (.clk(clk), .ce_in(macro_a), .we_in(q_third));

 BUFx2_ASAP7_75t_R output1 (.A(q_third), .Y(ready));
 BUFx2_ASAP7_75t_R output2 (.A(q_second), .Y(tx_valid));
endmodule
