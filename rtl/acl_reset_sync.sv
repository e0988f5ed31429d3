// Reset synchronizer with a clocked copy of its output.
module acl_reset_sync (
  input  logic rst_n,
  input  logic clk,
  output logic released,  // asynchronous assertion, release at an edge
  output logic reset
);

  logic [1:0] sync_q;  // high once released
  logic [1:0] hold_q;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // CLOCKED COPY
  // The released level is sampled again in the domain, so that assertion also
  // reaches the logic and the port gating at a clock edge and never between edges.
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], sync_q[1]};
  end

  assign released = sync_q[1];
  assign reset = ~hold_q[1];

endmodule
