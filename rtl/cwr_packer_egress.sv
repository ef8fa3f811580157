// ============================================================================
// cwr_packer_egress.sv : buffer read-out, NCP insertion and codeword port
// ============================================================================

module cwr_packer_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,

  // Closed codewords
  input  logic [3:0]        descriptor_valid,
  input  logic [3:0][10:0]  descriptor_length,
  input  logic [3:0][7:0]   descriptor_pointer,
  input  logic [3:0][10:0]  descriptor_start,
  input  logic [3:0][3:0]   descriptor_profile,
  input  logic [3:0][1:0]   descriptor_tgroup,
  input  logic [3:0][3:0]   descriptor_symbol,
  input  logic [3:0]        descriptor_shortened,
  output logic [3:0]        descriptor_pop,

  // Buffers
  input  logic              write_cycle,
  input  logic [3:0][8:0]   written_pointer,
  input  logic [3:0][8:0]   allocation_end,
  output logic [3:0][8:0]   read_pointer,
  output logic [3:0]        read_request,
  output logic [3:0][7:0]   read_address,
  input  logic [3:0][63:0]  read_data,

  // Codeword port
  output logic [63:0] cw_data,
  output logic        cw_valid,
  output logic        cw_sop,
  output logic        cw_eop,
  output logic [1:0]  cw_sg,
  input  logic        cw_ready
);

  import cwr_pkg::*;

  localparam int DEPTH = EGRESS_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam int WORD_WIDTH = 68;

  // ==========================================================================
  // Read-out state of each group
  // ==========================================================================

  logic [3:0]      ncp_sent;
  logic [3:0][7:0] issued;
  logic [3:0][7:0] fetch_address;

  // ==========================================================================
  // Group flags, registered ahead of each selection
  // ==========================================================================

  // Read-out state changes only at the end of a write cycle, so flags taken
  // in the read cycle are exact for the next selection. A descriptor that
  // arrives in the read cycle waits for the following selection.
  logic [3:0]      head_ready;
  logic [3:0]      data_ready;
  logic [3:0]      last_word;
  logic [3:0][3:0] precedes;
  logic [3:0][8:0] occupancy;
  logic [3:0][3:0] older;
  logic [3:0][3:0] older_head;

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      occupancy[i] = allocation_end[i] - read_pointer[i];
    end
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = 0; j < GROUPS; j++) begin
        logic [3:0] distance;
        distance = descriptor_symbol[j] - descriptor_symbol[i];
        older[i][j] = (distance != '0) & ~distance[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= '0;
    end else begin
      head_ready <= descriptor_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      logic [10:0] length_less_one;
      length_less_one = descriptor_length[i] - 11'd1;
      data_ready[i] <= read_pointer[i] != written_pointer[i];
      last_word[i] <= issued[i] == length_less_one[10:3];
      for (int j = 0; j < GROUPS; j++) begin
        older_head[i][j] <= older[i][j];
        if (i == j) begin
          precedes[i][j] <= 1'b0;
        end else if (occupancy[i] != occupancy[j]) begin
          precedes[i][j] <= occupancy[i] > occupancy[j];
        end else begin
          precedes[i][j] <= i < j;
        end
      end
    end
  end

  // ==========================================================================
  // Selection of two words per read cycle
  // ==========================================================================

  logic [3:0] offer_ncp;
  logic [3:0] offer_data;
  logic [3:0] eligible;
  logic [3:0] first;
  logic [3:0] second;
  logic       first_both;
  logic       space;
  logic       issue;
  logic [3:0] take_ncp;
  logic [3:0] take_data;

  always_comb begin
    // An NCP word waits for its first data word, so that both leave in one
    // read cycle and the group's read slot is not spent on the NCP alone.
    for (int h = 0; h < GROUPS; h++) begin
      offer_ncp[h] = head_ready[h] & ~ncp_sent[h] & data_ready[h];
      offer_data[h] = head_ready[h] & ncp_sent[h] & data_ready[h];
    end
    // Only codewords of the oldest symbol held on the channel may send
    for (int h = 0; h < GROUPS; h++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < GROUPS; j++) begin
        blocked = blocked | (head_ready[j] & older_head[j][h]);
      end
      eligible[h] = (offer_ncp[h] | offer_data[h]) & ~blocked;
    end
    for (int h = 0; h < GROUPS; h++) begin
      logic [2:0] ahead;
      ahead = '0;
      for (int j = 0; j < GROUPS; j++) begin
        ahead = ahead + 3'(eligible[j] & precedes[j][h]);
      end
      first[h] = eligible[h] & (ahead == 3'd0);
      second[h] = eligible[h] & (ahead == 3'd1);
    end
    // The first group sends its NCP word and first data word together
    first_both = |(first & offer_ncp);
    for (int h = 0; h < GROUPS; h++) begin
      take_ncp[h] = issue & offer_ncp[h] & (first[h] | (second[h] & ~first_both));
      take_data[h] = issue & (first[h] | (second[h] & offer_data[h] & ~first_both));
    end
  end

  // ==========================================================================
  // Read-out state update
  // ==========================================================================

  logic [3:0][7:0] data_address;

  always_comb begin
    for (int h = 0; h < GROUPS; h++) begin
      data_address[h] = ncp_sent[h] ? fetch_address[h] : descriptor_pointer[h];
      descriptor_pop[h] = take_data[h] & last_word[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ncp_sent <= '0;
      issued <= '0;
      read_pointer <= '0;
      read_request <= '0;
    end else begin
      for (int h = 0; h < GROUPS; h++) begin
        if (take_data[h] & last_word[h]) begin
          ncp_sent[h] <= 1'b0;
          issued[h] <= '0;
        end else begin
          if (take_ncp[h]) begin
            ncp_sent[h] <= 1'b1;
          end
          if (take_data[h]) begin
            issued[h] <= issued[h] + 1'b1;
          end
        end
        if (take_data[h]) begin
          read_pointer[h] <= read_pointer[h] + 1'b1;
        end
      end
      read_request <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < GROUPS; h++) begin
      if (take_data[h]) begin
        read_address[h] <= data_address[h];
        fetch_address[h] <= data_address[h] + 1'b1;
      end else if (take_ncp[h]) begin
        fetch_address[h] <= descriptor_pointer[h];
      end
    end
  end

  // ==========================================================================
  // Issued words, pushed once the buffer data arrives
  // ==========================================================================

  logic [1:0]       slot_valid;
  logic [1:0][1:0]  slot_group;
  logic [1:0]       slot_ncp;
  logic [1:0]       slot_eop;
  logic [1:0][39:0] slot_fields;
  logic [1:0]       next_valid;
  logic [1:0][1:0]  next_group;
  logic [1:0]       next_ncp;
  logic [1:0]       next_eop;

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int h = 0; h < GROUPS; h++) begin
      if (one_hot[h]) begin
        index = 2'(h);
      end
    end
    return index;
  endfunction

  always_comb begin
    logic [1:0] first_group;
    logic [1:0] second_group;
    first_group = encode(first);
    second_group = encode(second);
    next_valid[0] = issue & (first != '0);
    next_group[0] = first_group;
    next_ncp[0] = offer_ncp[first_group];
    next_eop[0] = ~offer_ncp[first_group] & last_word[first_group];
    if (first_both) begin
      next_valid[1] = issue;
      next_group[1] = first_group;
      next_ncp[1] = 1'b0;
      next_eop[1] = last_word[first_group];
    end else begin
      next_valid[1] = issue & (second != '0);
      next_group[1] = second_group;
      next_ncp[1] = offer_ncp[second_group];
      next_eop[1] = ~offer_ncp[second_group] & last_word[second_group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (write_cycle) begin
      slot_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      slot_group <= next_group;
      slot_ncp <= next_ncp;
      slot_eop <= next_eop;
      for (int k = 0; k < 2; k++) begin
        slot_fields[k] <= {7'd0, descriptor_shortened[next_group[k]], descriptor_symbol[next_group[k]],
                           descriptor_tgroup[next_group[k]], descriptor_profile[next_group[k]],
                           descriptor_start[next_group[k]], descriptor_length[next_group[k]]};
      end
    end
  end

  // ==========================================================================
  // NCP words
  // ==========================================================================

  // The CRC is registered in the read cycle, while the buffers are read.
  logic [1:0][23:0]           slot_crc;
  logic [1:0][23:0]           crc_value;
  logic [1:0][WORD_WIDTH-1:0] slot_word;

  for (genvar k = 0; k < 2; k++) begin : g_ncp
    cwr_packer_crc u_crc (
      .fields (slot_fields[k]),
      .crc    (crc_value[k])
    );

    always_ff @(posedge clk) begin
      slot_crc[k] <= crc_value[k];
    end

    always_comb begin
      if (slot_ncp[k]) begin
        slot_word[k] = {1'b1, slot_eop[k], slot_group[k], slot_crc[k], slot_fields[k]};
      end else begin
        slot_word[k] = {1'b0, slot_eop[k], slot_group[k], read_data[slot_group[k]]};
      end
    end
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================

  logic [WORD_WIDTH-1:0]    entries [DEPTH];
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH-1:0] tail_next;
  logic [FILL_WIDTH-1:0]    fill;
  logic [1:0]               pushes;
  logic                     pop;
  logic                     skid_valid;

  assign pushes = write_cycle ? (2'(slot_valid[0]) + 2'(slot_valid[1])) : 2'd0;
  assign tail_next = (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
  assign pop = (fill != '0) & ~skid_valid;

  // Room for this cycle's pushes and two more words
  assign space = (5'(fill) + 5'(pushes) + 5'd2) <= 5'(DEPTH);
  assign issue = write_cycle & space;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if ((pushes != '0) & (tail == POINTER_WIDTH'(index))) begin
        entries[index] <= slot_word[0];
      end else if ((pushes == 2'd2) & (tail_next == POINTER_WIDTH'(index))) begin
        entries[index] <= slot_word[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (pushes == 2'd1) begin
        tail <= tail_next;
      end else if (pushes == 2'd2) begin
        tail <= (tail_next == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail_next + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      fill <= fill + FILL_WIDTH'(pushes) - FILL_WIDTH'(pop);
    end
  end

  // ==========================================================================
  // Codeword port with skid register
  // ==========================================================================

  // The port's ready only selects between two next states built from
  // registers, so that it passes one multiplexer on its way to the flops.
  // The skid copy takes every popped word whether it is needed or not.
  logic [WORD_WIDTH-1:0] queue_head;
  logic [WORD_WIDTH-1:0] skid_word;
  logic [WORD_WIDTH-1:0] output_word;
  logic [WORD_WIDTH-1:0] waiting_word;
  logic [WORD_WIDTH-1:0] word_if_taken;
  logic [WORD_WIDTH-1:0] word_if_held;
  logic                  present;

  always_comb begin
    queue_head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      queue_head |= entries[index] & {WORD_WIDTH{head == POINTER_WIDTH'(index)}};
    end
  end

  assign present = skid_valid | pop;
  assign waiting_word = skid_valid ? skid_word : queue_head;
  assign word_if_taken = present ? waiting_word : output_word;
  assign word_if_held = (~cw_valid & present) ? waiting_word : output_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (cw_ready) begin
      cw_valid <= present;
      skid_valid <= 1'b0;
    end else begin
      cw_valid <= cw_valid | present;
      skid_valid <= cw_valid & present;
    end
  end

  // Tags are reset and words load only when present, so that the port
  // shows no unknown control bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_word[WORD_WIDTH-1:64] <= '0;
    end else if (cw_ready) begin
      output_word[WORD_WIDTH-1:64] <= word_if_taken[WORD_WIDTH-1:64];
    end else begin
      output_word[WORD_WIDTH-1:64] <= word_if_held[WORD_WIDTH-1:64];
    end
  end

  always_ff @(posedge clk) begin
    if (cw_ready) begin
      output_word[63:0] <= word_if_taken[63:0];
    end else begin
      output_word[63:0] <= word_if_held[63:0];
    end
    if (pop) begin
      skid_word <= queue_head;
    end
  end

  assign {cw_sop, cw_eop, cw_sg, cw_data} = output_word;

  // ==========================================================================
  // Hazards
  // ==========================================================================

  logic [3:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_request & {4{~write_cycle}};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_check
    // Memory output is unknown unless a read was issued the cycle before
    stale_read : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~(write_cycle & slot_valid[k] & ~slot_ncp[k]) | read_done[slot_group[k]]);
  end

  word_queue_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    (5'(fill) + 5'(pushes)) <= 5'(DEPTH));

  for (genvar h = 0; h < GROUPS; h++) begin : g_order
    unwritten_read : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~take_data[h] | (read_pointer[h] != written_pointer[h]));

    contiguous_read : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~take_data[h] | (data_address[h] == read_pointer[h][7:0]));
  end

endmodule
