module direction #(
  parameter int LANES = 32
) (
  input  logic               clk,
  // the assertions below read rst_n as their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic               rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic               test_en,

  input  logic               step_start,
  input  logic               step_clear,
  output logic               step_idle,
  input  logic               x_valid,
  input  logic [2:0]         x_index,
  input  logic [31:0]        x_data,

  output logic               pass_start,
  output logic [1:0]         pass_index,
  output logic               operand_x0,
  output logic               h_valid,
  output logic [8*LANES-1:0] h_file,

  input  logic               param_valid,
  input  logic [1:0]         param_kind,
  input  logic [3:0]         param_index,
  input  logic [31:0]        param_data,
  input  logic               save_kind,
  input  logic [3:0]         save_index,
  output logic [31:0]        save_data,

  input  logic               bank_req,
  input  logic               bank_we,
  input  logic [10:0]        bank_addr,
  input  logic [31:0]        bank_wdata,
  output logic [31:0]        bank_rdata,
  output logic               bank_rvalid,

  output logic               busy
);

  // lane L owns unit L and reads bank L/8, port (L/4) mod 2, byte L mod 4.
  // That mapping needs exactly 32 lanes.
  if (LANES != 32) begin : g_lanes_check
    $error("direction supports LANES = 32 only");
  end

  localparam int GROUPS = LANES / 4;

  localparam logic [1:0] GATE_I = 2'd0;
  localparam logic [1:0] GATE_F = 2'd1;
  localparam logic [1:0] GATE_G = 2'd2;
  localparam logic [1:0] GATE_O = 2'd3;

  typedef struct packed {
    logic first_slot;
    logic capture_held;
    logic act_tanh;
    logic act_from_cell;
    logic multiply_cell;
    logic resolve_sum;
    logic resolve_cell;
    logic resolve_hidden;
  } lane_command_t;

  logic                    start_accept;
  logic                    clear_start;
  logic                    clear_step;

  logic                    fetching;
  logic [1:0]              fetch_pass;
  logic [5:0]              fetch_operand;
  logic                    fetch_next;
  logic [1:0]              fetch_pass_next;
  logic [5:0]              fetch_operand_next;

  logic                    read_valid;
  logic [1:0]              read_pass;
  logic [5:0]              read_operand;
  logic [15:0]             word_select;
  logic [3:0]              byte_select;
  logic                    select_first;
  logic                    select_last;
  logic [1:0]              select_pass;
  logic                    operand_first;
  logic                    operand_last;
  logic [1:0]              operand_pass;

  logic                    end_product;
  logic                    end_acc;
  logic                    end_act;
  logic                    end_multiply;
  logic                    end_resolve;
  logic [1:0]              end_pass;
  logic                    gather;
  logic                    acc_final;
  logic                    operand_h0;

  logic [7:0][31:0]        x_word;
  logic [7:0][31:0]        h_word;
  logic [31:0]             operand_word;
  logic [7:0]              operand_next;
  lane_command_t           command;

  logic                    load_bias_q;
  logic                    load_cell_q;
  logic                    load_hidden_q;
  logic [15:0]             load_select_q;
  logic [31:0]             load_data_q;

  logic                    access;
  logic                    access_read;
  logic                    access_macro;
  logic                    access_data;
  logic [1:0]              access_read_bank;
  logic [1:0]              access_macro_bank;
  logic [1:0]              access_data_bank;

  logic [31:0]             bank_din;
  logic                    lane_enable;
  logic [LANES-1:0][7:0]   lane_hidden;
  logic [LANES-1:0][15:0]  lane_cell;

  // an instance array connects its leftmost instance to the most significant
  // part of a vector, so the vectors on u_bank and u_gate ascend like them.
  /* verilator lint_off ASCRANGE */
  logic [0:3]              bank_csb0;
  logic [0:3]              bank_web0;
  logic [0:3][8:0]         bank_addr0;
  logic [0:3][31:0]        bank_dout0;
  logic [0:3]              bank_csb1;
  logic [0:3][8:0]         bank_addr1;
  logic [0:3][31:0]        bank_dout1;
  logic [0:GROUPS-1]       group_clk;
  logic [0:GROUPS-1][31:0] group_read_data;
  /* verilator lint_on ASCRANGE */

  // step start
  assign start_accept = step_start & step_idle;
  assign clear_start = start_accept & step_clear;

  // step_idle rises in the cycle of the final accumulate of pass o. The step
  // that follows back to back is started in the next cycle, 261 cycles after
  // the one before, by control that registers its decision on step_idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_idle <= 1'b1;
    end else if (start_accept) begin
      step_idle <= 1'b0;
    end else if (operand_last && operand_pass == GATE_O) begin
      step_idle <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_step <= 1'b0;
    end else if (start_accept) begin
      clear_step <= step_clear;
    end
  end

  // weight fetch, operands in the order x[0], h[0..31], x[1..31]
  always_comb begin
    fetch_next = fetching;
    fetch_pass_next = fetch_pass;
    fetch_operand_next = fetch_operand;
    if (start_accept) begin
      fetch_next = 1'b1;
      fetch_pass_next = GATE_I;
      fetch_operand_next = 6'd0;
    end else if (fetching) begin
      if (fetch_operand == 6'd0) begin
        fetch_operand_next = 6'd32;
      end else if (fetch_operand == 6'd63) begin
        fetch_operand_next = 6'd1;
      end else if (fetch_operand == 6'd31) begin
        fetch_operand_next = 6'd0;
        fetch_pass_next = fetch_pass + 2'd1;
        fetch_next = fetch_pass != GATE_O;
      end else begin
        fetch_operand_next = fetch_operand + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_pass <= GATE_I;
      fetch_operand <= 6'd0;
    end else begin
      fetching <= fetch_next;
      fetch_pass <= fetch_pass_next;
      fetch_operand <= fetch_operand_next;
    end
  end

  // macro pin registers, one set at each bank
  // register access takes port 0 only while no step reads the banks.
  assign access = bank_req & ~fetch_next;

  for (genvar b = 0; b < 4; b++) begin : g_pins
    logic       csb0;
    logic       web0;
    logic [8:0] addr0;
    logic       csb1;
    logic [7:0] addr1;

    always_ff @(posedge clk) begin
      csb0 <= ~(fetch_next | (access & (bank_addr[10:9] == 2'(b))));
      web0 <= ~(access & bank_we);
      addr0 <= access ? bank_addr[8:0] : {1'b0, fetch_pass_next, fetch_operand_next};
      csb1 <= ~fetch_next;
      addr1 <= {fetch_pass_next, fetch_operand_next};
    end

    assign bank_csb0[b] = csb0;
    assign bank_web0[b] = web0;
    assign bank_addr0[b] = addr0;
    assign bank_csb1[b] = csb1;
    assign bank_addr1[b] = {1'b1, addr1};
  end

  // write data is taken by the macro only with a write select
  always_ff @(posedge clk) begin
    bank_din <= bank_wdata;
  end

  /* verilator lint_off ASCRANGE */
  sram_512x32 u_bank [0:3] (
    .clk    (clk),
    .csb0   (bank_csb0),
    .web0   (bank_web0),
    .wmask0 (4'hf),
    .addr0  (bank_addr0),
    .din0   (bank_din),
    .dout0  (bank_dout0),
    .csb1   (bank_csb1),
    .addr1  (bank_addr1),
    .dout1  (bank_dout1)
  );
  /* verilator lint_on ASCRANGE */

  // operand select, aligned with the read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pass <= GATE_I;
      read_operand <= 6'd0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_pass <= GATE_I;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_pass <= GATE_I;
    end else begin
      read_valid <= fetching;
      read_pass <= fetch_pass;
      read_operand <= fetch_operand;
      select_first <= read_valid && read_operand == 6'd0;
      select_last <= read_valid && read_operand == 6'd31;
      select_pass <= read_pass;
      operand_first <= select_first;
      operand_last <= select_last;
      operand_pass <= select_pass;
    end
  end

  // the h operands of a step from a zero state select nothing
  always_ff @(posedge clk) begin
    if (read_valid && !(read_operand[5] && clear_step)) begin
      word_select <= 16'd1 << read_operand[5:2];
    end else begin
      word_select <= '0;
    end
    byte_select <= 4'd1 << read_operand[1:0];
  end

  always_comb begin
    operand_word = '0;
    for (int w = 0; w < 8; w++) begin
      operand_word = operand_word | ({32{word_select[w]}} & x_word[w]);
      operand_word = operand_word | ({32{word_select[w+8]}} & h_word[w]);
    end
    operand_next = '0;
    for (int b = 0; b < 4; b++) begin
      operand_next = operand_next | ({8{byte_select[b]}} & operand_word[8*b +: 8]);
    end
  end

  assign pass_start = operand_first;
  assign pass_index = operand_pass;

  // high in the cycle whose closing edge loads x[0] into the lanes
  assign operand_x0 = select_first && select_pass == GATE_I;

  // end of pass and gate loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_product <= 1'b0;
      end_acc <= 1'b0;
      end_act <= 1'b0;
      end_multiply <= 1'b0;
      end_resolve <= 1'b0;
      end_pass <= GATE_I;
      h_valid <= 1'b0;
    end else begin
      end_product <= operand_last;
      end_acc <= end_product;
      end_act <= end_acc;
      end_multiply <= end_act;
      end_resolve <= end_multiply;
      if (operand_last) begin
        end_pass <= operand_pass;
      end
      h_valid <= gather;
    end
  end

  assign gather = end_resolve && end_pass == GATE_O;

  // lane commands, registered in each lane one cycle before they act
  always_comb begin
    command.first_slot = operand_first;
    command.capture_held = (end_product && end_pass == GATE_I) || (end_multiply && end_pass == GATE_G);
    command.act_tanh = (end_product || end_multiply) && end_pass == GATE_G;
    command.act_from_cell = end_multiply && end_pass == GATE_G;
    command.multiply_cell = end_acc && end_pass == GATE_F;
    command.resolve_sum = end_act && end_pass == GATE_F;
    command.resolve_cell = end_act && end_pass == GATE_G;
    command.resolve_hidden = end_act && end_pass == GATE_O;
  end

  // feature words
  for (genvar w = 0; w < 8; w++) begin : g_x_word
    logic [31:0] word;

    always_ff @(posedge clk) begin
      if (x_valid && x_index == 3'(w)) begin
        word <= x_data;
      end
    end

    assign x_word[w] = word;
  end

  // h operand file, from the gather or a state load
  for (genvar w = 0; w < 8; w++) begin : g_h_word
    logic [31:0] word;

    always_ff @(posedge clk) begin
      if (gather) begin
        word <= lane_hidden[4*w +: 4];
      end else if (load_hidden_q && load_select_q[w]) begin
        word <= load_data_q;
      end
    end

    assign h_word[w] = word;
  end

  assign h_file = h_word;

  // bias and state loads
  // a step from a zero state clears c through the same path. Bias words
  // never arrive in that cycle, since they follow a pass start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bias_q <= 1'b0;
      load_cell_q <= 1'b0;
      load_hidden_q <= 1'b0;
    end else begin
      load_bias_q <= param_valid && param_kind == 2'd0;
      load_cell_q <= (param_valid && param_kind == 2'd1) || clear_start;
      load_hidden_q <= param_valid && param_kind == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      load_select_q <= '1;
      load_data_q <= '0;
    end else begin
      load_select_q <= 16'd1 << param_index;
      load_data_q <= param_data;
    end
  end

  // state read-out
  always_ff @(posedge clk) begin
    if (save_kind) begin
      save_data <= h_word[save_index[2:0]];
    end else begin
      save_data <= lane_cell[2*save_index +: 2];
    end
  end

  // register access read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_macro <= 1'b0;
      access_data <= 1'b0;
      bank_rvalid <= 1'b0;
    end else begin
      access_read <= access && !bank_we;
      access_macro <= access_read;
      access_data <= access_macro;
      bank_rvalid <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    access_read_bank <= bank_addr[10:9];
    access_macro_bank <= access_read_bank;
    access_data_bank <= access_macro_bank;
    if (access_data) begin
      bank_rdata <= group_read_data[2*access_data_bank];
    end
  end

  // lane clock gates, one per bank read port
  assign lane_enable = !step_idle || end_product || end_acc || end_act || end_multiply || load_bias_q || load_cell_q || access_macro;

  assign busy = !step_idle || end_product || end_acc || end_act || end_multiply || end_resolve
             || load_bias_q || load_cell_q || load_hidden_q || access_read || access_macro || access_data;

  /* verilator lint_off ASCRANGE */
  clock_gate u_gate [0:GROUPS-1] (
    .clk     (clk),
    .enable  (lane_enable),
    .test_en (test_en),
    .gclk    (group_clk)
  );
  /* verilator lint_on ASCRANGE */

  // lane groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] read_data;
    logic [7:0]  operand;

    if (g % 2 == 0) begin : g_port0
      always_ff @(posedge group_clk[g]) begin
        read_data <= bank_dout0[g/2];
      end
    end else begin : g_port1
      always_ff @(posedge group_clk[g]) begin
        read_data <= bank_dout1[g/2];
      end
    end

    always_ff @(posedge group_clk[g]) begin
      operand <= operand_next;
    end

    assign group_read_data[g] = read_data;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      localparam int L = 4 * g + j;

      lane u_lane (
        .clk            (group_clk[g]),
        .rst_n          (rst_n),
        .operand        (operand),
        .weight_data    (read_data[8*j +: 8]),
        .first_slot     (command.first_slot),
        .capture_held   (command.capture_held),
        .act_tanh       (command.act_tanh),
        .act_from_cell  (command.act_from_cell),
        .multiply_cell  (command.multiply_cell),
        .resolve_sum    (command.resolve_sum),
        .resolve_cell   (command.resolve_cell),
        .resolve_hidden (command.resolve_hidden),
        .load_bias      (load_bias_q),
        .load_cell      (load_cell_q),
        .load_select    (load_select_q[L/2]),
        .load_data      (load_data_q[16*(L%2) +: 16]),
        .hidden         (lane_hidden[L]),
        .cell_state     (lane_cell[L])
      );
    end
  end

  // gate loop latency
  // acc_final is high in the cycle whose closing edge makes the final
  // accumulate of pass o, and operand_h0 in the cycle whose closing edge loads
  // h[0] into the lanes. A step that follows back to back is accepted in the
  // cycle after acc_final, and its h[0] must be h_t of the step before.
  assign acc_final = end_product && end_pass == GATE_O;
  assign operand_h0 = word_select[8] && byte_select[0] && select_pass == GATE_I;

  gate_loop_schedule: assert property (
    @(posedge clk) disable iff (!rst_n)
    acc_final |-> step_idle && !step_start
  ) else $error("step_idle late, or a step started one cycle early, at acc_final");

  gate_loop_latency: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(acc_final, 5) && $past(start_accept && !step_clear, 4) |-> h_valid && operand_h0
  ) else $error("h_t[0] does not reach the lanes 5 cycles after acc_final");

  clear_load_collision: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(clear_start && param_valid)
  ) else $error("param_valid in the cycle of a step_clear start");

endmodule
