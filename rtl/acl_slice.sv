// ACL classifier slice: key pipeline, group engines, merge and register ring.
module acl_slice #(
  parameter int ENGINES = 7
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [103:0] key_tuple,
  input  logic [7:0]   key_profile,
  output logic         result_valid,
  output logic         result_hit,
  output logic [12:0]  result_rule,
  output logic [7:0]   result_priority,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                        core_released;
  logic                        core_reset;
  logic                        ring_reset;
  logic                        cmd_req;
  logic [2:0]                  cmd_opcode;
  logic [11:0]                 cmd_address;
  logic [255:0]                cmd_wdata;
  logic                        cmd_ack;
  logic                        cmd_not_ready;
  logic [255:0]                cmd_rdata;
  logic                        slot_ready;
  logic                        slot;
  logic                        operation;
  logic [2:0]                  opcode;
  logic [11:0]                 address;
  logic [255:0]                write_data;
  logic [ENGINES-1:0][103:0]   mask;
  logic [39:0]                 entry_read_data;
  logic [2*ENGINES-1:0][255:0] row_read_data;
  logic [ENGINES-1:0]          probe_s1;
  logic [ENGINES-1:0]          clock_enable_s1;
  logic [ENGINES-1:0]          chip_enable_a_s1;
  logic [ENGINES-1:0]          chip_enable_b_s1;
  logic                        write_enable_s1;
  logic [ENGINES-1:0][7:0]     bucket_s1;
  logic [103:0]                key_s3;
  logic                        valid_s5;
  logic [ENGINES-1:0]          probe_s5;
  logic [ENGINES-1:0]          winner_hit;
  logic [ENGINES-1:0][7:0]     winner_priority;
  logic [ENGINES-1:0][1:0]     winner_slot;
  logic [ENGINES-1:0][7:0]     winner_bucket;
  logic                        valid_s7;

  // RESETS
  acl_reset_sync u_core_reset (
    .rst_n   (core_rst_n),
    .clk     (core_clk),
    .released(core_released),
    .reset   (core_reset)
  );

  acl_reset_sync u_ring_reset (
    .rst_n   (ring_rst_n),
    .clk     (ring_clk),
    .released(),
    .reset   (ring_reset)
  );

  // REGISTER RING
  acl_ring #(
    .ENGINES(ENGINES)
  ) u_ring (
    .ring_clk      (ring_clk),
    .reset         (ring_reset),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .cmd_req       (cmd_req),
    .cmd_opcode    (cmd_opcode),
    .cmd_address   (cmd_address),
    .cmd_wdata     (cmd_wdata),
    .cmd_ack       (cmd_ack),
    .cmd_not_ready (cmd_not_ready),
    .cmd_rdata     (cmd_rdata)
  );

  // COMMANDS
  acl_command #(
    .ENGINES(ENGINES)
  ) u_command (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .released       (core_released),
    .reset          (core_reset),
    .cmd_req        (cmd_req),
    .cmd_opcode     (cmd_opcode),
    .cmd_address    (cmd_address),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack        (cmd_ack),
    .cmd_not_ready  (cmd_not_ready),
    .cmd_rdata      (cmd_rdata),
    .slot_ready     (slot_ready),
    .slot           (slot),
    .operation      (operation),
    .opcode         (opcode),
    .address        (address),
    .write_data     (write_data),
    .mask           (mask),
    .entry_read_data(entry_read_data),
    .row_read_data  (row_read_data)
  );

  // KEY PORT
  assign key_ready = slot_ready & ~core_reset;

  // KEY PIPELINE
  acl_key_stage #(
    .ENGINES(ENGINES)
  ) u_key_stage (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .key_accept      (key_valid & key_ready),
    .key_tuple       (key_tuple),
    .key_profile     (key_profile),
    .slot            (slot),
    .operation       (operation),
    .opcode          (opcode),
    .address         (address),
    .write_data      (write_data[103:0]),
    .mask            (mask),
    .entry_read_data (entry_read_data),
    .probe_s1        (probe_s1),
    .clock_enable_s1 (clock_enable_s1),
    .chip_enable_a_s1(chip_enable_a_s1),
    .chip_enable_b_s1(chip_enable_b_s1),
    .write_enable_s1 (write_enable_s1),
    .bucket_s1       (bucket_s1),
    .key_s3          (key_s3),
    .valid_s5        (valid_s5)
  );

  // GROUP ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    acl_engine u_engine (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .reset          (core_reset),
      .probe          (probe_s1[e]),
      .clock_enable   (clock_enable_s1[e]),
      .chip_enable_a  (chip_enable_a_s1[e]),
      .chip_enable_b  (chip_enable_b_s1[e]),
      .write_enable   (write_enable_s1),
      .address        (bucket_s1[e]),
      .write_data     (write_data),
      .key            (key_s3),
      .read_data_a    (row_read_data[2*e]),
      .read_data_b    (row_read_data[2*e+1]),
      .probe_s5       (probe_s5[e]),
      .winner_hit     (winner_hit[e]),
      .winner_priority(winner_priority[e]),
      .winner_slot    (winner_slot[e]),
      .winner_bucket  (winner_bucket[e])
    );
  end

  // MERGE
  acl_merge #(
    .ENGINES(ENGINES)
  ) u_merge (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .valid_s5       (valid_s5),
    .probe_s5       (probe_s5),
    .winner_hit     (winner_hit),
    .winner_priority(winner_priority),
    .winner_slot    (winner_slot),
    .winner_bucket  (winner_bucket),
    .valid_s7       (valid_s7),
    .result_hit     (result_hit),
    .result_rule    (result_rule),
    .result_priority(result_priority)
  );

  assign result_valid = valid_s7;

  // SCAN
  // Chains are stitched in the layout. Until then scan_out is low and
  // scan_in is unread.
  assign scan_out = 8'd0;

endmodule
