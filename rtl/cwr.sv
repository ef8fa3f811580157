// ============================================================================
// cwr.sv : codeword router top level
// ============================================================================

module cwr
  import cwr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // Scheduler ports
  input  logic [31:0]            s0_axis_tdata,
  input  logic                   s0_axis_tvalid,
  input  logic                   s0_axis_tlast,
  input  logic [TUSER_WIDTH-1:0] s0_axis_tuser,
  output logic                   s0_axis_tready,

  input  logic [31:0]            s1_axis_tdata,
  input  logic                   s1_axis_tvalid,
  input  logic                   s1_axis_tlast,
  input  logic [TUSER_WIDTH-1:0] s1_axis_tuser,
  output logic                   s1_axis_tready,

  input  logic [31:0]            s2_axis_tdata,
  input  logic                   s2_axis_tvalid,
  input  logic                   s2_axis_tlast,
  input  logic [TUSER_WIDTH-1:0] s2_axis_tuser,
  output logic                   s2_axis_tready,

  input  logic [31:0]            s3_axis_tdata,
  input  logic                   s3_axis_tvalid,
  input  logic                   s3_axis_tlast,
  input  logic [TUSER_WIDTH-1:0] s3_axis_tuser,
  output logic                   s3_axis_tready,

  // Codeword ports
  output logic [63:0]            cw0_data,
  output logic                   cw0_valid,
  output logic [SG_WIDTH-1:0]    cw0_sg,
  output logic                   cw0_sop,
  output logic                   cw0_eop,
  input  logic                   cw0_ready,

  output logic [63:0]            cw1_data,
  output logic                   cw1_valid,
  output logic [SG_WIDTH-1:0]    cw1_sg,
  output logic                   cw1_sop,
  output logic                   cw1_eop,
  input  logic                   cw1_ready,

  output logic [63:0]            cw2_data,
  output logic                   cw2_valid,
  output logic [SG_WIDTH-1:0]    cw2_sg,
  output logic                   cw2_sop,
  output logic                   cw2_eop,
  input  logic                   cw2_ready,

  output logic [63:0]            cw3_data,
  output logic                   cw3_valid,
  output logic [SG_WIDTH-1:0]    cw3_sg,
  output logic                   cw3_sop,
  output logic                   cw3_eop,
  input  logic                   cw3_ready,

  output logic [63:0]            cw4_data,
  output logic                   cw4_valid,
  output logic [SG_WIDTH-1:0]    cw4_sg,
  output logic                   cw4_sop,
  output logic                   cw4_eop,
  input  logic                   cw4_ready,

  output logic [63:0]            cw5_data,
  output logic                   cw5_valid,
  output logic [SG_WIDTH-1:0]    cw5_sg,
  output logic                   cw5_sop,
  output logic                   cw5_eop,
  input  logic                   cw5_ready,

  // Symbol strobe
  input  logic                   sym_strobe,

  // Register port
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic                core_rst_n;
  logic [CHANNELS-1:0] packer_rst_n;
  logic                core_port_enable;
  logic                core_check_enable;
  logic                cfg_logic_rst_n;
  logic                cfg_port_enable;
  logic                cfg_ack_enable;

  cwr_reset_sync u_reset_sync (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .packer_rst_n      (packer_rst_n),
    .core_port_enable  (core_port_enable),
    .core_check_enable (core_check_enable),
    .cfg_logic_rst_n   (cfg_logic_rst_n),
    .cfg_port_enable   (cfg_port_enable),
    .cfg_ack_enable    (cfg_ack_enable)
  );

  // ==========================================================================
  // Scheduler port bundles
  // ==========================================================================

  logic [31:0]            port_tdata  [GROUPS];
  logic [GROUPS-1:0]      port_tvalid;
  logic [GROUPS-1:0]      port_tlast;
  logic [TUSER_WIDTH-1:0] port_tuser  [GROUPS];
  logic [GROUPS-1:0]      port_tready;

  assign port_tdata[0] = s0_axis_tdata;
  assign port_tvalid[0] = s0_axis_tvalid;
  assign port_tlast[0] = s0_axis_tlast;
  assign port_tuser[0] = s0_axis_tuser;
  assign s0_axis_tready = port_tready[0];

  assign port_tdata[1] = s1_axis_tdata;
  assign port_tvalid[1] = s1_axis_tvalid;
  assign port_tlast[1] = s1_axis_tlast;
  assign port_tuser[1] = s1_axis_tuser;
  assign s1_axis_tready = port_tready[1];

  assign port_tdata[2] = s2_axis_tdata;
  assign port_tvalid[2] = s2_axis_tvalid;
  assign port_tlast[2] = s2_axis_tlast;
  assign port_tuser[2] = s2_axis_tuser;
  assign s2_axis_tready = port_tready[2];

  assign port_tdata[3] = s3_axis_tdata;
  assign port_tvalid[3] = s3_axis_tvalid;
  assign port_tlast[3] = s3_axis_tlast;
  assign port_tuser[3] = s3_axis_tuser;
  assign s3_axis_tready = port_tready[3];

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic [CHANNELS*PROFILES*COST_WIDTH-1:0] cost;
  logic [GROUPS-1:0]                       head_valid;
  logic [GROUPS*32-1:0]                    head_data;
  logic [GROUPS*2-1:0]                     head_bytes;
  logic [GROUPS-1:0]                       head_sop;
  logic [GROUPS-1:0]                       head_eop;
  logic [GROUPS-1:0]                       head_pop;
  logic [GROUPS-1:0]                       header_valid;
  logic [GROUPS*LENGTH_WIDTH-1:0]          header_length;
  logic [GROUPS*PROFILE_WIDTH-1:0]         header_profile;
  logic [GROUPS*TGROUP_WIDTH-1:0]          header_tgroup;
  logic [GROUPS*CHANNELS*COST_WIDTH-1:0]   header_cost;
  logic [GROUPS-1:0]                       header_take;
  logic [GROUPS-1:0]                       frame_pulse;
  logic [GROUPS-1:0]                       length_error_pulse;
  logic [GROUPS-1:0]                       drop_pulse;
  logic [GROUPS-1:0]                       gap_pulse;

  for (genvar p = 0; p < GROUPS; p++) begin : g_ingress
    cwr_ingress u_ingress (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .check_enable       (core_check_enable),
      .scan_en            (scan_en),
      .port_enable        (core_port_enable),
      .tdata              (port_tdata[p]),
      .tvalid             (port_tvalid[p]),
      .tlast              (port_tlast[p]),
      .tuser              (port_tuser[p]),
      .tready             (port_tready[p]),
      .cost               (cost),
      .head_valid         (head_valid[p]),
      .head_data          (head_data[p*32 +: 32]),
      .head_bytes         (head_bytes[p*2 +: 2]),
      .head_sop           (head_sop[p]),
      .head_eop           (head_eop[p]),
      .head_pop           (head_pop[p]),
      .header_valid       (header_valid[p]),
      .header_length      (header_length[p*LENGTH_WIDTH +: LENGTH_WIDTH]),
      .header_profile     (header_profile[p*PROFILE_WIDTH +: PROFILE_WIDTH]),
      .header_tgroup      (header_tgroup[p*TGROUP_WIDTH +: TGROUP_WIDTH]),
      .header_cost        (header_cost[p*CHANNELS*COST_WIDTH +: CHANNELS*COST_WIDTH]),
      .header_take        (header_take[p]),
      .frame_pulse        (frame_pulse[p]),
      .length_error_pulse (length_error_pulse[p]),
      .drop_pulse         (drop_pulse[p]),
      .gap_pulse          (gap_pulse[p])
    );
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic                                   strobe;
  logic [SYMBOL_WIDTH-1:0]                symbol;
  logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0] rba_shadow;
  logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0] rba_active;
  logic                                   rba_write_enable;
  logic [SG_WIDTH-1:0]                    rba_write_group;
  logic [TGROUPS*FDX_CHANNELS-1:0]        rba_write_data;
  logic [GROUPS*CHANNELS*RELOAD_WIDTH-1:0] reload;
  logic [GROUPS*CHANNELS*CAP_WIDTH-1:0]   capacity;
  logic [CHANNELS-1:0]                    channel_enable;
  logic [CHANNELS-1:0]                    channel_open;
  logic [CHANNELS-1:0]                    channel_idle;
  logic [CHANNELS-1:0]                    grant_valid;
  logic [CHANNELS*SG_WIDTH-1:0]           grant_port;
  logic [GROUPS-1:0]                      frame_valid;
  logic [GROUPS*CHANNELS-1:0]             frame_channel;
  logic [GROUPS-1:0]                      frame_last;
  logic [GROUPS-1:0]                      frame_near_end;
  logic [GROUPS*SYMBOL_WIDTH-1:0]         frame_symbol;
  logic [GROUPS*PROFILE_WIDTH-1:0]        frame_profile;
  logic [GROUPS*TGROUP_WIDTH-1:0]         frame_tgroup;

  cwr_rba u_rba (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .strobe       (strobe),
    .write_enable (rba_write_enable),
    .write_group  (rba_write_group),
    .write_data   (rba_write_data),
    .shadow       (rba_shadow),
    .active       (rba_active)
  );

  cwr_alloc u_alloc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_enable   (core_check_enable),
    .scan_en        (scan_en),
    .sym_strobe     (sym_strobe),
    .strobe         (strobe),
    .symbol         (symbol),
    .header_valid   (header_valid),
    .header_length  (header_length),
    .header_profile (header_profile),
    .header_tgroup  (header_tgroup),
    .header_cost    (header_cost),
    .header_take    (header_take),
    .rba_shadow     (rba_shadow),
    .rba_active     (rba_active),
    .reload         (reload),
    .capacity       (capacity),
    .channel_enable (channel_enable),
    .channel_open   (channel_open),
    .channel_idle   (channel_idle),
    .head_pop       (head_pop),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .frame_valid    (frame_valid),
    .frame_channel  (frame_channel),
    .frame_last     (frame_last),
    .frame_near_end (frame_near_end),
    .frame_symbol   (frame_symbol),
    .frame_profile  (frame_profile),
    .frame_tgroup   (frame_tgroup)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [CHANNELS-1:0]               xb_valid;
  logic [CHANNELS-1:0]               xb_marker;
  logic [CHANNELS-1:0]               xb_sop;
  logic [CHANNELS-1:0]               xb_eop;
  logic [CHANNELS*32-1:0]            xb_data;
  logic [CHANNELS*2-1:0]             xb_bytes;
  logic [CHANNELS*SG_WIDTH-1:0]      xb_sg;
  logic [CHANNELS*PROFILE_WIDTH-1:0] xb_profile;
  logic [CHANNELS*TGROUP_WIDTH-1:0]  xb_tgroup;
  logic [CHANNELS*SYMBOL_WIDTH-1:0]  xb_symbol;
  logic [CHANNELS-1:0]               xb_credit;

  cwr_xbar u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_enable   (core_check_enable),
    .scan_en        (scan_en),
    .strobe         (strobe),
    .symbol         (symbol),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_bytes     (head_bytes),
    .head_sop       (head_sop),
    .head_eop       (head_eop),
    .head_pop       (head_pop),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .frame_valid    (frame_valid),
    .frame_channel  (frame_channel),
    .frame_last     (frame_last),
    .frame_near_end (frame_near_end),
    .frame_symbol   (frame_symbol),
    .frame_profile  (frame_profile),
    .frame_tgroup   (frame_tgroup),
    .channel_open   (channel_open),
    .channel_idle   (channel_idle),
    .xb_valid       (xb_valid),
    .xb_marker      (xb_marker),
    .xb_sop         (xb_sop),
    .xb_eop         (xb_eop),
    .xb_data        (xb_data),
    .xb_bytes       (xb_bytes),
    .xb_sg          (xb_sg),
    .xb_profile     (xb_profile),
    .xb_tgroup      (xb_tgroup),
    .xb_symbol      (xb_symbol),
    .xb_credit      (xb_credit)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                      request_level;
  logic                      command_we;
  logic [CFG_ADDR_WIDTH-1:0] command_addr;
  logic [CFG_DATA_WIDTH-1:0] command_wdata;
  logic                      acknowledge_level;
  logic [CFG_DATA_WIDTH-1:0] response_data;
  logic [CHANNELS-1:0]       tbl_req;
  logic                      tbl_we;
  logic [7:0]                tbl_addr;
  logic [63:0]               tbl_wdata;
  logic [CHANNELS-1:0]       tbl_ack;
  logic [CHANNELS*64-1:0]    tbl_rdata;
  logic [CHANNELS-1:0]       cw_valid;
  logic [CHANNELS-1:0]       cw_ready;
  logic [CHANNELS-1:0]       cw_eop;

  cwr_cfg_port u_cfg_port (
    .cfg_clk           (cfg_clk),
    .rst_n             (cfg_logic_rst_n),
    .scan_en           (scan_en),
    .port_enable       (cfg_port_enable),
    .ack_enable        (cfg_ack_enable),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request_level     (request_level),
    .command_we        (command_we),
    .command_addr      (command_addr),
    .command_wdata     (command_wdata),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data)
  );

  cwr_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request_level      (request_level),
    .command_we         (command_we),
    .command_addr       (command_addr),
    .command_wdata      (command_wdata),
    .acknowledge_level  (acknowledge_level),
    .response_data      (response_data),
    .cost               (cost),
    .reload             (reload),
    .channel_enable     (channel_enable),
    .rba_write_enable   (rba_write_enable),
    .rba_write_group    (rba_write_group),
    .rba_write_data     (rba_write_data),
    .symbol             (symbol),
    .rba_shadow         (rba_shadow),
    .rba_active         (rba_active),
    .capacity           (capacity),
    .frame_pulse        (frame_pulse),
    .length_error_pulse (length_error_pulse),
    .drop_pulse         (drop_pulse),
    .gap_pulse          (gap_pulse),
    .cw_valid           (cw_valid),
    .cw_ready           (cw_ready),
    .cw_eop             (cw_eop),
    .tbl_req            (tbl_req),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [63:0]         cw_data [CHANNELS];
  logic [SG_WIDTH-1:0] cw_sg   [CHANNELS];
  logic [CHANNELS-1:0] cw_sop;

  assign cw0_data = cw_data[0];
  assign cw0_valid = cw_valid[0];
  assign cw0_sg = cw_sg[0];
  assign cw0_sop = cw_sop[0];
  assign cw0_eop = cw_eop[0];
  assign cw_ready[0] = cw0_ready;

  assign cw1_data = cw_data[1];
  assign cw1_valid = cw_valid[1];
  assign cw1_sg = cw_sg[1];
  assign cw1_sop = cw_sop[1];
  assign cw1_eop = cw_eop[1];
  assign cw_ready[1] = cw1_ready;

  assign cw2_data = cw_data[2];
  assign cw2_valid = cw_valid[2];
  assign cw2_sg = cw_sg[2];
  assign cw2_sop = cw_sop[2];
  assign cw2_eop = cw_eop[2];
  assign cw_ready[2] = cw2_ready;

  assign cw3_data = cw_data[3];
  assign cw3_valid = cw_valid[3];
  assign cw3_sg = cw_sg[3];
  assign cw3_sop = cw_sop[3];
  assign cw3_eop = cw_eop[3];
  assign cw_ready[3] = cw3_ready;

  assign cw4_data = cw_data[4];
  assign cw4_valid = cw_valid[4];
  assign cw4_sg = cw_sg[4];
  assign cw4_sop = cw_sop[4];
  assign cw4_eop = cw_eop[4];
  assign cw_ready[4] = cw4_ready;

  assign cw5_data = cw_data[5];
  assign cw5_valid = cw_valid[5];
  assign cw5_sg = cw_sg[5];
  assign cw5_sop = cw_sop[5];
  assign cw5_eop = cw_eop[5];
  assign cw_ready[5] = cw5_ready;

  // Partition c takes scan chains above the top's own.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  cwr_packer u_packer0 (
    .clk        (clk),
    .rst_n      (packer_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 0*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 0*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .xb_valid   (xb_valid[0]),
    .xb_marker  (xb_marker[0]),
    .xb_sop     (xb_sop[0]),
    .xb_eop     (xb_eop[0]),
    .xb_data    (xb_data[0*32 +: 32]),
    .xb_bytes   (xb_bytes[0*2 +: 2]),
    .xb_sg      (xb_sg[0*SG_WIDTH +: SG_WIDTH]),
    .xb_profile (xb_profile[0*PROFILE_WIDTH +: PROFILE_WIDTH]),
    .xb_tgroup  (xb_tgroup[0*TGROUP_WIDTH +: TGROUP_WIDTH]),
    .xb_symbol  (xb_symbol[0*SYMBOL_WIDTH +: SYMBOL_WIDTH]),
    .xb_credit  (xb_credit[0]),
    .tbl_req    (tbl_req[0]),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack[0]),
    .tbl_rdata  (tbl_rdata[0*64 +: 64]),
    .cw_data    (cw_data[0]),
    .cw_valid   (cw_valid[0]),
    .cw_sop     (cw_sop[0]),
    .cw_eop     (cw_eop[0]),
    .cw_sg      (cw_sg[0]),
    .cw_ready   (cw_ready[0])
  );

  cwr_packer u_packer1 (
    .clk        (clk),
    .rst_n      (packer_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 1*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 1*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .xb_valid   (xb_valid[1]),
    .xb_marker  (xb_marker[1]),
    .xb_sop     (xb_sop[1]),
    .xb_eop     (xb_eop[1]),
    .xb_data    (xb_data[1*32 +: 32]),
    .xb_bytes   (xb_bytes[1*2 +: 2]),
    .xb_sg      (xb_sg[1*SG_WIDTH +: SG_WIDTH]),
    .xb_profile (xb_profile[1*PROFILE_WIDTH +: PROFILE_WIDTH]),
    .xb_tgroup  (xb_tgroup[1*TGROUP_WIDTH +: TGROUP_WIDTH]),
    .xb_symbol  (xb_symbol[1*SYMBOL_WIDTH +: SYMBOL_WIDTH]),
    .xb_credit  (xb_credit[1]),
    .tbl_req    (tbl_req[1]),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack[1]),
    .tbl_rdata  (tbl_rdata[1*64 +: 64]),
    .cw_data    (cw_data[1]),
    .cw_valid   (cw_valid[1]),
    .cw_sop     (cw_sop[1]),
    .cw_eop     (cw_eop[1]),
    .cw_sg      (cw_sg[1]),
    .cw_ready   (cw_ready[1])
  );

  cwr_packer u_packer2 (
    .clk        (clk),
    .rst_n      (packer_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 2*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 2*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .xb_valid   (xb_valid[2]),
    .xb_marker  (xb_marker[2]),
    .xb_sop     (xb_sop[2]),
    .xb_eop     (xb_eop[2]),
    .xb_data    (xb_data[2*32 +: 32]),
    .xb_bytes   (xb_bytes[2*2 +: 2]),
    .xb_sg      (xb_sg[2*SG_WIDTH +: SG_WIDTH]),
    .xb_profile (xb_profile[2*PROFILE_WIDTH +: PROFILE_WIDTH]),
    .xb_tgroup  (xb_tgroup[2*TGROUP_WIDTH +: TGROUP_WIDTH]),
    .xb_symbol  (xb_symbol[2*SYMBOL_WIDTH +: SYMBOL_WIDTH]),
    .xb_credit  (xb_credit[2]),
    .tbl_req    (tbl_req[2]),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack[2]),
    .tbl_rdata  (tbl_rdata[2*64 +: 64]),
    .cw_data    (cw_data[2]),
    .cw_valid   (cw_valid[2]),
    .cw_sop     (cw_sop[2]),
    .cw_eop     (cw_eop[2]),
    .cw_sg      (cw_sg[2]),
    .cw_ready   (cw_ready[2])
  );

  cwr_packer u_packer3 (
    .clk        (clk),
    .rst_n      (packer_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 3*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 3*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .xb_valid   (xb_valid[3]),
    .xb_marker  (xb_marker[3]),
    .xb_sop     (xb_sop[3]),
    .xb_eop     (xb_eop[3]),
    .xb_data    (xb_data[3*32 +: 32]),
    .xb_bytes   (xb_bytes[3*2 +: 2]),
    .xb_sg      (xb_sg[3*SG_WIDTH +: SG_WIDTH]),
    .xb_profile (xb_profile[3*PROFILE_WIDTH +: PROFILE_WIDTH]),
    .xb_tgroup  (xb_tgroup[3*TGROUP_WIDTH +: TGROUP_WIDTH]),
    .xb_symbol  (xb_symbol[3*SYMBOL_WIDTH +: SYMBOL_WIDTH]),
    .xb_credit  (xb_credit[3]),
    .tbl_req    (tbl_req[3]),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack[3]),
    .tbl_rdata  (tbl_rdata[3*64 +: 64]),
    .cw_data    (cw_data[3]),
    .cw_valid   (cw_valid[3]),
    .cw_sop     (cw_sop[3]),
    .cw_eop     (cw_eop[3]),
    .cw_sg      (cw_sg[3]),
    .cw_ready   (cw_ready[3])
  );

  cwr_packer u_packer4 (
    .clk        (clk),
    .rst_n      (packer_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 4*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 4*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .xb_valid   (xb_valid[4]),
    .xb_marker  (xb_marker[4]),
    .xb_sop     (xb_sop[4]),
    .xb_eop     (xb_eop[4]),
    .xb_data    (xb_data[4*32 +: 32]),
    .xb_bytes   (xb_bytes[4*2 +: 2]),
    .xb_sg      (xb_sg[4*SG_WIDTH +: SG_WIDTH]),
    .xb_profile (xb_profile[4*PROFILE_WIDTH +: PROFILE_WIDTH]),
    .xb_tgroup  (xb_tgroup[4*TGROUP_WIDTH +: TGROUP_WIDTH]),
    .xb_symbol  (xb_symbol[4*SYMBOL_WIDTH +: SYMBOL_WIDTH]),
    .xb_credit  (xb_credit[4]),
    .tbl_req    (tbl_req[4]),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack[4]),
    .tbl_rdata  (tbl_rdata[4*64 +: 64]),
    .cw_data    (cw_data[4]),
    .cw_valid   (cw_valid[4]),
    .cw_sop     (cw_sop[4]),
    .cw_eop     (cw_eop[4]),
    .cw_sg      (cw_sg[4]),
    .cw_ready   (cw_ready[4])
  );

  cwr_packer u_packer5 (
    .clk        (clk),
    .rst_n      (packer_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 5*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 5*PACKER_SCAN_CHAINS +: PACKER_SCAN_CHAINS]),
    .xb_valid   (xb_valid[5]),
    .xb_marker  (xb_marker[5]),
    .xb_sop     (xb_sop[5]),
    .xb_eop     (xb_eop[5]),
    .xb_data    (xb_data[5*32 +: 32]),
    .xb_bytes   (xb_bytes[5*2 +: 2]),
    .xb_sg      (xb_sg[5*SG_WIDTH +: SG_WIDTH]),
    .xb_profile (xb_profile[5*PROFILE_WIDTH +: PROFILE_WIDTH]),
    .xb_tgroup  (xb_tgroup[5*TGROUP_WIDTH +: TGROUP_WIDTH]),
    .xb_symbol  (xb_symbol[5*SYMBOL_WIDTH +: SYMBOL_WIDTH]),
    .xb_credit  (xb_credit[5]),
    .tbl_req    (tbl_req[5]),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack[5]),
    .tbl_rdata  (tbl_rdata[5*64 +: 64]),
    .cw_data    (cw_data[5]),
    .cw_valid   (cw_valid[5]),
    .cw_sop     (cw_sop[5]),
    .cw_eop     (cw_eop[5]),
    .cw_sg      (cw_sg[5]),
    .cw_ready   (cw_ready[5])
  );

endmodule
