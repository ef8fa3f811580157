// ============================================================================
// cwr_charge.sv : capacity charge of one frame on every channel
// ============================================================================

module cwr_charge
  import cwr_pkg::*;
(
  input  logic [LENGTH_WIDTH-1:0]          length,
  input  logic [CHANNELS*COST_WIDTH-1:0]   cost,
  output logic [CHANNELS*CHARGE_WIDTH-1:0] charge
);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      charge[c*CHARGE_WIDTH +: CHARGE_WIDTH] = CHARGE_WIDTH'(length) * CHARGE_WIDTH'(cost[c*COST_WIDTH +: COST_WIDTH]);
    end
  end

endmodule
