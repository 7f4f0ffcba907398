module sram_1rw1r_model #(
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk0,
  input  logic                 csb0,
  input  logic                 web0,
  input  logic [3:0]           wmask0,
  input  logic [ADDR_BITS-1:0] addr0,
  input  logic [31:0]          din0,
  output logic [31:0]          dout0,
  input  logic                 clk1,
  input  logic                 csb1,
  input  logic [ADDR_BITS-1:0] addr1,
  output logic [31:0]          dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam time READ_DELAY = 3ns;
  localparam time HOLD_TIME = 1ns;

  logic [31:0] mem [0:(1 << ADDR_BITS)-1];

  logic                 csb0_reg;
  logic                 web0_reg;
  logic [3:0]           wmask0_reg;
  logic [ADDR_BITS-1:0] addr0_reg;
  logic [31:0]          din0_reg;
  logic                 csb1_reg;
  logic [ADDR_BITS-1:0] addr1_reg;
  logic [31:0]          read0;
  logic [31:0]          read1;

  // pins sampled at the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // outputs unknown shortly after the rising edge, write and read after the falling edge
  always @(posedge clk0) begin
    #(HOLD_TIME);
    dout0 = 'x;
    @(negedge clk0);
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_reg[b]) begin
          mem[addr0_reg][8*b +: 8] = din0_reg[8*b +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      read0 = mem[addr0_reg];
      #(READ_DELAY);
      dout0 = read0;
    end
  end

  // a read of the word that port 0 writes in the same cycle is undefined
  always @(posedge clk1) begin
    #(HOLD_TIME);
    dout1 = 'x;
    @(negedge clk1);
    if (!csb1_reg) begin
      read1 = mem[addr1_reg];
      if (!csb0_reg && !web0_reg && (addr0_reg == addr1_reg)) begin
        read1 = 'x;
      end
      #(READ_DELAY);
      dout1 = read1;
    end
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  sram_1rw1r_model #(
    .ADDR_BITS (9)
  ) u_model (
    .*
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  sram_1rw1r_model #(
    .ADDR_BITS (8)
  ) u_model (
    .*
  );

endmodule
