// ============================================================================
// cwr_alloc.sv : capacity counters and 4x6 crossbar allocator
// ============================================================================

module cwr_alloc
  import cwr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       check_enable,
  input  logic                                       scan_en,

  // Symbol strobe
  input  logic                                       sym_strobe,
  output logic                                       strobe,
  output logic [SYMBOL_WIDTH-1:0]                    symbol,

  // Headers from the ingress ports
  input  logic [GROUPS-1:0]                          header_valid,
  input  logic [GROUPS*LENGTH_WIDTH-1:0]             header_length,
  input  logic [GROUPS*PROFILE_WIDTH-1:0]            header_profile,
  input  logic [GROUPS*TGROUP_WIDTH-1:0]             header_tgroup,
  input  logic [GROUPS*CHANNELS*COST_WIDTH-1:0]      header_cost,
  output logic [GROUPS-1:0]                          header_take,

  // Configuration
  input  logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0]     rba_shadow,
  input  logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0]     rba_active,
  input  logic [GROUPS*CHANNELS*RELOAD_WIDTH-1:0]    reload,
  input  logic [CHANNELS-1:0]                        channel_enable,
  output logic [GROUPS*CHANNELS*CAP_WIDTH-1:0]       capacity,

  // Crossbar
  input  logic [CHANNELS-1:0]                        channel_open,
  input  logic [CHANNELS-1:0]                        channel_idle,
  input  logic [GROUPS-1:0]                          head_pop,
  output logic [CHANNELS-1:0]                        grant_valid,
  output logic [CHANNELS*SG_WIDTH-1:0]               grant_port,
  output logic [GROUPS-1:0]                          frame_valid,
  output logic [GROUPS*CHANNELS-1:0]                 frame_channel,
  output logic [GROUPS-1:0]                          frame_last,
  output logic [GROUPS-1:0]                          frame_near_end,
  output logic [GROUPS*SYMBOL_WIDTH-1:0]             frame_symbol,
  output logic [GROUPS*PROFILE_WIDTH-1:0]            frame_profile,
  output logic [GROUPS*TGROUP_WIDTH-1:0]             frame_tgroup
);

  localparam int BEAT_COUNT_WIDTH = LENGTH_WIDTH - 1;
  localparam int CHANNEL_INDEX_WIDTH = 3;
  localparam int MIN_CAPACITY = -((1 << LENGTH_WIDTH) - 1) * ((1 << COST_WIDTH) - 1);

  // Counters run from the largest charge below zero to the largest reload,
  // so one bit over the reload width holds them, and also the difference
  // with a charge that is read for admission. The register view is sign
  // extended.
  localparam int COUNTER_WIDTH = RELOAD_WIDTH + 1;

  // ==========================================================================
  // Strobe and symbol count
  // ==========================================================================

  // The registered strobe advances the symbol and swaps the RBA banks at the
  // next edge, and the counters reload one edge after that, together with
  // the grants of the first requests of the new symbol. Requests formed in
  // these two cycles already belong to the new symbol: they read the shadow
  // bank while it is not yet active, and are admitted only where the reload
  // leaves the counter whole. The reload select has a copy per group to
  // split its load over the counter adders.
  logic                strobe_delayed;
  logic [GROUPS-1:0]   reload_now;
  logic                new_symbol_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      strobe_delayed <= 1'b0;
      reload_now <= '0;
      symbol <= '0;
    end else begin
      strobe <= sym_strobe;
      strobe_delayed <= strobe;
      reload_now <= {GROUPS{strobe}};
      if (strobe) begin
        symbol <= symbol + SYMBOL_WIDTH'(1);
      end
    end
  end

  assign new_symbol_request = strobe | strobe_delayed;

  // ==========================================================================
  // Candidate frame of each port
  // ==========================================================================

  logic                           candidate_valid   [GROUPS];
  logic [BEAT_COUNT_WIDTH-1:0]    candidate_beats   [GROUPS];
  logic [PROFILE_WIDTH-1:0]       candidate_profile [GROUPS];
  logic [TGROUP_WIDTH-1:0]        candidate_tgroup  [GROUPS];
  logic [CHARGE_WIDTH-1:0]        candidate_charge  [GROUPS][CHANNELS];
  logic [CHANNELS*CHARGE_WIDTH-1:0] header_charge [GROUPS];
  logic [GROUPS-1:0]              candidate_take;
  logic [GROUPS-1:0]              port_granted;

  for (genvar p = 0; p < GROUPS; p++) begin : g_charge
    cwr_charge u_charge (
      .length (header_length[p*LENGTH_WIDTH +: LENGTH_WIDTH]),
      .cost   (header_cost[p*CHANNELS*COST_WIDTH +: CHANNELS*COST_WIDTH]),
      .charge (header_charge[p])
    );
  end

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      candidate_take[p] = ~candidate_valid[p] | port_granted[p];
      header_take[p] = candidate_take[p] & header_valid[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < GROUPS; p++) begin
      if (!rst_n) begin
        candidate_valid[p] <= 1'b0;
      end else if (candidate_take[p]) begin
        candidate_valid[p] <= header_valid[p];
      end
    end
  end

  // The take follows the grant late in the cycle, so it drives one clock
  // gate per port rather than the enables of every candidate bit.
  for (genvar p = 0; p < GROUPS; p++) begin : g_candidate
    logic                        candidate_clk;
    logic [BEAT_COUNT_WIDTH-1:0] beats;
    logic [PROFILE_WIDTH-1:0]    profile;
    logic [TGROUP_WIDTH-1:0]     tgroup;
    logic [CHANNELS*CHARGE_WIDTH-1:0] charges;

    assign candidate_beats[p] = beats;
    assign candidate_profile[p] = profile;
    assign candidate_tgroup[p] = tgroup;
    for (genvar c = 0; c < CHANNELS; c++) begin : g_charge_field
      assign candidate_charge[p][c] = charges[c*CHARGE_WIDTH +: CHARGE_WIDTH];
    end

    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_take[p]),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      beats <= BEAT_COUNT_WIDTH'(({1'b0, header_length[p*LENGTH_WIDTH +: LENGTH_WIDTH]} + (LENGTH_WIDTH+1)'(3)) >> 2);
      profile <= header_profile[p*PROFILE_WIDTH +: PROFILE_WIDTH];
      tgroup <= header_tgroup[p*TGROUP_WIDTH +: TGROUP_WIDTH];
      charges <= header_charge[p];
    end
  end

  // ==========================================================================
  // Frames granted to each port
  // ==========================================================================

  // Slot 0 is the frame at the head of the port's buffer, slot 1 the frame
  // granted behind it.
  logic                         slot0_valid     [GROUPS];
  logic [CHANNELS-1:0]          slot0_channel   [GROUPS];
  logic [BEAT_COUNT_WIDTH-1:0]  slot0_remaining [GROUPS];
  logic [SYMBOL_WIDTH-1:0]      slot0_symbol    [GROUPS];
  logic [PROFILE_WIDTH-1:0]     slot0_profile   [GROUPS];
  logic [TGROUP_WIDTH-1:0]      slot0_tgroup    [GROUPS];
  logic                         slot1_valid     [GROUPS];
  logic [BEAT_COUNT_WIDTH-1:0]  slot1_beats     [GROUPS];
  logic [CHANNELS-1:0]          last_channel    [GROUPS];
  logic [CHANNELS-1:0]          port_grant      [GROUPS];
  logic                         slot0_last      [GROUPS];
  logic                         slot0_near_end  [GROUPS];
  logic                         frame_done      [GROUPS];

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      slot0_last[p] = slot0_remaining[p] == BEAT_COUNT_WIDTH'(1);
      slot0_near_end[p] = slot0_valid[p] & (slot0_remaining[p] <= BEAT_COUNT_WIDTH'(2));
    end
  end

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      frame_done[p] = head_pop[p] & slot0_last[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < GROUPS; p++) begin
      if (!rst_n) begin
        slot0_valid[p] <= 1'b0;
        slot1_valid[p] <= 1'b0;
        last_channel[p] <= '0;
        slot0_remaining[p] <= '0;
      end else begin
        if (port_granted[p]) begin
          last_channel[p] <= port_grant[p];
        end

        if (frame_done[p]) begin
          if (slot1_valid[p]) begin
            slot0_remaining[p] <= slot1_beats[p];
            slot1_valid[p] <= 1'b0;
          end else begin
            slot0_valid[p] <= port_granted[p];
            slot0_remaining[p] <= candidate_beats[p];
          end
        end else begin
          if (head_pop[p]) begin
            slot0_remaining[p] <= slot0_remaining[p] - BEAT_COUNT_WIDTH'(1);
          end
          if (port_granted[p]) begin
            if (slot0_valid[p]) begin
              slot1_valid[p] <= 1'b1;
            end else begin
              slot0_valid[p] <= 1'b1;
              slot0_remaining[p] <= candidate_beats[p];
            end
          end
        end
      end
    end
  end

  // Slot contents, gated so that the late grant reaches one clock gate per
  // slot instead of every enable
  for (genvar p = 0; p < GROUPS; p++) begin : g_slot
    logic                        slot0_clk;
    logic                        slot1_clk;
    logic                        shift;
    logic [CHANNELS-1:0]         channel0;
    logic [SYMBOL_WIDTH-1:0]     symbol0;
    logic [PROFILE_WIDTH-1:0]    profile0;
    logic [TGROUP_WIDTH-1:0]     tgroup0;
    logic [CHANNELS-1:0]         channel1;
    logic [BEAT_COUNT_WIDTH-1:0] beats1;
    logic [SYMBOL_WIDTH-1:0]     symbol1;
    logic [PROFILE_WIDTH-1:0]    profile1;
    logic [TGROUP_WIDTH-1:0]     tgroup1;

    assign shift = frame_done[p] & slot1_valid[p];
    assign slot0_channel[p] = channel0;
    assign slot0_symbol[p] = symbol0;
    assign slot0_profile[p] = profile0;
    assign slot0_tgroup[p] = tgroup0;
    assign slot1_beats[p] = beats1;

    cwr_clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      (shift | (port_granted[p] & (frame_done[p] | ~slot0_valid[p]))),
      .test_enable (scan_en),
      .gated_clk   (slot0_clk)
    );

    cwr_clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (port_granted[p] & slot0_valid[p] & ~frame_done[p]),
      .test_enable (scan_en),
      .gated_clk   (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      channel0 <= shift ? channel1 : port_grant[p];
      symbol0 <= shift ? symbol1 : symbol;
      profile0 <= shift ? profile1 : candidate_profile[p];
      tgroup0 <= shift ? tgroup1 : candidate_tgroup[p];
    end

    always_ff @(posedge slot1_clk) begin
      channel1 <= port_grant[p];
      beats1 <= candidate_beats[p];
      symbol1 <= symbol;
      profile1 <= candidate_profile[p];
      tgroup1 <= candidate_tgroup[p];
    end
  end

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      frame_valid[p] = slot0_valid[p];
      frame_channel[p*CHANNELS +: CHANNELS] = slot0_channel[p];
      frame_last[p] = slot0_last[p];
      frame_near_end[p] = slot0_near_end[p];
      frame_symbol[p*SYMBOL_WIDTH +: SYMBOL_WIDTH] = slot0_symbol[p];
      frame_profile[p*PROFILE_WIDTH +: PROFILE_WIDTH] = slot0_profile[p];
      frame_tgroup[p*TGROUP_WIDTH +: TGROUP_WIDTH] = slot0_tgroup[p];
    end
  end

  // ==========================================================================
  // Capacity counters
  // ==========================================================================

  logic signed [COUNTER_WIDTH-1:0] counter     [GROUPS][CHANNELS];
  logic signed [COUNTER_WIDTH-1:0] counter_sum [GROUPS][CHANNELS];
  logic [RELOAD_WIDTH-1:0]     reload_value [GROUPS][CHANNELS];
  logic                        admit        [GROUPS][CHANNELS];
  logic signed [COUNTER_WIDTH-1:0] counter_next [GROUPS][CHANNELS];
  logic [CHANNELS-1:0] grant [GROUPS];

  // One adder per counter. It takes the candidate's charge off the counter,
  // but in the reload cycle it adds the reload either to the carried excess
  // or, where nothing is carried, to the negative charge of a grant in that
  // cycle, which is then the first of the new symbol.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic signed [COUNTER_WIDTH-1:0] augend;
        logic signed [COUNTER_WIDTH-1:0] addend;
        logic                            carried;
        logic                            whole_after_reload;
        logic                            admit_now;
        reload_value[g][c] = reload[(g*CHANNELS + c)*RELOAD_WIDTH +: RELOAD_WIDTH];
        carried = counter[g][c][COUNTER_WIDTH-1];
        augend = reload_now[g] ? COUNTER_WIDTH'(reload_value[g][c]) : counter[g][c];
        addend = (reload_now[g] & carried) ? counter[g][c] : -COUNTER_WIDTH'(candidate_charge[g][c]);
        counter_sum[g][c] = augend + addend;
        admit_now = ~counter_sum[g][c][COUNTER_WIDTH-1]
                  | ((counter[g][c] == COUNTER_WIDTH'(reload_value[g][c])) & (reload_value[g][c] != '0));
        whole_after_reload = ~carried & (reload_value[g][c] != '0);
        admit[g][c] = new_symbol_request ? whole_after_reload : admit_now;
        counter_next[g][c] = (reload_now[g] & ~carried & ~grant[g][c]) ? COUNTER_WIDTH'(reload_value[g][c]) : counter_sum[g][c];
        capacity[(g*CHANNELS + c)*CAP_WIDTH +: CAP_WIDTH] = CAP_WIDTH'(counter[g][c]);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_counter_group
    for (genvar c = 0; c < CHANNELS; c++) begin : g_counter_channel
      logic                            counter_clk;
      logic signed [COUNTER_WIDTH-1:0] value;

      assign counter[g][c] = value;

      cwr_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | reload_now[g] | grant[g][c]),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= counter_next[g][c];
        end
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [CHANNELS-1:0] request_next [GROUPS];
  logic [CHANNELS-1:0] request         [GROUPS];
  logic [CHANNELS-1:0] request_enabled [GROUPS];
  logic                granted_last    [GROUPS];

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      logic allowed;
      logic [FDX_CHANNELS-1:0] fdx_down;
      allowed = candidate_valid[p] & ~slot1_valid[p] & (~slot0_valid[p] | slot0_near_end[p]);
      if (strobe) begin
        fdx_down = rba_shadow[(p*TGROUPS + int'(candidate_tgroup[p]))*FDX_CHANNELS +: FDX_CHANNELS];
      end else begin
        fdx_down = rba_active[(p*TGROUPS + int'(candidate_tgroup[p]))*FDX_CHANNELS +: FDX_CHANNELS];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        logic eligible;
        eligible = 1'b1;
        if (c >= CHANNELS - FDX_CHANNELS) begin
          eligible = fdx_down[c - (CHANNELS - FDX_CHANNELS)];
        end
        request_next[p][c] = allowed & eligible & admit[p][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < GROUPS; p++) begin
      if (!rst_n) begin
        request[p] <= '0;
        granted_last[p] <= 1'b0;
      end else begin
        request[p] <= request_next[p];
        granted_last[p] <= port_granted[p];
      end
    end
  end

  // Enables mask the registered requests rather than request_next, so that
  // a write applies exactly from the grant after its edge.
  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      request_enabled[p] = request[p] & channel_enable;
    end
  end

  // ==========================================================================
  // Separable allocator
  // ==========================================================================

  logic [CHANNEL_INDEX_WIDTH-1:0] port_pointer    [GROUPS];
  logic [SG_WIDTH-1:0]            channel_pointer [CHANNELS];
  logic [CHANNELS-1:0]            live            [GROUPS];
  logic [CHANNELS-1:0]            pick            [GROUPS];
  logic [GROUPS-1:0]              channel_grant   [CHANNELS];
  logic [GROUPS-1:0]              pick_column     [CHANNELS];

  // Port stage: stay on the last channel where possible. A port that must
  // move takes an idle channel by its rank among the ports moving in this
  // cycle, so that several ports leaving their channels at once (at a
  // symbol strobe) spread over the idle ones in a single iteration. Only
  // when no idle channel is open to it does a port pick, in round robin, a
  // channel that another port is about to release.
  logic [CHANNEL_INDEX_WIDTH-1:0] idle_rank_channel [GROUPS];
  logic [GROUPS-1:0]              idle_rank_valid;
  logic [GROUPS-1:0]              moving;

  always_comb begin
    int count;
    count = 0;
    idle_rank_valid = '0;
    for (int k = 0; k < GROUPS; k++) begin
      idle_rank_channel[k] = '0;
    end
    for (int i = 0; i < CHANNELS; i++) begin
      if (channel_idle[i]) begin
        for (int k = 0; k < GROUPS; k++) begin
          if (count == k) begin
            idle_rank_channel[k] = CHANNEL_INDEX_WIDTH'(i);
            idle_rank_valid[k] = 1'b1;
          end
        end
        count = count + 1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      logic [CHANNELS-1:0] own;
      logic [CHANNELS-1:0] idle;
      logic found;
      logic [CHANNEL_INDEX_WIDTH-1:0] first_any;
      logic [CHANNEL_INDEX_WIDTH-1:0] first_after;
      logic [CHANNEL_INDEX_WIDTH-1:0] lowest_idle;
      logic [CHANNEL_INDEX_WIDTH-1:0] ranked_idle;
      int rank;
      // A request still in flight when its grant landed is dropped.
      live[p] = request_enabled[p] & channel_open & {CHANNELS{~granted_last[p]}};
      own = live[p] & last_channel[p];
      idle = live[p] & channel_idle;
      moving[p] = (own == '0) & (idle != '0);
      rank = 0;
      for (int q = 0; q < p; q++) begin
        rank = rank + int'(moving[q]);
      end
      ranked_idle = idle_rank_channel[rank];
      pick[p] = '0;
      found = 1'b0;
      first_any = '0;
      first_after = '0;
      lowest_idle = '0;
      for (int i = CHANNELS - 1; i >= 0; i--) begin
        if (live[p][i]) begin
          first_any = CHANNEL_INDEX_WIDTH'(i);
        end
        if (live[p][i] && CHANNEL_INDEX_WIDTH'(i) >= port_pointer[p]) begin
          first_after = CHANNEL_INDEX_WIDTH'(i);
          found = 1'b1;
        end
        if (idle[i]) begin
          lowest_idle = CHANNEL_INDEX_WIDTH'(i);
        end
      end
      if (own != '0) begin
        pick[p] = own;
      end else if (idle != '0) begin
        if (idle_rank_valid[rank] && idle[ranked_idle]) begin
          pick[p][ranked_idle] = 1'b1;
        end else begin
          pick[p][lowest_idle] = 1'b1;
        end
      end else if (live[p] != '0) begin
        pick[p][found ? first_after : first_any] = 1'b1;
      end
    end
  end

  // Channel stage: round robin over the ports that picked it
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic found;
      logic [SG_WIDTH-1:0] first_any;
      logic [SG_WIDTH-1:0] first_after;
      channel_grant[c] = '0;
      for (int i = 0; i < GROUPS; i++) begin
        pick_column[c][i] = pick[i][c];
      end
      found = 1'b0;
      first_any = '0;
      first_after = '0;
      for (int i = GROUPS - 1; i >= 0; i--) begin
        if (pick_column[c][i]) begin
          first_any = SG_WIDTH'(i);
        end
      end
      for (int i = GROUPS - 1; i >= 0; i--) begin
        if (pick_column[c][i] && SG_WIDTH'(i) >= channel_pointer[c]) begin
          first_after = SG_WIDTH'(i);
          found = 1'b1;
        end
      end
      if (pick_column[c] != '0) begin
        channel_grant[c][found ? first_after : first_any] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        grant[p][c] = channel_grant[c][p];
      end
      port_grant[p] = grant[p];
      port_granted[p] = grant[p] != '0;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      grant_valid[c] = channel_grant[c] != '0;
      grant_port[c*SG_WIDTH +: SG_WIDTH] = '0;
      for (int p = 0; p < GROUPS; p++) begin
        if (channel_grant[c][p]) begin
          grant_port[c*SG_WIDTH +: SG_WIDTH] = SG_WIDTH'(p);
        end
      end
    end
  end

  // Pointers move past the last grant
  always_ff @(posedge clk) begin
    for (int p = 0; p < GROUPS; p++) begin
      if (!rst_n) begin
        port_pointer[p] <= '0;
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (grant[p][c]) begin
            port_pointer[p] <= CHANNEL_INDEX_WIDTH'((c + 1) % CHANNELS);
          end
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        channel_pointer[c] <= '0;
      end else begin
        for (int p = 0; p < GROUPS; p++) begin
          if (channel_grant[c][p]) begin
            channel_pointer[c] <= SG_WIDTH'((p + 1) % GROUPS);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar p = 0; p < GROUPS; p++) begin : g_port_checks
    no_grant_behind_two : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      port_granted[p] |-> !slot1_valid[p]);
    no_pop_without_frame : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      head_pop[p] |-> slot0_valid[p]);
    no_grant_without_candidate : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      port_granted[p] |-> candidate_valid[p]);
    one_channel_per_grant : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      $onehot0(grant[p]));
    for (genvar c = 0; c < CHANNELS; c++) begin : g_counter_checks
      counter_in_range : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
        counter[p][c] >= $signed(COUNTER_WIDTH'(MIN_CAPACITY)));
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_checks
    no_grant_when_disabled : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      grant_valid[c] |-> channel_enable[c]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_reload_checks
    for (genvar c = 0; c < CHANNELS; c++) begin : g_reload_channel
      // A grant in the reload cycle was admitted on a whole counter only.
      reload_grant_whole : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
        (reload_now[g] && grant[g][c]) |-> !counter[g][c][COUNTER_WIDTH-1]);
    end
  end

endmodule
