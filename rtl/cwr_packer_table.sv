// ============================================================================
// cwr_packer_table.sv : capacity table, frame lookup and table link
// ============================================================================

module cwr_packer_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Table link
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,

  // Frame lookup, result in the following cycle
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_address,
  output logic [10:0] lookup_bytes
);

  import cwr_pkg::*;

  // ==========================================================================
  // Link input registers
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= tbl_req;
    end
  end

  // Held fields are captured only while a request is up
  logic request_clk;

  cwr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (tbl_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= tbl_we;
    request_address <= tbl_addr;
    request_data <= tbl_wdata;
  end

  // ==========================================================================
  // Link access in a cycle without a lookup
  // ==========================================================================

  // The request stays high for a few cycles after the acknowledge, so a new
  // access is armed only once the request has been seen low.
  logic armed;
  logic link_access;
  logic link_done;

  assign link_access = request & armed & ~lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      link_done <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      if (link_access) begin
        armed <= 1'b0;
      end else if (!request) begin
        armed <= 1'b1;
      end
      link_done <= link_access;
      tbl_ack <= link_done;
    end
  end

  // ==========================================================================
  // Table memory
  // ==========================================================================

  logic [63:0] table_data;

  cwr_sram_256x64 u_table_ram (
    .clk   (clk),
    .ce    (lookup_valid | link_access),
    .we    (link_access & request_write),
    .addr  (lookup_valid ? lookup_address : request_address),
    .wdata (request_data),
    .rdata (table_data)
  );

  // ==========================================================================
  // Link read data
  // ==========================================================================

  // An output register, so it stays on the ungated clock
  always_ff @(posedge clk) begin
    if (link_done) begin
      tbl_rdata <= table_data;
    end
  end

  // ==========================================================================
  // Codeword size, in whole words within the legal range
  // ==========================================================================

  // A size that is not a multiple of 8 would end a full codeword inside a
  // buffer word, and that extra write per codeword can't fit the write cycles
  // of a group that streams one beat per cycle. Sizes are rounded down to a
  // word, at most 7 bytes of a codeword.
  logic [10:0] size;

  assign size = {table_data[LENGTH_WIDTH-1:3], 3'b000};

  always_comb begin
    if (size < 11'(MIN_CW_BYTES)) begin
      lookup_bytes = 11'(MIN_CW_BYTES);
    end else if (size > 11'(MAX_CW_BYTES)) begin
      lookup_bytes = 11'(MAX_CW_BYTES);
    end else begin
      lookup_bytes = size;
    end
  end

endmodule
