// ============================================================================
// cwr_link_merge.sv : one channel's stage of the table read-data merge
// ============================================================================
// The table read data of the channel that was asked is an OR of every
// channel's data, each gated by its select. Each channel's stage is a module
// of its own that synthesis keeps, so that layout can put it beside that
// channel's partition: the stages of a row of partitions form a chain, and
// each cut of the channel beneath them carries one word of read data instead
// of one word for every partition east of it.

(* keep_hierarchy *)
module cwr_link_merge (
  input  logic        select,
  input  logic [63:0] data,
  input  logic [63:0] chain_in,
  output logic [63:0] chain_out
);

  assign chain_out = chain_in | (data & {64{select}});

endmodule
