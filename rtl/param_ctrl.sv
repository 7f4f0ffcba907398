module param_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,

  input  logic        fwd_pass_start,
  input  logic [1:0]  fwd_pass_index,
  input  logic        rev_pass_start,
  input  logic [1:0]  rev_pass_index,
  input  logic [1:0]  preload_go,
  output logic        preload_done,

  input  logic        swap_go,
  input  logic        swap_save,
  input  logic        swap_save_stream,
  input  logic        swap_load_stream,
  output logic        swap_done,
  output logic        save_kind,
  output logic [3:0]  save_index,
  input  logic [31:0] save_data,

  input  logic        zero_go,
  input  logic        zero_stream,
  output logic        zero_done,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,

  output logic        fwd_param_valid,
  output logic        rev_param_valid,
  output logic [1:0]  param_kind,
  output logic [3:0]  param_index,
  output logic [31:0] param_data,

  output logic        param_csb0,
  output logic        param_web0,
  output logic [7:0]  param_addr0,
  output logic [31:0] param_din0,
  input  logic [31:0] param_dout0,
  output logic        param_csb1,
  output logic [7:0]  param_addr1,
  input  logic [31:0] param_dout1,

  output logic        busy
);

  localparam logic [1:0] KIND_BIAS = 2'd0;
  localparam logic [1:0] KIND_C = 2'd1;
  localparam logic [1:0] KIND_H = 2'd2;
  localparam logic [4:0] STATE_WORDS = 5'd24;
  localparam logic [7:0] PEN_STATE = 8'd128;
  localparam logic [7:0] MIC_STATE = 8'd152;

  // bias channels, forward 0 and reverse 1
  logic [1:0]  bias_active;
  logic [1:0]  bias_pass [2];
  logic [3:0]  bias_word [2];
  logic        preload_wait;
  logic [1:0]  bias_grant;

  // state swap and restart
  logic        load_active;
  logic        load_stream;
  logic [4:0]  load_count;
  logic        load_grant;
  logic        save_active;
  logic        save_stream_held;
  logic [4:0]  save_count;
  logic        save_present;
  logic [7:0]  save_present_addr;
  logic        save_write;
  logic [7:0]  save_write_addr;
  logic        swap_wait;
  logic        zero_active;
  logic [7:0]  zero_base;
  logic [4:0]  zero_count;

  // read tags of port 1: pin register, macro read, data register
  logic [2:0]  tag_valid;
  logic        tag_reverse [3];
  logic [1:0]  tag_kind [3];
  logic [3:0]  tag_index [3];
  logic        read_issue;
  logic        issue_reverse;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_index;
  logic [7:0]  issue_addr;
  logic [7:0]  load_addr;

  // port 0 register reads
  logic [1:0]  reg_read_tag;

  // bias reads, reverse first
  assign bias_grant[1] = bias_active[1];
  assign bias_grant[0] = bias_active[0] && !bias_active[1];
  assign load_grant = load_active && (bias_active == 2'b00);
  assign read_issue = (bias_active != 2'b00) || load_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias_active <= 2'b00;
      bias_pass[0] <= '0;
      bias_pass[1] <= '0;
      bias_word[0] <= '0;
      bias_word[1] <= '0;
      preload_wait <= 1'b0;
      preload_done <= 1'b0;
    end else begin
      preload_done <= 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (bias_grant[d]) begin
          bias_word[d] <= bias_word[d] + 4'd1;
          if (bias_word[d] == 4'd15) begin
            bias_active[d] <= 1'b0;
          end
        end
      end
      if (fwd_pass_start) begin
        bias_active[0] <= 1'b1;
        bias_pass[0] <= fwd_pass_index + 2'd1;
        bias_word[0] <= '0;
      end
      if (rev_pass_start) begin
        bias_active[1] <= 1'b1;
        bias_pass[1] <= rev_pass_index + 2'd1;
        bias_word[1] <= '0;
      end
      for (int d = 0; d < 2; d++) begin
        if (preload_go[d]) begin
          bias_active[d] <= 1'b1;
          bias_pass[d] <= '0;
          bias_word[d] <= '0;
        end
      end
      if (preload_go != 2'b00) begin
        preload_wait <= 1'b1;
      end else if (preload_wait && (bias_active == 2'b00) && (tag_valid == 3'b000)) begin
        preload_wait <= 1'b0;
        preload_done <= 1'b1;
      end
    end
  end

  // state loads: c words first, then h words
  always_comb begin
    if (load_count < 5'd16) begin
      load_addr = (load_stream ? MIC_STATE : PEN_STATE) + 8'd8 + {3'd0, load_count};
    end else begin
      load_addr = (load_stream ? MIC_STATE : PEN_STATE) + {3'd0, load_count} - 8'd16;
    end
  end

  always_comb begin
    issue_reverse = bias_grant[1];
    issue_kind = KIND_BIAS;
    issue_index = bias_grant[1] ? bias_word[1] : bias_word[0];
    issue_addr = bias_grant[1] ? {1'b0, 1'b1, bias_pass[1], bias_word[1]} : {1'b0, 1'b0, bias_pass[0], bias_word[0]};
    if (load_grant) begin
      issue_reverse = 1'b0;
      issue_kind = (load_count < 5'd16) ? KIND_C : KIND_H;
      issue_index = load_count[3:0];
      issue_addr = load_addr;
    end
  end

  // read port
  always_ff @(posedge clk) begin
    param_csb1 <= !read_issue;
    if (read_issue) begin
      param_addr1 <= issue_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_reverse[i] <= 1'b0;
        tag_kind[i] <= '0;
        tag_index[i] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[1:0], read_issue};
      tag_reverse[0] <= issue_reverse;
      tag_kind[0] <= issue_kind;
      tag_index[0] <= issue_index;
      for (int i = 1; i < 3; i++) begin
        tag_reverse[i] <= tag_reverse[i - 1];
        tag_kind[i] <= tag_kind[i - 1];
        tag_index[i] <= tag_index[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      param_data <= param_dout1;
    end
  end

  assign fwd_param_valid = tag_valid[2] && !tag_reverse[2];
  assign rev_param_valid = tag_valid[2] && tag_reverse[2];
  assign param_kind = tag_kind[2];
  assign param_index = tag_index[2];

  // state swap
  // every lane word is read out before the load that replaces it, since the loads never overtake the saves
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      load_active <= 1'b0;
      load_stream <= 1'b0;
      load_count <= '0;
      save_active <= 1'b0;
      save_stream_held <= 1'b0;
      save_count <= '0;
      save_present <= 1'b0;
      save_present_addr <= '0;
      save_kind <= 1'b0;
      save_index <= '0;
      save_write <= 1'b0;
      save_write_addr <= '0;
      swap_wait <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      swap_done <= 1'b0;
      if (swap_go) begin
        load_active <= 1'b1;
        load_stream <= swap_load_stream;
        load_count <= '0;
        save_active <= swap_save;
        save_stream_held <= swap_save_stream;
        save_count <= '0;
        swap_wait <= 1'b1;
      end else begin
        if (load_grant) begin
          load_count <= load_count + 5'd1;
          if (load_count == STATE_WORDS - 5'd1) begin
            load_active <= 1'b0;
          end
        end
        if (save_active) begin
          save_count <= save_count + 5'd1;
          if (save_count == STATE_WORDS - 5'd1) begin
            save_active <= 1'b0;
          end
        end
        if (swap_wait && !load_active && !save_active && !save_present && !save_write && (tag_valid == 3'b000)) begin
          swap_wait <= 1'b0;
          swap_done <= 1'b1;
        end
      end
      save_present <= save_active;
      if (save_active) begin
        save_kind <= (save_count >= 5'd16);
        save_index <= save_count[3:0];
        if (save_count < 5'd16) begin
          save_present_addr <= (save_stream_held ? MIC_STATE : PEN_STATE) + 8'd8 + {3'd0, save_count};
        end else begin
          save_present_addr <= (save_stream_held ? MIC_STATE : PEN_STATE) + {3'd0, save_count} - 8'd16;
        end
      end
      save_write <= save_present;
      save_write_addr <= save_present_addr;
    end
  end

  // state words cleared at a restart
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      zero_active <= 1'b0;
      zero_base <= '0;
      zero_count <= '0;
      zero_done <= 1'b0;
    end else begin
      zero_done <= 1'b0;
      if (zero_go) begin
        zero_active <= 1'b1;
        zero_base <= zero_stream ? MIC_STATE : PEN_STATE;
        zero_count <= '0;
      end else if (zero_active) begin
        zero_count <= zero_count + 5'd1;
        if (zero_count == STATE_WORDS - 5'd1) begin
          zero_active <= 1'b0;
          zero_done <= 1'b1;
        end
      end
    end
  end

  // write port, used by one of saves, zeros and register accesses at a time
  always_ff @(posedge clk) begin
    param_csb0 <= !(save_write || zero_active || reg_req);
    param_web0 <= !(save_write || zero_active || (reg_req && reg_we));
    if (save_write) begin
      param_addr0 <= save_write_addr;
      param_din0 <= save_data;
    end else if (zero_active) begin
      param_addr0 <= zero_base + {3'd0, zero_count};
      param_din0 <= '0;
    end else if (reg_req) begin
      param_addr0 <= reg_addr;
      param_din0 <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_tag <= 2'b00;
      reg_rvalid <= 1'b0;
    end else begin
      reg_read_tag <= {reg_read_tag[0], reg_req && !reg_we};
      reg_rvalid <= reg_read_tag[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read_tag[1]) begin
      reg_rdata <= param_dout0;
    end
  end

  assign busy = (bias_active != 2'b00) || preload_wait || swap_wait || zero_active || (tag_valid != 3'b000);

  // the biases of the next pass reach the lanes within 48 cycles of the pass start
  logic [1:0] pass_started;

  assign pass_started = {rev_pass_start, fwd_pass_start};

  for (genvar d = 0; d < 2; d++) begin : g_bias_check
    logic       waiting;
    logic [5:0] age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        age <= '0;
      end else if (pass_started[d]) begin
        waiting <= 1'b1;
        age <= 6'd1;
      end else if (waiting) begin
        age <= age + 6'd1;
        if (tag_valid[2] && (tag_kind[2] == KIND_BIAS) && (tag_reverse[2] == d) && (tag_index[2] == 4'd15)) begin
          waiting <= 1'b0;
        end
      end
    end

    bias_in_time: assert property (
      @(posedge clk) disable iff (!rst_n)
      waiting |-> age <= 6'd48
    ) else $error("bias words of the next pass later than 48 cycles after its pass start");
  end

endmodule
