`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 9.62;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;
  localparam int ACK_CYCLES = 16;
  // the first access after reset waits for the restart that follows it, under 100 core cycles
  localparam int FIRST_ACK_CYCLES = ACK_CYCLES + 28;
  localparam int IDLE_READS = 16;
  localparam int READY_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 300;

  localparam logic [12:0] SPARE_PARAM_ADDRESS = 13'h10B0;
  localparam logic [12:0] CTRL_ADDRESS = 13'h1100;
  localparam logic [12:0] STATUS_ADDRESS = 13'h1101;
  localparam logic [31:0] TEST_WORD = 32'hA5C3_0F96;

  // ports, unknown until the resets are asserted
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_reg_n = 1'bx;
  logic [31:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'bx;
  logic        s_axis_tlast = 1'bx;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'bx;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        reg_req = 1'bx;
  logic        reg_we = 1'bx;
  logic [12:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  blstm_enc dut (.*);

  // clocks, both running through reset
  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = !clk_reg;
  end

  // output sampling just before each rising edge
  clocking core_sample @(posedge clk_core);
    input s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata;
  endclocking

  clocking reg_sample @(posedge clk_reg);
    input reg_ack, reg_rdata;
  endclocking

  bit judging = 1'b0;
  realtime judged_from;
  int core_samples = 0;
  int reg_samples = 0;
  int beats_taken = 0;
  int unknown_count [string];
  realtime first_unknown [string];

  function automatic void judge(input string port, input bit is_unknown, input string value);
    if (!is_unknown) return;
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      first_unknown[port] = $realtime;
      $display("XPROP: %s is %s at %0.2f ns", port, value, $realtime);
    end
    unknown_count[port]++;
  endfunction

  always @(core_sample) begin
    if (judging) begin
      core_samples++;
      judge("s_axis_tready", $isunknown(core_sample.s_axis_tready), $sformatf("%b", core_sample.s_axis_tready));
      judge("m_axis_tvalid", $isunknown(core_sample.m_axis_tvalid), $sformatf("%b", core_sample.m_axis_tvalid));
      judge("m_axis_tlast", $isunknown(core_sample.m_axis_tlast), $sformatf("%b", core_sample.m_axis_tlast));
      judge("m_axis_tuser", $isunknown(core_sample.m_axis_tuser), $sformatf("%b", core_sample.m_axis_tuser));
      judge("m_axis_tdata", core_sample.m_axis_tvalid === 1'b1 && $isunknown(core_sample.m_axis_tdata),
            $sformatf("%h", core_sample.m_axis_tdata));
    end
  end

  always @(reg_sample) begin
    if (judging) begin
      reg_samples++;
      judge("reg_ack", $isunknown(reg_sample.reg_ack), $sformatf("%b", reg_sample.reg_ack));
      judge("reg_rdata", $isunknown(reg_sample.reg_rdata), $sformatf("%h", reg_sample.reg_rdata));
    end
  end

  // result
  function automatic void finish(input string failure);
    string ports;
    ports = "";
    foreach (unknown_count[port]) begin
      ports = {ports, $sformatf(" %s (%0d samples from %0.2f ns)", port, unknown_count[port], first_unknown[port])};
    end
    $display("XPROP: %0d core and %0d register samples from %0.2f ns to %0.2f ns, %0d beats taken", core_samples,
             reg_samples, judged_from, $realtime, beats_taken);
    if (ports != "") $display("XPROP FAIL: unknown output samples after reset:%s", ports);
    if (failure != "") $display("XPROP FAIL: %s at %0.2f ns", failure, $realtime);
    if (ports != "" || failure != "") $fatal(1, "XPROP FAIL");
    $display("XPROP PASS");
    $finish;
  endfunction

  // inputs change a tenth of a cycle after a rising edge
  task automatic after_core_edges(input int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD_NS * 0.1);
  endtask

  task automatic after_reg_edges(input int count);
    repeat (count) @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.1);
  endtask

  // register port
  bit first_access = 1'b1;

  task automatic reg_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit acked;
    int limit;
    limit = first_access ? FIRST_ACK_CYCLES : ACK_CYCLES;
    first_access = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    acked = 1'b0;
    read_data = 'x;
    for (int cycle = 0; cycle <= limit && !acked; cycle++) begin
      after_reg_edges(1);
      if (reg_sample.reg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = reg_sample.reg_rdata;
      end
    end
    reg_req = 1'b0;
    if (!acked) finish($sformatf("no reg_ack for the access to %h", address));
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    reg_access(1'b1, address, data, read_data);
  endtask

  task automatic reg_expect(input logic [12:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    reg_access(1'b0, address, '0, read_data);
    if (read_data !== value) finish($sformatf("%h reads %h, expected %h", address, read_data, value));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_access(1'b0, STATUS_ADDRESS, '0, status);
      reads++;
    end while (status[0] !== 1'b0 && reads < IDLE_READS);
    if (status !== '0) finish($sformatf("STATUS reads %h after %0d reads, expected 0", status, reads));
  endtask

  // feature input
  task automatic send_frame(input bit stream);
    for (int beat = 0; beat < 8; beat++) begin
      int waited;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = $urandom;
      s_axis_tuser = stream;
      s_axis_tlast = 1'b0;
      waited = 0;
      do begin
        after_core_edges(1);
        waited++;
      end while (core_sample.s_axis_tready !== 1'b1 && waited < READY_CYCLES);
      if (waited >= READY_CYCLES) finish($sformatf("s_axis_tready stayed low for %0d cycles", READY_CYCLES));
      beats_taken++;
    end
    s_axis_tvalid = 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (judging) m_axis_tready <= $urandom_range(0, 3) != 0;
  end

  // sequence
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #1;
    judging = 1'b1;
    judged_from = $realtime;
    #(RESET_NS - 1.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    after_reg_edges(4);
    wait_idle();
    reg_expect(CTRL_ADDRESS, '0);
    reg_write(SPARE_PARAM_ADDRESS, TEST_WORD);
    reg_expect(SPARE_PARAM_ADDRESS, TEST_WORD);
    reg_expect(STATUS_ADDRESS, '0);
    reg_write(CTRL_ADDRESS, 32'h1);

    fork
      begin
        send_frame(1'b0);
        send_frame(1'b1);
        send_frame(1'b0);
      end
      after_core_edges(TRAFFIC_CYCLES);
    join
    reg_expect(CTRL_ADDRESS, 32'h1);

    if (core_samples == 0 || reg_samples == 0) finish("no output was sampled");
    finish("");
  end

  initial begin
    #100us;
    finish("watchdog");
  end

endmodule
