// ============================================================================
// cwr_regs.sv : register file, status counters and table link
// ============================================================================

module cwr_regs
  import cwr_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // Handshake with the register clock domain
  input  logic                                        request_level,
  input  logic                                        command_we,
  input  logic [CFG_ADDR_WIDTH-1:0]                   command_addr,
  input  logic [CFG_DATA_WIDTH-1:0]                   command_wdata,
  output logic                                        acknowledge_level,
  output logic [CFG_DATA_WIDTH-1:0]                   response_data,

  // Configuration
  output logic [CHANNELS*PROFILES*COST_WIDTH-1:0]     cost,
  output logic [GROUPS*CHANNELS*RELOAD_WIDTH-1:0]     reload,
  output logic [CHANNELS-1:0]                         channel_enable,
  output logic                                        rba_write_enable,
  output logic [SG_WIDTH-1:0]                         rba_write_group,
  output logic [TGROUPS*FDX_CHANNELS-1:0]             rba_write_data,

  // Read-only state
  input  logic [SYMBOL_WIDTH-1:0]                     symbol,
  input  logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0]      rba_shadow,
  input  logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0]      rba_active,
  input  logic [GROUPS*CHANNELS*CAP_WIDTH-1:0]        capacity,

  // Status events
  input  logic [GROUPS-1:0]                           frame_pulse,
  input  logic [GROUPS-1:0]                           length_error_pulse,
  input  logic [GROUPS-1:0]                           drop_pulse,
  input  logic [GROUPS-1:0]                           gap_pulse,
  input  logic [CHANNELS-1:0]                         cw_valid,
  input  logic [CHANNELS-1:0]                         cw_ready,
  input  logic [CHANNELS-1:0]                         cw_eop,

  // Table link
  output logic [CHANNELS-1:0]                         tbl_req,
  output logic                                        tbl_we,
  output logic [7:0]                                  tbl_addr,
  output logic [63:0]                                 tbl_wdata,
  input  logic [CHANNELS-1:0]                         tbl_ack,
  input  logic [CHANNELS*64-1:0]                      tbl_rdata
);

  localparam logic [7:0] COST_RESET = 8'd16;
  localparam int RBA_WIDTH = TGROUPS * FDX_CHANNELS;
  localparam int STATUS_WIDTH = 16;
  localparam int CHANNEL_ALL = 7;

  // ==========================================================================
  // Command capture
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    TABLE,
    TABLE_DONE,
    HOLD
  } state_t;

  state_t                    state;
  logic                      request_sync;
  logic                      aborted;
  logic                      write;
  logic [CFG_ADDR_WIDTH-1:0] address;
  logic [CFG_DATA_WIDTH-1:0] write_data;
  logic                      finish;

  cwr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // Command bits are sampled only once the synchronized request is seen, so
  // they have been stable for at least a core cycle.
  logic command_clk;

  cwr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      ((state == IDLE) & request_sync & ~acknowledge_level),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write <= command_we;
    address <= command_addr;
    write_data <= command_wdata;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       hit_id;
  logic       hit_symbol;
  logic       hit_channel_enable;
  logic       hit_shadow;
  logic       hit_active;
  logic       hit_reload;
  logic       hit_capacity;
  logic       hit_cost;
  logic       hit_table;
  logic       hit_status;
  logic       hit_codeword;
  logic [2:0] table_register;

  assign hit_id = address == 12'h000;
  assign hit_symbol = address == 12'h001;
  assign hit_channel_enable = address == 12'h002;
  assign hit_shadow = address[11:2] == 10'h004;
  assign hit_active = address[11:2] == 10'h005;
  assign hit_reload = (address[11:5] == 7'h01) && (address[2:0] < 3'(CHANNELS));
  assign hit_capacity = (address[11:5] == 7'h02) && (address[2:0] < 3'(CHANNELS));
  assign hit_cost = (address[11:7] == 5'h01) && (address[6:4] < 3'(CHANNELS));
  assign hit_table = address[11:3] == 9'h020;
  assign hit_status = address[11:4] == 8'h20;
  assign hit_codeword = (address[11:3] == 9'h044) && (address[2:0] < 3'(CHANNELS));
  assign table_register = address[2:0];

  logic [CAP_WIDTH-1:0] capacity_entry [GROUPS][CHANNELS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        capacity_entry[g][c] = capacity[(g*CHANNELS + c)*CAP_WIDTH +: CAP_WIDTH];
      end
    end
  end

  // Channel fields clamped to the six channels, so no read passes an end
  logic [2:0] low_channel;
  logic [2:0] cost_channel;
  logic [2:0] link_channel;

  assign low_channel = (address[2:0] < 3'(CHANNELS)) ? address[2:0] : 3'd0;
  assign cost_channel = (address[6:4] < 3'(CHANNELS)) ? address[6:4] : 3'd0;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [COST_WIDTH-1:0]   cost_entry   [CHANNELS][PROFILES];
  logic [RELOAD_WIDTH-1:0] reload_entry [GROUPS][CHANNELS];
  logic [10:0]             table_index;
  logic [31:0]             table_wdata_low;
  logic [31:0]             table_wdata_high;
  logic [63:0]             table_rdata;
  logic                    register_write;

  assign register_write = (state == DECODE) & write;

  // Channel enables stay on the free-running clock with the write as a data
  // enable, so that a metal-only change can map them onto spare scan flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_enable <= '1;
    end else if (register_write & hit_channel_enable) begin
      channel_enable <= write_data[CHANNELS-1:0];
    end
  end

  // Each configuration word has its own clock gate, opened by its write and
  // by the reset.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_cost_channel
    for (genvar p = 0; p < PROFILES; p++) begin : g_cost_profile
      logic                  cost_clk;
      logic [COST_WIDTH-1:0] entry;

      assign cost_entry[c][p] = entry;

      cwr_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (register_write & hit_cost & (address[6:4] == 3'(c)) & (address[3:0] == 4'(p)))),
        .test_enable (scan_en),
        .gated_clk   (cost_clk)
      );

      always_ff @(posedge cost_clk) begin
        if (!rst_n) begin
          entry <= COST_RESET;
        end else begin
          entry <= write_data[COST_WIDTH-1:0];
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_reload_group
    for (genvar c = 0; c < CHANNELS; c++) begin : g_reload_channel
      logic                    reload_clk;
      logic [RELOAD_WIDTH-1:0] entry;

      assign reload_entry[g][c] = entry;

      cwr_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (register_write & hit_reload & (address[4:3] == 2'(g)) & (address[2:0] == 3'(c)))),
        .test_enable (scan_en),
        .gated_clk   (reload_clk)
      );

      always_ff @(posedge reload_clk) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= write_data[RELOAD_WIDTH-1:0];
        end
      end
    end
  end

  // Table staging registers
  logic [2:0] table_clk;

  for (genvar r = 0; r < 3; r++) begin : g_table_gate
    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (register_write & hit_table & (table_register == 3'(r)))),
      .test_enable (scan_en),
      .gated_clk   (table_clk[r])
    );
  end

  always_ff @(posedge table_clk[0]) begin
    if (!rst_n) begin
      table_index <= '0;
    end else begin
      table_index <= write_data[10:0];
    end
  end

  always_ff @(posedge table_clk[1]) begin
    if (!rst_n) begin
      table_wdata_low <= '0;
    end else begin
      table_wdata_low <= write_data;
    end
  end

  always_ff @(posedge table_clk[2]) begin
    if (!rst_n) begin
      table_wdata_high <= '0;
    end else begin
      table_wdata_high <= write_data;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PROFILES; p++) begin
        cost[(c*PROFILES + p)*COST_WIDTH +: COST_WIDTH] = cost_entry[c][p];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        reload[(g*CHANNELS + c)*RELOAD_WIDTH +: RELOAD_WIDTH] = reload_entry[g][c];
      end
    end
  end

  assign rba_write_enable = register_write & hit_shadow;
  assign rba_write_group = address[1:0];
  assign rba_write_data = write_data[RBA_WIDTH-1:0];

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic [31:0]             frame_count        [GROUPS];
  logic [STATUS_WIDTH-1:0] length_error_count [GROUPS];
  logic [STATUS_WIDTH-1:0] drop_count         [GROUPS];
  logic [STATUS_WIDTH-1:0] gap_count          [GROUPS];
  logic [31:0]             codeword_count     [CHANNELS];
  logic [CHANNELS-1:0]     codeword_sent;

  // Counters are clocked only when they count
  for (genvar g = 0; g < GROUPS; g++) begin : g_status
    logic [3:0]              status_clk;
    logic [3:0]              status_event;
    logic [31:0]             frames;
    logic [STATUS_WIDTH-1:0] length_errors;
    logic [STATUS_WIDTH-1:0] drops;
    logic [STATUS_WIDTH-1:0] gaps;

    assign status_event = {gap_pulse[g], drop_pulse[g], length_error_pulse[g], frame_pulse[g]};
    assign frame_count[g] = frames;
    assign length_error_count[g] = length_errors;
    assign drop_count[g] = drops;
    assign gap_count[g] = gaps;

    for (genvar k = 0; k < 4; k++) begin : g_gate
      cwr_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | status_event[k]),
        .test_enable (scan_en),
        .gated_clk   (status_clk[k])
      );
    end

    always_ff @(posedge status_clk[0]) begin
      if (!rst_n) begin
        frames <= '0;
      end else begin
        frames <= frames + 32'd1;
      end
    end

    always_ff @(posedge status_clk[1]) begin
      if (!rst_n) begin
        length_errors <= '0;
      end else begin
        length_errors <= length_errors + STATUS_WIDTH'(1);
      end
    end

    always_ff @(posedge status_clk[2]) begin
      if (!rst_n) begin
        drops <= '0;
      end else begin
        drops <= drops + STATUS_WIDTH'(1);
      end
    end

    always_ff @(posedge status_clk[3]) begin
      if (!rst_n) begin
        gaps <= '0;
      end else begin
        gaps <= gaps + STATUS_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_sent <= '0;
    end else begin
      codeword_sent <= cw_valid & cw_ready & cw_eop;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_codeword
    logic        codeword_clk;
    logic [31:0] codewords;

    assign codeword_count[c] = codewords;

    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | codeword_sent[c]),
      .test_enable (scan_en),
      .gated_clk   (codeword_clk)
    );

    always_ff @(posedge codeword_clk) begin
      if (!rst_n) begin
        codewords <= '0;
      end else begin
        codewords <= codewords + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_symbol) begin
      read_value = 32'(symbol);
    end
    if (hit_channel_enable) begin
      read_value = 32'(channel_enable);
    end
    if (hit_shadow) begin
      read_value = 32'(rba_shadow[int'(address[1:0])*RBA_WIDTH +: RBA_WIDTH]);
    end
    if (hit_active) begin
      read_value = 32'(rba_active[int'(address[1:0])*RBA_WIDTH +: RBA_WIDTH]);
    end
    if (hit_reload) begin
      read_value = 32'(reload_entry[address[4:3]][low_channel]);
    end
    if (hit_capacity) begin
      read_value = 32'(capacity_entry[address[4:3]][low_channel]);
    end
    if (hit_cost) begin
      read_value = 32'(cost_entry[cost_channel][address[3:0]]);
    end
    if (hit_table) begin
      case (table_register)
        3'd0: read_value = 32'(table_index);
        3'd1: read_value = table_wdata_low;
        3'd2: read_value = table_wdata_high;
        3'd5: read_value = table_rdata[63:32];
        default: ;
      endcase
    end
    if (hit_status) begin
      case (address[1:0])
        2'd0: read_value = frame_count[address[3:2]];
        2'd1: read_value = 32'(length_error_count[address[3:2]]);
        2'd2: read_value = 32'(drop_count[address[3:2]]);
        default: read_value = 32'(gap_count[address[3:2]]);
      endcase
    end
    if (hit_codeword) begin
      read_value = codeword_count[low_channel];
    end
  end

  // The address is stable from DECODE on, so the read is registered once
  // before the response picks it up in SELECT.
  logic [31:0] read_value_held;

  always_ff @(posedge clk) begin
    read_value_held <= read_value;
  end

  // ==========================================================================
  // Table link
  // ==========================================================================

  logic [CHANNELS-1:0]  link_ack;
  logic [CHANNELS-1:0]  link_select;
  logic [63:0]          link_chain [CHANNELS];
  logic [63:0]          link_merged;
  logic [2:0]           table_channel;
  logic                 table_write;
  logic                 table_read;
  logic                 table_access;
  logic [CHANNELS-1:0]  table_targets;

  assign table_channel = table_index[10:8];
  assign link_channel = (table_channel < 3'(CHANNELS)) ? table_channel : 3'd0;

  // Read data of the channel that was asked. Partitions stand in rows along
  // the channels (channels 0 to 3 along the south channel, 4 and 5 along the
  // middle one), and each row's stages form a chain from its east end, so
  // that one word of read data passes along each row. LINK_ROW_END marks the
  // channel at the east end of each row.
  localparam logic [CHANNELS-1:0] LINK_ROW_END = CHANNELS'(6'b101000);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      link_select[c] = (link_channel == 3'(c));
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_link_merge
    logic [63:0] chain_in;

    if (c == CHANNELS - 1) begin : g_last
      assign chain_in = '0;
    end else begin : g_next
      assign chain_in = LINK_ROW_END[c] ? '0 : link_chain[c+1];
    end

    cwr_link_merge u_merge (
      .select    (link_select[c]),
      .data      (tbl_rdata[c*64 +: 64]),
      .chain_in  (chain_in),
      .chain_out (link_chain[c])
    );
  end

  // The head of each row, at its west end, is channel 0 or the channel after
  // a row's east end.
  always_comb begin
    link_merged = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (c == 0 || LINK_ROW_END[(c+CHANNELS-1)%CHANNELS]) begin
        link_merged = link_merged | link_chain[c];
      end
    end
  end
  assign table_write = write & hit_table & (table_register == 3'd2);
  assign table_read = ~write & hit_table & (table_register == 3'd4);

  always_comb begin
    table_targets = '0;
    if (table_channel == 3'(CHANNEL_ALL)) begin
      table_targets = table_write ? '1 : '0;
    end else if (table_channel < 3'(CHANNELS)) begin
      table_targets[table_channel] = 1'b1;
    end
  end

  assign table_access = (table_write | table_read) & (table_targets != '0);

  // Acknowledges are registered before use. Read data is taken straight
  // into the entry register from the one channel that was asked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ack <= '0;
    end else begin
      link_ack <= tbl_ack;
    end
  end

  // Each request drops in the cycle after its registered acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= '0;
      tbl_we <= 1'b0;
    end else begin
      if (state == DECODE && table_access) begin
        tbl_req <= table_targets;
        tbl_we <= table_write;
      end else begin
        tbl_req <= tbl_req & ~link_ack;
      end
    end
  end

  assign tbl_addr = table_index[7:0];
  assign tbl_wdata = {table_wdata_high, table_wdata_low};

  logic table_rdata_clk;

  cwr_clock_gate u_table_rdata_gate (
    .clk         (clk),
    .enable      (~rst_n | ((state == TABLE) & table_read & tbl_ack[link_channel])),
    .test_enable (scan_en),
    .gated_clk   (table_rdata_clk)
  );

  always_ff @(posedge table_rdata_clk) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else begin
      table_rdata <= link_merged;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // An access whose request fell while it ran (a register port reset) is
  // completed but not acknowledged.
  assign finish = (state == SELECT) | (state == TABLE_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      acknowledge_level <= 1'b0;
      response_data <= '0;
    end else begin
      if (state != IDLE && state != HOLD && !request_sync) begin
        aborted <= 1'b1;
      end

      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (request_sync && !acknowledge_level) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= table_access ? TABLE : SELECT;
        end
        TABLE: begin
          if ((tbl_req & ~link_ack) == '0) begin
            state <= TABLE_DONE;
          end
        end
        HOLD: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: ;
      endcase

      if (finish) begin
        if (aborted || !request_sync) begin
          state <= IDLE;
        end else begin
          acknowledge_level <= 1'b1;
          response_data <= (state == TABLE_DONE) ? (table_read ? table_rdata[31:0] : '0) : read_value_held;
          state <= HOLD;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  link_request_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((tbl_req != '0) && ($past(tbl_req) != '0)) |-> ($stable(tbl_addr) && $stable(tbl_wdata) && $stable(tbl_we)));

endmodule
