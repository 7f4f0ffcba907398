`timescale 1ns/1ps

module blstm_enc_tb;

  localparam int STEP_CYCLES = 261;
  localparam int PASS_CYCLES = 36 * STEP_CYCLES;
  localparam int PASS_MARGIN = 32;
  localparam int QUEUED_PASS_MARGIN = 16;
  localparam real FRAME_CYCLES_GOAL = 400.0;
  localparam int WORKLOAD_PASSES = 6;
  localparam int ACK_CYCLES = 16;
  localparam int ACCESS_CYCLES = 5;
  localparam int MEMORY_READ_CYCLES = 7;
  localparam int PORT_RESET_EDGES = 5;
  localparam int CORE_UP_EDGES = 63;
  localparam int CORE_UP_PORT_EDGES = 3;
  localparam int RESTART_CYCLES = 100;
  localparam int SYNC_EDGES = 3;
  localparam int CORE_DOWN_EDGES = 2;
  localparam real RESET_NS = 160.0;
  localparam int STREAM_FRAMES = 4096;
  localparam int INPUT_FRAMES = 8192;
  localparam int PASSES = 1024;
  localparam int IDLE_CYCLES = 40000;
  localparam int GAP_TRIALS = 12;
  localparam int GAP_DELAY = 120;
  localparam longint CYCLE_LIMIT = 3000000;

  localparam logic [12:0] PARAM_BASE = 13'h1000;
  localparam logic [12:0] CTRL_ADDRESS = 13'h1100;
  localparam logic [12:0] STATUS_ADDRESS = 13'h1101;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] RESTART_PEN = 32'h2;
  localparam logic [31:0] RESTART_MIC = 32'h4;
  localparam logic [31:0] RESTARTS = 32'h6;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] ACCESS_ERR = 32'h2;
  localparam logic [31:0] TUSER_ERR = 32'h4;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [12:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  blstm_enc dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string expect_name = "expect_base.hex";
  bit eco_revision = 1'b0;
  real core_period_ns = 9.62;
  real reg_period_ns = 40.0;
  real run_reg_period_ns = 40.0;
  real load_period_ns = 7.3;
  int gap_percent = 0;
  int ready_percent = 100;
  int long_stalls = 0;
  string traffic_reset_kind = "";
  int tuser_flip_frame = -1;
  int disable_frame = -1;
  bit marks_off = 1'b0;
  bit step_sweep = 1'b0;
  bit pause_after_short = 1'b0;
  bit check_latency = 1'b0;
  bit failed = 1'b0;
  bit powered = 1'b0;

  longint core_cycle = 0;
  longint reg_cycle = 0;
  real reg_rise_ns = -1000.0;
  real core_rise_ns = -1000.0;
  longint period_change_cycle = 0;
  longint progress = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (!clk_core) begin
        core_cycle++;
        core_rise_ns = $realtime;
      end
      clk_core = !clk_core;
    end
  end

  initial begin
    real period;
    #1.7;
    period = reg_period_ns;
    forever begin
      #(reg_period_ns / 2.0);
      if (!clk_reg) begin
        reg_cycle++;
        reg_rise_ns = $realtime;
        if (reg_period_ns != period) period_change_cycle = reg_cycle;
        period = reg_period_ns;
      end
      clk_reg = !clk_reg;
    end
  end

  // the bench drives and reads its handshakes a tenth of a cycle after each edge
  task automatic after_core_edges(input int count);
    repeat (count) @(posedge clk_core);
    #(core_period_ns * 0.1);
  endtask

  task automatic after_reg_edges(input int count);
    repeat (count) @(posedge clk_reg);
    #(reg_period_ns * 0.1);
  endtask

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (at %0.1f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // random draws, one sequence per use
  int unsigned random_state [0:3] = '{32'h1234_5678, 32'h9abc_def1, 32'h0f1e_2d3c, 32'h7a6b_5c4d};

  function automatic int unsigned draw(input int which);
    int unsigned value;
    value = random_state[which];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[which] = value;
    return value;
  endfunction

  // case images
  logic [31:0] file_words [$];
  logic [31:0] weight_image [$];
  logic [31:0] param_image [$];
  logic [31:0] param2_image [$];
  logic [31:0] input_image [$];
  logic [31:0] expect_image [$];
  int frame_total = 0;

  task automatic read_hex(input string path, input bit required);
    int file;
    int code;
    string line;
    logic [31:0] word;
    file_words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required) fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (code == 0) break;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) == 1) file_words.push_back(word);
    end
    $fclose(file);
  endtask

  function automatic logic [31:0] input_control(input int frame);
    return input_image[1 + 9 * frame];
  endfunction

  function automatic int expect_stream(input int frame);
    return int'(expect_image[1 + 17 * frame][0]);
  endfunction

  function automatic int expect_number(input int frame);
    return int'(expect_image[1 + 17 * frame][15:4]);
  endfunction

  function automatic int expect_segment(input int frame);
    return int'(expect_image[1 + 17 * frame][31:16]);
  endfunction

  function automatic string stream_name(input int stream);
    return stream == 0 ? "pen" : "mic";
  endfunction

  // frames an utterance of this length sends
  function automatic int emitted(input int length, input bit marked);
    if (eco_revision && marked) return length;
    if (length < 36) return 0;
    return 24 * ((length - 12) / 24);
  endfunction

  // expected frames per stream
  int expect_index [0:1][0:STREAM_FRAMES-1];
  int expect_total [0:1] = '{0, 0};
  int expect_head [0:1] = '{0, 0};
  int segment_now = 0;
  int wait_target [0:1][0:INPUT_FRAMES-1];

  function automatic int entries_before(input int stream, input int segment);
    int count = 0;
    for (int k = 0; k < expect_total[stream]; k++) begin
      if (expect_segment(expect_index[stream][k]) < segment) count++;
    end
    return count;
  endfunction

  function automatic int entries_in(input int stream, input int segment);
    int count = 0;
    for (int k = 0; k < expect_total[stream]; k++) begin
      if (expect_segment(expect_index[stream][k]) == segment) count++;
    end
    return count;
  endfunction

  task automatic check_segment(input int segment, input int stream, input int sent, input bit last);
    int listed;
    listed = entries_in(stream, segment);
    if (last ? listed != sent : listed > sent) begin
      fail($sformatf("%s lists %0d %s frames in segment %0d, the input gives %0d",
                     expect_name, listed, stream_name(stream), segment, sent));
    end
  endtask

  task automatic prepare_case();
    string folder;
    int expect_frames;
    int segment;
    int length [0:1];
    int closed [0:1];
    int earlier [0:1];
    logic [31:0] control;

    folder = {"tests/cases/", case_name, "/"};
    read_hex({folder, "weights.hex"}, 1'b1);
    weight_image = file_words;
    read_hex({folder, "params.hex"}, 1'b1);
    param_image = file_words;
    read_hex({folder, "params2.hex"}, 1'b0);
    param2_image = file_words;
    read_hex({folder, "input.hex"}, 1'b1);
    input_image = file_words;
    read_hex({folder, expect_name}, 1'b1);
    expect_image = file_words;

    if (weight_image.size() != 4096) fail($sformatf("weights.hex holds %0d words, not 4096", weight_image.size()));
    if (param_image.size() != 128) fail($sformatf("params.hex holds %0d words, not 128", param_image.size()));
    frame_total = int'(input_image[0]);
    if (input_image.size() != 1 + 9 * frame_total || frame_total > INPUT_FRAMES) begin
      fail($sformatf("input.hex holds %0d words for %0d frames", input_image.size(), frame_total));
    end
    expect_frames = int'(expect_image[0]);
    if (expect_image.size() != 1 + 17 * expect_frames) begin
      fail($sformatf("%s holds %0d words for %0d frames", expect_name, expect_image.size(), expect_frames));
    end

    for (int j = 0; j < expect_frames; j++) begin
      int s;
      s = expect_stream(j);
      if (expect_total[s] >= STREAM_FRAMES) fail("too many expected frames for the bench");
      expect_index[s][expect_total[s]] = j;
      expect_total[s]++;
    end

    // outputs each stream must have sent before a restart or bias reload at frame i
    segment = 0;
    for (int s = 0; s < 2; s++) begin
      length[s] = 0;
      closed[s] = 0;
      earlier[s] = 0;
    end
    for (int i = 0; i < frame_total; i++) begin
      int s;
      control = input_control(i);
      s = int'(control[0]);
      if (control[3]) begin
        for (int t = 0; t < 2; t++) check_segment(segment, t, closed[t] + emitted(length[t], 1'b0), 1'b0);
        segment++;
        for (int t = 0; t < 2; t++) begin
          earlier[t] = entries_before(t, segment);
          closed[t] = 0;
          length[t] = 0;
        end
      end
      if (int'(control[31:16]) != segment) fail($sformatf("input frame %0d names segment %0d", i, control[31:16]));
      if (control[4]) begin
        if (param2_image.size() != 128) fail("a bias reload is marked, but params2.hex does not hold 128 words");
        for (int t = 0; t < 2; t++) begin
          closed[t] += emitted(length[t], 1'b0);
          length[t] = 0;
        end
      end
      if (control[2]) begin
        closed[s] += emitted(length[s], 1'b0);
        length[s] = 0;
      end
      for (int t = 0; t < 2; t++) wait_target[t][i] = earlier[t] + closed[t];
      length[s]++;
      if (eco_revision && control[1]) begin
        closed[s] += emitted(length[s], 1'b1);
        length[s] = 0;
      end
    end
    for (int t = 0; t < 2; t++) check_segment(segment, t, closed[t] + emitted(length[t], 1'b0), 1'b1);
    $display("case %s: %0d input frames, %0d pen and %0d mic frames expected", case_name, frame_total,
             expect_total[0], expect_total[1]);
  endtask

  // register port monitor
  bit reg_open = 1'b0;
  bit reg_open_write = 1'b0;
  bit reg_ack_before = 1'b0;
  bit reg_cut = 1'b0;
  bit reg_cut_at_edge = 1'b0;
  bit reg_kept = 1'b0;
  bit reg_held = 1'b0;
  bit reg_ack_cut = 1'b0;
  bit reg_ack_cut_at_edge = 1'b0;
  bit reg_ack_kept = 1'b0;
  bit reg_ack_held = 1'b0;
  bit reg_open_memory_read = 1'b0;
  bit reg_open_status_read = 1'b0;
  longint reg_start = 0;
  longint reg_deadline = 0;
  longint core_fall_cycle = -1000;
  bit core_fall_at_edge = 1'b0;
  longint core_rise_cycle = -1000;
  longint port_rise_cycle = -1000;
  int reg_reset_count = 0;
  int reg_ack_worst = 0;
  int reg_held_worst = -1;
  longint reg_ack_cycle = -1;
  logic [31:0] reg_ack_data = '0;

  // a STATUS read of BUSY 0 with CTRL.ENABLE clear, which no output beat may follow before the next enable
  bit enabled = 1'b0;
  bit idle_read = 1'b0;
  longint idle_read_cycle = 0;

  // clk_reg edges from the release of rst_core_n until the port may start an access: the restart after reset
  // (under RESTART_CYCLES of clk_core) and the two-flop synchronizer that brings its end to the port
  function automatic int core_hold_edges();
    return int'($ceil(RESTART_CYCLES * core_period_ns / reg_period_ns)) + SYNC_EDGES;
  endfunction

  function automatic bit core_holding();
    return !rst_core_n || reg_cycle <= core_rise_cycle + core_hold_edges();
  endfunction

  always @(negedge rst_reg_n) begin
    reg_reset_count++;
  end

  always @(posedge rst_reg_n) begin
    port_rise_cycle = reg_cycle;
  end

  always @(posedge rst_core_n) begin
    core_rise_cycle = reg_cycle;
  end

  // the clock process may run before or after a reset change in the same time step, so both edges are compared
  function automatic bit at_reg_edge();
    real since;
    since = $realtime - reg_rise_ns;
    return since < 0.001 || reg_period_ns - since < 0.001;
  endfunction

  function automatic bit at_core_edge();
    real since;
    since = $realtime - core_rise_ns;
    return since < 0.001 || core_period_ns - since < 0.001;
  endfunction

  // first clk_reg edge at which the port can take an access after each reset. A reset that rises at a clock edge,
  // or a core that comes up at a clk_reg edge, may move it by one.
  longint port_free_cycle = 0;
  longint core_free_cycle = 0;
  longint core_release_cycle = 0;
  bit core_free_known = 1'b1;
  bit port_free_unsure = 1'b0;
  bit core_free_unsure = 1'b0;
  int timed_count = 0;
  int timed_core_count = 0;
  int timed_port_count = 0;

  always @(posedge rst_reg_n) begin
    port_free_cycle = reg_cycle + PORT_RESET_EDGES;
    port_free_unsure = at_reg_edge();
  end

  always @(posedge rst_core_n) begin
    core_release_cycle = core_cycle;
    core_free_unsure = at_core_edge();
  end

  always @(posedge clk_core) begin
    if (!core_free_known && rst_core_n && core_cycle == core_release_cycle + CORE_UP_EDGES) begin
      core_free_cycle = reg_cycle + CORE_UP_PORT_EDGES;
      core_free_known = 1'b1;
      if (at_reg_edge()) core_free_unsure = 1'b1;
    end
  end

  function automatic bit exact_periods();
    return reg_period_ns > 39.6 && reg_period_ns < 40.4 && core_period_ns > 9.52 && core_period_ns < 9.72;
  endfunction

  // reg_ack of an access that no reset cut, at exactly its cycle
  function automatic void check_access_time();
    longint start;
    longint expected;
    bit unsure;
    bit refused;
    string note;
    if (!core_free_known) begin
      fail("reg_ack for an access that was not cut, before the core came up from its reset");
      return;
    end
    start = reg_start;
    unsure = 1'b0;
    note = "";
    timed_count++;
    if (core_free_cycle >= start && core_free_cycle >= port_free_cycle) begin
      start = core_free_cycle;
      unsure = core_free_unsure || (start == port_free_cycle && port_free_unsure);
      note = ", held over a core reset";
      timed_core_count++;
    end else if (port_free_cycle >= start) begin
      start = port_free_cycle;
      unsure = port_free_unsure;
      note = ", held over a register port reset";
      timed_port_count++;
    end
    // a memory read that is performed ends one edge later when the core side's extra cycles cross a clk_reg edge,
    // and one that is refused returns zero as fast as a write
    refused = reg_open_memory_read && reg_rdata == '0;
    expected = start + (reg_open_memory_read ? MEMORY_READ_CYCLES : ACCESS_CYCLES);
    if (reg_cycle == expected) return;
    if (reg_open_memory_read && reg_cycle == expected - 1) return;
    if (refused && reg_cycle == start + ACCESS_CYCLES) return;
    if (unsure && (reg_cycle == expected + 1 || reg_cycle == expected - 1)) return;
    fail($sformatf("reg_ack came at clk_reg edge %0d, expected %0d (request seen at %0d%s)", reg_cycle, expected,
                   reg_start, note));
  endfunction

  // An access open at the fall of rst_core_n is cut, unless its registered reg_ack has already risen, and one not
  // yet started waits for the restart. The port learns of the fall through a two-flop synchronizer, so an access
  // whose reg_ack the next CORE_DOWN_EDGES clk_reg edges raise may still end normally (the bench sees that reg_ack
  // one edge later). A fall at a clk_reg edge moves that window by one edge.
  function automatic longint core_down_cycle();
    return core_fall_cycle + CORE_DOWN_EDGES + (core_fall_at_edge ? 1 : 0);
  endfunction

  always @(negedge rst_core_n) begin
    core_free_known = 1'b0;
    core_free_unsure = 1'b0;
    core_fall_cycle = reg_cycle;
    core_fall_at_edge = at_reg_edge();
    if (reg_open && !reg_held) begin
      if (at_reg_edge()) begin
        reg_cut_at_edge = 1'b1;
      end else if (reg_ack === 1'b1) begin
        reg_kept = 1'b1;
      end else begin
        reg_cut = 1'b1;
      end
    end
  end

  function automatic string access_note();
    string note;
    note = "";
    if (reg_held) note = ", held over a core reset";
    if (reg_cut) note = ", cut by a core reset";
    if (reg_cut_at_edge) note = ", met by a core reset at a clk_reg edge";
    return note;
  endfunction

  task automatic open_access();
    reg_open = 1'b1;
    reg_cut = 1'b0;
    reg_cut_at_edge = 1'b0;
    reg_kept = 1'b0;
    reg_held = core_holding();
    // a request first seen after the fall must wait, and only a start edge that meets the fall may go either way
    if (!rst_core_n && core_fall_at_edge && reg_cycle <= core_fall_cycle + 1) reg_cut_at_edge = 1'b1;
    reg_start = reg_cycle;
    reg_open_write = reg_we;
    reg_open_memory_read = !reg_we && reg_addr < CTRL_ADDRESS;
    reg_open_status_read = !reg_we && reg_addr == STATUS_ADDRESS;
    reg_deadline = reg_cycle + ACK_CYCLES;
    // the first access after a port reset may wait for the core side to finish the one that the reset cut
    if (reg_cycle <= port_rise_cycle + ACK_CYCLES) reg_deadline = port_rise_cycle + SYNC_EDGES + 2 * ACK_CYCLES;
  endtask

  always @(posedge clk_reg) begin
    if (powered) begin
      if (!rst_reg_n) begin
        if (reg_ack !== 1'b0 || reg_rdata !== '0) fail("reg_ack or reg_rdata is high in register port reset");
        reg_open = 1'b0;
        reg_ack_before = 1'b0;
      end else begin
        if ($isunknown(reg_ack)) fail("reg_ack is unknown");

        // a cut access has no limit of its own, so it gets the time of one held over the reset
        if (reg_open && (reg_held || reg_cut || reg_cut_at_edge) && rst_core_n) begin
          reg_deadline = (reg_start > core_rise_cycle ? reg_start : core_rise_cycle) + core_hold_edges() + ACK_CYCLES;
        end

        if (reg_ack) begin
          if (reg_cut && reg_cycle <= core_down_cycle() + 1) begin
            reg_cut = 1'b0;
            reg_cut_at_edge = 1'b1;
          end
          if (!reg_open) fail("reg_ack with no access open");
          if (reg_ack_before) fail("reg_ack is high for more than one cycle");
          if ($isunknown(reg_rdata)) fail("reg_rdata is unknown in reg_ack");
          if (reg_open_write && reg_rdata != '0) begin
            fail($sformatf("reg_rdata is %h in the reg_ack of a write", reg_rdata));
          end
          if (reg_cut && reg_rdata != '0) begin
            fail($sformatf("reg_rdata is %h in the reg_ack of an access open when rst_core_n fell %0d clk_reg cycles before",
                           reg_rdata, reg_cycle - core_fall_cycle));
          end
          if (reg_held && !reg_cut && !reg_cut_at_edge && !core_free_known) begin
            fail($sformatf("reg_ack seen at clk_reg edge %0d after rst_core_n fell%s, for a request first seen at edge %0d: the access did not wait for the core to leave reset and finish its restart",
                           reg_cycle - core_fall_cycle, rst_core_n ? "" : ", with rst_core_n still low",
                           reg_start - core_fall_cycle));
          end
          if (exact_periods() && !reg_cut && !reg_cut_at_edge && !reg_kept && reg_start > period_change_cycle + 2) begin
            check_access_time();
          end

          // the limits in clk_reg cycles hold at the specified period, and not with the faster load clock
          if (reg_period_ns > 39.6) begin
            if (reg_cycle > reg_deadline) begin
              fail($sformatf("reg_ack came %0d clk_reg cycles after the start%s", reg_cycle - reg_start, access_note()));
            end
            if (reg_held && !reg_cut && !reg_cut_at_edge) begin
              if (reg_cycle - core_rise_cycle > reg_held_worst) reg_held_worst = int'(reg_cycle - core_rise_cycle);
            end else if (reg_deadline == reg_start + ACK_CYCLES && reg_cycle - reg_start > reg_ack_worst) begin
              reg_ack_worst = int'(reg_cycle - reg_start);
            end
          end
          if (reg_open_status_read && !reg_rdata[0] && !enabled && !reg_cut && !reg_cut_at_edge && !idle_read) begin
            idle_read = 1'b1;
            idle_read_cycle = core_cycle;
          end
          reg_open = 1'b0;
          reg_ack_cycle = reg_cycle;
          reg_ack_data = reg_rdata;
          reg_ack_cut = reg_cut;
          reg_ack_cut_at_edge = reg_cut_at_edge;
          reg_ack_kept = reg_kept;
          reg_ack_held = reg_held;
          progress++;
        end else begin
          if (reg_rdata !== '0) fail($sformatf("reg_rdata is %h outside reg_ack", reg_rdata));
          if (reg_open) begin
            if (reg_period_ns > 39.6 && rst_core_n && reg_cycle > reg_deadline) begin
              fail($sformatf("no reg_ack %0d clk_reg cycles after the start%s", reg_cycle - reg_start, access_note()));
            end
          end else if (reg_req) begin
            open_access();
          end
        end
        reg_ack_before = reg_ack;
      end
    end
  end

  // register port driver
  bit may_be_enabled = 1'b0;
  int enable_generation = 0;
  longint enable_cycle = 0;
  bit restart_window = 1'b0;
  longint restart_acked = 0;
  longint restart_ready = -1;

  // a registered s_axis_tready may still show the old CTRL.ENABLE for two clk_core cycles after the reg_ack
  task automatic clear_enable_later(input int generation);
    after_core_edges(2);
    if (generation == enable_generation) may_be_enabled = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked, input bit keep_request);
    int resets;
    resets = reg_reset_count;
    if (write && address == CTRL_ADDRESS && data[0]) begin
      may_be_enabled = 1'b1;
      enable_generation++;
      idle_read = 1'b0;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : draw(2);
    acked = 1'b0;
    read_data = '0;
    while (!acked && resets == reg_reset_count) begin
      after_reg_edges(1);
      if (reg_ack_cycle == reg_cycle && resets == reg_reset_count) begin
        acked = 1'b1;
        read_data = reg_ack_data;
      end
    end
    if (!keep_request || !acked) begin
      reg_req = 1'b0;
      reg_wdata = draw(2);
    end
    if (acked && write && address == CTRL_ADDRESS) begin
      if (data[0] && !enabled) enable_cycle = core_cycle;
      enabled = data[0];
      if (!data[0]) begin
        fork
          clear_enable_later(enable_generation);
        join_none
      end
      if ((data & RESTARTS) != '0) begin
        restart_window = 1'b1;
        restart_acked = core_cycle;
        restart_ready = -1;
      end
    end
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit acked;
    reg_access(1'b1, address, data, read_data, acked, 1'b0);
    if (!acked) fail($sformatf("write of %h to %h was not acknowledged", data, address));
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, '0, data, acked, 1'b0);
    if (!acked) fail($sformatf("read of %h was not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [12:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic load_words(input logic [12:0] base, input int image);
    logic [31:0] read_data;
    bit acked;
    int count;
    count = image == 0 ? 4096 : 128;
    for (int w = 0; w < count; w++) begin
      logic [31:0] word;
      word = image == 0 ? weight_image[w] : image == 1 ? param_image[w] : param2_image[w];
      reg_access(1'b1, base + 13'(w), word, read_data, acked, w != count - 1);
      if (!acked) fail($sformatf("load write to %h was not acknowledged", base + 13'(w)));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint deadline;
    deadline = core_cycle + 4 * PASS_CYCLES;
    do begin
      reg_read(STATUS_ADDRESS, status);
      if (core_cycle > deadline) begin
        fail($sformatf("STATUS.BUSY did not fall (pen %0d of %0d and mic %0d of %0d frames received)", expect_head[0],
                       expect_total[0], expect_head[1], expect_total[1]));
      end
    end while (status[0]);
  endtask

  // STATUS read back to back until BUSY falls. A read that starts more than limit cycles after since and still
  // returns BUSY fails the run.
  task automatic wait_drained(input longint since, input int limit, input string what);
    logic [31:0] status;
    longint start;
    do begin
      start = core_cycle;
      reg_read(STATUS_ADDRESS, status);
      if (status[0] && start > since + limit) begin
        fail($sformatf("STATUS.BUSY still set %0d cycles after %s, limit %0d (pen %0d and mic %0d frames received)",
                       start - since, what, limit, expect_head[0], expect_head[1]));
      end
    end while (status[0]);
  endtask

  task automatic wait_restart();
    logic [31:0] control;
    longint raised;
    longint deadline;
    deadline = core_cycle + 4 * PASS_CYCLES;
    do begin
      raised = core_cycle;
      reg_read(CTRL_ADDRESS, control);
      if ((control & RESTARTS) != '0 && restart_ready >= 0 && restart_ready < raised) begin
        fail("s_axis_tready was high at a frame boundary while a restart was pending");
      end
      if (core_cycle > deadline) fail("a restart was not done");
    end while ((control & RESTARTS) != '0);
    restart_window = 1'b0;
  endtask

  task automatic load_case();
    reg_period_ns = load_period_ns;
    load_words(13'h0000, 0);
    load_words(PARAM_BASE, 1);
    reg_period_ns = run_reg_period_ns;
    for (int k = 0; k < 8; k++) begin
      int w;
      w = int'(draw(3) % 4096);
      reg_expect(13'(w), weight_image[w], "weight read back");
    end
    reg_expect(PARAM_BASE, param_image[0], "bias read back");
    reg_expect(PARAM_BASE + 13'd127, param_image[127], "bias read back");
    reg_expect(STATUS_ADDRESS, '0, "STATUS after the load");
  endtask

  // input monitor
  int in_beat = 0;
  logic in_stream = 1'b0;
  longint in_taken_cycle = -1;
  int in_number [0:1] = '{0, 0};
  longint lookahead_cycle [0:1][0:PASSES-1];
  int lookahead_head [0:1] = '{0, 0};
  int lookahead_tail [0:1] = '{0, 0};
  int lookahead_order [$];

  function automatic void forget_stream(input int stream);
    int kept [$];
    in_number[stream] = 0;
    lookahead_head[stream] = lookahead_tail[stream];
    foreach (lookahead_order[k]) begin
      if (lookahead_order[k] != stream) kept.push_back(lookahead_order[k]);
    end
    lookahead_order = kept;
  endfunction

  always @(posedge clk_core) begin
    if (powered) begin
      if (!rst_core_n) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready is high in core reset");
        in_beat = 0;
      end else begin
        if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
        if (in_beat != 0 && !s_axis_tready) fail($sformatf("s_axis_tready fell after beat %0d of a frame", in_beat));
        if (in_beat == 0 && s_axis_tready) begin
          if (!may_be_enabled) fail("s_axis_tready is high at a frame boundary with CTRL.ENABLE clear");
          if (restart_window && restart_ready < 0 && core_cycle > restart_acked + 2) restart_ready = core_cycle;
        end
        if (s_axis_tvalid && s_axis_tready) begin
          progress++;
          in_taken_cycle = core_cycle;
          if (in_beat == 0) in_stream = s_axis_tuser;
          in_beat++;
          if (in_beat == 8) begin
            int s;
            int n;
            s = int'(in_stream);
            n = in_number[s];
            in_beat = 0;
            in_number[s]++;
            if (n >= 35 && (n - 35) % 24 == 0) begin
              lookahead_cycle[s][lookahead_tail[s] % PASSES] = core_cycle;
              lookahead_tail[s]++;
              lookahead_order.push_back(s);
            end
          end
        end
      end
    end
  end

  // output monitor
  logic [63:0] out_beats [0:7];
  int out_beat = 0;
  logic out_stream = 1'b0;
  bit out_held = 1'b0;
  logic [63:0] out_held_data = '0;
  logic out_held_user = 1'b0;
  logic out_held_last = 1'b0;
  logic [63:0] out_taken_data = '0;
  logic out_taken_user = 1'b0;
  logic out_taken_last = 1'b0;
  bit out_taken_known = 1'b0;
  longint out_first_cycle = 0;
  longint pass_cycle [0:PASSES-1];
  int pass_total = 0;
  longint last_pass_cycle = 0;
  int latency_worst = -1;
  int queued_latency_worst = -1;
  int frames_matched = 0;
  int stalls_left = 0;
  longint next_stall = 0;
  bit stall_due = 1'b0;

  task automatic pass_sent(input int stream, input int number);
    longint ready;
    longint start;
    int latency;
    int limit;
    if (lookahead_head[stream] == lookahead_tail[stream]) begin
      fail($sformatf("%s frame %0d was sent before its look-ahead frame %0d was taken", stream_name(stream),
                     number, number + 35));
    end
    ready = lookahead_cycle[stream][lookahead_head[stream] % PASSES];
    lookahead_head[stream]++;

    // with a ready output, passes leave in the order their look-ahead frames were taken
    foreach (lookahead_order[k]) begin
      if (lookahead_order[k] == stream) begin
        if (k != 0 && check_latency) begin
          fail($sformatf("%s frame %0d left before the pass of %s whose look-ahead was taken first",
                         stream_name(stream), number, stream_name(lookahead_order[0])));
        end
        lookahead_order.delete(k);
        break;
      end
    end
    // a pass queued behind another starts as that one ends, just before the other's first frame leaves
    if (ready > last_pass_cycle) begin
      start = ready;
      limit = PASS_CYCLES + PASS_MARGIN;
    end else begin
      start = last_pass_cycle;
      limit = PASS_CYCLES + QUEUED_PASS_MARGIN;
    end
    latency = int'(out_first_cycle - start);
    if (ready > enable_cycle) begin
      if (ready > last_pass_cycle && latency > latency_worst) latency_worst = latency;
      if (ready <= last_pass_cycle && latency > queued_latency_worst) queued_latency_worst = latency;
      if (check_latency && latency > limit) begin
        fail($sformatf("%s frame %0d left %0d cycles after its pass could start, limit %0d", stream_name(stream),
                       number, latency, limit));
      end
    end
    // a long stall starts as a pass begins to leave, so that the next pass of the other stream, or of the same
    // one, meets output slots that are still taken
    if (stalls_left > 0 && core_cycle >= next_stall) stall_due = 1'b1;
    if (pass_total < PASSES) pass_cycle[pass_total] = out_first_cycle;
    pass_total++;
    last_pass_cycle = out_first_cycle;
  endtask

  task automatic frame_received();
    int s;
    int j;
    int base;
    s = int'(out_stream);
    while (expect_head[s] < expect_total[s] && expect_segment(expect_index[s][expect_head[s]]) < segment_now) begin
      expect_head[s]++;
    end
    if (expect_head[s] >= expect_total[s]) begin
      fail($sformatf("%s sent a frame beyond the %0d expected", stream_name(s), expect_total[s]));
      return;
    end
    j = expect_index[s][expect_head[s]];
    base = 2 + 17 * j;
    for (int b = 0; b < 8; b++) begin
      logic [63:0] wanted;
      wanted = {expect_image[base + 2 * b + 1], expect_image[base + 2 * b]};
      if (out_beats[b] !== wanted) begin
        for (int k = 0; k < 8; k++) begin
          if (out_beats[b][8*k +: 8] !== wanted[8*k +: 8]) begin
            $display("first mismatch: %s frame %0d (segment %0d), byte %0d (%s h[%0d]): got %h, expected %h",
                     stream_name(s), expect_number(j), expect_segment(j), 8 * b + k, b < 4 ? "forward" : "reverse",
                     (8 * b + k) % 32, out_beats[b][8*k +: 8], wanted[8*k +: 8]);
            break;
          end
        end
        $display("beat %0d: got %h, expected %h", b, out_beats[b], wanted);
        fail($sformatf("%s frame %0d differs from the model after %0d matching frames", stream_name(s),
                       expect_number(j), frames_matched));
        return;
      end
    end
    expect_head[s]++;
    frames_matched++;
    if (!eco_revision && expect_number(j) % 24 == 0) pass_sent(s, expect_number(j));
  endtask

  always @(posedge clk_core) begin
    if (powered) begin
      if (!rst_core_n) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high in core reset");
        out_beat = 0;
        out_held = 1'b0;
        out_taken_user = 1'b0;
        out_taken_last = 1'b0;
      end else begin
        if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
      end

      // between beats the port shows the beat last taken, with user and last cleared by a core reset
      if (m_axis_tvalid !== 1'b1) begin
        if (m_axis_tuser !== out_taken_user || m_axis_tlast !== out_taken_last) begin
          fail($sformatf("m_axis_tuser and m_axis_tlast are %b%b with m_axis_tvalid low, expected %b%b", m_axis_tuser,
                         m_axis_tlast, out_taken_user, out_taken_last));
        end
        if (out_taken_known && m_axis_tdata !== out_taken_data) begin
          fail($sformatf("m_axis_tdata is %h with m_axis_tvalid low, the beat last taken was %h", m_axis_tdata,
                         out_taken_data));
        end
      end

      if (rst_core_n) begin
        if (out_held) begin
          if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
          if (m_axis_tdata !== out_held_data || m_axis_tuser !== out_held_user || m_axis_tlast !== out_held_last) begin
            fail("m_axis data, user or last changed while the beat waited for m_axis_tready");
          end
        end
        if (m_axis_tvalid) begin
          if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) fail("m_axis beat has unknown bits");
          if (out_beat == 0 && !out_held) out_first_cycle = core_cycle;
          if (out_beat != 0 && m_axis_tuser !== out_stream) begin
            fail($sformatf("m_axis_tuser changed at beat %0d", out_beat));
          end
          if (m_axis_tlast !== (out_beat == 7)) begin
            fail($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, out_beat));
          end
          if (m_axis_tready) begin
            if (idle_read) begin
              fail($sformatf("an output beat was taken %0d cycles after STATUS read BUSY 0 with CTRL.ENABLE clear",
                             core_cycle - idle_read_cycle));
            end
            progress++;
            out_taken_data = m_axis_tdata;
            out_taken_user = m_axis_tuser;
            out_taken_last = m_axis_tlast;
            out_taken_known = 1'b1;
            if (out_beat == 0) out_stream = m_axis_tuser;
            out_beats[out_beat] = m_axis_tdata;
            out_beat++;
            out_held = 1'b0;
            if (out_beat == 8) begin
              out_beat = 0;
              frame_received();
            end
          end else begin
            out_held = 1'b1;
            out_held_data = m_axis_tdata;
            out_held_user = m_axis_tuser;
            out_held_last = m_axis_tlast;
          end
        end
      end
    end
  end

  // output ready
  bit output_hold = 1'b0;
  int stall_left = 0;

  initial begin
    forever begin
      after_core_edges(1);
      if (output_hold) begin
        m_axis_tready = 1'b0;
      end else if (stall_left > 0) begin
        stall_left--;
        m_axis_tready = 1'b0;
      end else if (stall_due) begin
        stall_due = 1'b0;
        stalls_left--;
        stall_left = 14000 + int'(draw(1) % 1000);
        next_stall = core_cycle + 20000 + longint'(draw(1) % 10000);
        $display("m_axis_tready held low for %0d cycles from core cycle %0d", stall_left + 1, core_cycle);
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = ready_percent >= 100 || int'(draw(1) % 100) < ready_percent;
      end
    end
  end

  // watchdog
  longint progress_seen = 0;
  longint idle_cycles = 0;

  always @(posedge clk_core) begin
    if (progress != progress_seen) begin
      progress_seen = progress;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > IDLE_CYCLES) begin
      fail($sformatf("no beat or register access for %0d cycles (pen %0d of %0d and mic %0d of %0d frames received)",
                     IDLE_CYCLES, expect_head[0], expect_total[0], expect_head[1], expect_total[1]));
    end
    if (core_cycle > CYCLE_LIMIT) fail("the run exceeded its cycle limit");
  end

  // resets
  task automatic assert_resets(input bit core, input bit register);
    if (core) begin
      rst_core_n = 1'b0;
      segment_now++;
      for (int s = 0; s < 2; s++) forget_stream(s);
      may_be_enabled = 1'b0;
      enabled = 1'b0;
      enable_generation++;
      restart_window = 1'b0;
      idle_read = 1'b0;
    end
    if (register) rst_reg_n = 1'b0;
    #1;
    if (core && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail("s_axis_tready or m_axis_tvalid stayed high after rst_core_n fell");
    end
    if (register && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
      fail("reg_ack or reg_rdata stayed high after rst_reg_n fell");
    end
    #(RESET_NS - 1.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // outputs are judged once both clocks have ticked in reset, since a random start state may hold a reset net low
  // with no edge for the asynchronous clear to act on
  task automatic power_on();
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      after_core_edges(2);
      after_reg_edges(2);
    join
    powered = 1'b1;
    #(RESET_NS - $realtime + 1.0);
    rst_reg_n = 1'b1;
    #13.3;
    rst_core_n = 1'b1;
    reg_expect(STATUS_ADDRESS, '0, "STATUS, first access after reset");
    reg_expect(CTRL_ADDRESS, '0, "CTRL after reset");
  endtask

  // input driver
  bit send_done = 1'b0;

  task automatic send_frame(input int frame);
    logic [31:0] control;
    int s;
    int segment;
    control = input_control(frame);
    s = int'(control[0]);
    segment = segment_now;
    send_done = 1'b0;
    for (int beat = 0; beat < 8; beat++) begin
      while (gap_percent > 0 && int'(draw(0) % 100) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = draw(0);
        after_core_edges(1);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_image[2 + 9 * frame + beat];
      s_axis_tuser = (frame == tuser_flip_frame && beat >= 4) ? !control[0] : control[0];
      s_axis_tlast = beat == 7 && control[1] && !marks_off;
      do begin
        after_core_edges(1);
        if (!rst_core_n || segment_now != segment) begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          send_done = 1'b1;
          return;
        end
      end while (in_taken_cycle != core_cycle);
      if (frame == disable_frame && beat == 3) begin
        s_axis_tvalid = 1'b0;
        reg_write(CTRL_ADDRESS, '0);
        after_core_edges(4);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    send_done = 1'b1;
  endtask

  task automatic wait_outputs(input int stream, input int target);
    while (expect_head[stream] < target) after_core_edges(1);
  endtask

  task automatic restart_streams(input logic [31:0] restarts);
    reg_write(CTRL_ADDRESS, ENABLE | restarts);
    wait_restart();
    if (restarts[1]) forget_stream(0);
    if (restarts[2]) forget_stream(1);
  endtask

  task automatic bias_reload(input int frame);
    wait_outputs(0, wait_target[0][frame]);
    wait_outputs(1, wait_target[1][frame]);
    reg_write(CTRL_ADDRESS, '0);
    wait_idle();
    load_words(PARAM_BASE, 2);
    reg_expect(PARAM_BASE + 13'd5, param2_image[5], "bias read back");
    reg_expect(STATUS_ADDRESS, '0, "STATUS after the bias reload");
    restart_streams(RESTART_PEN | RESTART_MIC);
  endtask

  // a core reset mark: the reset falls inside the frame before it or during the pass that follows
  bit traffic_reset_done = 1'b0;

  task automatic traffic_reset();
    string what;
    if (traffic_reset_kind == "core") begin
      wait (in_beat != 0 || send_done);
      after_core_edges(3);
    end else begin
      wait (send_done);
      after_core_edges(12000);
    end
    if (traffic_reset_kind == "both") begin
      what = "core and register port resets";
    end else begin
      what = "core reset";
    end
    $display("%s at %0.1f ns, %0d pen and %0d mic frames received", what, $realtime, expect_head[0], expect_head[1]);
    assert_resets(1'b1, traffic_reset_kind == "both");
    reg_expect(STATUS_ADDRESS, '0, "STATUS, first access after the core reset");
    reg_expect(CTRL_ADDRESS, '0, "CTRL after the core reset");
    traffic_reset_done = 1'b1;
  endtask

  task automatic register_reset_in_traffic();
    logic [31:0] data;
    bit acked;
    fork
      begin
        reg_access(1'b0, STATUS_ADDRESS, '0, data, acked, 1'b0);
      end
      begin
        after_reg_edges(2);
        $display("register port reset at %0.1f ns", $realtime);
        assert_resets(1'b0, 1'b1);
        reg_expect(CTRL_ADDRESS, ENABLE, "CTRL right after a register port reset");
      end
    join
  endtask

  // frames of the utterance of an input frame, counted up to that frame
  function automatic int utterance_length(input int frame);
    int stream;
    int count;
    stream = int'(input_control(frame)[0]);
    count = 0;
    for (int i = frame; i >= 0; i--) begin
      logic [31:0] control;
      control = input_control(i);
      if (int'(control[0]) == stream) begin
        if (i != frame && control[1]) break;
        count++;
        if (control[2]) break;
      end
      if (control[3]) break;
    end
    return count;
  endfunction

  // a disable shortly after the end mark of a short utterance, while its one pass runs in the ECO revision
  task automatic pause_after_mark(input int frame);
    longint disabled;
    after_core_edges(100);
    reg_write(CTRL_ADDRESS, '0);
    disabled = core_cycle;
    wait_drained(disabled, PASS_CYCLES, $sformatf("the disable after the end mark of input frame %0d", frame));
    $display("disabled after the end of a %0d-frame %s utterance, STATUS.BUSY fell within %0d cycles",
             utterance_length(frame), stream_name(int'(input_control(frame)[0])), core_cycle - disabled);
    reg_write(CTRL_ADDRESS, ENABLE);
  endtask

  task automatic run_frames();
    int pause_frame;
    pause_frame = -1;
    for (int i = 0; i < frame_total && pause_after_short && pause_frame < 0; i++) begin
      int length;
      length = utterance_length(i);
      if (input_control(i)[1] && length >= 11 && length <= 24) pause_frame = i;
    end
    if (pause_after_short && pause_frame < 0) begin
      fail($sformatf("case %s has no marked utterance of 11 to 24 frames", case_name));
    end

    for (int i = 0; i < frame_total; i++) begin
      logic [31:0] control;
      bit reset_next;
      control = input_control(i);
      if (control[3]) begin
        reg_write(CTRL_ADDRESS, ENABLE);
      end
      if (control[4]) bias_reload(i);
      if (control[2]) begin
        wait_outputs(int'(control[0]), wait_target[control[0]][i]);
        restart_streams(control[0] ? RESTART_MIC : RESTART_PEN);
      end
      if (traffic_reset_kind != "" && i == frame_total / 5) register_reset_in_traffic();
      reset_next = i + 1 < frame_total && input_control(i + 1)[3];
      if (reset_next) begin
        send_done = 1'b0;
        traffic_reset_done = 1'b0;
        fork
          traffic_reset();
        join_none
      end
      // after a long first gap, frame periods of STEP_CYCLES, then one cycle more each frame, so that a forward
      // step starts in each cycle of the previous step's gate loop
      if (step_sweep && i == 1) after_core_edges(2 * STEP_CYCLES);
      if (step_sweep && i > 1) after_core_edges(STEP_CYCLES - 8 + i - 2);
      send_frame(i);
      if (i == pause_frame) pause_after_mark(i);
      if (reset_next) wait (traffic_reset_done);
    end
  endtask

  task automatic finish_traffic(input logic [31:0] final_status);
    string note;
    wait_outputs(0, expect_total[0]);
    wait_outputs(1, expect_total[1]);
    note = check_latency ? "" : ", not checked";
    $display("received %0d matching frames in %0d passes", frames_matched, pass_total);
    $display("first frame of a pass after its look-ahead: worst %0d cycles (limit %0d%s)", latency_worst,
             PASS_CYCLES + PASS_MARGIN, note);
    $display("first frame of a pass after the pass before it: worst %0d cycles (limit %0d%s)", queued_latency_worst,
             PASS_CYCLES + QUEUED_PASS_MARGIN, note);
    reg_write(CTRL_ADDRESS, '0);
    wait_idle();
    after_core_edges(1000);
    reg_expect(STATUS_ADDRESS, final_status, "STATUS at the end");
  endtask

  task automatic report_figure();
    real figure;
    if (pass_total < WORKLOAD_PASSES) begin
      fail($sformatf("the workload ran %0d passes, fewer than %0d", pass_total, WORKLOAD_PASSES));
    end
    figure = real'(pass_cycle[pass_total - 1] - pass_cycle[0]) / (24.0 * real'(pass_total - 1));
    $display("FIGURE frame_cycles %0.1f", figure);
    // steady traffic, both directions busy, for the power window
    $display("FIGURE steady_from_ns %0.1f", real'(pass_cycle[0]) * core_period_ns);
    $display("FIGURE steady_to_ns %0.1f", real'(pass_cycle[pass_total - 1]) * core_period_ns);
    if (figure > FRAME_CYCLES_GOAL) fail($sformatf("frame_cycles %0.1f is over %0.0f", figure, FRAME_CYCLES_GOAL));
  endtask

  // register checks
  task automatic register_checks();
    logic [12:0] unmapped [0:7];
    unmapped = '{13'h1102, 13'h1103, 13'h1110, 13'h1180, 13'h11ff, 13'h1200, 13'h1800, 13'h1fff};

    // unmapped addresses
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hffff_ffff);
      reg_expect(unmapped[k], '0, "unmapped address");
    end
    reg_expect(CTRL_ADDRESS, '0, "CTRL after writes to unmapped addresses");
    reg_expect(STATUS_ADDRESS, '0, "STATUS after writes to unmapped addresses");
    foreach (unmapped[k]) begin
      reg_expect({1'b0, unmapped[k][11:0]}, weight_image[unmapped[k][11:0]], "weight behind an unmapped address");
      if (unmapped[k][7:0] < 8'd128) begin
        reg_expect(PARAM_BASE + 13'(unmapped[k][7:0]), param_image[unmapped[k][7:0]],
                   "bias behind an unmapped address");
      end
    end

    // unused and read-only bits
    reg_write(CTRL_ADDRESS, 32'hffff_fff8);
    reg_expect(CTRL_ADDRESS, '0, "CTRL unused bits");
    reg_write(STATUS_ADDRESS, 32'hffff_ffff);
    reg_expect(STATUS_ADDRESS, '0, "STATUS written with ones while clear");

    // memories while idle
    for (int w = 176; w < 256; w += 13) begin
      reg_write(PARAM_BASE + 13'(w), 32'h5a00_0000 | w);
    end
    reg_write(PARAM_BASE + 13'd255, 32'hc3a5_0ff0);
    for (int w = 176; w < 255; w += 13) begin
      reg_expect(PARAM_BASE + 13'(w), 32'h5a00_0000 | w, "PARAM word");
    end
    reg_expect(PARAM_BASE + 13'd255, 32'hc3a5_0ff0, "PARAM word 255");
    foreach (unmapped[k]) begin
      logic [11:0] w;
      w = unmapped[k][11:0] ^ 12'h5a5;
      reg_write({1'b0, w}, ~weight_image[w]);
      reg_expect({1'b0, w}, ~weight_image[w], "weight written while idle");
      reg_write({1'b0, w}, weight_image[w]);
    end
    reg_expect(13'h0fff, weight_image[4095], "last weight word");

    // memories while enabled
    reg_write(CTRL_ADDRESS, ENABLE);
    reg_expect(CTRL_ADDRESS, ENABLE, "CTRL after enable");
    reg_expect(STATUS_ADDRESS, BUSY, "STATUS while enabled");
    reg_write(13'h0005, ~weight_image[5]);
    reg_expect(13'h0005, '0, "weight read while enabled");
    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERR, "STATUS after a weight access while enabled");
    reg_write(STATUS_ADDRESS, '0);
    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERR, "STATUS.ACCESS_ERR after writing 0");
    reg_write(STATUS_ADDRESS, ACCESS_ERR);
    reg_expect(STATUS_ADDRESS, BUSY, "STATUS.ACCESS_ERR after writing 1");
    reg_expect(PARAM_BASE + 13'd200, '0, "PARAM read while enabled");
    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERR, "STATUS after a PARAM read while enabled");
    reg_write(STATUS_ADDRESS, ACCESS_ERR);
    reg_expect(STATUS_ADDRESS, BUSY, "STATUS after clearing ACCESS_ERR");
  endtask

  task automatic register_run();
    register_checks();

    // a disable within the first frame, which still completes
    disable_frame = 0;
    send_frame(0);
    disable_frame = -1;
    after_core_edges(4);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready is high after a frame that ends with CTRL.ENABLE clear");
    reg_write(CTRL_ADDRESS, ENABLE);

    // a frame with mixed TUSER, then memory accesses with the encoder disabled during a pass
    tuser_flip_frame = 7;
    for (int i = 1; i < frame_total; i++) begin
      send_frame(i);
      if (i == tuser_flip_frame) begin
        after_core_edges(4);
        reg_expect(STATUS_ADDRESS, BUSY | TUSER_ERR, "STATUS after a frame with mixed TUSER");
      end
    end
    tuser_flip_frame = -1;
    after_core_edges(200);
    reg_write(CTRL_ADDRESS, '0);
    reg_expect(STATUS_ADDRESS, BUSY | TUSER_ERR, "STATUS disabled during a pass");
    reg_write(PARAM_BASE + 13'd189, 32'h0bad_0bad);
    reg_expect(PARAM_BASE + 13'd189, '0, "PARAM read while busy");
    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERR | TUSER_ERR, "STATUS after PARAM accesses while busy");
    reg_write(STATUS_ADDRESS, ACCESS_ERR | TUSER_ERR);
    reg_expect(STATUS_ADDRESS, BUSY, "STATUS after clearing both errors");
    reg_write(CTRL_ADDRESS, ENABLE);
    wait_outputs(0, expect_total[0]);
    restart_streams(RESTART_PEN);

    // enable and restart in one write, then the same utterance again from a cleared state
    reg_write(CTRL_ADDRESS, '0);
    wait_idle();
    reg_expect(PARAM_BASE + 13'd189, 32'h5a00_00bd, "PARAM word after a write while busy");
    restart_streams(RESTART_MIC);
    reg_expect(CTRL_ADDRESS, ENABLE, "CTRL after enable with a restart");
    expect_head[0] = 0;
    for (int i = 0; i < frame_total; i++) send_frame(i);
  endtask

  // input frames of one utterance of a stream, counted by that stream's restart marks
  int pen_utterance [$];
  int mic_utterance [$];
  int mic_next_utterance [$];

  task automatic find_utterance(input int stream, input int number, output int frames [$]);
    int seen;
    seen = -1;
    for (int i = 0; i < frame_total; i++) begin
      logic [31:0] control;
      control = input_control(i);
      if (int'(control[0]) == stream) begin
        if (seen < 0 || control[2]) seen++;
        if (seen == number) frames.push_back(i);
      end
    end
    if (frames.size() < 36) begin
      fail($sformatf("%s utterance %0d of case %s has %0d frames, fewer than 36", stream_name(stream), number,
                     case_name, frames.size()));
    end
  endtask

  task automatic send_utterance(input int frames [$]);
    foreach (frames[k]) send_frame(frames[k]);
  endtask

  // the pen utterance followed by its frames 0 to 23 again, so that pass 1 is ready behind pass 0
  task automatic send_long_utterance(output longint first_frame);
    send_frame(pen_utterance[0]);
    first_frame = in_taken_cycle;
    for (int k = 1; k < pen_utterance.size(); k++) send_frame(pen_utterance[k]);
    for (int k = 0; k < 24; k++) send_frame(pen_utterance[k]);
  endtask

  task automatic wait_output_valid();
    longint deadline;
    deadline = core_cycle + 2 * PASS_CYCLES;
    while (!m_axis_tvalid) begin
      if (core_cycle > deadline) fail("no output frame after the pass");
      after_core_edges(1);
    end
  endtask

  // forward steps that can have started after a disable acknowledged at cycle disabled: one each STEP_CYCLES from
  // the last beat of frame 0, and one more that the sequencer had already chosen when the disable came
  function automatic int steps_started(input longint first_frame, input longint disabled);
    return int'((disabled - first_frame) / STEP_CYCLES) + 2;
  endfunction

  // clk_core cycles after which the two clocks return to the same phase
  function automatic int clock_pattern_cycles();
    longint core_ps;
    longint reg_ps;
    longint a;
    longint b;
    core_ps = longint'(core_period_ns * 1000.0);
    reg_ps = longint'(reg_period_ns * 1000.0);
    a = core_ps;
    b = reg_ps;
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return int'(reg_ps / a);
  endfunction

  // short enables of frames that hold their reverse half alone, each ended by a disable and STATUS reads back to
  // back. Every trial starts at the same phase of the two clocks and moves its disable one clk_core cycle later, so
  // that the reads, 10 to 11 cycles apart, sample every cycle around the end of the last forward step in one trial
  // or another.
  task automatic gap_sweep();
    longint origin;
    int pattern;
    int first;
    int sent;
    first = expect_head[1];
    reg_period_ns = load_period_ns;
    after_reg_edges(2);
    origin = core_cycle;
    pattern = clock_pattern_cycles();
    for (int trial = 0; trial < GAP_TRIALS; trial++) begin
      while ((core_cycle - origin) % pattern != 0) after_core_edges(1);
      sent = expect_head[1];
      reg_write(CTRL_ADDRESS, ENABLE);
      after_core_edges(GAP_DELAY + trial);
      reg_write(CTRL_ADDRESS, '0);
      wait_drained(core_cycle, 3 * STEP_CYCLES, $sformatf("the disable of gap trial %0d", trial));
      after_core_edges(64);
      if (expect_head[1] == sent) fail($sformatf("gap trial %0d sent no frame", trial));
    end
    $display("gap sweep: %0d trials sent mic frames %0d to %0d", GAP_TRIALS, first, expect_head[1] - 1);
    reg_period_ns = run_reg_period_ns;
  endtask

  // a disable early in pass 0, then an enable for one step, starts pass 1 of the microphone utterance. Its frames
  // 32 to 47 need the output slots of frames 0 to 15, so the forward direction steps up to frame 15 while the
  // encoder is disabled and the pass ends. Frames 16 to 47 then hold their reverse half alone until the enable,
  // or are dropped by a restart.
  task automatic slot_wait(input bit restart);
    longint disabled;
    longint enabled_at;
    int frames;
    int sent_at_disable;
    int sent_before;
    int limit;
    string note;

    note = restart ? ", with a restart pending" : "";
    frames = expect_total[1];
    check_latency = 1'b0;
    reg_write(CTRL_ADDRESS, ENABLE);
    send_utterance(mic_utterance);
    reg_write(CTRL_ADDRESS, '0);
    wait_idle();
    reg_write(CTRL_ADDRESS, ENABLE);
    after_core_edges(STEP_CYCLES);
    reg_write(CTRL_ADDRESS, '0);
    disabled = core_cycle;
    sent_at_disable = expect_head[1];
    if (sent_at_disable >= 16) begin
      fail($sformatf("%0d mic frames were sent before the disable during pass 1", sent_at_disable));
    end
    after_core_edges(14 * STEP_CYCLES);
    reg_expect(STATUS_ADDRESS, BUSY, "STATUS while mic pass 1 runs with the encoder disabled");

    if (restart) begin
      reg_write(CTRL_ADDRESS, RESTART_MIC);
      after_core_edges(2 * STEP_CYCLES);
      reg_expect(CTRL_ADDRESS, RESTART_MIC, "CTRL with a restart requested while mic pass 1 runs disabled");
    end

    // frames up to 15 take a forward step each, and the pass's last 24 steps, from frame 47 down, wait for the
    // output slot that frame 15 frees. The pass alone ends 36 steps after its start, one step after the enable.
    limit = (40 - sent_at_disable) * STEP_CYCLES;
    if (limit < PASS_CYCLES + STEP_CYCLES) limit = PASS_CYCLES + STEP_CYCLES;
    if (restart) limit += RESTART_CYCLES;
    wait_drained(disabled, limit, "the disable during mic pass 1");
    $display("mic pass 1 ended %0d cycles after the disable%s (limit %0d), %0d frames sent", core_cycle - disabled,
             note, limit, expect_head[1]);
    if (expect_head[1] != 16) begin
      fail($sformatf("%0d mic frames were sent when STATUS.BUSY fell after the disable during pass 1, expected 16",
                     expect_head[1]));
    end

    // the restart drops frames 16 to 47, and the enable after it sends none of them
    if (restart) begin
      reg_expect(CTRL_ADDRESS, '0, "CTRL after a restart requested while mic pass 1 runs disabled");
      wait_restart();
      forget_stream(1);
      expect_head[1] = frames;
      reg_write(CTRL_ADDRESS, ENABLE);
      after_core_edges(2 * STEP_CYCLES);
      if (m_axis_tvalid) fail("an output frame left after the enable that follows a restart of the mic utterance");
      check_latency = 1'b1;
      return;
    end

    gap_sweep();

    // one step per frame still to send, and one for the bias load and the output
    sent_before = expect_head[1];
    reg_write(CTRL_ADDRESS, ENABLE);
    enabled_at = core_cycle;
    limit = (frames - sent_before + 1) * STEP_CYCLES;
    while (expect_head[1] < frames) begin
      if (core_cycle > enabled_at + limit) begin
        fail($sformatf("%0d of %0d mic frames received %0d cycles after the enable that resumes the utterance",
                       expect_head[1], frames, limit));
      end
      after_core_edges(1);
    end
    $display("mic utterance resumed: %0d frames in %0d cycles after the enable (limit %0d)", frames - sent_before,
             core_cycle - enabled_at, limit);
    check_latency = 1'b1;
  endtask

  task automatic midpass_run();
    longint first_frame;
    longint disabled;
    int stepped;

    // one pen utterance first, then the microphone's two
    find_utterance(0, 0, pen_utterance);
    find_utterance(1, 0, mic_utterance);
    find_utterance(1, 1, mic_next_utterance);
    expect_total[0] = emitted(pen_utterance.size(), 1'b0);
    expect_total[1] = 0;

    // restart while pass 0 runs and pass 1 waits: pass 0 is stepped and sent, pass 1 is dropped
    reg_write(CTRL_ADDRESS, ENABLE);
    send_long_utterance(first_frame);
    after_core_edges(200);
    reg_write(CTRL_ADDRESS, ENABLE | RESTART_PEN);
    reg_expect(CTRL_ADDRESS, ENABLE | RESTART_PEN, "CTRL with a restart pending during a pass");
    reg_write(CTRL_ADDRESS, ENABLE);
    reg_expect(CTRL_ADDRESS, ENABLE | RESTART_PEN, "CTRL after writing 0 to a pending restart");
    $display("restart pending during the pass, waiting for its %0d frames", expect_total[0]);
    wait_outputs(0, expect_total[0]);
    wait_restart();
    forget_stream(0);

    // disable during the pass: it ends, and its complete frames keep BUSY set while the output is held
    expect_head[0] = 0;
    send_frame(pen_utterance[0]);
    first_frame = in_taken_cycle;
    for (int k = 1; k < pen_utterance.size(); k++) send_frame(pen_utterance[k]);
    after_core_edges(200);
    check_latency = 1'b0;
    output_hold = 1'b1;
    reg_write(CTRL_ADDRESS, '0);
    stepped = steps_started(first_frame, core_cycle);
    wait_output_valid();
    after_core_edges(2 * STEP_CYCLES);
    reg_expect(STATUS_ADDRESS, BUSY, "STATUS with a complete frame waiting to be sent");
    reg_write(PARAM_BASE + 13'd189, 32'h0bad_0bad);
    reg_expect(PARAM_BASE + 13'd189, '0, "PARAM read while a frame waits to be sent");
    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERR, "STATUS after PARAM accesses while a frame waits");
    output_hold = 1'b0;
    $display("disabled during the pass, waiting for STATUS.BUSY to fall");
    wait_idle();
    reg_expect(STATUS_ADDRESS, ACCESS_ERR, "STATUS after the waiting frames left");
    reg_write(STATUS_ADDRESS, ACCESS_ERR);
    reg_write(PARAM_BASE + 13'd189, 32'h0bad_0bad);
    reg_expect(PARAM_BASE + 13'd189, 32'h0bad_0bad, "PARAM word written while disabled and idle");
    reg_expect(STATUS_ADDRESS, '0, "STATUS after the pass");
    $display("%0d of %0d frames sent while disabled, at most %0d forward steps can have started", expect_head[0],
             expect_total[0], stepped);
    if (expect_head[0] == 0 || expect_head[0] > stepped) begin
      fail($sformatf("%0d frames were sent while disabled, expected 1 to %0d", expect_head[0], stepped));
    end
    check_latency = 1'b1;

    // the frames left in the ring are stepped and sent after the next enable
    reg_write(CTRL_ADDRESS, ENABLE);
    wait_outputs(0, expect_total[0]);
    restart_streams(RESTART_PEN);

    // disable and restart in one write while pass 0 runs and pass 1 waits: only frames with both halves leave
    expect_head[0] = 0;
    send_long_utterance(first_frame);
    after_core_edges(200);
    reg_write(CTRL_ADDRESS, RESTART_PEN);
    disabled = core_cycle;
    wait_restart();
    forget_stream(0);
    wait_idle();
    reg_expect(STATUS_ADDRESS, '0, "STATUS after a restart while disabled");
    reg_expect(CTRL_ADDRESS, '0, "CTRL after a restart while disabled");

    stepped = steps_started(first_frame, disabled);
    $display("%0d frames sent by a restart while disabled, at most %0d forward steps can have started",
             expect_head[0], stepped);
    if (expect_head[0] == 0 || expect_head[0] > stepped) begin
      fail($sformatf("a restart while disabled sent %0d frames, expected 1 to %0d", expect_head[0], stepped));
    end

    // the same utterance from a cleared state
    expect_head[0] = 0;
    reg_write(CTRL_ADDRESS, ENABLE);
    send_utterance(pen_utterance);
    wait_outputs(0, expect_total[0]);
    restart_streams(RESTART_PEN);

    // microphone pass 1 held for an output slot across a disable, resumed by an enable, then with a restart
    expect_total[1] = emitted(mic_utterance.size(), 1'b0);
    slot_wait(1'b0);
    restart_streams(RESTART_MIC);
    expect_head[1] = 0;
    slot_wait(1'b1);

    // the next utterance after that restart
    expect_total[1] += emitted(mic_next_utterance.size(), 1'b0);
    send_utterance(mic_next_utterance);
  endtask

  // reset sweep
  logic [31:0] known [logic [12:0]];
  int cut_count = 0;
  int kept_count = 0;
  int held_count = 0;
  int waited_count = 0;

  task automatic sweep_write(input logic [12:0] address, input logic [31:0] data);
    reg_write(address, data);
    known[address] = data;
  endtask

  task automatic sweep_check(input logic [12:0] address, input string what);
    reg_expect(address, known[address], what);
  endtask

  function automatic string reset_name(input int kind);
    string name;
    case (kind)
      0: name = "core reset";
      1: name = "register port reset";
      default: name = "both resets";
    endcase
    return name;
  endfunction

  function automatic string access_name(input bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  task automatic sweep_once(input int kind, input bit write, input real offset, input int iteration);
    logic [12:0] target;
    logic [12:0] second;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] after;
    bit acked;
    bit cut;
    bit cut_at_edge;
    bit held;
    bit access_done;
    bit core;
    bit register;
    string label;
    real reset_at;
    real access_at;

    core = kind != 1;
    register = kind != 0;
    label = $sformatf("%s %0.1f ns into a %s", reset_name(kind), offset, access_name(write));
    target = iteration % 2 ? 13'h07a5 : PARAM_BASE + 13'd200;
    second = iteration % 2 ? 13'h07b0 : PARAM_BASE + 13'd210;
    old_value = known[target];
    new_value = {8'ha5, 8'(kind), 16'(iteration)};
    access_done = 1'b0;
    cut = 1'b0;
    cut_at_edge = 1'b0;
    held = 1'b0;

    // a negative time moves the access after the reset instead
    reset_at = reg_period_ns * 0.9 + offset;
    access_at = 0.0;
    if (reset_at < 0.0) begin
      access_at = -reset_at;
      reset_at = 0.0;
    end

    after_reg_edges(1);
    fork
      begin
        #(access_at);
        reg_access(write, target, new_value, data, acked, 1'b0);
        cut = acked && reg_ack_cut;
        cut_at_edge = acked && reg_ack_cut_at_edge;
        held = acked && reg_ack_held && !reg_ack_cut_at_edge;
        if (acked && reg_ack_kept) kept_count++;
        access_done = 1'b1;
      end
      begin
        #(reset_at);
        assert_resets(core, register);
        wait (access_done);
        if (core) begin
          reg_expect(STATUS_ADDRESS, '0, {label, ": STATUS after the reset"});
          reg_expect(CTRL_ADDRESS, '0, {label, ": CTRL after the reset"});
        end else begin
          sweep_write(second, ~new_value);
          reg_expect(CTRL_ADDRESS, '0, {label, ": CTRL"});
        end
      end
    join

    // an access that the reset did not cut is performed in full, even when it waited for the restart
    if (acked && !cut && !write && data != old_value && !(cut_at_edge && data == '0)) begin
      fail($sformatf("%s: the read returned %h, expected %h", label, data, old_value));
    end
    reg_read(target, after);
    if (acked && !cut && !cut_at_edge && write && after != new_value) begin
      fail($sformatf("%s: the write was acknowledged, but the target reads %h, expected %h", label, after, new_value));
    end
    if (after != old_value && !(write && after == new_value)) begin
      fail($sformatf("%s: the target reads %h, expected %h%s", label, after, old_value,
                     write ? $sformatf(" or %h", new_value) : ""));
    end
    known[target] = after;
    if (cut) cut_count++;
    if (held) held_count++;
    sweep_check(target - 13'd1, {label, ": word below the target"});
    sweep_check(target + 13'd1, {label, ": word above the target"});
    sweep_check(second, {label, ": second word"});
  endtask

  // Requests that the port first sees after rst_core_n falls, with the encoder disabled and idle. The reset falls
  // 6 ns after a clk_reg edge, and the request is raised just before the fall, just after it, or after the first edge
  // that follows, so that edge 1 or 2 after the fall sees it first.
  localparam logic [12:0] WAIT_TARGET = PARAM_BASE + 13'd212;

  task automatic request_after_fall(input int timing, input int access);
    logic [12:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] after;
    bit write;
    bit acked;
    int seen_edge;
    int ack_edge;
    string label;
    real fall_at;
    real request_at;

    write = access == 0;
    address = access == 2 ? CTRL_ADDRESS : WAIT_TARGET;
    old_value = access == 2 ? '0 : known[WAIT_TARGET];
    new_value = {8'h5c, 8'(timing), ~old_value[15:0]};
    fall_at = reg_period_ns * 0.15;
    case (timing)
      0: request_at = 0.0;
      1: request_at = fall_at + 1.0;
      default: request_at = reg_period_ns;
    endcase
    if (request_at < fall_at) begin
      label = $sformatf("%s of %h requested %0.1f ns before the fall of rst_core_n", access_name(write), address,
                        fall_at - request_at);
    end else begin
      label = $sformatf("%s of %h requested %0.1f ns after the fall of rst_core_n", access_name(write), address,
                        request_at - fall_at);
    end
    reg_expect(STATUS_ADDRESS, '0, {label, ": STATUS before the reset"});

    after_reg_edges(1);
    fork
      begin
        #(fall_at);
        assert_resets(1'b1, 1'b0);
      end
      begin
        #(request_at);
        reg_access(write, address, new_value, data, acked, 1'b0);
        seen_edge = int'(reg_start - core_fall_cycle);
        ack_edge = int'(reg_ack_cycle - core_fall_cycle);
      end
    join

    if (seen_edge != (timing < 2 ? 1 : 2)) begin
      fail($sformatf("%s: the port first saw the request at clk_reg edge %0d after the fall, not %0d", label,
                     seen_edge, timing < 2 ? 1 : 2));
    end
    if (!core_free_known || reg_ack_cycle <= core_free_cycle) begin
      fail($sformatf("%s: reg_ack seen at clk_reg edge %0d after the fall, before the core left reset and finished its restart",
                     label, ack_edge));
    end

    // the access was performed, not cut
    if (!write && data != old_value) begin
      fail($sformatf("%s: the read returned %h, expected %h", label, data, old_value));
    end
    if (access != 2) begin
      reg_read(WAIT_TARGET, after);
      if (write && after != new_value) begin
        fail($sformatf("%s: the write was lost, the word reads %h, expected %h", label, after, new_value));
      end
      if (!write && after != old_value) fail($sformatf("%s: the word reads %h, expected %h", label, after, old_value));
      known[WAIT_TARGET] = after;
      sweep_check(WAIT_TARGET - 13'd1, {label, ": word below the target"});
      sweep_check(WAIT_TARGET + 13'd1, {label, ": word above the target"});
    end
    reg_expect(CTRL_ADDRESS, '0, {label, ": CTRL after the reset"});
    waited_count++;
  endtask

  task automatic reset_sweep();
    real write_ns;
    real read_ns;
    real start;
    real step;
    int iteration;
    logic [31:0] data;

    known.delete();
    for (int k = 0; k < 2; k++) begin
      logic [12:0] target;
      target = k ? 13'h07a5 : PARAM_BASE + 13'd200;
      sweep_write(target - 13'd1, 32'h1111_0000 | k);
      sweep_write(target, 32'h2222_0000 | k);
      sweep_write(target + 13'd1, 32'h3333_0000 | k);
      sweep_write(k ? 13'h07b0 : PARAM_BASE + 13'd210, 32'h4444_0000 | k);
    end

    // undisturbed access times, from the raising of reg_req to reg_ack
    after_reg_edges(1);
    start = $realtime;
    sweep_write(PARAM_BASE + 13'd200, 32'h2222_0000);
    write_ns = $realtime - start;
    after_reg_edges(1);
    start = $realtime;
    reg_read(PARAM_BASE + 13'd200, data);
    read_ns = $realtime - start;
    $display("undisturbed write %0.1f ns, read %0.1f ns", write_ns, read_ns);

    // requests first seen after the fall, each held over the reset and then performed
    sweep_write(WAIT_TARGET - 13'd1, 32'h1111_00d4);
    sweep_write(WAIT_TARGET, 32'h2222_00d4);
    sweep_write(WAIT_TARGET + 13'd1, 32'h3333_00d4);
    for (int timing = 0; timing < 3; timing++) begin
      for (int access = 0; access < 3; access++) request_after_fall(timing, access);
    end
    $display("%0d requests first seen after the fall of rst_core_n waited for the restart", waited_count);

    // the reset falls from three clk_reg cycles before reg_req rises to a cycle after reg_ack, in steps just under
    // one clk_core cycle
    step = core_period_ns * 0.93;
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        real span;
        real offset;
        span = (write ? write_ns : read_ns) + reg_period_ns;
        offset = 0.29 - reg_period_ns * (0.85 + CORE_DOWN_EDGES + 1);
        while (offset <= span) begin
          sweep_once(kind, write[0], offset, iteration);
          iteration++;
          offset += step;
        end
      end
    end
    $display("%0d resets of %0.0f ns swept across register accesses, %0d accesses cut by a core reset, %0d completed with reg_ack high and %0d held over one",
             iteration, RESET_NS, cut_count, kept_count, held_count);
    if (cut_count == 0 || kept_count == 0 || held_count == 0) begin
      fail("the sweep did not cut an access, complete one with reg_ack high and hold one over a core reset");
    end
    $display("held accesses: worst reg_ack %0d clk_reg cycles after the core reset ended (limit %0d)", reg_held_worst,
             core_hold_edges() + ACK_CYCLES);
  endtask

`ifdef RESET_RACE
  // Reset races. A reset tree clears its registers at different times, so the first edge in reset can load
  // some registers from their state before the reset. Each case forces such a capture: the registers that the
  // edge can load with their old value keep it. This run reaches inside the design and runs on the RTL alone.
  localparam real RACE_LEAD_NS = 0.3;
  localparam real FORCE_GAP_NS = 0.01;

  // a CTRL read waits for the core's acknowledge when rst_core_n falls just before a clk_reg edge
  task automatic port_race();
    logic [31:0] data;
    bit acked;
    fork
      begin
        reg_access(1'b0, CTRL_ADDRESS, '0, data, acked, 1'b0);
        if (!acked) fail("the CTRL read that the core reset met was not acknowledged");
        if (data != '0) fail($sformatf("the CTRL read that the core reset cut returned %h", data));
      end
      begin
        wait (dut.u_reg_if.port_state == 2'd2);
        #(reg_period_ns - RACE_LEAD_NS);
        fork
          assert_resets(1'b1, 1'b0);
        join_none
        @(posedge clk_reg);
        #(FORCE_GAP_NS);
        force dut.u_reg_if.request_level = 1'b1;
        force dut.u_reg_if.reg_ack = 1'b0;
        #(reg_period_ns - 5.0 * FORCE_GAP_NS);
        release dut.u_reg_if.request_level;
        release dut.u_reg_if.reg_ack;
      end
    join
    wait (rst_core_n);
    reg_expect(STATUS_ADDRESS, '0, "STATUS after the core reset that met a CTRL read");
    reg_expect(CTRL_ADDRESS, '0, "CTRL after the core reset that met a CTRL read");
  endtask

  // state saves of both streams through port 0 of the parameter memory, with rst_core_n falling just before
  // the edge that takes a save's pins
  task automatic save_race();
    bit stop;
    stop = 1'b0;
    reg_write(CTRL_ADDRESS, ENABLE);
    fork
      begin
        for (int i = 0; i < frame_total && !stop; i++) send_frame(i);
      end
      begin
        wait (dut.u_param_ctrl.save_write === 1'b1);
        #(core_period_ns - RACE_LEAD_NS);
        stop = 1'b1;
        fork
          assert_resets(1'b1, 1'b0);
        join_none
        #(FORCE_GAP_NS);
        force dut.u_param_ctrl.save_write = 1'b1;
        #(RACE_LEAD_NS - 5.0 * FORCE_GAP_NS);
        release dut.u_param_ctrl.save_write;
      end
    join
    wait (rst_core_n);
    after_core_edges(RESTART_CYCLES);
  endtask

  // a weight write to forward bank 1, with rst_core_n falling just before the edge that takes its pins
  task automatic bank_race(output logic [12:0] target, output logic [31:0] value);
    logic [31:0] data;
    bit acked;
    target = 13'h02a5;
    value = ~weight_image[13'h0200];
    fork
      reg_access(1'b1, target, value, data, acked, 1'b0);
      begin
        wait (dut.u_reg_if.bank_req_fwd === 1'b1);
        #(core_period_ns - RACE_LEAD_NS);
        fork
          assert_resets(1'b1, 1'b0);
        join_none
        @(posedge clk_core);
        #(FORCE_GAP_NS);
        force dut.u_fwd.g_pins[1].csb0 = 1'b0;
        force dut.u_fwd.g_pins[1].web0 = 1'b0;
        #(core_period_ns - 5.0 * FORCE_GAP_NS);
        release dut.u_fwd.g_pins[1].csb0;
        release dut.u_fwd.g_pins[1].web0;
      end
    join
    wait (rst_core_n);
    after_core_edges(RESTART_CYCLES);
  endtask

  // weights and biases after the races: only the written word may have changed
  task automatic race_check(input logic [12:0] target, input logic [31:0] value);
    logic [31:0] data;
    reg_period_ns = load_period_ns;
    for (int w = 0; w < 128; w++) begin
      reg_read(PARAM_BASE + 13'(w), data);
      if (data != param_image[w]) begin
        fail($sformatf("bias word %0d reads %h after the core resets, expected %h", w, data, param_image[w]));
      end
    end
    for (int w = 13'h0200; w < 13'h0400; w++) begin
      reg_read(13'(w), data);
      if (data != weight_image[w] && !(13'(w) == target && data == value)) begin
        fail($sformatf("weight word %h reads %h after the core resets, expected %h", w, data, weight_image[w]));
      end
    end
    reg_period_ns = run_reg_period_ns;
  endtask

  // +race=port, save or bank runs one case alone
  task automatic reset_race_run();
    logic [12:0] target;
    logic [31:0] value;
    string only;
    only = "all";
    void'($value$plusargs("race=%s", only));
    target = '0;
    value = weight_image[0];
    if (only == "all" || only == "port") port_race();
    if (only == "all" || only == "save") begin
      save_race();
      reg_expect(STATUS_ADDRESS, '0, "STATUS after the core reset that met a state save");
    end
    if (only == "all" || only == "bank") bank_race(target, value);
    race_check(target, value);
  endtask
`endif

  // test selection
  task automatic configure();
    bit known_test;
    known_test = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "smoke": begin
        case_name = "smoke";
        step_sweep = 1'b1;
      end
      "interleave": case_name = "interleave";
      "backpressure": begin
        case_name = "workload";
        gap_percent = 25;
        ready_percent = 60;
        long_stalls = 2;
      end
      "stall": case_name = "stall";
      "bias": case_name = "bias";
      "workload": case_name = "workload";
      "eco_base": begin
        case_name = "eco";
        pause_after_short = 1'b1;
      end
      "reset_core": begin
        case_name = "reset";
        traffic_reset_kind = "core";
      end
      "reset_both": begin
        case_name = "reset";
        traffic_reset_kind = "both";
      end
      "reset_sweep": case_name = "";
      "regs": case_name = "boundary";
      "midpass": case_name = "interleave";
`ifdef RESET_RACE
      "reset_race": case_name = "interleave";
`endif
      default: known_test = 1'b0;
    endcase
    if (!known_test) fail($sformatf("unknown test '%s'", test_name));
    void'($value$plusargs("load_period_ns=%f", load_period_ns));
    if (test_name == "reset_core" || test_name == "reset_both" || test_name == "reset_sweep" || test_name == "regs" ||
        test_name == "midpass" || test_name == "reset_race") begin
      run_reg_period_ns = 40.0;
    end else begin
      run_reg_period_ns = load_period_ns;
    end
    void'($value$plusargs("reg_period_ns=%f", run_reg_period_ns));
    void'($value$plusargs("case=%s", case_name));
    begin
      string revision;
      if ($value$plusargs("revision=%s", revision) && revision == "eco") begin
        eco_revision = 1'b1;
        expect_name = "expect_eco.hex";
      end
      // Midpass and the workload send no end marks, so that passes queue behind each other as in steady
      // traffic, and an utterance without a mark runs as in the base revision.
      if (test_name == "midpass" || test_name == "workload") begin
        marks_off = 1'b1;
        eco_revision = 1'b0;
        expect_name = "expect_base.hex";
      end
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        for (int k = 0; k < 4; k++) random_state[k] ^= 32'(seed) * 32'h9e37_79b9 + 32'(k);
      end
    end
    stalls_left = long_stalls;
    check_latency = ready_percent >= 100 && long_stalls == 0;
    reg_period_ns = test_name == "reset_sweep" ? run_reg_period_ns : load_period_ns;
    $display("test %s: clk_core %0.2f ns, clk_reg %0.1f ns%s", test_name, core_period_ns, run_reg_period_ns,
             case_name == "" ? "" : $sformatf(", case %s (%s)", case_name, expect_name));
  endtask

  initial begin
    configure();
    if (case_name != "") prepare_case();
    power_on();

    if (test_name == "reset_sweep") begin
      reset_sweep();
    end else begin
      load_case();
      if (test_name == "regs") begin
        register_run();
        finish_traffic('0);
      end else if (test_name == "midpass") begin
        midpass_run();
        finish_traffic('0);
`ifdef RESET_RACE
      end else if (test_name == "reset_race") begin
        reset_race_run();
`endif
      end else begin
        reg_write(CTRL_ADDRESS, ENABLE);
        run_frames();
        finish_traffic('0);
        if (test_name == "workload") report_figure();
      end
    end

    if (reg_ack_worst > 0) begin
      $display("register port: worst reg_ack %0d clk_reg cycles after the start at 40 ns (limit %0d)", reg_ack_worst,
               ACK_CYCLES);
    end
    if (timed_count > 0) begin
      $display("register port: %0d accesses timed to their edge, %0d held over a core reset and %0d over a port reset",
               timed_count, timed_core_count, timed_port_count);
    end
    if ((test_name == "reset_core" || test_name == "reset_both" || test_name == "reset_sweep")
        && (timed_core_count == 0 || timed_port_count == 0)) begin
      fail("no access held over a core reset or over a register port reset was timed");
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
