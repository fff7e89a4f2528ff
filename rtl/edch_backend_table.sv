// E-TFCI table: ring accesses through tab_* and the back end's lookup, which has priority.
module edch_backend_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_enable,

  // ring access from the configuration registers
  input  logic        tab_req,
  input  logic        tab_we,
  input  logic [6:0]  tab_addr,
  input  logic [31:0] tab_wdata,
  output logic        tab_ack,
  output logic [31:0] tab_rdata,

  // lookup; the entry is valid in the third cycle after the request
  input  logic        lookup_request,
  input  logic [6:0]  lookup_etfci,
  output logic [31:0] lookup_entry,

  // a decision between its lookup and its commit holds ring accesses off
  input  logic        lock,

  // stored flags to clear, in the cycle that a ring write is issued
  output logic        clear_valid,
  output logic [6:0]  clear_etfci,

  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUED,
    WAIT,
    DATA,
    ACK
  } ring_state_t;

  ring_state_t ring_state;
  logic        ring_issue;
  logic        unit_clk;

  assign ring_issue = (ring_state == IDLE) & tab_req & ~lookup_request & ~lock;
  assign busy = (ring_state != IDLE) | tab_req | lookup_request;

  // UNIT CLOCK
  logic        ram_enable;

  edch_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy | ram_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // RING ACCESS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= IDLE;
      tab_ack    <= 1'b0;
    end else begin
      tab_ack <= (ring_state == DATA);
      case (ring_state)
        IDLE: begin
          if (ring_issue) begin
            ring_state <= ISSUED;
          end
        end
        ISSUED: begin
          ring_state <= WAIT;
        end
        WAIT: begin
          ring_state <= DATA;
        end
        DATA: begin
          ring_state <= ACK;
        end
        default: begin
          // The request stays up in the acknowledge cycle, so it must fall before another is taken.
          if (!tab_req) begin
            ring_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign clear_valid = ring_issue & tab_we;
  assign clear_etfci = tab_addr;

  // RAM INPUT REGISTERS
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [31:0] ram_data;
  logic        ram_half;
  logic        ram_low_half;
  logic        lookup_half;
  logic [63:0] ram_read;

  // The macro's control pins have a reset, so they are known while it is idle.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      ram_address  <= 6'd0;
      ram_half     <= 1'b0;
      ram_low_half <= 1'b0;
    end else begin
      ram_enable <= lookup_request | ring_issue;
      ram_write  <= ring_issue & tab_we;
      if (lookup_request) begin
        ram_address <= lookup_etfci[6:1];
      end else if (ring_issue) begin
        ram_address  <= tab_addr[6:1];
        ram_half     <= tab_addr[0];
        ram_low_half <= ~tab_addr[0];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lookup_request) begin
      lookup_half <= lookup_etfci[0];
    end else if (ring_issue) begin
      ram_data <= tab_wdata;
    end
  end

  // The wrapper runs on the parent clock because its capture edge falls after this unit's gate may close.
  edch_sram_etfci u_etfci_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .memory_enable (memory_enable),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({ram_data, ram_data}),
    .write_mask ({{32{ram_half}}, {32{ram_low_half}}}),
    .read_data  (ram_read)
  );

  // READ DATA
  assign lookup_entry = lookup_half ? ram_read[63:32] : ram_read[31:0];

  always_ff @(posedge unit_clk) begin
    if ((ring_state == DATA) & ~tab_we) begin
      tab_rdata <= ram_half ? ram_read[63:32] : ram_read[31:0];
    end
  end

endmodule
