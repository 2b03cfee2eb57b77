// Resolver that picks the VID and priority of a descriptor in S5.
module vlt_resolve
  import vlt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        s4_valid,
  input  logic        s4_slot,
  input  logic        s4_init,
  input  logic        s5_valid,
  input  logic        s5_slot,
  input  logic        s6_valid,
  input  desc_t       s4_desc,

  input  logic        xlate_hit,
  input  logic [11:0] xlate_vid,
  input  logic [2:0]  xlate_pcp,
  input  logic        xlate_pcp_override,
  input  logic [1:0]  xlate_outer_op,
  input  logic [1:0]  xlate_inner_op,
  input  logic [9:0]  xlate_index,
  input  logic        xlate_error,
  input  logic [9:0]  xlate_error_index,

  input  logic        mac_hit,
  input  logic [11:0] mac_vid,
  input  logic        mac_error,
  input  logic [8:0]  mac_error_index,

  input  logic        etype_hit,
  input  logic [11:0] etype_vid,
  input  logic [2:0]  etype_pcp,
  input  logic        etype_error,
  input  logic [4:0]  etype_error_entry,

  input  port_entry_t port_entry,
  input  logic        port_error,

  input  logic [2:0]  command_table,
  input  logic [1:0]  command_op,
  input  logic [11:0] command_index,

  output resolve_t    s5_result,
  output logic [3:0]  s5_bank_enable,    // membership macros
  output logic [3:0]  s5_bank_write,
  output resolve_t    s6_result,
  output resolve_t    s7_result
);

  // FRAME FORMAT
  logic frame_tagged;
  logic [2:0] tag_pcp;
  logic frame_accepted;
  logic reserved_vid;                    // VID 0xFFF in a received tag

  assign frame_tagged = s4_desc.otag_valid & (s4_desc.otag_tci[11:0] != 12'd0);
  assign reserved_vid = s4_desc.otag_valid & ((s4_desc.otag_tci[11:0] == 12'hfff) |
                        (s4_desc.itag_valid & (s4_desc.itag_tci[11:0] == 12'hfff)));
  assign tag_pcp = s4_desc.otag_valid ? s4_desc.otag_tci[15:13] : port_entry.pcp;

  always_comb begin
    case (port_entry.frame_types)
      2'd0: frame_accepted = 1'b1;
      2'd1: frame_accepted = frame_tagged;
      2'd2: frame_accepted = ~frame_tagged;
      default: frame_accepted = 1'b0;
    endcase
  end

  // PRIORITY OF SOURCES
  resolve_t result;

  always_comb begin
    result = '0;
    if (xlate_hit) begin
      result.source = SOURCE_XLATE;
      result.vid = xlate_vid;
      result.pcp = xlate_pcp_override ? xlate_pcp : tag_pcp;
    end else if (frame_tagged) begin
      result.source = SOURCE_TAGGED;
      result.vid = s4_desc.otag_tci[11:0];
      result.pcp = s4_desc.otag_tci[15:13];
    end else if (etype_hit) begin
      result.source = SOURCE_ETYPE;
      result.vid = etype_vid;
      result.pcp = etype_pcp;
    end else if (mac_hit) begin
      result.source = SOURCE_MAC;
      result.vid = mac_vid;
      result.pcp = tag_pcp;
    end else begin
      result.source = SOURCE_PORT;
      result.vid = port_entry.pvid;
      result.pcp = tag_pcp;
    end

    result.xlate_hit = xlate_hit;
    result.outer_op = xlate_outer_op;
    result.inner_op = xlate_inner_op;
    result.drop = ~frame_accepted | port_error | reserved_vid;
    result.filter = port_entry.filter;

    // First failing table in reporting order
    result.error = xlate_error | mac_error | etype_error | port_error;
    if (xlate_error) begin
      result.error_table = TABLE_XLATE;
      result.error_index = {2'd0, xlate_error_index};
    end else if (mac_error) begin
      result.error_table = TABLE_MAC;
      result.error_index = {3'd0, mac_error_index};
    end else if (etype_error) begin
      result.error_table = TABLE_ETYPE;
      result.error_index = {7'd0, etype_error_entry};
    end else begin
      result.error_table = TABLE_PORT;
      result.error_index = {7'd0, s4_desc.port};
    end

    // A slot carries its membership row in the VID field.
    if (s4_init) begin
      result.vid = {2'd0, xlate_index[7:0], 2'd0};
    end else if (s4_slot) begin
      result.vid = {command_index[9:0], 2'd0};
    end
  end

  // MEMBERSHIP MACRO CONTROL
  logic [3:0] bank_select;
  logic member_slot;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;

  assign bank_select = 4'b0001 << result.vid[11:10];
  assign member_slot = s4_slot & (command_table == TABLE_MEMBER);

  always_comb begin
    if (s4_init) begin
      bank_enable = 4'hf;
      bank_write = 4'hf;
    end else if (member_slot) begin
      bank_enable = bank_select;
      bank_write = (command_op == OP_WRITE) ? bank_select : 4'h0;
    end else begin
      bank_enable = s4_valid ? bank_select : 4'h0;
      bank_write = 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_bank_enable <= '0;
      s5_bank_write <= '0;
    end else begin
      s5_bank_enable <= bank_enable;
      s5_bank_write <= bank_write;
    end
  end

  // S5 TO S7 REGISTERS
  logic s5_clock;
  logic s6_clock;
  logic s7_clock;

  vlt_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (s4_valid | s4_slot | s4_init | reset),
    .scan_en   (scan_en),
    .gated_clk (s5_clock)
  );

  vlt_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (s5_valid | s5_slot | reset),
    .scan_en   (scan_en),
    .gated_clk (s6_clock)
  );

  vlt_clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (s6_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (s7_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_result <= result;
  end

  always_ff @(posedge s6_clock) begin
    s6_result <= s5_result;
  end

  always_ff @(posedge s7_clock) begin
    s7_result <= s6_result;
  end

endmodule
