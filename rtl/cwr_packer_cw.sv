// ============================================================================
// cwr_packer_cw.sv : codeword builder of the four service groups
// ============================================================================

module cwr_packer_cw (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        scan_en,

  // Transfer from the ingress FIFO
  input  logic        transfer_valid,
  input  logic        transfer_marker,
  input  logic        transfer_sop,
  input  logic [31:0] transfer_data,
  input  logic [1:0]  transfer_bytes,
  input  logic [1:0]  transfer_sg,
  input  logic [3:0]  transfer_profile,
  input  logic [1:0]  transfer_tgroup,
  input  logic [3:0]  transfer_symbol,
  input  logic [10:0] transfer_limit,
  output logic        transfer_ready,

  // Pipeline hold from word assembly
  input  logic        hold,

  // Placement command to the aligner
  output logic        command_valid,
  output logic [1:0]  command_group,
  output logic [31:0] command_data,
  output logic [2:0]  command_offset,
  output logic [2:0]  command_bytes,
  output logic        command_complete,
  output logic        command_overflow,
  output logic [7:0]  command_address,

  // Buffer occupancy
  input  logic [3:0][8:0] read_pointer,
  output logic [3:0][8:0] allocation_end,

  // Closed codewords, one queue per group
  output logic [3:0]        descriptor_valid,
  output logic [3:0]        descriptor_next_valid,
  output logic [3:0][3:0]   descriptor_next_symbol,
  output logic [3:0][10:0]  descriptor_length,
  output logic [3:0][10:0]  descriptor_start,
  output logic [3:0][3:0]   descriptor_profile,
  output logic [3:0][1:0]   descriptor_tgroup,
  output logic [3:0][3:0]   descriptor_symbol,
  output logic [3:0]        descriptor_shortened,
  input  logic [3:0]        descriptor_pop,

  // Words of the codewords closed in the cycle before, NCP words included
  output logic [3:0][7:0]   closed_words,
  output logic [3:0]        closed_symbol
);

  import cwr_pkg::*;

  localparam int DESCRIPTOR_WIDTH = 33;
  localparam int SPILL_WIDTH = DESCRIPTOR_WIDTH + 2;
  localparam int DEPTH = DESCRIPTOR_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam int COUNT_WIDTH = $clog2(SPILL_DEPTH + 1);
  localparam logic [10:0] NO_START = 11'd2047;

  // ==========================================================================
  // Open codeword of each group
  // ==========================================================================

  logic [3:0]       open;
  logic [3:0][10:0] count;
  logic [3:0][10:0] room;
  logic [3:0][10:0] limit;
  logic [3:0][10:0] start;
  logic [3:0][8:0]  word_address;
  logic [3:0][2:0]  lane;
  logic [3:0][3:0]  profile;
  logic [3:0][1:0]  tgroup;
  logic [3:0][3:0]  symbol;
  logic [10:0]      frame_limit;

  // ==========================================================================
  // Placement of the transfer
  // ==========================================================================

  logic [1:0]  group;
  logic        beat;
  logic        marker;
  logic [2:0]  bytes;
  logic [10:0] limit_now;
  logic        header_change;
  logic        opening;
  logic [2:0]  offset_now;
  logic        full_close;
  logic [2:0]  first_part;
  logic [2:0]  second_part;
  logic [3:0]  beat_end;
  logic [10:0] start_now;
  logic [10:0] length_full;

  assign group = transfer_sg;
  assign beat = transfer_valid & ~transfer_marker;
  assign marker = transfer_valid & transfer_marker;
  assign bytes = {1'b0, transfer_bytes} + 3'd1;
  assign limit_now = transfer_sop ? transfer_limit : frame_limit;

  // Profile, tgroup or symbol change closes the open codeword first
  assign header_change = transfer_sop & open[group]
    & ({profile[group], tgroup[group], symbol[group]} != {transfer_profile, transfer_tgroup, transfer_symbol});
  assign opening = ~open[group] | header_change;
  assign offset_now = lane[group];

  // A size of at least 8 bytes never fills on the beat that opens it
  assign full_close = ~opening & (room[group][10:3] == '0) & (room[group][2:0] <= bytes);
  assign first_part = full_close ? room[group][2:0] : bytes;
  assign second_part = bytes - first_part;

  // Bytes of one group follow one another in its buffer across codeword
  // ends, so a beat lands at the write position whatever it closes.
  assign beat_end = {1'b0, offset_now} + {1'b0, bytes};

  assign start_now = (transfer_sop & ~opening & (start[group] == NO_START)) ? count[group] : start[group];
  assign length_full = limit[group];

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic [3:0] queue_full;
  logic [3:0] spill_waiting;
  logic [3:0] spill_needed;
  logic [3:0] spill_blocked;
  logic [3:0] marker_spills;
  logic       marker_shared;
  logic [3:0] marker_first;
  logic       marker_split;
  logic       marker_stall;
  logic       spill_full;
  logic [3:0] nearly_full;
  logic       stall;
  logic       accept;

  // A close goes to the shared store while its group's queue is full or the
  // group has entries there, so that each group keeps its order. The store
  // takes one close a cycle, so a marker that would spill several groups
  // waits, and closes the first of them in each cycle until one is left.
  assign spill_needed = queue_full | spill_waiting;
  assign spill_blocked = spill_needed & {4{spill_full}};
  assign marker_spills = open & spill_needed;
  assign marker_shared = (marker_spills[0] & |marker_spills[3:1])
                       | (marker_spills[1] & |marker_spills[3:2])
                       | (marker_spills[2] & marker_spills[3]);
  assign marker_first = marker_spills & ~(marker_spills - 4'd1);
  assign marker_split = marker & ~hold & marker_shared & ~spill_full;
  assign marker_stall = |(open & spill_blocked) | marker_shared;
  assign stall = beat ? (spill_blocked[group] | nearly_full[group]) : marker_stall;
  assign transfer_ready = ~hold & ~stall;
  assign accept = transfer_valid & transfer_ready;

  // ==========================================================================
  // Closes
  // ==========================================================================

  logic [3:0] close;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (marker) begin
        close[g] = (accept & open[g]) | (marker_split & marker_first[g]);
      end else begin
        close[g] = accept & (group == 2'(g)) & (header_change | full_close);
      end
    end
  end

  // ==========================================================================
  // Group state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      count <= '0;
      word_address <= '0;
      lane <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if ((marker & accept) | (marker_split & marker_first[g])) begin
          open[g] <= 1'b0;
          count[g] <= '0;
        end else if (beat & accept & (group == 2'(g))) begin
          word_address[g] <= word_address[g] + 9'(beat_end[3]);
          lane[g] <= beat_end[2:0];
          if (full_close) begin
            open[g] <= second_part != '0;
            count[g] <= 11'(second_part);
          end else begin
            open[g] <= 1'b1;
            if (opening) begin
              count[g] <= 11'(bytes);
            end else begin
              count[g] <= count[g] + 11'(bytes);
            end
          end
        end
      end
    end
  end

  // Header, size and start of the open codeword
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (beat & accept & (group == 2'(g))) begin
        if (full_close) begin
          room[g] <= limit_now - 11'(second_part);
          limit[g] <= limit_now;
          start[g] <= NO_START;
        end else if (opening) begin
          room[g] <= limit_now - 11'(bytes);
          limit[g] <= limit_now;
          start[g] <= transfer_sop ? 11'd0 : NO_START;
        end else begin
          room[g] <= room[g] - 11'(bytes);
          start[g] <= start_now;
        end
        if (transfer_sop) begin
          profile[g] <= transfer_profile;
          tgroup[g] <= transfer_tgroup;
          symbol[g] <= transfer_symbol;
        end
      end
    end
    if (beat & accept & transfer_sop) begin
      frame_limit <= transfer_limit;
    end
  end

  // ==========================================================================
  // Placement command
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (!hold) begin
      command_valid <= beat & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      command_group <= group;
      command_data <= transfer_data;
      command_offset <= offset_now;
      command_bytes <= bytes;
      command_complete <= beat_end[3];
      command_overflow <= beat_end > 4'd8;
      command_address <= word_address[group][7:0];
    end
  end

  // ==========================================================================
  // Buffer occupancy
  // ==========================================================================

  logic [3:0][8:0] occupancy;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      allocation_end[g] = word_address[g] + 9'(lane[g] != '0);
      occupancy[g] = allocation_end[g] - read_pointer[g];
    end
  end

  // Registered, so the margin covers one beat more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nearly_full <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        nearly_full[g] <= occupancy[g] >= 9'(BUFFER_WORDS - BUFFER_MARGIN);
      end
    end
  end

  // ==========================================================================
  // Closed codewords
  // ==========================================================================

  logic [3:0][DESCRIPTOR_WIDTH-1:0] closing;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (beat & (group == 2'(g)) & full_close) begin
        closing[g] = {length_full, start_now, profile[g], tgroup[g], symbol[g], 1'b0};
      end else begin
        closing[g] = {count[g], start[g], profile[g], tgroup[g], symbol[g], 1'b1};
      end
    end
  end

  // ==========================================================================
  // Words closed
  // ==========================================================================

  // Closes in one cycle share a symbol, since a marker closes every open
  // codeword of its symbol
  logic [3:0] symbol_now;

  always_comb begin
    symbol_now = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (close[g]) begin
        symbol_now = closing[g][4:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_words <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        closed_words[g] <= close[g] ? 8'd1 + 8'((closing[g][32:22] + 11'd7) >> 3) : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    closed_symbol <= symbol_now;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_close_symbol
    close_symbols : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      ~close[g] | (closing[g][4:1] == symbol_now));
  end

  // ==========================================================================
  // Shared store
  // ==========================================================================

  logic [3:0]                   to_spill;
  logic                         spill_write;
  logic [SPILL_WIDTH-1:0]       spill_entry;
  logic                         spill_valid;
  logic [SPILL_WIDTH-1:0]       spill_head;
  logic [1:0]                   spill_group;
  logic [3:0]                   drain;
  logic [3:0][COUNT_WIDTH-1:0]  spill_count;

  assign to_spill = close & spill_needed;
  assign spill_write = |to_spill;

  always_comb begin
    spill_entry = '0;
    for (int g = 0; g < GROUPS; g++) begin
      spill_entry |= {2'(g), closing[g]} & {SPILL_WIDTH{to_spill[g]}};
    end
  end

  cwr_packer_spill #(
    .DEPTH (SPILL_DEPTH)
  ) u_spill (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .write        (spill_write),
    .write_entry  (spill_entry),
    .full         (spill_full),
    .head_valid   (spill_valid),
    .head_entry   (spill_head),
    .pop          (|drain)
  );

  assign spill_group = spill_head[SPILL_WIDTH-1 -: 2];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      drain[g] = spill_valid & (spill_group == 2'(g)) & ~queue_full[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_count <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        spill_count[g] <= spill_count[g] + COUNT_WIDTH'(to_spill[g]) - COUNT_WIDTH'(drain[g]);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_waiting
    assign spill_waiting[g] = spill_count[g] != '0;
  end

  // ==========================================================================
  // Queues of the four groups
  // ==========================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : g_queue
    logic [DESCRIPTOR_WIDTH-1:0] entries [DEPTH];
    logic [DESCRIPTOR_WIDTH-1:0] push_entry;
    logic [POINTER_WIDTH-1:0]    write_pointer;
    logic [POINTER_WIDTH-1:0]    read_pointer_queue;
    logic [FILL_WIDTH-1:0]       fill;
    logic                        push;
    logic                        pop;

    // While the group has entries in the store, only the store writes here
    assign push = (close[g] & ~spill_needed[g]) | drain[g];
    assign push_entry = spill_waiting[g] ? spill_head[DESCRIPTOR_WIDTH-1:0] : closing[g];

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic                        entry_clk;
      logic [DESCRIPTOR_WIDTH-1:0] entry;

      cwr_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == POINTER_WIDTH'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_entry;
      end

      assign entries[index] = entry;
    end

    assign pop = descriptor_pop[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer_queue <= '0;
        fill <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_WIDTH'(push);
        read_pointer_queue <= read_pointer_queue + POINTER_WIDTH'(pop);
        fill <= fill + FILL_WIDTH'(push) - FILL_WIDTH'(pop);
      end
    end

    logic [DESCRIPTOR_WIDTH-1:0] next_entry;

    assign queue_full[g] = fill == FILL_WIDTH'(DEPTH);
    assign descriptor_valid[g] = fill != '0;
    assign descriptor_next_valid[g] = fill > FILL_WIDTH'(1);
    assign {descriptor_length[g], descriptor_start[g], descriptor_profile[g],
            descriptor_tgroup[g], descriptor_symbol[g], descriptor_shortened[g]} = entries[read_pointer_queue];

    // Only the symbol of the next codeword is needed, for the read-out's
    // choice of sending its NCP word behind the last word of this one
    assign next_entry = entries[read_pointer_queue + 1'b1];
    assign descriptor_next_symbol[g] = next_entry[4:1];

    descriptor_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~push | (fill < FILL_WIDTH'(DEPTH)));

    descriptor_underflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~pop | (fill != '0));
  end

  // A marker spills one group at most
  spill_single : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    (to_spill & (to_spill - 4'd1)) == '0);

  // ==========================================================================
  // Hazards
  // ==========================================================================

  // Words are allocated only within the free part of the buffer
  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    buffer_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      occupancy[g] <= 9'(BUFFER_WORDS));
  end

endmodule
