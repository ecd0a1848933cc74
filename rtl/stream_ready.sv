// Final gate of in_ready. in_last arrives from the west pins late in the
// cycle and in_ready must leave within the same cycle, so in_last meets one
// gate here, after ready_any and ready_plain have settled. Synthesis keeps
// this module whole, so that the mapper cannot merge in_last into the deeper
// logic ahead of it.
(* keep_hierarchy *)
module stream_ready (
  input  logic rst_n,
  input  logic ready_any,
  input  logic ready_plain,
  input  logic in_last,
  output logic in_ready
);

  assign in_ready = rst_n & (ready_any | (ready_plain & ~in_last));

endmodule
