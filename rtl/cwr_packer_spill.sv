// ============================================================================
// cwr_packer_spill.sv : shared store of closed codewords
// ============================================================================

module cwr_packer_spill #(
  parameter int DEPTH = 448
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        scan_en,

  // Closes that find their group's queue full or already spilled, as
  // {group, length, start, profile, tgroup, symbol, shortened}
  input  logic        write,
  input  logic [34:0] write_entry,
  output logic        full,

  // Oldest entry, to its group's queue
  output logic        head_valid,
  output logic [34:0] head_entry,
  input  logic        pop
);

  localparam int SLOT_WIDTH = 18;
  localparam int HALF = DEPTH / 2;
  localparam int INDEX_WIDTH = $clog2(HALF);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(HALF - 1);
  localparam logic [10:0] NO_START = 11'd2047;

  // ==========================================================================
  // Slot formats
  // ==========================================================================

  // A shortened codeword below 32 bytes, with its frame start below 15 or
  // none, of the symbol of the entry stored before it takes one slot:
  // {0, group, profile, tgroup, length, start}, with start 15 for none. Any
  // other takes two: {1, entry[34:18]} and then entry[17:0]. Only codewords
  // of one data word can fill the store, since each waiting codeword holds
  // an NCP word and its data words.
  logic [3:0] last_symbol;
  logic       last_valid;
  logic [3:0] read_symbol;

  logic                  one_slot;
  logic [SLOT_WIDTH-1:0] first_write;
  logic [SLOT_WIDTH-1:0] second_write;

  always_comb begin
    logic [1:0]  group;
    logic [10:0] length;
    logic [10:0] start;
    logic [3:0]  profile;
    logic [1:0]  tgroup;
    logic [3:0]  symbol;
    logic        shortened;
    logic [3:0]  start_code;

    {group, length, start, profile, tgroup, symbol, shortened} = write_entry;
    start_code = (start == NO_START) ? 4'd15 : start[3:0];
    one_slot = shortened & (length[10:5] == '0) & last_valid & (symbol == last_symbol)
          & ((start == NO_START) | ((start[10:4] == '0) & (start[3:0] != 4'd15)));
    if (one_slot) begin
      first_write = {1'b0, group, profile, tgroup, length[4:0], start_code};
    end else begin
      first_write = {1'b1, write_entry[34:18]};
    end
    second_write = write_entry[17:0];
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Even slots are in bank 0 and odd ones in bank 1, so that both slots of
  // an entry are read and written in one cycle. Each bank index points at
  // the first slot of its bank at or after the slot pointer.
  logic [INDEX_WIDTH-1:0] write_index [2];
  logic                   write_odd;
  logic [INDEX_WIDTH-1:0] read_index [2];
  logic                   read_odd;
  logic [FILL_WIDTH-1:0]  fill;
  logic                   stored;
  logic                   load;
  logic                   bypass;
  logic                   store;
  logic                   fetch;
  logic                   fetch_big;

  function automatic logic [INDEX_WIDTH-1:0] step(input logic [INDEX_WIDTH-1:0] index);
    return (index == LAST) ? '0 : index + 1'b1;
  endfunction

  // The head register holds the oldest entry, so that its group is read
  // from a register. A write into an empty store goes straight to it.
  assign stored = fill != '0;
  assign load = ~head_valid | pop;
  assign bypass = write & load & ~stored;
  assign store = write & ~bypass;
  assign fetch = load & stored;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [SLOT_WIDTH-1:0] banks [2][HALF];
  logic [1:0]            bank_write;
  logic [SLOT_WIDTH-1:0] bank_data [2];

  // The first slot goes to the bank of the slot pointer, the second to the
  // other bank
  assign bank_write[0] = store & (~write_odd | ~one_slot);
  assign bank_write[1] = store & (write_odd | ~one_slot);
  assign bank_data[0] = write_odd ? second_write : first_write;
  assign bank_data[1] = write_odd ? first_write : second_write;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < HALF; index++) begin : g_entry
      logic                  entry_clk;
      logic [SLOT_WIDTH-1:0] entry;

      cwr_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[bank] & (write_index[bank] == INDEX_WIDTH'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_data[bank];
      end

      assign banks[bank][index] = entry;
    end
  end

  // ==========================================================================
  // Read-out
  // ==========================================================================

  logic [SLOT_WIDTH-1:0] bank_read [2];
  logic [SLOT_WIDTH-1:0] first_read;
  logic [SLOT_WIDTH-1:0] second_read;
  logic [34:0]           read_entry;
  logic [3:0]            read_entry_symbol;

  assign bank_read[0] = banks[0][read_index[0]];
  assign bank_read[1] = banks[1][read_index[1]];
  assign first_read = read_odd ? bank_read[1] : bank_read[0];
  assign second_read = read_odd ? bank_read[0] : bank_read[1];
  assign fetch_big = first_read[SLOT_WIDTH-1];

  always_comb begin
    logic [1:0] group;
    logic [3:0] profile;
    logic [1:0] tgroup;
    logic [4:0] length;
    logic [3:0] start_code;
    logic [10:0] start;

    {group, profile, tgroup, length, start_code} = first_read[SLOT_WIDTH-2:0];
    start = (start_code == 4'd15) ? NO_START : {7'd0, start_code};
    if (fetch_big) begin
      read_entry = {first_read[16:0], second_read};
    end else begin
      read_entry = {group, {6'd0, length}, start, profile, tgroup, read_symbol, 1'b1};
    end
    read_entry_symbol = read_entry[4:1];
  end

  // ==========================================================================
  // Pointers, symbols and head
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '{default: '0};
      write_odd <= 1'b0;
      read_index <= '{default: '0};
      read_odd <= 1'b0;
      fill <= '0;
      head_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (store) begin
        if (!one_slot) begin
          write_index[0] <= step(write_index[0]);
          write_index[1] <= step(write_index[1]);
        end else if (write_odd) begin
          write_index[1] <= step(write_index[1]);
        end else begin
          write_index[0] <= step(write_index[0]);
        end
        write_odd <= write_odd ^ one_slot;
        last_valid <= 1'b1;
      end
      if (fetch) begin
        if (fetch_big) begin
          read_index[0] <= step(read_index[0]);
          read_index[1] <= step(read_index[1]);
        end else if (read_odd) begin
          read_index[1] <= step(read_index[1]);
        end else begin
          read_index[0] <= step(read_index[0]);
        end
        read_odd <= read_odd ^ ~fetch_big;
      end
      fill <= fill + (store ? (one_slot ? FILL_WIDTH'(1) : FILL_WIDTH'(2)) : '0)
                   - (fetch ? (fetch_big ? FILL_WIDTH'(2) : FILL_WIDTH'(1)) : '0);
      if (load) begin
        head_valid <= stored | write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      last_symbol <= write_entry[4:1];
    end
    if (fetch & fetch_big) begin
      read_symbol <= read_entry_symbol;
    end
    if (fetch) begin
      head_entry <= read_entry;
    end else if (bypass) begin
      head_entry <= write_entry;
    end
  end

  // Room for an entry of two slots
  assign full = fill >= FILL_WIDTH'(DEPTH - 1);

  // ==========================================================================
  // Hazards
  // ==========================================================================

  spill_overflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~store | ~full);

  spill_underflow : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ~pop | head_valid);

  // Bank indices stay one slot apart
  spill_write_banks : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    write_index[0] == (write_odd ? step(write_index[1]) : write_index[1]));

  spill_read_banks : assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    read_index[0] == (read_odd ? step(read_index[1]) : read_index[1]));

endmodule
