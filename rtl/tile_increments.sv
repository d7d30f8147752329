// Stays a block of its own, so that the spray hits choose between finished sums. Mapped with
// the stamp, the hits entered the carry chain as its carry-in.
(* keep_hierarchy *)
module tile_increments
  import spray_pkg::*;
(
  input  logic [PSN_WIDTH-1:0] psn,
  output logic [PSN_WIDTH-1:0] plus_one,
  output logic [PSN_WIDTH-1:0] plus_two
);

  assign plus_one = psn + PSN_WIDTH'(1);
  assign plus_two = psn + PSN_WIDTH'(2);

endmodule
