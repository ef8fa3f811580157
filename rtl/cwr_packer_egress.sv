// ============================================================================
// cwr_packer_egress.sv : buffer read-out, NCP insertion and codeword port
// ============================================================================

module cwr_packer_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,

  // Closed codewords
  input  logic [3:0]        descriptor_valid,
  input  logic [3:0]        descriptor_next_valid,
  input  logic [3:0][3:0]   descriptor_next_symbol,
  input  logic [3:0][10:0]  descriptor_length,
  input  logic [3:0][10:0]  descriptor_start,
  input  logic [3:0][3:0]   descriptor_profile,
  input  logic [3:0][1:0]   descriptor_tgroup,
  input  logic [3:0][3:0]   descriptor_symbol,
  input  logic [3:0]        descriptor_shortened,
  output logic [3:0]        descriptor_pop,
  input  logic [3:0][7:0]   closed_words,
  input  logic [3:0]        closed_symbol,

  // Buffers
  input  logic              write_cycle,
  input  logic [3:0][11:0]  committed,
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

  // Item of a group's read-out: an NCP word or a data word
  typedef struct packed {
    logic       ncp;
    logic       last;
    logic [1:0] slot;
    logic [2:0] lane;
    logic [3:0] bytes;
  } item_t;

  // ==========================================================================
  // Read-out state of each group
  // ==========================================================================

  // Byte pointers of the group's stream: bits 11:3 count words
  logic [3:0][11:0] send;
  logic [3:0][11:0] staged;
  logic [3:0][11:0] cw_start;
  logic [3:0]       ncp_sent;

  // Three staging registers hold consecutive words, each word in register
  // (word mod 3). The slot counters follow the send and staged pointers.
  logic [3:0][2:0][63:0] staging;
  logic [3:0][1:0]       send_slot;
  logic [3:0][1:0]       staged_slot;
  logic [3:0][1:0]       read_slot;

  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] total;
    total = 3'(slot) + 3'(step);
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  assign read_pointer = {send[3][11:3], send[2][11:3], send[1][11:3], send[0][11:3]};

  // ==========================================================================
  // Offers, worked out in the read cycle for the next selection
  // ==========================================================================

  // Read-out state changes only at the end of a write cycle, so what is
  // worked out in the read cycle is exact for the next selection. A
  // descriptor or a buffer write that comes in the read cycle waits for the
  // following selection. The codeword end and the staged end are worked out
  // again in the write cycle, where a later buffer write can only add bytes.
  logic [3:0]       head_ready;
  logic [3:0][3:0]  precedes;
  logic [3:0][8:0]  occupancy;
  logic [3:0][3:0]  older;
  logic [3:0][3:0]  older_head;

  logic [3:0]       fetch;
  logic [3:0]       offer_one;
  logic [3:0]       offer_two;
  item_t [3:0]      first_item;
  item_t [3:0]      second_item;

  logic [3:0]       fetch_now;
  logic [3:0][11:0] fetch_end_now;
  logic [3:0]       offer_one_now;
  logic [3:0]       offer_two_now;
  item_t [3:0]      first_now;
  item_t [3:0]      second_now;
  logic [3:0][11:0] cw_end_now;
  logic [3:0][1:0]  end_slot_now;

  // Whether the staged bytes reach a data word at position, and the word's item
  function automatic logic data_item(input logic [11:0] position, input logic [1:0] slot,
                                     input logic [11:0] ending, input logic [11:0] reach,
                                     output item_t item);
    logic [11:0] left;
    logic [11:0] needed;
    logic [11:0] margin;
    left = ending - position;
    item.ncp = 1'b0;
    item.last = left <= 12'd8;
    item.slot = slot;
    item.lane = position[2:0];
    item.bytes = item.last ? left[3:0] : 4'd8;
    needed = item.last ? ending : position + 12'd8;
    margin = reach - needed;
    return ~margin[11];
  endfunction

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

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [8:0]  fetch_word;
      logic [8:0]  ahead;
      logic [11:0] beyond;
      logic [11:0] reach;
      logic [11:0] ending;
      logic [8:0]  end_distance;
      logic        first_ready;
      logic        second_ready;
      item_t       at_send;
      item_t       after_send;
      item_t       ncp_item;

      // A group reads one word per read cycle, at most two words past the
      // word being sent, so that three staging registers are enough. Every
      // pointer comparison is a distance, since the pointers wrap.
      fetch_word = staged[g][11:3];
      ahead = fetch_word - send[g][11:3];
      beyond = committed[g] - {fetch_word, 3'd0};
      fetch_now[g] = (committed[g] != staged[g]) & (ahead < 9'd3);
      fetch_end_now[g] = (beyond >= 12'd8) ? {fetch_word + 1'b1, 3'd0} : committed[g];
      reach = fetch_now[g] ? fetch_end_now[g] : staged[g];

      ending = cw_start[g] + {1'b0, descriptor_length[g]};
      cw_end_now[g] = ending;
      end_distance = ending[11:3] - send[g][11:3];
      end_slot_now[g] = slot_add(send_slot[g], end_distance[1:0]);

      ncp_item = '0;
      ncp_item.ncp = 1'b1;

      first_ready = data_item(send[g], send_slot[g], ending, reach, at_send);
      second_ready = data_item(send[g] + 12'd8, slot_add(send_slot[g], 2'd1), ending, reach, after_send);

      // An NCP word pairs with a first data word that is not the last, so
      // that a codeword's head descriptor stays in place until its NCP
      // fields are taken in the following read cycle
      if (!ncp_sent[g]) begin
        offer_one_now[g] = descriptor_valid[g];
        offer_two_now[g] = descriptor_valid[g] & first_ready & ~at_send.last;
        first_now[g] = ncp_item;
        second_now[g] = at_send;
      end else if (!at_send.last) begin
        offer_one_now[g] = descriptor_valid[g] & first_ready;
        offer_two_now[g] = descriptor_valid[g] & first_ready & second_ready & after_send.last;
        first_now[g] = at_send;
        second_now[g] = after_send;
      end else begin
        // The next codeword's NCP word may follow the last data word within
        // the same symbol only, so that the symbol order holds
        offer_one_now[g] = descriptor_valid[g] & first_ready;
        offer_two_now[g] = descriptor_valid[g] & first_ready & descriptor_next_valid[g]
                         & (descriptor_next_symbol[g] == descriptor_symbol[g]);
        first_now[g] = at_send;
        second_now[g] = ncp_item;
      end
    end
  end

  // ==========================================================================
  // Nearly full group of a newer symbol
  // ==========================================================================

  // Rule 1 holds a group whose next codeword is newer than another group's.
  // One such group with at most 64 free words may still send one word in
  // each read cycle, ahead of the others, while the older words are few
  // enough to leave within the fetch offset at one word every second cycle.
  logic       relief;
  logic [3:0] blocked_now;
  logic [3:0] candidate_now;
  logic [3:0] override_now;
  logic [3:0] pair_now;
  logic [3:0] override;
  logic [3:0] pair_allowed;

  always_comb begin
    logic [3:0] free_to_send;
    logic [3:0] beside;
    for (int h = 0; h < GROUPS; h++) begin
      blocked_now[h] = 1'b0;
      for (int j = 0; j < GROUPS; j++) begin
        blocked_now[h] = blocked_now[h] | (descriptor_valid[j] & older[j][h]);
      end
      candidate_now[h] = offer_one_now[h] & blocked_now[h] & relief
                       & (occupancy[h] >= 9'(URGENT_WORDS));
    end
    free_to_send = offer_one_now & ~blocked_now;
    for (int h = 0; h < GROUPS; h++) begin
      beside = '0;
      for (int j = 0; j < GROUPS; j++) begin
        if (j != h) begin
          beside[j] = candidate_now[j]
                    & ((occupancy[j] > occupancy[h]) | ((occupancy[j] == occupancy[h]) & (j < h)));
        end
      end
      override_now[h] = candidate_now[h] & (beside == '0);
      pair_now[h] = ~override_now[h] | (free_to_send == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= '0;
      offer_one <= '0;
      offer_two <= '0;
      fetch <= '0;
      override <= '0;
      pair_allowed <= '1;
    end else begin
      head_ready <= descriptor_valid;
      offer_one <= offer_one_now;
      offer_two <= offer_two_now;
      fetch <= fetch_now;
      override <= override_now;
      pair_allowed <= pair_now;
    end
  end

  always_ff @(posedge clk) begin
    first_item <= first_now;
    second_item <= second_now;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = 0; j < GROUPS; j++) begin
        older_head[i][j] <= older[i][j];
        if (i == j) begin
          precedes[i][j] <= 1'b0;
        end else if (override_now[i] | override_now[j]) begin
          precedes[i][j] <= override_now[i];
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

  logic [3:0] eligible;
  logic [3:0] first;
  logic [3:0] second;
  logic       first_both;
  logic       space;
  logic       issue;
  logic [3:0] take_one;
  logic [3:0] take_two;

  always_comb begin
    // Only codewords of the oldest symbol held on the channel may send
    for (int h = 0; h < GROUPS; h++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < GROUPS; j++) begin
        blocked = blocked | (head_ready[j] & older_head[j][h]);
      end
      eligible[h] = (offer_one[h] & ~blocked) | override[h];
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
    // The first group sends two words when it can
    first_both = |(first & offer_two & pair_allowed);
    for (int h = 0; h < GROUPS; h++) begin
      take_one[h] = issue & (first[h] | (second[h] & ~first_both));
      take_two[h] = issue & first[h] & offer_two[h] & pair_allowed[h];
    end
  end

  // ==========================================================================
  // Words waiting of older symbols
  // ==========================================================================

  // The words of closed codewords that wait on the channel, in all and of
  // the newest symbol closed. Their difference bounds the words of the
  // older symbols, which decides whether a nearly full group of a newer
  // symbol may send beside them.
  logic [9:0]  closed_total;
  logic [3:0]  closed_total_symbol;
  logic        closed_total_valid;
  logic [11:0] waiting_words;
  logic [11:0] newest_words;
  logic [3:0]  newest_symbol;
  logic        newest_valid;
  logic [11:0] older_words;

  assign closed_total = 10'(closed_words[0]) + 10'(closed_words[1])
                      + 10'(closed_words[2]) + 10'(closed_words[3]);
  assign closed_total_valid = closed_words != '0;
  assign closed_total_symbol = closed_symbol;

  logic [2:0] sent_total;
  logic [2:0] sent_newest;
  logic       closed_newer;
  logic       closed_newest;

  always_comb begin
    logic [3:0] distance;
    sent_total = '0;
    sent_newest = '0;
    for (int h = 0; h < GROUPS; h++) begin
      sent_total = sent_total + 3'(take_one[h]) + 3'(take_two[h]);
      if (descriptor_symbol[h] == newest_symbol) begin
        sent_newest = sent_newest + 3'(take_one[h]) + 3'(take_two[h]);
      end
    end
    distance = closed_total_symbol - newest_symbol;
    closed_newer = closed_total_valid & (~newest_valid | ((distance != '0) & ~distance[3]));
    closed_newest = closed_total_valid & newest_valid & (distance == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_words <= '0;
      newest_words <= '0;
      newest_symbol <= '0;
      newest_valid <= 1'b0;
      relief <= 1'b0;
    end else begin
      waiting_words <= waiting_words + (closed_total_valid ? 12'(closed_total) : 12'd0)
                     - 12'(sent_total);
      if (closed_newer) begin
        newest_symbol <= closed_total_symbol;
        newest_valid <= 1'b1;
        newest_words <= 12'(closed_total);
      end else begin
        newest_words <= newest_words + (closed_newest ? 12'(closed_total) : 12'd0)
                      - (newest_valid ? 12'(sent_newest) : 12'd0);
      end
      relief <= older_words <= 12'(OLD_WORDS_LIMIT);
    end
  end

  assign older_words = waiting_words - newest_words;

  // ==========================================================================
  // Read-out state update
  // ==========================================================================

  logic [3:0] finish;

  always_comb begin
    for (int h = 0; h < GROUPS; h++) begin
      finish[h] = (take_one[h] & first_item[h].last & ~first_item[h].ncp)
                | (take_two[h] & second_item[h].last & ~second_item[h].ncp);
      descriptor_pop[h] = finish[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= '0;
      staged <= '0;
      cw_start <= '0;
      ncp_sent <= '0;
      send_slot <= '0;
      staged_slot <= '0;
      read_request <= '0;
    end else if (write_cycle) begin
      for (int h = 0; h < GROUPS; h++) begin
        if (finish[h]) begin
          send[h] <= cw_end_now[h];
          send_slot[h] <= end_slot_now[h];
          cw_start[h] <= cw_end_now[h];
          ncp_sent[h] <= take_two[h] & second_item[h].ncp;
        end else if (take_two[h]) begin
          send[h] <= send[h] + 12'd8;
          send_slot[h] <= slot_add(send_slot[h], 2'd1);
          ncp_sent[h] <= 1'b1;
        end else if (take_one[h]) begin
          if (first_item[h].ncp) begin
            ncp_sent[h] <= 1'b1;
          end else begin
            send[h] <= send[h] + 12'd8;
            send_slot[h] <= slot_add(send_slot[h], 2'd1);
          end
        end
        if (fetch[h]) begin
          staged[h] <= fetch_end_now[h];
          if (fetch_end_now[h][2:0] == '0) begin
            staged_slot[h] <= slot_add(staged_slot[h], 2'd1);
          end
        end
      end
      read_request <= fetch;
    end else begin
      read_request <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < GROUPS; h++) begin
      if (write_cycle & fetch[h]) begin
        read_address[h] <= staged[h][10:3];
        read_slot[h] <= staged_slot[h];
      end
    end
  end

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  logic [3:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_request & {4{~write_cycle}};
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < GROUPS; h++) begin
      if (read_done[h]) begin
        staging[h][read_slot[h]] <= read_data[h];
      end
    end
  end

  // ==========================================================================
  // Chosen words, formed one read cycle after the choice
  // ==========================================================================

  // The chosen items wait a read cycle for their buffer words to be staged.
  // An NCP word takes its fields from the head descriptor as it stands after
  // the choice.
  logic [1:0]       chosen_valid;
  logic [1:0][1:0]  chosen_group;
  item_t [1:0]      chosen_item;
  logic [1:0]       slot_valid;
  logic [1:0][1:0]  slot_group;
  item_t [1:0]      slot_item;
  logic [1:0][39:0] slot_fields;
  logic [1:0]       next_valid;
  logic [1:0][1:0]  next_group;
  item_t [1:0]      next_item;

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

  function automatic logic [39:0] head_fields(input logic [1:0] h);
    return {7'd0, descriptor_shortened[h], descriptor_symbol[h], descriptor_tgroup[h],
            descriptor_profile[h], descriptor_start[h], descriptor_length[h]};
  endfunction

  always_comb begin
    logic [1:0] first_group;
    logic [1:0] second_group;
    first_group = encode(first);
    second_group = encode(second);
    next_valid[0] = issue & (first != '0);
    next_group[0] = first_group;
    next_item[0] = first_item[first_group];
    if (first_both) begin
      next_valid[1] = issue;
      next_group[1] = first_group;
      next_item[1] = second_item[first_group];
    end else begin
      next_valid[1] = issue & (second != '0);
      next_group[1] = second_group;
      next_item[1] = first_item[second_group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= '0;
      slot_valid <= '0;
    end else if (write_cycle) begin
      chosen_valid <= next_valid;
    end else begin
      slot_valid <= chosen_valid;
      chosen_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      chosen_group <= next_group;
      chosen_item <= next_item;
    end else begin
      slot_group <= chosen_group;
      slot_item <= chosen_item;
      for (int k = 0; k < 2; k++) begin
        if (chosen_item[k].ncp) begin
          slot_fields[k] <= head_fields(chosen_group[k]);
        end
      end
    end
  end

  // ==========================================================================
  // Word formation
  // ==========================================================================

  logic [1:0][23:0]           crc_value;
  logic [1:0][WORD_WIDTH-1:0] slot_word;

  for (genvar k = 0; k < 2; k++) begin : g_form
    logic [63:0]  low_word;
    logic [63:0]  high_word;
    logic [127:0] pair;
    logic [63:0]  shifted;
    logic [63:0]  payload;

    cwr_packer_crc u_crc (
      .fields (slot_fields[k]),
      .crc    (crc_value[k])
    );

    // A codeword that starts inside a word is moved down to lane 0, and the
    // bytes past its end are cleared
    assign low_word = staging[slot_group[k]][slot_item[k].slot];
    assign high_word = staging[slot_group[k]][slot_add(slot_item[k].slot, 2'd1)];
    assign pair = {high_word, low_word};
    assign shifted = 64'(pair >> (8 * slot_item[k].lane));

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        payload[8*lane +: 8] = (4'(lane) < slot_item[k].bytes) ? shifted[8*lane +: 8] : 8'd0;
      end
      if (slot_item[k].ncp) begin
        slot_word[k] = {1'b1, 1'b0, slot_group[k], crc_value[k], slot_fields[k]};
      end else begin
        slot_word[k] = {1'b0, slot_item[k].last, slot_group[k], payload};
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

  assign pushes = write_cycle ? 2'd0 : (2'(slot_valid[0]) + 2'(slot_valid[1]));
  assign tail_next = (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
  assign pop = (fill != '0) & ~skid_valid;

  // Room for the words in formation and two more
  assign space = (5'(fill) + 5'(slot_valid[0]) + 5'(slot_valid[1]) + 5'd2) <= 5'(DEPTH);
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

  waiting_words_sent : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    12'(sent_total) <= waiting_words + (closed_total_valid ? 12'(closed_total) : 12'd0));

  newest_words_within : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    newest_words <= waiting_words);

  word_queue_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    (5'(fill) + 5'(pushes)) <= 5'(DEPTH));

  for (genvar h = 0; h < GROUPS; h++) begin : g_order
    // Only committed bytes are staged, and no word is sent before it is staged
    logic [11:0] unstaged;
    logic [11:0] unsent;

    assign unstaged = committed[h] - staged[h];
    assign unsent = staged[h] - send[h];

    staged_committed : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~unstaged[11]);

    sent_staged : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~unsent[11]);
  end

endmodule
