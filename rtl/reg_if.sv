module reg_if (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        memory_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [12:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        enable,
  output logic [1:0]  restart_req,
  input  logic [1:0]  restart_pending,
  input  logic [1:0]  restart_active,
  input  logic        busy,
  input  logic        tuser_error,

  output logic        bank_req_fwd,
  output logic        bank_req_rev,
  output logic        bank_we,
  output logic [10:0] bank_addr,
  output logic [31:0] bank_wdata,
  input  logic        bank_rvalid_fwd,
  input  logic [31:0] bank_rdata_fwd,
  input  logic        bank_rvalid_rev,
  input  logic [31:0] bank_rdata_rev,

  output logic        param_req,
  output logic        param_we,
  output logic [7:0]  param_addr,
  output logic [31:0] param_wdata,
  input  logic        param_rvalid,
  input  logic [31:0] param_rdata
);

  localparam logic [12:0] ADDR_CTRL = 13'h1100;
  localparam logic [12:0] ADDR_STATUS = 13'h1101;

  // a start changes one bit of the port state
  typedef enum logic [1:0] {
    PORT_IDLE = 2'b00,
    PORT_WAIT = 2'b01,
    PORT_OPEN = 2'b10,
    PORT_CLOSE = 2'b11
  } port_state_t;

  // a core reset clears CORE_DONE to CORE_IDLE through no other state
  typedef enum logic [1:0] {
    CORE_IDLE = 2'b00,
    CORE_DECODE = 2'b01,
    CORE_READ = 2'b11,
    CORE_DONE = 2'b10
  } core_state_t;

  // register port side
  port_state_t port_state;
  logic        request_level;
  logic        hold_we;
  logic [12:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        ready_seen;
  logic        core_up_seen;
  logic        port_ready;
  logic        port_start;

  // core side
  core_state_t core_state;
  logic        core_up;
  logic        request_seen;
  logic        armed;
  logic        ack_level;
  logic        core_ready;
  logic [31:0] response;
  logic        access_we;
  logic [12:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_error;
  logic        access_error_set;
  logic        access_weight;
  logic        access_param;
  logic        access_reverse;
  logic        user_error;

  // crossings into the register port clock
  sync_bit u_sync_ack (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  sync_bit u_sync_ready (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // An open access is cut on core_up falling through this synchronizer, so that every register of the port
  // state machine sees the cut at one clk_reg edge.
  sync_bit u_sync_core_up (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  // port handshake
  // An access is taken as soon as the previous one has been acknowledged, and its request is raised
  // once the core has closed the previous handshake, so that a core reset in between cuts it.
  assign port_ready = ((port_state == PORT_IDLE) || (port_state == PORT_CLOSE)) && reg_req && !reg_ack && core_up_seen;

  // The start also takes the core reset itself, so that no access starts at an edge after the core reset falls.
  // A fall at the start edge can go either way, because the start changes one state bit and the payload loads
  // on port_ready alone.
  assign port_start = port_ready && core_rst_n;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!core_up_seen) begin
            reg_ack <= 1'b1;
            port_state <= PORT_CLOSE;
          end else if (ready_seen && !ack_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_OPEN;
          end
        end
        PORT_OPEN: begin
          if (!core_up_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_CLOSE;
          end else if (ack_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= response;
            port_state <= PORT_CLOSE;
          end
        end
        default: begin
          if (port_start) begin
            port_state <= PORT_WAIT;
          end else if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // the payload has no reset so that a port reset cannot change it while the core reads it
  always_ff @(posedge clk_reg) begin
    if (port_ready) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // crossing into the core clock
  sync_bit u_sync_request (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // core side of the handshake
  // a request that is still high when the core leaves reset must be seen low before it is taken
  // the core counts as up once the restart after reset has cleared the forward state
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      core_ready <= 1'b0;
      armed <= 1'b0;
      ack_level <= 1'b0;
      core_state <= CORE_IDLE;
    end else begin
      core_up <= core_up || (restart_active == 2'b00);
      core_ready <= armed && (core_state == CORE_IDLE);
      case (core_state)
        CORE_IDLE: begin
          if (!request_seen) begin
            armed <= 1'b1;
          end else if (armed) begin
            armed <= 1'b0;
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (!access_we && !busy && (access_weight || access_param)) begin
            core_state <= CORE_READ;
          end else begin
            ack_level <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_READ: begin
          if (access_param && param_rvalid) begin
            ack_level <= 1'b1;
            core_state <= CORE_DONE;
          end
          if (access_weight && !access_reverse && bank_rvalid_fwd) begin
            ack_level <= 1'b1;
            core_state <= CORE_DONE;
          end
          if (access_weight && access_reverse && bank_rvalid_rev) begin
            ack_level <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            armed <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The response has no reset, so that a core reset cannot change it while the port takes it in the two
  // clk_reg edges before the port sees the core go down.
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_DECODE) begin
      response <= '0;
      if (!access_we && (access_addr == ADDR_CTRL)) begin
        response <= {29'd0, restart_pending[1], restart_pending[0], enable};
      end
      if (!access_we && (access_addr == ADDR_STATUS)) begin
        response <= {29'd0, user_error, access_error, busy};
      end
    end
    if ((core_state == CORE_READ) && access_param && param_rvalid) begin
      response <= param_rdata;
    end
    if ((core_state == CORE_READ) && access_weight && !access_reverse && bank_rvalid_fwd) begin
      response <= bank_rdata_fwd;
    end
    if ((core_state == CORE_READ) && access_weight && access_reverse && bank_rvalid_rev) begin
      response <= bank_rdata_rev;
    end
  end

  // access payload in the core clock, loaded once the request is seen
  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_IDLE) && request_seen && armed) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  assign access_weight = (access_addr[12] == 1'b0);
  assign access_param = (access_addr[12:8] == 5'h10);
  assign access_reverse = access_addr[11];

  // memory requests
  always_ff @(posedge clk_core or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      bank_req_fwd <= 1'b0;
      bank_req_rev <= 1'b0;
      param_req <= 1'b0;
    end else begin
      bank_req_fwd <= (core_state == CORE_DECODE) && !busy && access_weight && !access_addr[11];
      bank_req_rev <= (core_state == CORE_DECODE) && !busy && access_weight && access_addr[11];
      param_req <= (core_state == CORE_DECODE) && !busy && access_param;
    end
  end

  assign bank_we = access_we;
  assign bank_addr = access_addr[10:0];
  assign bank_wdata = access_wdata;
  assign param_we = access_we;
  assign param_addr = access_addr[7:0];
  assign param_wdata = access_wdata;

  // control and status
  assign access_error_set = (core_state == CORE_DECODE) && busy && (access_weight || access_param);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      restart_req <= 2'b00;
      access_error <= 1'b0;
      user_error <= 1'b0;
    end else begin
      restart_req <= 2'b00;
      if ((core_state == CORE_DECODE) && access_we && (access_addr == ADDR_CTRL)) begin
        enable <= access_wdata[0];
        restart_req <= access_wdata[2:1];
      end
      if ((core_state == CORE_DECODE) && access_we && (access_addr == ADDR_STATUS) && access_wdata[1]) begin
        access_error <= 1'b0;
      end
      if ((core_state == CORE_DECODE) && access_we && (access_addr == ADDR_STATUS) && access_wdata[2]) begin
        user_error <= 1'b0;
      end
      if (access_error_set) begin
        access_error <= 1'b1;
      end
      if (tuser_error) begin
        user_error <= 1'b1;
      end
    end
  end

endmodule
