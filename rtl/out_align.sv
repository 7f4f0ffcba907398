module out_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   stream_clk,

  input  logic         fwd_job,
  input  logic         fwd_job_stream,
  input  logic [4:0]   fwd_job_slot,
  output logic         fwd_job_done,
  input  logic [255:0] fwd_h_file,
  input  logic         rev_job,
  input  logic         rev_job_stream,
  input  logic [4:0]   rev_job_slot,
  input  logic         rev_job_write,
  output logic         rev_job_done,
  input  logic [255:0] rev_h_file,

  input  logic [1:0]   send_ready,
  input  logic [6:0]   sent [2],
  output logic [1:0]   frame_sent,
  output logic         out_idle,

  output logic [1:0]   obuf_csb0,
  output logic [1:0]   obuf_web0,
  output logic [8:0]   obuf_addr0 [2],
  output logic [31:0]  obuf_din0 [2],
  input  logic [31:0]  obuf_dout0 [2],

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast
);

  // h file write-out, forward 0 and reverse 1
  // packed arrays, whose bits synthesis names as the RTL does
  logic [1:0]       job_active;
  logic [1:0]       job_stream;
  logic [1:0][4:0]  job_slot;
  logic [1:0][2:0]  job_word;
  logic [1:0]       job_grant;
  logic [1:0]       job_finish;
  logic [1:0]       stage_valid;
  logic [1:0]       stage_stream;
  logic [1:0][8:0]  stage_addr;
  logic [1:0][31:0] stage_data;
  logic [1:0]  read_grant;
  logic [1:0]  write_here;
  logic        write_from [2];

  // frame streamer
  logic        send_active;
  logic        send_stream;
  logic        last_stream;
  logic [4:0]  send_slot;
  logic [3:0]  send_word;
  logic [1:0]  send_gap;
  logic [1:0]  beats_pending;
  logic        beat_taken;
  logic        read_issue;
  logic        start_valid;
  logic        start_stream;
  logic [2:0]  tag_valid;
  logic [2:0]       tag_stream;
  logic [2:0][3:0]  tag_word;
  logic [31:0] obuf_data [2];
  logic [31:0] low_word;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        push_stream;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_stream;
  logic        out_move;

  // write-out jobs, the reverse first when both aim at one buffer
  assign job_grant[1] = job_active[1];
  assign job_grant[0] = job_active[0] && !(job_active[1] && (job_stream[1] == job_stream[0]));
  assign job_finish = job_grant & {job_word[1] == 3'd7, job_word[0] == 3'd7};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 2'b00;
      fwd_job_done <= 1'b0;
      rev_job_done <= 1'b0;
      for (int d = 0; d < 2; d++) begin
        job_stream[d] <= 1'b0;
        job_slot[d] <= '0;
        job_word[d] <= '0;
      end
    end else begin
      fwd_job_done <= job_finish[0];
      rev_job_done <= job_finish[1] || (rev_job && !rev_job_write);
      for (int d = 0; d < 2; d++) begin
        if (job_grant[d]) begin
          job_word[d] <= job_word[d] + 3'd1;
          if (job_word[d] == 3'd7) begin
            job_active[d] <= 1'b0;
          end
        end
      end
      if (fwd_job) begin
        job_active[0] <= 1'b1;
        job_stream[0] <= fwd_job_stream;
        job_slot[0] <= fwd_job_slot;
        job_word[0] <= '0;
      end
      if (rev_job) begin
        job_active[1] <= rev_job_write;
        job_stream[1] <= rev_job_stream;
        job_slot[1] <= rev_job_slot;
        job_word[1] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
      stage_stream[0] <= 1'b0;
      stage_stream[1] <= 1'b0;
    end else begin
      stage_valid <= job_grant;
      stage_stream[0] <= job_stream[0];
      stage_stream[1] <= job_stream[1];
    end
  end

  // one word of the h file per cycle, forward half in words 0 to 7 of the slot
  always_ff @(posedge clk) begin
    if (job_grant[0]) begin
      stage_addr[0] <= {job_slot[0], 1'b0, job_word[0]};
      stage_data[0] <= fwd_h_file[32*job_word[0] +: 32];
    end
    if (job_grant[1]) begin
      stage_addr[1] <= {job_slot[1], 1'b1, job_word[1]};
      stage_data[1] <= rev_h_file[32*job_word[1] +: 32];
    end
  end

  // output buffer ports, writes before reads
  for (genvar s = 0; s < 2; s++) begin : g_buffer
    assign write_here[s] = (stage_valid[0] && (stage_stream[0] == s)) || (stage_valid[1] && (stage_stream[1] == s));
    assign write_from[s] = stage_valid[1] && (stage_stream[1] == s);
    assign read_grant[s] = !write_here[s];

    always_ff @(posedge stream_clk[s]) begin
      obuf_csb0[s] <= !(write_here[s] || (read_issue && (send_stream == s)));
      obuf_web0[s] <= !write_here[s];
      if (write_here[s]) begin
        obuf_addr0[s] <= write_from[s] ? stage_addr[1] : stage_addr[0];
        obuf_din0[s] <= write_from[s] ? stage_data[1] : stage_data[0];
      end else if (read_issue && (send_stream == s)) begin
        obuf_addr0[s] <= {send_slot, send_word};
      end
    end

    // read data register at the macro
    logic [31:0] read_data;

    always_ff @(posedge stream_clk[s]) begin
      if (tag_valid[1] && (tag_stream[1] == s)) begin
        read_data <= obuf_dout0[s];
      end
    end

    assign obuf_data[s] = read_data;
  end

  // frame streamer, two words a beat
  assign read_issue = send_active && read_grant[send_stream] && (send_word[0] || (beats_pending != 2'd2));

  always_comb begin
    start_valid = send_ready != 2'b00;
    start_stream = send_ready[1];
    if (send_ready == 2'b11) begin
      start_stream = !last_stream;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_stream <= 1'b0;
      last_stream <= 1'b1;
      send_slot <= '0;
      send_word <= '0;
      send_gap <= '0;
      frame_sent <= 2'b00;
      beats_pending <= '0;
      beat_taken <= 1'b0;
    end else begin
      frame_sent <= 2'b00;
      if (send_gap != 2'd0) begin
        send_gap <= send_gap - 2'd1;
      end
      if (!send_active && (send_gap == 2'd0) && start_valid) begin
        send_active <= 1'b1;
        send_stream <= start_stream;
        last_stream <= start_stream;
        send_slot <= sent[start_stream][4:0];
        send_word <= '0;
      end
      if (read_issue) begin
        send_word <= send_word + 4'd1;
        if (send_word == 4'd15) begin
          send_active <= 1'b0;
          send_gap <= 2'd3;
          frame_sent[send_stream] <= 1'b1;
        end
      end

      // a beat is counted from its first read until the port takes it, so the output and skid registers never overflow
      beat_taken <= m_axis_tvalid && m_axis_tready;
      beats_pending <= beats_pending + {1'b0, read_issue && !send_word[0]} - {1'b0, beat_taken};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_stream[i] <= 1'b0;
        tag_word[i] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[1:0], read_issue};
      tag_stream[0] <= send_stream;
      tag_word[0] <= send_word;
      for (int i = 1; i < 3; i++) begin
        tag_stream[i] <= tag_stream[i - 1];
        tag_word[i] <= tag_word[i - 1];
      end
    end
  end

  // beat assembly
  always_ff @(posedge clk) begin
    if (tag_valid[2] && !tag_word[2][0]) begin
      low_word <= obuf_data[tag_stream[2]];
    end
  end

  assign push = tag_valid[2] && tag_word[2][0];
  assign push_data = {obuf_data[tag_stream[2]], low_word};
  assign push_last = (tag_word[2][3:1] == 3'd7);
  assign push_stream = tag_stream[2];

  // output register with a skid register behind it
  assign out_move = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_move) begin
      m_axis_tvalid <= skid_valid || push;
      skid_valid <= skid_valid && push;
      if (skid_valid) begin
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_stream;
      end else if (push) begin
        m_axis_tlast <= push_last;
        m_axis_tuser <= push_stream;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_move) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (push) begin
        m_axis_tdata <= push_data;
      end
      if (skid_valid && push) begin
        skid_data <= push_data;
        skid_last <= push_last;
        skid_stream <= push_stream;
      end
    end else if (push) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_stream <= push_stream;
    end
  end

  assign out_idle = !send_active && (send_gap == 2'd0) && (beats_pending == 2'd0) && (tag_valid == 3'b000);

endmodule
