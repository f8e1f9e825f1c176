// Scan flop for netlist simulation

// The output is delayed by 10 ps around the kit's own model. Without the
// delay, a flop behind a clock gate or a clock buffer would take the new
// value of its scan input in the same time step of a zero-delay run.
module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire kit_qn;

  SDFHx1_ASAP7_75t_R u_flop (
    .QN(kit_qn),
    .D(D),
    .SE(SE),
    .SI(SI),
    .CLK(CLK)
  );

  assign #0.01 QN = kit_qn;

endmodule
