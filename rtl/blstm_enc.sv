module blstm_enc (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        s_axis_tlast,
  // verilator lint_on UNUSEDSIGNAL

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [12:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int LANES = 32;

  // resets, straight from the pins in scan mode
  logic core_reset_released;
  logic reg_reset_released;
  // assertions read the core reset as their disable condition
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic reg_rst_n;

  sync_bit u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_reset_released)
  );

  sync_bit u_reg_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (1'b1),
    .q     (reg_reset_released)
  );

  assign core_rst_n = scan_mode ? rst_core_n : core_reset_released;
  assign reg_rst_n = scan_mode ? rst_reg_n : reg_reset_released;

  // Write port control of the weight banks and the parameter memory is cleared one core edge after the rest,
  // so that the first edge in reset loads their pin registers from a state that the reset has not yet touched.
  logic core_reset_late;
  logic memory_rst_n;

  always_ff @(posedge clk_core) begin
    core_reset_late <= core_rst_n;
  end

  assign memory_rst_n = scan_mode ? rst_core_n : core_reset_late;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // stream clocks
  logic [1:0] stream_awake;
  logic [1:0] stream_clk;

  clock_gate u_pen_gate (
    .clk     (clk_core),
    .enable  (stream_awake[0]),
    .test_en (scan_en),
    .gclk    (stream_clk[0])
  );

  clock_gate u_mic_gate (
    .clk     (clk_core),
    .enable  (stream_awake[1]),
    .test_en (scan_en),
    .gclk    (stream_clk[1])
  );

  // register port
  logic        enable;
  logic [1:0]  restart_req;
  logic [1:0]  restart_requested;
  logic [1:0]  restart_active;
  logic        busy;
  logic        tuser_error;
  logic        bank_req_fwd;
  logic        bank_req_rev;
  logic        bank_we;
  logic [10:0] bank_addr;
  logic [31:0] bank_wdata;
  logic        bank_rvalid_fwd;
  logic [31:0] bank_rdata_fwd;
  logic        bank_rvalid_rev;
  logic [31:0] bank_rdata_rev;
  logic        param_reg_req;
  logic        param_reg_we;
  logic [7:0]  param_reg_addr;
  logic [31:0] param_reg_wdata;
  logic        param_reg_rvalid;
  logic [31:0] param_reg_rdata;

  reg_if u_reg_if (
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .memory_rst_n    (memory_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .enable          (enable),
    .restart_req     (restart_req),
    .restart_pending (restart_requested),
    .restart_active  (restart_active),
    .busy            (busy),
    .tuser_error     (tuser_error),
    .bank_req_fwd    (bank_req_fwd),
    .bank_req_rev    (bank_req_rev),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rvalid_fwd (bank_rvalid_fwd),
    .bank_rdata_fwd  (bank_rdata_fwd),
    .bank_rvalid_rev (bank_rvalid_rev),
    .bank_rdata_rev  (bank_rdata_rev),
    .param_req       (param_reg_req),
    .param_we        (param_reg_we),
    .param_addr      (param_reg_addr),
    .param_wdata     (param_reg_wdata),
    .param_rvalid    (param_reg_rvalid),
    .param_rdata     (param_reg_rdata)
  );

  // feature input
  logic        frames_allowed;
  logic        beat_valid;
  logic        beat_stream;
  logic [2:0]  beat_index;
  logic [31:0] beat_data;
  logic [1:0]  frame_opening;
  logic        input_idle;

  axis_in u_axis_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .frames_allowed (frames_allowed),
    .beat_valid     (beat_valid),
    .beat_stream    (beat_stream),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .frame_opening  (frame_opening),
    .input_idle     (input_idle),
    .tuser_error    (tuser_error)
  );

  // input rings, pen 0 and microphone 1
  logic        ring_csb0 [2];
  logic        ring_web0 [2];
  logic [8:0]  ring_addr0 [2];
  logic [31:0] ring_din0 [2];
  // the rings are written on port 0 and read on port 1 only
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] ring_dout0 [2];
  // verilator lint_on UNUSEDSIGNAL
  logic        ring_csb1 [2];
  logic [8:0]  ring_addr1 [2];
  logic [31:0] ring_dout1 [2];
  logic [1:0]  rev_ring_read;
  logic [8:0]  rev_ring_addr;
  logic [1:0]  fwd_ring_read;
  logic [8:0]  fwd_ring_addr;
  logic [1:0]  fwd_grant;
  logic [1:0]  x_valid_fwd;
  logic [1:0]  x_valid_rev;
  logic [2:0]  x_index [2];
  logic [31:0] x_data [2];
  logic [1:0]  fwd_issue;
  logic [1:0]  fwd_done;
  logic [1:0]  pass_done;
  logic [1:0]  frame_sent;
  logic [1:0]  stream_clear;
  logic [1:0]  ring_idle;
  logic [1:0]  slot_free;
  logic [1:0]  closes_pass;
  logic [1:0]  fwd_queued;
  logic [1:0]  fwd_slot_free;
  logic [6:0]  fwd_frame [2];
  logic [6:0]  sent [2];
  logic [1:0]  send_ready;
  logic [1:0]  unsent;

  for (genvar s = 0; s < 2; s++) begin : g_ring
    ring_ctrl u_ring_ctrl (
      .clk           (stream_clk[s]),
      .rst_n         (core_rst_n),
      .clear         (stream_clear[s]),
      .beat_write    (beat_valid && (beat_stream == s)),
      .beat_index    (beat_index),
      .beat_data     (beat_data),
      .ring_csb0     (ring_csb0[s]),
      .ring_web0     (ring_web0[s]),
      .ring_addr0    (ring_addr0[s]),
      .ring_din0     (ring_din0[s]),
      .ring_csb1     (ring_csb1[s]),
      .ring_addr1    (ring_addr1[s]),
      .ring_dout1    (ring_dout1[s]),
      .rev_read      (rev_ring_read[s]),
      .rev_addr      (rev_ring_addr),
      .fwd_read      (fwd_ring_read[s]),
      .fwd_addr      (fwd_ring_addr),
      .fwd_grant     (fwd_grant[s]),
      .x_valid_fwd   (x_valid_fwd[s]),
      .x_valid_rev   (x_valid_rev[s]),
      .x_index       (x_index[s]),
      .x_data        (x_data[s]),
      .fwd_issue     (fwd_issue[s]),
      .fwd_done      (fwd_done[s]),
      .pass_done     (pass_done[s]),
      .frame_sent    (frame_sent[s]),
      .idle          (ring_idle[s]),
      .slot_free     (slot_free[s]),
      .closes_pass   (closes_pass[s]),
      .fwd_queued    (fwd_queued[s]),
      .fwd_slot_free (fwd_slot_free[s]),
      .fwd_frame     (fwd_frame[s]),
      .sent          (sent[s]),
      .send_ready    (send_ready[s]),
      .unsent        (unsent[s])
    );
  end

  sram_512x32 u_ring_pen (
    .clk    (stream_clk[0]),
    .csb0   (ring_csb0[0]),
    .web0   (ring_web0[0]),
    .wmask0 (4'hf),
    .addr0  (ring_addr0[0]),
    .din0   (ring_din0[0]),
    .dout0  (ring_dout0[0]),
    .csb1   (ring_csb1[0]),
    .addr1  (ring_addr1[0]),
    .dout1  (ring_dout1[0])
  );

  sram_512x32 u_ring_mic (
    .clk    (stream_clk[1]),
    .csb0   (ring_csb0[1]),
    .web0   (ring_web0[1]),
    .wmask0 (4'hf),
    .addr0  (ring_addr0[1]),
    .din0   (ring_din0[1]),
    .dout0  (ring_dout0[1]),
    .csb1   (ring_csb1[1]),
    .addr1  (ring_addr1[1]),
    .dout1  (ring_dout1[1])
  );

  // reversal addresses
  logic       rev_pass_stream;
  logic       rev_step_go;
  logic       rev_pass_go;
  logic       rev_active;
  logic       rev_run_stream;
  logic [6:0] rev_run_frame;
  logic       rev_run_write;
  logic       rev_run_last;
  logic [6:0] rev_first_frame [2];
  logic [1:0] rev_first_write;
  logic [1:0] rev_first_last;
  logic [6:0] rev_covered [2];

  rev_addr u_rev_addr (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .stream_clk  (stream_clk),
    .clear       (stream_clear),
    .pass_stream (rev_pass_stream),
    .step_go     (rev_step_go),
    .pass_go     (rev_pass_go),
    .active      (rev_active),
    .run_stream  (rev_run_stream),
    .run_frame   (rev_run_frame),
    .run_write   (rev_run_write),
    .run_last    (rev_run_last),
    .first_frame (rev_first_frame),
    .first_write (rev_first_write),
    .first_last  (rev_first_last),
    .covered     (rev_covered),
    .ring_read   (rev_ring_read),
    .ring_addr   (rev_ring_addr)
  );

  // directions
  logic         fwd_step_start;
  logic         fwd_step_idle;
  logic         fwd_pass_start;
  logic [1:0]   fwd_pass_index;
  logic         fwd_h_valid;
  logic [255:0] fwd_h_file;
  logic         fwd_busy;
  // verilator lint_off UNUSEDSIGNAL
  logic         fwd_operand_x0;
  // verilator lint_on UNUSEDSIGNAL
  logic         rev_step_start;
  logic         rev_step_clear;
  logic         rev_step_idle;
  logic         rev_pass_start;
  logic [1:0]   rev_pass_index;
  logic         rev_h_valid;
  logic [255:0] rev_h_file;
  logic         rev_busy;
  logic         rev_operand_x0;
  logic         fwd_param_valid;
  logic         rev_param_valid;
  logic [1:0]   param_kind;
  logic [3:0]   param_index;
  logic [31:0]  param_data;
  logic         save_kind;
  logic [3:0]   save_index;
  logic [31:0]  save_data;
  // the reverse state is never saved
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  rev_save_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         fwd_x_valid;
  logic [2:0]   fwd_x_index;
  logic [31:0]  fwd_x_data;
  logic         rev_x_valid;
  logic [2:0]   rev_x_index;
  logic [31:0]  rev_x_data;

  // ring read data to the direction that asked for it
  assign fwd_x_valid = x_valid_fwd != 2'b00;
  assign fwd_x_index = x_valid_fwd[1] ? x_index[1] : x_index[0];
  assign fwd_x_data = x_valid_fwd[1] ? x_data[1] : x_data[0];
  assign rev_x_valid = x_valid_rev != 2'b00;
  assign rev_x_index = x_valid_rev[1] ? x_index[1] : x_index[0];
  assign rev_x_data = x_valid_rev[1] ? x_data[1] : x_data[0];

  direction #(
    .LANES (LANES)
  ) u_fwd (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .step_start  (fwd_step_start),
    .step_clear  (1'b0),
    .x_valid     (fwd_x_valid),
    .x_index     (fwd_x_index),
    .x_data      (fwd_x_data),
    .step_idle   (fwd_step_idle),
    .pass_start  (fwd_pass_start),
    .pass_index  (fwd_pass_index),
    .h_valid     (fwd_h_valid),
    .h_file      (fwd_h_file),
    .param_valid (fwd_param_valid),
    .param_kind  (param_kind),
    .param_index (param_index),
    .param_data  (param_data),
    .save_kind   (save_kind),
    .save_index  (save_index),
    .save_data   (save_data),
    .bank_req    (bank_req_fwd),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata_fwd),
    .bank_rvalid (bank_rvalid_fwd),
    .busy        (fwd_busy),
    .operand_x0  (fwd_operand_x0)
  );

  direction #(
    .LANES (LANES)
  ) u_rev (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .step_start  (rev_step_start),
    .step_clear  (rev_step_clear),
    .x_valid     (rev_x_valid),
    .x_index     (rev_x_index),
    .x_data      (rev_x_data),
    .step_idle   (rev_step_idle),
    .pass_start  (rev_pass_start),
    .pass_index  (rev_pass_index),
    .h_valid     (rev_h_valid),
    .h_file      (rev_h_file),
    .param_valid (rev_param_valid),
    .param_kind  (param_kind),
    .param_index (param_index),
    .param_data  (param_data),
    .save_kind   (1'b0),
    .save_index  (4'd0),
    .save_data   (rev_save_data),
    .bank_req    (bank_req_rev),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata_rev),
    .bank_rvalid (bank_rvalid_rev),
    .busy        (rev_busy),
    .operand_x0  (rev_operand_x0)
  );

  // sequencer
  logic [1:0] preload_go;
  logic       preload_done;
  logic       swap_go;
  logic       swap_save;
  logic       swap_save_stream;
  logic       swap_load_stream;
  logic       swap_done;
  logic       zero_go;
  logic       zero_stream;
  logic       zero_done;
  logic       param_busy;
  logic       fwd_job;
  logic       fwd_job_stream;
  logic [4:0] fwd_job_slot;
  logic       fwd_job_done;
  logic       rev_job;
  logic       rev_job_stream;
  logic [4:0] rev_job_slot;
  logic       rev_job_write;
  logic       rev_job_done;
  logic       out_idle;

  chunk_seq u_chunk_seq (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .enable            (enable),
    .restart_req       (restart_req),
    .restart_requested (restart_requested),
    .restart_active    (restart_active),
    .busy              (busy),
    .stream_awake      (stream_awake),
    .beat_valid        (beat_valid),
    .beat_stream       (beat_stream),
    .beat_index        (beat_index),
    .frame_opening     (frame_opening),
    .input_idle        (input_idle),
    .frames_allowed    (frames_allowed),
    .ring_idle         (ring_idle),
    .slot_free         (slot_free),
    .closes_pass       (closes_pass),
    .fwd_queued        (fwd_queued),
    .fwd_slot_free     (fwd_slot_free),
    .fwd_frame         (fwd_frame),
    .sent              (sent),
    .unsent            (unsent),
    .send_ready        (send_ready),
    .fwd_issue         (fwd_issue),
    .fwd_done          (fwd_done),
    .pass_done         (pass_done),
    .stream_clear      (stream_clear),
    .fwd_read          (fwd_ring_read),
    .fwd_addr          (fwd_ring_addr),
    .fwd_grant         (fwd_grant),
    .rev_pass_stream   (rev_pass_stream),
    .rev_step_go       (rev_step_go),
    .rev_pass_go       (rev_pass_go),
    .rev_active        (rev_active),
    .rev_run_stream    (rev_run_stream),
    .rev_run_frame     (rev_run_frame),
    .rev_run_write     (rev_run_write),
    .rev_run_last      (rev_run_last),
    .rev_first_frame   (rev_first_frame),
    .rev_first_write   (rev_first_write),
    .rev_first_last    (rev_first_last),
    .rev_covered       (rev_covered),
    .fwd_step_start    (fwd_step_start),
    .fwd_step_idle     (fwd_step_idle),
    .fwd_busy          (fwd_busy),
    .fwd_h_valid       (fwd_h_valid),
    .rev_step_start    (rev_step_start),
    .rev_step_clear    (rev_step_clear),
    .rev_step_idle     (rev_step_idle),
    .rev_busy          (rev_busy),
    .rev_h_valid       (rev_h_valid),
    .rev_operand_x0    (rev_operand_x0),
    .preload_go        (preload_go),
    .preload_done      (preload_done),
    .swap_go           (swap_go),
    .swap_save         (swap_save),
    .swap_save_stream  (swap_save_stream),
    .swap_load_stream  (swap_load_stream),
    .swap_done         (swap_done),
    .zero_go           (zero_go),
    .zero_stream       (zero_stream),
    .zero_done         (zero_done),
    .param_busy        (param_busy),
    .fwd_job           (fwd_job),
    .fwd_job_stream    (fwd_job_stream),
    .fwd_job_slot      (fwd_job_slot),
    .fwd_job_done      (fwd_job_done),
    .rev_job           (rev_job),
    .rev_job_stream    (rev_job_stream),
    .rev_job_slot      (rev_job_slot),
    .rev_job_write     (rev_job_write),
    .rev_job_done      (rev_job_done),
    .out_idle          (out_idle)
  );

  // biases and forward state
  logic        param_csb0;
  logic        param_web0;
  logic [7:0]  param_addr0;
  logic [31:0] param_din0;
  logic [31:0] param_dout0;
  logic        param_csb1;
  logic [7:0]  param_addr1;
  logic [31:0] param_dout1;

  param_ctrl u_param_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .memory_rst_n     (memory_rst_n),
    .fwd_pass_start   (fwd_pass_start),
    .fwd_pass_index   (fwd_pass_index),
    .rev_pass_start   (rev_pass_start),
    .rev_pass_index   (rev_pass_index),
    .preload_go       (preload_go),
    .preload_done     (preload_done),
    .swap_go          (swap_go),
    .swap_save        (swap_save),
    .swap_save_stream (swap_save_stream),
    .swap_load_stream (swap_load_stream),
    .swap_done        (swap_done),
    .save_kind        (save_kind),
    .save_index       (save_index),
    .save_data        (save_data),
    .zero_go          (zero_go),
    .zero_stream      (zero_stream),
    .zero_done        (zero_done),
    .reg_req          (param_reg_req),
    .reg_we           (param_reg_we),
    .reg_addr         (param_reg_addr),
    .reg_wdata        (param_reg_wdata),
    .reg_rvalid       (param_reg_rvalid),
    .reg_rdata        (param_reg_rdata),
    .fwd_param_valid  (fwd_param_valid),
    .rev_param_valid  (rev_param_valid),
    .param_kind       (param_kind),
    .param_index      (param_index),
    .param_data       (param_data),
    .param_csb0       (param_csb0),
    .param_web0       (param_web0),
    .param_addr0      (param_addr0),
    .param_din0       (param_din0),
    .param_dout0      (param_dout0),
    .param_csb1       (param_csb1),
    .param_addr1      (param_addr1),
    .param_dout1      (param_dout1),
    .busy             (param_busy)
  );

  sram_256x32 u_param (
    .clk    (clk_core),
    .csb0   (param_csb0),
    .web0   (param_web0),
    .wmask0 (4'hf),
    .addr0  (param_addr0),
    .din0   (param_din0),
    .dout0  (param_dout0),
    .csb1   (param_csb1),
    .addr1  (param_addr1),
    .dout1  (param_dout1)
  );

  // output alignment and streamer
  logic [1:0]  obuf_csb0;
  logic [1:0]  obuf_web0;
  logic [8:0]  obuf_addr0 [2];
  logic [31:0] obuf_din0 [2];
  logic [31:0] obuf_dout0 [2];
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] obuf_dout1 [2];
  // verilator lint_on UNUSEDSIGNAL

  out_align u_out_align (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .stream_clk     (stream_clk),
    .fwd_job        (fwd_job),
    .fwd_job_stream (fwd_job_stream),
    .fwd_job_slot   (fwd_job_slot),
    .fwd_job_done   (fwd_job_done),
    .fwd_h_file     (fwd_h_file),
    .rev_job        (rev_job),
    .rev_job_stream (rev_job_stream),
    .rev_job_slot   (rev_job_slot),
    .rev_job_write  (rev_job_write),
    .rev_job_done   (rev_job_done),
    .rev_h_file     (rev_h_file),
    .send_ready     (send_ready),
    .sent           (sent),
    .frame_sent     (frame_sent),
    .out_idle       (out_idle),
    .obuf_csb0      (obuf_csb0),
    .obuf_web0      (obuf_web0),
    .obuf_addr0     (obuf_addr0),
    .obuf_din0      (obuf_din0),
    .obuf_dout0     (obuf_dout0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast)
  );

  // port 1 of the output buffers is not used
  sram_512x32 u_obuf_pen (
    .clk    (stream_clk[0]),
    .csb0   (obuf_csb0[0]),
    .web0   (obuf_web0[0]),
    .wmask0 (4'hf),
    .addr0  (obuf_addr0[0]),
    .din0   (obuf_din0[0]),
    .dout0  (obuf_dout0[0]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (obuf_dout1[0])
  );

  sram_512x32 u_obuf_mic (
    .clk    (stream_clk[1]),
    .csb0   (obuf_csb0[1]),
    .web0   (obuf_web0[1]),
    .wmask0 (4'hf),
    .addr0  (obuf_addr0[1]),
    .din0   (obuf_din0[1]),
    .dout0  (obuf_dout0[1]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (obuf_dout1[1])
  );

endmodule
