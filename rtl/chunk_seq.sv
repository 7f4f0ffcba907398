module chunk_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [1:0]  restart_req,
  output logic [1:0]  restart_requested,
  output logic [1:0]  restart_active,
  output logic        busy,
  output logic [1:0]  stream_awake,

  input  logic        beat_valid,
  input  logic        beat_stream,
  input  logic [2:0]  beat_index,
  input  logic [1:0]  frame_opening,
  input  logic        input_idle,
  output logic        frames_allowed,

  input  logic [1:0]  ring_idle,
  input  logic [1:0]  slot_free,
  input  logic [1:0]  closes_pass,
  input  logic [1:0]  fwd_queued,
  input  logic [1:0]  fwd_slot_free,
  input  logic [6:0]  fwd_frame [2],
  input  logic [6:0]  sent [2],
  input  logic [1:0]  unsent,
  input  logic [1:0]  send_ready,
  output logic [1:0]  fwd_issue,
  output logic [1:0]  fwd_done,
  output logic [1:0]  pass_done,
  output logic [1:0]  stream_clear,

  output logic [1:0]  fwd_read,
  output logic [8:0]  fwd_addr,
  input  logic [1:0]  fwd_grant,

  output logic        rev_pass_stream,
  output logic        rev_step_go,
  output logic        rev_pass_go,
  input  logic        rev_active,
  input  logic        rev_run_stream,
  input  logic [6:0]  rev_run_frame,
  input  logic        rev_run_write,
  input  logic        rev_run_last,
  input  logic [6:0]  rev_first_frame [2],
  input  logic [1:0]  rev_first_write,
  input  logic [1:0]  rev_first_last,
  input  logic [6:0]  rev_covered [2],

  output logic        fwd_step_start,
  input  logic        fwd_step_idle,
  input  logic        fwd_busy,
  input  logic        fwd_h_valid,
  output logic        rev_step_start,
  output logic        rev_step_clear,
  input  logic        rev_step_idle,
  input  logic        rev_busy,
  input  logic        rev_h_valid,
  input  logic        rev_operand_x0,

  output logic [1:0]  preload_go,
  input  logic        preload_done,
  output logic        swap_go,
  output logic        swap_save,
  output logic        swap_save_stream,
  output logic        swap_load_stream,
  input  logic        swap_done,
  output logic        zero_go,
  output logic        zero_stream,
  input  logic        zero_done,
  input  logic        param_busy,

  output logic        fwd_job,
  output logic        fwd_job_stream,
  output logic [4:0]  fwd_job_slot,
  input  logic        fwd_job_done,
  output logic        rev_job,
  output logic        rev_job_stream,
  output logic [4:0]  rev_job_slot,
  output logic        rev_job_write,
  input  logic        rev_job_done,
  input  logic        out_idle
);

  typedef enum logic [1:0] {
    FWD_IDLE,
    FWD_SWAP,
    FWD_START
  } fwd_state_t;

  typedef enum logic [2:0] {
    RESTART_IDLE,
    RESTART_WAIT,
    RESTART_PURGE,
    RESTART_ZERO,
    RESTART_CLEAR
  } restart_state_t;

  // enable and bias preload
  logic        bias_loaded;
  logic        preload_busy;
  logic        run;

  // restart
  restart_state_t restart_state;
  logic [1:0]  restart_pending;
  logic        restart_stream;
  logic        purge_removed;
  logic        restart_quiet;
  logic        restart_busy;

  // arrival order of queued forward frames, one stream bit per frame
  logic        order [128];
  logic [7:0]  order_head;
  logic [7:0]  order_tail;
  logic [7:0]  order_scan [2];
  logic [1:0]  head_found;
  logic [1:0]  head_ready;
  logic        front;
  logic        front_ready;
  logic        order_empty;
  logic        enqueue;
  logic        remove;
  logic        remove_stream;
  logic [7:0]  remove_at;

  // forward direction
  fwd_state_t  fwd_state;
  logic        fwd_stream;
  logic [5:0]  fwd_commit_frame;
  logic        held_valid;
  logic        held_stream;
  logic [1:0]  fwd_ready;
  logic [1:0]  fwd_needed;
  logic [6:0]  fwd_behind [2];
  logic [1:0]  fwd_for_pass;
  logic [1:0]  fwd_allowed;
  logic        fwd_choice_valid;
  logic        fwd_choice;
  logic        fwd_commit;
  logic        fwd_need_swap;
  logic        swap_allowed;
  logic        fwd_quiet;
  logic        fwd_settled;
  logic        fwd_try;
  logic        fwd_go;
  logic        fetch_busy;
  logic        fetch_stream;
  logic [5:0]  fetch_slot;
  logic [2:0]  fetch_word;

  // step records from start to output, two per direction
  logic [1:0]  fwd_info_count;
  logic        fwd_info_stream [2];
  logic [4:0]  fwd_info_slot [2];
  logic        fwd_job_busy;
  logic        fwd_job_owner;
  logic [1:0]  rev_info_count;
  logic        rev_info_stream [2];
  logic [4:0]  rev_info_slot [2];
  logic        rev_info_write [2];
  logic        rev_info_last [2];
  logic        rev_job_busy;
  logic        rev_job_owner;
  logic        rev_job_last;

  // reverse passes
  logic        pass_queue [4];
  logic [2:0]  pass_count;
  logic [1:0]  lookahead_now;
  logic        lookahead_done;
  logic        lookahead_stream;
  logic        pass_candidate_valid;
  logic        pass_candidate;
  logic        from_queue;
  logic        rev_quiet;
  logic        rev_idle;
  logic [6:0]  first_ahead [2];
  logic [1:0]  first_slot_ok;
  logic [6:0]  run_ahead;
  logic        run_slot_ok;
  logic        rev_stream;
  logic        rev_next_go;
  logic        rev_new_go;
  logic [2:0]  pass_kept;
  logic        pass_push;
  logic        pass_pop;
  logic        pass_purge;
  logic [1:0]  pass_slot;

  // enable, bias preload
  assign run = enable && bias_loaded;
  assign fwd_quiet = (fwd_state == FWD_IDLE) && !fwd_busy && fwd_step_idle && (fwd_info_count == 2'd0) && !fwd_job_busy;
  assign rev_quiet = !rev_active && !rev_busy && rev_step_idle && (rev_info_count == 2'd0) && !rev_job_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias_loaded <= 1'b0;
      preload_busy <= 1'b0;
      preload_go <= 2'b00;
    end else begin
      preload_go <= 2'b00;
      if (!enable) begin
        bias_loaded <= 1'b0;
      end else if (preload_done) begin
        bias_loaded <= 1'b1;
      end else if (!bias_loaded && !preload_busy && !fwd_step_start && !rev_step_start && !fwd_quiet && !rev_quiet) begin
        bias_loaded <= 1'b1;
      end
      // Only an idle direction is loaded. A running one already holds its next pass's biases, and it may
      // be waiting for an output slot that only the forward steps after this enable can free.
      if (preload_done) begin
        preload_busy <= 1'b0;
      end else if (enable && !bias_loaded && !preload_busy && !fwd_step_start && !rev_step_start && (fwd_quiet || rev_quiet)) begin
        preload_busy <= 1'b1;
        preload_go <= {rev_quiet, fwd_quiet};
      end
    end
  end

  assign restart_active = restart_pending;

  assign frames_allowed = run && (restart_pending == 2'b00) && (slot_free == 2'b11);

  // a swap starts only from a quiet forward direction, registered and cleared as a step starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_settled <= 1'b0;
    end else begin
      fwd_settled <= fwd_quiet && !fwd_go && !fwd_commit;
    end
  end

  // forward queue order
  assign enqueue = beat_valid && (beat_index == 3'd7);
  assign order_empty = (order_head == order_tail);
  assign front = order[order_head[6:0]];

  for (genvar s = 0; s < 2; s++) begin : g_scan
    assign head_found[s] = (order_scan[s] != order_tail) && (order[order_scan[s][6:0]] == s);
  end

  // the queue heads are registered for the choice, and taken as unknown in the cycle after a removal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 2'b00;
      front_ready <= 1'b0;
    end else begin
      head_ready <= remove ? 2'b00 : head_found;
      front_ready <= front;
    end
  end

  assign remove_at = order_scan[remove_stream];

  always_ff @(posedge clk) begin
    if (enqueue) begin
      order[order_tail[6:0]] <= beat_stream;
    end
    if (remove && (remove_at != order_head)) begin
      order[remove_at[6:0]] <= front_ready;
    end
  end

  // queue pointers
  // the first frame of a stream behind a run of the other stream is removed by copying the front over it
  // and popping the front, which keeps the order of the rest. Each scan pointer moves one entry a cycle
  // towards the first queued frame of its stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_scan[0] <= '0;
      order_scan[1] <= '0;
    end else begin
      if (enqueue) begin
        order_tail <= order_tail + 8'd1;
      end
      if (remove) begin
        order_head <= order_head + 8'd1;
      end
      for (int s = 0; s < 2; s++) begin
        if (remove && (remove_stream == 1'(s))) begin
          order_scan[s] <= order_scan[s] + 8'd1;
        end else if (remove && (order_scan[s] == order_head)) begin
          order_scan[s] <= order_head + 8'd1;
        end else if (!remove && (order_scan[s] != order_tail) && !head_found[s]) begin
          order_scan[s] <= order_scan[s] + 8'd1;
        end
      end
    end
  end

  // forward choice, the older queue head whose output slot is free
  // With a restart pending, only frames that an issued reverse pass sends are still stepped. While disabled,
  // only frames more than 32 below the end of the running pass's chunk are, since the pass writes into their
  // output slots and would otherwise wait for the next enable.
  for (genvar s = 0; s < 2; s++) begin : g_ready
    assign fwd_behind[s] = rev_covered[s] - fwd_frame[s];
    assign fwd_needed[s] = (fwd_behind[s] != 7'd0) && (fwd_behind[s] < 7'd64);
    assign fwd_for_pass[s] = (fwd_behind[s] > 7'd32) && (fwd_behind[s] < 7'd64);
    assign fwd_allowed[s] = run ? (!restart_pending[s] || fwd_needed[s]) : (!enable && fwd_for_pass[s]);
    assign fwd_ready[s] = head_ready[s] && fwd_slot_free[s] && fwd_allowed[s];
  end

  always_comb begin
    fwd_choice_valid = 1'b0;
    fwd_choice = front_ready;
    if (!order_empty && fwd_ready[front_ready]) begin
      fwd_choice_valid = 1'b1;
    end else if (!order_empty && fwd_ready[!front_ready]) begin
      fwd_choice_valid = 1'b1;
      fwd_choice = !front_ready;
    end
  end

  assign fwd_need_swap = !(held_valid && (held_stream == fwd_choice));
  assign fwd_commit = (fwd_state == FWD_IDLE) && fwd_choice_valid && (!fwd_need_swap || (fwd_settled && swap_allowed));
  assign swap_allowed = (restart_state == RESTART_IDLE) || (restart_state == RESTART_WAIT);

  // forward step start, with word 0 in the ring address register
  assign fwd_try = (fwd_state == FWD_START) && fwd_step_idle && !fwd_step_start && !fetch_busy;
  assign fwd_go = fwd_try && fwd_grant[fwd_stream];

  always_comb begin
    fwd_read = 2'b00;
    fwd_addr = {fetch_slot, fetch_word};
    if (fwd_try) begin
      fwd_read[fwd_stream] = 1'b1;
      fwd_addr = {fwd_commit_frame[5:0], 3'd0};
    end else if (fetch_busy) begin
      fwd_read[fetch_stream] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_state <= FWD_IDLE;
      fwd_stream <= 1'b0;
      fwd_commit_frame <= '0;
      held_valid <= 1'b0;
      held_stream <= 1'b0;
      swap_go <= 1'b0;
      swap_save <= 1'b0;
      swap_save_stream <= 1'b0;
      swap_load_stream <= 1'b0;
      fwd_step_start <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_stream <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= '0;
    end else begin
      swap_go <= 1'b0;
      fwd_step_start <= fwd_go;
      case (fwd_state)
        FWD_IDLE: begin
          if (fwd_commit) begin
            fwd_stream <= fwd_choice;
            fwd_commit_frame <= fwd_frame[fwd_choice][5:0];
            if (fwd_need_swap) begin
              swap_go <= 1'b1;
              swap_save <= held_valid;
              swap_save_stream <= held_stream;
              swap_load_stream <= fwd_choice;
              fwd_state <= FWD_SWAP;
            end else begin
              fwd_state <= FWD_START;
            end
          end
        end
        FWD_SWAP: begin
          if (swap_done) begin
            held_valid <= 1'b1;
            held_stream <= fwd_stream;
            fwd_state <= FWD_START;
          end
        end
        default: begin
          if (fwd_go) begin
            fwd_state <= FWD_IDLE;
          end
        end
      endcase
      if ((restart_state == RESTART_ZERO) && zero_go && (held_stream == restart_stream)) begin
        held_valid <= 1'b0;
      end
      if (fwd_go) begin
        fetch_busy <= 1'b1;
        fetch_stream <= fwd_stream;
        fetch_slot <= fwd_commit_frame[5:0];
        fetch_word <= 3'd1;
      end else if (fetch_busy && fwd_grant[fetch_stream]) begin
        fetch_word <= fetch_word + 3'd1;
        if (fetch_word == 3'd7) begin
          fetch_busy <= 1'b0;
        end
      end
    end
  end

  // forward step records
  assign fwd_job = fwd_h_valid;
  assign fwd_job_stream = fwd_info_stream[0];
  assign fwd_job_slot = fwd_info_slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_info_count <= '0;
      fwd_info_stream[0] <= 1'b0;
      fwd_info_stream[1] <= 1'b0;
      fwd_info_slot[0] <= '0;
      fwd_info_slot[1] <= '0;
      fwd_job_busy <= 1'b0;
      fwd_job_owner <= 1'b0;
    end else begin
      if (fwd_h_valid) begin
        fwd_info_stream[0] <= fwd_info_stream[1];
        fwd_info_slot[0] <= fwd_info_slot[1];
        fwd_job_busy <= 1'b1;
        fwd_job_owner <= fwd_info_stream[0];
      end else if (fwd_job_done) begin
        fwd_job_busy <= 1'b0;
      end
      if (fwd_go) begin
        if ((fwd_info_count == 2'd0) || ((fwd_info_count == 2'd1) && fwd_h_valid)) begin
          fwd_info_stream[0] <= fwd_stream;
          fwd_info_slot[0] <= fwd_commit_frame[4:0];
        end else begin
          fwd_info_stream[1] <= fwd_stream;
          fwd_info_slot[1] <= fwd_commit_frame[4:0];
        end
      end
      fwd_info_count <= fwd_info_count + {1'b0, fwd_go} - {1'b0, fwd_h_valid};
    end
  end

  // reverse passes ready in the order their look-ahead completed
  for (genvar s = 0; s < 2; s++) begin : g_lookahead
    assign lookahead_now[s] = beat_valid && (beat_index == 3'd7) && (beat_stream == s) && closes_pass[s];
  end

  assign lookahead_done = lookahead_now != 2'b00;
  assign lookahead_stream = lookahead_now[1];

  always_comb begin
    pass_candidate_valid = 1'b0;
    pass_candidate = lookahead_stream;
    from_queue = 1'b0;
    if (pass_count != 3'd0) begin
      pass_candidate_valid = !restart_pending[pass_queue[0]];
      pass_candidate = pass_queue[0];
      from_queue = 1'b1;
    end else if (lookahead_done) begin
      pass_candidate_valid = !restart_pending[lookahead_stream];
    end
  end

  // a step that writes waits for its output slot
  // the check for the running pass is registered, which is safe because sent frames only free slots
  for (genvar s = 0; s < 2; s++) begin : g_first_slot
    assign first_ahead[s] = rev_first_frame[s] - sent[s];
    assign first_slot_ok[s] = !rev_first_write[s] || (first_ahead[s] < 7'd32);
  end

  assign run_ahead = rev_run_frame - sent[rev_run_stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_slot_ok <= 1'b0;
    end else begin
      run_slot_ok <= !rev_run_write || (run_ahead < 7'd32);
    end
  end

  assign rev_new_go = !rev_active && run && pass_candidate_valid && first_slot_ok[pass_candidate] && rev_step_idle && !rev_step_start;
  assign rev_next_go = rev_active && rev_step_idle && !rev_step_start && run_slot_ok;
  assign rev_stream = rev_active ? rev_run_stream : pass_candidate;

  assign rev_pass_stream = pass_candidate;
  assign rev_pass_go = rev_new_go;
  assign rev_step_go = rev_new_go || rev_next_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_step_start <= 1'b0;
      rev_step_clear <= 1'b0;
    end else begin
      rev_step_start <= rev_step_go;
      rev_step_clear <= rev_new_go;
    end
  end

  // pass queue, purged of a stream at its restart
  always_comb begin
    pass_kept = '0;
    for (int i = 0; i < 4; i++) begin
      if ((3'(i) < pass_count) && (pass_queue[i] != restart_stream)) begin
        pass_kept = pass_kept + 3'd1;
      end
    end
  end

  assign pass_push = lookahead_done && !(rev_new_go && !from_queue);
  assign pass_pop = rev_new_go && from_queue;
  assign pass_purge = (restart_state == RESTART_PURGE) && !rev_new_go;
  assign pass_slot = pass_count[1:0] - {1'b0, pass_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      for (int i = 0; i < 4; i++) begin
        pass_queue[i] <= 1'b0;
      end
    end else if (pass_purge) begin
      for (int i = 0; i < 4; i++) begin
        pass_queue[i] <= !restart_stream;
      end
      pass_count <= pass_kept;
    end else begin
      if (pass_pop) begin
        for (int i = 0; i < 3; i++) begin
          pass_queue[i] <= pass_queue[i + 1];
        end
      end
      if (pass_push) begin
        pass_queue[pass_slot] <= lookahead_stream;
      end
      pass_count <= pass_count + {2'd0, pass_push} - {2'd0, pass_pop};
    end
  end

  // reverse step records
  assign rev_job = rev_h_valid;
  assign rev_job_stream = rev_info_stream[0];
  assign rev_job_slot = rev_info_slot[0];
  assign rev_job_write = rev_info_write[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_info_count <= '0;
      for (int i = 0; i < 2; i++) begin
        rev_info_stream[i] <= 1'b0;
        rev_info_slot[i] <= '0;
        rev_info_write[i] <= 1'b0;
        rev_info_last[i] <= 1'b0;
      end
      rev_job_busy <= 1'b0;
      rev_job_owner <= 1'b0;
      rev_job_last <= 1'b0;
    end else begin
      if (rev_h_valid) begin
        rev_info_stream[0] <= rev_info_stream[1];
        rev_info_slot[0] <= rev_info_slot[1];
        rev_info_write[0] <= rev_info_write[1];
        rev_info_last[0] <= rev_info_last[1];
        rev_job_busy <= 1'b1;
        rev_job_owner <= rev_info_stream[0];
        rev_job_last <= rev_info_last[0];
      end else if (rev_job_done) begin
        rev_job_busy <= 1'b0;
      end
      if (rev_step_go) begin
        if ((rev_info_count == 2'd0) || ((rev_info_count == 2'd1) && rev_h_valid)) begin
          rev_info_stream[0] <= rev_stream;
          rev_info_slot[0] <= rev_active ? rev_run_frame[4:0] : rev_first_frame[pass_candidate][4:0];
          rev_info_write[0] <= rev_active ? rev_run_write : rev_first_write[pass_candidate];
          rev_info_last[0] <= rev_active ? rev_run_last : rev_first_last[pass_candidate];
        end else begin
          rev_info_stream[1] <= rev_stream;
          rev_info_slot[1] <= rev_active ? rev_run_frame[4:0] : rev_first_frame[pass_candidate][4:0];
          rev_info_write[1] <= rev_active ? rev_run_write : rev_first_write[pass_candidate];
          rev_info_last[1] <= rev_active ? rev_run_last : rev_first_last[pass_candidate];
        end
      end
      rev_info_count <= rev_info_count + {1'b0, rev_step_go} - {1'b0, rev_h_valid};
    end
  end

  // counter updates in the stream rings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_issue <= '0;
      fwd_done <= '0;
      pass_done <= '0;
    end else begin
      fwd_issue <= '0;
      fwd_done <= '0;
      pass_done <= '0;
      if (remove) begin
        fwd_issue[remove_stream] <= 1'b1;
      end
      if (fwd_job_done) begin
        fwd_done[fwd_job_owner] <= 1'b1;
      end
      if (rev_job_done && rev_job_last) begin
        pass_done[rev_job_owner] <= 1'b1;
      end
    end
  end

  // restart of one stream at a time
  // while disabled only a running pass's own forward steps go on, so the restart waits only for frames with both
  // halves written
  assign restart_quiet = !((fwd_state != FWD_IDLE) && (fwd_stream == restart_stream))
                         && (fwd_state != FWD_SWAP)
                         && !fwd_commit
                         && !((fwd_info_count != 2'd0) && (fwd_info_stream[0] == restart_stream))
                         && !((fwd_info_count == 2'd2) && (fwd_info_stream[1] == restart_stream))
                         && !(fwd_job_busy && (fwd_job_owner == restart_stream))
                         && !(rev_active && (rev_run_stream == restart_stream))
                         && !((rev_info_count != 2'd0) && (rev_info_stream[0] == restart_stream))
                         && !((rev_info_count == 2'd2) && (rev_info_stream[1] == restart_stream))
                         && !(rev_job_busy && (rev_job_owner == restart_stream))
                         && input_idle
                         && !fwd_done[restart_stream]
                         && !pass_done[restart_stream]
                         && (run ? !unsent[restart_stream] : !send_ready[restart_stream])
                         && out_idle;

  assign remove = fwd_commit || ((restart_state == RESTART_PURGE) && head_ready[restart_stream] && !purge_removed);
  assign remove_stream = fwd_commit ? fwd_choice : restart_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_state <= RESTART_IDLE;
      restart_pending <= 2'b11;
      restart_requested <= 2'b00;
      restart_stream <= 1'b0;
      purge_removed <= 1'b0;
      zero_go <= 1'b0;
      zero_stream <= 1'b0;
      stream_clear <= 2'b00;
    end else begin
      zero_go <= 1'b0;
      stream_clear <= 2'b00;
      purge_removed <= remove && !fwd_commit;
      restart_pending <= restart_pending | restart_req;
      restart_requested <= restart_requested | restart_req;
      case (restart_state)
        RESTART_IDLE: begin
          if (restart_pending != 2'b00) begin
            restart_stream <= !restart_pending[0];
            restart_state <= RESTART_WAIT;
          end
        end
        RESTART_WAIT: begin
          if (restart_quiet) begin
            restart_state <= RESTART_PURGE;
          end
        end
        RESTART_PURGE: begin
          if (!head_ready[restart_stream] && !head_found[restart_stream] && !fwd_queued[restart_stream] && !purge_removed && (pass_kept == pass_count) && (fwd_state != FWD_SWAP)) begin
            zero_go <= 1'b1;
            zero_stream <= restart_stream;
            restart_state <= RESTART_ZERO;
          end
        end
        RESTART_ZERO: begin
          if (zero_done) begin
            stream_clear[restart_stream] <= 1'b1;
            restart_state <= RESTART_CLEAR;
          end
        end
        default: begin
          restart_pending[restart_stream] <= restart_req[restart_stream];
          restart_requested[restart_stream] <= restart_req[restart_stream];
          restart_state <= RESTART_IDLE;
        end
      endcase
    end
  end

  // status
  // the step end pulses count until the ring's counts, and with them send_ready, have taken them
  assign rev_idle = rev_quiet && (pass_count == 3'd0);
  assign restart_busy = (restart_pending != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      stream_awake <= 2'b11;
    end else begin
      busy <= enable
              || preload_busy
              || !fwd_quiet
              || fetch_busy
              || rev_active
              || rev_busy
              || !rev_step_idle
              || (rev_info_count != 2'd0)
              || rev_job_busy
              || restart_busy
              || (fwd_done != 2'b00)
              || (pass_done != 2'b00)
              || (send_ready != 2'b00)
              || !out_idle
              || param_busy;
      for (int s = 0; s < 2; s++) begin
        stream_awake[s] <= !ring_idle[s] || frame_opening[s] || (beat_valid && (beat_stream == 1'(s))) || restart_pending[s];
      end
    end
  end

  // reverse start latency
  // start_edges counts the edges from the one that accepted the last look-ahead beat. rev_operand_x0 is
  // high in the cycle whose closing edge loads x[0] into the reverse lanes, which must be the sixth edge.
  logic [2:0] start_edges;
  logic       start_watch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_watch <= 1'b0;
      start_edges <= '0;
    end else begin
      if (lookahead_done && rev_idle && run && !restart_pending[lookahead_stream]) begin
        start_watch <= 1'b1;
        start_edges <= 3'd2;
      end else if (start_watch) begin
        start_edges <= start_edges + 3'd1;
        if (rev_operand_x0) begin
          start_watch <= 1'b0;
        end
      end
    end
  end

  reverse_start_latency: assert property (
    @(posedge clk) disable iff (!rst_n)
    start_watch && !rev_operand_x0 |-> start_edges < 3'd5
  ) else $error("x[0] of the last look-ahead frame reached the reverse lanes after more than 6 edges");

endmodule
