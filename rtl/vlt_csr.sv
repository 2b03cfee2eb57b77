// AXI4-Lite slave on csr_clk with the staging buffer and the command hand-off.
module vlt_csr
  import vlt_pkg::*;
#(
  parameter int ETYPE_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Core side, read directly because the clocks are synchronous
  output logic         command_request,
  output logic [31:0]  command_word,
  output logic [127:0] staging_data,
  output logic         parity_clear,
  input  logic         busy,
  input  logic         core_ready,
  input  logic         core_reset,      // second flop of the core reset synchronizer
  input  logic [127:0] result,
  input  logic [15:0]  parity_count,
  input  logic [31:0]  parity_first
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // REGISTER MAP
  localparam logic [2:0] REG_COMMAND = 3'd4;
  localparam logic [2:0] REG_STATUS = 3'd5;
  localparam logic [2:0] REG_PARITY_COUNT = 3'd6;
  localparam logic [2:0] REG_PARITY_FIRST = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    COMMAND_WAIT,
    COMMAND_RUN,
    WRITE_RESPONSE,
    READ_RESPONSE
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // HELD TRANSFERS
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic [15:2] aw_address;
  logic [15:2] ar_address;
  logic [31:0] w_data;
  logic [3:0] w_strobe;
  logic awready_q;
  logic wready_q;
  logic arready_q;

  assign axi_awready = awready_q & ~reset;
  assign axi_wready = wready_q & ~reset;
  assign axi_arready = arready_q & ~reset;

  // SERVICE DECODE
  logic serve_write;
  logic serve_read;
  logic write_mapped;
  logic read_mapped;
  logic [2:0] write_register;
  logic [2:0] read_register;

  assign serve_write = (phase == IDLE) & aw_held & w_held;
  assign serve_read = (phase == IDLE) & ar_held & ~(aw_held & w_held);
  assign write_mapped = (aw_address[15:5] == 11'd0);
  assign read_mapped = (ar_address[15:5] == 11'd0);
  assign write_register = aw_address[4:2];
  assign read_register = ar_address[4:2];

  // COMMAND CHECK
  // A command that cannot be executed is answered at once and never reaches the core.
  logic [11:0] new_index;
  logic [2:0] new_table;
  logic [1:0] new_op;
  logic index_in_range;
  logic command_legal;
  logic returns_data;

  assign new_index = w_data[11:0];
  assign new_table = w_data[18:16];
  assign new_op = w_data[25:24];

  // CORE STATE
  // Not ready wins over a fallen BUSY, so a command that a core reset
  // overtook ends with SLVERR.
  logic core_alive;

  assign core_alive = core_ready & ~core_reset;

  // A complete write held while the core is in reset or initialization,
  // behind a response that the master has not yet taken, was accepted
  // before the core reset. A command in it ends with SLVERR when it is
  // served and never reaches the core.
  logic write_overtaken;

  always_comb begin
    case (new_table)
      TABLE_XLATE: index_in_range = (new_index < 12'd1024);
      TABLE_MAC: index_in_range = (new_index < 12'd512);
      TABLE_MEMBER: index_in_range = (new_index < 12'd1024);
      TABLE_COUNTER: index_in_range = (new_index < 12'd1024);
      TABLE_ETYPE: index_in_range = (new_index < 12'(ETYPE_ENTRIES));
      TABLE_PORT: index_in_range = (new_index < 12'd32);
      default: index_in_range = 1'b0;
    endcase
  end

  assign command_legal = index_in_range & (new_op != 2'd3) & ((new_op != OP_CLEAR) | (new_table == TABLE_COUNTER));
  assign returns_data = (command_word[25:24] == OP_READ) | (command_word[18:16] == TABLE_COUNTER) | (command_word[18:16] == TABLE_XLATE);

  // TRANSACTION SEQUENCE
  logic write_done;
  logic read_done;
  logic copy_result;
  logic [1:0] write_response;
  logic request_next;

  always_comb begin
    phase_next = phase;
    write_done = 1'b0;
    write_response = RESP_OKAY;
    copy_result = 1'b0;
    request_next = command_request;
    read_done = 1'b0;

    case (phase)
      IDLE: begin
        if (serve_write) begin
          write_done = 1'b1;
          if (!write_mapped) begin
            write_response = RESP_SLVERR;
            phase_next = WRITE_RESPONSE;
          end else if (write_register == REG_COMMAND) begin
            if (command_legal & ~write_overtaken) begin
              request_next = 1'b1;
              phase_next = COMMAND_WAIT;
            end else begin
              write_response = RESP_SLVERR;
              phase_next = WRITE_RESPONSE;
            end
          end else begin
            phase_next = WRITE_RESPONSE;
          end
        end else if (serve_read) begin
          read_done = 1'b1;
          phase_next = READ_RESPONSE;
        end
      end

      // The request is held until the core raises BUSY.
      COMMAND_WAIT: begin
        if (!core_alive) begin
          request_next = 1'b0;
          write_response = RESP_SLVERR;
          phase_next = WRITE_RESPONSE;
        end else if (busy) begin
          request_next = 1'b0;
          phase_next = COMMAND_RUN;
        end
      end

      COMMAND_RUN: begin
        if (!core_alive) begin
          write_response = RESP_SLVERR;
          phase_next = WRITE_RESPONSE;
        end else if (!busy) begin
          copy_result = returns_data;
          phase_next = WRITE_RESPONSE;
        end
      end

      WRITE_RESPONSE: begin
        if (axi_bready) begin
          phase_next = IDLE;
        end
      end

      READ_RESPONSE: begin
        if (axi_rready) begin
          phase_next = IDLE;
        end
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // READ DATA
  logic [31:0] read_value;
  logic [1:0] read_response;

  always_comb begin
    read_value = '0;
    read_response = RESP_OKAY;
    if (!read_mapped) begin
      read_response = RESP_SLVERR;
    end else begin
      case (read_register)
        3'd0: read_value = staging_data[31:0];
        3'd1: read_value = staging_data[63:32];
        3'd2: read_value = staging_data[95:64];
        3'd3: read_value = staging_data[127:96];
        REG_COMMAND: read_value = command_word;
        REG_STATUS: read_value = {16'd0, 8'(ETYPE_ENTRIES), 6'd0, busy, core_ready};
        REG_PARITY_COUNT: read_value = {16'd0, parity_count};
        REG_PARITY_FIRST: read_value = parity_first;
      endcase
    end
  end

  // READY FLOPS
  // Ready never follows a valid input in the same cycle. It stays low while
  // a command is in flight and while the core is in reset or initialization.
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic allow;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign aw_held_next = (aw_held & ~write_done) | aw_take;
  assign w_held_next = (w_held & ~write_done) | w_take;
  assign ar_held_next = (ar_held & ~read_done) | ar_take;
  assign allow = core_alive & ~busy & (phase_next != COMMAND_WAIT) & (phase_next != COMMAND_RUN);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      command_request <= 1'b0;
      write_overtaken <= 1'b0;
      parity_clear <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      phase <= phase_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      awready_q <= allow & ~aw_held_next;
      wready_q <= allow & ~w_held_next;
      arready_q <= allow & ~ar_held_next;
      command_request <= request_next;
      write_overtaken <= aw_held & w_held & ~write_done & (write_overtaken | ~core_alive);
      parity_clear <= serve_write & write_mapped & (write_register == REG_PARITY_COUNT);

      axi_bvalid <= (phase_next == WRITE_RESPONSE);
      axi_rvalid <= (phase_next == READ_RESPONSE);

      if (phase != WRITE_RESPONSE) begin
        axi_bresp <= write_response;
      end

      if (read_done) begin
        axi_rresp <= read_response;
        axi_rdata <= read_value;
      end
    end
  end

  // ADDRESS AND DATA CAPTURE
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_address <= axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strobe <= axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= axi_araddr[15:2];
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      command_word <= '0;
    end else if (serve_write & write_mapped & (write_register == REG_COMMAND)) begin
      command_word <= w_data;
    end
  end

  // STAGING BUFFER
  // One gate per word. Bytes follow the write strobes.
  for (genvar word = 0; word < 4; word++) begin : g_staging
    logic word_write;
    logic word_clock;
    logic [31:0] word_q;
    logic [31:0] byte_mask;

    assign word_write = serve_write & write_mapped & (write_register == word[2:0]);
    assign byte_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};

    vlt_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_write | copy_result | reset),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (reset) begin
        word_q <= '0;
      end else if (copy_result) begin
        word_q <= result[32*word +: 32];
      end else begin
        word_q <= (word_q & ~byte_mask) | (w_data & byte_mask);
      end
    end

    assign staging_data[32*word +: 32] = word_q;
  end

endmodule
