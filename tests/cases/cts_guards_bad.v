// small placed designs that the clock-tree stage must refuse, one module a case

// A tag RAM clocked straight from a port that carries no clock, so no tree buffer drives its leaf.
module cts_ram_off_tree (
  input  wire       clk,
  input  wire       ram_clk,
  input  wire       scan_en,
  input  wire       enable,
  input  wire       data_in,
  output wire [7:0] data_out
);
  wire gated_clk;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  DFFHQNx1_ASAP7_75t_L gated_0 (.CLK(gated_clk), .D(data_in), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(gated_clk), .D(data_in), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L gated_2 (.CLK(gated_clk), .D(data_in), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L gated_3 (.CLK(gated_clk), .D(data_in), .QN(data_out[3]));
  DFFHQNx1_ASAP7_75t_L free_0 (.CLK(clk), .D(data_in), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_L free_1 (.CLK(clk), .D(data_in), .QN(data_out[5]));
  DFFHQNx1_ASAP7_75t_L free_2 (.CLK(clk), .D(data_in), .QN(data_out[6]));
  DFFHQNx1_ASAP7_75t_L free_3 (.CLK(clk), .D(data_in), .QN(data_out[7]));

  fakeregfile_128x64 u_ram (.rclk(ram_clk), .wclk(ram_clk), .ren_in(enable), .wen_in(enable));
endmodule

// Every register sits behind the clock gate, so the tree builder makes no register tree on clk.
module cts_gated_only (
  input  wire       clk,
  input  wire       scan_en,
  input  wire       enable,
  input  wire       data_in,
  output wire [3:0] data_out
);
  wire gated_clk;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  DFFHQNx1_ASAP7_75t_L gated_0 (.CLK(gated_clk), .D(data_in), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(gated_clk), .D(data_in), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L gated_2 (.CLK(gated_clk), .D(data_in), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L gated_3 (.CLK(gated_clk), .D(data_in), .QN(data_out[3]));
endmodule

// The clock is gated by a plain AND cell in place of the clock gate, so the register tree is split off but the
// walk from clk finds no gate net.
module cts_and_gate (
  input  wire       clk,
  input  wire       scan_en,
  input  wire       enable,
  input  wire       data_in,
  output wire [7:0] data_out
);
  wire gated_clk;

  AND2x2_ASAP7_75t_L gate (.A(clk), .B(enable), .Y(gated_clk));

  DFFHQNx1_ASAP7_75t_L gated_0 (.CLK(gated_clk), .D(data_in), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(gated_clk), .D(data_in), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L gated_2 (.CLK(gated_clk), .D(data_in), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L gated_3 (.CLK(gated_clk), .D(data_in), .QN(data_out[3]));
  DFFHQNx1_ASAP7_75t_L free_0 (.CLK(clk), .D(data_in), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_L free_1 (.CLK(clk), .D(data_in), .QN(data_out[5]));
  DFFHQNx1_ASAP7_75t_L free_2 (.CLK(clk), .D(data_in), .QN(data_out[6]));
  DFFHQNx1_ASAP7_75t_L free_3 (.CLK(clk), .D(data_in), .QN(data_out[7]));
endmodule

// The tag RAM is the only register sink outside the clock gate, so the register tree is left without registers
// once the RAM's own buffer has moved to the clock.
module cts_ram_gated (
  input  wire       clk,
  input  wire       scan_en,
  input  wire       enable,
  input  wire       data_in,
  output wire [3:0] data_out
);
  wire gated_clk;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  DFFHQNx1_ASAP7_75t_L gated_0 (.CLK(gated_clk), .D(data_in), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(gated_clk), .D(data_in), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L gated_2 (.CLK(gated_clk), .D(data_in), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L gated_3 (.CLK(gated_clk), .D(data_in), .QN(data_out[3]));

  fakeregfile_128x64 u_ram (.rclk(clk), .wclk(clk), .ren_in(enable), .wen_in(enable));
endmodule

// The tag RAM sits on the APB clock's tree, so the walk from clk misses its buffer.
module cts_ram_on_pclk (
  input  wire       clk,
  input  wire       pclk,
  input  wire       scan_en,
  input  wire       enable,
  input  wire       data_in,
  output wire [8:0] data_out
);
  wire gated_clk;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  DFFHQNx1_ASAP7_75t_L gated_0 (.CLK(gated_clk), .D(data_in), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(gated_clk), .D(data_in), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L gated_2 (.CLK(gated_clk), .D(data_in), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L gated_3 (.CLK(gated_clk), .D(data_in), .QN(data_out[3]));
  DFFHQNx1_ASAP7_75t_L free_0 (.CLK(clk), .D(data_in), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_L free_1 (.CLK(clk), .D(data_in), .QN(data_out[5]));
  DFFHQNx1_ASAP7_75t_L free_2 (.CLK(clk), .D(data_in), .QN(data_out[6]));
  DFFHQNx1_ASAP7_75t_L free_3 (.CLK(clk), .D(data_in), .QN(data_out[7]));
  DFFHQNx1_ASAP7_75t_L apb_0 (.CLK(pclk), .D(data_in), .QN(data_out[8]));

  fakeregfile_128x64 u_ram (.rclk(pclk), .wclk(pclk), .ren_in(enable), .wen_in(enable));
endmodule
