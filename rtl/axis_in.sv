module axis_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,

  input  logic        frames_allowed,

  output logic        beat_valid,
  output logic        beat_stream,
  output logic [2:0]  beat_index,
  output logic [31:0] beat_data,
  output logic [1:0]  frame_opening,
  output logic        input_idle,
  output logic        tuser_error
);

  logic       accept;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       frame_stream;
  logic       stream_now;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign count_next = accept ? count + 3'd1 : count;

  // the first beat names the stream of the whole frame
  assign stream_now = (count == 3'd0) ? s_axis_tuser : frame_stream;

  // wake the stream clock as the first beat is taken
  assign frame_opening[0] = accept && (count == 3'd0) && !s_axis_tuser;
  assign frame_opening[1] = accept && (count == 3'd0) && s_axis_tuser;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      count <= 3'd0;
      frame_stream <= 1'b0;
      beat_valid <= 1'b0;
      beat_stream <= 1'b0;
      beat_index <= 3'd0;
      tuser_error <= 1'b0;
    end else begin
      s_axis_tready <= (count_next != 3'd0) || frames_allowed;
      count <= count_next;
      beat_valid <= accept;
      tuser_error <= accept && (count != 3'd0) && (s_axis_tuser != frame_stream);
      if (accept) begin
        frame_stream <= stream_now;
        beat_stream <= stream_now;
        beat_index <= count;
      end
    end
  end

  // input data register
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
    end
  end

  assign input_idle = (count == 3'd0) && !beat_valid;

endmodule
