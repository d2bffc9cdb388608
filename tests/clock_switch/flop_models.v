// Verilator evaluates the kit's flip-flop tables with blocking updates, so two registers on one clock edge
// shift a value through both in one cycle. These models keep the function of the kit's cells and update
// with nonblocking assignments. The netlist check uses them in place of the kit's flip-flops.

// A release of SETN while RESETN is low leaves QN low until the next clock or reset edge. Every flop of the
// design ties one of the two inputs high.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= SE ? !SI : !D;
  end
endmodule
