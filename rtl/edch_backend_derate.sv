// De-rate-matching and bit separation into triplets, and the soft-bit port.
module edch_backend_derate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // held from start to the end of the pass
  input  logic        start,
  input  logic [13:0] nt,
  input  logic [14:0] np,

  // combined soft values in channel-bit order
  input  logic        bit_valid,
  input  logic [4:0]  bit_value,
  output logic        bit_ready,

  output logic        sb_valid,
  output logic [14:0] sb_data,
  output logic        sb_first,
  output logic        sb_last,
  input  logic        sb_ready,

  output logic        active,
  output logic        busy
);

  typedef enum logic [1:0] {
    SYSTEMATIC,
    PARITY1,
    PARITY2
  } slot_t;

  logic        unit_clk;
  logic        fifo_empty;
  logic        fifo_full;
  logic        take;
  logic        complete;

  slot_t       slot;
  logic [16:0] error;           // e of the puncturing rule at the start of the triplet
  logic [15:0] step_punctured;  // 2nt - 2np
  logic [13:0] remaining;
  logic        first;
  logic [4:0]  systematic;
  logic [4:0]  parity1;

  assign busy = active | ~fifo_empty | sb_valid;

  edch_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // PUNCTURING
  // With np <= nt at most one parity bit of a triplet is punctured, so both flags follow from e at once.
  // They are taken with the systematic bit and held, so e is only compared or added in one cycle.
  logic punctured1;
  logic punctured2;
  logic punctured1_held;
  logic punctured2_held;

  assign punctured1 = (error <= {2'd0, np});
  assign punctured2 = ~punctured1 & (error <= {1'b0, np, 1'b0});

  // TRIPLETS
  assign bit_ready = active & ~fifo_full;
  assign take      = bit_valid & bit_ready;
  assign complete  = take & (((slot == PARITY1) & punctured2_held) | (slot == PARITY2));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      slot            <= SYSTEMATIC;
      first           <= 1'b0;
      remaining       <= 14'd0;
      error           <= 17'd0;
      punctured1_held <= 1'b0;
      punctured2_held <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      slot      <= SYSTEMATIC;
      first     <= 1'b1;
      remaining <= nt;
      error     <= {2'd0, nt, 1'b0};
    end else if (take) begin
      case (slot)
        SYSTEMATIC: begin
          punctured1_held <= punctured1;
          punctured2_held <= punctured2;
          slot            <= punctured1 ? PARITY2 : PARITY1;
        end
        PARITY1: begin
          if (punctured2_held) begin
            slot <= SYSTEMATIC;
          end else begin
            slot <= PARITY2;
          end
        end
        default: begin
          slot <= SYSTEMATIC;
        end
      endcase
      if (complete) begin
        first     <= 1'b0;
        remaining <= remaining - 14'd1;
        active    <= (remaining != 14'd1);
        if (punctured1_held | punctured2_held) begin
          error <= error + {1'b0, step_punctured};
        end else begin
          error <= error - {1'b0, np, 1'b0};
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start) begin
      step_punctured <= {1'b0, nt, 1'b0} - {np, 1'b0};
    end
    if (take & (slot == SYSTEMATIC)) begin
      systematic <= bit_value;
    end
    if (take & (slot == PARITY1)) begin
      parity1 <= bit_value;
    end
  end

  // OUTPUT BUFFER
  logic [16:0] triplet;
  logic [16:0] head;
  logic        port_load;
  logic        port_clk;

  always_comb begin
    triplet = {first, remaining == 14'd1, systematic, 5'd0, 5'd0};
    if (slot == PARITY1) begin
      triplet[9:5] = bit_value;
    end else begin
      triplet[4:0] = bit_value;
      if (~punctured1_held) begin
        triplet[9:5] = parity1;
      end
    end
  end

  assign port_load = ~sb_valid | sb_ready;

  edch_backend_fifo #(
    .WIDTH (17),
    .DEPTH (4)
  ) u_output_fifo (
    .clk       (port_clk),
    .rst_n     (rst_n),
    .push      (complete),
    .push_data (triplet),
    .pop       (port_load & ~fifo_empty),
    .head      (head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // SOFT-BIT PORT
  // Port registers take the reset at a clock edge, so their gate stays open while the reset is asserted.
  edch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (~rst_n | active | ~fifo_empty | sb_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_first <= 1'b0;
      sb_last  <= 1'b0;
      sb_data  <= 15'd0;
    end else if (port_load) begin
      sb_valid <= ~fifo_empty;
      if (~fifo_empty) begin
        sb_first <= head[16];
        sb_last  <= head[15];
        sb_data  <= head[14:0];
      end
    end
  end

  // CHECKS
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~active | ({1'b0, nt} >= np));
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~active | (error != 17'd0));

endmodule
