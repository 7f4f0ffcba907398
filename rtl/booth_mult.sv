module booth_mult #(
  parameter int MULTIPLIER_WIDTH = 8,
  parameter int MULTIPLICAND_WIDTH = 8,
  parameter int SUM_WIDTH = MULTIPLIER_WIDTH + MULTIPLICAND_WIDTH
) (
  input  logic                          clk,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [SUM_WIDTH-1:0]          sum,
  output logic [SUM_WIDTH-1:0]          carry
);

  // each partial product row has its sign bit inverted instead of being sign
  // extended, so every row is nonnegative and sum + carry equals the product
  // plus 2^MULTIPLICAND_WIDTH * (4^DIGITS - 1) / 3 exactly, with no carry lost.
  // The lanes take that offset off further on.
  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int level_rows(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base = base + level_rows(l);
    end
    return base;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (level_rows(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = level_base(LEVELS);

  // bits of the final rows that can be set, traced through the tree
  function automatic logic [SUM_WIDTH-1:0] final_bits(int which);
    logic [(FINAL+2)*SUM_WIDTH-1:0] bits;
    logic [SUM_WIDTH-1:0]           a;
    logic [SUM_WIDTH-1:0]           b;
    logic [SUM_WIDTH-1:0]           c;
    int                             in_base;
    int                             out_base;
    int                             groups;
    bits = '0;
    for (int d = 0; d < DIGITS; d++) begin
      bits[d*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'({(MULTIPLICAND_WIDTH + 1){1'b1}}) << (2 * d);
      bits[DIGITS*SUM_WIDTH + 2*d] = 1'b1;
    end
    for (int level = 0; level < LEVELS; level++) begin
      in_base = level_base(level);
      out_base = level_base(level + 1);
      groups = level_rows(level) / 3;
      for (int group = 0; group < groups; group++) begin
        a = bits[(in_base + 3*group)*SUM_WIDTH +: SUM_WIDTH];
        b = bits[(in_base + 3*group + 1)*SUM_WIDTH +: SUM_WIDTH];
        c = bits[(in_base + 3*group + 2)*SUM_WIDTH +: SUM_WIDTH];
        bits[(out_base + 2*group)*SUM_WIDTH +: SUM_WIDTH] = a | b | c;
        bits[(out_base + 2*group + 1)*SUM_WIDTH +: SUM_WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < level_rows(level); r++) begin
        bits[(out_base + r - groups)*SUM_WIDTH +: SUM_WIDTH] = bits[(in_base + r)*SUM_WIDTH +: SUM_WIDTH];
      end
    end
    return bits[(FINAL + which)*SUM_WIDTH +: SUM_WIDTH];
  endfunction

  localparam logic [SUM_WIDTH-1:0] SUM_BITS = final_bits(0);
  localparam logic [SUM_WIDTH-1:0] CARRY_BITS = final_bits(1);

  logic [MULTIPLIER_WIDTH:0]  recoded;
  logic [SUM_WIDTH-1:0]       negative_row;
  logic [SUM_WIDTH-1:0]       row [FINAL + 2];

  assign recoded = {multiplier, 1'b0};

  // partial products
  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [2:0]                  window;
    logic                        one;
    logic                        two;
    logic [MULTIPLICAND_WIDTH:0] magnitude;
    logic [MULTIPLICAND_WIDTH:0] partial;

    assign window = recoded[2*d +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign magnitude = ({(MULTIPLICAND_WIDTH + 1){one}} & {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand})
                     | ({(MULTIPLICAND_WIDTH + 1){two}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {(MULTIPLICAND_WIDTH + 1){window[2]}};
    assign row[d] = SUM_WIDTH'({~partial[MULTIPLICAND_WIDTH], partial[MULTIPLICAND_WIDTH-1:0]}) << (2 * d);
  end

  always_comb begin
    negative_row = '0;
    for (int d = 0; d < DIGITS; d++) begin
      negative_row[2*d] = recoded[2*d+2];
    end
  end

  assign row[DIGITS] = negative_row;

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_BASE = level_base(level);
    localparam int OUT_BASE = level_base(level + 1);
    localparam int COUNT = level_rows(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_add
      logic [SUM_WIDTH-1:0] a;
      logic [SUM_WIDTH-1:0] b;
      logic [SUM_WIDTH-1:0] c;

      assign a = row[IN_BASE + 3*group];
      assign b = row[IN_BASE + 3*group + 1];
      assign c = row[IN_BASE + 3*group + 2];
      assign row[OUT_BASE + 2*group] = a ^ b ^ c;
      assign row[OUT_BASE + 2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign row[OUT_BASE + r - GROUPS] = row[IN_BASE + r];
    end
  end

  // result register, without flops for bits that are always zero
  for (genvar i = 0; i < SUM_WIDTH; i++) begin : g_result
    if (SUM_BITS[i]) begin : g_sum
      logic sum_bit;

      always_ff @(posedge clk) begin
        sum_bit <= row[FINAL][i];
      end

      assign sum[i] = sum_bit;
    end else begin : g_sum_zero
      assign sum[i] = 1'b0;
    end

    if (CARRY_BITS[i]) begin : g_carry
      logic carry_bit;

      always_ff @(posedge clk) begin
        carry_bit <= row[FINAL + 1][i];
      end

      assign carry[i] = carry_bit;
    end else begin : g_carry_zero
      assign carry[i] = 1'b0;
    end
  end

endmodule
