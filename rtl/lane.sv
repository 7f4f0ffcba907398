module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  operand,
  input  logic [7:0]  weight_data,
  input  logic        first_slot,
  input  logic        capture_held,
  input  logic        act_tanh,
  input  logic        act_from_cell,
  input  logic        multiply_cell,
  input  logic        resolve_sum,
  input  logic        resolve_cell,
  input  logic        resolve_hidden,
  input  logic        load_bias,
  input  logic        load_cell,
  input  logic        load_select,
  input  logic [15:0] load_data,
  output logic [7:0]  hidden,
  output logic [15:0] cell_state
);

  // both multipliers leave a fixed offset in sum + carry (see booth_mult).
  // The gate offset over a pass of 64 products is taken off the bias, and
  // the cell offset is folded into the rounding constants.
  localparam int GATE_OFFSET = (2 ** 8) * (4 ** 4 - 1) / 3;
  localparam int CELL_OFFSET = (2 ** 16) * (4 ** 7 - 1) / 3;
  localparam logic [23:0] PASS_OFFSET = 24'(64 * GATE_OFFSET);
  localparam logic [28:0] ROUND_SUM = 29'(2048 - 2 * CELL_OFFSET);
  localparam logic [28:0] ROUND_HIDDEN = 29'(65536 - CELL_OFFSET);

  logic        first_slot_q;
  logic        capture_held_q;
  logic        act_tanh_q;
  logic        act_from_cell_q;
  logic        multiply_cell_q;
  logic        resolve_sum_q;
  logic        resolve_cell_q;
  logic        resolve_hidden_q;
  logic [7:0]  weight;
  logic [15:0] product_sum;
  logic [15:0] product_carry;
  logic [15:0] bias;
  logic [23:0] bias_start;
  logic [23:0] acc_base;
  logic [23:0] acc;
  logic [23:0] act_input;
  logic [13:0] act_result;
  logic [13:0] act;
  logic [13:0] held;
  logic [15:0] cell_operand;
  logic [28:0] cell_product_sum;
  logic [28:0] cell_product_carry;
  logic [28:0] resolve_base;
  logic [28:0] resolved;
  logic [28:0] cell_sum;
  logic [15:0] cell_next;
  logic [7:0]  hidden_next;

  // commands, registered one cycle before they act
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot_q <= 1'b0;
      capture_held_q <= 1'b0;
      act_tanh_q <= 1'b0;
      act_from_cell_q <= 1'b0;
      multiply_cell_q <= 1'b0;
      resolve_sum_q <= 1'b0;
      resolve_cell_q <= 1'b0;
      resolve_hidden_q <= 1'b0;
    end else begin
      first_slot_q <= first_slot;
      capture_held_q <= capture_held;
      act_tanh_q <= act_tanh;
      act_from_cell_q <= act_from_cell;
      multiply_cell_q <= multiply_cell;
      resolve_sum_q <= resolve_sum;
      resolve_cell_q <= resolve_cell;
      resolve_hidden_q <= resolve_hidden;
    end
  end

  // weight register
  always_ff @(posedge clk) begin
    weight <= weight_data;
  end

  // gate accumulate
  booth_mult #(
    .MULTIPLIER_WIDTH   (8),
    .MULTIPLICAND_WIDTH (8)
  ) u_gate_mult (
    .clk          (clk),
    .multiplier   (operand),
    .multiplicand (weight),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  always_ff @(posedge clk) begin
    if (load_bias && load_select) begin
      bias <= load_data;
    end
  end

  assign bias_start = {{8{bias[15]}}, bias} - PASS_OFFSET;
  assign acc_base = first_slot_q ? bias_start : acc;

  always_ff @(posedge clk) begin
    acc <= acc_base + {8'd0, product_sum} + {8'd0, product_carry};
  end

  // activation
  assign act_input = act_from_cell_q ? {{8{cell_state[15]}}, cell_state} : acc;

  pwl_act u_act (
    .value  (act_input),
    .tanh   (act_tanh_q),
    .result (act_result)
  );

  // act is read only in the cycle after the end of a pass, so it loads every
  // cycle. held keeps i through passes f and g, then tanh of c for the output.
  always_ff @(posedge clk) begin
    act <= act_result;
    if (capture_held_q) begin
      held <= act_result;
    end
  end

  // cell update and output product
  // the act register takes f, g and o in turn. The other factor is c for f,
  // and the held register for g (holding i) and for o (holding tanh of c).
  assign cell_operand = multiply_cell_q ? cell_state : {{2{held[13]}}, held};

  // 29 bits hold every product here, since act stays within +-4096
  booth_mult #(
    .MULTIPLIER_WIDTH   (14),
    .MULTIPLICAND_WIDTH (16),
    .SUM_WIDTH          (29)
  ) u_cell_mult (
    .clk          (clk),
    .multiplier   (act),
    .multiplicand (cell_operand),
    .sum          (cell_product_sum),
    .carry        (cell_product_carry)
  );

  always_comb begin
    if (resolve_sum_q) begin
      resolve_base = ROUND_SUM;
    end else if (resolve_hidden_q) begin
      resolve_base = ROUND_HIDDEN;
    end else begin
      resolve_base = cell_sum;
    end
  end

  assign resolved = resolve_base + cell_product_sum + cell_product_carry;

  always_ff @(posedge clk) begin
    if (resolve_sum_q) begin
      cell_sum <= resolved;
    end
  end

  // saturate
  assign cell_next = (resolved[28] == resolved[27]) ? resolved[27:12] : {resolved[28], {15{~resolved[28]}}};
  assign hidden_next = (&resolved[28:24] || !(|resolved[28:24])) ? resolved[24:17] : {resolved[28], {7{~resolved[28]}}};

  always_ff @(posedge clk) begin
    if (load_cell && load_select) begin
      cell_state <= load_data;
    end else if (resolve_cell_q) begin
      cell_state <= cell_next;
    end
  end

  // the gather takes hidden in the cycle after it is resolved
  always_ff @(posedge clk) begin
    hidden <= hidden_next;
  end

endmodule
