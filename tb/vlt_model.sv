package vlt_model_pkg;

  localparam int ETYPE_ENTRIES = 32;

  // TABLE codes of COMMAND, also used by PARITY_FIRST
  localparam bit [2:0] TABLE_XLATE = 3'd0;
  localparam bit [2:0] TABLE_MAC = 3'd1;
  localparam bit [2:0] TABLE_MEMBER = 3'd2;
  localparam bit [2:0] TABLE_COUNTER = 3'd3;
  localparam bit [2:0] TABLE_ETYPE = 3'd4;
  localparam bit [2:0] TABLE_PORT = 3'd5;

  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_CLEAR = 2'd2;

  localparam bit [11:0] RESERVED_VID = 12'hfff;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // Register offsets
  localparam bit [15:0] REG_DATA0 = 16'h00;
  localparam bit [15:0] REG_DATA1 = 16'h04;
  localparam bit [15:0] REG_DATA2 = 16'h08;
  localparam bit [15:0] REG_DATA3 = 16'h0c;
  localparam bit [15:0] REG_COMMAND = 16'h10;
  localparam bit [15:0] REG_STATUS = 16'h14;
  localparam bit [15:0] REG_PARITY_COUNT = 16'h18;
  localparam bit [15:0] REG_PARITY_FIRST = 16'h1c;

  // Command hand-off, in core_clk edges after the csr_clk edge of the COMMAND handshake
  localparam int COMMAND_BUSY_EDGE = 3;                         // BUSY set
  localparam int COMMAND_FIRST_SLOT = COMMAND_BUSY_EDGE + 1;    // first edge that can be the slot
  localparam int COMMAND_FORCED_SLOT = COMMAND_FIRST_SLOT + 33; // slot under descriptors on every edge

  // H3 row constants, key bit 0 first
  localparam bit [7:0] XLATE_Q [4][31] = '{
    '{8'h9c, 8'h17, 8'h8a, 8'hf5, 8'h19, 8'h4b, 8'h64, 8'h8f, 8'h4c, 8'h3a, 8'h91, 8'h5b, 8'h9c, 8'he5, 8'h04, 8'h9b,
      8'h2a, 8'h8b, 8'h07, 8'hbb, 8'h4f, 8'h3d, 8'h2e, 8'hf8, 8'hfa, 8'hbe, 8'h7a, 8'h8d, 8'hcb, 8'h42, 8'h3b},
    '{8'h2c, 8'h7d, 8'h13, 8'h40, 8'h20, 8'hba, 8'hf8, 8'h8d, 8'he5, 8'h3c, 8'h3b, 8'hee, 8'hcc, 8'h22, 8'h07, 8'h0b,
      8'h41, 8'h80, 8'h12, 8'h33, 8'h0e, 8'haa, 8'hef, 8'hb2, 8'h23, 8'he4, 8'h42, 8'hc1, 8'h09, 8'he5, 8'h5f},
    '{8'h43, 8'h34, 8'h53, 8'h28, 8'h77, 8'hca, 8'h04, 8'h8e, 8'h8e, 8'h73, 8'hba, 8'h3e, 8'hc7, 8'h73, 8'he1, 8'he4,
      8'h19, 8'h1d, 8'h4e, 8'hd8, 8'h1e, 8'h2e, 8'hcb, 8'h78, 8'h47, 8'h4e, 8'h78, 8'h07, 8'h3b, 8'h6f, 8'hfe},
    '{8'h24, 8'h87, 8'h5b, 8'hde, 8'h66, 8'hf4, 8'h8a, 8'h29, 8'h5c, 8'h1b, 8'h8a, 8'he2, 8'h2b, 8'h5b, 8'h92, 8'h26,
      8'h0a, 8'hb9, 8'hdc, 8'h2c, 8'h3f, 8'h34, 8'hbb, 8'h06, 8'h5d, 8'h05, 8'h23, 8'hea, 8'h77, 8'h19, 8'h8e}
  };

  localparam bit [7:0] MAC_Q [2][48] = '{
    '{8'h2d, 8'ha5, 8'hc4, 8'h81, 8'h4f, 8'h1d, 8'hc1, 8'h50, 8'h71, 8'hc6, 8'h3e, 8'h49, 8'hec, 8'h4c, 8'hb4, 8'he8,
      8'h79, 8'hfb, 8'hbc, 8'h70, 8'ha9, 8'h90, 8'haa, 8'hed, 8'h09, 8'hb0, 8'h8c, 8'hb2, 8'h9e, 8'hfa, 8'he7, 8'h72,
      8'h60, 8'h0c, 8'h50, 8'h7a, 8'h8c, 8'he7, 8'h74, 8'h16, 8'hee, 8'h14, 8'h7b, 8'h9a, 8'hd7, 8'h2b, 8'hee, 8'h1f},
    '{8'hb2, 8'h98, 8'h77, 8'hd7, 8'h14, 8'h39, 8'h5c, 8'h1d, 8'h24, 8'hbc, 8'hbe, 8'hc9, 8'h32, 8'h61, 8'h0a, 8'hac,
      8'h11, 8'h95, 8'h38, 8'h6f, 8'h41, 8'h57, 8'hb0, 8'h3f, 8'hb6, 8'hc3, 8'h7c, 8'h70, 8'hb3, 8'hf1, 8'h05, 8'h92,
      8'h6d, 8'h01, 8'h5b, 8'h58, 8'hf8, 8'hf5, 8'h4e, 8'h43, 8'h4b, 8'h23, 8'h69, 8'hd7, 8'h19, 8'h3d, 8'ha3, 8'hef}
  };

  // DESCRIPTORS AND RESULTS

  typedef struct packed {
    bit [4:0]  port;
    bit [13:0] len;
    bit        otag_valid;
    bit [15:0] otag_tpid;
    bit [15:0] otag_tci;
    bit        itag_valid;
    bit [15:0] itag_tpid;
    bit [15:0] itag_tci;
    bit [15:0] ethertype;
    bit [47:0] smac;
    bit [90:0] meta;
  } descriptor_t;

  typedef struct packed {
    bit [4:0]  port;
    bit [13:0] len;
    bit [15:0] ethertype;
    bit [47:0] smac;
    bit [90:0] meta;
    bit [11:0] vid;
    bit [2:0]  pcp;
    bit        otag_valid;
    bit [15:0] otag_tpid;
    bit [15:0] otag_tci;
    bit        itag_valid;
    bit [15:0] itag_tpid;
    bit [15:0] itag_tci;
    bit [2:0]  source;
    bit        drop;
    bit        parity_error;
  } result_t;

  typedef struct packed {
    result_t   out;
    bit        hit;                 // translation hit
    bit [9:0]  hit_entry;           // way and row of the hit
    bit        error;               // some row had bad parity
    bit [2:0]  first_table;
    bit [11:0] first_index;
    bit        reserved_vid;        // VID 0xFFF in a received tag
    bit        other_drop;          // drop by the other rules
  } lookup_t;

  // ENTRY LAYOUTS

  function automatic bit [63:0] xlate_entry(bit valid, bit [1:0] format, bit [4:0] port, bit [11:0] outer_vid,
                                            bit [11:0] inner_vid, bit [11:0] new_vid, bit [2:0] pcp,
                                            bit pcp_override, bit [1:0] outer_op, bit [1:0] inner_op);
    bit [63:0] e;
    e = '0;
    e[0] = valid;
    e[2:1] = format;
    e[7:3] = port;
    e[19:8] = outer_vid;
    e[31:20] = inner_vid;
    e[43:32] = new_vid;
    e[46:44] = pcp;
    e[47] = pcp_override;
    e[49:48] = outer_op;
    e[51:50] = inner_op;
    return e;
  endfunction

  function automatic bit [63:0] mac_entry(bit valid, bit [47:0] mac, bit [11:0] vid);
    bit [63:0] e;
    e = '0;
    e[0] = valid;
    e[48:1] = mac;
    e[60:49] = vid;
    return e;
  endfunction

  function automatic bit [127:0] etype_entry(bit valid, bit [15:0] ethertype, bit [15:0] mask, bit [31:0] ports,
                                             bit [11:0] vid, bit [2:0] pcp);
    bit [127:0] e;
    e = '0;
    e[0] = valid;
    e[16:1] = ethertype;
    e[32:17] = mask;
    e[64:33] = ports;
    e[76:65] = vid;
    e[79:77] = pcp;
    return e;
  endfunction

  function automatic bit [127:0] port_entry(bit [11:0] pvid, bit [2:0] pcp, bit [1:0] frame_types, bit filter);
    bit [127:0] e;
    e = '0;
    e[11:0] = pvid;
    e[14:12] = pcp;
    e[16:15] = frame_types;
    e[17] = filter;
    return e;
  endfunction

  function automatic bit [63:0] counter_word(bit [27:0] packets, bit [34:0] bytes);
    return {1'b0, bytes, packets};
  endfunction

  function automatic bit [31:0] command_word(bit [2:0] table_id, bit [1:0] op, bit [11:0] index, bit invert = 1'b0);
    bit [31:0] w;
    w = '0;
    w[11:0] = index;
    w[18:16] = table_id;
    w[25:24] = op;
    w[28] = invert;
    return w;
  endfunction

  // HASHES

  function automatic bit [30:0] xlate_key(bit [1:0] format, bit [11:0] inner_vid, bit [11:0] outer_vid,
                                          bit [4:0] port);
    return {format, inner_vid, outer_vid, port};
  endfunction

  function automatic bit [7:0] xlate_row(int way, bit [30:0] key);
    bit [7:0] row;
    row = '0;
    for (int i = 0; i < 31; i++)
      if (key[i])
        row ^= XLATE_Q[way][i];
    return row;
  endfunction

  function automatic bit [7:0] mac_row(int way, bit [47:0] mac);
    bit [7:0] row;
    row = '0;
    for (int i = 0; i < 48; i++)
      if (mac[i])
        row ^= MAC_Q[way][i];
    return row;
  endfunction

  // Frame format, outer and inner VID as the lookups see them
  function automatic bit [1:0] frame_format(descriptor_t d);
    if (!d.otag_valid)
      return 2'd0;
    return d.itag_valid ? 2'd2 : 2'd1;
  endfunction

  function automatic bit [11:0] frame_outer_vid(descriptor_t d);
    return d.otag_valid ? d.otag_tci[11:0] : 12'd0;
  endfunction

  function automatic bit [11:0] frame_inner_vid(descriptor_t d);
    return (frame_format(d) == 2'd2) ? d.itag_tci[11:0] : 12'd0;
  endfunction

  function automatic bit [30:0] descriptor_key(descriptor_t d);
    return xlate_key(frame_format(d), frame_inner_vid(d), frame_outer_vid(d), d.port);
  endfunction

  function automatic bit frame_tagged(descriptor_t d);
    return d.otag_valid && (d.otag_tci[11:0] != 12'd0);
  endfunction

  // The received tags only: a table that resolves VID 0xFFF does not count
  function automatic bit frame_reserved(descriptor_t d);
    return (d.otag_valid && d.otag_tci[11:0] == RESERVED_VID) ||
           (frame_format(d) == 2'd2 && d.itag_tci[11:0] == RESERVED_VID);
  endfunction

  // RANDOM NUMBERS

  class vlt_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // REFERENCE MODEL

  class vlt_model;
    bit [63:0]  xlate [4][256];
    bit [63:0]  mac [2][256];
    bit [127:0] member [1024];
    bit         member_bad [1024];
    bit [62:0]  count [4][256];
    bit         count_bad [4][256];
    bit [79:0]  etype [ETYPE_ENTRIES];
    bit         etype_parity [ETYPE_ENTRIES];
    bit [17:0]  port [32];
    bit         port_parity [32];

    bit [15:0]  parity_count;
    bit         first_valid;
    bit [2:0]   first_table;
    bit [11:0]  first_index;

    function new();
      core_reset();
    endfunction

    // Core reset followed by the initialization of every SRAM row
    function void core_reset();
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 256; r++) begin
          xlate[w][r] = '0;
          count[w][r] = '0;
          count_bad[w][r] = 1'b0;
        end
      for (int w = 0; w < 2; w++)
        for (int r = 0; r < 256; r++)
          mac[w][r] = '0;
      for (int r = 0; r < 1024; r++) begin
        member[r] = '0;
        member_bad[r] = 1'b0;
      end
      for (int e = 0; e < ETYPE_ENTRIES; e++) begin
        etype[e] = '0;
        etype_parity[e] = 1'b0;
      end
      for (int p = 0; p < 32; p++) begin
        port[p] = '0;
        port_parity[p] = 1'b0;
      end
      parity_clear();
    endfunction

    function void parity_clear();
      parity_count = '0;
      first_valid = 1'b0;
      first_table = '0;
      first_index = '0;
    endfunction

    function bit [31:0] parity_first_word();
      return {first_valid, 12'd0, first_table, 4'd0, first_index};
    endfunction

    // Counter word as a read returns it, parity bit included
    function bit [63:0] counter_read(bit [9:0] entry);
      bit [62:0] c;
      c = count[entry[9:8]][entry[7:0]];
      return {(^c) ^ count_bad[entry[9:8]][entry[7:0]], c};
    endfunction

    // LOOKUP

    function lookup_t classify(descriptor_t d);
      lookup_t l;
      bit [1:0] format;
      bit [11:0] outer_vid;
      bit [11:0] inner_vid;
      bit [30:0] key;
      bit is_tagged;
      bit [2:0] tag_pcp;
      bit xlate_hit;
      bit [1:0] xlate_way;
      bit [7:0] xlate_rows [4];
      bit [63:0] xe;
      bit mac_hit;
      bit [63:0] me;
      bit etype_hit;
      int etype_winner;
      bit [17:0] pd;
      bit pd_bad;
      bit [11:0] vid;
      bit [9:0] member_row;
      bit member_error;
      bit member_bit;
      bit counter_error;
      bit [1:0] outer_op;
      bit [1:0] inner_op;

      l = '0;
      format = frame_format(d);
      outer_vid = frame_outer_vid(d);
      inner_vid = frame_inner_vid(d);
      key = xlate_key(format, inner_vid, outer_vid, d.port);
      is_tagged = frame_tagged(d);

      // Translation, lowest hitting way
      xlate_hit = 1'b0;
      xlate_way = '0;
      for (int w = 0; w < 4; w++) begin
        bit [63:0] e;
        xlate_rows[w] = xlate_row(w, key);
        e = xlate[w][xlate_rows[w]];
        if (^e) begin
          note_error(l, TABLE_XLATE, {2'd0, 2'(w), xlate_rows[w]});
        end else if (!xlate_hit && e[0] && e[2:1] == format && e[7:3] == d.port && e[19:8] == outer_vid &&
                     e[31:20] == inner_vid) begin
          xlate_hit = 1'b1;
          xlate_way = 2'(w);
        end
      end
      xe = xlate[xlate_way][xlate_rows[xlate_way]];

      // MAC VLAN, lowest hitting way
      mac_hit = 1'b0;
      me = '0;
      for (int w = 0; w < 2; w++) begin
        bit [7:0] row;
        bit [63:0] e;
        row = mac_row(w, d.smac);
        e = mac[w][row];
        if (^e) begin
          note_error(l, TABLE_MAC, {3'd0, 1'(w), row});
        end else if (!mac_hit && e[0] && e[48:1] == d.smac) begin
          mac_hit = 1'b1;
          me = e;
        end
      end

      // EtherType, lowest matching entry
      etype_hit = 1'b0;
      etype_winner = 0;
      for (int e = 0; e < ETYPE_ENTRIES; e++) begin
        bit [79:0] f;
        f = etype[e];
        if ((^f) != etype_parity[e]) begin
          note_error(l, TABLE_ETYPE, 12'(e));
        end else if (!etype_hit && f[0] && ((d.ethertype ^ f[16:1]) & f[32:17]) == 16'd0 && f[33 + d.port]) begin
          etype_hit = 1'b1;
          etype_winner = e;
        end
      end

      // Port default
      pd = port[d.port];
      pd_bad = (^pd) != port_parity[d.port];
      if (pd_bad)
        note_error(l, TABLE_PORT, {7'd0, d.port});

      // Resolution
      tag_pcp = d.otag_valid ? d.otag_tci[15:13] : pd[14:12];
      if (xlate_hit) begin
        l.out.source = 3'd0;
        l.out.vid = xe[43:32];
        l.out.pcp = xe[47] ? xe[46:44] : tag_pcp;
      end else if (is_tagged) begin
        l.out.source = 3'd1;
        l.out.vid = outer_vid;
        l.out.pcp = d.otag_tci[15:13];
      end else if (etype_hit) begin
        l.out.source = 3'd2;
        l.out.vid = etype[etype_winner][76:65];
        l.out.pcp = etype[etype_winner][79:77];
      end else if (mac_hit) begin
        l.out.source = 3'd3;
        l.out.vid = me[60:49];
        l.out.pcp = tag_pcp;
      end else begin
        l.out.source = 3'd4;
        l.out.vid = pd[11:0];
        l.out.pcp = tag_pcp;
      end
      vid = l.out.vid;

      // Membership of the resolved VID
      member_row = vid[11:2];
      member_error = member_bad[member_row];
      member_bit = member[member_row][{vid[1:0], d.port}];
      if (member_error)
        note_error(l, TABLE_MEMBER, {2'd0, member_row});

      // Counter word of the hit
      counter_error = xlate_hit && count_bad[xlate_way][xlate_rows[xlate_way]];
      if (counter_error)
        note_error(l, TABLE_COUNTER, {2'd0, xlate_way, xlate_rows[xlate_way]});

      // Drop
      l.out.drop = 1'b0;
      case (pd[16:15])
        2'd1: if (!is_tagged) l.out.drop = 1'b1;
        2'd2: if (is_tagged) l.out.drop = 1'b1;
        2'd3: l.out.drop = 1'b1;
        default: ;
      endcase
      if (pd[17] && (!member_bit || member_error))
        l.out.drop = 1'b1;
      if (pd_bad)
        l.out.drop = 1'b1;
      l.other_drop = l.out.drop;
      l.reserved_vid = frame_reserved(d);
      if (l.reserved_vid)
        l.out.drop = 1'b1;

      // Tag rewrite
      l.out.otag_valid = d.otag_valid;
      l.out.otag_tpid = d.otag_tpid;
      l.out.otag_tci = d.otag_tci;
      l.out.itag_valid = d.itag_valid;
      l.out.itag_tpid = d.itag_tpid;
      l.out.itag_tci = d.itag_tci;
      if (xlate_hit) begin
        outer_op = xe[49:48];
        inner_op = xe[51:50];
        case (outer_op)
          2'd1: begin
            l.out.otag_valid = 1'b1;
            l.out.otag_tpid = d.otag_valid ? d.otag_tpid : 16'h8100;
            l.out.otag_tci = {l.out.pcp, d.otag_valid ? d.otag_tci[12] : 1'b0, vid};
          end
          2'd2: begin
            l.out.otag_valid = 1'b0;
            l.out.otag_tpid = '0;
            l.out.otag_tci = '0;
          end
          2'd3: begin
            l.out.otag_valid = 1'b1;
            l.out.otag_tpid = 16'h88a8;
            l.out.otag_tci = {l.out.pcp, 1'b0, vid};
            l.out.itag_valid = d.otag_valid;
            l.out.itag_tpid = d.otag_tpid;
            l.out.itag_tci = d.otag_tci;
          end
          default: ;
        endcase
        if (outer_op != 2'd3) begin
          case (inner_op)
            2'd1: begin
              l.out.itag_valid = 1'b1;
              l.out.itag_tpid = d.itag_valid ? d.itag_tpid : 16'h8100;
              l.out.itag_tci = {l.out.pcp, d.itag_valid ? d.itag_tci[12] : 1'b0, vid};
            end
            2'd2: begin
              l.out.itag_valid = 1'b0;
              l.out.itag_tpid = '0;
              l.out.itag_tci = '0;
            end
            default: ;
          endcase
        end
      end

      // Pass-through fields
      l.out.port = d.port;
      l.out.len = d.len;
      l.out.ethertype = d.ethertype;
      l.out.smac = d.smac;
      l.out.meta = d.meta;
      l.out.parity_error = l.error;

      l.hit = xlate_hit;
      l.hit_entry = {xlate_way, xlate_rows[xlate_way]};
      return l;
    endfunction

    // The first failing table in lookup order is kept
    static function void note_error(ref lookup_t l, input bit [2:0] table_id, input bit [11:0] index);
      if (!l.error) begin
        l.first_table = table_id;
        l.first_index = index;
      end
      l.error = 1'b1;
    endfunction

    // A descriptor in acceptance order: lookup, counter update, parity status
    function lookup_t descriptor(descriptor_t d);
      lookup_t l;
      l = classify(d);
      if (l.hit) begin
        bit [62:0] c;
        c = count[l.hit_entry[9:8]][l.hit_entry[7:0]];
        c[27:0] = c[27:0] + 28'd1;
        c[62:28] = c[62:28] + 35'(d.len);
        count[l.hit_entry[9:8]][l.hit_entry[7:0]] = c;
      end
      if (l.error) begin
        if (parity_count != 16'hffff)
          parity_count++;
        if (!first_valid) begin
          first_valid = 1'b1;
          first_table = l.first_table;
          first_index = l.first_index;
        end
      end
      return l;
    endfunction

    // COMMANDS

    static function bit command_valid(bit [31:0] cmd);
      bit [2:0] table_id;
      bit [1:0] op;
      bit [11:0] index;
      table_id = cmd[18:16];
      op = cmd[25:24];
      index = cmd[11:0];
      if (table_id > TABLE_PORT || op == 2'd3)
        return 1'b0;
      if (op == OP_CLEAR && table_id != TABLE_COUNTER)
        return 1'b0;
      case (table_id)
        TABLE_XLATE, TABLE_COUNTER, TABLE_MEMBER: return index < 12'd1024;
        TABLE_MAC: return index < 12'd512;
        TABLE_ETYPE: return index < 12'(ETYPE_ENTRIES);
        TABLE_PORT: return index < 12'd32;
        default: return 1'b0;
      endcase
    endfunction

    // A table whose contents a command changes, and the counter it touches
    static function bit command_changes_table(bit [31:0] cmd);
      return command_valid(cmd) && cmd[25:24] == OP_WRITE && cmd[18:16] != TABLE_COUNTER;
    endfunction

    static function bit command_touches_counter(bit [31:0] cmd);
      return command_valid(cmd) &&
             (cmd[18:16] == TABLE_COUNTER || (cmd[18:16] == TABLE_XLATE && cmd[25:24] == OP_WRITE));
    endfunction

    // Executes a valid command; returns the staging buffer afterwards
    function bit [127:0] command(bit [31:0] cmd, bit [127:0] staging);
      bit [2:0] table_id;
      bit [1:0] op;
      bit [11:0] index;
      bit invert;
      bit [127:0] result;
      table_id = cmd[18:16];
      op = cmd[25:24];
      index = cmd[11:0];
      invert = cmd[28];
      result = staging;
      case (table_id)
        TABLE_XLATE: begin
          if (op == OP_READ) begin
            result = {64'd0, xlate[index[9:8]][index[7:0]]};
          end else begin
            xlate[index[9:8]][index[7:0]] = {(^staging[62:0]) ^ invert, staging[62:0]};
            result = {64'd0, counter_read(index[9:0])};
            count[index[9:8]][index[7:0]] = '0;
            count_bad[index[9:8]][index[7:0]] = 1'b0;
          end
        end
        TABLE_MAC: begin
          if (op == OP_READ)
            result = {64'd0, mac[index[8]][index[7:0]]};
          else
            mac[index[8]][index[7:0]] = {(^staging[62:0]) ^ invert, staging[62:0]};
        end
        TABLE_MEMBER: begin
          if (op == OP_READ) begin
            result = member[index[9:0]];
          end else begin
            member[index[9:0]] = staging;
            member_bad[index[9:0]] = invert;
          end
        end
        TABLE_COUNTER: begin
          result = {64'd0, counter_read(index[9:0])};
          if (op == OP_WRITE) begin
            count[index[9:8]][index[7:0]] = staging[62:0];
            count_bad[index[9:8]][index[7:0]] = invert;
          end else if (op == OP_CLEAR) begin
            count[index[9:8]][index[7:0]] = '0;
            count_bad[index[9:8]][index[7:0]] = 1'b0;
          end
        end
        TABLE_ETYPE: begin
          if (op == OP_READ) begin
            result = '0;
            result[79:0] = etype[index[4:0]];
            result[127] = etype_parity[index[4:0]];
          end else begin
            etype[index[4:0]] = staging[79:0];
            etype_parity[index[4:0]] = (^staging[79:0]) ^ invert;
          end
        end
        TABLE_PORT: begin
          if (op == OP_READ) begin
            result = '0;
            result[17:0] = port[index[4:0]];
            result[127] = port_parity[index[4:0]];
          end else begin
            port[index[4:0]] = staging[17:0];
            port_parity[index[4:0]] = (^staging[17:0]) ^ invert;
          end
        end
        default: ;
      endcase
      return result;
    endfunction

    // ORDER INDEPENDENCE
    // True when the command and the descriptor give the same results in either order, so a
    // descriptor may be sent while the command's slot is not known.
    function bit commutes(bit [31:0] cmd, bit [127:0] staging, descriptor_t d);
      lookup_t lookup_before;
      lookup_t lookup_after;
      bit [9:0] entry;
      bit [63:0] save_xlate;
      bit [62:0] save_count;
      bit save_count_bad;
      bit [63:0] save_mac;
      bit [127:0] save_member;
      bit save_member_bad;
      bit [79:0] save_etype;
      bit save_etype_parity;
      bit [17:0] save_port;
      bit save_port_parity;
      bit [127:0] ignored;

      if (!command_valid(cmd))
        return 1'b1;
      entry = cmd[9:0];
      lookup_before = classify(d);
      if (command_touches_counter(cmd) && lookup_before.hit && lookup_before.hit_entry == entry)
        return 1'b0;
      if (!command_changes_table(cmd))
        return 1'b1;

      save_xlate = xlate[entry[9:8]][entry[7:0]];
      save_count = count[entry[9:8]][entry[7:0]];
      save_count_bad = count_bad[entry[9:8]][entry[7:0]];
      save_mac = mac[entry[8]][entry[7:0]];
      save_member = member[entry];
      save_member_bad = member_bad[entry];
      save_etype = etype[entry[4:0] % ETYPE_ENTRIES];
      save_etype_parity = etype_parity[entry[4:0] % ETYPE_ENTRIES];
      save_port = port[entry[4:0]];
      save_port_parity = port_parity[entry[4:0]];

      ignored = command(cmd, staging);
      lookup_after = classify(d);

      xlate[entry[9:8]][entry[7:0]] = save_xlate;
      count[entry[9:8]][entry[7:0]] = save_count;
      count_bad[entry[9:8]][entry[7:0]] = save_count_bad;
      mac[entry[8]][entry[7:0]] = save_mac;
      member[entry] = save_member;
      member_bad[entry] = save_member_bad;
      etype[entry[4:0] % ETYPE_ENTRIES] = save_etype;
      etype_parity[entry[4:0] % ETYPE_ENTRIES] = save_etype_parity;
      port[entry[4:0]] = save_port;
      port_parity[entry[4:0]] = save_port_parity;

      if (lookup_before != lookup_after)
        return 1'b0;
      if (command_touches_counter(cmd) && lookup_after.hit && lookup_after.hit_entry == entry)
        return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage
