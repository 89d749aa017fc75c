// Two-input clock multiplexer built from one library cell.
module lsu_clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock
);

  logic select_low;

  assign select_low = ~select;

  // ASAP7 has no two-input multiplexer, so an AND-OR cell with an inverted select takes its place.
  // The select is scan_mode, which changes only while both clocks are stopped, so no glitch-free switch is needed.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clock1),
    .A2 (select),
    .B1 (clock0),
    .B2 (select_low),
    .Y  (clock)
  );

endmodule
