module vlt_tb;
  import vlt_model_pkg::*;

  localparam int SLVERR_AT_ONCE = 8;     // core cycles from the COMMAND handshake to an early SLVERR
  localparam int AXI_TIMEOUT = 4000;     // core cycles
  localparam int MAX_ERRORS = 40;

  // CLOCKS

  real period_ns = 0.943;
  logic core_clk = 1'b0;
  logic csr_clk = 1'b0;
  int unsigned cycle = 0;                // rising edges of core_clk so far
  int unsigned cycle_limit = 300000;
  int unsigned csr_phase = 0;            // 1: csr_clk rises on even core_clk edges
  event step_done;

  initial begin
    real half;
    real next_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("csr_phase=%d", csr_phase));
    half = period_ns / 2.0;
    next_time = 0.0;
    forever begin
      next_time = next_time + half;
      #(next_time - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        if (cycle >= csr_phase)
          csr_clk = ~csr_clk;
        cycle++;
        if (cycle > cycle_limit) begin
          $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", cycle, test_name);
          $finish;
        end
      end
    end
  end

  // DESIGN

  logic        core_rst_n = 1'b1;
  logic        csr_rst_n = 1'b1;

  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [4:0]  in_port = '0;
  logic [13:0] in_len = '0;
  logic        in_otag_valid = 1'b0;
  logic [15:0] in_otag_tpid = '0;
  logic [15:0] in_otag_tci = '0;
  logic        in_itag_valid = 1'b0;
  logic [15:0] in_itag_tpid = '0;
  logic [15:0] in_itag_tci = '0;
  logic [15:0] in_ethertype = '0;
  logic [47:0] in_smac = '0;
  logic [90:0] in_meta = '0;

  wire         out_valid;
  wire [4:0]   out_port;
  wire [13:0]  out_len;
  wire [15:0]  out_ethertype;
  wire [47:0]  out_smac;
  wire [90:0]  out_meta;
  wire [11:0]  out_vid;
  wire [2:0]   out_pcp;
  wire         out_otag_valid;
  wire [15:0]  out_otag_tpid;
  wire [15:0]  out_otag_tci;
  wire         out_itag_valid;
  wire [15:0]  out_itag_tpid;
  wire [15:0]  out_itag_tci;
  wire [2:0]   out_source;
  wire         out_drop;
  wire         out_parity_error;

  logic        axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  wire         axi_awready;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  logic        axi_bready = 1'b0;
  logic        axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  logic        axi_rready = 1'b0;

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0]  scan_out;

  vlt dut (
    .core_clk        (core_clk),
    .csr_clk         (csr_clk),
    .core_rst_n      (core_rst_n),
    .csr_rst_n       (csr_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_port         (in_port),
    .in_len          (in_len),
    .in_otag_valid   (in_otag_valid),
    .in_otag_tpid    (in_otag_tpid),
    .in_otag_tci     (in_otag_tci),
    .in_itag_valid   (in_itag_valid),
    .in_itag_tpid    (in_itag_tpid),
    .in_itag_tci     (in_itag_tci),
    .in_ethertype    (in_ethertype),
    .in_smac         (in_smac),
    .in_meta         (in_meta),
    .out_valid       (out_valid),
    .out_port        (out_port),
    .out_len         (out_len),
    .out_ethertype   (out_ethertype),
    .out_smac        (out_smac),
    .out_meta        (out_meta),
    .out_vid         (out_vid),
    .out_pcp         (out_pcp),
    .out_otag_valid  (out_otag_valid),
    .out_otag_tpid   (out_otag_tpid),
    .out_otag_tci    (out_otag_tci),
    .out_itag_valid  (out_itag_valid),
    .out_itag_tpid   (out_itag_tpid),
    .out_itag_tci    (out_itag_tci),
    .out_source      (out_source),
    .out_drop        (out_drop),
    .out_parity_error(out_parity_error),
    .axi_awvalid     (axi_awvalid),
    .axi_awaddr      (axi_awaddr),
    .axi_awready     (axi_awready),
    .axi_wvalid      (axi_wvalid),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wready      (axi_wready),
    .axi_bvalid      (axi_bvalid),
    .axi_bresp       (axi_bresp),
    .axi_bready      (axi_bready),
    .axi_arvalid     (axi_arvalid),
    .axi_araddr      (axi_araddr),
    .axi_arready     (axi_arready),
    .axi_rvalid      (axi_rvalid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rready      (axi_rready),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE

  vlt_model model;
  vlt_random rng;
  string test_name = "";
  int unsigned seed = 1;
  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string hex(bit [127:0] value);
    return $sformatf("0x%0h", value);
  endfunction

  // SCOREBOARD

  typedef struct {
    int unsigned accepted;
    result_t     expected;
    bit          reserved_vid;
    bit          other_drop;
    string       label;
  } pending_t;

  pending_t pending[$];
  bit scoreboard_on = 1'b0;
  int unsigned outputs_seen = 0;
  string case_label = "";                // named in the failures of the descriptors sent under it
  int unsigned reserved_checked = 0;     // VID 0xFFF frames compared at the output
  int unsigned reserved_alone = 0;       // of those, frames that no other rule drops
  int unsigned last_accept_edge = 0;
  int unsigned accepted_count = 0;

  // Throughput window
  bit rate_window = 1'b0;
  int unsigned rate_count = 0;
  int unsigned rate_first = 0;
  int unsigned rate_last = 0;

  function automatic result_t actual_result();
    result_t r;
    r.port = out_port;
    r.len = out_len;
    r.ethertype = out_ethertype;
    r.smac = out_smac;
    r.meta = out_meta;
    r.vid = out_vid;
    r.pcp = out_pcp;
    r.otag_valid = out_otag_valid;
    r.otag_tpid = out_otag_tpid;
    r.otag_tci = out_otag_tci;
    r.itag_valid = out_itag_valid;
    r.itag_tpid = out_itag_tpid;
    r.itag_tci = out_itag_tci;
    r.source = out_source;
    r.drop = out_drop;
    r.parity_error = out_parity_error;
    return r;
  endfunction

  function automatic void field_fail(pending_t p, string name, bit [127:0] expected, bit [127:0] actual);
    string what;
    what = p.label == "" ? "" : $sformatf(" (%s)", p.label);
    fail($sformatf("descriptor accepted on edge %0d%s, field out_%s: expected %s, actual %s", p.accepted, what, name,
                   hex(expected), hex(actual)));
  endfunction

`define VLT_CHECK_FIELD(name) \
    if (a.name != e.name) field_fail(p, `"name`", 128'(e.name), 128'(a.name));

  function automatic void check_output(int unsigned m);
    pending_t p;
    result_t a;
    result_t e;
    if (!scoreboard_on)
      return;
    while (pending.size() > 0 && pending[0].accepted + 7 < m) begin
      fail($sformatf("descriptor accepted on edge %0d was never presented", pending[0].accepted));
      void'(pending.pop_front());
    end
    if (pending.size() > 0 && pending[0].accepted + 7 == m) begin
      p = pending.pop_front();
      if (!out_valid) begin
        fail($sformatf("out_valid low on edge %0d, expected the descriptor accepted on edge %0d", m + 1, p.accepted));
        return;
      end
      a = actual_result();
      e = p.expected;
      `VLT_CHECK_FIELD(port)
      `VLT_CHECK_FIELD(len)
      `VLT_CHECK_FIELD(ethertype)
      `VLT_CHECK_FIELD(smac)
      `VLT_CHECK_FIELD(meta)
      `VLT_CHECK_FIELD(vid)
      `VLT_CHECK_FIELD(pcp)
      `VLT_CHECK_FIELD(otag_valid)
      `VLT_CHECK_FIELD(otag_tpid)
      `VLT_CHECK_FIELD(otag_tci)
      `VLT_CHECK_FIELD(itag_valid)
      `VLT_CHECK_FIELD(itag_tpid)
      `VLT_CHECK_FIELD(itag_tci)
      `VLT_CHECK_FIELD(source)
      `VLT_CHECK_FIELD(drop)
      `VLT_CHECK_FIELD(parity_error)
      outputs_seen++;
      if (p.reserved_vid) begin
        reserved_checked++;
        if (!p.other_drop)
          reserved_alone++;
      end
      if (rate_window) begin
        if (rate_count == 0)
          rate_first = m + 1;
        rate_last = m + 1;
        rate_count++;
      end
    end else if (out_valid) begin
      fail($sformatf("out_valid high on edge %0d with no descriptor due", m + 1));
    end
  endfunction

  // CORE RESET TRACKING

  typedef enum {CORE_UP, CORE_FALLING, CORE_DOWN} core_state_t;
  core_state_t core_state = CORE_DOWN;
  bit core_released = 1'b0;
  bit core_known = 1'b0;                 // the core reset has acted since power-up
  int unsigned core_fall_cycle = 0;
  int unsigned core_rise_cycle = 0;
  int unsigned core_reset_edge = 0;      // first edge with the core flops in reset
  int unsigned core_ready_edge = 0;      // first edge with in_ready high after the reset
  bit core_late_reported = 1'b0;

  // COMMAND TRACKING

  bit          cmd_active = 1'b0;
  bit [31:0]   cmd_word = '0;
  bit [127:0]  cmd_staging = '0;
  bit          cmd_executes = 1'b0;      // valid command that the core runs
  int unsigned cmd_accept_edge = 0;
  bit          cmd_slotted = 1'b0;
  int unsigned cmd_slot_edge = 0;
  bit          cmd_continuous = 1'b0;    // a descriptor accepted on every edge that could be the slot
  bit          cmd_lost = 1'b0;          // overtaken by the core reset
  bit          cmd_orphan = 1'b0;        // csr reset dropped its response
  int unsigned cmd_orphan_deadline = 0;
  bit [127:0]  cmd_result = '0;
  bit [1:0]    cmd_last_resp = '0;
  int unsigned cmd_count = 0;

  bit          intent_active = 1'b0;     // a command is on its way or in flight
  bit [31:0]   intent_word = '0;
  bit [127:0]  intent_staging = '0;

  int unsigned busy_from = 1;            // edges on which every AXI ready must be low
  int unsigned busy_until = 0;
  int unsigned wait_min = 1000;
  int unsigned wait_max = 0;
  int unsigned slot_wait_last = 0;
  int unsigned orphan_slot_edge = 0;
  bit          gap_inference = 1'b0;     // a gap after BUSY rose is the slot
  int unsigned gap_slots = 0;
  bit          first_after_reset = 1'b0;
  string       first_after_reset_label = "";

  // csr side model
  bit [127:0]  stage = '0;
  bit [31:0]   command_reg = '0;

  // ready history for checks made once BUSY is known
  int unsigned ready_edge [64];
  bit          ready_seen [64];
  int unsigned ready_pointer = 0;

  function automatic void readies_low_since(int unsigned first, int unsigned last);
    for (int i = 0; i < 64; i++)
      if (ready_edge[i] >= first && ready_edge[i] <= last && ready_seen[i])
        fail($sformatf("an AXI ready was high on edge %0d while the core held a command", ready_edge[i]));
  endfunction

  function automatic void slot_seen(int unsigned n);
    if (cmd_active && cmd_executes && !cmd_slotted && !cmd_lost) begin
      cmd_result = model.command(cmd_word, cmd_staging);
      cmd_slotted = 1'b1;
      cmd_slot_edge = n;
      busy_until = n + 8;
      busy_from = n;
      if (cmd_continuous) begin
        slot_wait_last = n - cmd_accept_edge;
        if (slot_wait_last < wait_min)
          wait_min = slot_wait_last;
        if (slot_wait_last > wait_max)
          wait_max = slot_wait_last;
        if (slot_wait_last != COMMAND_FORCED_SLOT)
          fail($sformatf("command slot on edge %0d, %0d cycles after the COMMAND handshake on edge %0d, not %0d", n,
                         slot_wait_last, cmd_accept_edge, COMMAND_FORCED_SLOT));
        busy_from = cmd_accept_edge + COMMAND_FIRST_SLOT;
        readies_low_since(busy_from, n);
      end
      if (cmd_orphan) begin
        orphan_slot_edge = n;
        cmd_active = 1'b0;
      end
    end else if (cmd_active && cmd_slotted) begin
      fail($sformatf("in_ready low on edge %0d, a second slot for the command whose slot was edge %0d", n,
                     cmd_slot_edge));
    end else begin
      fail($sformatf("in_ready low on edge %0d with no command waiting for a slot", n));
    end
  endfunction

  function automatic void core_reset_hit(int unsigned r);
    core_reset_edge = r;
    while (pending.size() > 0 && pending[$].accepted + 8 > r)
      void'(pending.pop_back());
    model.core_reset();
    if (cmd_active && cmd_executes) begin
      cmd_lost = 1'b1;
      if (cmd_orphan)
        cmd_active = 1'b0;
    end
  endfunction

  // DESCRIPTOR DRIVER

  typedef enum {GEN_NONE, GEN_FILL, GEN_RANDOM, GEN_AROUND, GEN_WORK} gen_mode_t;
  gen_mode_t gen_mode = GEN_NONE;
  int unsigned idle_percent = 0;

  typedef struct {
    bit          valid;
    descriptor_t d;
    string       label;
  } item_t;

  item_t stream[$];
  bit offer_pending = 1'b0;
  descriptor_t offer;
  string offer_label = "";

  function automatic void drive_descriptor(bit valid, descriptor_t d);
    in_valid = valid;
    in_port = d.port;
    in_len = d.len;
    in_otag_valid = d.otag_valid;
    in_otag_tpid = d.otag_tpid;
    in_otag_tci = d.otag_tci;
    in_itag_valid = d.itag_valid;
    in_itag_tpid = d.itag_tpid;
    in_itag_tci = d.itag_tci;
    in_ethertype = d.ethertype;
    in_smac = d.smac;
    in_meta = d.meta;
  endfunction

  function automatic bit order_unknown();
    return intent_active && !(cmd_active && cmd_slotted);
  endfunction

  function automatic void accept(int unsigned n, descriptor_t d, string label);
    pending_t p;
    lookup_t l;
    if (cmd_active && cmd_executes && !cmd_slotted && !cmd_lost && !cmd_continuous && n > cmd_accept_edge)
      if (!model.commutes(cmd_word, cmd_staging, d))
        fail($sformatf("bench: descriptor on edge %0d sent while the order with command 0x%08h is unknown", n,
                       cmd_word));
    l = model.descriptor(d);
    p.accepted = n;
    p.expected = l.out;
    p.reserved_vid = l.reserved_vid;
    p.other_drop = l.other_drop;
    p.label = label;
    pending.push_back(p);
    if (n == core_ready_edge)
      first_after_reset_label = label;
    last_accept_edge = n;
    accepted_count++;
    note_accept(n, d, p.expected);
  endfunction

  // Edge after the pin changes on which the core logic enters or leaves reset: the fifth through four flops
  function automatic int unsigned core_entry_edge();
    return scan_mode ? 1 : 5;
  endfunction

  function automatic void core_edge(int unsigned n, bit ready, bit valid);
    // At power-up in_ready and out_valid hold no meaning until the core reset has acted
    if (!core_known) begin
      if (n < core_fall_cycle + core_entry_edge())
        return;
      core_known = 1'b1;
      scoreboard_on = 1'b1;
    end

    case (core_state)
      CORE_UP: begin
        if (!ready)
          slot_seen(n);
      end
      CORE_FALLING: begin
        if (!ready) begin
          if (n < core_fall_cycle + core_entry_edge())
            fail($sformatf("in_ready low on edge %0d, %0d edges after core_rst_n fell, before the core enters reset",
                           n, n - core_fall_cycle));
          core_reset_hit(n);
          core_state = CORE_DOWN;
        end else if (n >= core_fall_cycle + core_entry_edge()) begin
          fail($sformatf("in_ready high on edge %0d, %0d edges after core_rst_n fell, in the core reset", n,
                         n - core_fall_cycle));
        end
      end
      CORE_DOWN: begin
        if (ready) begin
          if (!core_released || n < core_rise_cycle + core_entry_edge()) begin
            fail($sformatf("in_ready high on edge %0d in the core reset", n));
          end else begin
            core_ready_edge = n;
            core_state = CORE_UP;
            if (n > core_rise_cycle + 262)
              fail($sformatf("in_ready rose %0d cycles after core_rst_n, more than 262", n - core_rise_cycle));
          end
        end else if (core_released && n > core_rise_cycle + 262 && !core_late_reported) begin
          core_late_reported = 1'b1;
          fail("in_ready still low 262 cycles after core_rst_n rose");
        end
      end
      default: ;
    endcase

    // A free edge ahead of the first one that can be the slot leaves the command waiting
    if (cmd_active && cmd_executes && !cmd_slotted && !cmd_lost && n >= cmd_accept_edge + COMMAND_FIRST_SLOT &&
        !valid && ready && core_state == CORE_UP) begin
      if (gap_inference && cmd_continuous) begin
        cmd_result = model.command(cmd_word, cmd_staging);
        cmd_slotted = 1'b1;
        cmd_slot_edge = n;
        busy_until = n + 8;
        busy_from = cmd_accept_edge + COMMAND_FIRST_SLOT;
        gap_slots++;
      end else begin
        cmd_continuous = 1'b0;
        if (cmd_orphan)
          fail("bench: the slot of a command whose response was dropped cannot be seen");
      end
    end
    if (cmd_active && cmd_orphan && !cmd_slotted && n > cmd_orphan_deadline)
      cmd_active = 1'b0;
  endfunction

  // Descriptor for the edge target, or an idle cycle
  function automatic bit next_item(int unsigned target, output descriptor_t d, output string label);
    item_t item;
    d = '0;
    label = "";
    if (stream.size() > 0) begin
      item = stream.pop_front();
      d = item.d;
      label = item.label;
      return item.valid;
    end
    return generate_descriptor(target, d);
  endfunction

  task automatic core_step();
    int unsigned m;
    int unsigned n;
    bit ready;
    descriptor_t d;
    string label;
    m = cycle;
    n = m + 1;
    check_output(m);
    ready = in_ready;
    if (!offer_pending) begin
      offer_pending = next_item(ready ? n : n + 1, d, label);
      if (offer_pending) begin
        offer = d;
        offer_label = label;
      end
    end
    drive_descriptor(offer_pending, offer_pending ? offer : descriptor_t'(0));
    core_edge(n, ready, offer_pending);
    if (offer_pending && ready) begin
      accept(n, offer, offer_label);
      offer_pending = 1'b0;
    end
  endtask

  // AXI MASTER

  typedef struct {
    bit [15:0]   addr;
    bit [31:0]   data;
    bit [3:0]    strb;
    int unsigned accepted;
  } write_t;

  typedef struct {
    bit [15:0]   addr;
    int unsigned accepted;
  } read_t;

  bit          aw_pend = 1'b0;
  bit [15:0]   aw_addr = '0;
  bit          w_pend = 1'b0;
  bit [31:0]   w_data = '0;
  bit [3:0]    w_strb = '0;
  bit          aw_taken = 1'b0;
  bit          w_taken = 1'b0;
  int unsigned aw_taken_edge = 0;
  int unsigned w_taken_edge = 0;
  bit [15:0]   aw_taken_addr = '0;
  bit [31:0]   w_taken_data = '0;
  bit [3:0]    w_taken_strb = '0;
  bit          ar_pend = 1'b0;
  bit [15:0]   ar_addr = '0;
  write_t      writes[$];
  read_t       reads[$];
  int unsigned b_count = 0;
  int unsigned r_count = 0;
  bit [1:0]    last_bresp = '0;
  bit [1:0]    last_rresp = '0;
  bit [31:0]   last_rdata = '0;
  int unsigned last_write_accept = 0;
  int unsigned last_read_accept = 0;
  int unsigned last_b_edge = 0;
  int unsigned first_take_edge = 0;      // first response handshake on either channel since it was cleared
  bit          b_shown = 1'b0;           // axi_bvalid has been high for the response outstanding
  int unsigned b_shown_edge = 0;
  int unsigned master_epoch = 0;
  int unsigned bready_stall = 0;         // percent of cycles with bready and rready low
  int unsigned response_take_edge = 0;   // when set, bready and rready are low before this edge and high from it
  bit          axi_skew = 1'b0;          // offer AW and W in different cycles
  int unsigned aw_delay = 0;
  int unsigned w_delay = 0;

  // csr reset tracking, in csr edges
  bit          csr_pin_low = 1'b1;
  int unsigned csr_fall_cycle = 0;
  int unsigned csr_rise_cycle = 0;
  int unsigned csr_edges_since_fall = 0;
  int unsigned csr_edges_since_rise = 0;
  bit          master_in_reset = 1'b1;

  function automatic bit [31:0] status_word();
    return {16'd0, 8'(ETYPE_ENTRIES), 6'd0, 1'b0, 1'b1};
  endfunction

  function automatic bit parity_register(bit [15:0] addr);
    return addr[15:2] == REG_PARITY_COUNT[15:2] || addr[15:2] == REG_PARITY_FIRST[15:2];
  endfunction

  function automatic void master_reset();
    aw_delay = 0;
    w_delay = 0;
    aw_pend = 1'b0;
    w_pend = 1'b0;
    ar_pend = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    writes.delete();
    reads.delete();
    b_shown = 1'b0;
    stage = '0;
    command_reg = '0;
    master_epoch++;
    intent_active = 1'b0;
    if (cmd_active) begin
      if (!cmd_executes || cmd_lost || cmd_slotted) begin
        cmd_active = 1'b0;
      end else begin
        cmd_orphan = 1'b1;
        cmd_orphan_deadline = cmd_accept_edge + COMMAND_FORCED_SLOT + 2;
      end
    end
  endfunction

  // The slave takes up a COMMAND write only after the master has taken the response of an earlier transfer
  function automatic void earlier_response(int unsigned edge_number);
    if (cmd_active && !cmd_slotted && !cmd_orphan && edge_number > cmd_accept_edge)
      cmd_accept_edge = edge_number;
  endfunction

  function automatic void command_accepted(bit [31:0] word, int unsigned edge_number);
    if (cmd_active && !cmd_orphan)
      fail("a second COMMAND write was accepted while a command was in flight");
    cmd_active = 1'b1;
    cmd_word = word;
    cmd_staging = stage;
    cmd_executes = vlt_model::command_valid(word);
    cmd_accept_edge = edge_number;
    cmd_slotted = 1'b0;
    cmd_continuous = 1'b1;
    cmd_lost = core_state != CORE_UP;
    cmd_orphan = 1'b0;
    cmd_count++;
  endfunction

  function automatic void write_accepted(int unsigned edge_number);
    write_t w;
    w.addr = aw_taken_addr;
    w.data = w_taken_data;
    w.strb = w_taken_strb;
    w.accepted = edge_number;
    writes.push_back(w);
    last_write_accept = edge_number;
    if (w.addr[15:2] == REG_COMMAND[15:2])
      command_accepted(w.data, edge_number);
    if (w.addr[15:2] == REG_PARITY_COUNT[15:2] && last_accept_edge + 12 > edge_number && accepted_count > 0)
      fail("bench: PARITY_COUNT cleared while descriptors were in flight");
  endfunction

  function automatic void write_response(int unsigned edge_number, bit [1:0] resp);
    write_t w;
    bit [1:0] expected;
    b_count++;
    last_bresp = resp;
    last_b_edge = edge_number;
    if (writes.size() == 0) begin
      fail($sformatf("write response on edge %0d with no write outstanding", edge_number));
      return;
    end
    w = writes.pop_front();
    if (writes.size() > 0)
      earlier_response(edge_number);
    expected = RESP_OKAY;
    case (w.addr[15:2])
      REG_DATA0[15:2], REG_DATA1[15:2], REG_DATA2[15:2], REG_DATA3[15:2]: begin
        for (int b = 0; b < 4; b++)
          if (w.strb[b])
            stage[32 * w.addr[3:2] + 8 * b +: 8] = w.data[8 * b +: 8];
        // The slave performs this write before it serves a COMMAND held behind it, so the command's copy has it
        if (cmd_active && !cmd_slotted && writes.size() > 0) begin
          cmd_staging = stage;
          intent_staging = stage;
        end
      end
      REG_COMMAND[15:2]: begin
        command_reg = w.data;
        cmd_last_resp = resp;
        if (!cmd_active) begin
          fail("bench: COMMAND response with no command tracked");
        end else if (!cmd_executes) begin
          // Timed to axi_bvalid, because cycles with axi_bready low are the master's
          expected = RESP_SLVERR;
          if (b_shown_edge > cmd_accept_edge + SLVERR_AT_ONCE)
            fail($sformatf("SLVERR for command 0x%08h came %0d cycles after its handshake", cmd_word,
                           b_shown_edge - cmd_accept_edge));
        end else if (cmd_lost) begin
          expected = RESP_SLVERR;
        end else begin
          if (!cmd_slotted) begin
            if (cmd_continuous)
              fail($sformatf("command 0x%08h completed on edge %0d without a slot", cmd_word, edge_number));
            cmd_result = model.command(cmd_word, cmd_staging);
          end else if (edge_number < cmd_slot_edge + 8) begin
            fail($sformatf("command response on edge %0d, before its slot from edge %0d left the pipeline",
                           edge_number, cmd_slot_edge));
          end
          if (resp == RESP_OKAY)
            stage = cmd_result;
        end
        cmd_active = 1'b0;
        intent_active = 1'b0;
      end
      REG_STATUS[15:2], REG_PARITY_FIRST[15:2]: ;
      REG_PARITY_COUNT[15:2]: model.parity_clear();
      default: expected = RESP_SLVERR;
    endcase
    if (resp != expected)
      fail($sformatf("write to 0x%04h data 0x%08h: bresp expected %0d, actual %0d", w.addr, w.data, expected, resp));
  endfunction

  function automatic void read_response(int unsigned edge_number, bit [31:0] data, bit [1:0] resp);
    read_t r;
    bit [31:0] expected;
    bit [1:0] expected_resp;
    r_count++;
    last_rresp = resp;
    last_rdata = data;
    if (reads.size() == 0) begin
      fail($sformatf("read response on edge %0d with no read outstanding", edge_number));
      return;
    end
    r = reads.pop_front();
    earlier_response(edge_number);
    expected_resp = RESP_OKAY;
    case (r.addr[15:2])
      REG_DATA0[15:2], REG_DATA1[15:2], REG_DATA2[15:2], REG_DATA3[15:2]: expected = stage[32 * r.addr[3:2] +: 32];
      REG_COMMAND[15:2]: expected = command_reg;
      REG_STATUS[15:2]: expected = status_word();
      REG_PARITY_COUNT[15:2]: expected = {16'd0, model.parity_count};
      REG_PARITY_FIRST[15:2]: expected = model.parity_first_word();
      default: begin
        expected = '0;
        expected_resp = RESP_SLVERR;
      end
    endcase
    if (parity_register(r.addr) && accepted_count > 0 && last_accept_edge + 12 > r.accepted)
      fail("bench: parity register read while descriptors were in flight");
    if (data != expected)
      fail($sformatf("read of 0x%04h: rdata expected 0x%08h, actual 0x%08h", r.addr, expected, data));
    if (resp != expected_resp)
      fail($sformatf("read of 0x%04h: rresp expected %0d, actual %0d", r.addr, expected_resp, resp));
  endfunction

  task automatic csr_step();
    int unsigned next_edge;
    bit must_be_low;
    bit any_ready;
    next_edge = cycle + 2;

    // csr reset as the slave sees it, two flops behind the pin
    if (!csr_rst_n) begin
      if (cycle > csr_fall_cycle)
        csr_edges_since_fall++;
      csr_edges_since_rise = 0;
    end else begin
      if (cycle > csr_rise_cycle && csr_edges_since_rise < 100)
        csr_edges_since_rise++;
    end
    if (!csr_rst_n && csr_edges_since_fall >= 2 && !master_in_reset) begin
      master_in_reset = 1'b1;
      master_reset();
    end else if (csr_rst_n && master_in_reset) begin
      master_in_reset = 1'b0;
    end

    // Readies that must be low on the coming edge
    must_be_low = 1'b0;
    if (!csr_rst_n && csr_edges_since_fall >= 2)
      must_be_low = 1'b1;
    if (csr_rst_n && csr_edges_since_rise <= 1)
      must_be_low = 1'b1;
    // With scan_mode high the slave learns of the core reset with the core logic, and its
    // ready flops show it on the next csr edge
    if (core_state == CORE_DOWN && next_edge >= core_reset_edge + (scan_mode ? 2 : 0))
      must_be_low = 1'b1;
    if (next_edge >= busy_from && next_edge <= busy_until)
      must_be_low = 1'b1;
    any_ready = axi_awready || axi_wready || axi_arready;
    if (must_be_low && any_ready)
      fail($sformatf("AXI ready high for edge %0d (awready %0d wready %0d arready %0d), while it must be low",
                     next_edge, axi_awready, axi_wready, axi_arready));
    if (((!csr_rst_n && csr_edges_since_fall >= 3) || (csr_rst_n && csr_edges_since_rise <= 2)) &&
        (axi_bvalid || axi_rvalid))
      fail($sformatf("AXI response valid for edge %0d in the csr reset", next_edge));
    ready_edge[ready_pointer] = next_edge;
    ready_seen[ready_pointer] = any_ready;
    ready_pointer = (ready_pointer + 1) % 64;

    if (master_in_reset) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    axi_awvalid = aw_pend && aw_delay == 0;
    axi_awaddr = aw_addr;
    axi_wvalid = w_pend && w_delay == 0;
    axi_wdata = w_data;
    axi_wstrb = w_strb;
    axi_arvalid = ar_pend;
    axi_araddr = ar_addr;
    axi_bready = !(bready_stall > 0 && rng.chance(bready_stall));
    axi_rready = !(bready_stall > 0 && rng.chance(bready_stall));
    if (response_take_edge > 0) begin
      axi_bready = next_edge >= response_take_edge;
      axi_rready = next_edge >= response_take_edge;
    end
    if (aw_delay > 0)
      aw_delay--;
    if (w_delay > 0)
      w_delay--;

    if (axi_awvalid && axi_awready) begin
      aw_pend = 1'b0;
      aw_taken = 1'b1;
      aw_taken_edge = next_edge;
      aw_taken_addr = aw_addr;
    end
    if (axi_wvalid && axi_wready) begin
      w_pend = 1'b0;
      w_taken = 1'b1;
      w_taken_edge = next_edge;
      w_taken_data = w_data;
      w_taken_strb = w_strb;
    end
    if (aw_taken && w_taken) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      write_accepted(next_edge);
    end
    if (ar_pend && axi_arready) begin
      read_t r;
      ar_pend = 1'b0;
      r.addr = ar_addr;
      r.accepted = next_edge;
      reads.push_back(r);
      last_read_accept = next_edge;
    end
    if (axi_bvalid && !b_shown) begin
      b_shown = 1'b1;
      b_shown_edge = next_edge;
    end
    if (axi_bvalid && axi_bready) begin
      write_response(next_edge, axi_bresp);
      b_shown = 1'b0;
    end
    if (axi_rvalid && axi_rready)
      read_response(next_edge, axi_rdata, axi_rresp);
    if (first_take_edge == 0 && ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)))
      first_take_edge = next_edge;
  endtask

  // ENGINE

  initial begin
    model = new();
    rng = new(64'd1);
    for (int i = 0; i < 64; i++) begin
      ready_edge[i] = 0;
      ready_seen[i] = 1'b0;
    end
    forever begin
      @(negedge core_clk);
      core_step();
      if (csr_clk)
        csr_step();
      -> step_done;
    end
  end

  // TEST HELPERS

  task automatic wait_cycles(int unsigned n);
    repeat (n) @(step_done);
  endtask

  task automatic wait_stream_empty();
    while (stream.size() > 0 || offer_pending)
      @(step_done);
  endtask

  task automatic drain();
    gen_mode = GEN_NONE;
    wait_stream_empty();
    wait_cycles(12);
  endtask

  task automatic send(descriptor_t d);
    item_t item;
    item.valid = 1'b1;
    item.d = d;
    item.label = case_label;
    stream.push_back(item);
  endtask

  task automatic idle(int unsigned n);
    item_t item;
    item.valid = 1'b0;
    item.d = '0;
    item.label = "";
    repeat (n) stream.push_back(item);
  endtask

  task automatic axi_start_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
    aw_delay = 0;
    w_delay = 0;
    if (axi_skew && rng.chance(50)) begin
      if (rng.chance(50))
        aw_delay = 1 + rng.below(3);
      else
        w_delay = 1 + rng.below(3);
    end
    aw_pend = 1'b1;
    aw_addr = addr;
    w_pend = 1'b1;
    w_data = data;
    w_strb = strb;
  endtask

  task automatic axi_wait_write(int unsigned count, int unsigned epoch, output bit [1:0] resp);
    int unsigned start;
    start = cycle;
    while (b_count == count && master_epoch == epoch) begin
      @(step_done);
      if (cycle - start > AXI_TIMEOUT) begin
        fail("AXI write response timed out");
        aw_pend = 1'b0;
        w_pend = 1'b0;
        break;
      end
    end
    resp = last_bresp;
  endtask

  task automatic axi_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    int unsigned count;
    int unsigned epoch;
    bit [1:0] resp;
    count = b_count;
    epoch = master_epoch;
    axi_start_write(addr, data, strb);
    axi_wait_write(count, epoch, resp);
  endtask

  task automatic axi_read(bit [15:0] addr, output bit [31:0] data);
    int unsigned count;
    int unsigned epoch;
    int unsigned start;
    count = r_count;
    epoch = master_epoch;
    start = cycle;
    ar_pend = 1'b1;
    ar_addr = addr;
    while (r_count == count && master_epoch == epoch) begin
      @(step_done);
      if (cycle - start > AXI_TIMEOUT) begin
        fail("AXI read response timed out");
        ar_pend = 1'b0;
        break;
      end
    end
    data = last_rdata;
  endtask

  task automatic check_read(bit [15:0] addr);
    bit [31:0] ignored;
    axi_read(addr, ignored);
  endtask

  // Writes the staging words that differ from the wanted value
  task automatic set_staging(bit [127:0] value, int words);
    for (int i = 0; i < words; i++)
      if (stage[32 * i +: 32] != value[32 * i +: 32])
        axi_write(16'(4 * i), value[32 * i +: 32]);
  endtask

  task automatic check_staging(int words);
    for (int i = 0; i < words; i++)
      check_read(16'(4 * i));
  endtask

  function automatic int table_words(bit [2:0] table_id);
    case (table_id)
      TABLE_XLATE, TABLE_MAC, TABLE_COUNTER: return 2;
      default: return 4;
    endcase
  endfunction

  task automatic issue_command(bit [31:0] word);
    intent_active = 1'b1;
    intent_word = word;
    intent_staging = stage;
    axi_start_write(REG_COMMAND, word, 4'hf);
  endtask

  task automatic command(bit [31:0] word, bit check_data = 1'b1);
    int unsigned count;
    int unsigned epoch;
    bit [1:0] resp;
    count = b_count;
    epoch = master_epoch;
    issue_command(word);
    axi_wait_write(count, epoch, resp);
    if (check_data && master_epoch == epoch && resp == RESP_OKAY &&
        (word[25:24] != OP_WRITE || word[18:16] == TABLE_XLATE || word[18:16] == TABLE_COUNTER))
      check_staging(rng.chance(20) ? 4 : table_words(word[18:16]));
  endtask

  task automatic write_entry(bit [2:0] table_id, bit [11:0] index, bit [127:0] value, bit invert = 1'b0);
    set_staging(value, table_words(table_id));
    command(command_word(table_id, OP_WRITE, index, invert));
  endtask

  task automatic read_entry(bit [2:0] table_id, bit [11:0] index);
    command(command_word(table_id, OP_READ, index));
  endtask

  // TABLE SET-UP AND DESCRIPTOR POOLS

  typedef struct {
    bit [4:0]  port;
    bit [1:0]  format;
    bit [11:0] outer_vid;
    bit [11:0] inner_vid;
  } key_t;

  key_t        xlate_keys[$];
  bit [47:0]   mac_keys[$];
  bit [15:0]   etype_values[$];
  bit [11:0]   vid_pool[$];
  int unsigned reserved_percent = 8;     // random tags and keys drawn with VID 0xFFF

  function automatic bit [30:0] key_bits(key_t k);
    return xlate_key(k.format, k.inner_vid, k.outer_vid, k.port);
  endfunction

  function automatic bit [9:0] key_index(int way, key_t k);
    return {2'(way), xlate_row(way, key_bits(k))};
  endfunction

  function automatic key_t make_key(bit [4:0] port, bit [1:0] format, bit [11:0] outer_vid, bit [11:0] inner_vid);
    key_t k;
    k.port = port;
    k.format = format;
    k.outer_vid = format == 2'd0 ? 12'd0 : outer_vid;
    k.inner_vid = format == 2'd2 ? inner_vid : 12'd0;
    return k;
  endfunction

  // A key on the port and format whose row in the way is the wanted one
  function automatic key_t find_key(int way, bit [7:0] row, bit [4:0] port, bit [1:0] format, bit [11:0] avoid_vid);
    key_t k;
    for (int v = 1; v < 4096; v++) begin
      for (int i = 0; i < (format == 2'd2 ? 64 : 1); i++) begin
        k = make_key(port, format, 12'(v), 12'(i + 1));
        if (12'(v) != avoid_vid && xlate_row(way, key_bits(k)) == row)
          return k;
      end
    end
    fail("bench: no key found for the row");
    return k;
  endfunction

  function automatic bit [47:0] find_mac(int way, bit [7:0] row, bit [47:0] base);
    for (int i = 0; i < 65536; i++)
      if (mac_row(way, base + 48'(i)) == row)
        return base + 48'(i);
    fail("bench: no MAC found for the row");
    return base;
  endfunction

  task automatic write_xlate(int way, key_t k, bit [11:0] new_vid, bit [2:0] pcp, bit pcp_override,
                             bit [1:0] outer_op, bit [1:0] inner_op, bit invert = 1'b0, bit valid = 1'b1);
    bit [63:0] e;
    e = xlate_entry(valid, k.format, k.port, k.outer_vid, k.inner_vid, new_vid, pcp, pcp_override, outer_op, inner_op);
    write_entry(TABLE_XLATE, 12'(key_index(way, k)), 128'(e), invert);
    xlate_keys.push_back(k);
    vid_pool.push_back(new_vid);
  endtask

  task automatic write_mac(int way, bit [47:0] mac, bit [11:0] vid, bit invert = 1'b0);
    write_entry(TABLE_MAC, {3'd0, 1'(way), mac_row(way, mac)}, 128'(mac_entry(1'b1, mac, vid)), invert);
    mac_keys.push_back(mac);
    vid_pool.push_back(vid);
  endtask

  task automatic write_etype(int index, bit [15:0] ethertype, bit [15:0] mask, bit [31:0] ports, bit [11:0] vid,
                             bit [2:0] pcp, bit invert = 1'b0, bit valid = 1'b1);
    write_entry(TABLE_ETYPE, 12'(index), etype_entry(valid, ethertype, mask, ports, vid, pcp), invert);
    etype_values.push_back(ethertype);
    vid_pool.push_back(vid);
  endtask

  task automatic write_port(int p, bit [11:0] pvid, bit [2:0] pcp, bit [1:0] frame_types, bit filter,
                            bit invert = 1'b0);
    write_entry(TABLE_PORT, 12'(p), port_entry(pvid, pcp, frame_types, filter), invert);
    vid_pool.push_back(pvid);
  endtask

  // Membership row of a VID with the ports given, other VIDs of the row taken from the model
  task automatic write_member(bit [11:0] vid, bit [31:0] ports, bit invert = 1'b0);
    bit [127:0] row;
    row = model.member[vid[11:2]];
    row[32 * vid[1:0] +: 32] = ports;
    write_entry(TABLE_MEMBER, {2'd0, vid[11:2]}, row, invert);
  endtask

  function automatic bit [15:0] random_tpid();
    case (rng.below(4))
      0: return 16'h8100;
      1: return 16'h88a8;
      2: return 16'h9100;
      default: return 16'(rng.next());
    endcase
  endfunction

  function automatic bit [11:0] random_vid();
    return rng.chance(reserved_percent) ? RESERVED_VID : 12'(rng.below(4096));
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t d;
    d.port = 5'(rng.below(32));
    d.len = 14'(rng.next());
    d.otag_valid = rng.chance(70);
    d.otag_tpid = random_tpid();
    d.otag_tci = 16'(rng.next());
    if (rng.chance(reserved_percent))
      d.otag_tci[11:0] = RESERVED_VID;
    d.itag_valid = d.otag_valid && rng.chance(40);
    d.itag_tpid = random_tpid();
    d.itag_tci = 16'(rng.next());
    if (rng.chance(reserved_percent))
      d.itag_tci[11:0] = RESERVED_VID;
    if (!d.otag_valid && rng.chance(50)) begin
      d.otag_tpid = '0;
      d.otag_tci = '0;
    end
    if (!d.itag_valid && rng.chance(50)) begin
      d.itag_tpid = '0;
      d.itag_tci = '0;
    end
    d.ethertype = rng.chance(50) ? 16'h0800 : 16'(rng.next());
    d.smac = 48'(rng.next());
    d.meta = 91'(rng.wide());
    return d;
  endfunction

  function automatic void apply_key(ref descriptor_t d, input key_t k);
    d.port = k.port;
    d.otag_valid = k.format != 2'd0;
    d.itag_valid = k.format == 2'd2;
    d.otag_tci[11:0] = k.outer_vid;
    d.itag_tci[11:0] = k.inner_vid;
  endfunction

  // Untagged or priority-tagged
  function automatic void make_untagged(ref descriptor_t d);
    d.itag_valid = 1'b0;
    if (rng.chance(50)) begin
      d.otag_valid = 1'b0;
    end else begin
      d.otag_valid = 1'b1;
      d.otag_tci[11:0] = 12'd0;
    end
  endfunction

  function automatic descriptor_t pool_descriptor();
    descriptor_t d;
    int unsigned pick;
    d = random_descriptor();
    pick = rng.below(100);
    if (pick < 40 && xlate_keys.size() > 0) begin
      apply_key(d, xlate_keys[rng.below(xlate_keys.size())]);
      // A few keys in a table carry VID 0xFFF, so the draw is topped up here with frames that just miss
      if (rng.chance(reserved_percent / 2)) begin
        if (d.itag_valid)
          d.itag_tci[11:0] = RESERVED_VID;
        else
          d.otag_tci[11:0] = RESERVED_VID;
      end
    end else if (pick < 55 && mac_keys.size() > 0) begin
      d.smac = mac_keys[rng.below(mac_keys.size())];
      make_untagged(d);
    end else if (pick < 70 && etype_values.size() > 0) begin
      d.ethertype = etype_values[rng.below(etype_values.size())] ^ (rng.chance(30) ? 16'(rng.below(256)) : 16'd0);
      make_untagged(d);
      if (rng.chance(30) && mac_keys.size() > 0)
        d.smac = mac_keys[rng.below(mac_keys.size())];
    end else if (pick < 80 && vid_pool.size() > 0) begin
      d.otag_valid = 1'b1;
      d.otag_tci[11:0] = vid_pool[rng.below(vid_pool.size())];
    end else if (pick < 88) begin
      make_untagged(d);
    end
    return d;
  endfunction

  // SLOT PLACEMENT AROUND A COMMAND

  bit [8:0]    around_offsets = '0;      // bit i set: a hit i - 4 cycles from the slot
  descriptor_t around_ahead;             // hit sent ahead of the slot
  descriptor_t around_behind [$];        // hits sent behind it, in turn
  int unsigned around_behind_next = 0;
  bit [9:0]    around_entry = '0;        // counter entry that fillers must not hit
  int unsigned around_sent [$];          // edges of the hits sent
  int unsigned around_gap = 0;           // idle cycle this long after the handshake
  bit          around_every = 1'b0;      // every descriptor a hit

  function automatic descriptor_t around_filler();
    descriptor_t d;
    lookup_t l;
    for (int i = 0; i < 20; i++) begin
      d = pool_descriptor();
      l = model.classify(d);
      if (!(l.hit && l.hit_entry == around_entry)) begin
        bit touches;
        touches = 1'b0;
        foreach (around_behind[j])
          if (descriptor_key(around_behind[j]) == descriptor_key(d))
            touches = 1'b1;
        if (descriptor_key(around_ahead) == descriptor_key(d))
          touches = 1'b1;
        if (!touches)
          return d;
      end
    end
    d = random_descriptor();
    d.port = 5'd31;
    d.otag_valid = 1'b1;
    d.itag_valid = 1'b0;
    d.otag_tci[11:0] = 12'd4095;
    return d;
  endfunction

  function automatic bit around_descriptor(int unsigned target, output descriptor_t d);
    int unsigned slot;
    int offset;
    if (around_every) begin
      d = around_ahead;
      d.len = 14'(rng.next());
      d.meta = 91'(rng.wide());
    end else begin
      d = around_filler();
    end
    if (!(cmd_active && cmd_executes))
      return 1'b1;
    if (around_gap > 0 && !cmd_slotted && target == cmd_accept_edge + around_gap)
      return 1'b0;
    slot = cmd_slotted ? cmd_slot_edge : cmd_accept_edge + COMMAND_FORCED_SLOT;
    offset = int'(target) - int'(slot);
    if (offset >= -4 && offset <= 4 && offset != 0 && around_offsets[offset + 4]) begin
      if (offset < 0) begin
        d = around_ahead;
      end else begin
        d = around_behind[around_behind_next % around_behind.size()];
        around_behind_next++;
      end
      d.len = 14'(rng.next());
      d.meta = 91'(rng.wide());
      around_sent.push_back(target);
    end
    return 1'b1;
  endfunction

  // DESCRIPTOR GENERATORS

  function automatic bit generate_descriptor(int unsigned target, output descriptor_t d);
    d = '0;
    case (gen_mode)
      GEN_FILL, GEN_WORK: begin
        d = pool_descriptor();
        return 1'b1;
      end
      GEN_AROUND: return around_descriptor(target, d);
      GEN_RANDOM: begin
        if (rng.chance(idle_percent))
          return 1'b0;
        for (int i = 0; i < 8; i++) begin
          d = pool_descriptor();
          if (!order_unknown() || model.commutes(intent_word, intent_staging, d))
            return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Statistics of what the descriptors exercised
  int unsigned source_count [8];
  int unsigned drop_count = 0;
  int unsigned error_count = 0;
  int unsigned outer_tags = 0;
  int unsigned outer_reserved = 0;
  int unsigned inner_tags = 0;           // in the double format
  int unsigned inner_reserved = 0;

  function automatic void note_accept(int unsigned n, descriptor_t d, result_t r);
    source_count[r.source]++;
    if (n == core_ready_edge)
      first_after_reset = 1'b1;
    if (r.drop)
      drop_count++;
    if (r.parity_error)
      error_count++;
    if (d.otag_valid) begin
      outer_tags++;
      if (d.otag_tci[11:0] == RESERVED_VID)
        outer_reserved++;
    end
    if (frame_format(d) == 2'd2) begin
      inner_tags++;
      if (d.itag_tci[11:0] == RESERVED_VID)
        inner_reserved++;
    end
  endfunction

  // RESETS

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall_cycle = cycle;
    if (cmd_active && cmd_executes && !cmd_orphan) begin
      if (cmd_slotted && cycle > cmd_slot_edge + 3)
        fail("bench: core reset too close to the end of a command");
      cmd_lost = 1'b1;
    end
    core_released = 1'b0;
    core_late_reported = 1'b0;
    if (core_state == CORE_UP || !core_known)
      core_state = CORE_FALLING;
  endtask

  // A reset is held across at least four edges of its clock
  task automatic core_reset_release();
    while (cycle < core_fall_cycle + 5)
      @(step_done);
    core_rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_released = 1'b1;
  endtask

  task automatic csr_reset_assert();
    csr_rst_n = 1'b0;
    csr_fall_cycle = cycle;
    csr_edges_since_fall = 0;
  endtask

  task automatic csr_reset_release();
    while (cycle < csr_fall_cycle + 10)
      @(step_done);
    csr_rst_n = 1'b1;
    csr_rise_cycle = cycle;
    csr_edges_since_rise = 0;
  endtask

  // STATUS.READY rises with in_ready and the ready flops take it on the next csr edge, so a transfer
  // that waits for it is accepted on the csr edge after that
  function automatic void first_access_after_ready(string what, int unsigned accepted);
    if (accepted > core_ready_edge + 3)
      fail($sformatf("%s was accepted on edge %0d, %0d edges after in_ready rose on edge %0d", what, accepted,
                     accepted - core_ready_edge, core_ready_edge));
  endfunction

  task automatic wait_core_up();
    int unsigned start;
    start = cycle;
    while (core_state != CORE_UP) begin
      @(step_done);
      if (cycle - start > 2000) begin
        fail("in_ready never rose after the core reset");
        break;
      end
    end
  endtask

  // Both resets asserted ahead of the first edge and released between edges
  task automatic startup();
    core_reset_assert();
    csr_reset_assert();
    wait_cycles(10);
    #(period_ns * 0.3);
    core_reset_release();
    csr_reset_release();
    wait_core_up();
    check_read(REG_STATUS);
    first_access_after_ready("the first read after power-up", last_read_accept);
  endtask

  task automatic finish_run();
    drain();
    if (intent_active || cmd_active)
      fail("a command was still in flight at the end of the run");
    if (writes.size() > 0 || reads.size() > 0)
      fail("an AXI transaction had no response at the end of the run");
    $display("%s: %0d cycles, %0d descriptors, %0d commands", test_name, cycle, outputs_seen, cmd_count);
    $display("%s: sources %0d/%0d/%0d/%0d/%0d, %0d dropped, %0d with parity errors", test_name, source_count[0],
             source_count[1], source_count[2], source_count[3], source_count[4], drop_count, error_count);
    $display("%s: VID 0xFFF in %0d of %0d outer tags and %0d of %0d inner tags", test_name, outer_reserved, outer_tags,
             inner_reserved, inner_tags);
    $display("%s: %0d reserved VID drops checked, %0d of them by that rule alone", test_name, reserved_checked,
             reserved_alone);
    if (wait_max > 0)
      $display("%s: command slot %0d to %0d cycles after the COMMAND handshake with no free cycle", test_name,
               wait_min, wait_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // TESTS

  function automatic descriptor_t frame_of(key_t k);
    descriptor_t d;
    d = random_descriptor();
    apply_key(d, k);
    return d;
  endfunction

  // Tagged frame on port 31, where no test places a translation entry
  function automatic descriptor_t miss_frame();
    descriptor_t d;
    d = random_descriptor();
    d.port = 5'd31;
    d.otag_valid = 1'b1;
    d.itag_valid = 1'b0;
    d.otag_tci[11:0] = 12'(1 + rng.below(4094));
    return d;
  endfunction

  task automatic read_counter(bit [9:0] entry);
    read_entry(TABLE_COUNTER, {2'd0, entry});
  endtask

  task automatic clear_parity();
    axi_write(REG_PARITY_COUNT, 32'(rng.next()), 4'(rng.below(16)));
    check_read(REG_PARITY_COUNT);
    check_read(REG_PARITY_FIRST);
  endtask

  task automatic check_parity();
    check_read(REG_PARITY_COUNT);
    check_read(REG_PARITY_FIRST);
  endtask

  task automatic wait_command_accepted(int unsigned count_before);
    int unsigned start;
    start = cycle;
    while (cmd_count == count_before) begin
      @(step_done);
      if (cycle - start > AXI_TIMEOUT) begin
        fail("the COMMAND write was never accepted");
        break;
      end
    end
  endtask

  // Tables with random contents, and the descriptor pools that reach them
  task automatic configure_tables(int xlate_count, int mac_count, int member_count, int filter_percent);
    bit [15:0] common [6];
    common = '{16'h0800, 16'h86dd, 16'h0806, 16'h8847, 16'h88cc, 16'h8100};
    for (int p = 0; p < 32; p++)
      write_port(p, 12'(1 + rng.below(4094)), 3'(rng.below(8)), rng.chance(15) ? 2'(1 + rng.below(3)) : 2'd0,
                 rng.chance(filter_percent));
    for (int e = 0; e < ETYPE_ENTRIES; e++)
      write_etype(e, rng.chance(70) ? common[rng.below(6)] : 16'(rng.next()),
                  rng.chance(80) ? 16'hffff : (rng.chance(50) ? 16'hff00 : 16'hfff0), 32'(rng.next()),
                  12'(1 + rng.below(4094)), 3'(rng.below(8)), 1'b0, rng.chance(85));
    for (int i = 0; i < mac_count; i++)
      write_mac(int'(rng.below(2)), {8'h02, 40'(rng.next())}, 12'(1 + rng.below(4094)));
    for (int i = 0; i < xlate_count; i++) begin
      key_t k;
      int unsigned f;
      f = rng.below(10);
      k = make_key(5'(rng.below(31)), f < 2 ? 2'd0 : (f < 7 ? 2'd1 : 2'd2), random_vid(), random_vid());
      write_xlate(int'(rng.below(4)), k, rng.chance(reserved_percent) ? RESERVED_VID : 12'(1 + rng.below(4094)),
                  3'(rng.below(8)), rng.chance(50), 2'(rng.below(4)), 2'(rng.below(4)));
    end
    for (int i = 0; i < member_count && i < vid_pool.size(); i++)
      write_member(vid_pool[i], rng.chance(20) ? 32'(rng.next()) : ~32'(1 << rng.below(32)));
  endtask

  // A command with descriptors placed at fixed distances from its slot, retried until they land there
  task automatic command_around(bit [31:0] word, bit [8:0] offsets, descriptor_t ahead, descriptor_t behind [$],
                                bit [9:0] entry);
    bit placed;
    placed = 1'b0;
    for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
      bit [8:0] landed;
      around_offsets = offsets;
      around_ahead = ahead;
      around_behind = behind;
      around_behind_next = 0;
      around_entry = entry;
      around_sent.delete();
      gen_mode = GEN_AROUND;
      wait_cycles(6);
      command(word, 1'b0);
      landed = '0;
      foreach (around_sent[i]) begin
        int offset;
        offset = int'(around_sent[i]) - int'(cmd_slot_edge);
        if (offset >= -4 && offset <= 4)
          landed[offset + 4] = 1'b1;
      end
      wait_cycles(4);
      gen_mode = GEN_NONE;
      wait_stream_empty();
      placed = landed == offsets;
      if (!placed)
        $display("note: hits landed at offsets %b, wanted %b", landed, offsets);
      check_staging(table_words(word[18:16]));
    end
    if (!placed)
      fail("bench: could not place descriptors around the command slot");
    drain();
  endtask

  // TEST: COUNTERS

  task automatic test_counters();
    key_t ka;
    key_t kb;
    key_t kc;
    key_t kd;
    key_t ka2;
    bit [7:0] row;
    bit [9:0] entry_a;
    bit [9:0] entry_b;
    bit [9:0] entry_c;
    bit [9:0] entry_d;
    descriptor_t behind [$];
    bit [8:0] patterns [10];

    // Entries: B shares the row of A in another way, C and D are in other rows
    ka = make_key(5'd3, 2'd1, 12'd100, 12'd0);
    row = xlate_row(0, key_bits(ka));
    kb = find_key(1, row, 5'd4, 2'd2, 12'd0);
    kc = find_key(0, row ^ 8'h80, 5'd5, 2'd1, 12'd0);
    kd = find_key(3, row ^ 8'h01, 5'd6, 2'd1, 12'd0);
    entry_a = key_index(0, ka);
    entry_b = key_index(1, kb);
    entry_c = key_index(0, kc);
    entry_d = key_index(3, kd);
    write_xlate(0, ka, 12'd200, 3'd1, 1'b0, 2'd1, 2'd0);
    write_xlate(1, kb, 12'd201, 3'd2, 1'b1, 2'd0, 2'd1);
    write_xlate(0, kc, 12'd202, 3'd3, 1'b0, 2'd3, 2'd0);
    write_xlate(3, kd, 12'd203, 3'd4, 1'b1, 2'd2, 2'd2);

    // R1: hits on one entry 1 to 4 cycles apart at full rate, others in between
    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int i = 0; i < 12 * spacing; i++) begin
        if (i % spacing == 0)
          send(frame_of(ka));
        else
          case ((i / spacing + i) % 4)
            0: send(miss_frame());
            1: send(frame_of(kb));
            2: send(frame_of(kc));
            default: send(frame_of(kd));
          endcase
      end
      drain();
      read_counter(entry_a);
      read_counter(entry_b);
      read_counter(entry_c);
      read_counter(entry_d);
    end

    // Alternating entries of one row, and of neighbouring rows, and long bursts
    for (int i = 0; i < 24; i++)
      send(frame_of(i % 2 == 0 ? ka : kb));
    for (int i = 0; i < 24; i++)
      send(frame_of(i % 3 == 0 ? kc : (i % 3 == 1 ? ka : kd)));
    for (int i = 0; i < 40; i++)
      send(frame_of(ka));
    for (int i = 0; i < 30; i++)
      send(rng.chance(50) ? frame_of(ka) : (rng.chance(50) ? frame_of(kb) : miss_frame()));
    drain();
    read_counter(entry_a);
    read_counter(entry_b);
    read_counter(entry_c);
    read_counter(entry_d);

    // Slot position of a command under continuous descriptors
    behind.delete();
    behind.push_back(frame_of(ka));
    command_around(command_word(TABLE_COUNTER, OP_READ, {2'd0, entry_a}), 9'b000000000, frame_of(ka), behind, entry_a);

    patterns = '{9'b000100000, 9'b001000000, 9'b010000000, 9'b000001000, 9'b000000100, 9'b000000010, 9'b011101110,
                9'b000101000, 9'b100000000, 9'b000000001};

    // R2: a counter clear with hits behind and ahead of it
    foreach (patterns[i]) begin
      command_around(command_word(TABLE_COUNTER, OP_CLEAR, {2'd0, entry_a}), patterns[i], frame_of(ka), behind,
                     entry_a);
      read_counter(entry_a);
    end

    // The slot is the first free cycle after BUSY rose: a single idle cycle a few cycles after the handshake
    for (int gap = 1; gap <= 10; gap++) begin
      int unsigned slots;
      string where;
      slots = gap_slots;
      around_every = 1'b1;
      around_gap = gap;
      gap_inference = 1'b1;
      around_ahead = frame_of(ka);
      gen_mode = GEN_AROUND;
      wait_cycles(4);
      command(command_word(TABLE_COUNTER, gap % 2 == 0 ? OP_CLEAR : OP_READ, {2'd0, entry_a}));
      where = gap_slots != slots ? "the idle cycle" : "a forced cycle";
      $display("idle cycle %0d cycles after the COMMAND handshake: slot in %s %0d cycles after it", gap, where,
               cmd_slot_edge - cmd_accept_edge);
      gen_mode = GEN_NONE;
      wait_stream_empty();
      gap_inference = 1'b0;
      around_gap = 0;
      around_every = 1'b0;
      drain();
      read_counter(entry_a);
    end

    // A counter read sees every hit ahead of it
    command_around(command_word(TABLE_COUNTER, OP_READ, {2'd0, entry_a}), 9'b011101110, frame_of(ka), behind, entry_a);
    read_counter(entry_a);

    // A counter write returns the value before it
    for (int i = 0; i < 4; i++) begin
      set_staging(128'(counter_word(28'(rng.next()), 35'(rng.next()))), 2);
      command_around(command_word(TABLE_COUNTER, OP_WRITE, {2'd0, entry_a}), i == 3 ? 9'b011101110 : patterns[i + 3] |
                     patterns[i], frame_of(ka), behind, entry_a);
      read_counter(entry_a);
    end

    // Counter write near the packet and byte wrap
    set_staging(128'(counter_word(28'hfffff_fe, 35'h7_ffff_ff00)), 2);
    command(command_word(TABLE_COUNTER, OP_WRITE, {2'd0, entry_b}));
    for (int i = 0; i < 6; i++)
      send(frame_of(kb));
    drain();
    read_counter(entry_b);

    // R12: a translation write on the entry, same key with a new VID
    for (int i = 0; i < 4; i++) begin
      set_staging(128'(xlate_entry(1'b1, ka.format, ka.port, ka.outer_vid, ka.inner_vid, 12'(210 + i), 3'(i), 1'b1,
                                   2'(i), 2'd0)), 2);
      command_around(command_word(TABLE_XLATE, OP_WRITE, {2'd0, entry_a}), i == 3 ? 9'b011101110 : patterns[i + 3] |
                     patterns[i], frame_of(ka), behind, entry_a);
      read_counter(entry_a);
    end

    // R12: a translation write that moves the entry to another key of the same row
    ka2 = find_key(0, row, 5'd3, 2'd1, 12'd100);
    behind.delete();
    behind.push_back(frame_of(ka2));
    behind.push_back(frame_of(ka));
    set_staging(128'(xlate_entry(1'b1, ka2.format, ka2.port, ka2.outer_vid, ka2.inner_vid, 12'd220, 3'd5, 1'b0, 2'd3,
                                 2'd1)), 2);
    command_around(command_word(TABLE_XLATE, OP_WRITE, {2'd0, entry_a}), 9'b011101110, frame_of(ka), behind, entry_a);
    read_counter(entry_a);
    for (int i = 0; i < 10; i++) begin
      send(frame_of(ka));
      send(frame_of(ka2));
    end
    drain();
    read_counter(entry_a);
    read_entry(TABLE_XLATE, {2'd0, entry_a});

    // Counter read with every cycle a hit
    behind.delete();
    behind.push_back(frame_of(ka2));
    command_around(command_word(TABLE_COUNTER, OP_READ, {2'd0, entry_a}), 9'b011101110, frame_of(ka2), behind, entry_a);
    read_counter(entry_a);
    read_counter(entry_b);
    read_counter(entry_c);
    read_counter(entry_d);
  endtask

  task automatic ordering_case(bit [31:0] word, bit [127:0] value, descriptor_t frame, bit [9:0] entry);
    descriptor_t behind [$];
    behind.push_back(frame);
    set_staging(value, table_words(word[18:16]));
    command_around(word, 9'b011101110, frame, behind, entry);
  endtask

  // TEST: RESOLUTION

  task automatic test_resolve();
    key_t k;
    key_t dup;
    key_t keys [$];
    bit [47:0] mac_dup;
    bit [47:0] mac_one;
    bit [47:0] mac_zero;
    descriptor_t d;
    int ports [8];

    // Port defaults: 4 to 7 take each acceptable frame type, 8 to 11 filter
    for (int p = 0; p < 32; p++)
      write_port(p, 12'(500 + p), 3'(p % 8), (p >= 4 && p <= 7) ? 2'(p - 4) : 2'd0, p >= 8 && p <= 11);

    // Membership: ports 8 and 9 are members of their VIDs, 10 and 11 are not
    for (int v = 0; v < 40; v++)
      write_member(12'(500 + v), 32'h0000_03ff & ~32'h0000_0c00);
    write_member(12'd300, 32'h0000_0300);
    write_member(12'd400, 32'h0000_0300);
    write_member(12'd1234, 32'h0000_0100);

    // EtherType classifier, entry 0 ahead of entry 1 on port 1
    write_etype(0, 16'h0800, 16'hffff, 32'h0000_1506, 12'd300, 3'd5);
    write_etype(1, 16'h0800, 16'hffff, 32'h0000_000a, 12'd310, 3'd6);
    write_etype(2, 16'h8800, 16'hff00, 32'hffff_ffff, 12'd302, 3'd1);
    write_etype(3, 16'h86dd, 16'hffff, 32'hffff_ffff, 12'd303, 3'd2, 1'b0, 1'b0);
    write_etype(4, 16'h0000, 16'h0000, 32'h0000_8000, 12'd320, 3'd7);
    write_etype(5, 16'h88cc, 16'hfff0, 32'h0000_0f00, 12'd321, 3'd3);

    // MAC VLAN: one MAC in both ways, one in each way alone
    mac_dup = 48'h0200_0000_1000;
    mac_one = 48'h0200_0000_2000;
    mac_zero = 48'h0200_0000_3000;
    write_mac(0, mac_dup, 12'd400);
    write_mac(1, mac_dup, 12'd401);
    write_mac(1, mac_one, 12'd402);
    write_mac(0, mac_zero, 12'd403);

    // Every tag operation pair on double and single tagged keys
    for (int op = 0; op < 16; op++) begin
      k = make_key(5'd2, 2'd2, 12'(10 + op), 12'd50);
      write_xlate(op % 4, k, 12'(600 + op), 3'(op % 8), op % 2 == 1, 2'(op / 4), 2'(op % 4));
      keys.push_back(k);
      k = make_key(5'd2, 2'd1, 12'(30 + op), 12'd0);
      write_xlate((op + 1) % 4, k, 12'(630 + op), 3'((op + 3) % 8), op % 3 == 0, 2'(op / 4), 2'(op % 4));
      keys.push_back(k);
    end

    // Untagged entry on port 13 and priority-tagged entry on port 14
    k = make_key(5'd13, 2'd0, 12'd0, 12'd0);
    write_xlate(2, k, 12'd700, 3'd4, 1'b1, 2'd1, 2'd0);
    keys.push_back(k);
    k = make_key(5'd14, 2'd1, 12'd0, 12'd0);
    write_xlate(1, k, 12'd710, 3'd6, 1'b0, 2'd1, 2'd1);
    keys.push_back(k);

    // Translation on the filtering ports
    for (int p = 8; p < 12; p++) begin
      k = make_key(5'(p), 2'd1, 12'd77, 12'd0);
      write_xlate(p % 4, k, 12'(500 + p - 8 + (p % 2) * 2), 3'd0, 1'b0, 2'd0, 2'd0);
      keys.push_back(k);
    end

    // One key in ways 0 and 2
    dup = make_key(5'd16, 2'd1, 12'd77, 12'd0);
    write_xlate(0, dup, 12'd720, 3'd1, 1'b1, 2'd1, 2'd0);
    write_xlate(2, dup, 12'd722, 3'd2, 1'b1, 2'd1, 2'd0);
    keys.push_back(dup);

    // Every key in every format, and frames that miss
    ports = '{1, 2, 3, 12, 13, 14, 15, 20};
    for (int round = 0; round < 3; round++) begin
      foreach (keys[i]) begin
        send(frame_of(keys[i]));
        if (rng.chance(20))
          idle(1 + rng.below(3));
      end
      foreach (ports[i]) begin
        for (int kind = 0; kind < 12; kind++) begin
          d = random_descriptor();
          d.port = 5'(ports[i]);
          case (kind % 4)
            0: begin
              d.otag_valid = 1'b0;
              d.itag_valid = 1'b0;
            end
            1: begin
              d.otag_valid = 1'b1;
              d.itag_valid = 1'b0;
              d.otag_tci[11:0] = 12'd0;
            end
            2: begin
              d.otag_valid = 1'b1;
              d.otag_tci[11:0] = 12'(1 + rng.below(4094));
            end
            default: begin
              d.otag_valid = 1'b0;
              d.itag_valid = 1'b1;
            end
          endcase
          case (kind / 4)
            0: d.ethertype = rng.chance(50) ? 16'h0800 : 16'h88cc ^ 16'(rng.below(16));
            1: d.ethertype = rng.chance(50) ? 16'h8800 ^ 16'(rng.below(256)) : 16'h86dd;
            default: d.ethertype = 16'(rng.next());
          endcase
          case (rng.below(4))
            0: d.smac = mac_dup;
            1: d.smac = mac_one;
            2: d.smac = mac_zero;
            default: ;
          endcase
          send(d);
        end
      end
      // Acceptable frame types and ingress filtering
      for (int p = 4; p < 12; p++) begin
        for (int kind = 0; kind < 6; kind++) begin
          d = random_descriptor();
          d.port = 5'(p);
          d.itag_valid = 1'b0;
          d.otag_valid = kind != 0;
          d.otag_tci[11:0] = kind == 1 ? 12'd0 : (kind == 2 ? 12'd77 : 12'(500 + rng.below(40)));
          if (kind == 5)
            d.otag_tci[11:0] = 12'(1 + rng.below(4094));
          send(d);
        end
      end
      for (int i = 0; i < 10; i++)
        send(frame_of(dup));
      drain();
    end

    // Only the lowest way counts
    read_counter(key_index(0, dup));
    read_counter(key_index(2, dup));

    // With way 0 invalid, way 2 answers
    write_xlate(0, dup, 12'd720, 3'd1, 1'b1, 2'd1, 2'd0, 1'b0, 1'b0);
    for (int i = 0; i < 10; i++)
      send(frame_of(dup));
    drain();
    read_counter(key_index(0, dup));
    read_counter(key_index(2, dup));

    // Writes with frames on their entry in the three cycles either side of the slot
    k = keys[3];
    d = frame_of(k);
    ordering_case(command_word(TABLE_XLATE, OP_WRITE, 12'(key_index(0, k))),
                  128'(xlate_entry(1'b1, k.format, k.port, k.outer_vid, k.inner_vid, 12'd1777, 3'd7, 1'b1, 2'd3, 2'd0)),
                  d, key_index(0, k));
    ordering_case(command_word(TABLE_XLATE, OP_WRITE, 12'(key_index(0, k)), 1'b1),
                  128'(xlate_entry(1'b1, k.format, k.port, k.outer_vid, k.inner_vid, 12'd1778, 3'd6, 1'b0, 2'd1, 2'd1)),
                  d, key_index(0, k));
    ordering_case(command_word(TABLE_XLATE, OP_WRITE, 12'(key_index(0, k))),
                  128'(xlate_entry(1'b1, k.format, k.port, k.outer_vid, k.inner_vid, 12'd1779, 3'd5, 1'b1, 2'd0, 2'd2)),
                  d, key_index(0, k));
    d = random_descriptor();
    d.port = 5'd20;
    d.ethertype = 16'h4321;
    d.smac = mac_one;
    make_untagged(d);
    ordering_case(command_word(TABLE_MAC, OP_WRITE, {3'd0, 1'b1, mac_row(1, mac_one)}),
                  128'(mac_entry(1'b1, mac_one, 12'd1888)), d, 10'h3ff);
    ordering_case(command_word(TABLE_MAC, OP_WRITE, {3'd0, 1'b1, mac_row(1, mac_one)}),
                  128'(mac_entry(1'b1, mac_one, 12'd1889)), d, 10'h3ff);
    ordering_case(command_word(TABLE_PORT, OP_WRITE, 12'd20), port_entry(12'd1999, 3'd3, 2'd2, 1'b1), d, 10'h3ff);
    ordering_case(command_word(TABLE_PORT, OP_WRITE, 12'd20, 1'b1), port_entry(12'd1998, 3'd4, 2'd0, 1'b0), d,
                  10'h3ff);
    ordering_case(command_word(TABLE_PORT, OP_WRITE, 12'd20), port_entry(12'd520, 3'd4, 2'd0, 1'b0), d, 10'h3ff);
    d.ethertype = 16'h0800;
    d.port = 5'd1;
    ordering_case(command_word(TABLE_ETYPE, OP_WRITE, 12'd0),
                  etype_entry(1'b1, 16'h0800, 16'hffff, 32'h0000_0002, 12'd1555, 3'd2), d, 10'h3ff);
    ordering_case(command_word(TABLE_ETYPE, OP_WRITE, 12'd0, 1'b1),
                  etype_entry(1'b1, 16'h0800, 16'hffff, 32'h0000_0002, 12'd1556, 3'd2), d, 10'h3ff);
    ordering_case(command_word(TABLE_ETYPE, OP_WRITE, 12'd0),
                  etype_entry(1'b1, 16'h0800, 16'hffff, 32'h0000_1506, 12'd300, 3'd5), d, 10'h3ff);
    d = random_descriptor();
    d.port = 5'd9;
    d.otag_valid = 1'b1;
    d.itag_valid = 1'b0;
    d.otag_tci[11:0] = 12'd505;
    ordering_case(command_word(TABLE_MEMBER, OP_WRITE, {2'd0, 10'(12'd505 >> 2)}),
                  128'h0000_0000_0000_0000_0000_0000_0000_0000, d, 10'h3ff);
    ordering_case(command_word(TABLE_MEMBER, OP_WRITE, {2'd0, 10'(12'd505 >> 2)}),
                  128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff, d, 10'h3ff);
    ordering_case(command_word(TABLE_MEMBER, OP_WRITE, {2'd0, 10'(12'd505 >> 2)}, 1'b1),
                  128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff, d, 10'h3ff);
    write_port(9, 12'd509, 3'd1, 2'd0, 1'b0);
    ordering_case(command_word(TABLE_MEMBER, OP_WRITE, {2'd0, 10'(12'd505 >> 2)}),
                  128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff, d, 10'h3ff);
    check_parity();
    clear_parity();

    // Random frames over everything configured
    for (int i = 0; i < 600; i++) begin
      send(pool_descriptor());
      if (rng.chance(10))
        idle(1);
    end
    drain();
  endtask

  // TEST: PARITY

  task automatic test_parity();
    int unsigned start;
    bit [8:0] patterns [6];
    key_t k;
    key_t neighbour;
    bit [7:0] rows [4];
    bit [47:0] mac;
    descriptor_t d;

    for (int p = 0; p < 32; p++)
      write_port(p, 12'(900 + p), 3'(p % 8), 2'd0, p == 7);
    clear_parity();

    // Translation: one key in all four ways, the errors planted from way 0 up
    k = make_key(5'd1, 2'd1, 12'd55, 12'd0);
    for (int w = 0; w < 4; w++) begin
      write_xlate(w, k, 12'(1000 + w), 3'(w), 1'b1, 2'd1, 2'd0);
      rows[w] = xlate_row(w, key_bits(k));
    end
    for (int plan = 0; plan < 7; plan++) begin
      int w;
      w = plan < 4 ? plan : plan - 3;
      if (plan == 4)
        write_xlate(0, k, 12'd1000, 3'd0, 1'b1, 2'd1, 2'd0, 1'b1);
      write_xlate(w, k, 12'(1000 + w), 3'(w), 1'b1, 2'd1, 2'd0, 1'b1);
      read_entry(TABLE_XLATE, {2'd0, key_index(w, k)});
      neighbour = find_key(w, rows[w], 5'd2, 2'd2, 12'd0);
      for (int i = 0; i < 6; i++) begin
        send(frame_of(k));
        send(frame_of(neighbour));
        send(miss_frame());
      end
      drain();
      check_parity();
      clear_parity();
      if (plan < 4)
        write_xlate(w, k, 12'(1000 + w), 3'(w), 1'b1, 2'd1, 2'd0);
    end
    for (int w = 0; w < 4; w++)
      write_xlate(w, k, 12'(1000 + w), 3'(w), 1'b1, 2'd1, 2'd0);
    for (int i = 0; i < 4; i++)
      send(frame_of(k));
    drain();
    check_parity();

    // MAC VLAN: one MAC in both ways
    mac = 48'h0200_0000_5555;
    write_mac(0, mac, 12'd1100);
    write_mac(1, mac, 12'd1101);
    for (int plan = 0; plan < 3; plan++) begin
      int w;
      w = plan % 2;
      if (plan == 2)
        write_mac(1, mac, 12'd1101, 1'b1);
      write_mac(w, mac, 12'(1100 + w), 1'b1);
      read_entry(TABLE_MAC, {3'd0, 1'(w), mac_row(w, mac)});
      for (int i = 0; i < 6; i++) begin
        d = random_descriptor();
        d.port = 5'd20;
        d.smac = mac;
        make_untagged(d);
        d.ethertype = 16'h1234;
        send(d);
        send(miss_frame());
      end
      drain();
      check_parity();
      clear_parity();
      if (plan < 2)
        write_mac(w, mac, 12'(1100 + w));
    end
    write_mac(0, mac, 12'd1100);
    write_mac(1, mac, 12'd1101);

    // EtherType: entry 3 bad, entry 5 good with the same match
    write_etype(3, 16'h0800, 16'hffff, 32'hffff_ffff, 12'd1203, 3'd3);
    write_etype(5, 16'h0800, 16'hffff, 32'hffff_ffff, 12'd1205, 3'd5);
    write_etype(3, 16'h0800, 16'hffff, 32'hffff_ffff, 12'd1203, 3'd3, 1'b1);
    read_entry(TABLE_ETYPE, 12'd3);
    for (int i = 0; i < 10; i++) begin
      d = random_descriptor();
      d.ethertype = 16'h0800;
      make_untagged(d);
      send(d);
      send(random_descriptor());
    end
    drain();
    check_parity();
    clear_parity();
    write_etype(3, 16'h0800, 16'hffff, 32'hffff_ffff, 12'd1203, 3'd3);
    for (int i = 0; i < 6; i++)
      send(random_descriptor());
    drain();
    check_parity();

    // Port default: port 6 bad drops its frames, its fields still used
    write_port(6, 12'd906, 3'd6, 2'd0, 1'b0, 1'b1);
    read_entry(TABLE_PORT, 12'd6);
    for (int i = 0; i < 8; i++) begin
      d = random_descriptor();
      d.port = 5'd6;
      if (i % 2 == 0)
        make_untagged(d);
      send(d);
      send(miss_frame());
    end
    drain();
    check_parity();
    clear_parity();
    write_port(6, 12'd906, 3'd6, 2'd0, 1'b0);

    // Membership: the row of VID 1300 bad; port 7 filters, port 9 does not
    write_member(12'd1300, 32'h0000_0280, 1'b1);
    read_entry(TABLE_MEMBER, {2'd0, 10'(12'd1300 >> 2)});
    for (int i = 0; i < 8; i++) begin
      d = random_descriptor();
      d.port = i % 2 == 0 ? 5'd7 : 5'd9;
      d.otag_valid = 1'b1;
      d.itag_valid = 1'b0;
      d.otag_tci[11:0] = i < 4 ? 12'd1300 : 12'd1301;
      send(d);
    end
    drain();
    check_parity();
    clear_parity();
    write_member(12'd1300, 32'h0000_0280);

    // Counter: a bad word stays bad across hits until written or cleared
    set_staging(128'(counter_word(28'd5, 35'd500)), 2);
    command(command_word(TABLE_COUNTER, OP_WRITE, {2'd0, key_index(0, k)}, 1'b1));
    read_counter(key_index(0, k));
    for (int i = 0; i < 12; i++) begin
      send(frame_of(k));
      if (i % 3 == 2)
        send(miss_frame());
    end
    drain();
    read_counter(key_index(0, k));
    check_parity();
    for (int i = 0; i < 4; i++) begin
      send(frame_of(k));
      idle(i);
    end
    drain();
    read_counter(key_index(0, k));
    command(command_word(TABLE_COUNTER, OP_CLEAR, {2'd0, key_index(0, k)}));
    for (int i = 0; i < 4; i++)
      send(frame_of(k));
    drain();
    read_counter(key_index(0, k));
    clear_parity();
    set_staging(128'(counter_word(28'd9, 35'd900)), 2);
    command(command_word(TABLE_COUNTER, OP_WRITE, {2'd0, key_index(0, k)}, 1'b1));
    for (int i = 0; i < 3; i++)
      send(frame_of(k));
    drain();
    set_staging(128'(counter_word(28'd1, 35'd64)), 2);
    command(command_word(TABLE_COUNTER, OP_WRITE, {2'd0, key_index(0, k)}));
    for (int i = 0; i < 3; i++)
      send(frame_of(k));
    drain();
    read_counter(key_index(0, k));
    check_parity();
    clear_parity();

    // A counter write with INVERT and hits 1 to 4 cycles behind it
    patterns = '{9'b000100000, 9'b001000000, 9'b010000000, 9'b100000000, 9'b111100000, 9'b111101111};
    foreach (patterns[i]) begin
      descriptor_t behind [$];
      behind.push_back(frame_of(k));
      set_staging(128'(counter_word(28'(100 * i), 35'(1000 * i))), 2);
      command_around(command_word(TABLE_COUNTER, OP_WRITE, {2'd0, key_index(0, k)}, 1'b1), patterns[i], frame_of(k),
                     behind, key_index(0, k));
      read_counter(key_index(0, k));
      command(command_word(TABLE_COUNTER, OP_CLEAR, {2'd0, key_index(0, k)}));
    end
    check_parity();
    clear_parity();

    // Order of PARITY_FIRST: translation, MAC, EtherType, port default, membership, counter
    write_xlate(2, k, 12'd1300, 3'd2, 1'b1, 2'd1, 2'd0);
    write_xlate(0, k, 12'd1300, 3'd0, 1'b1, 2'd1, 2'd0);
    write_port(7, 12'd907, 3'd7, 2'd0, 1'b1);
    d = frame_of(k);
    d.smac = mac;
    d.port = k.port;
    for (int step = 0; step < 7; step++) begin
      case (step)
        0: begin
          write_xlate(2, k, 12'd1300, 3'd2, 1'b1, 2'd1, 2'd0, 1'b1);
          write_mac(1, mac, 12'd1101, 1'b1);
          write_etype(9, 16'h4444, 16'hffff, 32'h0, 12'd1, 3'd0, 1'b1);
          write_port(1, 12'd901, 3'd1, 2'd0, 1'b1, 1'b1);
          write_member(12'd1300, 32'h0000_0002, 1'b1);
          set_staging(128'(counter_word(28'd0, 35'd0)), 2);
          command(command_word(TABLE_COUNTER, OP_WRITE, {2'd0, key_index(0, k)}, 1'b1));
        end
        1: write_xlate(2, k, 12'd1300, 3'd2, 1'b1, 2'd1, 2'd0);
        2: write_mac(1, mac, 12'd1101);
        3: write_etype(9, 16'h4444, 16'hffff, 32'h0, 12'd1, 3'd0);
        4: write_port(1, 12'd901, 3'd1, 2'd0, 1'b1);
        5: write_member(12'd1300, 32'h0000_0002);
        default: command(command_word(TABLE_COUNTER, OP_CLEAR, {2'd0, key_index(0, k)}));
      endcase
      clear_parity();
      send(d);
      send(d);
      drain();
      check_parity();
    end

    // The clear takes every bit of PARITY_FIRST
    write_port(3, 12'd903, 3'd3, 2'd0, 1'b0, 1'b1);
    for (int i = 0; i < 5; i++) begin
      d = random_descriptor();
      d.port = 5'd3;
      send(d);
    end
    drain();
    check_parity();
    clear_parity();
    check_parity();
    write_port(3, 12'd903, 3'd3, 2'd0, 1'b0);

    // Random traffic with one bad row in each table
    configure_tables(24, 12, 16, 20);
    write_xlate(1, xlate_keys[$], 12'd33, 3'd3, 1'b0, 2'd0, 2'd0, 1'b1);
    write_mac(0, mac_keys[$], 12'd44, 1'b1);
    write_etype(7, 16'h0800, 16'hff00, 32'hffff_0000, 12'd55, 3'd5, 1'b1);
    write_port(17, 12'd66, 3'd6, 2'd0, 1'b1, 1'b1);
    write_member(vid_pool[0], 32'hffff_ffff, 1'b1);
    clear_parity();
    for (int i = 0; i < 400; i++) begin
      send(pool_descriptor());
      if (rng.chance(10))
        idle(1 + rng.below(3));
    end
    drain();
    check_parity();

    // PARITY_COUNT saturates, with a bad EtherType entry failing every descriptor
    write_etype(11, 16'h0800, 16'hffff, 32'hffff_ffff, 12'd77, 3'd1, 1'b1);
    clear_parity();
    start = accepted_count;
    gen_mode = GEN_FILL;
    while (accepted_count - start < 65540)
      @(step_done);
    drain();
    check_parity();
    clear_parity();
    write_etype(11, 16'h0800, 16'hffff, 32'hffff_ffff, 12'd77, 3'd1);
    for (int i = 0; i < 20; i++)
      send(pool_descriptor());
    drain();
    check_parity();
  endtask

  // TEST: CORE RESET ALONE

  task automatic test_core_reset();
    int unsigned count_before;
    string outcome;
    key_t k;

    // Every flop table written, SRAM tables partly, counters counting
    configure_tables(32, 16, 24, 30);
    write_member(12'd3000, 32'hffff_ffff, 1'b1);
    clear_parity();
    gen_mode = GEN_FILL;
    wait_cycles(300);

    // Core reset alone in mid-traffic, falling just before an edge, an AXI read waiting through it
    @(step_done);
    #(period_ns * 0.45);
    core_reset_assert();
    wait_cycles(12);
    fork
      check_read(REG_STATUS);
      begin
        wait_cycles(18);
        #(period_ns * 0.2);
        core_reset_release();
      end
    join
    if (last_read_accept < core_ready_edge)
      fail("the STATUS read was accepted before the core finished its initialization");
    first_access_after_ready("the STATUS read waiting through the core reset", last_read_accept);
    if (!first_after_reset)
      fail("no descriptor was accepted on the first edge with in_ready high after the reset");
    $display("core reset: core_rst_n fell after edge %0d, flops in reset from edge %0d", core_fall_cycle,
             core_reset_edge);
    $display("core reset: in_ready rose %0d cycles after core_rst_n", core_ready_edge - core_rise_cycle);
    wait_cycles(200);
    drain();

    // Flop tables read zero, and so do the SRAM rows written before
    for (int e = 0; e < ETYPE_ENTRIES; e++)
      read_entry(TABLE_ETYPE, 12'(e));
    for (int p = 0; p < 32; p++)
      read_entry(TABLE_PORT, 12'(p));
    for (int i = 0; i < 8; i++) begin
      read_entry(TABLE_XLATE, 12'(key_index(i % 4, xlate_keys[i])));
      read_entry(TABLE_COUNTER, 12'(key_index(i % 4, xlate_keys[i])));
      read_entry(TABLE_MAC, {3'd0, 1'(i % 2), mac_row(i % 2, mac_keys[i])});
      read_entry(TABLE_MEMBER, {2'd0, vid_pool[i][11:2]});
    end
    read_entry(TABLE_MEMBER, {2'd0, 10'(12'd3000 >> 2)});
    check_parity();

    // Frames that the old entries would have classified
    for (int i = 0; i < 300; i++)
      send(pool_descriptor());
    drain();

    // R6: a command waiting for its slot when the core reset comes
    configure_tables(8, 4, 4, 20);
    k = xlate_keys[$];
    gen_mode = GEN_FILL;
    wait_cycles(20);
    set_staging(128'(xlate_entry(1'b1, k.format, k.port, k.outer_vid, k.inner_vid, 12'd99, 3'd1, 1'b0, 2'd0, 2'd0)), 2);
    count_before = cmd_count;
    fork
      command(command_word(TABLE_XLATE, OP_WRITE, 12'(key_index(1, k))));
      begin
        wait_command_accepted(count_before);
        wait_cycles(10);
        #(period_ns * 0.3);
        core_reset_assert();
        wait_cycles(12);
        core_reset_release();
      end
    join
    if (cmd_last_resp != RESP_SLVERR)
      fail("a command waiting for its slot did not end with SLVERR when the core reset overtook it");
    wait_core_up();
    wait_cycles(10);

    // R6: a command in the pipeline when the core reset comes
    configure_tables(4, 2, 2, 0);
    gen_mode = GEN_FILL;
    wait_cycles(20);
    count_before = cmd_count;
    fork
      command(command_word(TABLE_PORT, OP_READ, 12'd5));
      begin
        wait_command_accepted(count_before);
        while (!cmd_slotted)
          @(step_done);
        #(period_ns * 0.1);
        core_reset_assert();
        wait_cycles(8);
        core_reset_release();
      end
    join
    if (cmd_last_resp != RESP_SLVERR)
      fail("a command in the pipeline did not end with SLVERR when the core reset overtook it");
    check_staging(4);

    // A command offered during initialization is taken once the core is ready
    wait_cycles(30);
    fork
      write_port(9, 12'd1009, 3'd1, 2'd0, 1'b0);
    join
    read_entry(TABLE_PORT, 12'd9);
    wait_cycles(50);
    drain();

    // A short reset with no traffic
    @(step_done);
    #(period_ns * 0.05);
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_core_up();
    axi_write(REG_DATA1, 32'h1357_9bdf);
    first_access_after_ready("the first write after a short core reset", last_write_accept);
    check_read(REG_DATA1);
    read_entry(TABLE_PORT, 12'd9);

    // The core reset around the hand-off of a command, no descriptors offered
    for (int offset = 0; offset < 12; offset++) begin
      set_staging(port_entry(12'(100 + offset), 3'd1, 2'd0, 1'b0), 1);
      while (!csr_clk)
        @(step_done);
      count_before = cmd_count;
      fork
        command(command_word(TABLE_PORT, OP_WRITE, 12'(offset)), 1'b0);
        begin
          wait_cycles(offset);
          #(period_ns * 0.35);
          core_reset_assert();
          wait_cycles(10);
          core_reset_release();
        end
      join
      wait_core_up();
      if (cmd_count == count_before)
        outcome = "not accepted";
      else if (cmd_last_resp == RESP_SLVERR)
        outcome = "SLVERR";
      else
        outcome = "OKAY";
      $display("core reset %0d cycles after a COMMAND write was offered: %s", offset, outcome);
      check_staging(4);
      read_entry(TABLE_PORT, 12'(offset));
    end

    // With scan_mode high the reset pin acts on the next edge
    wait_cycles(5);
    scan_mode = 1'b1;
    gen_mode = GEN_FILL;
    wait_cycles(30);
    @(posedge core_clk);
    #(period_ns * 0.1);
    core_reset_assert();
    wait_cycles(6);
    @(posedge core_clk);
    #(period_ns * 0.1);
    core_reset_release();
    wait_core_up();
    $display("scan mode: core_rst_n fell after edge %0d, flops in reset from edge %0d", core_fall_cycle,
             core_reset_edge);
    $display("scan mode: in_ready rose %0d cycles after core_rst_n", core_ready_edge - core_rise_cycle);
    wait_cycles(40);
    drain();
    scan_mode = 1'b0;
    read_entry(TABLE_PORT, 12'd2);
    gen_mode = GEN_FILL;
    wait_cycles(40);
  endtask

  // TEST: CSR RESET ALONE

  task automatic test_csr_reset();
    int unsigned count_before;
    string outcome;
    bit [63:0] entry_155;
    bit [63:0] entry_0;
    int unsigned rise;
    key_t k;

    configure_tables(24, 12, 16, 20);
    write_port(30, 12'd130, 3'd3, 2'd0, 1'b0, 1'b1);
    for (int i = 0; i < 5; i++) begin
      descriptor_t d;
      d = random_descriptor();
      d.port = 5'd30;
      send(d);
    end
    drain();
    check_parity();

    // Known rows at translation index 0 and 0x155
    entry_0 = xlate_entry(1'b1, 2'd1, 5'd9, 12'd9, 12'd0, 12'd19, 3'd1, 1'b0, 2'd0, 2'd0);
    entry_155 = xlate_entry(1'b1, 2'd1, 5'd10, 12'd10, 12'd0, 12'd20, 3'd2, 1'b0, 2'd0, 2'd0);
    write_entry(TABLE_XLATE, 12'h000, 128'(entry_0));
    write_entry(TABLE_XLATE, 12'h155, 128'(entry_155));
    set_staging(128'(rng.wide()), 4);
    read_entry(TABLE_PORT, 12'd4);

    // Csr reset alone in mid-traffic; the first access right after it
    gen_mode = GEN_FILL;
    wait_cycles(40);
    @(step_done);
    #(period_ns * 0.4);
    csr_reset_assert();
    wait_cycles(9);
    #(period_ns * 0.25);
    csr_reset_release();
    rise = cycle;
    check_read(REG_DATA0);
    if (last_read_accept > rise + 8)
      fail($sformatf("the first read after the csr reset was accepted %0d cycles after csr_rst_n rose",
                     last_read_accept - rise));
    for (int i = 1; i < 6; i++)
      check_read(16'(4 * i));
    wait_cycles(40);
    drain();
    check_parity();

    // R5: csr_rst_n falls while the master presents a translation write to 0x155
    for (int attempt = 0; attempt < 4; attempt++) begin
      set_staging(128'(xlate_entry(1'b1, 2'd2, 5'(11 + attempt), 12'(11 + attempt), 12'd5, 12'(21 + attempt), 3'd3,
                                   1'b1, 2'd1, 2'd1)), 2);
      gen_mode = GEN_FILL;
      wait_cycles(10);
      count_before = cmd_count;
      orphan_slot_edge = 0;
      issue_command(command_word(TABLE_XLATE, OP_WRITE, 12'h155));
      while (!axi_awvalid)
        @(step_done);
      if (attempt % 2 == 1)
        @(step_done);
      #(period_ns * (attempt < 2 ? 0.1 : 0.45));
      csr_reset_assert();
      wait_cycles(10);
      csr_reset_release();
      while (cmd_active)
        @(step_done);
      if (cmd_count == count_before)
        outcome = "not accepted";
      else if (orphan_slot_edge != 0)
        outcome = "accepted and run by the core";
      else
        outcome = "accepted and dropped before the hand-off";
      $display("csr reset while a COMMAND write was offered: %s", outcome);
      drain();
      check_staging(4);
      check_read(REG_COMMAND);
      read_entry(TABLE_XLATE, 12'h155);
      read_entry(TABLE_XLATE, 12'h000);
    end

    // A write to the staging buffer as csr_rst_n falls changes nothing
    axi_start_write(REG_DATA2, 32'hdead_beef, 4'hf);
    while (!axi_wvalid)
      @(step_done);
    #(period_ns * 0.2);
    csr_reset_assert();
    wait_cycles(6);
    csr_reset_release();
    wait_cycles(4);
    check_staging(4);

    // A write presented while the readies are low, the core holding a command
    set_staging(128'(xlate_entry(1'b1, 2'd1, 5'd12, 12'd12, 12'd0, 12'd22, 3'd4, 1'b0, 2'd2, 2'd0)), 2);
    gen_mode = GEN_FILL;
    wait_cycles(10);
    count_before = cmd_count;
    issue_command(command_word(TABLE_COUNTER, OP_READ, 12'h155));
    wait_command_accepted(count_before);
    wait_cycles(COMMAND_FIRST_SLOT + 6);
    axi_start_write(REG_COMMAND, command_word(TABLE_XLATE, OP_WRITE, 12'h155), 4'hf);
    wait_cycles(6);
    #(period_ns * 0.3);
    csr_reset_assert();
    wait_cycles(8);
    csr_reset_release();
    while (cmd_active)
      @(step_done);
    drain();
    read_entry(TABLE_XLATE, 12'h155);
    read_entry(TABLE_XLATE, 12'h000);

    // R6: the core holds a translation write when the csr reset comes, a new command follows
    k = xlate_keys[0];
    for (int round = 0; round < 2; round++) begin
      set_staging(128'(xlate_entry(1'b1, k.format, k.port, k.outer_vid, k.inner_vid, 12'(3000 + round), 3'd6, 1'b1,
                                   2'd3, 2'd0)), 2);
      gen_mode = GEN_FILL;
      wait_cycles(30);
      orphan_slot_edge = 0;
      count_before = cmd_count;
      issue_command(command_word(TABLE_XLATE, OP_WRITE, 12'(key_index(0, k))));
      wait_command_accepted(count_before);
      wait_cycles(COMMAND_FIRST_SLOT + 8);
      #(period_ns * 0.3);
      csr_reset_assert();
      wait_cycles(6);
      csr_reset_release();
      rise = cycle;
      if (round == 0)
        check_read(REG_DATA0);
      command(command_word(round == 0 ? TABLE_XLATE : TABLE_COUNTER, OP_READ, 12'(key_index(0, k))));
      if (orphan_slot_edge == 0)
        fail("the command held by the core when the csr reset came never took its slot");
      else if (cmd_accept_edge < orphan_slot_edge + 8)
        fail($sformatf("a new command was accepted on edge %0d, before the held command from slot %0d completed",
                       cmd_accept_edge, orphan_slot_edge));
      check_staging(4);
      read_counter(key_index(0, k));
      drain();
    end
    read_entry(TABLE_XLATE, 12'h155);
    read_entry(TABLE_XLATE, 12'h000);
    check_parity();

    // Every translation entry as written
    for (int i = 0; i < 1024; i++)
      read_entry(TABLE_XLATE, 12'(i));
  endtask

  // TEST: RESERVED VID

  // Frame with the tags given, missing the EtherType and MAC entries of the test
  function automatic descriptor_t tag_frame(bit [4:0] port, bit otag_valid, bit [15:0] otag_tci, bit itag_valid,
                                            bit [15:0] itag_tci);
    descriptor_t d;
    d = random_descriptor();
    d.port = port;
    d.otag_valid = otag_valid;
    d.otag_tci = otag_tci;
    d.itag_valid = itag_valid;
    d.itag_tci = itag_tci;
    d.ethertype = 16'h0800;
    d.smac = {8'h02, 40'(rng.next())};
    return d;
  endfunction

  // VID 0xFFF in one received tag or both, on ports 0 and 31, which the directed cases leave without entries
  function automatic descriptor_t reserved_frame();
    descriptor_t d;
    d = random_descriptor();
    d.port = rng.chance(50) ? 5'd0 : 5'd31;
    d.otag_valid = 1'b1;
    d.itag_valid = rng.chance(60);
    if (!d.itag_valid || rng.chance(50))
      d.otag_tci[11:0] = RESERVED_VID;
    else
      d.itag_tci[11:0] = RESERVED_VID;
    return d;
  endfunction

  // Counter word against the count worked out by the test, apart from the model
  task automatic expect_counter(bit [9:0] entry, bit [27:0] packets, bit [34:0] bytes);
    bit [63:0] expected;
    expected = counter_word(packets, bytes);
    read_counter(entry);
    if (stage[62:0] != expected[62:0])
      fail($sformatf("counter %0d after VID 0xFFF traffic: read 0x%016h, expected 0x%016h", entry, stage[63:0],
                     expected));
  endtask

  // Directed frame with the drop flag that its case states, held against the model before it is sent
  task automatic send_drop(descriptor_t d, bit drop);
    lookup_t l;
    l = model.classify(d);
    if (l.out.drop != drop)
      fail($sformatf("bench: the model gives out_drop %0d to a frame of case '%s', which states %0d", l.out.drop,
                     case_label, drop));
    send(d);
  endtask

  task automatic test_reserved();
    key_t single_key;
    key_t outer_key;
    key_t inner_key;
    key_t plain_key;
    key_t double_key;
    key_t untagged_key;
    key_t priority_key;
    bit [47:0] mac;
    descriptor_t d;
    bit [13:0] length [4];

    // Ports: 1 admits all, 2 has PVID 0xFFF, 3 admits tagged frames only, 4 untagged and priority-tagged only,
    // 5 filters and is a member of VID 0xFFF, 6 filters and is not, 12 has bad parity
    write_port(1, 12'd100, 3'd1, 2'd0, 1'b0);
    write_port(2, RESERVED_VID, 3'd2, 2'd0, 1'b0);
    write_port(3, 12'd103, 3'd3, 2'd1, 1'b0);
    write_port(4, 12'd104, 3'd4, 2'd2, 1'b0);
    write_port(5, RESERVED_VID, 3'd5, 2'd0, 1'b1);
    write_port(6, 12'd106, 3'd6, 2'd0, 1'b1);
    write_port(12, 12'd112, 3'd4, 2'd0, 1'b0, 1'b1);
    write_member(RESERVED_VID, 32'h0000_0020);
    write_member(12'd106, 32'h0000_0040);

    // EtherType and MAC entries that give VID 0xFFF
    write_etype(0, 16'h88b5, 16'hffff, 32'hffff_ffff, RESERVED_VID, 3'd3);
    mac = 48'h0200_0000_0fff;
    write_mac(0, mac, RESERVED_VID);

    // Keys with VID 0xFFF, and ordinary keys whose entries give VID 0xFFF; no two share a row of a way
    single_key = make_key(5'd7, 2'd1, RESERVED_VID, 12'd0);
    outer_key = make_key(5'd7, 2'd2, RESERVED_VID, 12'd200);
    inner_key = make_key(5'd8, 2'd2, 12'd10, RESERVED_VID);
    plain_key = make_key(5'd8, 2'd1, 12'd20, 12'd0);
    double_key = make_key(5'd9, 2'd2, 12'd30, 12'd40);
    untagged_key = make_key(5'd9, 2'd0, 12'd0, 12'd0);
    priority_key = make_key(5'd10, 2'd1, 12'd0, 12'd0);
    write_xlate(0, single_key, 12'd300, 3'd5, 1'b1, 2'd1, 2'd0);
    write_xlate(1, outer_key, 12'd301, 3'd6, 1'b0, 2'd3, 2'd0);
    write_xlate(2, inner_key, 12'd302, 3'd2, 1'b1, 2'd0, 2'd1);
    write_xlate(3, plain_key, RESERVED_VID, 3'd1, 1'b1, 2'd1, 2'd0);
    write_xlate(0, double_key, RESERVED_VID, 3'd0, 1'b0, 2'd1, 2'd1);
    write_xlate(1, untagged_key, RESERVED_VID, 3'd7, 1'b1, 2'd3, 2'd0);
    write_xlate(2, priority_key, RESERVED_VID, 3'd4, 1'b0, 2'd1, 2'd0);
    clear_parity();

    // Frames that the rule drops
    case_label = "single format, outer VID 0xFFF";
    send_drop(tag_frame(5'd1, 1'b1, 16'h0fff, 1'b0, 16'h0123), 1'b1);
    send_drop(tag_frame(5'd3, 1'b1, 16'hffff, 1'b0, 16'h0fff), 1'b1);
    send_drop(tag_frame(5'd5, 1'b1, 16'h3fff, 1'b0, 16'h0000), 1'b1);
    send_drop(tag_frame(5'd0, 1'b1, 16'hefff, 1'b0, 16'hffff), 1'b1);
    drain();

    case_label = "double format, outer VID 0xFFF";
    send_drop(tag_frame(5'd1, 1'b1, 16'h2fff, 1'b1, 16'h0123), 1'b1);
    send_drop(tag_frame(5'd3, 1'b1, 16'hffff, 1'b1, 16'h0001), 1'b1);
    drain();

    case_label = "double format, inner VID 0xFFF";
    send_drop(tag_frame(5'd1, 1'b1, 16'h0064, 1'b1, 16'h0fff), 1'b1);
    send_drop(tag_frame(5'd0, 1'b1, 16'h8ffe, 1'b1, 16'hbfff), 1'b1);
    drain();

    case_label = "double format, both VIDs 0xFFF";
    send_drop(tag_frame(5'd1, 1'b1, 16'h0fff, 1'b1, 16'hffff), 1'b1);
    drain();

    case_label = "double format, outer VID 0 and inner VID 0xFFF";
    send_drop(tag_frame(5'd4, 1'b1, 16'he000, 1'b1, 16'h0fff), 1'b1);
    send_drop(tag_frame(5'd2, 1'b1, 16'h0000, 1'b1, 16'h4fff), 1'b1);
    drain();

    // Frames that the rule leaves alone
    case_label = "inner VID 0xFFF outside the double format";
    send_drop(tag_frame(5'd1, 1'b1, 16'h0064, 1'b0, 16'h0fff), 1'b0);
    send_drop(tag_frame(5'd1, 1'b0, 16'h0000, 1'b1, 16'hffff), 1'b0);
    send_drop(tag_frame(5'd0, 1'b0, 16'hffff, 1'b1, 16'h0fff), 1'b0);
    send_drop(tag_frame(5'd2, 1'b0, 16'h0fff, 1'b1, 16'h0fff), 1'b0);
    drain();

    case_label = "priority-tagged, inner tci 0xFFF";
    send_drop(tag_frame(5'd1, 1'b1, 16'he000, 1'b0, 16'hffff), 1'b0);
    send_drop(tag_frame(5'd4, 1'b1, 16'h0000, 1'b0, 16'h0fff), 1'b0);
    send_drop(tag_frame(5'd2, 1'b1, 16'h1000, 1'b0, 16'h0fff), 1'b0);
    drain();

    case_label = "untagged, tci fields 0xFFF";
    send_drop(tag_frame(5'd1, 1'b0, 16'hffff, 1'b0, 16'hffff), 1'b0);
    send_drop(tag_frame(5'd4, 1'b0, 16'h0fff, 1'b0, 16'h0fff), 1'b0);
    send_drop(tag_frame(5'd2, 1'b0, 16'h0fff, 1'b0, 16'hffff), 1'b0);
    send_drop(tag_frame(5'd5, 1'b0, 16'hffff, 1'b0, 16'h0fff), 1'b0);
    drain();

    case_label = "VIDs one bit from 0xFFF";
    for (int b = 0; b < 12; b++) begin
      bit [11:0] near;
      near = RESERVED_VID ^ 12'(1 << b);
      send_drop(tag_frame(5'd1, 1'b1, {4'hf, near}, 1'b0, 16'h0fff), 1'b0);
      send_drop(tag_frame(5'd1, 1'b1, {4'h0, near}, 1'b1, {4'h5, near}), 1'b0);
      send_drop(tag_frame(5'd1, 1'b1, 16'h0064, 1'b1, {4'hf, near}), 1'b0);
    end
    drain();

    case_label = "EtherType and MAC entries with VID 0xFFF";
    d = tag_frame(5'd1, 1'b0, 16'h0fff, 1'b0, 16'h0fff);
    d.ethertype = 16'h88b5;
    send_drop(d, 1'b0);
    d = tag_frame(5'd1, 1'b1, 16'h0000, 1'b0, 16'h0fff);
    d.smac = mac;
    send_drop(d, 1'b0);
    drain();

    // Translation hits on keys with VID 0xFFF count and drop
    for (int i = 0; i < 3; i++)
      length[i] = 14'(64 + rng.below(9000));
    case_label = "translation hit, single key with outer VID 0xFFF";
    d = frame_of(single_key);
    d.len = length[0];
    send_drop(d, 1'b1);
    drain();
    case_label = "translation hit, double key with outer VID 0xFFF";
    d = frame_of(outer_key);
    d.len = length[1];
    send_drop(d, 1'b1);
    drain();
    case_label = "translation hit, double key with inner VID 0xFFF";
    d = frame_of(inner_key);
    d.len = length[2];
    send_drop(d, 1'b1);
    drain();
    expect_counter(key_index(0, single_key), 28'd1, 35'(length[0]));
    expect_counter(key_index(1, outer_key), 28'd1, 35'(length[1]));
    expect_counter(key_index(2, inner_key), 28'd1, 35'(length[2]));

    // Entries that give VID 0xFFF on ordinary keys count and do not drop
    for (int i = 0; i < 4; i++)
      length[i] = 14'(64 + rng.below(9000));
    case_label = "translation to VID 0xFFF on an ordinary key";
    d = frame_of(plain_key);
    d.len = length[0];
    send_drop(d, 1'b0);
    d = frame_of(double_key);
    d.len = length[1];
    send_drop(d, 1'b0);
    d = frame_of(untagged_key);
    d.otag_tci = 16'hffff;
    d.itag_tci = 16'h0fff;
    d.len = length[2];
    send_drop(d, 1'b0);
    d = frame_of(priority_key);
    d.itag_tci = 16'hffff;
    d.len = length[3];
    send_drop(d, 1'b0);
    drain();
    expect_counter(key_index(3, plain_key), 28'd1, 35'(length[0]));
    expect_counter(key_index(0, double_key), 28'd1, 35'(length[1]));
    expect_counter(key_index(1, untagged_key), 28'd1, 35'(length[2]));
    expect_counter(key_index(2, priority_key), 28'd1, 35'(length[3]));
    check_parity();

    // Dropped by the other rules as well; the bad port default is counted as a parity error once
    case_label = "VID 0xFFF where other rules drop";
    send_drop(tag_frame(5'd4, 1'b1, 16'h0fff, 1'b0, 16'h0000), 1'b1);
    send_drop(tag_frame(5'd6, 1'b1, 16'h0fff, 1'b0, 16'h0000), 1'b1);
    send_drop(tag_frame(5'd12, 1'b1, 16'h0064, 1'b1, 16'h0fff), 1'b1);
    drain();
    check_parity();
    clear_parity();

    // Back to back with ordinary frames, so a flag taken from a neighbour shows
    case_label = "VID 0xFFF and ordinary frames alternating";
    for (int i = 0; i < 12; i++)
      if (i % 2 == 0)
        send_drop(reserved_frame(), 1'b1);
      else
        send_drop(miss_frame(), 1'b0);
    drain();

    // Core reset with VID 0xFFF frames in flight, then the first frame after it of each kind
    for (int round = 0; round < 2; round++) begin
      case_label = "VID 0xFFF frames in flight at the core reset";
      for (int i = 0; i < 8; i++)
        send_drop(reserved_frame(), 1'b1);
      wait_stream_empty();
      #(period_ns * 0.45);
      first_after_reset = 1'b0;
      core_reset_assert();
      while (core_state != CORE_DOWN)
        @(step_done);
      case_label = round == 0 ? "first frame after the core reset, VID 0xFFF" :
                                "first frame after the core reset, ordinary";
      if (round == 0)
        send_drop(reserved_frame(), 1'b1);
      else
        send_drop(miss_frame(), 1'b0);
      case_label = "frames behind the first after the core reset";
      for (int i = 0; i < 4; i++)
        if (i % 2 == 1)
          send_drop(reserved_frame(), 1'b1);
        else
          send_drop(miss_frame(), 1'b0);
      wait_cycles(4);
      core_reset_release();
      wait_core_up();
      drain();
      if (!first_after_reset)
        fail("no descriptor was accepted on the first edge with in_ready high after the reset");
      else if (first_after_reset_label != (round == 0 ? "first frame after the core reset, VID 0xFFF" :
                                                        "first frame after the core reset, ordinary"))
        fail($sformatf("bench: the first descriptor after the core reset was sent as '%s'", first_after_reset_label));
    end
    case_label = "";
    check_parity();

    // Random traffic and commands with VID 0xFFF in a fifth of the tags
    reserved_percent = 20;
    configure_tables(40, 16, 32, 25);
    idle_percent = 10;
    gen_mode = GEN_RANDOM;
    random_software(40, 20, 1'b1);
    gen_mode = GEN_FILL;
    wait_cycles(2000);
    drain();
    check_parity();
  endtask

  // TEST: RANDOM

  function automatic bit [31:0] random_command(bit allow_invert, bit allow_bad);
    bit [2:0] t;
    bit [1:0] op;
    bit [11:0] index;
    int unsigned pick;
    t = 3'(rng.below(6));
    pick = rng.below(100);
    op = pick < 45 ? OP_READ : (pick < 85 ? OP_WRITE : OP_CLEAR);
    if (op == OP_CLEAR)
      t = TABLE_COUNTER;
    case (t)
      TABLE_XLATE, TABLE_COUNTER: begin
        if (xlate_keys.size() > 0 && rng.chance(70))
          index = 12'(key_index(int'(rng.below(4)), xlate_keys[rng.below(xlate_keys.size())]));
        else
          index = 12'(rng.below(1024));
      end
      TABLE_MAC: begin
        if (mac_keys.size() > 0 && rng.chance(70)) begin
          int way;
          way = int'(rng.below(2));
          index = {3'd0, 1'(way), mac_row(way, mac_keys[rng.below(mac_keys.size())])};
        end else begin
          index = 12'(rng.below(512));
        end
      end
      TABLE_MEMBER: begin
        if (vid_pool.size() > 0 && rng.chance(70))
          index = {2'd0, vid_pool[rng.below(vid_pool.size())][11:2]};
        else
          index = 12'(rng.below(1024));
      end
      TABLE_ETYPE: index = 12'(rng.below(ETYPE_ENTRIES));
      default: index = 12'(rng.below(32));
    endcase
    if (allow_bad && rng.chance(5))
      return command_word(3'(6 + rng.below(2)), op, index);
    return command_word(t, op, index, allow_invert && op == OP_WRITE && rng.chance(6));
  endfunction

  // Staging contents for a write of the command's table
  function automatic bit [127:0] random_entry(bit [31:0] word);
    bit [127:0] value;
    key_t k;
    value = rng.wide();
    case (word[18:16])
      TABLE_XLATE: begin
        if (xlate_keys.size() > 0 && rng.chance(70)) begin
          k = xlate_keys[rng.below(xlate_keys.size())];
          value = 128'(xlate_entry(rng.chance(85), k.format, k.port, k.outer_vid, k.inner_vid, random_vid(),
                                   3'(rng.next()), rng.chance(50), 2'(rng.next()), 2'(rng.next())));
          value[62:52] = rng.chance(20) ? 11'(rng.next()) : 11'd0;
        end
      end
      TABLE_MAC: begin
        if (mac_keys.size() > 0 && rng.chance(70))
          value = 128'(mac_entry(rng.chance(85), mac_keys[rng.below(mac_keys.size())], 12'(rng.next())));
      end
      TABLE_ETYPE: begin
        value[0] = rng.chance(80);
        if (rng.chance(60))
          value[32:17] = 16'hffff;
      end
      TABLE_PORT: begin
        value[16:15] = rng.chance(80) ? 2'd0 : 2'(rng.next());
      end
      default: ;
    endcase
    return value;
  endfunction

  task automatic random_software(int count, int max_gap, bit allow_invert);
    for (int i = 0; i < count; i++) begin
      bit [31:0] word;
      word = random_command(allow_invert, 1'b1);
      if (word[25:24] == OP_WRITE)
        set_staging(random_entry(word), table_words(word[18:16]));
      command(word);
      if (word[18:16] == TABLE_XLATE && word[25:24] == OP_WRITE && rng.chance(50))
        read_entry(TABLE_XLATE, word[11:0]);
      if (max_gap > 0)
        wait_cycles(rng.below(max_gap));
    end
  endtask

  task automatic test_random();
    axi_skew = 1'b1;
    configure_tables(48, 24, 32, 25);
    idle_percent = 25;
    bready_stall = 20;
    gen_mode = GEN_RANDOM;
    random_software(150, 40, 1'b1);
    wait_cycles(200);
    idle_percent = 70;
    random_software(40, 10, 1'b1);
    idle_percent = 5;
    random_software(60, 20, 1'b1);
    drain();
    bready_stall = 0;
    check_parity();
  endtask

  // TEST: FULL RATE

  task automatic test_fullrate();
    axi_skew = 1'b1;
    configure_tables(40, 20, 24, 20);
    gen_mode = GEN_FILL;
    wait_cycles(50);
    random_software(120, 12, 1'b1);
    drain();
    if (wait_max == 0)
      fail("no command slot was seen");
    check_parity();
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    real rate;
    configure_tables(96, 48, 64, 20);
    gen_mode = GEN_WORK;
    wait_cycles(40);
    rate_count = 0;
    rate_window = 1'b1;
    while (rate_count < 10500)
      @(step_done);
    rate_window = 1'b0;
    drain();
    rate = real'(rate_count) / (real'(rate_last - rate_first + 1) * period_ns);
    $display("workload: %0d descriptors out on edges %0d to %0d", rate_count, rate_first, rate_last);
    $display("FIGURE rate_gdps %0.4f", rate);
    $display("FIGURE cycles %0d", rate_last - rate_first + 1);
    check_parity();
  endtask

  // TEST: REGISTERS

  task automatic test_registers();
    bit [31:0] data;
    bit [15:0] unmapped [7];
    bit [31:0] bad [$];
    bit [1:0] resp;
    int unsigned count;
    int unsigned epoch;
    int unsigned commands;
    int unsigned handshake;

    // Reset values
    for (int a = 0; a < 8; a++)
      check_read(16'(4 * a));
    axi_skew = 1'b1;

    // Byte strobes on the staging buffer
    for (int i = 0; i < 4; i++) begin
      axi_write(16'(4 * i), 32'hffff_ffff, 4'hf);
      check_read(16'(4 * i));
      for (int s = 0; s < 16; s++) begin
        axi_write(16'(4 * i), 32'(rng.next()), 4'(s));
        check_read(16'(4 * i));
      end
    end

    // Address bits 1:0 are ignored
    axi_write(16'h0005, 32'h1234_5678);
    check_read(16'h0004);
    check_read(16'h0007);
    axi_write(16'h000e, 32'h9abc_def0, 4'b0110);
    check_read(16'h000d);

    // Unmapped addresses
    unmapped = '{16'h0020, 16'h0024, 16'h003c, 16'h0040, 16'h0100, 16'h8010, 16'hfffc};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'(rng.next()));
      check_read(unmapped[i]);
    end
    for (int a = 0; a < 8; a++)
      check_read(16'(4 * a));

    // Read-only registers
    axi_write(REG_STATUS, 32'hffff_ffff);
    axi_write(REG_PARITY_FIRST, 32'hffff_ffff);
    axi_write(REG_PARITY_COUNT, 32'hffff_ffff, 4'h0);
    for (int a = 4; a < 8; a++)
      check_read(16'(4 * a));

    // COMMAND takes the whole word whatever the strobes
    write_port(31, 12'd777, 3'd5, 2'd2, 1'b1);
    write_port(7, 12'd707, 3'd7, 2'd1, 1'b0);
    set_staging(rng.wide(), 4);
    axi_write(REG_COMMAND, command_word(TABLE_PORT, OP_READ, 12'd31), 4'b0001);
    check_staging(4);
    check_read(REG_COMMAND);
    axi_write(REG_COMMAND, command_word(TABLE_PORT, OP_READ, 12'd7), 4'b0000);
    check_staging(4);
    check_read(REG_COMMAND);
    check_read(REG_STATUS);

    // Commands at the top of each range
    write_entry(TABLE_XLATE, 12'd1023, 128'(rng.wide()));
    write_entry(TABLE_MAC, 12'd511, 128'(rng.wide()));
    write_entry(TABLE_MEMBER, 12'd1023, rng.wide());
    write_entry(TABLE_COUNTER, 12'd1023, 128'(rng.wide()));
    write_entry(TABLE_ETYPE, 12'(ETYPE_ENTRIES - 1), rng.wide());
    write_entry(TABLE_PORT, 12'd31, rng.wide());
    write_entry(TABLE_XLATE, 12'd0, 128'(rng.wide()));
    write_entry(TABLE_MAC, 12'd0, 128'(rng.wide()));
    write_entry(TABLE_MAC, 12'h1ff, 128'(rng.wide()));
    write_entry(TABLE_MEMBER, 12'd0, rng.wide());
    write_entry(TABLE_COUNTER, 12'd0, 128'(rng.wide()));
    write_entry(TABLE_ETYPE, 12'd0, rng.wide());
    write_entry(TABLE_PORT, 12'd0, rng.wide());
    read_entry(TABLE_XLATE, 12'd1023);
    read_entry(TABLE_MAC, 12'd511);
    read_entry(TABLE_MEMBER, 12'd1023);
    read_entry(TABLE_COUNTER, 12'd1023);
    read_entry(TABLE_ETYPE, 12'(ETYPE_ENTRIES - 1));
    read_entry(TABLE_PORT, 12'd31);

    // Rejected commands: SLVERR at once, no slot taken, nothing written
    for (int t = 6; t < 8; t++)
      for (int op = 0; op < 3; op++)
        bad.push_back(command_word(3'(t), 2'(op), 12'd0));
    for (int t = 0; t < 6; t++)
      bad.push_back(command_word(3'(t), 2'd3, 12'd0));
    bad.push_back(command_word(TABLE_XLATE, OP_CLEAR, 12'd0));
    bad.push_back(command_word(TABLE_MAC, OP_CLEAR, 12'd0));
    bad.push_back(command_word(TABLE_MEMBER, OP_CLEAR, 12'd0));
    bad.push_back(command_word(TABLE_ETYPE, OP_CLEAR, 12'd0));
    bad.push_back(command_word(TABLE_PORT, OP_CLEAR, 12'd0));
    bad.push_back(command_word(TABLE_ETYPE, OP_WRITE, 12'(ETYPE_ENTRIES)));
    bad.push_back(command_word(TABLE_ETYPE, OP_READ, 12'(ETYPE_ENTRIES + 5)));
    bad.push_back(command_word(TABLE_ETYPE, OP_WRITE, 12'hfff));
    bad.push_back(command_word(TABLE_PORT, OP_WRITE, 12'd32));
    bad.push_back(command_word(TABLE_PORT, OP_READ, 12'hfff));
    bad.push_back(command_word(TABLE_MEMBER, OP_WRITE, 12'd1024));
    bad.push_back(command_word(TABLE_MEMBER, OP_READ, 12'hfff));
    bad.push_back(command_word(TABLE_XLATE, OP_WRITE, 12'd1024));
    bad.push_back(command_word(TABLE_XLATE, OP_WRITE, 12'hbff));
    bad.push_back(command_word(TABLE_XLATE, OP_READ, 12'hfff));
    bad.push_back(command_word(TABLE_COUNTER, OP_WRITE, 12'd1024));
    bad.push_back(command_word(TABLE_COUNTER, OP_CLEAR, 12'h800));
    bad.push_back(command_word(TABLE_COUNTER, OP_READ, 12'hfff));
    bad.push_back(command_word(TABLE_MAC, OP_WRITE, 12'd512));
    bad.push_back(command_word(TABLE_MAC, OP_WRITE, 12'h3ff));
    bad.push_back(command_word(TABLE_MAC, OP_READ, 12'hfff));
    bad.push_back(command_word(3'd6, OP_WRITE, 12'd0, 1'b1));
    set_staging(rng.wide(), 4);
    gen_mode = GEN_FILL;
    wait_cycles(10);
    foreach (bad[i]) begin
      if (vlt_model::command_valid(bad[i]))
        fail("bench: a rejected command in the list is valid");
      command(bad[i]);
      check_read(REG_COMMAND);
      if (i % 6 == 0)
        check_staging(4);
    end
    check_staging(4);
    drain();
    read_entry(TABLE_XLATE, 12'd0);
    read_entry(TABLE_XLATE, 12'h3ff);
    read_entry(TABLE_MAC, 12'd0);
    read_entry(TABLE_MAC, 12'h1ff);
    read_entry(TABLE_MEMBER, 12'd0);
    read_entry(TABLE_MEMBER, 12'd1023);
    read_entry(TABLE_COUNTER, 12'd0);
    read_entry(TABLE_ETYPE, 12'd0);
    read_entry(TABLE_ETYPE, 12'(ETYPE_ENTRIES - 1));
    read_entry(TABLE_PORT, 12'd0);
    read_entry(TABLE_PORT, 12'd31);

    // INVERT is ignored on a read
    command(command_word(TABLE_PORT, OP_READ, 12'd31, 1'b1));

    // A complete write and a read held at once: the write is served first
    axi_skew = 1'b0;
    for (int i = 0; i < 4; i++) begin
      bit [31:0] value;
      value = 32'(rng.next());
      count = b_count;
      epoch = master_epoch;
      axi_start_write(16'(4 * i), value, 4'hf);
      fork
        axi_wait_write(count, epoch, resp);
        axi_read(16'(4 * i), data);
      join
      if (data != value)
        fail($sformatf("a read held with a write to DATA%0d returned 0x%08h, not the written 0x%08h", i, data, value));
    end

    // A second write offered before the first one's response
    for (int i = 0; i < 4; i++) begin
      count = b_count;
      epoch = master_epoch;
      axi_start_write(16'(4 * i), 32'(rng.next()), 4'hf);
      while (aw_pend || w_pend)
        @(step_done);
      axi_start_write(16'(4 * ((i + 1) % 4)), 32'(rng.next()), 4'(rng.next()));
      if (i % 2 == 1)
        ar_pend = 1'b1;
      ar_addr = 16'(4 * i);
      while ((b_count < count + 2 || ar_pend || reads.size() > 0) && cycle < cycle_limit)
        @(step_done);
      check_staging(4);
    end

    // A command and a read held at once
    write_port(12, 12'd1212, 3'd2, 2'd0, 1'b0);
    set_staging(128'd0, 4);
    count = b_count;
    epoch = master_epoch;
    issue_command(command_word(TABLE_PORT, OP_READ, 12'd12));
    fork
      axi_wait_write(count, epoch, resp);
      axi_read(REG_DATA0, data);
    join
    if (data != 32'h0000_24bc)
      fail($sformatf("a read held with a command returned DATA0 0x%08h, not the command's result", data));

    // A command accepted while the response of a read is held back
    gen_mode = GEN_FILL;
    wait_cycles(10);
    bready_stall = 100;
    ar_pend = 1'b1;
    ar_addr = REG_STATUS;
    while (ar_pend)
      @(step_done);
    count = b_count;
    epoch = master_epoch;
    commands = cmd_count;
    issue_command(command_word(TABLE_PORT, OP_READ, 12'd12));
    wait_command_accepted(commands);
    handshake = cmd_accept_edge;
    wait_cycles(8);
    bready_stall = 0;
    axi_wait_write(count, epoch, resp);
    $display("registers: COMMAND accepted on edge %0d, read response taken on edge %0d, slot on edge %0d", handshake,
             cmd_accept_edge, cmd_slot_edge);
    if (cmd_accept_edge == handshake)
      fail("bench: the read response was not held across the COMMAND handshake");
    drain();
    check_staging(4);

    // Responses with bready and rready held low at times
    bready_stall = 60;
    for (int i = 0; i < 8; i++) begin
      axi_write(16'(4 * (i % 4)), 32'(rng.next()), 4'(rng.next()));
      check_read(16'(4 * (i % 4)));
    end
    read_entry(TABLE_PORT, 12'd7);
    bready_stall = 0;
    check_read(REG_STATUS);
  endtask

  // TEST: HELD COMMAND

  typedef enum {TAKE_AFTER_READY, TAKE_IN_RESET, TAKE_IN_INIT, TAKE_ON_EDGE} take_t;
  typedef enum {SPLIT_NONE, SPLIT_DATA_LATE, SPLIT_ADDRESS_LATE} split_t;

  // A STATUS read or a DATA3 write whose response the master keeps waiting
  task automatic hold_response(bit write_held);
    bready_stall = 100;
    if (write_held) begin
      axi_start_write(REG_DATA3, 32'(rng.next()), 4'hf);
      while (aw_pend || w_pend || !b_shown)
        @(step_done);
    end else begin
      ar_pend = 1'b1;
      ar_addr = REG_STATUS;
      while (ar_pend || !axi_rvalid)
        @(step_done);
    end
  endtask

  task automatic wait_command_done();
    int unsigned start;
    start = cycle;
    while (intent_active || cmd_active) begin
      @(step_done);
      if (cycle - start > AXI_TIMEOUT) begin
        fail("the held COMMAND write never completed");
        break;
      end
    end
  endtask

  // Whether core edge n is a csr_clk edge, asked between edges while csr_clk still shows edge cycle
  function automatic bit csr_edge(int unsigned n);
    return ((n - cycle) % 2 == 0) == csr_clk;
  endfunction

  // One COMMAND held behind an untaken response across a core reset. In a split case one half of the
  // write is offered only after the reset has begun, so the handshake completes after STATUS.READY and the
  // command runs as a fresh one. TAKE_ON_EDGE takes the response on core edge take_offset after the fall,
  // counting the first edge that samples core_rst_n low as 1.
  task automatic held_case(bit write_held, take_t take, bit [31:0] word, bit [127:0] value, descriptor_t frame,
                           split_t split, int unsigned take_offset = 0);
    int unsigned count_before;
    int unsigned hold;
    int unsigned take_at;
    int unsigned take_wanted;
    int unsigned presented;
    int unsigned start;
    bit runs;
    bit early;
    string name;
    lookup_t l;

    runs = split != SPLIT_NONE;
    name = $sformatf("COMMAND 0x%08h behind a held read response", word);
    if (write_held)
      name = $sformatf("COMMAND 0x%08h behind a held write response", word);
    case (take)
      TAKE_AFTER_READY: name = {name, ", taken after STATUS.READY"};
      TAKE_IN_RESET: name = {name, ", taken in the reset"};
      TAKE_IN_INIT: name = {name, ", taken in the initialization"};
      default: name = {name, $sformatf(", taken on core edge %0d after the fall", take_offset)};
    endcase
    if (split == SPLIT_DATA_LATE)
      name = {name, ", data offered after the reset began"};
    else if (split == SPLIT_ADDRESS_LATE)
      name = {name, ", address offered after the reset began"};
    idle_percent = rng.below(40);
    gen_mode = GEN_RANDOM;
    wait_cycles(10 + rng.below(20));

    // Staging words and the response held in front
    if (word[25:24] == OP_WRITE)
      set_staging(value, table_words(word[18:16]));
    hold_response(write_held);
    first_take_edge = 0;

    // The COMMAND write, or its first half, under descriptors on every edge. A command that reached the core
    // would then force its slot with in_ready low, which the slot tracking reports.
    gen_mode = GEN_FILL;
    count_before = cmd_count;
    issue_command(word);
    if (split == SPLIT_DATA_LATE) begin
      w_delay = 40;
      while (aw_pend)
        @(step_done);
    end else if (split == SPLIT_ADDRESS_LATE) begin
      aw_delay = 40;
      while (w_pend)
        @(step_done);
    end else begin
      wait_command_accepted(count_before);
      if (write_held ? writes.size() != 2 : (reads.size() != 1 || writes.size() != 1))
        fail($sformatf("bench: %s is not held behind the response", name));
    end

    // Core reset alone, the response taken in it or after it
    wait_cycles(2 + rng.below(6));
    take_wanted = 0;
    if (take == TAKE_ON_EDGE) begin
      // Readies are driven two edges ahead, so a take on edge 1 after the fall is set up before core_rst_n falls
      if (!csr_edge(cycle + 2 + take_offset))
        wait_cycles(1);
      take_wanted = cycle + 2 + take_offset;
      response_take_edge = take_wanted;
      wait_cycles(2);
    end
    #(period_ns * (0.05 + 0.1 * rng.below(4)));
    hold = 4 + rng.below(6);
    take_at = rng.below(hold);
    core_reset_assert();
    for (int i = 0; i < hold; i++) begin
      if (take == TAKE_IN_RESET && i == take_at)
        bready_stall = 0;
      @(step_done);
    end
    core_reset_release();
    if (take == TAKE_IN_INIT) begin
      take_at = 5 + rng.below(240);
      for (int i = 0; i < take_at && core_state != CORE_UP; i++)
        @(step_done);
      if (core_state == CORE_UP)
        fail($sformatf("bench: in_ready rose before the response could be taken in the initialization (%s)",
                       name));
      bready_stall = 0;
    end
    if (take == TAKE_AFTER_READY) begin
      if (!runs) begin
        ar_pend = 1'b1;
        ar_addr = REG_STATUS;
      end
      wait_core_up();
      wait_cycles(rng.below(48));
      bready_stall = 0;
    end

    // Edge on which the held response was taken
    start = cycle;
    while (first_take_edge == 0 && cycle - start < AXI_TIMEOUT)
      @(step_done);
    if (first_take_edge == 0)
      fail($sformatf("bench: %s: the held response was never taken", name));
    else if (take == TAKE_ON_EDGE && first_take_edge != take_wanted)
      fail($sformatf("bench: %s: the held response was taken on edge %0d, not on edge %0d", name, first_take_edge,
                     take_wanted));
    response_take_edge = 0;
    if (take == TAKE_ON_EDGE)
      bready_stall = 0;
    wait_command_done();
    while (ar_pend || reads.size() > 0)
      @(step_done);
    if (!runs && core_state == CORE_UP)
      wait_cycles(COMMAND_FORCED_SLOT + 4);
    gen_mode = GEN_RANDOM;
    if (take == TAKE_AFTER_READY && !runs)
      first_access_after_ready("a STATUS read offered beside the held COMMAND", last_read_accept);
    if (runs)
      first_access_after_ready("the second half of a COMMAND write offered in the core reset", last_write_accept);
    if (cmd_last_resp != (runs ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("%s: bresp %0d", name, cmd_last_resp));

    // The COMMAND is served on the csr edge after the take. Once the second synchronizer flop holds the reset,
    // on edge 2 after the fall, it is refused there and axi_bvalid rises from that edge. b_shown_edge is the
    // first edge that could take the response, one csr edge after axi_bvalid rose.
    presented = b_shown_edge - 2;
    if (!runs && first_take_edge > core_fall_cycle + 2 && presented != first_take_edge + 2)
      fail($sformatf("%s: held response taken on edge %0d, COMMAND response presented from edge %0d, not %0d", name,
                     first_take_edge, presented, first_take_edge + 2));
    $display("held command: %s, core_rst_n low for %0d edges, taken on edge %0d after the fall: bresp %0d from %0d",
             name, core_rise_cycle - core_fall_cycle, int'(first_take_edge - core_fall_cycle), cmd_last_resp,
             int'(presented - core_fall_cycle));

    // The entry as the initialization left it, or as the fresh command wrote it
    early = core_state != CORE_UP;
    read_entry(word[18:16], word[11:0]);
    if (early)
      first_access_after_ready("the first COMMAND after the core reset", last_write_accept);
    if (runs && word[25:24] == OP_WRITE) begin
      if (stage[62:0] != value[62:0])
        fail($sformatf("%s: entry reads 0x%016h", name, stage[63:0]));
    end else if (stage[63:0] != 64'd0) begin
      fail($sformatf("%s: entry reads 0x%016h, not zero after the initialization", name, stage[63:0]));
    end

    // Frames on the entry
    l = model.classify(frame);
    if (!runs && (l.out.source == 3'd0 || l.out.source == 3'd3))
      fail($sformatf("bench: the model gives a frame on a zeroed entry source %0d (%s)", l.out.source, name));
    for (int i = 0; i < 4; i++) begin
      frame.len = 14'(rng.next());
      frame.meta = 91'(rng.wide());
      send(frame);
      idle(rng.below(2));
    end
    wait_stream_empty();
    check_read(REG_COMMAND);
    check_read(REG_STATUS);
  endtask

  task automatic test_held_command();
    bit [47:0] mac;
    bit [63:0] mac_value;
    bit [31:0] mac_write;
    key_t key;
    int way;
    bit [31:0] xlate_write;
    bit [63:0] xlate_value;
    descriptor_t mac_frame;
    descriptor_t xlate_frame;
    int unsigned offset;

    // MAC entry at way 1 row 0 (index 0x100), translation entry in a random way
    mac = find_mac(1, 8'h00, {8'h02, 40'(rng.next())});
    mac_value = mac_entry(1'b1, mac, 12'(1 + rng.below(4094)));
    mac_write = command_word(TABLE_MAC, OP_WRITE, 12'h100);
    mac_frame = random_descriptor();
    mac_frame.port = 5'(rng.below(31));
    mac_frame.smac = mac;
    make_untagged(mac_frame);
    mac_keys.push_back(mac);
    key = make_key(5'(rng.below(31)), 2'd1, 12'(1 + rng.below(4094)), 12'd0);
    way = int'(rng.below(4));
    xlate_value = xlate_entry(1'b1, key.format, key.port, key.outer_vid, key.inner_vid, 12'(1 + rng.below(4094)),
                              3'(rng.below(8)), 1'b1, 2'd1, 2'd0);
    xlate_write = command_word(TABLE_XLATE, OP_WRITE, 12'(key_index(way, key)));
    xlate_frame = frame_of(key);
    xlate_keys.push_back(key);

    // Read and write responses held, taken after STATUS.READY, in the reset and in the initialization
    held_case(1'b0, TAKE_AFTER_READY, mac_write, 128'(mac_value), mac_frame, SPLIT_NONE);
    held_case(1'b1, TAKE_AFTER_READY, xlate_write, 128'(xlate_value), xlate_frame, SPLIT_NONE);
    held_case(1'b0, TAKE_IN_RESET, xlate_write, 128'(xlate_value), xlate_frame, SPLIT_NONE);
    held_case(1'b1, TAKE_IN_RESET, mac_write, 128'(mac_value), mac_frame, SPLIT_NONE);
    held_case(1'b0, TAKE_IN_INIT, mac_write, 128'(mac_value), mac_frame, SPLIT_NONE);
    held_case(1'b1, TAKE_IN_INIT, xlate_write, 128'(xlate_value), xlate_frame, SPLIT_NONE);

    // Taken on the first csr edge after the second synchronizer flop has the reset, core edge 3 or 4 after the
    // fall, while the core logic is still out of reset
    offset = 3 + rng.below(2);
    held_case(1'b0, TAKE_ON_EDGE, mac_write, 128'(mac_value), mac_frame, SPLIT_NONE, offset);
    held_case(1'b1, TAKE_ON_EDGE, xlate_write, 128'(xlate_value), xlate_frame, SPLIT_NONE, 7 - offset);
    held_case(1'b0, TAKE_ON_EDGE, xlate_write, 128'(xlate_value), xlate_frame, SPLIT_NONE, 7 - offset);
    held_case(1'b1, TAKE_ON_EDGE, mac_write, 128'(mac_value), mac_frame, SPLIT_NONE, offset);

    // One csr edge earlier, before the slave can see the reset
    held_case(1'b0, TAKE_ON_EDGE, mac_write, 128'(mac_value), mac_frame, SPLIT_NONE, offset - 2);
    held_case(1'b1, TAKE_ON_EDGE, xlate_write, 128'(xlate_value), xlate_frame, SPLIT_NONE, 5 - offset);

    // A MAC read held the same way leaves the staging buffer alone
    held_case(rng.chance(50), TAKE_AFTER_READY, command_word(TABLE_MAC, OP_READ, 12'h100), 128'(mac_value), mac_frame,
              SPLIT_NONE);

    // Handshake completed after the reset: an ordinary command
    held_case(1'b0, rng.chance(50) ? TAKE_AFTER_READY : TAKE_IN_RESET, mac_write, 128'(mac_value), mac_frame,
              SPLIT_DATA_LATE);
    held_case(1'b1, rng.chance(50) ? TAKE_AFTER_READY : TAKE_IN_INIT, xlate_write, 128'(xlate_value), xlate_frame,
              SPLIT_ADDRESS_LATE);
    drain();
    check_parity();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    void'($value$plusargs("seed=%d", seed));
    wait (rng != null);
    rng = new(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'(test_name.len()));
    for (int i = 0; i < 8; i++)
      source_count[i] = 0;
    startup();
    case (test_name)
      "counters": test_counters();
      "resolve": test_resolve();
      "parity": test_parity();
      "core_reset": begin
        test_core_reset();
        test_held_command();
      end
      "csr_reset": test_csr_reset();
      "random": test_random();
      "fullrate": test_fullrate();
      "workload": test_workload();
      "registers": test_registers();
      "reserved": test_reserved();
      "held_command": test_held_command();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
