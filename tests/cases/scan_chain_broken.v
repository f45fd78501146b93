module cagayan (clk_core, test_mode, scan_en, rst_core_n, port0_data, port1_data, port2_data, port3_data, port4_data, port5_data, port6_data, port7_data, out_data);
 input clk_core;
 input test_mode;
 input scan_en;
 input rst_core_n;
 input [0:0] port0_data;
 input [0:0] port1_data;
 input [0:0] port2_data;
 input [0:0] port3_data;
 input [0:0] port4_data;
 input [0:0] port5_data;
 input [0:0] port6_data;
 input [0:0] port7_data;
 output [7:0] out_data;

 sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clock));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test));
 sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(shift));
 sg13g2_IOPadIn u_pad_rst_core_n (.pad(rst_core_n), .p2c(reset_n));
 // Chain 2 starts on a falling-edge flop, as the DDR and SPI output chains do.
 sg13g2_inv_1 u_clock_inverter (.A(clock), .Y(clock_n));
 sg13g2_tielo u_tie (.L_LO(low));

 sg13g2_IOPadIn u_pad_port0_data_0 (.pad(port0_data[0]), .p2c(scan_in_0));
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(scan_in_0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain0_q0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain0_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_0 (.A0(low), .A1(chain0_q2), .S(test), .X(drive_0));
 sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(drive_0));

 sg13g2_IOPadIn u_pad_port1_data_0 (.pad(port1_data[0]), .p2c(scan_in_1));
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(scan_in_1), .SCE(shift));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain1_q0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain1_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_1 (.A0(low), .A1(chain1_q2), .S(test), .X(drive_1));
 sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(drive_1));

 sg13g2_IOPadIn u_pad_port2_data_0 (.pad(port2_data[0]), .p2c(scan_in_2));
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0), .CLK(clock_n), .D(low), .RESET_B(reset_n), .SCD(scan_in_2), .SCE(shift));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain2_q0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain2_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_2 (.A0(low), .A1(chain2_q2), .S(test), .X(drive_2));
 sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(drive_2));

 sg13g2_IOPadIn u_pad_port3_data_0 (.pad(port3_data[0]), .p2c(scan_in_3));
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(scan_in_3), .SCE(shift));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain3_q0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain3_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_3 (.A0(low), .A1(chain3_q2), .S(test), .X(drive_3));
 sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(drive_3));

 sg13g2_IOPadIn u_pad_port4_data_0 (.pad(port4_data[0]), .p2c(scan_in_4));
 sg13g2_sdfrbpq_1 chain4_flop0 (.Q(chain4_q0), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(scan_in_4), .SCE(shift));
 sg13g2_sdfrbpq_1 chain4_flop1 (.Q(chain4_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain4_q0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain4_flop2 (.Q(chain4_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain4_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_4 (.A0(low), .A1(chain4_q2), .S(test), .X(drive_4));
 sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(drive_4));

 sg13g2_IOPadIn u_pad_port5_data_0 (.pad(port5_data[0]), .p2c(scan_in_5));
 sg13g2_sdfrbpq_1 chain5_flop0 (.Q(chain5_q0), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(scan_in_5), .SCE(shift));
 // The middle flop of chain 5 never shifts: its scan enable is tied low.
 sg13g2_sdfrbpq_1 chain5_flop1 (.Q(chain5_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain5_q0), .SCE(low));
 sg13g2_sdfrbpq_1 chain5_flop2 (.Q(chain5_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain5_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_5 (.A0(low), .A1(chain5_q2), .S(test), .X(drive_5));
 sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(drive_5));

 sg13g2_IOPadIn u_pad_port6_data_0 (.pad(port6_data[0]), .p2c(scan_in_6));
 sg13g2_sdfrbpq_1 chain6_flop0 (.Q(chain6_q0), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(scan_in_6), .SCE(shift));
 sg13g2_sdfrbpq_1 chain6_flop1 (.Q(chain6_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain6_q0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain6_flop2 (.Q(chain6_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain6_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_6 (.A0(low), .A1(chain6_q2), .S(test), .X(drive_6));
 sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(drive_6));

 sg13g2_IOPadIn u_pad_port7_data_0 (.pad(port7_data[0]), .p2c(scan_in_7));
 sg13g2_sdfrbpq_1 chain7_flop0 (.Q(chain7_q0), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(scan_in_7), .SCE(shift));
 sg13g2_sdfrbpq_1 chain7_flop1 (.Q(chain7_q1), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain7_q0), .SCE(shift));
 sg13g2_sdfrbpq_1 chain7_flop2 (.Q(chain7_q2), .CLK(clock), .D(low), .RESET_B(reset_n), .SCD(chain7_q1), .SCE(shift));
 sg13g2_mux2_2 u_scan_mux_7 (.A0(low), .A1(chain7_q2), .S(test), .X(drive_7));
 sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(drive_7));
endmodule
