# ==============================================================================
# latency_netlist_extra_stage.sed : partition netlist with two late input stages
# ==============================================================================
# Two register stages are put on the crossbar channel between the partition's
# ports and their input buffers, as in the RTL case latency_extra_stage, so
# that even beats packed into whole-word codewords miss the latency limit.

/^ input \[1:0\] xb_tgroup;$/a\
 reg [49:0] late_stage [1:2];\
 wire late_xb_valid, late_xb_marker, late_xb_sop, late_xb_eop;\
 wire [31:0] late_xb_data;\
 wire [1:0] late_xb_bytes, late_xb_sg, late_xb_tgroup;\
 wire [3:0] late_xb_profile, late_xb_symbol;\
 always @(posedge clk) begin\
   late_stage[1] <= rst_n ? {xb_valid, xb_marker, xb_sop, xb_eop, xb_data, xb_bytes,\
                             xb_sg, xb_profile, xb_tgroup, xb_symbol} : 50'd0;\
   late_stage[2] <= rst_n ? late_stage[1] : 50'd0;\
 end\
 assign {late_xb_valid, late_xb_marker, late_xb_sop, late_xb_eop, late_xb_data, late_xb_bytes,\
         late_xb_sg, late_xb_profile, late_xb_tgroup, late_xb_symbol} = late_stage[2];

s/\.A(xb_\(valid\|marker\|sop\|eop\|data\|bytes\|sg\|profile\|tgroup\|symbol\)\(\[[0-9]*\]\)\{0,1\})/.A(late_xb_\1\2)/
