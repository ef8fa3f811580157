// ============================================================================
// cwr_packer_buf.sv : codeword buffers of the four service groups
// ============================================================================

module cwr_packer_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,

  // Finished words from word assembly
  input  logic [3:0]       push,
  input  logic [63:0]      push_word,
  input  logic             hold,
  output logic [3:0]       queue_space,

  // Partial words
  input  logic [3:0][63:0] partial_word,
  input  logic [3:0][7:0]  partial_address,
  input  logic [3:0][2:0]  partial_bytes,
  input  logic [3:0]       partial_dirty,
  output logic [3:0]       partial_written,

  // Egress reads
  output logic             write_cycle,
  output logic [3:0][11:0] committed,
  input  logic [3:0]       read_request,
  input  logic [3:0][7:0]  read_address,
  output logic [3:0][63:0] read_data
);

  import cwr_pkg::*;

  localparam int DEPTH = WRITE_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);

  // ==========================================================================
  // Write and read phases
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= ~write_cycle;
    end
  end

  // ==========================================================================
  // Buffer write probes, one lane per group
  // ==========================================================================

  logic [3:0]       write_enable;
  logic [3:0][1:0]  write_sg;
  logic [3:0][7:0]  write_address;
  logic [3:0][63:0] write_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    // ========================================================================
    // Write queue of finished words
    // ========================================================================

    // Finished words fill consecutive addresses, so the queue holds data only
    logic [63:0]              entries [DEPTH];
    logic [POINTER_WIDTH-1:0] head;
    logic [POINTER_WIDTH-1:0] tail;
    logic [POINTER_WIDTH-1:0] tail_next;
    logic [FILL_WIDTH-1:0]    fill;
    logic                     pushes;
    logic                     pop;
    logic [8:0]               written_words;
    logic [2:0]               written_bytes;

    assign pushes = push[g] & ~hold;
    assign tail_next = (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
    assign pop = write_cycle & (fill != '0);

    // Words land in a free entry even while the pipeline holds, since only
    // the tail pointer commits them. This keeps the hold off the data enables.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push[g] & (fill != FILL_WIDTH'(DEPTH)) & (tail == POINTER_WIDTH'(index))) begin
          entries[index] <= push_word;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        fill <= '0;
      end else begin
        if (pushes) begin
          tail <= tail_next;
        end
        if (pop) begin
          head <= (head == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
        end
        fill <= fill + FILL_WIDTH'(pushes) - FILL_WIDTH'(pop);
      end
    end

    assign queue_space[g] = fill != FILL_WIDTH'(DEPTH);

    // ========================================================================
    // Committed bytes
    // ========================================================================

    // Whole words written, plus the bytes of a partial word written since
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_words <= '0;
        written_bytes <= '0;
      end else if (pop) begin
        written_words <= written_words + 1'b1;
        written_bytes <= '0;
      end else if (partial_written[g]) begin
        written_bytes <= partial_bytes[g];
      end
    end

    assign committed[g] = {written_words, written_bytes};

    // ========================================================================
    // Write selection
    // ========================================================================

    // A partial word takes a write cycle only when no finished word waits
    assign write_enable[g] = write_cycle & ((fill != '0) | partial_dirty[g]);
    assign write_sg[g] = 2'(g);
    assign partial_written[g] = write_cycle & (fill == '0) & partial_dirty[g];
    assign write_address[g] = (fill != '0) ? written_words[7:0] : partial_address[g];

    logic [63:0] head_word;

    always_comb begin
      head_word = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head_word |= entries[index] & {64{head == POINTER_WIDTH'(index)}};
      end
    end

    assign write_data[g] = (fill != '0) ? head_word : partial_word[g];

    // ========================================================================
    // Buffer memory
    // ========================================================================

    cwr_sram_256x64 u_buffer_ram (
      .clk   (clk),
      .ce    (write_enable[g] | (~write_cycle & read_request[g])),
      .we    (write_enable[g]),
      .addr  (write_cycle ? write_address[g] : read_address[g]),
      .wdata (write_data[g]),
      .rdata (read_data[g])
    );

    write_queue_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      (4'(fill) + 4'(pushes)) <= 4'(DEPTH));

    // A partial word is written only once every finished word before it is
    partial_in_place : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      ~partial_written[g] | (partial_address[g] == written_words[7:0]));

    read_in_write_cycle : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~read_request[g] | ~write_cycle);
  end

endmodule
