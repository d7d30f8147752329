// Stays a block of its own, so that synthesis maps the select for its own depth. Mapped with
// the rest of the tile, the select lost depth to area recovery, though the winners arrive last.
(* keep_hierarchy *)
module tile_update
  import spray_pkg::*;
(
  input  logic                     enable,
  input  logic                     winner0,
  input  logic                     winner1,
  input  logic [3:0]               take,
  input  logic [4*COUNT_WIDTH-1:0] candidates,
  input  logic [7:0]               below,
  output logic [COUNT_WIDTH-1:0]   next_count,
  output logic [1:0]               eligible_next
);

  logic [1:0] first_eligible;
  logic [1:0] second_eligible;

  // The count's takes are decoded outside, so that each winner drives few gates and each take
  // one gate of every bit. None is set while the link is down or in reset, and the count goes
  // to 0.
  always_comb begin
    next_count = '0;
    for (int index = 0; index < 4; index++) begin
      next_count = next_count | ({COUNT_WIDTH{take[index]}} & candidates[index*COUNT_WIDTH +: COUNT_WIDTH]);
    end
  end

  // The eligibility is chosen by the winners here, so that its two bits do not wait on the
  // takes' fanout to the count.
  assign first_eligible = winner0 ? {below[5], below[1]} : {below[4], below[0]};
  assign second_eligible = winner0 ? {below[7], below[3]} : {below[6], below[2]};
  assign eligible_next = enable ? (winner1 ? second_eligible : first_eligible) : '0;

endmodule
