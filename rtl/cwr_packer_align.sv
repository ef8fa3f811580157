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
  input  logic [2:0]  command_first,
  input  logic [1:0]  command_second,
  input  logic        command_full,
  input  logic        command_complete,
  input  logic        command_overflow,
  input  logic [7:0]  command_address,
  input  logic [3:0]  command_flush,
  output logic        hold,

  // Finished words to the buffer write queues
  input  logic [3:0][1:0]  queue_space,
  output logic [3:0][1:0]  push_count,
  output logic [3:0][63:0] push_word,
  output logic [63:0]      push_overflow,

  // Partial word of each group
  output logic [3:0][63:0] partial_word,
  output logic [3:0][7:0]  partial_address,
  output logic [3:0]       partial_dirty,
  input  logic [3:0]       partial_written,
  output logic [3:0]       flush_written
);

  import cwr_pkg::*;

  // ==========================================================================
  // Byte alignment
  // ==========================================================================

  // The first part of a beat lands at the open word's offset, in a window of
  // twelve bytes, and the part after a full close starts a new word.
  logic [31:0] first_bytes;
  logic [95:0] first_window;
  logic [31:0] second_window;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_bytes[8*lane +: 8] = (3'(lane) < command_first) ? command_data[8*lane +: 8] : 8'd0;
    end
    first_window = {64'd0, first_bytes} << (8 * command_offset);
    second_window = command_data >> (8 * command_first);
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) >= command_second) begin
        second_window[8*lane +: 8] = 8'd0;
      end
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [3:0][63:0] word;
  logic [3:0]       dirty;
  logic [63:0]      base;
  logic [63:0]      merged;
  logic [3:0]       here;

  assign base = command_flush[command_group] ? 64'd0 : word[command_group];
  assign merged = base | first_window[63:0];
  assign push_overflow = {32'd0, first_window[95:64]};

  logic [3:0] finishes;
  logic [3:0] spills;
  logic [3:0] rewrite;

  // A closing word already written whole as a partial word needs no second
  // write; the buffer only counts it as finished. A clean partial word means
  // the group's queue has been empty since that write.
  assign rewrite = command_flush & dirty;
  assign flush_written = command_flush & ~dirty & {4{~hold}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      here[g] = command_valid & (command_group == 2'(g));
      finishes[g] = here[g] & (command_complete | command_full);
      spills[g] = here[g] & command_complete & command_full & command_overflow;
      if (command_flush[g]) begin
        push_word[g] = word[g];
      end else begin
        push_word[g] = merged;
      end
      push_count[g] = {1'b0, rewrite[g]} + {1'b0, finishes[g]} + {1'b0, spills[g]};
    end
  end

  // A group whose queue can't take its words holds the whole pipeline
  always_comb begin
    hold = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (push_count[g] > queue_space[g]) begin
        hold = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!hold & here[g]) begin
          if (command_full) begin
            dirty[g] <= (command_second != '0);
          end else if (command_complete) begin
            dirty[g] <= command_overflow;
          end else begin
            dirty[g] <= 1'b1;
          end
        end else if (!hold & command_flush[g]) begin
          dirty[g] <= 1'b0;
        end else if (partial_written[g]) begin
          dirty[g] <= 1'b0;
        end
      end
    end
  end

  // Unused bytes stay zero, so words merge with a plain OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!hold & here[g]) begin
          if (command_full) begin
            word[g] <= {32'd0, second_window};
          end else if (command_complete) begin
            word[g] <= push_overflow;
          end else begin
            word[g] <= merged;
          end
        end else if (!hold & command_flush[g]) begin
          word[g] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!hold & here[g]) begin
        partial_address[g] <= command_address;
      end
    end
  end

  assign partial_word = word;
  assign partial_dirty = dirty;

endmodule
