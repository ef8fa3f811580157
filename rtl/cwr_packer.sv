// ============================================================================
// cwr_packer.sv : codeword packer partition of one channel
// ============================================================================

module cwr_packer #(
  parameter int INGRESS_DEPTH = cwr_pkg::INGRESS_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [cwr_pkg::PACKER_SCAN_CHAINS-1:0] scan_in,
  output logic [cwr_pkg::PACKER_SCAN_CHAINS-1:0] scan_out,

  // Crossbar channel
  input  logic        xb_valid,
  input  logic        xb_marker,
  input  logic        xb_sop,
  input  logic        xb_eop,
  input  logic [31:0] xb_data,
  input  logic [1:0]  xb_bytes,
  input  logic [1:0]  xb_sg,
  input  logic [3:0]  xb_profile,
  input  logic [1:0]  xb_tgroup,
  input  logic [3:0]  xb_symbol,
  output logic        xb_credit,

  // Table link
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,

  // Codeword port
  output logic [63:0] cw_data,
  output logic        cw_valid,
  output logic        cw_sop,
  output logic        cw_eop,
  output logic [1:0]  cw_sg,
  input  logic        cw_ready
);

  // ==========================================================================
  // Reset pipeline register
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Assertions wait until the reset has acted. The pipeline register has no
  // reset and can start high, while the input is cleared at the top before
  // any edge, so both are required.
  logic check_enable;

  assign check_enable = rst_n & reset_n;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic        lookup_valid;
  logic [7:0]  lookup_address;
  logic [10:0] lookup_bytes;

  logic        transfer_valid;
  logic        transfer_marker;
  logic        transfer_sop;
  logic [31:0] transfer_data;
  logic [1:0]  transfer_bytes;
  logic [1:0]  transfer_sg;
  logic [3:0]  transfer_profile;
  logic [1:0]  transfer_tgroup;
  logic [3:0]  transfer_symbol;
  logic [10:0] transfer_limit;
  logic        transfer_ready;

  logic        hold;
  logic        command_valid;
  logic [1:0]  command_group;
  logic [31:0] command_data;
  logic [2:0]  command_offset;
  logic [2:0]  command_bytes;
  logic        command_complete;
  logic        command_overflow;
  logic [7:0]  command_address;

  logic [3:0]       queue_space;
  logic [3:0]       push;
  logic [63:0]      push_word;
  logic [3:0][63:0] partial_word;
  logic [3:0][7:0]  partial_address;
  logic [3:0][2:0]  partial_bytes;
  logic [3:0]       partial_dirty;
  logic [3:0]       partial_written;

  logic [3:0]       descriptor_valid;
  logic [3:0]       descriptor_next_valid;
  logic [3:0][3:0]  descriptor_next_symbol;
  logic [3:0][10:0] descriptor_length;
  logic [3:0][10:0] descriptor_start;
  logic [3:0][3:0]  descriptor_profile;
  logic [3:0][1:0]  descriptor_tgroup;
  logic [3:0][3:0]  descriptor_symbol;
  logic [3:0]       descriptor_shortened;
  logic [3:0]       descriptor_pop;
  logic [3:0][7:0]  closed_words;
  logic [3:0]       closed_symbol;

  logic             write_cycle;
  logic [3:0][11:0] committed;
  logic [3:0][8:0]  allocation_end;
  logic [3:0][8:0]  read_pointer;
  logic [3:0]       read_request;
  logic [3:0][7:0]  read_address;
  logic [3:0][63:0] read_data;

  // ==========================================================================
  // Units
  // ==========================================================================

  cwr_packer_ingress #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (reset_n),
    .check_enable     (check_enable),
    .scan_en          (scan_en),
    .xb_valid         (xb_valid),
    .xb_marker        (xb_marker),
    .xb_sop           (xb_sop),
    .xb_eop           (xb_eop),
    .xb_data          (xb_data),
    .xb_bytes         (xb_bytes),
    .xb_sg            (xb_sg),
    .xb_profile       (xb_profile),
    .xb_tgroup        (xb_tgroup),
    .xb_symbol        (xb_symbol),
    .xb_credit        (xb_credit),
    .lookup_valid     (lookup_valid),
    .lookup_address   (lookup_address),
    .lookup_bytes     (lookup_bytes),
    .transfer_valid   (transfer_valid),
    .transfer_marker  (transfer_marker),
    .transfer_sop     (transfer_sop),
    .transfer_data    (transfer_data),
    .transfer_bytes   (transfer_bytes),
    .transfer_sg      (transfer_sg),
    .transfer_profile (transfer_profile),
    .transfer_tgroup  (transfer_tgroup),
    .transfer_symbol  (transfer_symbol),
    .transfer_limit   (transfer_limit),
    .transfer_ready   (transfer_ready)
  );

  cwr_packer_table u_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .lookup_valid   (lookup_valid),
    .lookup_address (lookup_address),
    .lookup_bytes   (lookup_bytes)
  );

  cwr_packer_cw u_cw (
    .clk                  (clk),
    .rst_n                (reset_n),
    .check_enable         (check_enable),
    .scan_en              (scan_en),
    .transfer_valid       (transfer_valid),
    .transfer_marker      (transfer_marker),
    .transfer_sop         (transfer_sop),
    .transfer_data        (transfer_data),
    .transfer_bytes       (transfer_bytes),
    .transfer_sg          (transfer_sg),
    .transfer_profile     (transfer_profile),
    .transfer_tgroup      (transfer_tgroup),
    .transfer_symbol      (transfer_symbol),
    .transfer_limit       (transfer_limit),
    .transfer_ready       (transfer_ready),
    .hold                 (hold),
    .command_valid        (command_valid),
    .command_group        (command_group),
    .command_data         (command_data),
    .command_offset       (command_offset),
    .command_bytes        (command_bytes),
    .command_complete     (command_complete),
    .command_overflow     (command_overflow),
    .command_address      (command_address),
    .read_pointer         (read_pointer),
    .allocation_end       (allocation_end),
    .descriptor_valid     (descriptor_valid),
    .descriptor_next_valid  (descriptor_next_valid),
    .descriptor_next_symbol (descriptor_next_symbol),
    .descriptor_length    (descriptor_length),
    .descriptor_start     (descriptor_start),
    .descriptor_profile   (descriptor_profile),
    .descriptor_tgroup    (descriptor_tgroup),
    .descriptor_symbol    (descriptor_symbol),
    .descriptor_shortened (descriptor_shortened),
    .descriptor_pop       (descriptor_pop),
    .closed_words         (closed_words),
    .closed_symbol        (closed_symbol)
  );

  cwr_packer_align u_align (
    .clk             (clk),
    .rst_n           (reset_n),
    .command_valid    (command_valid),
    .command_group    (command_group),
    .command_data     (command_data),
    .command_offset   (command_offset),
    .command_bytes    (command_bytes),
    .command_complete (command_complete),
    .command_overflow (command_overflow),
    .command_address  (command_address),
    .hold             (hold),
    .queue_space      (queue_space),
    .push             (push),
    .push_word        (push_word),
    .partial_word     (partial_word),
    .partial_address  (partial_address),
    .partial_bytes    (partial_bytes),
    .partial_dirty    (partial_dirty),
    .partial_written  (partial_written)
  );

  cwr_packer_buf u_buf (
    .clk             (clk),
    .rst_n           (reset_n),
    .check_enable    (check_enable),
    .push            (push),
    .push_word       (push_word),
    .hold            (hold),
    .queue_space     (queue_space),
    .partial_word    (partial_word),
    .partial_address (partial_address),
    .partial_bytes   (partial_bytes),
    .partial_dirty   (partial_dirty),
    .partial_written (partial_written),
    .write_cycle     (write_cycle),
    .committed       (committed),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  cwr_packer_egress u_egress (
    .clk                  (clk),
    .rst_n                (reset_n),
    .check_enable         (check_enable),
    .descriptor_valid     (descriptor_valid),
    .descriptor_next_valid  (descriptor_next_valid),
    .descriptor_next_symbol (descriptor_next_symbol),
    .descriptor_length    (descriptor_length),
    .descriptor_start     (descriptor_start),
    .descriptor_profile   (descriptor_profile),
    .descriptor_tgroup    (descriptor_tgroup),
    .descriptor_symbol    (descriptor_symbol),
    .descriptor_shortened (descriptor_shortened),
    .descriptor_pop       (descriptor_pop),
    .closed_words         (closed_words),
    .closed_symbol        (closed_symbol),
    .write_cycle          (write_cycle),
    .committed            (committed),
    .allocation_end       (allocation_end),
    .read_pointer         (read_pointer),
    .read_request         (read_request),
    .read_address         (read_address),
    .read_data            (read_data),
    .cw_data              (cw_data),
    .cw_valid             (cw_valid),
    .cw_sop               (cw_sop),
    .cw_eop               (cw_eop),
    .cw_sg                (cw_sg),
    .cw_ready             (cw_ready)
  );

endmodule
