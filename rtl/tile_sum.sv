// stays a block of its own, so that synthesis maps the carry for its own depth
(* keep_hierarchy *)
module tile_sum #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH:0]   sum
);

  assign sum = (WIDTH+1)'(first) + (WIDTH+1)'(second);

endmodule
