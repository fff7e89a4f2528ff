// Register ring node with the ring-side registers and the request to the core.
module edch_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_rst_n,      // synchronized core reset, core_clk domain
  output logic        ring_req,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  output logic        ring_read,
  input  logic        core_ack,        // core_clk domain
  input  logic        core_refused,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    WAIT,
    SEND
  } state_t;

  localparam logic [7:0] ADDR_RING_STATUS = 8'h40;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h41;

  // Ring cycles of core reset after which a waiting request gives up
  localparam logic [2:0] RESET_PATIENCE = 3'd7;

  state_t      state;
  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  byte_count;
  logic [2:0]  send_index;
  logic [2:0]  reset_wait;
  logic [7:0]  refused_count;
  logic [31:0] scratch;

  logic [7:0]  header;       // frame registers, no reset
  logic [7:0]  address;
  logic [31:0] data;

  logic        ack_synced;
  logic        core_running;
  logic        core_in_reset;

  // CROSSINGS FROM THE CORE
  edch_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // Cleared by the ring reset, so the core counts as in reset until it is seen running
  edch_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  // FRAME DECODE
  logic        read;
  logic        for_this_node;
  logic        core_side;
  logic        byte_strobe;
  logic        last_byte;
  logic        refuse;
  logic        local_access;
  logic        ack_seen;
  logic        given_up;
  logic        abort;
  logic        scratch_write;
  logic [31:0] local_value;

  assign read          = header[4];
  assign for_this_node = ~header[2] & (header[7:5] == 3'd0);
  assign core_side     = (address[7:6] != 2'b01);

  assign byte_strobe = in_valid & (state == IDLE);
  assign last_byte   = byte_strobe & (byte_count == 3'd5);

  assign refuse       = (state == DECIDE) & for_this_node & core_side & core_in_reset;
  assign local_access = (state == DECIDE) & for_this_node & ~core_side;

  // A short core reset is ridden out: the core then answers itself, and refuses a
  // request that was raised while it was in reset. Only a long one gives up here.
  assign ack_seen = (state == WAIT) & ack_synced;
  assign given_up = (state == WAIT) & ~ack_synced & core_in_reset & (reset_wait == RESET_PATIENCE);
  assign abort    = (ack_seen & core_refused) | given_up;

  assign scratch_write = local_access & ~read & (address == ADDR_SCRATCH);

  always_comb begin
    local_value = 32'd0;
    if (address == ADDR_RING_STATUS) begin
      local_value[15:8] = refused_count;
      local_value[0]    = core_in_reset;
    end
    if (address == ADDR_SCRATCH) begin
      local_value = scratch;
    end
  end

  // CLOCK GATES
  logic control_enable;
  logic control_clk;
  logic header_enable;
  logic header_clk;
  logic address_enable;
  logic address_clk;
  logic scratch_clk;

  // Opened by the port valid and by reset, so the port and output registers see their edges
  assign control_enable = ring_in_valid | in_valid | (byte_count != 3'd0) | (state != IDLE) | ring_out_valid | ~rst_n;

  edch_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign header_enable = (byte_strobe & (byte_count == 3'd0)) | (state == DECIDE) | ack_seen | given_up;

  edch_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_enable),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  assign address_enable = byte_strobe & (byte_count == 3'd1);

  edch_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  edch_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  // PORT REGISTERS AND FRAMING
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    in_data <= ring_in_data;
  end

  // A gap restarts the count, which discards a partial frame
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 3'd0;
    end else if (!byte_strobe) begin
      byte_count <= 3'd0;
    end else if (last_byte) begin
      byte_count <= 3'd0;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // HEADER
  always_ff @(posedge header_clk) begin
    if (state == IDLE) begin
      header <= in_data;
    end else if (state == DECIDE) begin
      if (!header[2] && header[7:5] != 3'd0) begin
        header[7:5] <= header[7:5] - 3'd1;
      end
      if (refuse) begin
        header[3] <= 1'b1;
      end
      if (refuse || local_access) begin
        header[2] <= 1'b1;
      end
    end else begin
      if (abort) begin
        header[3] <= 1'b1;
      end
      header[2] <= 1'b1;
    end
  end

  always_ff @(posedge address_clk) begin
    address <= in_data;
  end

  // DATA
  // Each byte is loaded from the port in its frame slot, or whole from a read.
  // Refused frames keep their data.
  logic        load_local;
  logic        load_core;
  logic [31:0] read_value;

  assign load_local = local_access & read;
  assign load_core  = ack_seen & ~core_refused & read;
  assign read_value = load_core ? core_rdata : local_value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_data
    logic       lane_enable;
    logic       lane_clk;
    logic [7:0] lane_data;

    assign lane_enable = (byte_strobe & (byte_count == 3'(lane + 2))) | load_local | load_core;

    edch_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (state == IDLE) begin
        lane_data <= in_data;
      end else begin
        lane_data <= read_value[8*lane +: 8];
      end
    end

    assign data[8*lane +: 8] = lane_data;
  end

  // CONTROL
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      ring_req   <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (last_byte) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          // A new request waits until the acknowledge of the last one has fallen
          if (!for_this_node || !core_side || core_in_reset) begin
            state <= SEND;
          end else if (!ack_synced) begin
            ring_req <= 1'b1;
            state    <= WAIT;
          end
        end
        WAIT: begin
          if (ack_seen || given_up) begin
            ring_req <= 1'b0;
            state    <= SEND;
          end
        end
        default: begin
          if (send_index == 3'd5) begin
            send_index <= 3'd0;
            state      <= IDLE;
          end else begin
            send_index <= send_index + 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_wait <= 3'd0;
    end else if (state == WAIT && core_in_reset) begin
      reset_wait <= reset_wait + 3'd1;
    end else begin
      reset_wait <= 3'd0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= 8'd0;
    end else if ((refuse || abort) && refused_count != 8'hFF) begin
      refused_count <= refused_count + 8'd1;
    end
  end

  // RING-SIDE REGISTERS
  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= data;
    end
  end

  // OUTPUT PORT
  logic [7:0] send_byte;

  always_comb begin
    case (send_index)
      3'd0:    send_byte = header;
      3'd1:    send_byte = address;
      3'd2:    send_byte = data[7:0];
      3'd3:    send_byte = data[15:8];
      3'd4:    send_byte = data[23:16];
      default: send_byte = data[31:24];
    endcase
  end

  // Synchronous reset, so the outputs change only at a clock edge.
  // The data is zero between frames.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_byte;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end
  end

  // REQUEST TO THE CORE
  assign ring_addr  = address;
  assign ring_wdata = data;
  assign ring_read  = read;

  // The core samples the holding registers on its own clock while the request is up
  hold_stable : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ring_req && $past(ring_req) |-> $stable({address, data, read}));

endmodule
