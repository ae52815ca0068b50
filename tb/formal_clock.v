// Clock for formal harnesses, toggling at every step of the solver
module formal_clock (
  output reg clk
);

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
