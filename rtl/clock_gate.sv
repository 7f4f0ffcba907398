module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
