// Stays a block of its own, so that synthesis maps the select for its own depth. Mapped with
// the rest of the tile, the select lost depth to area recovery, though the winners arrive last.
(* keep_hierarchy *)
module tile_update
  import spray_pkg::*;
(
  input  logic                     enable,
  input  logic                     winner0,
  input  logic                     winner1,
  input  logic [4*COUNT_WIDTH-1:0] candidates,
  input  logic [7:0]               below,
  output logic [COUNT_WIDTH-1:0]   next_count,
  output logic [1:0]               eligible_next
);

  logic [COUNT_WIDTH-1:0] first_count;
  logic [COUNT_WIDTH-1:0] second_count;
  logic [1:0]             first_eligible;
  logic [1:0]             second_eligible;

  // lane 0's winner picks within each pair of candidates, lane 1's between the pairs
  assign first_count = winner0 ? candidates[COUNT_WIDTH +: COUNT_WIDTH] : candidates[0 +: COUNT_WIDTH];
  assign second_count = winner0 ? candidates[3*COUNT_WIDTH +: COUNT_WIDTH] : candidates[2*COUNT_WIDTH +: COUNT_WIDTH];
  assign first_eligible = winner0 ? {below[5], below[1]} : {below[4], below[0]};
  assign second_eligible = winner0 ? {below[7], below[3]} : {below[6], below[2]};

  // while the link is down or in reset no candidate is taken, so the count goes to 0
  assign next_count = enable ? (winner1 ? second_count : first_count) : '0;
  assign eligible_next = enable ? (winner1 ? second_eligible : first_eligible) : '0;

endmodule
