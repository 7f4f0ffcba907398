module pwl_act (
  input  logic [23:0] value,
  input  logic        tanh,
  output logic [13:0] result
);

  logic        negative;
  logic [23:0] magnitude;
  logic        saturated;
  logic        upper;
  logic        middle;
  logic [10:0] slope_bits;
  logic [12:0] positive_base;
  logic [12:0] base;
  logic [12:0] term;
  logic [12:0] level;

  // one's complement below zero, as the reference model does
  assign negative = value[23];
  assign magnitude = value ^ {24{negative}};

  // tanh(v) = 2 * sig(2v) - 1. The magnitude of 2v is 2A + negative, so its
  // thresholds and shifts are those of A halved, and no input shift is needed.
  assign saturated = tanh ? magnitude >= 24'd10240 : magnitude >= 24'd20480;
  assign upper = tanh ? magnitude >= 24'd4864 : magnitude >= 24'd9728;
  assign middle = tanh ? magnitude >= 24'd2048 : magnitude >= 24'd4096;

  // segment select
  // the slope term is cut from value, not from magnitude, because below zero
  // the adder takes its complement, and the two inversions cancel.
  always_comb begin
    if (saturated) begin
      slope_bits = {11{negative}};
      positive_base = 13'd4096;
    end else if (upper) begin
      slope_bits = tanh ? {negative, value[13:4]} : {negative, value[14:5]};
      positive_base = 13'd3456;
    end else if (middle) begin
      slope_bits = tanh ? value[12:2] : value[13:3];
      positive_base = 13'd2560;
    end else begin
      slope_bits = tanh ? {negative, value[10:1]} : {negative, value[11:2]};
      positive_base = 13'd2048;
    end
  end

  // below zero the result is 4096 - (base + term), formed as
  // (4097 - base) + ~term in one adder. For tanh the base also carries the
  // final -2048, so the result is only shifted.
  always_comb begin
    base = negative ? 13'd4097 - positive_base : positive_base;
    if (tanh) begin
      base = base - 13'd2048;
    end
  end

  assign term = {{2{negative}}, slope_bits};
  assign level = base + term;

  assign result = tanh ? {level, 1'b0} : {1'b0, level};

endmodule
