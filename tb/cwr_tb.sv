// ============================================================================
// cwr_tb.sv : self-checking top-level testbench of cwr
// ============================================================================

`timescale 1ns/1ps

module cwr_tb;

  import cwr_model_pkg::*;
  import cwr_tb_pkg::*;

  localparam int SCAN_CHAINS = 192;
  localparam int CFG_TIMEOUT = 4000;
  localparam int DRAIN_SETTLE = 100;

  // Inputs driven from tasks change this long after the clock edge
  localparam realtime DRIVE_DELAY = 0.1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns = 0.9765625;
  real  cfg_period_ns = 10.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %0.7f ns", clk_period_ns);
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(cfg_period_ns / 4.0);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                        rst_n = 1'b1;
  logic                        cfg_rst_n = 1'b1;

  logic [GROUPS-1:0][31:0]     s_tdata;
  logic [GROUPS-1:0]           s_tvalid;
  logic [GROUPS-1:0]           s_tlast;
  logic [GROUPS-1:0][16:0]     s_tuser;
  logic [GROUPS-1:0]           s_tready;

  logic [CHANNELS-1:0][63:0]   cw_data;
  logic [CHANNELS-1:0]         cw_valid;
  logic [CHANNELS-1:0][1:0]    cw_sg;
  logic [CHANNELS-1:0]         cw_sop;
  logic [CHANNELS-1:0]         cw_eop;
  logic [CHANNELS-1:0]         cw_ready;

  logic                        sym_strobe;
  logic                        cfg_req;
  logic                        cfg_we;
  logic [11:0]                 cfg_addr;
  logic [31:0]                 cfg_wdata;
  logic                        cfg_ack;
  logic [31:0]                 cfg_rdata;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;

  cwr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s0_axis_tuser  (s_tuser[0]),
    .s0_axis_tready (s_tready[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s1_axis_tuser  (s_tuser[1]),
    .s1_axis_tready (s_tready[1]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s2_axis_tuser  (s_tuser[2]),
    .s2_axis_tready (s_tready[2]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .s3_axis_tuser  (s_tuser[3]),
    .s3_axis_tready (s_tready[3]),
    .cw0_data       (cw_data[0]),
    .cw0_valid      (cw_valid[0]),
    .cw0_sg         (cw_sg[0]),
    .cw0_sop        (cw_sop[0]),
    .cw0_eop        (cw_eop[0]),
    .cw0_ready      (cw_ready[0]),
    .cw1_data       (cw_data[1]),
    .cw1_valid      (cw_valid[1]),
    .cw1_sg         (cw_sg[1]),
    .cw1_sop        (cw_sop[1]),
    .cw1_eop        (cw_eop[1]),
    .cw1_ready      (cw_ready[1]),
    .cw2_data       (cw_data[2]),
    .cw2_valid      (cw_valid[2]),
    .cw2_sg         (cw_sg[2]),
    .cw2_sop        (cw_sop[2]),
    .cw2_eop        (cw_eop[2]),
    .cw2_ready      (cw_ready[2]),
    .cw3_data       (cw_data[3]),
    .cw3_valid      (cw_valid[3]),
    .cw3_sg         (cw_sg[3]),
    .cw3_sop        (cw_sop[3]),
    .cw3_eop        (cw_eop[3]),
    .cw3_ready      (cw_ready[3]),
    .cw4_data       (cw_data[4]),
    .cw4_valid      (cw_valid[4]),
    .cw4_sg         (cw_sg[4]),
    .cw4_sop        (cw_sop[4]),
    .cw4_eop        (cw_eop[4]),
    .cw4_ready      (cw_ready[4]),
    .cw5_data       (cw_data[5]),
    .cw5_valid      (cw_valid[5]),
    .cw5_sg         (cw_sg[5]),
    .cw5_sop        (cw_sop[5]),
    .cw5_eop        (cw_eop[5]),
    .cw5_ready      (cw_ready[5]),
    .sym_strobe     (sym_strobe),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  cwr_model  model;
  cwr_source source [GROUPS];
  string     test_name;
  bit        snapshot_cap;
  bit        read_all_counts;
  int        next_id;
  longint    cycle;
  longint    cfg_cycle;
  bit        started;

  initial begin
    next_id = 1;
    snapshot_cap = 0;
    read_all_counts = 0;
    cycle = 0;
    cfg_cycle = 0;
    started = 0;
    scan_in = '0;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  function automatic void fail(string message);
    model.error(message);
  endfunction

  // ==========================================================================
  // Scheduler ports
  // ==========================================================================

  cwr_frame current [GROUPS];
  int       beat_index [GROUPS];
  int       wait_left [GROUPS];
  longint   beats_accepted [GROUPS];
  int       frames_complete [GROUPS];
  int       length_errors [GROUPS];
  int       drops [GROUPS];
  int       gaps [GROUPS];

  initial begin
    s_tvalid = '0;
    s_tdata  = '0;
    s_tlast  = '0;
    s_tuser  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      current[g] = null;
      beat_index[g] = 0;
      wait_left[g] = 0;
      beats_accepted[g] = 0;
      frames_complete[g] = 0;
      length_errors[g] = 0;
      drops[g] = 0;
      gaps[g] = 0;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    always @(posedge clk) begin
      cwr_frame frame;

      // Beat taken at this edge
      if (started && s_tvalid[g] && s_tready[g]) begin
        frame = current[g];
        if (beat_index[g] == 0) begin
          settle_reset();
          model.frame_started(frame, cycle);
        end
        beats_accepted[g]++;
        if (beat_index[g] == frame.beat_data.size() - 1) begin
          frame.complete = 1;
          frame.end_cycle = cycle;
          frames_complete[g]++;
          if (frame.length_error) length_errors[g]++;
          if (frame.dropped) drops[g]++;
          if (frame.has_gap) gaps[g]++;
          current[g] = null;
        end else begin
          beat_index[g]++;
          wait_left[g] = frame.beat_gap[beat_index[g]];
        end
      end

      // A core reset cuts the frame in progress
      if (!rst_n && current[g] != null && beat_index[g] > 0) begin
        current[g].cut = 1;
        current[g] = null;
      end

      if (current[g] == null && started) begin
        current[g] = source[g].next(next_id);
        beat_index[g] = 0;
        wait_left[g] = (current[g] != null) ? current[g].idle_before : 0;
      end

      // Drive the next beat; tuser carries noise after the first beat
      if (current[g] != null && wait_left[g] == 0) begin
        s_tvalid[g] <= 1'b1;
        s_tdata[g]  <= current[g].beat_data[beat_index[g]];
        s_tlast[g]  <= current[g].beat_last[beat_index[g]];
        s_tuser[g]  <= (beat_index[g] == 0) ? current[g].header() : 17'($urandom);
      end else begin
        if (current[g] != null) wait_left[g]--;
        s_tvalid[g] <= 1'b0;
        s_tdata[g]  <= 32'($urandom);
        s_tlast[g]  <= 1'($urandom);
        s_tuser[g]  <= 17'($urandom);
      end
    end
  end

  // Counters for the frames since the last core reset
  function automatic void clear_port_counts();
    for (int g = 0; g < GROUPS; g++) begin
      frames_complete[g] = 0;
      length_errors[g] = 0;
      drops[g] = 0;
      gaps[g] = 0;
    end
  endfunction

  function automatic bit ports_idle();
    for (int g = 0; g < GROUPS; g++) begin
      if (current[g] != null || source[g].pending()) return 0;
    end
    return 1;
  endfunction

  function automatic longint total_beats();
    longint total;
    total = 0;
    for (int g = 0; g < GROUPS; g++) total += beats_accepted[g];
    return total;
  endfunction

  // ==========================================================================
  // Codeword ports
  // ==========================================================================

  int     ready_pct [CHANNELS];
  longint ready_low_until [CHANNELS];

  // Words after a release of ready, and the groups that may send them
  bit              release_active [CHANNELS];
  int              release_seen [CHANNELS];
  bit [GROUPS-1:0] release_mask [CHANNELS];

  // Of two groups close in stored words, the fuller must start first
  bit              lead_pending [CHANNELS];
  int              lead_group [CHANNELS];
  bit [GROUPS-1:0] lead_mask [CHANNELS];

  bit     held_pending [CHANNELS];
  logic [68:0] held_word [CHANNELS];
  int     sop_count [CHANNELS];
  longint sop_cycle [CHANNELS];

  initial begin
    cw_ready = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_pct[c] = 100;
      ready_low_until[c] = 0;
      held_pending[c] = 0;
      sop_count[c] = 0;
      sop_cycle[c] = 0;
      release_active[c] = 0;
      release_seen[c] = 0;
      lead_pending[c] = 0;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always @(posedge clk) begin
      if (started) begin

        // Word taken at this edge
        if (cw_valid[c] && cw_ready[c]) begin
          model.observe_word(c, int'(cw_sg[c]), cw_sop[c], cw_eop[c], cw_data[c], cycle);
          if (c == 0) order_watch();
          if (cw_sop[c]) begin
            sop_count[c]++;
            sop_cycle[c] = cycle;
          end

          // The egress pipeline may hold words chosen before the buffers filled
          if (release_active[c]) begin
            release_seen[c]++;
            if (release_seen[c] > 16 && !release_mask[c][cw_sg[c]]) begin
              fail($sformatf("cycle %0d channel %0d: word %0d after ready rose is of group %0d, while groups %b hold far less free space",
                             cycle, c, release_seen[c], cw_sg[c], release_mask[c]));
              release_active[c] = 0;
            end
            if (release_seen[c] >= 120) release_active[c] = 0;
          end
          if (lead_pending[c] && lead_mask[c][cw_sg[c]]) begin
            if (cw_sg[c] != lead_group[c] || !cw_sop[c]) begin
              fail($sformatf("cycle %0d channel %0d: first word after ready rose of groups %b is of group %0d, while group %0d holds the most words",
                             cycle, c, lead_mask[c], cw_sg[c], lead_group[c]));
            end
            lead_pending[c] = 0;
          end
        end

        // Word held under back-pressure
        if (held_pending[c] && rst_n && cw_valid[c]
            && {cw_sg[c], cw_sop[c], cw_eop[c], cw_data[c]} !== held_word[c]) begin
          fail($sformatf("cycle %0d channel %0d: word changed while valid was high and ready low",
                         cycle, c));
        end
        held_pending[c] = cw_valid[c] && !cw_ready[c] && rst_n;
        held_word[c] = {cw_sg[c], cw_sop[c], cw_eop[c], cw_data[c]};
      end

      // Encoder ready
      if (cycle < ready_low_until[c]) cw_ready[c] <= 1'b0;
      else if (ready_pct[c] >= 100) cw_ready[c] <= 1'b1;
      else cw_ready[c] <= ($urandom_range(99) < ready_pct[c]);
    end
  end

  function automatic bit channels_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (cw_valid[c] || model.streams[c][0].open_cw != null || model.streams[c][1].open_cw != null
          || model.streams[c][2].open_cw != null || model.streams[c][3].open_cw != null) return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Symbol strobe
  // ==========================================================================

  // An automatic strobe follows the last by strobe_period cycles, plus up to
  // strobe_spread drawn at each strobe
  bit     strobe_auto;
  int     strobe_period;
  int     strobe_spread;
  int     strobe_extra;
  bit     strobe_request;
  longint strobe_driven;
  longint last_strobe_seen;

  initial begin
    sym_strobe = 1'b0;
    strobe_auto = 0;
    strobe_period = 4096;
    strobe_spread = 0;
    strobe_extra = 0;
    strobe_request = 0;
    strobe_driven = -100000;
    last_strobe_seen = -100000;
  end

  always @(posedge clk) begin
    if (started && sym_strobe) begin
      settle_reset();
      model.strobe(cycle);
      last_strobe_seen = cycle;
    end
    sym_strobe <= 1'b0;
    if (strobe_request || (strobe_auto && rst_n && cycle - strobe_driven >= strobe_period + strobe_extra)) begin
      sym_strobe <= 1'b1;
      strobe_driven = cycle;
      strobe_request = 0;
      strobe_extra = (strobe_spread > 0) ? $urandom_range(strobe_spread) : 0;
    end
  end

  // A strobe at once, or as soon as the last one is 4,096 cycles old
  task automatic strobe_now();
    while (cycle - last_strobe_seen < 4098) @(posedge clk);
    strobe_request = 1;
    while (strobe_request) @(posedge clk);
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Resets and handshakes during them
  // ==========================================================================

  int      reset_edges;
  bit      reset_recovering;
  longint  reset_rise_edge;
  bit      ready_risen [GROUPS];
  bit      beat_since_reset;
  realtime core_reset_start;
  bit      core_reset_window;
  bit      cfg_abort;
  bit      debug;

  initial begin
    reset_edges = 0;
    reset_recovering = 0;
    reset_rise_edge = -1;
    beat_since_reset = 0;
    core_reset_window = 0;
    cfg_abort = 0;
    debug = $test$plusargs("debug");
  end

  always @(negedge rst_n) begin
    core_reset_start = $realtime;
    core_reset_window = 1;
  end

  // The old epoch ends with the first event that needs the core out of reset
  function automatic void settle_reset();
    if (model.reset_pending) begin
      model.reset_pending = 0;
      model.check_epoch(1);
      model.new_epoch();
      clear_port_counts();
    end
  endfunction

  always @(posedge clk) begin
    if (debug && started && (!rst_n || reset_recovering)) begin
      $display("debug cycle %0d rst_n %0d tready %b valid %b ready %b sop %b eop %b", cycle, rst_n,
               s_tready, cw_valid, cw_ready, cw_sop, cw_eop);
    end
  end

  // The core may take two edges to enter reset (synchronizer and the partitions'
  // pipeline register), so cwC_valid is checked from the third edge on.
  always @(posedge clk) begin
    if (started) begin
      if (!rst_n) begin
        if (!reset_recovering) reset_edges = 0;
        reset_recovering = 1;
        reset_rise_edge = -1;
        beat_since_reset = 0;
        model.reset_pending = 1;
        for (int g = 0; g < GROUPS; g++) begin
          if (s_tready[g]) fail($sformatf("cycle %0d: s%0d_axis_tready high while rst_n is low", cycle, g));
          ready_risen[g] = 0;
        end
      end else if (reset_recovering && reset_rise_edge < 0) begin
        reset_rise_edge = cycle;
      end

      if (reset_recovering) begin
        reset_edges++;
        if (reset_edges >= 3 && !beat_since_reset) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (cw_valid[c]) fail($sformatf("cycle %0d: cw%0d_valid high during a core reset", cycle, c));
          end
        end
      end

      if (rst_n && reset_recovering) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (s_tready[g] && !ready_risen[g]) begin
            ready_risen[g] = 1;
            if (cycle - reset_rise_edge < 4 || cycle - reset_rise_edge > 24) begin
              fail($sformatf("cycle %0d: s%0d_axis_tready rose %0d cycles after rst_n, expected 4 to 24",
                             cycle, g, cycle - reset_rise_edge));
            end
          end
          if (s_tvalid[g] && s_tready[g]) beat_since_reset = 1;
        end
        if (ready_risen[0] && ready_risen[1] && ready_risen[2] && ready_risen[3]) begin
          core_reset_window = 0;
        end
        if (cycle - reset_rise_edge > 24) begin
          for (int g = 0; g < GROUPS; g++) begin
            if (!ready_risen[g]) fail($sformatf("cycle %0d: s%0d_axis_tready still low 24 cycles after rst_n rose", cycle, g));
          end
          core_reset_window = 0;
        end
        if (cycle - reset_rise_edge > 40) reset_recovering = 0;
      end
    end
  end

  // Register port: one-cycle acknowledge, none during either reset, none unasked
  bit      cfg_outstanding;
  bit      cfg_ack_last;
  int      access_count;
  longint  access_cycles;
  realtime cfg_ack_time;
  realtime cfg_free_time;

  initial begin
    cfg_outstanding = 0;
    cfg_ack_last = 0;
    cfg_free_time = -1.0;
    access_count = 0;
    access_cycles = 0;
  end

  always @(posedge cfg_clk) begin
    if (started) begin
      if (cfg_ack) begin
        if (!cfg_rst_n) fail($sformatf("time %0t: cfg_ack high while cfg_rst_n is low", $realtime));
        if (core_reset_window && $realtime > core_reset_start + cfg_period_ns) begin
          fail($sformatf("time %0t: cfg_ack high while the core is in reset", $realtime));
        end
        if (cfg_ack_last) fail($sformatf("time %0t: cfg_ack high for two cycles", $realtime));
        if (!cfg_outstanding) fail($sformatf("time %0t: cfg_ack without an access", $realtime));
      end
      cfg_ack_last = cfg_ack;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  initial begin
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  task automatic cfg_access(input bit write, input int addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit acked);
    longint start;
    longint start_clk;
    bit     table_access;
    bit     crossed_reset;
    int     waited;

    // Back to back when called as the last access ends: req stays high
    if ($realtime != cfg_free_time) begin
      @(posedge cfg_clk);
      #(DRIVE_DELAY);
    end
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = 12'(addr);
    cfg_wdata = wdata;
    cfg_outstanding = 1;
    table_access = (write && addr == ADDR_TABLE_WHI) || (!write && addr == ADDR_TABLE_RLO);
    crossed_reset = 0;
    acked = 0;
    rdata = '0;
    waited = 0;
    @(posedge cfg_clk);
    start = cfg_cycle;
    start_clk = cycle;
    access_count++;
    while (!cfg_ack) begin
      if (!rst_n || core_reset_window) crossed_reset = 1;
      if (cfg_abort) begin
        #(DRIVE_DELAY);
        cfg_req = 1'b0;
        cfg_outstanding = 0;
        return;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("register access to %03h not acknowledged after %0d cycles", addr, waited));
        cfg_req = 1'b0;
        cfg_outstanding = 0;
        return;
      end
      @(posedge cfg_clk);
    end
    acked = 1;
    access_cycles += cfg_cycle - start;
    rdata = cfg_rdata;
    cfg_ack_time = $realtime;
    settle_reset();
    if (!table_access && !crossed_reset && cfg_cycle - start > 12) begin
      fail($sformatf("register access to %03h took %0d cfg_clk cycles", addr, cfg_cycle - start));
    end
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    cfg_outstanding = 0;
    cfg_free_time = $realtime;
    if (write && addr == ADDR_CHANNEL_ENABLE) model.enable_write(start_clk - 1, cycle + 1, wdata[5:0]);
    if (write) model.reg_write(addr, wdata);
  endtask

  // A write that a strobe takes must complete clear of it, so a write to the
  // banks or reloads waits while an automatic strobe is near.
  task automatic cfg_write(int addr, bit [31:0] data);
    bit [31:0] rdata;
    bit        acked;
    if (addr >= ADDR_RBA_SHADOW && addr < ADDR_CAP) begin
      while (strobe_auto && cycle - strobe_driven > strobe_period - 400) @(posedge clk);
    end
    cfg_access(1, addr, data, rdata, acked);
  endtask

  task automatic cfg_read(int addr, output bit [31:0] data);
    bit acked;
    cfg_access(0, addr, '0, data, acked);
  endtask

  // Read and compare with the model where it can tell
  task automatic cfg_check(int addr);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] earlier;
    bit        known;
    int        symbol;
    symbol = model.symbol_count();
    cfg_read(addr, data);
    expected = model.reg_read(addr, known);
    if (symbol != model.symbol_count() && data === model.reg_read_at(addr, symbol, known)) return;
    if (known && data !== expected) begin
      fail($sformatf("register %03h read %08h, expected %08h", addr, data, expected));
    end
  endtask

  task automatic cfg_expect(int addr, bit [31:0] expected);
    bit [31:0] data;
    cfg_read(addr, data);
    if (data !== expected) fail($sformatf("register %03h read %08h, expected %08h", addr, data, expected));
  endtask

  // An access whose request rises with the caller, as in the first cycle
  // after a reset is released
  task automatic cfg_access_at_once(input bit write, input int addr, input bit [31:0] wdata,
                                    output bit [31:0] rdata, output bit acked);
    cfg_free_time = $realtime;
    cfg_access(write, addr, wdata, rdata, acked);
  endtask

  // ==========================================================================
  // Waiting ports
  // ==========================================================================

  // While a port's bit is set it must take no beat, and while hold_words is
  // set no codeword port may send a word
  bit [GROUPS-1:0] hold_ports;
  bit              hold_words;
  string           hold_reason;

  initial begin
    hold_ports = '0;
    hold_words = 0;
    hold_reason = "";
  end

  always @(posedge clk) begin
    if (started && rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (hold_ports[g] && s_tvalid[g] && s_tready[g]) begin
          fail($sformatf("cycle %0d: s%0d_axis_tready high with a full lookahead buffer while %s",
                         cycle, g, hold_reason));
          hold_ports[g] = 0;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (hold_words && cw_valid[c] && cw_ready[c]) begin
          fail($sformatf("cycle %0d: channel %0d sent a word more than the fetch offset after the strobe while %s",
                         cycle, c, hold_reason));
          hold_words = 0;
        end
      end
    end
  end

  task automatic expect_ports_move(bit [GROUPS-1:0] ports, int limit, string what);
    longint start_beats [GROUPS];
    for (int g = 0; g < GROUPS; g++) start_beats[g] = beats_accepted[g];
    wait_cycles(limit);
    for (int g = 0; g < GROUPS; g++) begin
      if (ports[g] && beats_accepted[g] == start_beats[g]) begin
        fail($sformatf("cycle %0d: port %0d took no beat in the %0d cycles %s", cycle, g, limit, what));
      end
    end
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  task automatic table_write(int channel, int entry, bit [63:0] value);
    cfg_write(ADDR_TABLE_INDEX, {21'b0, 3'(channel), 8'(entry)});
    if (model.table_wlo != value[31:0]) cfg_write(ADDR_TABLE_WLO, value[31:0]);
    cfg_write(ADDR_TABLE_WHI, value[63:32]);
  endtask

  // Every group's entries for the given profiles and tgroups, in all channels
  task automatic table_fill(int profiles [$], int tgroups [$], int sizes [$]);
    for (int g = 0; g < GROUPS; g++) begin
      foreach (profiles[p]) begin
        foreach (tgroups[t]) begin
          table_write(7, table_entry(g, profiles[p], tgroups[t]), 64'(sizes[p]));
        end
      end
    end
  endtask

  function automatic bit [31:0] enable_without(int channel);
    bit [5:0] value;
    value = ENABLE_RESET;
    value[channel] = 1'b0;
    return 32'(value);
  endfunction

  task automatic reload_all(bit [19:0] value);
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) cfg_write(ADDR_RELOAD + 8 * g + c, 32'(value));
    end
  endtask

  task automatic rba_all(bit [11:0] value);
    for (int g = 0; g < GROUPS; g++) cfg_write(ADDR_RBA_SHADOW + g, 32'(value));
  endtask

  // Open set-up: every channel eligible, capacity far above the traffic
  task automatic setup_open(int profiles [$], int tgroups [$], int sizes [$]);
    reload_all(20'hFFFFF);
    rba_all(12'hFFF);
    table_fill(profiles, tgroups, sizes);
  endtask

  task automatic configure_source(int g, int min_length, int max_length, int profiles [$],
                                  int tgroups [$]);
    source[g].min_length = min_length;
    source[g].max_length = max_length;
    source[g].profiles = profiles;
    source[g].tgroups = tgroups;
  endtask

  task automatic sources_enable(bit on);
    for (int g = 0; g < GROUPS; g++) source[g].enabled = on;
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================

  // Counters read within a symbol, once every frame taken is granted
  task automatic cap_snapshot();
    bit [31:0] data;
    bit        was_auto;
    was_auto = strobe_auto;
    strobe_auto = 0;
    wait_cycles(800);
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_read(ADDR_CAP + 8 * g + c, data);
        model.cap_snap[g][c] = data[23:0];
      end
    end
    model.cap_snap_symbol = model.symbol_count();
    model.cap_snap_valid = 1;
    if (was_auto) begin
      strobe_now();
      strobe_auto = 1;
    end
  endtask

  // Wait until every frame is out: a strobe closes the last codewords
  task automatic drain(int max_strobes = 6);
    int     strobes_waited;
    bit     done;
    longint idle_cycle;
    while (!ports_idle()) @(posedge clk);
    idle_cycle = cycle;
    if (snapshot_cap) cap_snapshot();

    // The snapshot's own strobe may already have closed the last codewords
    if (last_strobe_seen > idle_cycle) begin
      drained(FETCH_OFFSET + 100, done);
      if (done) begin
        strobe_auto = 0;
        return;
      end
    end

    strobes_waited = 0;
    while (strobes_waited < max_strobes) begin
      if (strobe_auto) begin
        longint seen;
        seen = last_strobe_seen;
        while (last_strobe_seen == seen) @(posedge clk);
      end else begin
        strobe_now();
      end
      strobes_waited++;
      drained(FETCH_OFFSET + 100, done);
      if (done) break;
    end
    strobe_auto = 0;
  endtask

  // Polls until every frame is out, then watches the ports a while for stray words
  task automatic drained(int limit, output bit done);
    done = 0;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      if (channels_idle() && (waited % 16 == 0) && model_all_delivered()) begin
        wait_cycles(DRAIN_SETTLE);
        done = 1;
        return;
      end
    end
  endtask

  function automatic bit model_all_delivered();
    longint expected;
    longint seen;
    expected = 0;
    seen = 0;
    foreach (model.frames[id]) begin
      if (model.frames[id].epoch == model.epoch && !model.frames[id].dropped
          && model.frames[id].complete) expected += model.frames[id].length;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        foreach (model.streams[c][g].done[k]) seen += model.streams[c][g].done[k].ncp[10:0];
      end
    end
    return seen >= expected;
  endfunction

  // Counters and capacity read back, then the model's verdict
  task automatic finish_run();
    bit [31:0] data;
    if (debug) $display("debug cycle %0d: traffic done, %0d register accesses in %0d cfg_clk cycles", cycle, access_count, access_cycles);
    drain();
    if (debug) $display("debug cycle %0d: drained", cycle);
    settle_reset();

    for (int g = 0; g < GROUPS; g++) cfg_expect(ADDR_FRAME_COUNT + 4 * g, frames_complete[g]);
    for (int c = 0; c < CHANNELS; c++) cfg_expect(ADDR_CW_COUNT + c, model.codewords_sent[c]);
    cfg_check(ADDR_SYMBOL);
    if (read_all_counts) begin
      for (int g = 0; g < GROUPS; g++) begin
        cfg_expect(ADDR_LENGTH_ERRORS + 4 * g, length_errors[g]);
        cfg_expect(ADDR_DROP_COUNT + 4 * g, drops[g]);
        cfg_expect(ADDR_GAP_COUNT + 4 * g, gaps[g]);
        cfg_check(ADDR_RBA_ACTIVE + g);
        for (int c = 0; c < CHANNELS; c++) begin
          cfg_read(ADDR_CAP + 8 * g + c, data);
          model.cap_read[g][c] = data[23:0];
          if (data[31:24] != 0) fail($sformatf("CAP[%0d][%0d] read %08h with bits above 23 set", g, c, data));
        end
      end
      model.cap_read_valid = 1;
    end

    model.check_epoch(0);
    if (model.fetch_check) $display("FIGURE fetch_offset_worst_cycles %0d", model.fetch_worst);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 160000;
    wait (started);
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    model = new();
    for (int g = 0; g < GROUPS; g++) source[g] = new(g);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("errors=%d", model.error_limit));
    $display("run %s", test_name);

    // Both resets asserted before the first clock edge
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    started = 1;
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_cycles(30);

    case (test_name)
      "workload":              run_workload();
      "contention":            run_contention();
      "shortened":             run_shortened();
      "capacity":              run_capacity();
      "strobes":               run_strobes();
      "backtoback":            run_backtoback();
      "backpressure":          run_backpressure();
      "registers":             run_registers();
      "resets":                run_resets();
      "egress_order":          run_egress_order();
      "partial":               run_partial();
      "gap":                   run_gap();
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint window_start;
    longint beats_start;
    longint port_start [GROUPS];
    longint window;
    real    rate;

    snapshot_cap = 1;
    model.fetch_check = 1;
    setup_open('{0, 1, 2}, '{0, 1}, '{1784, 1784, 1200});
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 64, 1518, '{0, 1, 2}, '{0, 1});
      source[g].keep_profile_pct = 80;
    end
    sources_enable(1);
    strobe_now();
    strobe_auto = 1;

    wait_cycles(600);
    window = 8192;
    window_start = cycle;
    beats_start = total_beats();
    for (int g = 0; g < GROUPS; g++) port_start[g] = beats_accepted[g];
    wait_cycles(int'(window));
    rate = real'(total_beats() - beats_start) / real'(cycle - window_start);
    $display("FIGURE ingress_beats_per_cycle %0.4f", rate);
    for (int g = 0; g < GROUPS; g++) begin
      $display("port %0d: %0d beats in %0d cycles", g, beats_accepted[g] - port_start[g],
               cycle - window_start);
    end

    sources_enable(0);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Random contention, then all four groups on one channel
  // --------------------------------------------------------------------------

  task automatic run_contention();
    read_all_counts = 1;
    model.fetch_check = 1;
    table_fill('{0, 1, 2}, '{0, 1, 2}, '{1784, 600, 96});
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_write(ADDR_RELOAD + 8 * g + c, ($urandom_range(5) == 0) ? 32'd0 : 32'($urandom_range(200000, 20000)));
      end
      cfg_write(ADDR_RBA_SHADOW + g, 32'($urandom_range(12'hFFF)));
      configure_source(g, 5, 700, '{0, 1, 2}, '{0, 1, 2});
      source[g].idle_max = 12;
      source[g].long_pct = 3;
      source[g].keep_profile_pct = 50;
    end
    sources_enable(1);
    strobe_now();
    strobe_auto = 1;
    wait_cycles(4500);
    rotate_disabled_channel();
    sources_enable(0);
    while (!ports_idle()) @(posedge clk);

    // All four groups on channel 4 alone, loaded at a strobe clear of the writes
    strobe_auto = 0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_write(ADDR_RELOAD + 8 * g + c, (c == 4) ? 32'hFFFFF : 32'd0);
      end
      cfg_write(ADDR_RBA_SHADOW + g, 32'h092);
      configure_source(g, 400, 2047, '{0, 1}, '{0, 1, 2});
      source[g].idle_max = 0;
      source[g].long_pct = 10;
      source[g].keep_profile_pct = 70;
    end
    strobe_now();
    strobe_auto = 1;
    sources_enable(1);
    wait_cycles(5500);
    sources_enable(0);
    finish_run();
  endtask

  // Each channel in turn is disabled from 2,700 cycles into one symbol to as
  // far into the next. Its codewords of the first symbol must then leave by
  // the fetch offset, closed by the strobe's marker while it is disabled.
  localparam int ROTATE_OFFSET = 2700;

  task automatic rotate_disabled_channel();
    longint target;
    for (int c = 0; c <= CHANNELS; c++) begin
      target = last_strobe_seen + ROTATE_OFFSET;
      if (cycle > target) begin
        longint seen;
        seen = last_strobe_seen;
        while (last_strobe_seen == seen) @(posedge clk);
        target = last_strobe_seen + ROTATE_OFFSET;
      end
      while (cycle < target) @(posedge clk);
      cfg_write(ADDR_CHANNEL_ENABLE, (c < CHANNELS) ? enable_without(c) : 32'(ENABLE_RESET));
      cfg_check(ADDR_CHANNEL_ENABLE);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shortened codewords from alternating profiles and early strobes
  // --------------------------------------------------------------------------

  task automatic run_shortened();
    snapshot_cap = 1;
    model.fetch_check = 1;
    setup_open('{0, 1, 2, 3, 4}, '{0, 1}, '{70, 100, 1784, 333, 64});
    for (int g = 0; g < 3; g++) begin
      configure_source(g, 5, 260, '{g, g + 1}, '{0, 1});
      source[g].alternate = 1;
      source[g].idle_max = (g == 2) ? 40 : 0;
    end

    // The smallest codewords close full and shortened in turn
    configure_source(3, 5, 90, '{4, 0}, '{0, 1});
    source[3].alternate = 1;
    source[3].keep_profile_pct = 50;

    sources_enable(1);
    strobe_now();
    strobe_auto = 1;
    wait_cycles(7000);
    sources_enable(0);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Capacity: two groups on one channel, carry, costs by profile
  // --------------------------------------------------------------------------

  task automatic run_capacity();
    read_all_counts = 1;
    model.fetch_check = 1;
    table_fill('{0, 1, 2}, '{0}, '{1784, 1000, 512});
    cfg_write(ADDR_RELOAD + 8 * 0 + 0, 24000);
    cfg_write(ADDR_RELOAD + 8 * 1 + 0, 14400);
    cfg_write(ADDR_RELOAD + 8 * 2 + 1, 30000);
    cfg_write(ADDR_COST + 16 * 0 + 1, 40);
    cfg_write(ADDR_COST + 16 * 0 + 2, 7);
    cfg_write(ADDR_COST + 16 * 1 + 0, 3);

    configure_source(0, 64, 400, '{0, 1, 2}, '{0});
    configure_source(1, 64, 300, '{0, 2}, '{0});
    configure_source(2, 64, 700, '{0, 1}, '{0});
    source[0].budget = 5;
    source[1].budget = 9;
    source[2].budget = 10;

    // A frame above a whole symbol's capacity, charged 2000 x 40
    source[0].queue.push_back(source[0].make(next_id, 120, 0, 0));
    source[0].queue.push_back(source[0].make(next_id, 2000, 1, 0));
    source[0].queue.push_back(source[0].make(next_id, 80, 2, 0));

    for (int g = 0; g < 3; g++) source[g].enabled = 1;
    strobe_now();
    strobe_auto = 1;
    wait_cycles(200);
    cfg_check(ADDR_SYMBOL);
    while (!ports_idle()) @(posedge clk);
    sources_enable(0);
    strobe_auto = 0;
    capacity_channel_disabled();
    finish_run();
  endtask

  // Group 2 has capacity on channel 1 alone. A frame above the whole symbol
  // leaves the counter negative, and the channel is then disabled over two
  // strobes: the counter reloads with the carry, then whole, while the
  // group's next frames wait for the enable.
  task automatic capacity_channel_disabled();
    cwr_frame  oversized;
    bit [31:0] data;

    // Two reloads without traffic leave the counter whole
    strobe_now();
    strobe_now();
    oversized = source[2].make(next_id, 2047, 1, 0);
    source[2].queue.push_back(oversized);
    while (!oversized.complete) @(posedge clk);
    wait_cycles(100);

    cfg_write(ADDR_CHANNEL_ENABLE, 32'h3D);
    for (int i = 0; i < 3; i++) source[2].queue.push_back(source[2].make(next_id, 100 + 50 * i, i % 2, 0));
    wait_cycles(40);
    hold_reason = "channel 1, the only one with capacity for group 2, is disabled";
    hold_ports = 4'b0100;
    for (int k = 0; k < 2; k++) begin
      strobe_now();
      wait_cycles(40);
      cfg_read(ADDR_CAP + 8 * 2 + 1, data);
      model.cap_probe(model.symbol_count(), 2, 1, data[23:0]);
    end
    hold_ports = '0;
    cfg_write(ADDR_CHANNEL_ENABLE, 32'(ENABLE_RESET));
    expect_ports_move(4'b0100, 200, "after channel 1 was enabled again");
    while (!ports_idle()) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Strobes at every offset around frame boundaries, RBA swaps
  // --------------------------------------------------------------------------

  task automatic run_strobes();
    model.fetch_check = 1;
    table_fill('{0}, '{0, 1}, '{1784});
    reload_all(20'hFFFFF);
    rba_all(12'hFFF);

    // Group 0 runs in tgroup 1 on the FDX channels alone
    for (int c = 0; c < FDX_FIRST; c++) cfg_write(ADDR_RELOAD + c, 0);
    cfg_write(ADDR_RBA_SHADOW, 32'h038);
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 4 * (4 + g) - g, 4 * (4 + g) - g, '{0}, (g == 0) ? '{1} : '{0, 1});
    end
    sources_enable(1);
    strobe_period = 4097;
    strobe_now();
    strobe_auto = 1;

    for (int symbol = 1; symbol <= 7; symbol++) begin
      while (model.symbol_count() < symbol) @(posedge clk);
      if (symbol == 6) lone_channel_disabled();
      wait_cycles(1500);
      case (symbol)
        2: cfg_write(ADDR_RBA_SHADOW, 32'h028);
        4: cfg_write(ADDR_RBA_SHADOW, 32'h000);
        5: cfg_write(ADDR_RBA_SHADOW, 32'h010);
        6: cfg_write(ADDR_RBA_SHADOW, 32'h038);
        default: ;
      endcase
      if (symbol == 3) cfg_check(ADDR_RBA_ACTIVE);
      if (symbol == 7) cfg_check(ADDR_SYMBOL);
    end
    sources_enable(0);
    finish_run();
  endtask

  // In symbol 6 the active RBA leaves group 0 channel 4 alone. With it
  // disabled port 0 waits while the other ports go on, and resumes on the enable.
  task automatic lone_channel_disabled();
    wait_cycles(300);
    cfg_write(ADDR_CHANNEL_ENABLE, 32'h2F);
    wait_cycles(40);
    hold_reason = "channel 4, the only one open to group 0, is disabled";
    hold_ports = 4'b0001;
    expect_ports_move(4'b1110, 1000, "with channel 4 alone disabled");
    hold_ports = '0;
    cfg_write(ADDR_CHANNEL_ENABLE, 32'(ENABLE_RESET));
    expect_ports_move(4'b0001, 200, "after channel 4 was enabled again");
  endtask

  // --------------------------------------------------------------------------
  // Two-beat frames back to back with alternating profiles
  // --------------------------------------------------------------------------

  task automatic run_backtoback();
    bit     table_busy;
    longint window_start;
    longint beats_start [GROUPS];
    longint window;
    real    rate;

    model.fetch_check = 1;
    setup_open('{0, 1}, '{0}, '{1784, 1784});
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 5, 8, '{0, 1}, '{0});
      source[g].alternate = 1;
    end
    sources_enable(1);
    strobe_now();
    strobe_auto = 1;
    wait_cycles(300);
    window = 2400;
    window_start = cycle;
    for (int g = 0; g < GROUPS; g++) beats_start[g] = beats_accepted[g];

    // Table link in every channel while frames start every other cycle
    table_busy = 1;
    fork
      begin
        for (int c = 0; c < CHANNELS; c++) begin
          table_write(c, table_entry(c % GROUPS, 9, 3), {32'($urandom()), 32'($urandom())});
          cfg_write(ADDR_TABLE_INDEX, {21'b0, 3'(c), 8'(table_entry(c % GROUPS, 9, 3))});
          cfg_check(ADDR_TABLE_RLO);
          cfg_check(ADDR_TABLE_RHI);
          cfg_write(ADDR_TABLE_INDEX, {21'b0, 3'(c), 8'(table_entry(c % GROUPS, c % 2, 0))});
          cfg_check(ADDR_TABLE_RLO);
          cfg_check(ADDR_TABLE_RHI);
        end
        table_busy = 0;
      end
    join_none
    wait_cycles(int'(window));
    for (int g = 0; g < GROUPS; g++) begin
      rate = real'(beats_accepted[g] - beats_start[g]) / real'(cycle - window_start);
      $display("FIGURE backtoback_port%0d_beats_per_cycle %0.4f", g, rate);
      if (beats_accepted[g] - beats_start[g] != cycle - window_start) begin
        fail($sformatf("port %0d took %0d beats in %0d cycles of two-beat frames, expected one a cycle",
                       g, beats_accepted[g] - beats_start[g], cycle - window_start));
      end
    end
    while (table_busy) @(posedge clk);
    sources_enable(0);
    while (!ports_idle()) @(posedge clk);

    // The command allows twelve runs, so the profile-change, channel-rate,
    // shared-store and marker sets follow here, past the default watchdog
    strobe_auto = 0;
    watchdog_cycles = 200000;
    run_profile_change();
    enable_window_probe();
    run_channel_rate();
    run_shared_store();
    run_marker_sets();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Encoder back-pressure and length errors
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    int short_lengths [$];

    read_all_counts = 1;

    setup_open('{0, 1, 2}, '{0, 1}, '{1781, 203, 64});

    // Every length error and drop on every port
    short_lengths = '{5, 8, 9, 17, 100};
    for (int g = 0; g < GROUPS; g++) begin
      foreach (short_lengths[i]) begin
        source[g].queue.push_back(source[g].make(next_id, short_lengths[i], i % 3, 0, 0, 0, 1));
      end
      source[g].queue.push_back(source[g].make(next_id, 40, 1, 1, 0, 0, 2));
      source[g].queue.push_back(source[g].make(next_id, 5, 2, 1, 0, 0, 3));
      source[g].queue.push_back(source[g].make(next_id, 9, 0, 0, 0, 0, 5));
      source[g].queue.push_back(source[g].make(next_id, 33, 1, 0, 0, 0, 12));
      for (int length = 0; length < MIN_LENGTH; length++) begin
        source[g].queue.push_back(source[g].make(next_id, length, 0, 0, 0, 0, 1 + length % 3));
      end
      source[g].queue.push_back(source[g].make(next_id, 2047, 0, 0, 0, 0, 513));
    end

    // Random mix under random and long-low ready
    for (int c = 0; c < CHANNELS; c++) ready_pct[c] = 35 + 10 * c;
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 5, 400, '{0, 1, 2}, '{0, 1});
      source[g].keep_profile_pct = 60;
      source[g].error_pct = 12;
      source[g].drop_pct = 6;
      source[g].idle_max = 3;
    end
    sources_enable(1);
    strobe_now();
    strobe_auto = 1;
    ready_low_until[2] = cycle + 3000;
    ready_low_until[5] = cycle + 4000;

    // Channel 4 stalls for 24 to 40 cycles at a time, long enough to fill its
    // word queue, so that the queue stops full at each of its read positions
    for (int stall = 0; stall < 36; stall++) begin
      ready_low_until[4] = cycle + 24 + 4 * (stall % 5);
      wait_cycles(125);
    end
    for (int c = 0; c < CHANNELS; c++) ready_low_until[c] = cycle + 1500 + 300 * c;
    wait_cycles(2500);
    sources_enable(0);
    while (!ports_idle()) @(posedge clk);
    all_channels_disabled();

    // Each group alone fills its buffers in every channel while no encoder is ready
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 200, 1500, '{0, 1, 2}, '{0, 1});
      source[g].error_pct = 0;
      source[g].drop_pct = 0;
      source[g].idle_max = 0;
      source[g].enabled = 1;
      for (int c = 0; c < CHANNELS; c++) ready_low_until[c] = cycle + 3400;
      wait_cycles(3400);
      source[g].enabled = 0;
      while (!ports_idle()) @(posedge clk);
      wait_cycles(700);
    end

    for (int c = 0; c < CHANNELS; c++) ready_pct[c] = 100;
    finish_run();
  endtask

  // Every channel disabled: each port stops once its lookahead buffer is
  // full, the frames granted before leave within the fetch offset of the
  // next strobe, and traffic resumes on the enable. The settling time covers
  // two granted frames of 100 beats on each port.
  task automatic all_channels_disabled();
    longint hold_start;
    longint seen;
    int     ready_before [CHANNELS];

    for (int c = 0; c < CHANNELS; c++) begin
      ready_before[c] = ready_pct[c];
      ready_pct[c] = 100;
      ready_low_until[c] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 5, 400, '{0, 1, 2}, '{0, 1});
      source[g].error_pct = 0;
      source[g].drop_pct = 0;
      source[g].idle_max = 0;
    end
    sources_enable(1);
    wait_cycles(400);
    cfg_write(ADDR_CHANNEL_ENABLE, 32'h00);
    wait_cycles(300);
    hold_reason = "every channel is disabled";
    hold_ports = '1;
    hold_start = cycle;
    seen = last_strobe_seen;
    while (last_strobe_seen == seen || last_strobe_seen < hold_start) @(posedge clk);
    wait_cycles(FETCH_OFFSET);
    hold_words = 1;
    wait_cycles(400);
    hold_words = 0;
    hold_ports = '0;
    cfg_write(ADDR_CHANNEL_ENABLE, 32'(ENABLE_RESET));
    expect_ports_move('1, 200, "after every channel was enabled again");
    sources_enable(0);
    while (!ports_idle()) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) ready_pct[c] = ready_before[c];
  endtask

  // --------------------------------------------------------------------------
  // Registers and the capacity table
  // --------------------------------------------------------------------------

  // Every enable bit both ways, with the unused bits set and clear
  localparam bit [31:0] ENABLE_PATTERNS [8] = '{
    32'hFFFF_FFC0, 32'hFFFF_FFD5, 32'hFFFF_FFEA, 32'h0000_0001, 32'h0000_003E,
    32'h8000_0020, 32'h7FFF_FFDF, 32'h0000_003F
  };

  task automatic run_registers();
    int        unused [$];
    int        symbol;
    bit [31:0] data;
    bit [63:0] entry_value;
    int        sizes [CHANNELS];

    read_all_counts = 1;

    // Reset values; strobes run from here on, so that the symbol count wraps
    cfg_expect(ADDR_ID, BLOCK_ID);
    cfg_expect(ADDR_SYMBOL, 0);
    cfg_expect(ADDR_CHANNEL_ENABLE, 32'(ENABLE_RESET));
    strobe_now();
    strobe_auto = 1;
    for (int g = 0; g < GROUPS; g++) begin
      cfg_expect(ADDR_RBA_SHADOW + g, 0);
      cfg_expect(ADDR_RBA_ACTIVE + g, 0);
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_expect(ADDR_RELOAD + 8 * g + c, 0);
        cfg_expect(ADDR_CAP + 8 * g + c, 0);
      end
      cfg_expect(ADDR_FRAME_COUNT + 4 * g, 0);
      cfg_expect(ADDR_LENGTH_ERRORS + 4 * g, 0);
      cfg_expect(ADDR_DROP_COUNT + 4 * g, 0);
      cfg_expect(ADDR_GAP_COUNT + 4 * g, 0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PROFILES; p++) cfg_expect(ADDR_COST + 16 * c + p, COST_RESET);
      cfg_expect(ADDR_CW_COUNT + c, 0);
    end
    cfg_expect(ADDR_TABLE_INDEX, 0);
    cfg_expect(ADDR_TABLE_WLO, 0);
    cfg_expect(ADDR_TABLE_WHI, 0);
    cfg_expect(ADDR_TABLE_RHI, 0);

    // Read-write registers keep their own bits
    cfg_write(ADDR_CHANNEL_ENABLE, $urandom());
    for (int g = 0; g < GROUPS; g++) begin
      cfg_write(ADDR_RBA_SHADOW + g, $urandom());
      for (int c = 0; c < CHANNELS; c++) cfg_write(ADDR_RELOAD + 8 * g + c, $urandom());
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PROFILES; p++) cfg_write(ADDR_COST + 16 * c + p, $urandom());
    end
    cfg_write(ADDR_TABLE_INDEX, 32'hFFFF_F6A5);
    cfg_write(ADDR_TABLE_WLO, $urandom());
    cfg_write(ADDR_TABLE_WHI, $urandom());
    cfg_write(ADDR_TABLE_INDEX, $urandom() | 32'h0000_0600);
    cfg_write(ADDR_TABLE_INDEX, ($urandom() & 32'hFFFF_F8FF) | 32'h0000_0600);

    // Read-only registers ignore writes
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_SYMBOL, 32'hF);
    for (int g = 0; g < GROUPS; g++) begin
      cfg_write(ADDR_RBA_ACTIVE + g, 32'hFFF);
      cfg_write(ADDR_CAP + 8 * g + g, 32'h12345);
      cfg_write(ADDR_FRAME_COUNT + 4 * g, 32'h55);
      cfg_write(ADDR_LENGTH_ERRORS + 4 * g, 32'h55);
      cfg_write(ADDR_DROP_COUNT + 4 * g, 32'h55);
      cfg_write(ADDR_GAP_COUNT + 4 * g, 32'h55);
    end
    for (int c = 0; c < CHANNELS; c++) cfg_write(ADDR_CW_COUNT + c, 32'h77);

    // Unused addresses read 0 and take no write
    unused = '{'h003, 'h00F, 'h018, 'h01B, 'h01F, 'h026, 'h027, 'h03E, 'h03F, 'h046, 'h047,
               'h05E, 'h05F, 'h060, 'h07F, 'h0E0, 'h0FF, 'h103, 'h106, 'h10F, 'h1FF, 'h210,
               'h21F, 'h226, 'h22F, 'h300, 'h404, 'h800, 'hA20, 'hFFF};
    foreach (unused[i]) cfg_write(unused[i], 32'hFFFF_FFFF);
    foreach (unused[i]) cfg_expect(unused[i], 0);

    // Everything reads back as the model holds it
    for (int a = 0; a < 'h230; a++) begin
      if (a == ADDR_TABLE_RLO) continue;
      if (a >= 'h106 && a < 'h200) continue;
      if (a >= 'h060 && a < 'h080) continue;
      if (a >= 'h0E0 && a < 'h100) continue;
      if (a >= 'h003 && a < 'h010) continue;
      if (a >= 'h210 && a < 'h220) continue;
      cfg_check(a);
    end
    for (int g = 0; g < GROUPS; g++) cfg_expect(ADDR_FRAME_COUNT + 4 * g, 0);
    for (int i = 0; i < 8; i++) begin
      cfg_write(ADDR_CHANNEL_ENABLE, ENABLE_PATTERNS[i]);
      cfg_check(ADDR_CHANNEL_ENABLE);
    end

    // Banks swap at the strobe, the counters load, the symbol counts
    symbol = model.symbol_count();
    while (model.symbol_count() == symbol) @(posedge clk);
    wait_cycles(40);
    cfg_check(ADDR_SYMBOL);
    for (int g = 0; g < GROUPS; g++) begin
      cfg_check(ADDR_RBA_ACTIVE + g);
      for (int c = 0; c < CHANNELS; c++) cfg_check(ADDR_CAP + 8 * g + c);
    end

    // Table: per channel, broadcast, and channel 6 that writes none
    for (int c = 0; c < CHANNELS; c++) begin
      table_write(c, 'h5A, {32'($urandom()), 32'($urandom())});
    end
    table_write(6, 'h5A, 64'hDEAD_BEEF_0BAD_F00D);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write(ADDR_TABLE_INDEX, {21'b0, 3'(c), 8'h5A});
      cfg_check(ADDR_TABLE_RLO);
      cfg_check(ADDR_TABLE_RHI);
    end
    for (int c = 6; c < 8; c++) begin
      cfg_write(ADDR_TABLE_INDEX, {21'b0, 3'(c), 8'h5A});
      cfg_check(ADDR_TABLE_RLO);
    end
    table_write(7, 'hA5, 64'h0123_4567_89AB_CDEF);
    table_write(3, 'hA5, 64'hFEDC_BA98_7654_3210);
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      cfg_write(ADDR_TABLE_INDEX, {21'b0, 3'(c), 8'hA5});
      cfg_check(ADDR_TABLE_RLO);
      cfg_check(ADDR_TABLE_RHI);
    end

    // Table sizes differ by channel and reach both clamps
    sizes = '{0, 70, 2047, 200, 1785, 127};
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        entry_value = {32'($urandom()), 21'($urandom()), 11'(sizes[c])};
        table_write(c, table_entry(g, 0, 0), entry_value);
      end
      table_write(7, table_entry(g, 1, 0), {32'($urandom()), 21'($urandom()), 11'(sizes[g])});
    end
    reload_all(20'hFFFFF);
    rba_all(12'hFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) cfg_write(ADDR_COST + 16 * c + p, 16);
    end
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 5, 300, '{0, 1}, '{0});
      source[g].keep_profile_pct = 70;
      source[g].budget = 60;
    end
    model.fetch_check = 1;

    // Traffic once the symbol count has wrapped
    while (model.symbol_count() < 16) @(posedge clk);
    sources_enable(1);
    while (!ports_idle()) @(posedge clk);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Core and register resets in mid-traffic
  // --------------------------------------------------------------------------

  // Registers are back at reset values; the table keeps its entries
  task automatic restart_traffic();
    reload_all(20'hFFFFF);
    rba_all(12'hFFF);
    strobe_now();
  endtask

  task automatic cfg_reset_pulse();
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    wait_cycles(length);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  // CHANNEL_ENABLE over both resets, written in the first cycle after each
  task automatic enable_across_resets();
    bit [31:0] data;
    bit        acked;

    // A register reset leaves the bits as they were
    cfg_write(ADDR_CHANNEL_ENABLE, 32'h2D);
    wait_cycles(600);
    cfg_reset_pulse();
    cfg_access_at_once(0, ADDR_CHANNEL_ENABLE, '0, data, acked);
    if (!acked || data !== 32'h2D) begin
      fail($sformatf("CHANNEL_ENABLE read %08h in the first cycle after a register reset, expected 0000002d", data));
    end
    cfg_reset_pulse();
    cfg_access_at_once(1, ADDR_CHANNEL_ENABLE, 32'h1E, data, acked);
    if (!acked) fail("CHANNEL_ENABLE write in the first cycle after a register reset was not acknowledged");
    cfg_check(ADDR_CHANNEL_ENABLE);
    wait_cycles(1500);

    // A core reset in mid-traffic with channels disabled sets every bit
    cfg_write(ADDR_CHANNEL_ENABLE, 32'h12);
    wait_cycles(400);
    core_reset_pulse(30);
    wait (reset_rise_edge >= 0 && !core_reset_window);
    settle_reset();
    cfg_check(ADDR_CHANNEL_ENABLE);
    restart_traffic();
    wait_cycles(1000);

    // A write as rst_n rises is held until the core leaves reset
    core_reset_pulse(30);
    cfg_access_at_once(1, ADDR_CHANNEL_ENABLE, 32'h33, data, acked);
    if (!acked) fail("CHANNEL_ENABLE write in the first cycle after a core reset was not acknowledged");
    cfg_check(ADDR_CHANNEL_ENABLE);
    restart_traffic();
    wait_cycles(1500);
    cfg_write(ADDR_CHANNEL_ENABLE, 32'(ENABLE_RESET));
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit [31:0] shadow_before;
    bit        acked;
    int        abandon_after [$];
    realtime   cfg_reset_time;

    read_all_counts = 1;

    abandon_after = '{1, 3, 6, 9};
    table_fill('{0, 1}, '{0, 1}, '{1784, 300});
    reload_all(20'hFFFFF);
    rba_all(12'hFFF);
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 5, 600, '{0, 1}, '{0, 1});
      source[g].keep_profile_pct = 60;
    end
    sources_enable(1);
    strobe_now();
    wait_cycles(1000);

    // Core reset alone with a write in flight
    fork
      cfg_access(1, ADDR_RBA_SHADOW + 1, 32'h0ABC, data, acked);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b0;
        wait_cycles(40);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
    join
    if (!acked) fail("register write held over a core reset was never acknowledged");
    cfg_check(ADDR_RBA_SHADOW + 1);
    restart_traffic();
    wait_cycles(1500);

    // Register reset alone with a write in flight, at four points of the access
    foreach (abandon_after[i]) begin
      cfg_read(ADDR_RBA_SHADOW + 2, shadow_before);
      fork
        cfg_access(1, ADDR_RBA_SHADOW + 2, 32'(12'h155 + i), data, acked);
        begin
          repeat (abandon_after[i]) @(posedge cfg_clk);
          #(DRIVE_DELAY);
          cfg_rst_n = 1'b0;
          cfg_reset_time = $realtime;
          cfg_abort = 1;
          repeat (5) @(posedge cfg_clk);
          cfg_abort = 0;
        end
      join
      if (acked && cfg_ack_time > cfg_reset_time) fail("register write abandoned by cfg_rst_n was acknowledged");

      // An access in the first cycle after the register reset ends
      #(DRIVE_DELAY);
      cfg_rst_n = 1'b1;
      cfg_req   = 1'b1;
      cfg_we    = 1'b0;
      cfg_addr  = 12'(ADDR_ID);
      cfg_outstanding = 1;
      @(posedge cfg_clk);
      while (!cfg_ack) @(posedge cfg_clk);
      settle_reset();
      if (cfg_rdata !== BLOCK_ID) fail($sformatf("ID read in the first cycle after cfg_rst_n gave %08h", cfg_rdata));
      #(DRIVE_DELAY);
      cfg_req = 1'b0;
      cfg_outstanding = 0;
      cfg_read(ADDR_RBA_SHADOW + 2, data);
      if (data !== shadow_before && data !== 32'(12'h155 + i)) begin
        fail($sformatf("RBA_SHADOW[2] read %08h after an abandoned write, expected %08h or %08h",
                       data, shadow_before, 32'(12'h155 + i)));
      end
      model.rba_shadow[2] = data[11:0];
      wait_cycles(300);
    end

    // Register reset during a table write and during a table read
    table_write(2, table_entry(1, 9, 3), 64'h1111_2222_3333_4444);
    for (int i = 0; i < 2; i++) begin
      cfg_write(ADDR_TABLE_INDEX, {21'b0, 3'd2, 8'(table_entry(1, 9, 3))});
      cfg_write(ADDR_TABLE_WLO, 32'h5555_6666);
      fork
        cfg_access(i == 0, (i == 0) ? ADDR_TABLE_WHI : ADDR_TABLE_RLO, 32'h7777_8888, data, acked);
        begin
          repeat (2) @(posedge cfg_clk);
          #(DRIVE_DELAY);
          cfg_rst_n = 1'b0;
          cfg_reset_time = $realtime;
          cfg_abort = 1;
          repeat (3) @(posedge cfg_clk);
          cfg_abort = 0;
        end
      join
      if (acked && cfg_ack_time > cfg_reset_time) fail("table access abandoned by cfg_rst_n was acknowledged");
      #(DRIVE_DELAY);
      cfg_rst_n = 1'b1;
      cfg_read(ADDR_TABLE_RLO, data);
      cfg_read(ADDR_TABLE_RHI, shadow_before);
      if ({shadow_before, data} !== 64'h1111_2222_3333_4444 && {shadow_before, data} !== 64'h7777_8888_5555_6666) begin
        fail($sformatf("table entry read %08h%08h after an abandoned table access", shadow_before, data));
      end
      model.table_mem[2][table_entry(1, 9, 3)] = {shadow_before, data};
    end
    wait_cycles(500);
    enable_across_resets();

    // One-cycle core reset, an access at once, then encoder back-pressure
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait (reset_rise_edge >= 0 && !core_reset_window);
    settle_reset();
    cfg_check(ADDR_ID);
    cfg_check(ADDR_SYMBOL);
    restart_traffic();
    for (int c = 0; c < CHANNELS; c++) begin
      ready_low_until[c] = cycle + 800 + 400 * c;
      ready_pct[c] = 50;
    end
    wait_cycles(4000);
    sources_enable(0);
    while (!ports_idle()) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) ready_pct[c] = 100;
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Egress order: a one-word codeword of group 1 behind group 0 at full rate
  // --------------------------------------------------------------------------

  task automatic run_egress_order();
    bit [GROUPS-1:0] full;
    int              full_size [2];

    full_size = '{192, 184};

    model.fetch_check = 1;
    table_fill('{0, 1}, '{0}, '{1784, 1784});
    cfg_write(ADDR_RELOAD + 8 * 0 + 0, 32'hFFFFF);
    cfg_write(ADDR_RELOAD + 8 * 1 + 0, 32'hFFFFF);
    configure_source(0, 8, 8, '{0, 1}, '{0});
    source[0].alternate = 1;
    source[0].enabled = 1;
    strobe_now();
    strobe_auto = 1;
    for (int symbol = 1; symbol <= 3; symbol++) begin
      while (model.symbol_count() < symbol) @(posedge clk);
      wait_cycles(1000 + 900 * symbol);
      source[1].queue.push_back(source[1].make(next_id, 5 + symbol, 0, 0));
    end
    while (model.symbol_count() < 4) @(posedge clk);
    sources_enable(0);
    while (!ports_idle()) @(posedge clk);
    strobe_auto = 0;

    // Least free space first: two full groups and two nearly empty ones in every
    // channel, stored while no encoder is ready. Capacity of whole frames spreads
    // each group's frames evenly over the channels. The two full groups differ
    // by five words (120 against 115), so an error of a few words in either
    // group's count changes which one starts first.
    table_fill('{2}, '{0}, '{200});
    for (int g = 0; g < GROUPS; g++) table_write(7, table_entry(g, 3, 0), 64'(full_size[g % 2]));
    rba_all(12'h007);
    for (int round = 0; round < 2; round++) begin
      for (int g = 0; g < GROUPS; g++) begin
        full[g] = ((g >= 2) == (round == 1));
        for (int c = 0; c < CHANNELS; c++) begin
          cfg_write(ADDR_RELOAD + 8 * g + c, full[g] ? 5 * full_size[g % 2] * 16 : 200 * 16);
        end
      end
      for (int c = 0; c < CHANNELS; c++) ready_low_until[c] = cycle + 1000000;
      strobe_now();
      for (int g = 0; g < GROUPS; g++) begin
        if (!full[g]) begin
          for (int i = 0; i < CHANNELS; i++) source[g].queue.push_back(source[g].make(next_id, 200, 2, 0));
          wait_cycles(350);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (full[g]) begin
          for (int i = 0; i < 5 * CHANNELS; i++) begin
            source[g].queue.push_back(source[g].make(next_id, full_size[g % 2], 3, 0));
          end
        end
      end
      while (!ports_idle()) @(posedge clk);
      wait_cycles(300);
      for (int c = 0; c < CHANNELS; c++) begin
        release_mask[c] = full;
        release_seen[c] = 0;
        release_active[c] = 1;
        lead_mask[c] = full;
        lead_group[c] = 2 * round;
        lead_pending[c] = 1;
        ready_low_until[c] = 0;
      end
      wait_cycles(800);
    end
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Partial words: 64-byte frames on one channel, open word holding 4 bytes
  // --------------------------------------------------------------------------

  task automatic run_partial();
    longint window_start;
    longint beats_start;
    longint group_start [GROUPS];
    real    rate;

    model.fetch_check = 1;
    table_fill('{0, 2, 3}, '{0}, '{1784, 64, 203});
    cfg_write(ADDR_RELOAD + 0, 32'hFFFFF);
    source[0].queue.push_back(source[0].make(next_id, 12, 0, 0));
    for (int i = 0; i < 120; i++) source[0].queue.push_back(source[0].make(next_id, 64, 0, 0));
    sources_enable(0);
    strobe_now();
    wait_cycles(100);
    window_start = cycle;
    beats_start = beats_accepted[0];
    wait_cycles(1600);
    rate = real'(beats_accepted[0] - beats_start) / real'(cycle - window_start);
    $display("FIGURE partial_beats_per_cycle %0.4f", rate);
    if (beats_accepted[0] - beats_start != cycle - window_start) begin
      fail($sformatf("port 0 took %0d beats in %0d cycles of 64-byte frames on one channel",
                     beats_accepted[0] - beats_start, cycle - window_start));
    end
    while (!ports_idle()) @(posedge clk);

    // Short frames closing codewords, and long ones whose codewords end inside
    // a beat, each group alone on one channel, in six pairings
    rba_all(12'h007);
    for (int shift = 0; shift < CHANNELS; shift++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          cfg_write(ADDR_RELOAD + 8 * g + c, (c == (g + shift) % CHANNELS) ? 32'hFFFFF : 32'd0);
        end
      end
      strobe_now();

      // 64-byte frames first: each channel takes its group at one beat a cycle
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 12; i++) source[g].queue.push_back(source[g].make(next_id, 64, 0, 0));
      end
      wait_cycles(40);
      window_start = cycle;
      for (int g = 0; g < GROUPS; g++) group_start[g] = beats_accepted[g];
      wait_cycles(120);
      for (int g = 0; g < GROUPS; g++) begin
        if (beats_accepted[g] - group_start[g] != cycle - window_start) begin
          fail($sformatf("port %0d took %0d beats in %0d cycles of 64-byte frames alone on channel %0d",
                         g, beats_accepted[g] - group_start[g], cycle - window_start, (g + shift) % CHANNELS));
        end
      end

      for (int g = 0; g < GROUPS; g++) begin
        configure_source(g, 9, 12, '{2, 3}, '{0});
        source[g].alternate = (shift % 2 == 0);
        source[g].keep_profile_pct = 70;
        source[g].long_pct = 8;
        source[g].budget = 50;
        source[g].enabled = 1;
      end
      while (!ports_idle()) @(posedge clk);
    end

    // The last pairing leaves group 0 alone on channel 5, whose ingress FIFO
    // no other step backs up, since ports take the lowest free channel. Two
    // long frames fill the group's buffer while the encoder waits, so beats
    // queue in the FIFO and must leave it in order.
    ready_low_until[CHANNELS - 1] = cycle + 600;
    for (int i = 0; i < 2; i++) source[0].queue.push_back(source[0].make(next_id, 1080, 0, 0));
    while (!ports_idle()) @(posedge clk);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Pause inside a frame
  // --------------------------------------------------------------------------

  task automatic run_gap();
    int pauses [$];

    read_all_counts = 1;

    snapshot_cap = 1;
    setup_open('{0, 1}, '{0}, '{1784, 500});
    pauses = '{1, 2, 7, 60, 3000, 1};
    foreach (pauses[i]) begin
      source[0].queue.push_back(source[0].make(next_id, 100 + 37 * i, i % 2, 0, 1 + i, pauses[i]));
      source[0].queue.push_back(source[0].make(next_id, 64, 0, 0));
    end
    for (int g = 1; g < GROUPS; g++) begin
      configure_source(g, 5, 500, '{0, 1}, '{0});
      source[g].gap_pct = 10;
      source[g].gap_max = 20;
      source[g].budget = 80;
      source[g].enabled = 1;
    end
    strobe_now();
    strobe_auto = 1;
    while (!ports_idle()) @(posedge clk);
    finish_run();
  endtask


  // --------------------------------------------------------------------------
  // Profile changes: every frame closes its codeword, one channel for all
  // --------------------------------------------------------------------------

  localparam int  STEER_CHANNEL    = 4;
  localparam int  SET_BEATS        = 2000;
  localparam int  SETTLE_CYCLES    = 300;
  localparam real MIN_CHANNEL_RATE = 0.99;

  // Headers in turn, each differing from the last in profile or tgroup
  localparam int CHANGE_PROFILE [4] = '{0, 1, 1, 0};
  localparam int CHANGE_TGROUP [4]  = '{0, 0, 1, 1};

  int header_step [GROUPS];

  // The channel is downstream for tgroups 0 and 1 in every RBA, and every other
  // channel gets a reload of 0, which admits no frame. A cost of 1 lets a
  // symbol carry 1,048,575 bytes, so capacity never binds within the run.
  task automatic steer_to_channel();
    bit [11:0] rba;
    rba = '0;
    for (int t = 0; t < 2; t++) rba[3 * t + STEER_CHANNEL - FDX_FIRST] = 1'b1;
    table_fill('{0, 1}, '{0, 1}, '{1784, 1784});
    for (int p = 0; p < 2; p++) cfg_write(ADDR_COST + 16 * STEER_CHANNEL + p, 1);
    for (int g = 0; g < GROUPS; g++) begin
      cfg_write(ADDR_RBA_SHADOW + g, 32'(rba));
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_write(ADDR_RELOAD + 8 * g + c, (c == STEER_CHANNEL) ? 32'hFFFFF : 32'd0);
      end
      header_step[g] = 0;
    end
    strobe_now();
  endtask

  // Short and long lengths in turn up to 1518 bytes. A generator of its own
  // keeps the list the same under every simulator and seed.
  function automatic void mixed_lengths(int count, ref int lengths [$]);
    bit [31:0] state;
    state = 32'd1518;
    lengths = '{5, 1518};
    while (lengths.size() < count) begin
      state = state * 32'd1664525 + 32'd1013904223;
      if (lengths.size() % 2 == 0) lengths.push_back(5 + int'(state[31:8] % 123));
      else lengths.push_back(128 + int'(state[31:8] % 1391));
    end
  endfunction

  // One set of lengths, cycled on every port given, each port from its own
  // place in the list. The figure counts the beats of all those ports, which
  // all enter the one channel.
  task automatic profile_change_set(string case_name, string set_name, int ports [$], int lengths [$]);
    cwr_frame  frame;
    cwr_frame  second_frames [$];
    cwr_frame  last_frames [$];
    int        cycle_beats;
    int        frames;
    int        length;
    int        step;
    int        sent_before [CHANNELS];
    bit        settled;
    bit        ending;
    longint    set_start;
    longint    window_start;
    longint    beats_start;
    real       rate;

    // Frames for about SET_BEATS beats, and at least two passes of the list
    cycle_beats = 0;
    foreach (lengths[i]) cycle_beats += (lengths[i] + 3) / 4;
    frames = SET_BEATS * lengths.size() / cycle_beats;
    if (frames < 2 * lengths.size()) frames = 2 * lengths.size();
    frames = (frames + ports.size() - 1) / ports.size();

    foreach (ports[i]) begin
      for (int k = 0; k < frames; k++) begin
        step = header_step[ports[i]];
        length = lengths[(k + i * lengths.size() / ports.size()) % lengths.size()];
        frame = source[ports[i]].make(next_id, length, CHANGE_PROFILE[step], CHANGE_TGROUP[step]);
        header_step[ports[i]] = (step + 1) % 4;
        source[ports[i]].queue.push_back(frame);
        if (k == 1) second_frames.push_back(frame);
        if (k == frames - 1) last_frames.push_back(frame);
      end
    end

    // Window from the second frames to the first beat of the first last frame.
    // The port and ingress buffers hold some 30 beats ahead of the channel, so
    // the window opens late enough for a slow channel to have filled them.
    for (int c = 0; c < CHANNELS; c++) sent_before[c] = model.codewords_sent[c];
    set_start = cycle;
    do begin
      @(negedge clk);
      settled = (cycle >= set_start + SETTLE_CYCLES);
      foreach (second_frames[i]) settled &= second_frames[i].started;
    end while (!settled);
    window_start = cycle;
    beats_start = total_beats();
    do begin
      @(negedge clk);
      ending = 0;
      foreach (last_frames[i]) ending |= last_frames[i].started;
    end while (!ending);

    rate = real'(total_beats() - beats_start) / real'(cycle - window_start);
    $display("FIGURE %s_%s_beats_per_cycle %0.4f", case_name, set_name, rate);
    if (cycle - window_start < SET_BEATS / 2) begin
      fail($sformatf("set %s: window of %0d cycles is too short for a figure", set_name,
                     cycle - window_start));
    end
    if (rate < MIN_CHANNEL_RATE) begin
      fail($sformatf("set %s: channel %0d took %0d beats in %0d cycles (%0.4f a cycle) of frames that each close a codeword, expected at least %0.2f",
                     set_name, STEER_CHANNEL, total_beats() - beats_start, cycle - window_start, rate,
                     MIN_CHANNEL_RATE));
    end
    // A strobe closes the last codewords, and the next set starts once they
    // have left, since a long one still in the egress would hold its group's
    // short ones behind it
    while (!ports_idle()) @(posedge clk);
    strobe_now();
    for (int idle = 0; idle < 64; idle++) begin
      @(posedge clk);
      if (!channels_idle()) idle = 0;
    end

    // The figure holds only if no frame took another channel
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != STEER_CHANNEL && model.codewords_sent[c] != sent_before[c]) begin
        fail($sformatf("set %s: %0d codewords left channel %0d, expected channel %0d alone",
                       set_name, model.codewords_sent[c] - sent_before[c], c, STEER_CHANNEL));
      end
    end
  endtask

  // Close latency: a codeword that waits for its close is closed by the next
  // frame's first beat, on another profile. From that beat's acceptance to
  // the codeword's first word at the port, the path holds the partition's
  // input register, the ingress FIFO passed straight through when empty, the
  // byte alignment, the codeword builder's close and the egress pipeline
  // (design plan, section 3; interface specification, section 6.3), with no
  // contention. The four starts, one cycle apart, meet both phases of the
  // buffer's write and read cycles, so the figure takes two values a cycle
  // apart. They are those of the RTL of release 1.3, and a stage that adds a
  // cycle raises the later one.
  localparam int CLOSE_LATENCY = 14;

  task automatic close_latency_probe();
    cwr_frame first;
    cwr_frame second;
    int       step;
    int       sop_before;
    longint   latency;
    longint   shortest;
    longint   longest;

    shortest = 0;
    longest = 0;
    for (int k = 0; k < 4; k++) begin
      step = header_step[0];
      first = source[0].make(next_id, 64, CHANGE_PROFILE[step], CHANGE_TGROUP[step]);
      step = (step + 1) % 4;
      second = source[0].make(next_id, 9, CHANGE_PROFILE[step], CHANGE_TGROUP[step]);
      header_step[0] = (step + 1) % 4;
      source[0].queue.push_back(first);
      while (!first.complete) @(posedge clk);
      wait_cycles(100 + k);
      sop_before = sop_count[STEER_CHANNEL];
      source[0].queue.push_back(second);
      while (!second.started) @(posedge clk);
      while (sop_count[STEER_CHANNEL] == sop_before) @(posedge clk);
      latency = sop_cycle[STEER_CHANNEL] - second.accept_cycle;
      if (k == 0 || latency < shortest) shortest = latency;
      if (k == 0 || latency > longest) longest = latency;
      // The second frame's codeword leaves by a strobe
      while (!ports_idle()) @(posedge clk);
      strobe_now();
      for (int idle = 0; idle < 64; idle++) begin
        @(posedge clk);
        if (!channels_idle()) idle = 0;
      end
    end
    $display("close latency: %0d to %0d cycles", shortest, longest);
    if (shortest != CLOSE_LATENCY || longest != CLOSE_LATENCY + 1) begin
      fail($sformatf("close latency: %0d to %0d cycles from the closing beat's acceptance to the codeword's first word, expected %0d and %0d",
                     shortest, longest, CLOSE_LATENCY, CLOSE_LATENCY + 1));
    end
  endtask

  // Writes of CHANNEL_ENABLE meet grants on the one channel, of frames that
  // each close a codeword, at another phase of the two clocks in each round.
  // Frames granted before the write's window leave as usual; from its
  // acknowledge every port waits. The settling time covers two granted
  // frames of three beats on each port.
  localparam int WINDOW_ROUNDS = 8;

  task automatic enable_window_probe();
    for (int g = 0; g < GROUPS; g++) begin
      configure_source(g, 5, 12, '{0, 1}, '{0, 1});
      source[g].alternate = 1;
      source[g].keep_profile_pct = 0;
      source[g].enabled = 1;
    end
    wait_cycles(100);
    for (int round = 0; round < WINDOW_ROUNDS; round++) begin
      wait_cycles(20 + 7 * round);
      cfg_write(ADDR_CHANNEL_ENABLE, enable_without(STEER_CHANNEL));
      wait_cycles(60);
      hold_reason = $sformatf("channel %0d, the only one open, is disabled", STEER_CHANNEL);
      hold_ports = '1;
      wait_cycles(200);
      hold_ports = '0;
      cfg_write(ADDR_CHANNEL_ENABLE, 32'(ENABLE_RESET));
      expect_ports_move('1, 100, $sformatf("after channel %0d was enabled again", STEER_CHANNEL));
    end
    sources_enable(0);
    while (!ports_idle()) @(posedge clk);
  endtask

  // One group alone, then all four groups interleaved on the one channel
  task automatic run_profile_change();
    int lengths [$];
    int single [$];
    int all [$];

    single = '{0};
    all = '{0, 1, 2, 3};
    model.fetch_check = 1;
    steer_to_channel();
    mixed_lengths(16, lengths);

    // Codewords that the strobe's markers close leave before the first set
    wait_cycles(200);
    close_latency_probe();
    for (int k = 0; k < 2; k++) begin
      string case_name;
      int    ports [$];
      case_name = (k == 0) ? "profile_change" : "profile_change_groups";
      ports = (k == 0) ? single : all;
      profile_change_set(case_name, "9_12", ports, '{9, 10, 11, 12});
      profile_change_set(case_name, "17_20", ports, '{17, 18, 19, 20});
      profile_change_set(case_name, "25", ports, '{25});
      profile_change_set(case_name, "64_72", ports, '{64, 65, 66, 67, 68, 69, 70, 71, 72});
      profile_change_set(case_name, "mixed", ports, lengths);
    end
  endtask

  // --------------------------------------------------------------------------
  // Short codewords closing behind a long one, channel 0 alone
  // --------------------------------------------------------------------------

  // Each channel takes one beat per cycle from the crossbar (interface
  // specification, section 6.2), and the README's table of targets holds one
  // channel to at least MIN_CHANNEL_RATE in every set. The rate is counted
  // after a warm-up, once the buffers' reads trail their writes by the steady
  // lag that the closed codewords must queue behind.
  localparam int RATE_WARMUP = 2000;
  localparam int RATE_WINDOW = 10000;

  // Group 0, tgroup 0: profiles 0 and 2 close codewords of 64 bytes, profile 1
  // of 1784. Capacity never binds: a cost of 16 against a reload of 0xFFFFF
  // lets a symbol carry 65,535 bytes on each channel.
  task automatic open_channel_zero();
    reload_all(20'hFFFFF);
    rba_all(12'hFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 3; p++) cfg_write(ADDR_COST + 16 * c + p, COST_RESET);
    end
    table_write(7, table_entry(0, 0, 0), 64'd64);
    table_write(7, table_entry(0, 1, 0), 64'd1784);
    table_write(7, table_entry(0, 2, 0), 64'd64);
    cfg_write(ADDR_CHANNEL_ENABLE, 32'h01);

    // Strobes 4,096 to 4,700 cycles apart
    strobe_period = 4096;
    strobe_spread = 604;
    strobe_now();
    strobe_auto = 1;

    // Codewords of the sets before, closed by the strobe's markers, leave first
    for (int idle = 0; idle < 64; idle++) begin
      @(posedge clk);
      if (!channels_idle()) idle = 0;
    end
  endtask

  // A 1,784-byte frame, then 100 to 223 frames of 8 bytes, each a codeword of
  // one data word on profiles 0 and 2 in turn. The first two runs of short
  // frames take both ends of the range.
  function automatic void one_word_frames(int repeats, ref int lengths [$], ref int profiles [$]);
    bit [31:0] state;
    int        count;
    state = 32'd1784;
    lengths.delete();
    profiles.delete();
    for (int r = 0; r < repeats; r++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      if (r == 0) count = 223;
      else if (r == 1) count = 100;
      else count = 100 + int'(state[31:8] % 124);
      lengths.push_back(1784);
      profiles.push_back(1);
      for (int k = 0; k < count; k++) begin
        lengths.push_back(8);
        profiles.push_back((k % 2 == 0) ? 0 : 2);
      end
    end
  endfunction

  // Port 0 cycles through the list with tvalid high and frames back to back
  task automatic channel_rate_set(string set_name, int lengths [$], int profiles [$]);
    int     next_frame;
    int     sent_before [CHANNELS];
    longint window_start;
    longint beats_start;
    longint beats;
    real    rate;

    for (int c = 0; c < CHANNELS; c++) sent_before[c] = model.codewords_sent[c];
    next_frame = 0;
    window_start = 0;
    beats_start = 0;
    for (int k = 0; k <= RATE_WARMUP + RATE_WINDOW; k++) begin
      @(negedge clk);
      if (k == RATE_WARMUP) begin
        window_start = cycle;
        beats_start = beats_accepted[0];
      end
      while (k < RATE_WARMUP + RATE_WINDOW && source[0].queue.size() < 2) begin
        source[0].queue.push_back(source[0].make(next_id, lengths[next_frame], profiles[next_frame], 0));
        next_frame = (next_frame + 1) % lengths.size();
      end
    end

    beats = beats_accepted[0] - beats_start;
    rate = real'(beats) / real'(cycle - window_start);
    $display("FIGURE short_after_long_%s_beats_per_cycle %0.4f", set_name, rate);
    if (rate < MIN_CHANNEL_RATE) begin
      fail($sformatf("set %s: port 0 took %0d beats in %0d cycles (%0.4f a cycle) on channel 0 alone, expected at least %0.2f, since each channel takes one beat per cycle from the crossbar (interface specification, section 6.2)",
                     set_name, beats, cycle - window_start, rate, MIN_CHANNEL_RATE));
    end
    while (!ports_idle()) @(posedge clk);

    // The figure holds only if every frame took channel 0
    for (int c = 1; c < CHANNELS; c++) begin
      if (model.codewords_sent[c] != sent_before[c]) begin
        fail($sformatf("set %s: %0d codewords left channel %0d, expected channel 0 alone",
                       set_name, model.codewords_sent[c] - sent_before[c], c));
      end
    end
  endtask

  // 1,517 bytes on 64-byte codewords and 1,500 on one of 1,784 in turn, then
  // the one-word codewords
  task automatic run_channel_rate();
    int lengths [$];
    int profiles [$];

    open_channel_zero();
    channel_rate_set("1517_1500", '{1517, 1500}, '{0, 1});
    one_word_frames(24, lengths, profiles);
    channel_rate_set("one_word", lengths, profiles);
  endtask

  // --------------------------------------------------------------------------
  // Shared store of closed codewords, channels 0 and 1
  // --------------------------------------------------------------------------

  // Frames of 5 bytes on profiles 0 and 1 in turn, so that each closes the
  // codeword of the one before
  task automatic short_frames(int port, int count);
    for (int k = 0; k < count; k++) begin
      source[port].queue.push_back(source[port].make(next_id, 5, k % 2, 0));
    end
  endtask

  // Two groups on each of channels 0 and 1 close twice as many codewords as
  // their queues hold while the encoders wait, so each has entries in the
  // store when the strobe's markers come. The store takes one codeword a
  // cycle, so each marker must close its two groups in turn. The enable
  // steers each pair to its channel, and a marker closes the codewords of
  // a disabled channel too.
  localparam int SPILL_FRAMES = 16;

  task automatic spilled_at_markers();
    ready_low_until[0] = cycle + 1000000;
    ready_low_until[1] = cycle + 1000000;
    short_frames(0, SPILL_FRAMES);
    short_frames(2, SPILL_FRAMES);
    while (!ports_idle()) @(posedge clk);
    cfg_write(ADDR_CHANNEL_ENABLE, 32'h02);
    short_frames(1, SPILL_FRAMES);
    short_frames(3, SPILL_FRAMES);
    while (!ports_idle()) @(posedge clk);
    strobe_now();
    ready_low_until[0] = 0;
    ready_low_until[1] = 0;
    for (int idle = 0; idle < 64; idle++) begin
      @(posedge clk);
      if (!channels_idle()) idle = 0;
    end
  endtask

  // Two groups on a channel fill its store while the encoder waits, since
  // one group's buffer holds only about 400 codewords of 5 bytes. One
  // codeword then leaves every STEP_CYCLES, which reads one or two slots of
  // the store, and the next closes refill them. The store so stands full
  // at most of its 448 write positions, in both banks, for some cycles
  // before the slot there is read (283 positions in a probe of the run).
  localparam int FILL_CYCLES = 1100;
  localparam int STEP_CYCLES = 8;
  localparam int FULL_STEPS  = 470;

  task automatic full_store_sweep(int channel, int ports [$]);
    int frames [GROUPS];

    frames = '{default: 0};
    ready_low_until[channel] = cycle + 1000000;
    for (int k = 0; k < FILL_CYCLES + STEP_CYCLES * FULL_STEPS; k++) begin
      @(negedge clk);
      if (k >= FILL_CYCLES && (k - FILL_CYCLES) % STEP_CYCLES == 0) begin
        ready_low_until[channel] = cycle + STEP_CYCLES - 2;
      end
      foreach (ports[i]) begin
        while (source[ports[i]].queue.size() < 2) begin
          source[ports[i]].queue.push_back(source[ports[i]].make(next_id, 5, frames[ports[i]] % 2, 0));
          frames[ports[i]]++;
        end
      end
    end
    ready_low_until[channel] = 0;
    while (!ports_idle()) @(posedge clk);
    for (int idle = 0; idle < 64; idle++) begin
      @(posedge clk);
      if (!channels_idle()) idle = 0;
    end
  endtask

  // Every group spilled at a marker, then a full store at every write
  // position on channel 1, the one left enabled
  task automatic run_shared_store();
    strobe_auto = 0;
    for (int idle = 0; idle < 64; idle++) begin
      @(posedge clk);
      if (!channels_idle()) idle = 0;
    end
    spilled_at_markers();
    full_store_sweep(1, '{1, 3});
  endtask

  // --------------------------------------------------------------------------
  // Older codeword ahead of each other group's newer one, channel 0
  // --------------------------------------------------------------------------

  // One group leaves a codeword of 1,780 bytes open for the marker, and each
  // other group then sends a 64-byte frame on profile 1, a full codeword of
  // the new symbol. Every group stays far below the 192 words of the
  // exemption, so the older codeword must end before any newer NCP word
  // (interface specification, section 6.1, rule 1). Rule 2 alone would let a
  // newer group in ahead of the older codeword's last words, once fewer of
  // them are left than the newer group holds.
  localparam int ORDER_LEAD  = 1000;
  localparam int ORDER_LIMIT = 1000;

  bit              order_armed = 0;
  bit              order_exempt;
  int              order_old_group;
  int              order_old_symbol;
  bit              order_old_started;
  bit              order_old_done;
  longint          order_old_sop;
  longint          order_old_eop;
  longint          order_strobe;
  bit [GROUPS-1:0] order_newer_seen;
  bit [GROUPS-1:0] order_newer_early;
  longint          order_newer_sop [GROUPS];
  int              order_pairs = 0;
  int              exempt_pairs = 0;

  // Called for each word taken on channel 0. Adding a process of its own
  // would shift the random seeds of the bench's other processes.
  function automatic void order_watch();
    int group;
    int symbol;
    if (order_armed) begin
      group = int'(cw_sg[0]);
      symbol = int'(cw_data[0][31:28]);
      if (group == order_old_group) begin
        if (cw_sop[0] && symbol == order_old_symbol && !order_old_started) begin
          order_old_started = 1;
          order_old_sop = cycle;
        end
        if (cw_eop[0] && order_old_started && !order_old_done) begin
          order_old_done = 1;
          order_old_eop = cycle;
        end
      end else if (cw_sop[0] && !order_newer_seen[group]
                   && ((symbol - order_old_symbol) & 15) inside {[1:7]}) begin
        order_newer_seen[group] = 1;
        order_newer_early[group] = !order_old_done;
        order_newer_sop[group] = cycle;
        if (!order_exempt && !order_old_done) begin
          fail($sformatf("cycle %0d channel 0: older group j=%0d, newer group h=%0d: group %0d's codeword of symbol %0d started while group %0d's codeword of symbol %0d, closed at the strobe of cycle %0d, %s; codewords of the oldest symbol go first (interface specification, section 6.1)",
                         cycle, order_old_group, group, group, symbol, order_old_group, order_old_symbol, order_strobe,
                         order_old_started ? $sformatf("had sent words since cycle %0d but not its last", order_old_sop)
                                           : "had not started"));
        end
      end
    end
  endfunction

  task automatic order_arm(int older_group, longint strobe_cycle, bit exempt);
    order_old_group = older_group;
    order_old_symbol = model.symbol_count() % 16;
    order_strobe = strobe_cycle;
    order_exempt = exempt;
    order_old_started = 0;
    order_old_done = 0;
    order_newer_seen = '0;
    order_newer_early = '0;
    for (int g = 0; g < GROUPS; g++) order_newer_sop[g] = -1;
    order_armed = 1;
  endtask

  // Every pair must have been seen, or the set checked less than it claims
  task automatic order_seen(string set_name, bit [GROUPS-1:0] newer_groups, longint limit);
    while (cycle < limit && !(order_old_done && (order_newer_seen & newer_groups) == newer_groups)) begin
      @(negedge clk);
    end
    order_armed = 0;
    if (!order_old_done) begin
      fail($sformatf("set %s: group %0d's codeword of symbol %0d %s by cycle %0d, after the strobe at cycle %0d",
                     set_name, order_old_group, order_old_symbol,
                     order_old_started ? "did not end" : "did not start", limit, order_strobe));
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (newer_groups[g] && !order_newer_seen[g]) begin
        fail($sformatf("set %s: no codeword of the new symbol left group %0d by cycle %0d, after the strobe at cycle %0d, so the pair j=%0d, h=%0d went unchecked",
                       set_name, g, limit, order_strobe, order_old_group, g));
      end
    end
  endtask

  task automatic older_codeword_first(int older_group, longint strobe_cycle);
    cwr_frame        old_frames [$];
    bit [GROUPS-1:0] newer_groups;
    string           set_name;

    newer_groups = ~(GROUPS'(1) << older_group);
    set_name = $sformatf("older_codeword_first_%0d", older_group);
    wait_until(strobe_cycle - ORDER_LEAD);
    order_arm(older_group, strobe_cycle, 0);
    old_frames.push_back(source[older_group].make(next_id, 1780, 0, 0));
    source[older_group].queue.push_back(old_frames[$]);
    wait_until(strobe_cycle - 10);
    expect_taken(set_name, old_frames);
    strobe_at(strobe_cycle);

    wait_until(strobe_cycle + 1);
    for (int g = 0; g < GROUPS; g++) begin
      if (newer_groups[g]) source[g].queue.push_back(source[g].make(next_id, 64, 1, 0));
    end
    order_seen(set_name, newer_groups, strobe_cycle + ORDER_LIMIT);
    for (int g = 0; g < GROUPS; g++) begin
      if (newer_groups[g] && order_newer_seen[g] && !order_newer_early[g]) order_pairs++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Exempt group ahead of the older codeword, channel 0
  // --------------------------------------------------------------------------

  // The encoder waits while one group's codeword of 800 bytes, closed by the
  // marker, and 27, 26 and 25 full 64-byte codewords of the new symbol from
  // the other groups are stored, and ready then rises. Each newer group holds
  // 200 to 216 words, at least 192 and more than the older group's 100, and
  // the older words can leave in time, so the exemption of section 6.1
  // passes from one newer group to the next as each has the least free
  // space. Every newer group must start before the older codeword ends.
  localparam int EXEMPT_OLD_BYTES  = 800;
  localparam int EXEMPT_FRAMES [3] = '{27, 26, 25};
  localparam int EXEMPT_SETTLE     = 100;
  localparam int EXEMPT_DEADLINE   = 1936;
  localparam int EXEMPT_LIMIT      = 1500;

  task automatic exempt_group_first(int older_group, longint strobe_cycle);
    cwr_frame        old_frames [$];
    bit [GROUPS-1:0] newer_groups;
    int              words [GROUPS];
    int              rank;
    int              older_words;
    longint          ready_rise;
    string           set_name;

    newer_groups = ~(GROUPS'(1) << older_group);
    set_name = $sformatf("exempt_group_first_%0d", older_group);
    wait_until(strobe_cycle - ORDER_LEAD);
    order_arm(older_group, strobe_cycle, 1);
    old_frames.push_back(source[older_group].make(next_id, EXEMPT_OLD_BYTES, 0, 0));
    source[older_group].queue.push_back(old_frames[$]);
    wait_until(strobe_cycle - 10);
    expect_taken(set_name, old_frames);
    ready_low_until[0] = cycle + 1000000;
    strobe_at(strobe_cycle);

    wait_until(strobe_cycle + 1);
    rank = 0;
    for (int g = 0; g < GROUPS; g++) begin
      words[g] = 0;
      if (newer_groups[g]) begin
        for (int k = 0; k < EXEMPT_FRAMES[rank]; k++) begin
          source[g].queue.push_back(source[g].make(next_id, 64, 1, 0));
        end
        words[g] = 8 * EXEMPT_FRAMES[rank];
        rank++;
      end
    end
    while (!ports_idle()) @(negedge clk);
    wait_cycles(EXEMPT_SETTLE);

    // The older words, NCP word included, must still fit the deadline
    ready_rise = cycle;
    older_words = (EXEMPT_OLD_BYTES + 7) / 8 + 1;
    if (ready_rise - strobe_cycle + 2 * older_words > EXEMPT_DEADLINE) begin
      fail($sformatf("set %s: ready rises at cycle %0d, too late for the exemption after the strobe at cycle %0d",
                     set_name, ready_rise, strobe_cycle));
    end
    ready_low_until[0] = 0;
    order_seen(set_name, newer_groups, ready_rise + EXEMPT_LIMIT);
    if (debug) begin
      $display("debug set %s: ready rose at cycle %0d, older codeword from %0d to %0d, newer groups started at %0d %0d %0d %0d",
               set_name, ready_rise, order_old_sop, order_old_eop, order_newer_sop[0], order_newer_sop[1],
               order_newer_sop[2], order_newer_sop[3]);
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (newer_groups[g] && order_newer_seen[g]) begin
        if (order_newer_early[g]) begin
          exempt_pairs++;
        end else begin
          fail($sformatf("set %s: older group j=%0d, newer group h=%0d: group %0d held %0d words from cycle %0d, at least 192 and more than group %0d's, yet its first word left at cycle %0d, after group %0d's codeword of symbol %0d ended at cycle %0d; a newer group with the least free space is exempt from rule 1 while the older words can leave in time (interface specification, section 6.1)",
                         set_name, older_group, g, g, words[g], ready_rise, older_group,
                         order_newer_sop[g], older_group, order_old_symbol, order_old_eop));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Codewords closed by a marker ahead of the new symbol's, channel 0
  // --------------------------------------------------------------------------

  // Beats are counted from 10 to 1,810 cycles after the strobe of a set
  localparam int MARKER_WINDOW_START = 10;
  localparam int MARKER_WINDOW_END   = 1810;

  // Longest run of cycles in which the watched ports offered beats and none
  // was taken, and each watched port's longest wait
  bit [GROUPS-1:0] stall_ports;
  longint          stall_run;
  longint          stall_longest;
  longint          stall_longest_start;
  longint          port_wait_run [GROUPS];
  longint          port_wait_longest [GROUPS];

  initial begin
    stall_ports = '0;
    stall_run = 0;
    stall_longest = 0;
    stall_longest_start = -1;
  end

  always @(posedge clk) begin
    if (started && stall_ports != '0) begin
      if ((s_tvalid & stall_ports) != '0 && (s_tvalid & s_tready & stall_ports) == '0) begin
        stall_run++;
        if (stall_run > stall_longest) begin
          stall_longest = stall_run;
          stall_longest_start = cycle - stall_run + 1;
        end
      end else begin
        stall_run = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (stall_ports[g] && s_tvalid[g] && !s_tready[g]) port_wait_run[g]++;
        else port_wait_run[g] = 0;
        if (port_wait_run[g] > port_wait_longest[g]) port_wait_longest[g] = port_wait_run[g];
      end
    end
  end

  task automatic watch_stalls(bit [GROUPS-1:0] ports);
    stall_run = 0;
    stall_longest = 0;
    stall_longest_start = -1;
    for (int g = 0; g < GROUPS; g++) begin
      port_wait_run[g] = 0;
      port_wait_longest[g] = 0;
    end
    stall_ports = ports;
  endtask

  // Steps at given cycles run at the falling edge, clear of the bench's
  // rising-edge processes
  task automatic wait_until(longint target);
    do @(negedge clk); while (cycle < target);
    if (cycle != target) fail($sformatf("bench: step for cycle %0d reached at cycle %0d", target, cycle));
  endtask

  // The pin rises in the cycle before, so the strobe is seen at the given cycle
  task automatic strobe_at(longint target);
    wait_until(target - 1);
    strobe_request = 1;
  endtask

  function automatic void expect_taken(string set_name, cwr_frame frames [$]);
    foreach (frames[i]) begin
      if (!frames[i].complete) begin
        fail($sformatf("set %s: %s not taken whole 10 cycles before the strobe", set_name,
                       frames[i].text()));
      end
    end
  endfunction

  function automatic void marker_rate(string set_name, string counted, longint beats, longint cycles);
    real    rate;
    longint strobe_before;
    rate = real'(beats) / real'(cycles);
    $display("FIGURE %s_beats_per_cycle %0.4f", set_name, rate);
    if (rate < MIN_CHANNEL_RATE) begin
      strobe_before = 0;
      foreach (model.strobes[k]) begin
        if (model.strobes[k] <= stall_longest_start) strobe_before = model.strobes[k];
      end
      fail($sformatf("set %s: %s took %0d beats in %0d cycles (%0.4f a cycle) on channel 0 alone, expected at least %0.2f, since each channel takes one beat per cycle from the crossbar (interface specification, section 6.2); the input stopped for %0d cycles from cycle %0d, %0d after the strobe",
                     set_name, counted, beats, cycles, rate, MIN_CHANNEL_RATE, stall_longest,
                     stall_longest_start, stall_longest_start - strobe_before));
    end
  endfunction

  // Only values that differ from those the model holds are written, since
  // the sets before leave most of them in place and each access costs some
  // 60 cycles
  task automatic cfg_write_changed(int addr, bit [31:0] data);
    bit known;
    if (model.reg_read(addr, known) !== data || !known) cfg_write(addr, data);
  endtask

  task automatic table_write_changed(int entry, bit [63:0] value);
    bit same;
    same = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      same &= model.table_known[c][entry] && model.table_mem[c][entry] == value;
    end
    if (!same) table_write(7, entry, value);
  endtask

  // Every group and channel: profile 0 closes codewords of 1,784 bytes,
  // profiles 1 and 2 of 64, and channel 0 alone is enabled
  task automatic open_channel_zero_groups();
    for (int g = 0; g < GROUPS; g++) begin
      cfg_write_changed(ADDR_RBA_SHADOW + g, 32'hFFF);
      for (int c = 0; c < CHANNELS; c++) cfg_write_changed(ADDR_RELOAD + 8 * g + c, 32'hFFFFF);
      table_write_changed(table_entry(g, 0, 0), 64'd1784);
      table_write_changed(table_entry(g, 1, 0), 64'd64);
      table_write_changed(table_entry(g, 2, 0), 64'd64);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 3; p++) cfg_write_changed(ADDR_COST + 16 * c + p, COST_RESET);
    end
    cfg_write_changed(ADDR_CHANNEL_ENABLE, 32'h01);
  endtask

  // Ports 1 to 3 each leave a codeword of 1,780 bytes open, which the marker
  // closes, and port 0 then sends four 2,047-byte frames of the new symbol.
  // Those leave 1,052 bytes open, so in the next round the marker closes
  // port 0's own codeword as well. After that round an 8-byte frame on
  // profile 1 closes port 0's codeword instead of a marker, and the next
  // set's first frame closes that one in turn.
  task automatic new_symbol_behind_old(string set_name, longint strobe_cycle, bit close_last);
    cwr_frame old_frames [$];
    longint   beats_start;

    wait_until(strobe_cycle - 1701);
    for (int g = 1; g < GROUPS; g++) begin
      old_frames.push_back(source[g].make(next_id, 1780, 0, 0));
      source[g].queue.push_back(old_frames[$]);
    end
    wait_until(strobe_cycle - 10);
    expect_taken(set_name, old_frames);
    strobe_at(strobe_cycle);

    wait_until(strobe_cycle + 1);
    for (int k = 0; k < 4; k++) source[0].queue.push_back(source[0].make(next_id, 2047, 0, 0));
    if (close_last) source[0].queue.push_back(source[0].make(next_id, 8, 1, 0));
    wait_until(strobe_cycle + MARKER_WINDOW_START);
    beats_start = beats_accepted[0];
    watch_stalls(4'b0001);
    wait_until(strobe_cycle + MARKER_WINDOW_END);
    stall_ports = '0;
    marker_rate(set_name, "port 0", beats_accepted[0] - beats_start,
                MARKER_WINDOW_END - MARKER_WINDOW_START);
  endtask

  // The first ports each close a codeword of 1,780 bytes at the marker, then
  // send 8-byte frames on profiles 1 and 2 in turn, each closing a codeword
  // of one data word
  task automatic long_then_short(string set_name, longint strobe_cycle, int ports);
    cwr_frame        old_frames [$];
    bit [GROUPS-1:0] mask;
    int              profile [GROUPS];
    longint          beats_start;

    mask = '0;
    wait_until(strobe_cycle - 2201);
    for (int g = 0; g < ports; g++) begin
      old_frames.push_back(source[g].make(next_id, 1780, 0, 0));
      source[g].queue.push_back(old_frames[$]);
      mask[g] = 1'b1;
      profile[g] = 1;
    end
    wait_until(strobe_cycle - 10);
    expect_taken(set_name, old_frames);
    strobe_at(strobe_cycle);

    wait_until(strobe_cycle + 1);
    beats_start = 0;
    while (cycle < strobe_cycle + MARKER_WINDOW_END) begin
      for (int g = 0; g < ports; g++) begin
        while (source[g].queue.size() < 2) begin
          source[g].queue.push_back(source[g].make(next_id, 8, profile[g], 0));
          profile[g] = 3 - profile[g];
        end
      end
      if (cycle == strobe_cycle + MARKER_WINDOW_START) begin
        beats_start = total_beats();
        watch_stalls(mask);
      end
      @(negedge clk);
    end
    stall_ports = '0;
    marker_rate(set_name, $sformatf("ports 0 to %0d", ports - 1), total_beats() - beats_start,
                MARKER_WINDOW_END - MARKER_WINDOW_START);
  endtask

  // Four ports send frames of 1,150 and 2,047 bytes back to back, and the
  // strobes fall at other points of the frames in each symbol. Every port
  // takes the same lengths in turn, so each marker closes four codewords of
  // 1,413 or 1,676 bytes whichever port the channel serves first, and the
  // figure does not depend on the round-robin state that the sets before
  // leave.
  // The channel serves the ports in turn, so a port may wait behind three
  // grants to the others, up to about 1,816 cycles, which is allowed: the
  // rate counted is the channel's.
  localparam int SUSTAINED_START  = 2000;
  localparam int SUSTAINED_WARMUP = 1000;
  localparam int SUSTAINED_WINDOW = 7700;
  localparam int SUSTAINED_LENGTHS [3] = '{1150, 2047, 2047};
  localparam int SUSTAINED_GAPS [2]    = '{4768, 4535};

  task automatic sustained_four_port(longint strobe_cycle);
    int     frames [GROUPS];
    int     gap;
    int     longest_wait;
    longint strobe_next;
    longint window_start;
    longint beats_start;

    gap = 0;
    strobe_next = strobe_cycle + SUSTAINED_GAPS[0];
    window_start = strobe_cycle + SUSTAINED_START + SUSTAINED_WARMUP;
    beats_start = 0;
    for (int g = 0; g < GROUPS; g++) frames[g] = 0;
    wait_until(strobe_cycle + SUSTAINED_START);
    while (cycle < window_start + SUSTAINED_WINDOW) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (source[g].queue.size() == 0) begin
          source[g].queue.push_back(source[g].make(next_id,
              SUSTAINED_LENGTHS[frames[g] % $size(SUSTAINED_LENGTHS)], 0, 0));
          frames[g]++;
        end
      end
      if (cycle == window_start) begin
        beats_start = total_beats();
        watch_stalls('1);
      end
      if (cycle == strobe_next - 1) begin
        strobe_request = 1;
        gap++;
        strobe_next = (gap < $size(SUSTAINED_GAPS)) ? strobe_next + SUSTAINED_GAPS[gap] : 0;
      end
      @(negedge clk);
    end
    stall_ports = '0;

    // Frames not yet offered are dropped, so only those in progress finish
    for (int g = 0; g < GROUPS; g++) source[g].queue.delete();
    marker_rate("sustained_four_port", "ports 0 to 3", total_beats() - beats_start, SUSTAINED_WINDOW);
    longest_wait = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (port_wait_longest[g] > longest_wait) longest_wait = int'(port_wait_longest[g]);
    end
    $display("set sustained_four_port: longest wait of a port %0d cycles", longest_wait);
  endtask

  // The first strobe also closes what the sets before left open. The strobes
  // of the order and exemption sets and of the first four rate figures are
  // 4,096 cycles apart, and those of the sustained set follow the last of them.
  task automatic run_marker_sets();
    int     sent_before [CHANNELS];
    longint base;

    open_channel_zero_groups();
    base = last_strobe_seen + 4098;
    if (base < cycle + ORDER_LEAD + 10) base = cycle + ORDER_LEAD + 10;
    older_codeword_first(0, base);
    for (int idle = 0; idle < 64; idle++) begin
      @(posedge clk);
      if (!channels_idle()) idle = 0;
    end
    for (int c = 0; c < CHANNELS; c++) sent_before[c] = model.codewords_sent[c];

    for (int g = 1; g < GROUPS; g++) older_codeword_first(g, base + g * 4096);
    $display("FIGURE older_codeword_first_pairs %0d", order_pairs);
    for (int g = 0; g < GROUPS; g++) exempt_group_first(g, base + (g + 4) * 4096);
    $display("FIGURE exempt_group_first_pairs %0d", exempt_pairs);
    new_symbol_behind_old("new_symbol_behind_old", base + 8 * 4096, 0);
    new_symbol_behind_old("new_symbol_behind_four_old", base + 9 * 4096, 1);
    long_then_short("three_long_then_short", base + 10 * 4096, 3);
    long_then_short("four_long_then_short", base + 11 * 4096, 4);
    sustained_four_port(base + 11 * 4096);
    while (!ports_idle()) @(posedge clk);

    for (int c = 1; c < CHANNELS; c++) begin
      if (model.codewords_sent[c] != sent_before[c]) begin
        fail($sformatf("marker sets: %0d codewords left channel %0d, expected channel 0 alone",
                       model.codewords_sent[c] - sent_before[c], c));
      end
    end
  endtask

endmodule
