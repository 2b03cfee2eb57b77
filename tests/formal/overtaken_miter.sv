module overtaken_miter
  import vlt_pkg::*;
#(
  parameter int ETYPE_ENTRIES = 32,
  localparam int CSR_INPUTS = 1 + 16 + 1 + 32 + 4 + 1 + 1 + 16 + 1,
  localparam int CORE_INPUTS = 1 + $bits(desc_t) + 3 * 128 + 3 * 64 + 1 + 3 + 12
) (
  input  logic                   core_rst_n,
  input  logic                   csr_rst_n,
  input  logic [CSR_INPUTS-1:0]  csr_inputs,
  input  logic [CORE_INPUTS-1:0] core_inputs
);

  // CLOCKS AND RESETS
  // Functional mode, with scan_en and scan_mode low as sign-off holds them.
  logic core_clk;
  logic csr_clk;
  logic core_reset;
  logic core_reset_early;
  logic csr_reset;
  logic scan_en;

  assign scan_en = 1'b0;

  formal_clocks u_clocks (
    .core_clk (core_clk),
    .csr_clk  (csr_clk)
  );

  vlt_reset_sync #(.STAGES(4)) u_core_reset (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .scan_mode   (1'b0),
    .reset       (core_reset),
    .reset_early (core_reset_early)
  );

  vlt_reset_sync #(.STAGES(2)) u_csr_reset (
    .clk         (csr_clk),
    .reset_n     (csr_rst_n),
    .scan_mode   (1'b0),
    .reset       (csr_reset),
    .reset_early ()
  );

  // LEGAL RESETS
  // Each reset pin, once low, stays low across at least four rising edges of
  // its own clock, and changes only after a rising edge of that clock (the
  // interface note, Clocks and resets). The counts start saturated, as after
  // the power-up reset.
  logic [2:0] core_low_edges = 3'd7;
  logic [2:0] csr_low_edges = 3'd7;
  logic core_rst_n_q;
  logic csr_rst_n_q;
  logic core_clk_q;
  logic csr_clk_q;

  always_ff @(posedge core_clk) begin
    core_low_edges <= core_rst_n ? 3'd0 : (core_low_edges == 3'd7 ? 3'd7 : core_low_edges + 3'd1);
  end

  always_ff @(posedge csr_clk) begin
    csr_low_edges <= csr_rst_n ? 3'd0 : (csr_low_edges == 3'd7 ? 3'd7 : csr_low_edges + 3'd1);
  end

  formal_past u_past (
    .d ({core_rst_n, csr_rst_n, core_clk, csr_clk}),
    .q ({core_rst_n_q, csr_rst_n_q, core_clk_q, csr_clk_q})
  );

  always_comb begin
    if ((core_low_edges != 3'd0) && (core_low_edges < 3'd4)) assume (!core_rst_n);
    if ((csr_low_edges != 3'd0) && (csr_low_edges < 3'd4)) assume (!csr_rst_n);
    if (!(core_clk & ~core_clk_q)) assume (core_rst_n == core_rst_n_q);
    if (!(csr_clk & ~csr_clk_q)) assume (csr_rst_n == csr_rst_n_q);
  end

  // INPUTS
  // Every input changes only after a rising edge of its clock, as the input
  // delays allow. The solver picks their values freely at each edge.
  logic         axi_awvalid;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [15:0]  axi_araddr;
  logic         axi_rready;
  logic         in_valid;
  desc_t        in_desc;
  logic [127:0] etype_read;
  logic [127:0] port_read;
  logic [63:0]  xlate_read;
  logic [63:0]  mac_read;
  logic [127:0] member_read;
  logic [63:0]  counter_read;
  logic         parity_event;
  logic [2:0]   parity_table;
  logic [11:0]  parity_index;

  always_ff @(posedge csr_clk) begin
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid, axi_araddr, axi_rready} <=
      csr_inputs;
  end

  // Read data of the rest of the block
  always_ff @(posedge core_clk) begin
    {in_valid, in_desc, etype_read, port_read, xlate_read, mac_read, member_read, counter_read, parity_event,
     parity_table, parity_index} <= core_inputs;
  end

  // ORIGINAL AND MUTANT
  // Copy 0 holds vlt_csr, copy 1 the mutant. The rest of the block is the
  // same in both and sees only the compared signals, so the mutant changes
  // no output of vlt when the compared signals always agree. The ingress
  // descriptor registers are left out because they load from shared inputs
  // under the compared enables.
  localparam int VISIBLE = 8 + 2 + 2 + 32 + 6 + 8 + 3 + 2 + 12 + 128 + 64 + 4 * 8;

  logic [VISIBLE-1:0] visible [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         axi_awready;
    logic         axi_wready;
    logic         axi_bvalid;
    logic [1:0]   axi_bresp;
    logic         axi_arready;
    logic         axi_rvalid;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         command_request;
    logic [31:0]  command_word;
    logic [127:0] staging_data;
    logic         parity_clear;
    logic         busy;
    logic         core_ready;
    logic [127:0] result;
    logic [15:0]  parity_count;
    logic [31:0]  parity_first;
    logic         in_ready;
    logic         accept;
    logic         slot_take;
    logic         init_take;
    logic         s1_enable;
    logic [7:0]   slot_row;
    logic [2:0]   command_table;
    logic [1:0]   command_op;
    logic [11:0]  command_index;
    logic         command_invert;
    logic [127:0] command_data;
    logic [63:0]  command_word64;
    logic         command_member_parity;
    logic         command_etype_parity;
    logic         command_port_parity;
    logic [8:1]   stage_valid;
    logic [8:1]   stage_slot;
    logic [8:1]   stage_init;
    logic [7:0]   s1_row;

    if (copy == 0) begin : g_csr
      vlt_csr #(.ETYPE_ENTRIES(ETYPE_ENTRIES)) u_csr (
        .clk                   (csr_clk),
        .reset               (csr_reset),
        .scan_en             (scan_en),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .command_request (command_request),
        .command_word      (command_word),
        .staging_data      (staging_data),
        .parity_clear      (parity_clear),
        .busy                  (busy),
        .core_ready        (core_ready),
        .core_reset        (core_reset_early),
        .result              (result),
        .parity_count      (parity_count),
        .parity_first      (parity_first)
      );
    end else begin : g_csr
      vlt_csr_mutant #(.ETYPE_ENTRIES(ETYPE_ENTRIES)) u_csr (
        .clk                   (csr_clk),
        .reset               (csr_reset),
        .scan_en             (scan_en),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .command_request (command_request),
        .command_word      (command_word),
        .staging_data      (staging_data),
        .parity_clear      (parity_clear),
        .busy                  (busy),
        .core_ready        (core_ready),
        .core_reset        (core_reset_early),
        .result              (result),
        .parity_count      (parity_count),
        .parity_first      (parity_first)
      );
    end

    vlt_command u_command (.*, .clk(core_clk), .reset(core_reset));

    vlt_ingress u_ingress (
      .clk         (core_clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .accept      (accept),
      .in_desc     (in_desc),
      .slot_take   (slot_take),
      .init_take   (init_take),
      .s1_enable   (s1_enable),
      .slot_row    (slot_row),
      .stage_valid (stage_valid),
      .stage_slot  (stage_slot),
      .stage_init  (stage_init),
      .s1_row      (s1_row),
      .s1_desc     (),
      .s2_desc     (),
      .s3_desc     (),
      .s4_desc     (),
      .s5_desc     (),
      .s6_desc     (),
      .s7_desc     ()
    );

    assign visible[copy] = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, in_ready, accept, slot_take,
                            axi_bresp, axi_rresp, axi_rdata,
                            init_take, s1_enable, command_invert, command_member_parity, command_etype_parity,
                            command_port_parity, slot_row, command_table, command_op, command_index, command_data,
                            command_word64, stage_valid, stage_slot, stage_init, s1_row};
  end

  // OUTPUTS AGREE
  always_comb begin
    outputs_agree: assert (visible[0] == visible[1]);
  end

  // INDUCTION LEMMAS
  // The copies hold the same state except write_overtaken, which may differ
  // only while no write address is held. The reset counts agree with the
  // synchronizer, and a complete write held in the initialization is marked
  // overtaken, since none is accepted there. Asserting this closes the
  // induction. The lemmas are proved with it.
`define SAME(path) assert (g_copy[0].path == g_copy[1].path);

  logic [2:0] held_table;
  logic [8:1] held_slot;

  assign held_table = g_copy[0].command_table;
  assign held_slot = g_copy[0].stage_slot;

  always_comb begin
    `SAME(g_csr.u_csr.phase)
    `SAME(g_csr.u_csr.aw_held)
    `SAME(g_csr.u_csr.w_held)
    `SAME(g_csr.u_csr.ar_held)
    `SAME(g_csr.u_csr.aw_address)
    `SAME(g_csr.u_csr.ar_address)
    `SAME(g_csr.u_csr.w_data)
    `SAME(g_csr.u_csr.w_strobe)
    `SAME(g_csr.u_csr.awready_q)
    `SAME(g_csr.u_csr.wready_q)
    `SAME(g_csr.u_csr.arready_q)
    `SAME(command_request)
    `SAME(command_word)
    `SAME(parity_clear)
    `SAME(staging_data)
    `SAME(axi_bvalid)
    `SAME(axi_bresp)
    `SAME(axi_rvalid)
    `SAME(axi_rresp)
    `SAME(axi_rdata)
    `SAME(u_command.init_active)
    `SAME(u_command.init_done)
    `SAME(u_command.init_row)
    `SAME(command_table)
    `SAME(command_op)
    `SAME(command_index)
    `SAME(command_invert)
    `SAME(command_data)
    `SAME(command_word64)
    `SAME(command_port_parity)
    `SAME(command_etype_parity)
    `SAME(command_member_parity)
    `SAME(busy)
    `SAME(u_command.issued)
    `SAME(u_command.wait_count)
    `SAME(u_command.in_ready_q)
    `SAME(u_command.clear_seen)
    `SAME(parity_count)
    `SAME(parity_first)
    `SAME(stage_valid)
    `SAME(stage_slot)
    `SAME(stage_init)
    `SAME(s1_row)
    `SAME(result)
    assert ((held_slot & (held_slot - 8'd1)) == 8'd0);
    assert (~(|held_slot) | (g_copy[0].busy & g_copy[0].u_command.issued));
    assert (held_table <= TABLE_PORT);
    assert (~g_copy[0].command_request | (g_copy[0].command_word[18:16] <= TABLE_PORT));
    assert (~g_copy[0].command_request | (g_copy[0].g_csr.u_csr.phase == 3'd1));    // COMMAND_WAIT

    // Overtaken writes
    assert ((g_copy[0].g_csr.u_csr.write_overtaken == g_copy[1].g_csr.u_csr.write_overtaken) |
            ~g_copy[0].g_csr.u_csr.aw_held);
    assert (g_copy[0].core_ready | core_reset_early | ~g_copy[0].g_csr.u_csr.aw_held | ~g_copy[0].g_csr.u_csr.w_held |
            g_copy[0].g_csr.u_csr.write_overtaken);
    assert (g_copy[1].core_ready | core_reset_early | ~g_copy[1].g_csr.u_csr.aw_held | ~g_copy[1].g_csr.u_csr.w_held |
            g_copy[1].g_csr.u_csr.write_overtaken);

    // Reset counts
    assert ((core_low_edges == 3'd0) == u_core_reset.sync_q[0]);
    assert ((core_low_edges < 3'd2) | ~u_core_reset.sync_q[1]);
    assert ((core_low_edges < 3'd3) | ~u_core_reset.sync_q[2]);
    assert ((core_low_edges < 3'd4) | ~u_core_reset.sync_q[3]);
  end

endmodule
