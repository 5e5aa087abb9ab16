// Four path metrics within a given spread of a common base, modulo 1024, searched as designed and as mutated.
module spread_miter #(
  parameter int SPREAD = 511
) (
  input  logic [9:0] base,
  input  logic [9:0] offset0,
  input  logic [9:0] offset1,
  input  logic [9:0] offset2,
  input  logic [9:0] offset3,
  output logic       valid,
  output logic       same
);

  logic [39:0] group;
  logic [11:0] best_design;
  logic [11:0] best_mutant;

  assign group = {base + offset3, base + offset2, base + offset1, base + offset0};
  assign valid = offset0 <= SPREAD && offset1 <= SPREAD && offset2 <= SPREAD && offset3 <= SPREAD;

  four_way_design u_design (
    .group (group),
    .best  (best_design)
  );

  four_way_mutant u_mutant (
    .group (group),
    .best  (best_mutant)
  );

  assign same = best_design == best_mutant;

endmodule
