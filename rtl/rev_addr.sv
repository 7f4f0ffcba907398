module rev_addr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] stream_clk,
  input  logic [1:0] clear,

  input  logic       pass_stream,
  input  logic       step_go,
  input  logic       pass_go,

  output logic       active,
  output logic       run_stream,
  output logic [6:0] run_frame,
  output logic       run_write,
  output logic       run_last,
  output logic [6:0] first_frame [2],
  output logic [1:0] first_write,
  output logic [1:0] first_last,
  output logic [6:0] covered [2],

  output logic [1:0] ring_read,
  output logic [8:0] ring_addr
);

  localparam logic [6:0] CHUNK = 7'd24;
  localparam logic [6:0] SPAN_TOP = 7'd35;
  localparam logic [6:0] WRITTEN_TOP = 7'd23;

  // next pass of each stream: first stepped frame and base frame
  logic [6:0] pass_top [2];
  logic [6:0] pass_base [2];

  // running pass, with the flags of its next step
  logic [6:0] run_base;
  logic [6:0] frame_now;
  logic [6:0] base_now;
  logic [6:0] frame_after;
  logic [6:0] offset_after;

  // word fetch of the issued step
  logic       fetch_busy;
  logic       fetch_stream;
  logic [5:0] fetch_slot;
  logic [2:0] fetch_word;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [6:0] top;
    logic [6:0] base;
    logic [6:0] span;

    always_ff @(posedge stream_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        top <= SPAN_TOP;
        base <= '0;
      end else if (clear[s]) begin
        top <= SPAN_TOP;
        base <= '0;
      end else if (pass_go && (pass_stream == s)) begin
        top <= top + CHUNK;
        base <= base + CHUNK;
      end
    end

    assign span = top - base;
    assign pass_top[s] = top;
    assign pass_base[s] = base;
    assign first_frame[s] = top;
    assign first_write[s] = (span <= WRITTEN_TOP);
    assign first_last[s] = (span == 7'd0);
    assign covered[s] = base;
  end

  // the step issued now, and the frame that follows it in the pass
  assign frame_now = active ? run_frame : pass_top[pass_stream];
  assign base_now = active ? run_base : pass_base[pass_stream];
  assign frame_after = frame_now - 7'd1;
  assign offset_after = frame_after - base_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      run_stream <= 1'b0;
      run_frame <= '0;
      run_base <= '0;
      run_write <= 1'b0;
      run_last <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_stream <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= '0;
    end else begin
      if (step_go) begin
        active <= (frame_now != base_now);
        run_stream <= active ? run_stream : pass_stream;
        run_frame <= frame_after;
        run_base <= base_now;
        run_write <= (offset_after <= WRITTEN_TOP);
        run_last <= (frame_after == base_now);
        fetch_busy <= 1'b1;
        fetch_stream <= active ? run_stream : pass_stream;
        fetch_slot <= frame_now[5:0];
        fetch_word <= 3'd1;
      end else if (fetch_busy) begin
        fetch_word <= fetch_word + 3'd1;
        if (fetch_word == 3'd7) begin
          fetch_busy <= 1'b0;
        end
      end
    end
  end

  // ring read address, word 0 in the cycle of the step start
  always_comb begin
    ring_read = 2'b00;
    ring_addr = {fetch_slot, fetch_word};
    if (step_go) begin
      ring_read[active ? run_stream : pass_stream] = 1'b1;
      ring_addr = {frame_now[5:0], 3'd0};
    end else if (fetch_busy) begin
      ring_read[fetch_stream] = 1'b1;
    end
  end

endmodule
