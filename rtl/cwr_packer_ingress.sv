// ============================================================================
// cwr_packer_ingress.sv : input register, ingress FIFO and credit return
// ============================================================================

module cwr_packer_ingress #(
  parameter int INGRESS_DEPTH = cwr_pkg::INGRESS_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        scan_en,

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

  // Table lookup
  output logic        lookup_valid,
  output logic [7:0]  lookup_address,
  input  logic [10:0] lookup_bytes,

  // Transfer to the codeword builder
  output logic        transfer_valid,
  output logic        transfer_marker,
  output logic        transfer_sop,
  output logic [31:0] transfer_data,
  output logic [1:0]  transfer_bytes,
  output logic [1:0]  transfer_sg,
  output logic [3:0]  transfer_profile,
  output logic [1:0]  transfer_tgroup,
  output logic [3:0]  transfer_symbol,
  output logic [10:0] transfer_limit,
  input  logic        transfer_ready
);

  localparam int ENTRY_WIDTH = 38;
  localparam int HEADER_WIDTH = 21;

  // Frames have two beats or more, so the FIFO and its output register hold
  // at most this many first beats
  localparam int HEADER_DEPTH = INGRESS_DEPTH / 2 + 1;
  localparam int POINTER_WIDTH = $clog2(INGRESS_DEPTH);
  localparam int COUNT_WIDTH = $clog2(INGRESS_DEPTH + 1);
  localparam int HEADER_POINTER_WIDTH = $clog2(HEADER_DEPTH);
  localparam int HEADER_COUNT_WIDTH = $clog2(HEADER_DEPTH + 1);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        input_valid;
  logic        input_marker;
  logic        input_sop;
  logic [31:0] input_data;
  logic [1:0]  input_bytes;
  logic [1:0]  input_sg;
  logic [3:0]  input_profile;
  logic [1:0]  input_tgroup;
  logic [3:0]  input_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= xb_valid;
    end
  end

  // A marker carries its symbol in the data field
  always_ff @(posedge clk) begin
    input_marker <= xb_marker;
    input_sop <= xb_sop;
    input_bytes <= xb_bytes;
    input_sg <= xb_sg;
    input_profile <= xb_profile;
    input_tgroup <= xb_tgroup;
    input_symbol <= xb_symbol;
    if (xb_marker) begin
      input_data <= {28'd0, xb_symbol};
    end else begin
      input_data <= xb_data;
    end
  end

  logic [ENTRY_WIDTH-1:0] input_entry;

  assign input_entry = {input_marker, input_sop, input_bytes, input_sg, input_data};

  // ==========================================================================
  // Table lookup at FIFO entry
  // ==========================================================================

  assign lookup_valid = input_valid & input_sop & ~input_marker;
  assign lookup_address = {input_sg, input_profile, input_tgroup};

  logic       header_write;
  logic [9:0] header_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 1'b0;
    end else begin
      header_write <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_fields <= {input_profile, input_tgroup, input_symbol};
  end

  // ==========================================================================
  // FIFO storage
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0]   entries [INGRESS_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fill;
  logic                     store;
  logic                     fetch;
  logic                     bypass;
  logic                     output_load;
  logic                     output_taken;

  assign output_taken = transfer_valid & transfer_ready;
  assign output_load = output_taken | ~transfer_valid;
  assign fetch = output_load & (fill != '0);
  assign bypass = output_load & (fill == '0) & input_valid;
  assign store = input_valid & ~bypass;

  for (genvar index = 0; index < INGRESS_DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer == POINTER_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= input_entry;
    end

    assign entries[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (store) begin
        if (write_pointer == POINTER_WIDTH'(INGRESS_DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (fetch) begin
        if (read_pointer == POINTER_WIDTH'(INGRESS_DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      if (store & ~fetch) begin
        fill <= fill + 1'b1;
      end else if (fetch & ~store) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output register and credit
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] output_entry;
  logic [ENTRY_WIDTH-1:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int index = 0; index < INGRESS_DEPTH; index++) begin
      fifo_head |= entries[index] & {ENTRY_WIDTH{read_pointer == POINTER_WIDTH'(index)}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_valid <= 1'b0;
      xb_credit <= 1'b0;
    end else begin
      if (output_load) begin
        transfer_valid <= fetch | bypass;
      end
      xb_credit <= fetch | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      output_entry <= fifo_head;
    end else if (bypass) begin
      output_entry <= input_entry;
    end
  end

  assign {transfer_marker, transfer_sop, transfer_bytes, transfer_sg, transfer_data} = output_entry;

  // ==========================================================================
  // Header queue, one entry per frame in the FIFO
  // ==========================================================================

  // The lookup result arrives one cycle after the first beat enters, so an
  // empty queue passes the arriving entry straight through to the output.
  logic [HEADER_WIDTH-1:0]         header_entries [HEADER_DEPTH];
  logic [HEADER_WIDTH-1:0]         header_incoming;
  logic [HEADER_WIDTH-1:0]         header_head;
  logic [HEADER_POINTER_WIDTH-1:0] header_write_pointer;
  logic [HEADER_POINTER_WIDTH-1:0] header_read_pointer;
  logic [HEADER_COUNT_WIDTH-1:0]   header_fill;
  logic                            header_read;
  logic                            header_store;

  assign header_incoming = {lookup_bytes, header_fields};
  assign header_read = output_taken & transfer_sop & ~transfer_marker;
  assign header_store = header_write & ~(header_read & (header_fill == '0));

  for (genvar index = 0; index < HEADER_DEPTH; index++) begin : g_header
    logic                    entry_clk;
    logic [HEADER_WIDTH-1:0] entry;

    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_store & (header_write_pointer == HEADER_POINTER_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= header_incoming;
    end

    assign header_entries[index] = entry;
  end

  logic header_pop;

  assign header_pop = header_read & (header_fill != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_pointer <= '0;
      header_read_pointer <= '0;
      header_fill <= '0;
    end else begin
      if (header_store) begin
        if (header_write_pointer == HEADER_POINTER_WIDTH'(HEADER_DEPTH - 1)) begin
          header_write_pointer <= '0;
        end else begin
          header_write_pointer <= header_write_pointer + 1'b1;
        end
      end
      if (header_pop) begin
        if (header_read_pointer == HEADER_POINTER_WIDTH'(HEADER_DEPTH - 1)) begin
          header_read_pointer <= '0;
        end else begin
          header_read_pointer <= header_read_pointer + 1'b1;
        end
      end
      if (header_store & ~header_pop) begin
        header_fill <= header_fill + 1'b1;
      end else if (header_pop & ~header_store) begin
        header_fill <= header_fill - 1'b1;
      end
    end
  end

  always_comb begin
    header_head = '0;
    for (int index = 0; index < HEADER_DEPTH; index++) begin
      header_head |= header_entries[index] & {HEADER_WIDTH{header_read_pointer == HEADER_POINTER_WIDTH'(index)}};
    end
    if (header_fill == '0) begin
      header_head = header_incoming;
    end
  end

  assign {transfer_limit, transfer_profile, transfer_tgroup} = header_head[HEADER_WIDTH-1:4];

  // Markers carry the new symbol in their data
  assign transfer_symbol = transfer_marker ? transfer_data[3:0] : header_head[3:0];

  // ==========================================================================
  // Hazards
  // ==========================================================================

  // A transfer sent without a credit would overwrite an unread entry
  fifo_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~store | (fill < COUNT_WIDTH'(INGRESS_DEPTH)));

  header_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~header_store | (header_fill < HEADER_COUNT_WIDTH'(HEADER_DEPTH)));

  // A first beat leaves only after its lookup result exists
  header_underflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~header_read | (header_fill != '0) | header_write);

endmodule
