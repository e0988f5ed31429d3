// Two copies of acl_slice, the ring hop from copy a to copy b and top registers on
// key_ready and result_*, written by scripts/two_copy_netlist.py from views/acl_slice.lef.
module acl_slice_pair (core_clk, core_rst_n, ring_clk, ring_rst_n, scan_en, a_key_profile, b_key_profile, a_key_tuple, b_key_tuple, a_key_valid, b_key_valid, a_scan_in, b_scan_in, a_scan_out, b_scan_out, ring_in_data, ring_in_first, ring_in_valid, ring_out_data, ring_out_first, ring_out_valid, a_captured_n, b_captured_n);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_en;
  input [7:0] a_key_profile;
  input [7:0] b_key_profile;
  input [103:0] a_key_tuple;
  input [103:0] b_key_tuple;
  input a_key_valid;
  input b_key_valid;
  input [7:0] a_scan_in;
  input [7:0] b_scan_in;
  output [7:0] a_scan_out;
  output [7:0] b_scan_out;
  input [31:0] ring_in_data;
  input ring_in_first;
  input ring_in_valid;
  output [31:0] ring_out_data;
  output ring_out_first;
  output ring_out_valid;
  output [23:0] a_captured_n;
  output [23:0] b_captured_n;

  wire core_clk_top;
  wire [31:0] hop_data;
  wire hop_first;
  wire hop_valid;
  wire a_key_ready;
  wire a_result_hit;
  wire [7:0] a_result_priority;
  wire [12:0] a_result_rule;
  wire a_result_valid;
  wire b_key_ready;
  wire b_result_hit;
  wire [7:0] b_result_priority;
  wire [12:0] b_result_rule;
  wire b_result_valid;

  acl_slice u_slice_a (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .key_profile(a_key_profile),
    .key_ready(a_key_ready),
    .key_tuple(a_key_tuple),
    .key_valid(a_key_valid),
    .result_hit(a_result_hit),
    .result_priority(a_result_priority),
    .result_rule(a_result_rule),
    .result_valid(a_result_valid),
    .ring_clk(ring_clk),
    .ring_in_data(ring_in_data),
    .ring_in_first(ring_in_first),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(hop_data),
    .ring_out_first(hop_first),
    .ring_out_valid(hop_valid),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(a_scan_in),
    .scan_out(a_scan_out)
  );

  acl_slice u_slice_b (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .key_profile(b_key_profile),
    .key_ready(b_key_ready),
    .key_tuple(b_key_tuple),
    .key_valid(b_key_valid),
    .result_hit(b_result_hit),
    .result_priority(b_result_priority),
    .result_rule(b_result_rule),
    .result_valid(b_result_valid),
    .ring_clk(ring_clk),
    .ring_in_data(hop_data),
    .ring_in_first(hop_first),
    .ring_in_valid(hop_valid),
    .ring_out_data(ring_out_data),
    .ring_out_first(ring_out_first),
    .ring_out_valid(ring_out_valid),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(b_scan_in),
    .scan_out(b_scan_out)
  );

  BUFx4_ASAP7_75t_R u_core_clk_top (
    .A(core_clk),
    .Y(core_clk_top)
  );

  DFFHQNx1_ASAP7_75t_R capture_a_key_ready (
    .CLK(core_clk_top),
    .D(a_key_ready),
    .QN(a_captured_n[0])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_hit (
    .CLK(core_clk_top),
    .D(a_result_hit),
    .QN(a_captured_n[1])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_0 (
    .CLK(core_clk_top),
    .D(a_result_priority[0]),
    .QN(a_captured_n[2])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_1 (
    .CLK(core_clk_top),
    .D(a_result_priority[1]),
    .QN(a_captured_n[3])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_2 (
    .CLK(core_clk_top),
    .D(a_result_priority[2]),
    .QN(a_captured_n[4])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_3 (
    .CLK(core_clk_top),
    .D(a_result_priority[3]),
    .QN(a_captured_n[5])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_4 (
    .CLK(core_clk_top),
    .D(a_result_priority[4]),
    .QN(a_captured_n[6])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_5 (
    .CLK(core_clk_top),
    .D(a_result_priority[5]),
    .QN(a_captured_n[7])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_6 (
    .CLK(core_clk_top),
    .D(a_result_priority[6]),
    .QN(a_captured_n[8])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_priority_7 (
    .CLK(core_clk_top),
    .D(a_result_priority[7]),
    .QN(a_captured_n[9])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_0 (
    .CLK(core_clk_top),
    .D(a_result_rule[0]),
    .QN(a_captured_n[10])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_1 (
    .CLK(core_clk_top),
    .D(a_result_rule[1]),
    .QN(a_captured_n[11])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_2 (
    .CLK(core_clk_top),
    .D(a_result_rule[2]),
    .QN(a_captured_n[12])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_3 (
    .CLK(core_clk_top),
    .D(a_result_rule[3]),
    .QN(a_captured_n[13])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_4 (
    .CLK(core_clk_top),
    .D(a_result_rule[4]),
    .QN(a_captured_n[14])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_5 (
    .CLK(core_clk_top),
    .D(a_result_rule[5]),
    .QN(a_captured_n[15])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_6 (
    .CLK(core_clk_top),
    .D(a_result_rule[6]),
    .QN(a_captured_n[16])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_7 (
    .CLK(core_clk_top),
    .D(a_result_rule[7]),
    .QN(a_captured_n[17])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_8 (
    .CLK(core_clk_top),
    .D(a_result_rule[8]),
    .QN(a_captured_n[18])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_9 (
    .CLK(core_clk_top),
    .D(a_result_rule[9]),
    .QN(a_captured_n[19])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_10 (
    .CLK(core_clk_top),
    .D(a_result_rule[10]),
    .QN(a_captured_n[20])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_11 (
    .CLK(core_clk_top),
    .D(a_result_rule[11]),
    .QN(a_captured_n[21])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_rule_12 (
    .CLK(core_clk_top),
    .D(a_result_rule[12]),
    .QN(a_captured_n[22])
  );

  DFFHQNx1_ASAP7_75t_R capture_a_result_valid (
    .CLK(core_clk_top),
    .D(a_result_valid),
    .QN(a_captured_n[23])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_key_ready (
    .CLK(core_clk_top),
    .D(b_key_ready),
    .QN(b_captured_n[0])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_hit (
    .CLK(core_clk_top),
    .D(b_result_hit),
    .QN(b_captured_n[1])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_0 (
    .CLK(core_clk_top),
    .D(b_result_priority[0]),
    .QN(b_captured_n[2])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_1 (
    .CLK(core_clk_top),
    .D(b_result_priority[1]),
    .QN(b_captured_n[3])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_2 (
    .CLK(core_clk_top),
    .D(b_result_priority[2]),
    .QN(b_captured_n[4])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_3 (
    .CLK(core_clk_top),
    .D(b_result_priority[3]),
    .QN(b_captured_n[5])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_4 (
    .CLK(core_clk_top),
    .D(b_result_priority[4]),
    .QN(b_captured_n[6])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_5 (
    .CLK(core_clk_top),
    .D(b_result_priority[5]),
    .QN(b_captured_n[7])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_6 (
    .CLK(core_clk_top),
    .D(b_result_priority[6]),
    .QN(b_captured_n[8])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_priority_7 (
    .CLK(core_clk_top),
    .D(b_result_priority[7]),
    .QN(b_captured_n[9])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_0 (
    .CLK(core_clk_top),
    .D(b_result_rule[0]),
    .QN(b_captured_n[10])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_1 (
    .CLK(core_clk_top),
    .D(b_result_rule[1]),
    .QN(b_captured_n[11])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_2 (
    .CLK(core_clk_top),
    .D(b_result_rule[2]),
    .QN(b_captured_n[12])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_3 (
    .CLK(core_clk_top),
    .D(b_result_rule[3]),
    .QN(b_captured_n[13])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_4 (
    .CLK(core_clk_top),
    .D(b_result_rule[4]),
    .QN(b_captured_n[14])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_5 (
    .CLK(core_clk_top),
    .D(b_result_rule[5]),
    .QN(b_captured_n[15])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_6 (
    .CLK(core_clk_top),
    .D(b_result_rule[6]),
    .QN(b_captured_n[16])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_7 (
    .CLK(core_clk_top),
    .D(b_result_rule[7]),
    .QN(b_captured_n[17])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_8 (
    .CLK(core_clk_top),
    .D(b_result_rule[8]),
    .QN(b_captured_n[18])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_9 (
    .CLK(core_clk_top),
    .D(b_result_rule[9]),
    .QN(b_captured_n[19])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_10 (
    .CLK(core_clk_top),
    .D(b_result_rule[10]),
    .QN(b_captured_n[20])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_11 (
    .CLK(core_clk_top),
    .D(b_result_rule[11]),
    .QN(b_captured_n[21])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_rule_12 (
    .CLK(core_clk_top),
    .D(b_result_rule[12]),
    .QN(b_captured_n[22])
  );

  DFFHQNx1_ASAP7_75t_R capture_b_result_valid (
    .CLK(core_clk_top),
    .D(b_result_valid),
    .QN(b_captured_n[23])
  );
endmodule
