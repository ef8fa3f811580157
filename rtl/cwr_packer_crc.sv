// ============================================================================
// cwr_packer_crc.sv : CRC-24 of the NCP word fields
// ============================================================================

module cwr_packer_crc (
  input  logic [39:0] fields,
  output logic [23:0] crc
);

  localparam logic [23:0] POLYNOMIAL = 24'h5D6DCB;
  localparam logic [23:0] SEED = 24'hFFFFFF;

  // ==========================================================================
  // Matrix of the parallel form
  // ==========================================================================

  // Bit-serial register, most significant field bit first
  function automatic logic [23:0] shift_in(input logic [23:0] start, input logic [39:0] data);
    logic [23:0] state;
    logic        feedback;
    state = start;
    for (int index = 39; index >= 0; index--) begin
      feedback = state[23] ^ data[index];
      state = {state[22:0], 1'b0} ^ ({24{feedback}} & POLYNOMIAL);
    end
    return state;
  endfunction

  // Row i holds the field bits that feed CRC bit i
  function automatic logic [23:0][39:0] rows();
    logic [23:0][39:0] matrix;
    logic [23:0]       column;
    matrix = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      column = shift_in(24'd0, 40'd1 << bit_index);
      for (int row = 0; row < 24; row++) begin
        matrix[row][bit_index] = column[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [23:0][39:0] MATRIX = rows();
  localparam logic [23:0]       OFFSET = shift_in(SEED, 40'd0);

  // ==========================================================================
  // XOR network
  // ==========================================================================

  always_comb begin
    for (int row = 0; row < 24; row++) begin
      crc[row] = ^(fields & MATRIX[row]) ^ OFFSET[row];
    end
  end

endmodule
