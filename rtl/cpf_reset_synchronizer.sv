// Reset synchronizer: two plain flops on the raw active-low reset, and a
// stretch that makes every reset last at least two cycles
module cpf_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // None of the flops has a reset of its own. A low input reaches the second
  // stage at the second edge, so the output asserts within two edges, and it
  // releases two edges after the input rises.
  //
  // An input pulse of the minimum length can be sampled low at one edge only,
  // when both of its edges fall in the first stage's setup and hold window.
  // The delayed copies below then hold the output for a second cycle. A reset
  // sampled low at two edges or more is not lengthened.
  logic first_stage;
  logic second_stage;
  logic reset_delayed;
  logic reset_delayed_twice;

  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
    reset_delayed <= ~second_stage;
    reset_delayed_twice <= reset_delayed;
  end

  assign reset = ~second_stage | (reset_delayed & ~reset_delayed_twice);

endmodule
