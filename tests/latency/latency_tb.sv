// ============================================================================
// latency_tb.sv : beat latency and sustained rate of cwr
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  import cwr_pkg::*;

  localparam int PORTS               = GROUPS;
  localparam int LATENCY_LIMIT       = 13;
  localparam int TAGS                = 64;
  localparam int DRAIN_CYCLES        = 200;
  localparam int IDLE_CYCLES         = 4;
  localparam int EGRESS_DRAIN_CYCLES = 4000;
  localparam int STROBE_SPACING      = 4100;
  localparam int WARMUP_CYCLES       = 500;
  localparam int WINDOW_CYCLES       = 3000;
  localparam int WATCHDOG            = 400000;
  localparam int ACK_TIMEOUT         = 400;
  localparam int REPORTED_ERRORS     = 20;

  localparam logic [19:0] RELOAD_FULL = 20'hFFFFF;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_RBA_SHADOW  = 12'h010;
  localparam logic [11:0] ADDR_RELOAD      = 12'h020;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h100;
  localparam logic [11:0] ADDR_TABLE_LO    = 12'h101;
  localparam logic [11:0] ADDR_TABLE_HI    = 12'h102;

  // Channel of each port while ports are pinned
  localparam int PIN_CHANNEL [PORTS] = '{0, 5, 1, 3};

  // Codeword payload of each profile, rounded and clamped sizes included
  localparam int PROFILES_USED = 8;
  localparam int CW_BYTES [PROFILES_USED] = '{1784, 100, 8, 64, 2047, 3, 256, 13};

  // Profile of each port when frames run back to back
  localparam int STREAM_PROFILE [PORTS] = '{0, 3, 6, 1};

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.48828125 clk = ~clk;
  always #5.0 cfg_clk = ~cfg_clk;

  logic              rst_n;
  logic              cfg_rst_n;
  logic              sym_strobe;

  logic [31:0]       tdata  [PORTS];
  logic              tvalid [PORTS];
  logic              tlast  [PORTS];
  logic [16:0]       tuser  [PORTS];
  logic              tready [PORTS];

  logic [63:0]       cw_data  [CHANNELS];
  logic              cw_valid [CHANNELS];
  logic [1:0]        cw_sg    [CHANNELS];
  logic              cw_sop   [CHANNELS];
  logic              cw_eop   [CHANNELS];
  logic              cw_ready [CHANNELS];

  logic              cfg_req;
  logic              cfg_we;
  logic [11:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  // Side information of the beat on each port
  logic [3:0]        beat_mask    [PORTS];
  int                beat_length  [PORTS];
  int                beat_index   [PORTS];
  int                beat_profile [PORTS];

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  cwr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s0_axis_tdata  (tdata[0]),
    .s0_axis_tvalid (tvalid[0]),
    .s0_axis_tlast  (tlast[0]),
    .s0_axis_tuser  (tuser[0]),
    .s0_axis_tready (tready[0]),
    .s1_axis_tdata  (tdata[1]),
    .s1_axis_tvalid (tvalid[1]),
    .s1_axis_tlast  (tlast[1]),
    .s1_axis_tuser  (tuser[1]),
    .s1_axis_tready (tready[1]),
    .s2_axis_tdata  (tdata[2]),
    .s2_axis_tvalid (tvalid[2]),
    .s2_axis_tlast  (tlast[2]),
    .s2_axis_tuser  (tuser[2]),
    .s2_axis_tready (tready[2]),
    .s3_axis_tdata  (tdata[3]),
    .s3_axis_tvalid (tvalid[3]),
    .s3_axis_tlast  (tlast[3]),
    .s3_axis_tuser  (tuser[3]),
    .s3_axis_tready (tready[3]),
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------

  // Each partition's buffer has one write lane per group
  logic                      accept_probe        [PORTS];
  logic [GROUPS-1:0]         write_enable_probe  [CHANNELS];
  logic [GROUPS-1:0][1:0]    write_sg_probe      [CHANNELS];
  logic [GROUPS-1:0][7:0]    write_address_probe [CHANNELS];
  logic [GROUPS-1:0][63:0]   write_data_probe    [CHANNELS];

  // The file list brings the RTL's probes or the netlist's
  latency_probes probes (
    .tvalid        (tvalid),
    .tready        (tready),
    .accept        (accept_probe),
    .write_enable  (write_enable_probe),
    .write_sg      (write_sg_probe),
    .write_address (write_address_probe),
    .write_data    (write_data_probe)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // Byte k of every beat is {k, tag}, with a tag of 1 to 63 counted per port,
  // so that each byte of a buffer write names its beat and its place in it.
  // Tag 0 is never used because unused bytes of a word are zero.

  longint            cycle;
  bit                tracking;
  bit                window_open;
  string             phase_name;

  logic [3:0]        pending_bytes   [PORTS][TAGS];
  longint            accept_cycle    [PORTS][TAGS];
  int                pending_length  [PORTS][TAGS];
  int                pending_index   [PORTS][TAGS];
  int                pending_profile [PORTS][TAGS];
  int                pending_beats   [PORTS];

  int                phase_latency_max;
  int                phase_beats;
  int                latency_histogram [64];
  int                profile_latency_max [PROFILES_USED];
  int                error_count;
  string             worst_case;

  int                max_frame_length [PROFILES_USED];
  int                full_codewords   [PROFILES_USED];
  int                all_codewords    [PROFILES_USED];

  longint            window_handshakes;
  longint            window_port_beats [PORTS];
  longint            window_accepts;
  longint            window_cycles;
  longint            window_start;

  // Only the first errors are printed, every error is counted.
  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORTED_ERRORS) $error("%s", message);
  endtask

  // Payload sizes are taken in whole words and then clamped
  function automatic int effective_cw_bytes(input int profile);
    int size;
    size = CW_BYTES[profile] / 8 * 8;
    if (size < MIN_CW_BYTES) return MIN_CW_BYTES;
    if (size > MAX_CW_BYTES) return MAX_CW_BYTES;
    return size;
  endfunction

  // The NCP word gives each codeword's length and profile, which shows that
  // the table's payload sizes took effect and so were covered.
  task automatic record_codeword(input int channel);
    int length;
    int profile;

    length = int'(cw_data[channel][10:0]);
    profile = int'(cw_data[channel][25:22]);
    if (profile >= PROFILES_USED) begin
      fail($sformatf("channel %0d: codeword of unused profile %0d at cycle %0d", channel, profile, cycle));
      return;
    end
    all_codewords[profile]++;
    if (length == effective_cw_bytes(profile)) full_codewords[profile]++;
    if (length > effective_cw_bytes(profile)) begin
      fail($sformatf("channel %0d: %0d-byte codeword of profile %0d, CW_BYTES %0d, at cycle %0d",
                     channel, length, profile, CW_BYTES[profile], cycle));
    end
  endtask

  task automatic record_write(input int channel, input int lane);
    int group;
    logic [7:0] value;
    logic [5:0] tag;
    int lane_in_beat;
    int latency;

    if ($isunknown(write_sg_probe[channel][lane])) begin
      fail($sformatf("channel %0d: buffer write with unknown group at cycle %0d", channel, cycle));
      return;
    end
    group = int'(write_sg_probe[channel][lane]);

    for (int byte_lane = 0; byte_lane < 8; byte_lane++) begin
      value = write_data_probe[channel][lane][8*byte_lane +: 8];
      if ($isunknown(value) || value == 8'h00) continue;
      tag = value[5:0];
      lane_in_beat = int'(value[7:6]);
      if (pending_bytes[group][tag][lane_in_beat] !== 1'b1) continue;

      pending_bytes[group][tag][lane_in_beat] = 1'b0;
      if (pending_bytes[group][tag] != 4'b0000) continue;

      latency = int'(cycle - accept_cycle[group][tag]);
      pending_beats[group]--;
      phase_beats++;
      latency_histogram[latency > 63 ? 63 : latency]++;
      if (latency > profile_latency_max[pending_profile[group][tag]]) begin
        profile_latency_max[pending_profile[group][tag]] = latency;
      end
      if (latency > phase_latency_max) begin
        phase_latency_max = latency;
        worst_case = $sformatf("port %0d, beat %0d of a %0d-byte frame, channel %0d, accepted at cycle %0d",
                               group, pending_index[group][tag], pending_length[group][tag],
                               channel, accept_cycle[group][tag]);
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%s: %0d cycles for port %0d, beat %0d of a %0d-byte frame, channel %0d, accepted at cycle %0d",
                       phase_name, latency, group, pending_index[group][tag],
                       pending_length[group][tag], channel, accept_cycle[group][tag]));
      end
    end
  endtask

  task automatic record_accept(input int port);
    logic [5:0] tag;

    tag = tdata[port][5:0];
    if (pending_bytes[port][tag] != 4'b0000) begin
      fail($sformatf("port %0d: tag %0d reused at cycle %0d before its beat was written",
                     port, tag, cycle));
    end
    pending_bytes[port][tag]   = beat_mask[port];
    accept_cycle[port][tag]    = cycle;
    pending_length[port][tag]  = beat_length[port];
    pending_index[port][tag]   = beat_index[port];
    pending_profile[port][tag] = beat_profile[port];
    pending_beats[port]++;
  endtask

  // Trace of probes between +trace_from and +trace_to cycles
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  task automatic trace_probes();
    for (int port = 0; port < PORTS; port++) begin
      if (accept_probe[port] === 1'b1) begin
        $display("trace %0d accept port %0d data %h", cycle, port, tdata[port]);
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cw_valid[channel] !== 1'b0) begin
        $display("trace %0d word channel %0d group %0d sop %b eop %b data %h", cycle, channel,
                 cw_sg[channel], cw_sop[channel], cw_eop[channel], cw_data[channel]);
      end
      for (int lane = 0; lane < GROUPS; lane++) begin
        if (write_enable_probe[channel][lane] !== 1'b0) begin
          $display("trace %0d write channel %0d group %0d address %0d data %h", cycle, channel,
                   write_sg_probe[channel][lane], write_address_probe[channel][lane],
                   write_data_probe[channel][lane]);
        end
      end
    end
  endtask

  // Writes are taken before acceptances, so a tag freed and reused in one
  // cycle is seen in that order.
  always @(posedge clk) begin
    logic handshake;

    cycle++;
    if (cycle >= trace_from && cycle <= trace_to) trace_probes();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cw_valid[channel] === 1'b1 && cw_ready[channel] && cw_sop[channel] === 1'b1) begin
        record_codeword(channel);
      end
    end

    if (tracking) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int lane = 0; lane < GROUPS; lane++) begin
          if (write_enable_probe[channel][lane] === 1'b1) record_write(channel, lane);
          else if (write_enable_probe[channel][lane] !== 1'b0) begin
            fail($sformatf("channel %0d: unknown write enable at cycle %0d", channel, cycle));
          end
        end
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      handshake = tvalid[port] && tready[port];
      if (rst_n && accept_probe[port] !== handshake) begin
        fail($sformatf("port %0d: accept probe %b against handshake %b at cycle %0d",
                       port, accept_probe[port], handshake, cycle));
      end
      if (handshake === 1'b1) begin
        if (tracking) record_accept(port);
        if (window_open) begin
          window_handshakes++;
          window_port_beats[port]++;
        end
      end
      if (window_open && accept_probe[port] === 1'b1) window_accepts++;
    end

    if (window_open) window_cycles++;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $fatal(1, "watchdog: no end after %0d ns in phase %s", WATCHDOG, phase_name);
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles;

    @(posedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;

    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > ACK_TIMEOUT) begin
        $fatal(1, "register access to 0x%03h not acknowledged", address);
      end
    end while (cfg_ack !== 1'b1);

    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_we  <= 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic write_table(input int group, input int profile, input int cw_bytes);
    register_write(ADDR_TABLE_INDEX, {21'h0, 3'd7, 2'(group), 4'(profile), 2'd0});
    register_write(ADDR_TABLE_LO, 32'(cw_bytes));
    register_write(ADDR_TABLE_HI, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Scheduler ports
  // --------------------------------------------------------------------------

  logic [5:0] next_tag [PORTS];
  longint     last_strobe_cycle;
  bit         stop_traffic;

  task automatic strobe();
    @(posedge clk);
    sym_strobe <= 1'b1;
    @(posedge clk);
    sym_strobe <= 1'b0;
    last_strobe_cycle = cycle;
  endtask

  task automatic send_frame(input int port, input int length, input int profile);
    int beats;
    int bytes;
    logic [31:0] data;
    logic [3:0] mask;

    if (tracking && length > max_frame_length[profile]) max_frame_length[profile] = length;

    beats = (length + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      bytes = (beat == beats - 1) ? length - 4 * beat : 4;
      data = '0;
      mask = '0;
      for (int k = 0; k < bytes; k++) begin
        data[8*k +: 8] = {2'(k), next_tag[port]};
        mask[k] = 1'b1;
      end
      next_tag[port] = (next_tag[port] == 6'd63) ? 6'd1 : next_tag[port] + 6'd1;

      tvalid[port]       <= 1'b1;
      tdata[port]        <= data;
      tlast[port]        <= (beat == beats - 1);
      tuser[port]        <= {2'd0, 4'(profile), 11'(length)};
      beat_mask[port]    <= mask;
      beat_length[port]  <= length;
      beat_index[port]   <= beat;
      beat_profile[port] <= profile;
      do @(posedge clk); while (tready[port] !== 1'b1);
    end

    tvalid[port] <= 1'b0;
    tlast[port]  <= 1'b0;
  endtask

  task automatic wait_written(input int port);
    int waited;

    waited = 0;
    while (pending_beats[port] != 0) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail($sformatf("%s: port %0d has %0d beats unwritten %0d cycles after its last acceptance",
                       phase_name, port, pending_beats[port], DRAIN_CYCLES));
        return;
      end
    end
  endtask

  // A frame counts as isolated only once its channel has sent every closed
  // codeword, so that no egress backlog of an earlier frame stalls it.
  task automatic wait_channel_idle(input int channel);
    int quiet;
    int waited;

    quiet = 0;
    waited = 0;
    while (quiet < IDLE_CYCLES) begin
      @(posedge clk);
      quiet = (cw_valid[channel] === 1'b0) ? quiet + 1 : 0;
      waited++;
      if (waited > EGRESS_DRAIN_CYCLES) begin
        fail($sformatf("%s: channel %0d still sending %0d cycles after its last buffer write",
                       phase_name, channel, EGRESS_DRAIN_CYCLES));
        return;
      end
    end
  endtask

  // Lengths 5 to 68 cover every residue modulo 8, and the long frames cross
  // several full codewords.
  function automatic int frame_length(input int port, input int index);
    int long_lengths [4] = '{129, 517, 1031, 2047};
    if (index < 64) return 5 + (index + 16 * port) % 64;
    return long_lengths[(index - 64 + port) % 4];
  endfunction

  // Lengths of 8k+1 to 8k+4 bytes are kept out of the sustained workload,
  // because a codeword close behind such a frame needs one more buffer write
  // than the frame has write cycles. That known limit of the packer lowers
  // the rate, and over a finite window a deeper FIFO hides more of the loss.
  function automatic int stream_length(inout int unsigned seed);
    int residues [4] = '{0, 5, 6, 7};
    int words;
    int length;

    seed = seed * 32'd1664525 + 32'd1013904223;
    words = (seed[31:30] == 2'b00) ? 0 : 1 + int'(seed[21:16]) % 48;
    length = 8 * words + residues[seed[13:12]];
    return length < 5 ? 8 : length;
  endfunction

  task automatic clear_histogram();
    phase_latency_max = 0;
    phase_beats = 0;
    worst_case = "none";
    foreach (latency_histogram[i]) latency_histogram[i] = 0;
    foreach (profile_latency_max[i]) profile_latency_max[i] = 0;
  endtask

  function automatic string profile_text();
    string text;
    text = "";
    foreach (profile_latency_max[i]) begin
      if (profile_latency_max[i] != 0) text = {text, $sformatf(" %0d:%0d", CW_BYTES[i], profile_latency_max[i])};
    end
    return text;
  endfunction

  function automatic string histogram_text();
    string text;
    text = "";
    foreach (latency_histogram[i]) begin
      if (latency_histogram[i] != 0) text = {text, $sformatf(" %0d:%0d", i, latency_histogram[i])};
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int isolated_max;
  int stream_max;
  int measured_beats;

  initial begin
    logic [31:0] read_data;

    rst_n      = 1'b1;
    cfg_rst_n  = 1'b1;
    sym_strobe = 1'b0;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    for (int port = 0; port < PORTS; port++) begin
      tvalid[port]        = 1'b0;
      tdata[port]         = '0;
      tlast[port]         = 1'b0;
      tuser[port]         = '0;
      beat_mask[port]     = '0;
      beat_length[port]   = 0;
      beat_index[port]    = 0;
      beat_profile[port]  = 0;
      next_tag[port]      = 6'd1;
      pending_beats[port] = 0;
      for (int tag = 0; tag < TAGS; tag++) pending_bytes[port][tag] = 4'b0000;
    end
    foreach (cw_ready[channel]) cw_ready[channel] = 1'b1;
    foreach (max_frame_length[profile]) begin
      max_frame_length[profile] = 0;
      full_codewords[profile] = 0;
      all_codewords[profile] = 0;
    end
    cycle = 0;
    tracking = 1'b0;
    window_open = 1'b0;
    error_count = 0;
    phase_name = "reset";

    $display("FIGURE ingress_depth %0d", INGRESS_DEPTH);
    if (probes.partition_depth() != INGRESS_DEPTH) begin
      fail($sformatf("partition FIFO depth %0d against package depth %0d",
                     probes.partition_depth(), INGRESS_DEPTH));
    end

    // Reset, asserted after time zero so that the asynchronous clears see an edge
    #0.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (32) @(posedge clk);
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      automatic int waited = 0;
      while (tready[port] !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > 100) $fatal(1, "port %0d: tready still low 100 cycles after reset", port);
      end
    end

    // Configuration with pinned ports
    phase_name = "configuration";
    register_read(ADDR_ID, read_data);
    if (read_data !== BLOCK_ID) $fatal(1, "ID reads 0x%08h", read_data);
    for (int port = 0; port < PORTS; port++) begin
      if (PIN_CHANNEL[port] >= 3) begin
        register_write(ADDR_RBA_SHADOW + 12'(port), 32'(1 << (PIN_CHANNEL[port] - 3)));
      end
      register_write(ADDR_RELOAD + 12'(8 * port + PIN_CHANNEL[port]), 32'(RELOAD_FULL));
    end
    for (int profile = 0; profile < PROFILES_USED; profile++) begin
      for (int group = 0; group < GROUPS; group++) begin
        write_table(group, profile, CW_BYTES[profile]);
      end
    end
    strobe();
    repeat (8) @(posedge clk);

    // Frames one at a time on each port
    phase_name = "isolated";
    clear_histogram();
    tracking = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int p = port;
        for (int index = 0; index < 68; index++) begin
          send_frame(p, frame_length(p, index), (index + p) % PROFILES_USED);
          wait_written(p);
          wait_channel_idle(PIN_CHANNEL[p]);
        end
      join_none
    end
    wait fork;
    isolated_max = phase_latency_max;
    measured_beats = phase_beats;
    $display("isolated: %0d beats, worst %0d cycles (%s)", phase_beats, phase_latency_max, worst_case);
    $display("isolated: latency histogram%s", histogram_text());
    $display("isolated: worst latency by CW_BYTES%s", profile_text());

    // Frames back to back, each port on its own channel
    phase_name = "back-to-back";
    clear_histogram();
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int p = port;
        begin
          for (int index = 0; index < 68; index++) begin
            send_frame(p, frame_length(p, index), STREAM_PROFILE[p]);
          end
          wait_written(p);
        end
      join_none
    end
    wait fork;
    tracking = 1'b0;
    stream_max = phase_latency_max;
    measured_beats += phase_beats;
    $display("back-to-back: %0d beats, worst %0d cycles (%s)", phase_beats, phase_latency_max, worst_case);
    $display("back-to-back: latency histogram%s", histogram_text());
    $display("back-to-back: worst latency by CW_BYTES%s", profile_text());

    $display("FIGURE isolated_latency_max_cycles %0d", isolated_max);
    $display("FIGURE backtoback_latency_max_cycles %0d", stream_max);
    $display("FIGURE latency_beats %0d", measured_beats);
    $display("FIGURE latency_max_cycles %0d", isolated_max > stream_max ? isolated_max : stream_max);

    // Every port and channel open for the sustained workload
    phase_name = "sustained";
    for (int group = 0; group < GROUPS; group++) begin
      register_write(ADDR_RBA_SHADOW + 12'(group), 32'hFFF);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel != PIN_CHANNEL[group]) begin
          register_write(ADDR_RELOAD + 12'(8 * group + channel), 32'(RELOAD_FULL));
        end
      end
    end
    while (cycle < last_strobe_cycle + STROBE_SPACING) @(posedge clk);
    strobe();

    window_handshakes = 0;
    foreach (window_port_beats[port]) window_port_beats[port] = 0;
    window_accepts = 0;
    window_cycles = 0;
    stop_traffic = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int p = port;
        automatic int unsigned seed = 32'h1234_5678 + 32'(p);
        for (int index = 0; !stop_traffic; index++) begin
          send_frame(p, stream_length(seed), index % 2 == 0 ? 0 : 6);
        end
      join_none
    end
    repeat (WARMUP_CYCLES) @(posedge clk);
    window_open = 1'b1;
    window_start = cycle;
    repeat (WINDOW_CYCLES) @(posedge clk);
    window_open = 1'b0;
    stop_traffic = 1'b1;
    wait fork;

    $display("sustained: %0d beats accepted in %0d cycles from cycle %0d, %0d seen by the accept probes",
             window_handshakes, window_cycles, window_start, window_accepts);
    for (int port = 0; port < PORTS; port++) begin
      $display("sustained: port %0d took %0d beats", port, window_port_beats[port]);
    end
    $display("FIGURE depth%0d_window_beats %0d", INGRESS_DEPTH, window_handshakes);
    $display("FIGURE depth%0d_window_cycles %0d", INGRESS_DEPTH, window_cycles);
    $display("FIGURE depth%0d_beats_per_cycle %0.4f", INGRESS_DEPTH,
             real'(window_handshakes) / real'(window_cycles));
    if (window_cycles < 2000) fail("sustained window shorter than 2000 cycles");
    if (window_accepts != window_handshakes) fail("accept probes disagree with the port handshakes");
    if (measured_beats == 0) fail("no beat was measured");

    // A frame longer than the payload size must have filled a codeword
    for (int profile = 0; profile < PROFILES_USED; profile++) begin
      $display("codewords: CW_BYTES %0d, %0d full of %0d, longest frame %0d bytes",
               CW_BYTES[profile], full_codewords[profile], all_codewords[profile],
               max_frame_length[profile]);
      if (max_frame_length[profile] > effective_cw_bytes(profile) && full_codewords[profile] == 0) begin
        fail($sformatf("no full codeword of CW_BYTES %0d was seen, so that size went untested",
                       CW_BYTES[profile]));
      end
    end

    repeat (20) @(posedge clk);
    if (error_count != 0) begin
      $display("LATENCY FAIL %0d errors", error_count);
      $fatal(1, "%0d errors", error_count);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
