module ring_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        beat_write,
  input  logic [2:0]  beat_index,
  input  logic [31:0] beat_data,

  output logic        ring_csb0,
  output logic        ring_web0,
  output logic [8:0]  ring_addr0,
  output logic [31:0] ring_din0,
  output logic        ring_csb1,
  output logic [8:0]  ring_addr1,
  input  logic [31:0] ring_dout1,

  input  logic        rev_read,
  input  logic [8:0]  rev_addr,
  input  logic        fwd_read,
  input  logic [8:0]  fwd_addr,
  output logic        fwd_grant,
  output logic        x_valid_fwd,
  output logic        x_valid_rev,
  output logic [2:0]  x_index,
  output logic [31:0] x_data,

  input  logic        fwd_issue,
  input  logic        fwd_done,
  input  logic        pass_done,
  input  logic        frame_sent,

  output logic        idle,
  output logic        slot_free,
  output logic        closes_pass,
  output logic        fwd_queued,
  output logic        fwd_slot_free,
  output logic [6:0]  fwd_frame,
  output logic [6:0]  sent,
  output logic        send_ready,
  output logic        unsent
);

  localparam logic [6:0] CHUNK = 7'd24;
  localparam logic [4:0] LAST_LOOKAHEAD = 5'd11;

  // frame counters, modulo 128
  logic [6:0] arrived;
  logic [6:0] complete;
  logic [6:0] fwd_issued;
  logic [6:0] fwd_finished;
  logic [6:0] rev_finished;
  logic [4:0] chunk_position;
  logic       chunk_seen;
  logic [5:0] write_slot;
  logic       engaged;
  logic       frame_first;
  logic       frame_last;
  logic [6:0] held_fwd;
  logic [6:0] held_rev;
  logic [6:0] ahead;

  logic       address_valid;
  logic       address_reverse;
  logic [2:0] address_index;
  logic       read_valid;
  logic       read_reverse;
  logic [2:0] read_index;
  logic       data_valid;
  logic       data_reverse;
  logic [2:0] data_index;

  assign frame_first = beat_write && (beat_index == 3'd0);
  assign frame_last = beat_write && (beat_index == 3'd7);

  // frame bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      complete <= '0;
      fwd_issued <= '0;
      fwd_finished <= '0;
      rev_finished <= '0;
      sent <= '0;
      chunk_position <= '0;
      chunk_seen <= 1'b0;
      closes_pass <= 1'b0;
      write_slot <= '0;
      engaged <= 1'b0;
    end else if (clear) begin
      arrived <= '0;
      complete <= '0;
      fwd_issued <= '0;
      fwd_finished <= '0;
      rev_finished <= '0;
      sent <= '0;
      chunk_position <= '0;
      chunk_seen <= 1'b0;
      closes_pass <= 1'b0;
      write_slot <= '0;
      engaged <= 1'b0;
    end else begin
      if (frame_first) begin
        engaged <= 1'b1;
        arrived <= arrived + 7'd1;
        write_slot <= arrived[5:0];
        closes_pass <= chunk_seen && (chunk_position == LAST_LOOKAHEAD);
        if (chunk_position == 5'd23) begin
          chunk_position <= '0;
          chunk_seen <= 1'b1;
        end else begin
          chunk_position <= chunk_position + 5'd1;
        end
      end
      if (frame_last) begin
        complete <= complete + 7'd1;
      end
      if (fwd_issue) begin
        fwd_issued <= fwd_issued + 7'd1;
      end
      if (fwd_done) begin
        fwd_finished <= fwd_finished + 7'd1;
      end
      if (pass_done) begin
        rev_finished <= rev_finished + CHUNK;
      end
      if (frame_sent) begin
        sent <= sent + 7'd1;
      end
    end
  end

  // a slot is held until the forward step and the reverse pass of its chunk have read it
  assign held_fwd = arrived - fwd_finished;
  assign held_rev = arrived - rev_finished;
  assign slot_free = (held_fwd < 7'd64) && (held_rev < 7'd64);
  assign idle = !engaged;

  assign fwd_queued = (complete != fwd_issued);
  assign fwd_frame = fwd_issued;
  assign ahead = fwd_issued - sent;
  assign fwd_slot_free = (ahead < 7'd32);
  assign send_ready = (fwd_finished != sent) && (rev_finished != sent);
  assign unsent = (rev_finished != sent);

  // write port
  always_ff @(posedge clk) begin
    ring_csb0 <= !beat_write;
    ring_web0 <= !beat_write;
    if (beat_write) begin
      ring_addr0 <= {frame_first ? arrived[5:0] : write_slot, beat_index};
      ring_din0 <= beat_data;
    end
  end

  // read port, reverse first
  assign fwd_grant = fwd_read && !rev_read;

  always_ff @(posedge clk) begin
    ring_csb1 <= !(rev_read || fwd_read);
    if (rev_read) begin
      ring_addr1 <= rev_addr;
    end else if (fwd_read) begin
      ring_addr1 <= fwd_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_reverse <= 1'b0;
      address_index <= '0;
      read_valid <= 1'b0;
      read_reverse <= 1'b0;
      read_index <= '0;
      data_valid <= 1'b0;
      data_reverse <= 1'b0;
      data_index <= '0;
    end else begin
      address_valid <= rev_read || fwd_read;
      address_reverse <= rev_read;
      address_index <= rev_read ? rev_addr[2:0] : fwd_addr[2:0];
      read_valid <= address_valid;
      read_reverse <= address_reverse;
      read_index <= address_index;
      data_valid <= read_valid;
      data_reverse <= read_reverse;
      data_index <= read_index;
    end
  end

  // read data register at the macro
  always_ff @(posedge clk) begin
    if (read_valid) begin
      x_data <= ring_dout1;
    end
  end

  assign x_valid_fwd = data_valid && !data_reverse;
  assign x_valid_rev = data_valid && data_reverse;
  assign x_index = data_index;

endmodule
