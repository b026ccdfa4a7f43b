module scan_cell (CLK, D, SE, SI, QN);
  input CLK;
  input D;
  input SE;
  input SI;
  output QN;
  @CELL@ flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
endmodule
