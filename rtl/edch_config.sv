// Core-side configuration registers and the register access from the ring.
module edch_config #(
  parameter int NUM_FINGERS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     ring_req,          // ring_clk domain
  input  logic [7:0]               ring_addr,
  input  logic [31:0]              ring_wdata,
  input  logic                     ring_read,
  output logic                     core_ack,
  output logic                     core_refused,
  output logic [31:0]              core_rdata,

  output logic [1:0]               cfg_code_set_max,
  output logic [3:0]               cfg_sym_shift,
  output logic [3:0]               cfg_ec_shift,
  output logic [3:0]               cfg_est_shift,
  output logic [12:0]              cfg_dtx_threshold,
  output logic [124:0]             cfg_xstate,
  output logic [NUM_FINGERS-1:0]   cfg_finger_enable,
  output logic [NUM_FINGERS-1:0]   cfg_finger_antenna,
  output logic [7*NUM_FINGERS-1:0] cfg_finger_delay,

  output logic                     tab_req,
  output logic                     tab_we,
  output logic [6:0]               tab_addr,
  output logic [31:0]              tab_wdata,
  input  logic                     tab_ack,
  input  logic [31:0]              tab_rdata,

  input  logic [7:0]               be_harq_stored,
  input  logic                     be_drop_pulse
);

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    TABLE,
    ACK
  } state_t;

  localparam logic [7:0] ADDR_CONFIG  = 8'h00;
  localparam logic [7:0] ADDR_DTX     = 8'h01;
  localparam logic [7:0] ADDR_XSTATE  = 8'h02;
  localparam logic [7:0] ADDR_FINGER  = 8'h10;
  localparam logic [7:0] ADDR_STATUS  = 8'h20;

  localparam logic [15:0] CONFIG_RESET = 16'h8463;
  localparam logic [12:0] DTX_RESET    = 13'd400;
  localparam logic [24:0] XSTATE_RESET = 25'h1000000;

  state_t      state;
  logic        req_synced;
  logic        armed;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_read;
  logic        cmd_table;
  logic        write;
  logic [7:0]  drop_count;

  // CROSSING FROM THE RING
  // The request synchronizer is never reset, so the request is known in the first
  // cycle after a core reset and one raised during the reset is recognized.
  edch_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_req),
    .q     (req_synced)
  );

  // CLOCK GATES
  // Every gate of a register with a reset value also opens during reset. Registers then
  // see a clock edge in reset, even where the simulator starts the reset low with no edge.
  logic control_enable;
  logic control_clk;
  logic command_enable;
  logic command_clk;
  logic result_enable;
  logic result_clk;
  logic config_clk;
  logic dtx_clk;
  logic drop_enable;
  logic drop_clk;

  assign cmd_table = cmd_addr[7];
  assign write     = (state == EXEC) & ~cmd_read;

  // Every other gate here takes its clock from this one, which opens for the whole
  // of each access and on drop pulses, so idle cycles toggle one gate instead of twenty.
  assign control_enable = req_synced | (state != IDLE) | ~armed | drop_enable;

  edch_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The command is copied once per request, so a ring reset cannot change it mid-access
  assign command_enable = (state == IDLE) & req_synced & armed;

  edch_clock_gate u_command_gate (
    .clk         (control_clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  assign result_enable = cmd_read & (((state == EXEC) & ~cmd_table) | ((state == TABLE) & tab_ack));

  edch_clock_gate u_result_gate (
    .clk         (control_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  edch_clock_gate u_config_gate (
    .clk         (control_clk),
    .enable      ((write & (cmd_addr == ADDR_CONFIG)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  edch_clock_gate u_dtx_gate (
    .clk         (control_clk),
    .enable      ((write & (cmd_addr == ADDR_DTX)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dtx_clk)
  );

  assign drop_enable = (be_drop_pulse & (drop_count != 8'hFF)) | ~rst_n;

  edch_clock_gate u_drop_gate (
    .clk         (control_clk),
    .enable      (drop_enable),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  // COMMAND COPY
  always_ff @(posedge command_clk) begin
    cmd_addr <= ring_addr;
    cmd_data <= ring_wdata;
    cmd_read <= ring_read;
  end

  // HANDSHAKE
  // A request still up when the core leaves reset was raised while it was in reset.
  // It is acknowledged as refused and not executed, and the core is armed again once
  // the request has dropped.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_synced) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      core_ack <= 1'b0;
      tab_req  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_synced && armed) begin
            state <= EXEC;
          end else if (req_synced) begin
            core_ack <= 1'b1;
            state    <= ACK;
          end
        end
        EXEC: begin
          if (cmd_table) begin
            tab_req <= 1'b1;
            state   <= TABLE;
          end else begin
            core_ack <= 1'b1;
            state    <= ACK;
          end
        end
        TABLE: begin
          if (tab_ack) begin
            tab_req  <= 1'b0;
            core_ack <= 1'b1;
            state    <= ACK;
          end
        end
        default: begin
          if (!req_synced) begin
            core_ack <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  // Held without reset like the read data, and valid while the acknowledge is up
  always_ff @(posedge control_clk) begin
    if (state == IDLE && req_synced) begin
      core_refused <= ~armed;
    end
  end

  // The command copy has no reset, so the write flag is qualified by the request.
  assign tab_we    = tab_req & ~cmd_read;
  assign tab_addr  = cmd_addr[6:0];
  assign tab_wdata = cmd_data;

  // CONFIGURATION REGISTERS
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_code_set_max <= CONFIG_RESET[1:0];
      cfg_sym_shift    <= CONFIG_RESET[7:4];
      cfg_ec_shift     <= CONFIG_RESET[11:8];
      cfg_est_shift    <= CONFIG_RESET[15:12];
    end else begin
      cfg_code_set_max <= cmd_data[1:0];
      cfg_sym_shift    <= cmd_data[7:4];
      cfg_ec_shift     <= cmd_data[11:8];
      cfg_est_shift    <= cmd_data[15:12];
    end
  end

  always_ff @(posedge dtx_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dtx_threshold <= DTX_RESET;
    end else begin
      cfg_dtx_threshold <= cmd_data[12:0];
    end
  end

  for (genvar subframe = 0; subframe < 5; subframe++) begin : g_xstate
    logic        xstate_clk;
    logic [24:0] xstate;

    edch_clock_gate u_xstate_gate (
      .clk         (control_clk),
      .enable      ((write & (cmd_addr == ADDR_XSTATE + 8'(subframe))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (xstate_clk)
    );

    always_ff @(posedge xstate_clk or negedge rst_n) begin
      if (!rst_n) begin
        xstate <= XSTATE_RESET;
      end else begin
        xstate <= cmd_data[24:0];
      end
    end

    assign cfg_xstate[25*subframe +: 25] = xstate;
  end

  for (genvar finger = 0; finger < NUM_FINGERS; finger++) begin : g_finger
    logic       finger_clk;
    logic       enable;
    logic       antenna;
    logic [6:0] delay;

    edch_clock_gate u_finger_gate (
      .clk         (control_clk),
      .enable      ((write & (cmd_addr == ADDR_FINGER + 8'(finger))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (finger_clk)
    );

    always_ff @(posedge finger_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable  <= 1'b0;
        antenna <= 1'b0;
        delay   <= 7'd0;
      end else begin
        enable  <= cmd_data[0];
        antenna <= cmd_data[1];
        delay   <= cmd_data[14:8];
      end
    end

    assign cfg_finger_enable[finger]       = enable;
    assign cfg_finger_antenna[finger]      = antenna;
    assign cfg_finger_delay[7*finger +: 7] = delay;
  end

  // STATUS
  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 8'd0;
    end else begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // READ BACK
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (cmd_addr)
      ADDR_CONFIG: begin
        read_value[1:0]   = cfg_code_set_max;
        read_value[7:4]   = cfg_sym_shift;
        read_value[11:8]  = cfg_ec_shift;
        read_value[15:12] = cfg_est_shift;
      end
      ADDR_DTX: begin
        read_value[12:0] = cfg_dtx_threshold;
      end
      ADDR_STATUS: begin
        read_value[3:0]   = 4'(NUM_FINGERS);
        read_value[15:8]  = drop_count;
        read_value[23:16] = be_harq_stored;
      end
      default: begin
        for (int subframe = 0; subframe < 5; subframe++) begin
          if (cmd_addr == ADDR_XSTATE + 8'(subframe)) begin
            read_value[24:0] = cfg_xstate[25*subframe +: 25];
          end
        end
        for (int finger = 0; finger < NUM_FINGERS; finger++) begin
          if (cmd_addr == ADDR_FINGER + 8'(finger)) begin
            read_value[0]    = cfg_finger_enable[finger];
            read_value[1]    = cfg_finger_antenna[finger];
            read_value[14:8] = cfg_finger_delay[7*finger +: 7];
          end
        end
      end
    endcase
  end

  // Held without reset while the ring samples it after the acknowledge
  always_ff @(posedge result_clk) begin
    if (state == TABLE) begin
      core_rdata <= tab_rdata;
    end else begin
      core_rdata <= read_value;
    end
  end

  // The ring samples the result on its own clock while the acknowledge is up
  result_stable : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) core_ack && $past(core_ack) |-> $stable({core_rdata, core_refused}));

endmodule
