`timescale 1ns / 100fs

module vlt_reset_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam int RESET_CYCLES = 16;      // core_clk edges with a reset pin low, at least 4 of each clock
  localparam int INIT_CYCLES = 300;      // in_ready rises within 262 cycles of the core release
  localparam int AFTER_CYCLES = 100;

  // CLOCKS
  logic core_clk = 1'b0;
  logic csr_clk = 1'b0;
  int cycle = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        csr_clk = ~csr_clk;
        cycle++;
      end
    end
  end

  // DESIGN
  // Every input holds a known value. A descriptor is offered in every cycle
  // and the AXI master is idle but ready for responses.
  logic core_rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  wire in_ready;
  wire out_valid;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;

  vlt dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .csr_clk          (csr_clk),
    .csr_rst_n        (csr_rst_n),
    .in_valid         (1'b1),
    .in_ready         (in_ready),
    .in_port          (5'd3),
    .in_len           (14'd64),
    .in_otag_valid    (1'b1),
    .in_otag_tpid     (16'h8100),
    .in_otag_tci      (16'h2064),
    .in_itag_valid    (1'b0),
    .in_itag_tpid     (16'd0),
    .in_itag_tci      (16'd0),
    .in_ethertype     (16'h0800),
    .in_smac          (48'h0200_0000_0001),
    .in_meta          (91'd0),
    .out_valid        (out_valid),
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
    .axi_awready      (axi_awready),
    .axi_awaddr       (16'd0),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_araddr       (16'd0),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .axi_rdata        (),
    .axi_rresp        (),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         ()
  );

  // CONTROL OUTPUTS
  // Each output is sampled in the middle of every core_clk cycle from the
  // first reset release on. The list of calls below is the list of outputs.
  localparam int CONTROLS_MAX = 16;
  logic checking = 1'b0;
  int controls = 0;
  string control_name [CONTROLS_MAX];
  int samples [CONTROLS_MAX];
  int unknown [CONTROLS_MAX];
  int first_unknown [CONTROLS_MAX];
  int last_rise [CONTROLS_MAX];
  logic last_value [CONTROLS_MAX];

  task automatic sample(string name, logic value);
    int index;
    index = 0;
    while (index < controls && control_name[index] != name) index++;
    if (index == controls) begin
      control_name[index] = name;
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
      last_rise[index] = -1;
      controls++;
    end
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
        $display("UNKNOWN %s cycle %0d value %b", name, cycle, value);
      end
    end
    if (value === 1'b1 && last_value[index] !== 1'b1) last_rise[index] = cycle;
    last_value[index] = value;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample("in_ready", in_ready);
      sample("out_valid", out_valid);
      sample("axi_awready", axi_awready);
      sample("axi_wready", axi_wready);
      sample("axi_bvalid", axi_bvalid);
      sample("axi_arready", axi_arready);
      sample("axi_rvalid", axi_rvalid);
    end
  end

  // SEQUENCES
  // Pins change in the middle of a core_clk cycle. "both" releases the two
  // resets together. "csr" releases the core first, releases the csr reset
  // once the core has initialized its tables, then pulses the csr reset alone
  // while descriptors flow.
  string sequence_name;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name)) sequence_name = "both";
    wait_cycles(RESET_CYCLES);
    if (sequence_name == "both") begin
      core_rst_n = 1'b1;
      csr_rst_n = 1'b1;
      $display("EVENT cycle %0d release core_rst_n csr_rst_n", cycle);
      checking = 1'b1;
      wait_cycles(INIT_CYCLES + AFTER_CYCLES);
    end else if (sequence_name == "csr") begin
      core_rst_n = 1'b1;
      $display("EVENT cycle %0d release core_rst_n", cycle);
      checking = 1'b1;
      wait_cycles(INIT_CYCLES);
      csr_rst_n = 1'b1;
      $display("EVENT cycle %0d release csr_rst_n", cycle);
      wait_cycles(AFTER_CYCLES);
      csr_rst_n = 1'b0;
      $display("EVENT cycle %0d assert csr_rst_n", cycle);
      wait_cycles(RESET_CYCLES);
      csr_rst_n = 1'b1;
      $display("EVENT cycle %0d release csr_rst_n", cycle);
      wait_cycles(AFTER_CYCLES);
    end else begin
      $display("ERROR unknown sequence %s", sequence_name);
      $finish;
    end
    checking = 1'b0;
    for (int index = 0; index < controls; index++) begin
      $display("OUTPUT %s samples %0d unknown %0d first_unknown %0d last_rise %0d final %b",
               control_name[index], samples[index], unknown[index], first_unknown[index],
               last_rise[index], last_value[index]);
    end
    $display("DONE %s", sequence_name);
    $finish;
  end

endmodule
