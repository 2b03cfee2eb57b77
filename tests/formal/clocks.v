// SOLVER CLOCKS
// csr_clk rises on every second core_clk edge, on the odd or the even ones as
// the solver picks.
module formal_clocks (
  output wire core_clk,
  output wire csr_clk
);

  (* anyconst *) reg csr_phase;
  reg [1:0] step;

  always @($global_clock)
    step <= step + 2'd1;

  assign core_clk = step[0];
  assign csr_clk = csr_phase ? (step == 2'd3 || step == 2'd0) : (step == 2'd1 || step == 2'd2);

endmodule

// KIT CLOCK GATE
// The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch = 1'b0;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// SOLVER STEP DELAY
// Each bit as it was at the previous solver step, so that a miter can hold
// a reset pin still between the rising edges of its clock.
module formal_past (
  input  wire [3:0] d,
  output reg  [3:0] q
);

  initial q = 4'b1100;

  always @($global_clock)
    q <= d;

endmodule
