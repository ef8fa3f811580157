// ============================================================================
// cwr_packer_spill.sv : shared store of closed codewords
// ============================================================================

module cwr_packer_spill #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 240
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_enable,
  input  logic             scan_en,

  // Closes that find their group's queue full or already spilled
  input  logic             write,
  input  logic [WIDTH-1:0] write_entry,
  output logic             full,

  // Oldest entry, to its group's queue
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FILL_WIDTH-1:0]    fill;
  logic                     stored;
  logic                     load;
  logic                     bypass;
  logic                     store;
  logic                     fetch;

  // The head register holds the oldest entry, so that its group is read
  // from a register. A write into an empty store goes straight to it.
  assign stored = fill != '0;
  assign load = ~head_valid | pop;
  assign bypass = write & load & ~stored;
  assign store = write & ~bypass;
  assign fetch = load & stored;

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    cwr_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer == POINTER_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign entries[index] = entry;
  end

  // ==========================================================================
  // Pointers and head
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (fetch) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + FILL_WIDTH'(store) - FILL_WIDTH'(fetch);
      if (load) begin
        head_valid <= stored | write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      head_entry <= entries[read_pointer];
    end else if (bypass) begin
      head_entry <= write_entry;
    end
  end

  assign full = fill == FILL_WIDTH'(DEPTH);

  // ==========================================================================
  // Hazards
  // ==========================================================================

  spill_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~store | ~full);

  spill_underflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~pop | head_valid);

endmodule
