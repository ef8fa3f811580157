// ============================================================================
// cwr_xbar.sv : crossbar multiplexers, launch registers and credits
// ============================================================================

module cwr_xbar
  import cwr_pkg::*;
#(
  parameter int DEPTH = INGRESS_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               check_enable,
  input  logic                               scan_en,

  // Symbol
  input  logic                               strobe,
  input  logic [SYMBOL_WIDTH-1:0]            symbol,

  // Heads of the port buffers
  input  logic [GROUPS-1:0]                  head_valid,
  input  logic [GROUPS*32-1:0]               head_data,
  input  logic [GROUPS*2-1:0]                head_bytes,
  input  logic [GROUPS-1:0]                  head_sop,
  input  logic [GROUPS-1:0]                  head_eop,
  output logic [GROUPS-1:0]                  head_pop,

  // Allocator
  input  logic [CHANNELS-1:0]                grant_valid,
  input  logic [CHANNELS*SG_WIDTH-1:0]       grant_port,
  input  logic [GROUPS-1:0]                  frame_valid,
  input  logic [GROUPS*CHANNELS-1:0]         frame_channel,
  input  logic [GROUPS-1:0]                  frame_last,
  input  logic [GROUPS-1:0]                  frame_near_end,
  input  logic [GROUPS*SYMBOL_WIDTH-1:0]     frame_symbol,
  input  logic [GROUPS*PROFILE_WIDTH-1:0]    frame_profile,
  input  logic [GROUPS*TGROUP_WIDTH-1:0]     frame_tgroup,
  output logic [CHANNELS-1:0]                channel_open,
  output logic [CHANNELS-1:0]                channel_idle,

  // Channels to the partitions
  output logic [CHANNELS-1:0]                xb_valid,
  output logic [CHANNELS-1:0]                xb_marker,
  output logic [CHANNELS-1:0]                xb_sop,
  output logic [CHANNELS-1:0]                xb_eop,
  output logic [CHANNELS*32-1:0]             xb_data,
  output logic [CHANNELS*2-1:0]              xb_bytes,
  output logic [CHANNELS*SG_WIDTH-1:0]       xb_sg,
  output logic [CHANNELS*PROFILE_WIDTH-1:0]  xb_profile,
  output logic [CHANNELS*TGROUP_WIDTH-1:0]   xb_tgroup,
  output logic [CHANNELS*SYMBOL_WIDTH-1:0]   xb_symbol,
  input  logic [CHANNELS-1:0]                xb_credit
);

  localparam int CREDIT_WIDTH = $clog2(DEPTH + 1);

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [CREDIT_WIDTH-1:0] credit        [CHANNELS];
  logic [CHANNELS-1:0]     credit_return;
  logic [CHANNELS-1:0]     credit_ok;
  logic [CHANNELS-1:0]     launch_beat;
  logic [CHANNELS-1:0]     launch_marker;
  logic [CHANNELS-1:0]     launch;

  assign launch = launch_beat | launch_marker;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        credit[c] <= CREDIT_WIDTH'(DEPTH);
        credit_ok[c] <= 1'b1;
        credit_return[c] <= 1'b0;
      end else begin
        logic [CREDIT_WIDTH-1:0] credit_next;
        credit_next = credit[c] + CREDIT_WIDTH'(credit_return[c]) - CREDIT_WIDTH'(launch[c]);
        credit[c] <= credit_next;
        credit_ok[c] <= credit_next != '0;
        credit_return[c] <= xb_credit[c];
      end
    end
  end

  // ==========================================================================
  // Channel ownership
  // ==========================================================================

  // The current owner sends its frame; the next owner was granted behind it
  // and takes the multiplexer at the current frame's last beat.
  logic                current_valid [CHANNELS];
  logic [SG_WIDTH-1:0] current_port  [CHANNELS];
  logic                next_valid    [CHANNELS];
  logic [SG_WIDTH-1:0] next_port     [CHANNELS];
  logic [CHANNELS-1:0] marker_due;
  logic [CHANNELS-1:0][GROUPS-1:0] select;
  logic [CHANNELS-1:0] frame_end;
  logic [CHANNELS-1:0] releasing;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < GROUPS; p++) begin
        select[c][p] = current_valid[c] & (current_port[c] == SG_WIDTH'(p)) & frame_valid[p] & frame_channel[p*CHANNELS + c];
      end
      launch_beat[c] = ((select[c] & head_valid) != '0) & credit_ok[c];
      frame_end[c] = launch_beat[c] & ((select[c] & frame_last) != '0);
      releasing[c] = (select[c] & frame_near_end) != '0;
      launch_marker[c] = marker_due[c] & ~current_valid[c] & credit_ok[c];
      // An idle channel whose marker goes out in this cycle is open, and the
      // frame granted on it follows the marker.
      channel_open[c] = credit_ok[c] & ~next_valid[c] & (~current_valid[c] | (releasing[c] & ~marker_due[c]));
      channel_idle[c] = credit_ok[c] & ~current_valid[c];
    end
  end

  always_comb begin
    for (int p = 0; p < GROUPS; p++) begin
      head_pop[p] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        head_pop[p] = head_pop[p] | (select[c][p] & head_valid[p] & credit_ok[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        current_valid[c] <= 1'b0;
        current_port[c] <= '0;
        next_valid[c] <= 1'b0;
        next_port[c] <= '0;
        marker_due[c] <= 1'b0;
      end else begin
        if (grant_valid[c]) begin
          if (!current_valid[c] || frame_end[c]) begin
            current_valid[c] <= 1'b1;
            current_port[c] <= grant_port[c*SG_WIDTH +: SG_WIDTH];
          end else begin
            next_valid[c] <= 1'b1;
            next_port[c] <= grant_port[c*SG_WIDTH +: SG_WIDTH];
          end
        end else if (frame_end[c]) begin
          current_valid[c] <= next_valid[c];
          current_port[c] <= next_port[c];
          next_valid[c] <= 1'b0;
        end

        if (strobe) begin
          marker_due[c] <= 1'b1;
        end else if (launch_marker[c]) begin
          marker_due[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Launch registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        xb_valid[c] <= 1'b0;
        xb_marker[c] <= 1'b0;
      end else begin
        xb_valid[c] <= launch[c];
        xb_marker[c] <= launch_marker[c];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_launch
    logic                     launch_clk;
    logic [SG_WIDTH-1:0]      p;
    logic [31:0]              data;
    logic [1:0]               bytes;
    logic                     sop;
    logic                     eop;
    logic [SG_WIDTH-1:0]      sg;
    logic [PROFILE_WIDTH-1:0] profile;
    logic [TGROUP_WIDTH-1:0]  tgroup;
    logic [SYMBOL_WIDTH-1:0]  symbol_field;

    assign p = current_port[c];
    assign xb_data[c*32 +: 32] = data;
    assign xb_bytes[c*2 +: 2] = bytes;
    assign xb_sop[c] = sop;
    assign xb_eop[c] = eop;
    assign xb_sg[c*SG_WIDTH +: SG_WIDTH] = sg;
    assign xb_profile[c*PROFILE_WIDTH +: PROFILE_WIDTH] = profile;
    assign xb_tgroup[c*TGROUP_WIDTH +: TGROUP_WIDTH] = tgroup;
    assign xb_symbol[c*SYMBOL_WIDTH +: SYMBOL_WIDTH] = symbol_field;

    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (launch[c]),
      .test_enable (scan_en),
      .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      data <= head_data[int'(p)*32 +: 32];
      bytes <= head_bytes[int'(p)*2 +: 2];
      sop <= head_sop[p] & ~launch_marker[c];
      eop <= head_eop[p] & ~launch_marker[c];
      sg <= p;
      profile <= frame_profile[int'(p)*PROFILE_WIDTH +: PROFILE_WIDTH];
      tgroup <= frame_tgroup[int'(p)*TGROUP_WIDTH +: TGROUP_WIDTH];
      symbol_field <= launch_marker[c] ? symbol : frame_symbol[int'(p)*SYMBOL_WIDTH +: SYMBOL_WIDTH];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_checks
    credit_within_depth : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      credit[c] <= CREDIT_WIDTH'(DEPTH));
    no_launch_without_credit : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      launch[c] |-> credit[c] != '0);
    one_owner : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      $onehot0(select[c]));
    beat_or_marker : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      !(launch_beat[c] && launch_marker[c]));
    // The multiplexer changes hands only at a frame's last beat.
    held_for_frame : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      (current_valid[c] && !frame_end[c]) |=> (current_valid[c] && $stable(current_port[c])));
    last_beat_agrees : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      launch_beat[c] |-> (frame_end[c] == ((select[c] & head_eop) != '0)));
  end

endmodule
