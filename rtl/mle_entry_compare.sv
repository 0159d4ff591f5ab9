// Match test of one header against one entry

module mle_entry_compare (
  input  logic [31:0] entry_tag,
  input  logic [15:0] entry_context,
  input  logic [15:0] entry_source,
  input  logic [31:0] entry_ignore,
  input  logic [31:0] entry_sequence,
  input  logic [31:0] entry_limit,
  input  logic        entry_valid,
  input  logic [31:0] header_tag,
  input  logic [15:0] header_context,
  input  logic [15:0] header_source,
  input  logic [31:0] header_snapshot,
  input  logic [32:0] header_need,
  output logic        hit,
  output logic        exhausts_fresh
);

  logic        tag_match;
  logic        context_match;
  logic        source_match;
  logic [31:0] distance;
  logic        posted_before;

  assign tag_match = ((entry_tag ^ header_tag) & ~entry_ignore) == 32'd0;
  assign context_match = (entry_context == header_context);
  assign source_match = (entry_source == 16'hFFFF) | (entry_source == header_source);

  // Posted before the snapshot, by serial-number order
  // A distance of exactly 2^31 still counts as before. The quarter guard lets
  // the counter reach 2^31 past a live entry but never beyond, so the live
  // entry must win there (found by the message model).
  assign distance = header_snapshot - entry_sequence;
  assign posted_before = (distance != 32'd0) & (~distance[31] | (distance[30:0] == 31'd0));

  assign hit = entry_valid & tag_match & context_match & source_match & posted_before;

  // header_need is length plus MIN_FREE, so a fresh entry (offset 0) is used
  // up by this header when its limit is below it
  assign exhausts_fresh = ({1'b0, entry_limit} < header_need);

endmodule
