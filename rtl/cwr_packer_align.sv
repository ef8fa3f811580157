// ============================================================================
// cwr_packer_align.sv : byte alignment and word assembly per group
// ============================================================================

module cwr_packer_align (
  input  logic        clk,
  input  logic        rst_n,

  // Placement command from the codeword builder
  input  logic        command_valid,
  input  logic [1:0]  command_group,
  input  logic [31:0] command_data,
  input  logic [2:0]  command_offset,
  input  logic [2:0]  command_bytes,
  input  logic        command_complete,
  input  logic        command_overflow,
  input  logic [7:0]  command_address,
  output logic        hold,

  // Finished words to the buffer write queues
  input  logic [3:0]       queue_space,
  output logic [3:0]       push,
  output logic [63:0]      push_word,

  // Partial word of each group
  output logic [3:0][63:0] partial_word,
  output logic [3:0][7:0]  partial_address,
  output logic [3:0][2:0]  partial_bytes,
  output logic [3:0]       partial_dirty,
  input  logic [3:0]       partial_written
);

  import cwr_pkg::*;

  // ==========================================================================
  // Byte alignment
  // ==========================================================================

  // A beat lands at the group's write position, in a window of twelve bytes
  logic [31:0] beat_bytes;
  logic [95:0] window;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_bytes[8*lane +: 8] = (3'(lane) < command_bytes) ? command_data[8*lane +: 8] : 8'd0;
    end
    window = {64'd0, beat_bytes} << (8 * command_offset);
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [3:0][63:0] word;
  logic [3:0][2:0]  filled;
  logic [3:0]       dirty;
  logic [3:0]       here;
  logic [3:0]       finishes;
  logic [2:0]       end_lane;

  // Unused bytes stay zero, so words merge with a plain OR
  assign push_word = word[command_group] | window[63:0];
  assign end_lane = command_offset + command_bytes;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      here[g] = command_valid & (command_group == 2'(g));
      finishes[g] = here[g] & command_complete;
    end
  end

  assign push = finishes;

  // A group whose queue is full holds the whole pipeline
  assign hold = |(finishes & ~queue_space);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
      word <= '0;
      filled <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!hold & here[g]) begin
          filled[g] <= end_lane;
          if (command_complete) begin
            dirty[g] <= command_overflow;
            word[g] <= {32'd0, window[95:64]};
          end else begin
            dirty[g] <= 1'b1;
            word[g] <= push_word;
          end
        end else if (partial_written[g]) begin
          dirty[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!hold & here[g]) begin
        partial_address[g] <= command_address + 8'(command_complete);
      end
    end
  end

  assign partial_word = word;
  assign partial_bytes = filled;
  assign partial_dirty = dirty;

endmodule
