`timescale 1ns / 1ps

module vlt_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;         // 100 MHz shift on both clocks

  // The driver writes the chain lengths, the clock of each chain and a probe
  // of every chain flop's QN, in chain order, from the chain file.
  `include "scan_chains.svh"

  localparam int EXTRA_CYCLES = 32;
  localparam int CYCLES = LONGEST + EXTRA_CYCLES;

  // CLOCKS
  // csr_clk rises half a period after core_clk, so that a flop on another
  // clock than its chain file states shifts at the wrong time.
  logic core_clk = 1'b0;
  logic csr_clk = 1'b0;

  initial begin
    #(PERIOD / 2.0);
    core_clk = 1'b1;
    forever begin
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      csr_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      csr_clk = 1'b0;
    end
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  vlt dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .csr_clk          (csr_clk),
    .csr_rst_n        (1'b1),
    .in_valid         (1'b0),
    .in_ready         (),
    .in_port          (5'd0),
    .in_len           (14'd0),
    .in_otag_valid    (1'b0),
    .in_otag_tpid     (16'd0),
    .in_otag_tci      (16'd0),
    .in_itag_valid    (1'b0),
    .in_itag_tpid     (16'd0),
    .in_itag_tci      (16'd0),
    .in_ethertype     (16'd0),
    .in_smac          (48'd0),
    .in_meta          (91'd0),
    .out_valid        (),
    .out_port         (),
    .out_len          (),
    .out_otag_valid   (),
    .out_otag_tpid    (),
    .out_otag_tci     (),
    .out_itag_valid   (),
    .out_itag_tpid    (),
    .out_itag_tci     (),
    .out_ethertype    (),
    .out_smac         (),
    .out_meta         (),
    .out_vid          (),
    .out_pcp          (),
    .out_source       (),
    .out_drop         (),
    .out_parity_error (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       (16'd0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_bvalid       (),
    .axi_bready       (1'b1),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       (16'd0),
    .axi_rvalid       (),
    .axi_rready       (1'b1),
    .axi_rdata        (),
    .axi_rresp        (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAIN MODEL
  // Every SDFH stage stores the inverse of its SI, so after an edge the first
  // flop holds ~scan_in and every later one the inverse of its predecessor.
  // Flops start unknown, and the model holds X until the pattern reaches them.
  logic [LONGEST-1:0] expected [CHAINS];
  logic [31:0] pattern [CHAINS];
  int state_errors [CHAINS];
  int first_error [CHAINS];
  int output_errors [CHAINS];
  int cycles_done [CHAINS];
  int reported [CHAINS];

  logic [LONGEST-1:0] length_mask [CHAINS];

  // The pattern toggles in about one cycle of four. Each toggle ripples
  // through the logic behind every flop it passes, so a sparse pattern runs
  // faster, and runs of equal bits still show two flops in the wrong order.
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    next_pattern = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // CHECK
  // The state of a chain is compared a quarter period after its clock edge,
  // when every flop has settled, and the next scan_in bit is applied then.
  task automatic compare(int chain, int cycle);
    logic [LONGEST-1:0] actual;
    int length;
    length = chain_length(chain);
    actual = chain_state(chain);
    if (actual !== expected[chain]) begin
      state_errors[chain]++;
      if (first_error[chain] < 0) first_error[chain] = cycle;
      for (int position = 0; position < length && reported[chain] < 4; position++) begin
        if (actual[position] !== expected[chain][position]) begin
          $display("MISMATCH chain %0d cycle %0d position %0d expected %b actual %b",
                   chain, cycle, position, expected[chain][position], actual[position]);
          reported[chain]++;
        end
      end
    end
    if (scan_out[chain] !== expected[chain][length - 1]) begin
      output_errors[chain]++;
      if (output_errors[chain] <= 4) begin
        $display("SCAN_OUT chain %0d cycle %0d expected %b actual %b",
                 chain, cycle, expected[chain][length - 1], scan_out[chain]);
      end
    end
  endtask

  task automatic shift(logic on_csr);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (on_csr) @(posedge csr_clk);
      else @(posedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_csr(chain) == on_csr) begin
          expected[chain] = {~expected[chain][LONGEST-2:0], ~scan_in[chain]} & length_mask[chain];
        end
      end
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_csr(chain) == on_csr) begin
          compare(chain, cycle);
          cycles_done[chain]++;
          pattern[chain] = next_pattern(pattern[chain]);
          scan_in[chain] = scan_in[chain] ^ (pattern[chain][0] & pattern[chain][1]);
        end
      end
    end
  endtask

  // RUN
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length_mask[chain] = '0;
      for (int position = 0; position < chain_length(chain); position++) begin
        length_mask[chain][position] = 1'b1;
      end
      expected[chain] = 'x & length_mask[chain];
      pattern[chain] = 32'h1f35_a7c9 ^ (32'h0101_0101 * (chain + 1));
      state_errors[chain] = 0;
      first_error[chain] = -1;
      output_errors[chain] = 0;
      cycles_done[chain] = 0;
      reported[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end
    fork
      shift(1'b0);
      shift(1'b1);
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [LONGEST-1:0] state;
      int unknown;
      state = chain_state(chain);
      unknown = 0;
      for (int position = 0; position < chain_length(chain); position++) begin
        if (state[position] !== 1'b0 && state[position] !== 1'b1) unknown++;
      end
      $display("CHAIN %0d length %0d cycles %0d state_errors %0d first_error %0d scan_out_errors %0d unknown_at_end %0d",
               chain, chain_length(chain), cycles_done[chain], state_errors[chain], first_error[chain],
               output_errors[chain], unknown);
    end
    $display("DONE");
    $finish;
  end

endmodule
