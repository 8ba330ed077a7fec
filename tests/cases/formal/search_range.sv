// Round window of the search
module search_range #(
  parameter int Low,
  parameter int High
) (
  input  logic [9:0] round_low_x,
  input  logic [9:0] round_high_x,
  input  logic [9:0] round_low_y,
  input  logic [9:0] round_high_y
);

  // Check every value that the round registers take
  always_comb begin
    assert ($signed(round_low_x) >= Low && $signed(round_low_x) <= High);
    assert ($signed(round_high_x) >= Low && $signed(round_high_x) <= High);
    assert ($signed(round_low_y) >= Low && $signed(round_low_y) <= High);
    assert ($signed(round_high_y) >= Low && $signed(round_high_y) <= High);
  end

endmodule

// The bounds come from the make fragment, which passes the same ones to the warp's miter.
bind atmr_search search_range #(.Low(`RANGE_LOW), .High(`RANGE_HIGH)) u_range (.*);
