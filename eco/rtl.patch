--- a/rtl/rev_addr.sv
+++ b/rtl/rev_addr.sv
@@ -4,6 +4,10 @@
   input  logic [1:0] stream_clk,
   input  logic [1:0] clear,
 
+  input  logic       beat_valid,
+  input  logic       beat_stream,
+  input  logic [2:0] beat_index,
+
   input  logic       pass_stream,
   input  logic       step_go,
   input  logic       pass_go,
@@ -25,6 +29,7 @@
   localparam logic [6:0] CHUNK = 7'd24;
   localparam logic [6:0] SPAN_TOP = 7'd35;
   localparam logic [6:0] WRITTEN_TOP = 7'd23;
+  localparam logic [6:0] NO_FRAME = 7'h7f;
 
   // next pass of each stream: first stepped frame and base frame
   logic [6:0] pass_top [2];
@@ -46,25 +51,52 @@
   for (genvar s = 0; s < 2; s++) begin : g_stream
     logic [6:0] top;
     logic [6:0] base;
+    logic       begun;
     logic [6:0] span;
+    logic       short;
+    logic       short_stay;
+    logic       short_move;
+    logic [6:0] first;
+
+    // top is the newest frame begun, counted at its first beat so that a pass issued with the last beat of its
+    // look-ahead sees that frame. A pass starts at base + 35, or at top when the utterance ends before that.
+    assign begun = beat_valid && (beat_stream == s) && (beat_index == 3'd0);
+    assign span = top - base;
+
+    // The choice between the two starts is registered with top and base, from their next values, so that the
+    // subtract and compare stay off the ring read address path. A new frame moves the span up by one, with 127
+    // wrapping to 0, and a pass moves it down by 24.
+    assign short_stay = begun ? ((span < SPAN_TOP - 7'd1) || (span == NO_FRAME)) : (span < SPAN_TOP);
+    assign short_move = begun ? ((span >= CHUNK - 7'd1) && (span < SPAN_TOP + CHUNK - 7'd1))
+                              : ((span >= CHUNK) && (span < SPAN_TOP + CHUNK));
 
     always_ff @(posedge stream_clk[s] or negedge rst_n) begin
       if (!rst_n) begin
-        top <= SPAN_TOP;
+        top <= NO_FRAME;
         base <= '0;
+        short <= 1'b0;
       end else if (clear[s]) begin
-        top <= SPAN_TOP;
+        top <= NO_FRAME;
         base <= '0;
-      end else if (pass_go && (pass_stream == s)) begin
-        top <= top + CHUNK;
-        base <= base + CHUNK;
+        short <= 1'b0;
+      end else begin
+        if (begun) begin
+          top <= top + 7'd1;
+        end
+        if (pass_go && (pass_stream == s)) begin
+          base <= base + CHUNK;
+          short <= short_move;
+        end else begin
+          short <= short_stay;
+        end
       end
     end
 
-    assign span = top - base;
-    assign pass_top[s] = top;
+    // base is a multiple of 8, so adding 35 carries only into bits 6:5
+    assign first = short ? top : {base[6:5] + 2'd1, base[4:3], 3'b011};
+    assign pass_top[s] = first;
     assign pass_base[s] = base;
-    assign first_frame[s] = top;
+    assign first_frame[s] = first;
     assign first_write[s] = (span <= WRITTEN_TOP);
     assign first_last[s] = (span == 7'd0);
     assign covered[s] = base;
--- a/rtl/chunk_seq.sv
+++ b/rtl/chunk_seq.sv
@@ -9,6 +9,7 @@
   output logic        busy,
   output logic [1:0]  stream_awake,
 
+  input  logic        s_axis_tlast,
   input  logic        beat_valid,
   input  logic        beat_stream,
   input  logic [2:0]  beat_index,
@@ -109,6 +110,14 @@
   logic        restart_quiet;
   logic        restart_busy;
 
+  // end of utterance
+  logic        last_sampled;
+  logic        mark;
+  logic [1:0]  ending;
+  logic [1:0]  ending_set;
+  logic        from_ending;
+  logic        ending_done;
+
   // arrival order of queued forward frames, one stream bit per frame
   logic        order [128];
   logic [7:0]  order_head;
@@ -220,7 +229,10 @@
 
   assign restart_active = restart_pending;
 
-  assign frames_allowed = run && (restart_pending == 2'b00) && (slot_free == 2'b11);
+  // the input stops after a marked frame until its stream has sent every frame and restarted.
+  // s_axis_tlast is read straight from the port with beat 7, since s_axis_tready for the next frame is set then.
+  assign frames_allowed = run && (restart_pending == 2'b00) && (slot_free == 2'b11) && (ending == 2'b00) && !mark
+                          && !(s_axis_tlast && (beat_index == 3'd6));
 
   // a swap starts only from a quiet forward direction, registered and cleared as a step starts
   always_ff @(posedge clk or negedge rst_n) begin
@@ -452,6 +464,9 @@
       from_queue = 1'b1;
     end else if (lookahead_done) begin
       pass_candidate_valid = !restart_pending[lookahead_stream];
+    end else if (from_ending) begin
+      pass_candidate_valid = !restart_pending[ending[1]];
+      pass_candidate = ending[1];
     end
   end
 
@@ -472,6 +487,26 @@
     end
   end
 
+  // end of utterance
+  // the passes that a mark makes ready follow every queued pass, since no frame is taken after the mark
+  assign mark = beat_valid && (beat_index == 3'd7) && last_sampled;
+  assign from_ending = (pass_count == 3'd0) && (ending != 2'b00);
+  assign ending_done = rev_new_go && from_ending && rev_first_write[ending[1]];
+
+  for (genvar s = 0; s < 2; s++) begin : g_ending
+    assign ending_set[s] = mark && (beat_stream == s) && !restart_pending[s];
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_sampled <= 1'b0;
+      ending <= 2'b00;
+    end else begin
+      last_sampled <= s_axis_tlast;
+      ending <= (ending | ending_set) & ~stream_clear;
+    end
+  end
+
   assign rev_new_go = !rev_active && run && pass_candidate_valid && first_slot_ok[pass_candidate] && rev_step_idle && !rev_step_start;
   assign rev_next_go = rev_active && rev_step_idle && !rev_step_start && run_slot_ok;
   assign rev_stream = rev_active ? rev_run_stream : pass_candidate;
@@ -614,7 +649,10 @@
                          && input_idle
                          && !fwd_done[restart_stream]
                          && !pass_done[restart_stream]
-                         && (run ? !unsent[restart_stream] : !send_ready[restart_stream])
+                         // the ring counts a short last pass as a whole chunk, so an ended utterance waits for its
+                         // forward queue to empty and its last frame to leave instead
+                         && (ending[restart_stream] ? !fwd_queued[restart_stream] && !send_ready[restart_stream]
+                                                    : (run ? !unsent[restart_stream] : !send_ready[restart_stream]))
                          && out_idle;
 
   assign remove = fwd_commit || ((restart_state == RESTART_PURGE) && head_ready[restart_stream] && !purge_removed);
@@ -634,8 +672,9 @@
       zero_go <= 1'b0;
       stream_clear <= 2'b00;
       purge_removed <= remove && !fwd_commit;
-      restart_pending <= restart_pending | restart_req;
-      restart_requested <= restart_requested | restart_req;
+      // a host request made while an ended utterance finishes joins its restart
+      restart_pending <= restart_pending | (restart_req & ~(ending | ending_set)) | (ending & {2{ending_done}});
+      restart_requested <= restart_requested | restart_req | ending_set;
       case (restart_state)
         RESTART_IDLE: begin
           if (restart_pending != 2'b00) begin
@@ -673,7 +712,9 @@
   // status
   // the step end pulses count until the ring's counts, and with them send_ready, have taken them
   assign rev_idle = rev_quiet && (pass_count == 3'd0);
-  assign restart_busy = (restart_pending != 2'b00);
+  // while disabled the restart of an ended utterance, and any behind it, waits for its forward steps and the next enable
+  assign restart_busy = (restart_pending != 2'b00)
+                        && !(!enable && (restart_state == RESTART_WAIT) && ending[restart_stream] && fwd_queued[restart_stream]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/blstm_enc.sv
+++ b/rtl/blstm_enc.sv
@@ -8,9 +8,7 @@
   input  logic        s_axis_tvalid,
   output logic        s_axis_tready,
   input  logic        s_axis_tuser,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic        s_axis_tlast,
-  // verilator lint_on UNUSEDSIGNAL
 
   output logic [63:0] m_axis_tdata,
   output logic        m_axis_tvalid,
@@ -298,6 +296,9 @@
     .rst_n       (core_rst_n),
     .stream_clk  (stream_clk),
     .clear       (stream_clear),
+    .beat_valid  (beat_valid),
+    .beat_stream (beat_stream),
+    .beat_index  (beat_index),
     .pass_stream (rev_pass_stream),
     .step_go     (rev_step_go),
     .pass_go     (rev_pass_go),
@@ -459,6 +460,7 @@
     .restart_active    (restart_active),
     .busy              (busy),
     .stream_awake      (stream_awake),
+    .s_axis_tlast      (s_axis_tlast),
     .beat_valid        (beat_valid),
     .beat_stream       (beat_stream),
     .beat_index        (beat_index),
