// Core side of the ring command handshake.
module acl_command #(
  parameter int ENGINES = 7
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        released,     // low from the reset's assertion
  input  logic                        reset,

  // RING BOUNDARY
  input  logic                        cmd_req,
  input  logic [2:0]                  cmd_opcode,
  input  logic [11:0]                 cmd_address,
  input  logic [255:0]                cmd_wdata,
  output logic                        cmd_ack,
  output logic                        cmd_not_ready,
  output logic [255:0]                cmd_rdata,

  // LOOKUP PIPELINE
  output logic                        slot_ready,   // key_ready before reset gating
  output logic                        slot,         // the slot cycle
  output logic                        operation,    // the operation in S0
  output logic [2:0]                  opcode,
  output logic [11:0]                 address,
  output logic [255:0]                write_data,
  input  logic [ENGINES-1:0][103:0]   mask,
  input  logic [39:0]                 entry_read_data,
  input  logic [2*ENGINES-1:0][255:0] row_read_data  // S3, index 2 x engine + half
);

  localparam logic [2:0] OPCODE_MASK_READ = 3'd2;
  localparam logic [2:0] OPCODE_ENTRY_READ = 3'd4;
  localparam logic [2:0] OPCODE_ROW_READ = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    SLOT,
    BUSY,
    DONE
  } state_t;

  state_t       state;
  logic         request;
  logic         start;
  logic [4:1]   operation_stage;   // the operation in S1 to S4
  logic         copy_clk;
  logic [ENGINES-1:0]   mask_source_next;
  logic [2*ENGINES-1:0] row_source_next;
  logic [ENGINES-1:0]   mask_source;   // one-hot engine of a mask read
  logic [2*ENGINES-1:0] row_source;    // one-hot SRAM of a row read
  logic [103:0] mask_selected;
  logic [255:0] row_selected;
  logic         register_read;
  logic         row_read;
  logic         readback_load;
  logic [255:0] readback_next;
  logic         readback_clk;

  // REQUEST SYNCHRONIZER
  acl_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (cmd_req),
    .q  (request)
  );

  // HANDSHAKE
  // After a reset, not-ready holds until the request is seen low, so a
  // request that was already high is never taken for a new one.
  assign start = (state == IDLE) & request & ~cmd_not_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      slot_ready <= 1'b1;
    end else begin
      slot_ready <= ~start;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SLOT;
          end
        end
        SLOT: begin
          state <= BUSY;
        end
        BUSY: begin
          if (operation_stage[4]) begin
            state <= DONE;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HANDSHAKE LEVELS
  // The synchronizer's first pair of flops clears asynchronously, so both levels
  // show the reset to the ring side even while core_clk has not yet run.
  always_ff @(posedge clk or negedge released) begin
    if (!released) begin
      cmd_not_ready <= 1'b1;
      cmd_ack <= 1'b0;
    end else if (reset) begin
      cmd_not_ready <= 1'b1;
      cmd_ack <= 1'b0;
    end else begin
      if (!request) begin
        cmd_not_ready <= 1'b0;
      end
      if ((state == BUSY) & operation_stage[4]) begin
        cmd_ack <= 1'b1;
      end else if ((state == DONE) & ~request) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  assign slot = state == SLOT;

  // OPERATION STAGES
  always_ff @(posedge clk) begin
    if (reset) begin
      operation <= 1'b0;
      operation_stage <= '0;
    end else begin
      operation <= slot;
      operation_stage <= {operation_stage[3:1], operation};
    end
  end

  // COMMAND COPY
  // The staged registers are held while the request is high and are sampled
  // in the cycle that the synchronized request starts a command.
  acl_clock_gate u_gate_copy (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  // The readback source is decoded as the command is copied, so the wide
  // select below starts from one-hot flops and not from the address decode.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      mask_source_next[e] = cmd_address[10:8] == 3'(e);
      row_source_next[2*e] = mask_source_next[e] & ~cmd_address[11];
      row_source_next[2*e+1] = mask_source_next[e] & cmd_address[11];
    end
  end

  always_ff @(posedge copy_clk) begin
    opcode <= cmd_opcode;
    address <= cmd_address;
    write_data <= cmd_wdata;
    mask_source <= mask_source_next;
    row_source <= row_source_next;
  end

  // READBACK SELECT
  always_comb begin
    mask_selected = '0;
    row_selected = '0;
    for (int e = 0; e < ENGINES; e++) begin
      mask_selected = mask_selected | (mask[e] & {104{mask_source[e]}});
    end
    for (int source = 0; source < 2 * ENGINES; source++) begin
      row_selected = row_selected | (row_read_data[source] & {256{row_source[source]}});
    end
  end

  always_comb begin
    case (opcode)
      OPCODE_MASK_READ: readback_next = {152'd0, mask_selected};
      OPCODE_ENTRY_READ: readback_next = {216'd0, entry_read_data};
      default: readback_next = row_selected;
    endcase
  end

  // READBACK REGISTER
  // Mask and entry reads sample at the end of the slot, row reads once the
  // row is in the S3 registers.
  assign register_read = slot & ((opcode == OPCODE_MASK_READ) | (opcode == OPCODE_ENTRY_READ));
  assign row_read = operation_stage[3] & (opcode == OPCODE_ROW_READ);
  assign readback_load = register_read | row_read;

  acl_clock_gate u_gate_readback (
    .clk      (clk),
    .enable   (readback_load),
    .scan_en  (scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    cmd_rdata <= readback_next;
  end

endmodule
