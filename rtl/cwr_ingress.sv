// ============================================================================
// cwr_ingress.sv : scheduler port, frame parser and lookahead buffer
// ============================================================================

module cwr_ingress
  import cwr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    check_enable,
  input  logic                                    scan_en,
  input  logic                                    port_enable,

  // Scheduler port
  input  logic [31:0]                             tdata,
  input  logic                                    tvalid,
  input  logic                                    tlast,
  input  logic [TUSER_WIDTH-1:0]                  tuser,
  output logic                                    tready,

  // Cost table
  input  logic [CHANNELS*PROFILES*COST_WIDTH-1:0] cost,

  // Head of the lookahead buffer
  output logic                                    head_valid,
  output logic [31:0]                             head_data,
  output logic [1:0]                              head_bytes,
  output logic                                    head_sop,
  output logic                                    head_eop,
  input  logic                                    head_pop,

  // Oldest header not yet taken by the allocator
  output logic                                    header_valid,
  output logic [LENGTH_WIDTH-1:0]                 header_length,
  output logic [PROFILE_WIDTH-1:0]                header_profile,
  output logic [TGROUP_WIDTH-1:0]                 header_tgroup,
  output logic [CHANNELS*COST_WIDTH-1:0]          header_cost,
  input  logic                                    header_take,

  // Status pulses
  output logic                                    frame_pulse,
  output logic                                    length_error_pulse,
  output logic                                    drop_pulse,
  output logic                                    gap_pulse
);

  localparam int BUFFER_DEPTH = 4;
  localparam int BEAT_COUNT_WIDTH = LENGTH_WIDTH - 1;
  localparam int HEADER_WIDTH = LENGTH_WIDTH + PROFILE_WIDTH + TGROUP_WIDTH + CHANNELS*COST_WIDTH;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                            accept;
  logic                            ready_q;
  logic                            load_q;
  logic                            port_valid;
  logic [31:0]                     port_data;
  logic                            port_last;
  logic [TUSER_WIDTH-1:0]          port_user;
  logic [CHANNELS*COST_WIDTH-1:0]  port_cost;
  logic [CHANNELS*COST_WIDTH-1:0]  lookup_cost;
  logic                            port_consume;

  assign tready = port_enable & ready_q;
  assign accept = tvalid & tready;

  // Cost of the frame's profile, looked up before the port register
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      lookup_cost[c*COST_WIDTH +: COST_WIDTH] = cost[(c*PROFILES + int'(tuser[LENGTH_WIDTH +: PROFILE_WIDTH]))*COST_WIDTH +: COST_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept | (port_valid & ~port_consume);
    end
  end

  // A copy of the ready register opens the gate, to keep this load off the
  // tready output.
  logic port_clk;

  cwr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_q & tvalid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= tdata;
    port_last <= tlast;
    port_user <= tuser;
    port_cost <= lookup_cost;
  end

  // ==========================================================================
  // Pause detection
  // ==========================================================================

  logic scheduler_in_frame;
  logic gap_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduler_in_frame <= 1'b0;
      gap_seen <= 1'b0;
      gap_pulse <= 1'b0;
    end else begin
      if (accept) begin
        scheduler_in_frame <= ~tlast;
      end
      if (accept & tlast) begin
        gap_seen <= 1'b0;
      end else if (scheduler_in_frame & ~tvalid) begin
        gap_seen <= 1'b1;
      end
      gap_pulse <= accept & tlast & gap_seen;
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic                        in_frame;
  logic                        discarding;
  logic                        padding;
  logic [BEAT_COUNT_WIDTH-1:0] beats_left;
  logic [1:0]                  last_bytes;

  logic [LENGTH_WIDTH-1:0]     port_length;
  logic                        short_frame;
  logic [BEAT_COUNT_WIDTH-1:0] frame_beats;
  logic                        last_of_frame;
  logic                        room;

  logic                        write;
  logic [31:0]                 write_data;
  logic [1:0]                  write_bytes;
  logic                        write_sop;
  logic                        write_eop;
  logic                        header_push;

  logic [2:0]                  buffer_count;

  assign port_length = port_user[LENGTH_WIDTH-1:0];
  assign short_frame = port_length < LENGTH_WIDTH'(MIN_LENGTH);
  assign frame_beats = BEAT_COUNT_WIDTH'(({1'b0, port_length} + (LENGTH_WIDTH+1)'(3)) >> 2);
  assign last_of_frame = beats_left == BEAT_COUNT_WIDTH'(1);
  assign room = (buffer_count != 3'(BUFFER_DEPTH)) | head_pop;

  always_comb begin
    write = 1'b0;
    write_data = port_data;
    write_bytes = 2'd3;
    write_sop = 1'b0;
    write_eop = 1'b0;
    port_consume = 1'b0;
    header_push = 1'b0;

    if (padding) begin
      write = room;
      write_data = '0;
      write_eop = last_of_frame;
      if (last_of_frame) begin
        write_bytes = last_bytes;
      end
    end else if (port_valid) begin
      if (discarding) begin
        port_consume = 1'b1;
      end else if (!in_frame) begin
        if (short_frame) begin
          port_consume = 1'b1;
        end else if (room) begin
          port_consume = 1'b1;
          write = 1'b1;
          write_sop = 1'b1;
          header_push = 1'b1;
        end
      end else if (room) begin
        port_consume = 1'b1;
        write = 1'b1;
        write_eop = last_of_frame;
        if (last_of_frame) begin
          write_bytes = last_bytes;
        end
      end
    end
  end

  // Frame state
  logic first_beat;
  logic padding_next;

  assign first_beat = port_consume & ~discarding & ~in_frame;

  always_comb begin
    padding_next = padding;
    if (padding & write & last_of_frame) begin
      padding_next = 1'b0;
    end
    if (port_consume & ~discarding & port_last) begin
      if (!in_frame) begin
        padding_next = ~short_frame;
      end else if (!last_of_frame) begin
        padding_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discarding <= 1'b0;
      padding <= 1'b0;
      beats_left <= '0;
      last_bytes <= '0;
      frame_pulse <= 1'b0;
      drop_pulse <= 1'b0;
      length_error_pulse <= 1'b0;
    end else begin
      padding <= padding_next;
      frame_pulse <= first_beat;
      drop_pulse <= first_beat & short_frame;
      length_error_pulse <= 1'b0;

      if (padding & write) begin
        beats_left <= beats_left - BEAT_COUNT_WIDTH'(1);
      end

      if (port_consume) begin
        if (discarding) begin
          if (port_last) begin
            discarding <= 1'b0;
          end
        end else if (!in_frame) begin
          if (short_frame) begin
            discarding <= ~port_last;
          end else begin
            beats_left <= frame_beats - BEAT_COUNT_WIDTH'(1);
            last_bytes <= port_length[1:0] - 2'd1;
            in_frame <= ~port_last;
            length_error_pulse <= port_last;
          end
        end else if (last_of_frame) begin
          in_frame <= 1'b0;
          discarding <= ~port_last;
          length_error_pulse <= ~port_last;
        end else begin
          beats_left <= beats_left - BEAT_COUNT_WIDTH'(1);
          in_frame <= ~port_last;
          length_error_pulse <= port_last;
        end
      end
    end
  end

  // ==========================================================================
  // Lookahead buffer
  // ==========================================================================

  logic [31:0] buffer_data  [BUFFER_DEPTH];
  logic [1:0]  buffer_bytes [BUFFER_DEPTH];
  logic        buffer_sop   [BUFFER_DEPTH];
  logic        buffer_eop   [BUFFER_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  buffer_count_next;

  assign buffer_count_next = buffer_count + 3'(write) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count_next;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;
    logic [1:0]  entry_bytes;
    logic        entry_sop;
    logic        entry_eop;

    assign buffer_data[i] = entry_data;
    assign buffer_bytes[i] = entry_bytes;
    assign buffer_sop[i] = entry_sop;
    assign buffer_eop[i] = entry_eop;

    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
      entry_bytes <= write_bytes;
      entry_sop <= write_sop;
      entry_eop <= write_eop;
    end
  end

  assign head_valid = buffer_count != 3'd0;
  assign head_data = buffer_data[read_pointer];
  assign head_bytes = buffer_bytes[read_pointer];
  assign head_sop = buffer_sop[read_pointer];
  assign head_eop = buffer_eop[read_pointer];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Port register and buffer hold five beats; ready is registered, so it is
  // dropped while a beat could still arrive with no place to go.
  logic       port_valid_next;
  logic [2:0] held_next;

  assign port_valid_next = accept | (port_valid & ~port_consume);
  assign held_next = buffer_count_next + 3'(port_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      ready_q <= (held_next <= 3'd4) & ~padding_next;
      load_q <= (held_next <= 3'd4) & ~padding_next;
    end
  end

  // ==========================================================================
  // Header queue
  // ==========================================================================

  // With frames of two beats or more, the lookahead buffer holds at most
  // two frames that are not yet granted: the allocator's candidate and one
  // header here.
  logic [HEADER_WIDTH-1:0] header_entry;
  logic [HEADER_WIDTH-1:0] header_new;
  logic [HEADER_WIDTH-1:0] header_out;
  logic                    header_stored;
  logic                    header_pop;
  logic                    header_store;

  assign header_new = {port_cost, port_user[TUSER_WIDTH-1:LENGTH_WIDTH], port_length};
  assign header_pop = header_take & header_stored;
  assign header_store = header_push & ~(header_take & ~header_stored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_stored <= 1'b0;
    end else if (header_store) begin
      header_stored <= 1'b1;
    end else if (header_pop) begin
      header_stored <= 1'b0;
    end
  end

  // The entry is written on every header; only header_stored says that it
  // is held, which keeps the late take signal off the gate.
  logic header_clk;

  cwr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_push),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_entry <= header_new;
  end

  assign header_valid = header_stored | header_push;
  assign header_out = header_stored ? header_entry : header_new;
  assign header_length = header_out[LENGTH_WIDTH-1:0];
  assign header_profile = header_out[LENGTH_WIDTH +: PROFILE_WIDTH];
  assign header_tgroup = header_out[LENGTH_WIDTH+PROFILE_WIDTH +: TGROUP_WIDTH];
  assign header_cost = header_out[TUSER_WIDTH +: CHANNELS*COST_WIDTH];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  buffer_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    write |-> room);
  buffer_underflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    head_pop |-> head_valid);
  port_register_overrun : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    accept |-> (!port_valid || port_consume));
  header_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    header_store |-> (!header_stored || header_pop));

endmodule
