`timescale 1ns/1ps

module acl_clock_start_tb;

  parameter int   ENGINES     = 7;
  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 9.9;
  localparam real RING_RISE   = 60.0;     // ns
  localparam int  POLL_LIMIT  = 20;
  localparam int  WATCH_READS = 40;       // STATUS reads while the core runs idle
  localparam int  MAX_REPORTS = 8;

  // REGISTERS
  localparam logic [4:0] COMMAND = 5'h00;
  localparam logic [4:0] STATUS  = 5'h01;
  localparam logic [4:0] ADDRESS = 5'h02;
  localparam logic [4:0] WDATA   = 5'h08;
  localparam logic [4:0] RDATA   = 5'h10;

  // STATUS {rejected, core not ready, error, done, busy}
  localparam logic [4:0] IDLE_NOT_READY = 5'b01000;
  localparam logic [4:0] REFUSED        = 5'b01100;
  localparam logic [4:0] LAST_ERROR     = 5'b00100;
  localparam logic [4:0] DONE           = 5'b00010;

  // ADDRESSES AND DATA
  localparam logic [11:0]  MASK_ADDRESS  = 12'h000;   // engine 0
  localparam logic [11:0]  EARLY_ENTRY   = 12'h004;
  localparam logic [11:0]  LATE_ENTRY    = 12'h005;
  localparam logic [11:0]  ROW_ADDRESS   = 12'h021;   // engine 0, SRAM A, row 0x21
  localparam logic [39:0]  ENTRY_PATTERN = {1'b1, 7'h05, 16'h3CC3, 16'hA55A};
  localparam logic [255:0] ROW_PATTERN   = {
    32'hC1A5_0007, 32'h3E5A_0006, 32'hC1A5_0005, 32'h3E5A_0004,
    32'hC1A5_0003, 32'h3E5A_0002, 32'hC1A5_0001, 32'h3E5A_0000
  };

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         key_valid = 1'b0;
  wire          key_ready;
  logic [103:0] key_tuple = '0;
  logic [7:0]   key_profile = '0;
  wire          result_valid;
  wire          result_hit;
  wire  [12:0]  result_rule;
  wire  [7:0]   result_priority;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  acl_slice #(
    .ENGINES(ENGINES)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_tuple      (key_tuple),
    .key_profile    (key_profile),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_rule    (result_rule),
    .result_priority(result_priority),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESETS AT POWER-UP
  // Both resets fall just after time zero rather than start low. A variable
  // that starts low raises no negedge, so the asynchronous clears, which the
  // silicon applies from power-up, would not run in simulation.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // CLOCKS
  bit core_running = 1'b0;

  initial begin
    wait (core_running);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // FAILURES
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    if (failures <= MAX_REPORTS)
      $display("CLOCKSTART error at %0.1f ns: %s", $realtime, reason);
  endfunction

  // SLOT MONITOR
  // Once key_ready has risen after the core reset, every low cycle is a slot.
  // A slot taken in the first cycle out of reset would instead delay the rise,
  // so the rise is held to the fourth or fifth edge after core_rst_n rises.
  bit watch_slots = 1'b0;
  bit key_ready_up = 1'b0;
  int key_ready_drops = 0;
  int release_edges = 0;
  int rise_edge = 0;

  always @(posedge core_clk) begin
    if (watch_slots)
      release_edges++;
  end

  always @(negedge core_clk) begin
    if (watch_slots) begin
      if ($isunknown(key_ready)) begin
        fail("key_ready is unknown");
      end else if (key_ready) begin
        if (!key_ready_up)
          rise_edge = release_edges;
        key_ready_up = 1'b1;
      end else if (key_ready_up) begin
        key_ready_drops++;
      end
    end
  end

  // RING ACCESS
  task automatic ring_word(input logic first, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
  endtask

  task automatic ring_quiet();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  // The acting slice is the first one, hop count zero.
  task automatic ring_write(input logic [4:0] register, input logic [31:0] data);
    ring_word(1'b1, {5'd0, 1'b0, 1'b1, 20'd0, register});
    ring_word(1'b0, data);
    ring_quiet();
  endtask

  task automatic ring_read(input logic [4:0] register, output logic [31:0] data);
    ring_word(1'b1, {5'd0, 1'b0, 1'b0, 20'd0, register});
    ring_word(1'b0, 32'd0);
    ring_quiet();
    data = ring_out_data;
  endtask

  // STATUS CHECKS
  function automatic bit status_is(string step, logic [31:0] word, logic [4:0] expected);
    if ($isunknown(word)) begin
      fail($sformatf("%s: STATUS reads %b, with unknown bits", step, word[4:0]));
      return 1'b0;
    end
    if (word !== {27'd0, expected}) begin
      fail($sformatf("%s: STATUS reads %b, expected %b", step, word[4:0], expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_status(input string step, input logic [4:0] expected);
    logic [31:0] word;
    ring_read(STATUS, word);
    void'(status_is(step, word, expected));
  endtask

  // COMMANDS
  int refused_commands = 0;
  int done_commands = 0;

  task automatic run_command(input string step, input logic [2:0] opcode, input logic [11:0] address,
                             input logic [255:0] data, input logic [4:0] expected);
    logic [31:0] word;
    int polls;
    ring_write(ADDRESS, {20'd0, address});
    for (int i = 0; i < 8; i++)
      ring_write(WDATA + 5'(i), data[32*i+:32]);
    ring_write(COMMAND, {29'd0, opcode});

    polls = 0;
    do begin
      ring_read(STATUS, word);
      polls++;
    end while (word[0] === 1'b1 && polls < POLL_LIMIT);
    if (word[0] === 1'b1) begin
      fail($sformatf("%s: busy still high after %0d STATUS reads", step, polls));
    end else if (status_is(step, word, expected)) begin
      if (expected == REFUSED)
        refused_commands++;
      else
        done_commands++;
    end
  endtask

  task automatic read_back(output logic [255:0] data);
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      ring_read(RDATA + 5'(i), word);
      data[32*i+:32] = word;
    end
  endtask

  // A command after the core runs takes exactly one slot and ends with done.
  task automatic late_command(input string step, input logic [2:0] opcode, input logic [11:0] address,
                              input logic [255:0] data, output logic [255:0] read_data);
    int drops;
    drops = key_ready_drops;
    run_command(step, opcode, address, data, DONE);
    if (key_ready_drops - drops != 1)
      fail($sformatf("%s: key_ready was low for %0d cycles, expected one slot", step, key_ready_drops - drops));
    read_back(read_data);
  endtask

  // SEQUENCE
  logic [255:0] read_data;

  initial begin
    logic [31:0] word;

    // ring alone
    #(RING_RISE);
    ring_rst_n = 1'b1;
    repeat (8) ring_quiet();
    read_status("ring out of reset", IDLE_NOT_READY);

    // Every opcode before core_clk runs. The front-table write goes last, so
    // that it is the command still pending if the core were to take one late.
    run_command("mask write before core_clk", 3'd1, MASK_ADDRESS, ROW_PATTERN, REFUSED);
    run_command("mask read before core_clk", 3'd2, MASK_ADDRESS, ROW_PATTERN, REFUSED);
    run_command("entry read before core_clk", 3'd4, EARLY_ENTRY, ROW_PATTERN, REFUSED);
    run_command("row write before core_clk", 3'd5, ROW_ADDRESS, ROW_PATTERN, REFUSED);
    run_command("row read before core_clk", 3'd6, ROW_ADDRESS, ROW_PATTERN, REFUSED);
    run_command("entry write before core_clk", 3'd3, EARLY_ENTRY, {216'd0, ENTRY_PATTERN}, REFUSED);
    repeat (30) ring_quiet();
    read_status("core_clk still stopped", REFUSED);
    $display("CLOCKSTART %0d of 6 commands refused before core_clk ran, core_clk starts at %0.1f ns",
             refused_commands, $realtime);

    // core start
    core_running = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    watch_slots = 1'b1;
    $display("CLOCKSTART core_rst_n rises at %0.1f ns", $realtime);

    // No earlier command may run now. Core not ready falls and nothing else
    // in STATUS may change.
    for (int i = 0; i < WATCH_READS; i++) begin
      ring_read(STATUS, word);
      if ($isunknown(word) || {word[31:4], word[2:0]} !== {28'd0, 3'b100}) begin
        fail($sformatf("core running, no command: STATUS reads %b", word[4:0]));
        break;
      end
    end
    if ({word[31:4], word[2:0]} === {28'd0, 3'b100})
      void'(status_is("core running, no command", word, LAST_ERROR));
    if (!key_ready_up)
      fail("key_ready never rose after the core reset");
    else if (rise_edge < 4 || rise_edge > 5)
      fail($sformatf("key_ready rose after edge %0d from the rise of core_rst_n, expected the fourth or fifth", rise_edge));
    if (key_ready_drops != 0)
      fail($sformatf("key_ready was low for %0d cycles after the core reset with no command sent", key_ready_drops));
    $display("CLOCKSTART key_ready rose after edge %0d, then %0d low cycles in %0d STATUS reads", rise_edge, key_ready_drops, WATCH_READS);

    // late commands
    late_command("entry read after core_clk", 3'd4, EARLY_ENTRY, '0, read_data);
    if (read_data[39:0] === ENTRY_PATTERN)
      fail("front-table entry 4 holds the pattern of the write sent before core_clk ran");
    else if (read_data[255:40] !== '0)
      fail($sformatf("entry read returned %h above the field", read_data[255:40]));

    late_command("mask read after core_clk", 3'd2, MASK_ADDRESS, '0, read_data);
    if (read_data !== '0)
      fail($sformatf("care mask of engine 0 reads %h, expected zero after the core reset", read_data[103:0]));

    late_command("row read after core_clk", 3'd6, ROW_ADDRESS, '0, read_data);
    if (read_data === ROW_PATTERN)
      fail("row 0x21 holds the pattern of the write sent before core_clk ran");

    late_command("entry write after core_clk", 3'd3, LATE_ENTRY, {216'd0, ENTRY_PATTERN}, read_data);
    late_command("entry read after core_clk", 3'd4, LATE_ENTRY, '0, read_data);
    if (read_data !== {216'd0, ENTRY_PATTERN})
      fail($sformatf("front-table entry 5 reads %h, expected %h", read_data[39:0], ENTRY_PATTERN));

    finish_check();
  end

  // VERDICT
  task automatic finish_check();
    $display("CLOCKSTART %0d commands refused before core_clk, %0d ended with done after, %0d slots in all",
             refused_commands, done_commands, key_ready_drops);
    if (failures == 0 && (refused_commands != 6 || done_commands != 5))
      fail("the sequence did not complete");
    if (failures == 0)
      $display("CLOCKSTART PASS");
    else
      $display("CLOCKSTART FAIL %s", first_failure);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #100_000;
    fail("watchdog expired");
    $display("CLOCKSTART FAIL %s", first_failure);
    $finish;
  end

endmodule
