// Zero-delay models of the ASAP7 sequential cells in the scan netlist.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// The set wins over the clear, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// The enable latch is open while CLK is low, so GCLK never glitches. The
// flow sizes gates up after synthesis, and every size has the same function.
`define ACL_SCAN_ICG(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`ACL_SCAN_ICG(ICGx1_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx2_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx2p67DC_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx3_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx4DC_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx4_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx5_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx5p33DC_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx6p67DC_ASAP7_75t_R)
`ACL_SCAN_ICG(ICGx8DC_ASAP7_75t_R)
