// De-rate-matching and bit separation into triplets, and the soft-bit port.
module edch_backend_derate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // held from start to the end of the pass
  input  logic        start,
  input  logic [13:0] nt,
  input  logic [14:0] np,

  // combined soft values in triplet order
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
  // Each parity stream has its own e, held as it is before the step of the current triplet.
  // Parity 1 steps by 2 ceil(np / 2), parity 2 by floor(np / 2).
  logic signed [16:0] error1;
  logic signed [16:0] error2;
  logic signed [16:0] error1_stepped;
  logic signed [16:0] error2_stepped;
  logic signed [16:0] error1_next;
  logic signed [16:0] error2_next;
  logic [16:0]        drop1;
  logic [16:0]        drop2;
  logic               punctured1;
  logic               punctured2;
  logic               triplet_end;

  assign drop1          = {2'd0, np} + {16'd0, np[0]};
  assign drop2          = {3'd0, np[14:1]};
  assign error1_stepped = error1 - $signed(drop1);
  assign error2_stepped = error2 - $signed(drop2);
  assign punctured1     = error1_stepped[16] | (error1_stepped == 17'sd0);
  assign punctured2     = error2_stepped[16] | (error2_stepped == 17'sd0);
  assign error1_next    = error1_stepped + (punctured1 ? $signed({2'd0, nt, 1'b0}) : 17'sd0);
  assign error2_next    = error2_stepped + (punctured2 ? $signed({3'd0, nt}) : 17'sd0);

  always_comb begin
    case (slot)
      SYSTEMATIC: triplet_end = punctured1 & punctured2;
      PARITY1:    triplet_end = punctured2;
      default:    triplet_end = 1'b1;
    endcase
  end

  // TRIPLETS
  assign bit_ready = active & ~fifo_full;
  assign take      = bit_valid & bit_ready;
  assign complete  = take & triplet_end;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      slot      <= SYSTEMATIC;
      first     <= 1'b0;
      remaining <= 14'd0;
      error1    <= 17'sd0;
      error2    <= 17'sd0;
    end else if (start) begin
      active    <= 1'b1;
      slot      <= SYSTEMATIC;
      first     <= 1'b1;
      remaining <= nt;
      error1    <= $signed({3'd0, nt});
      error2    <= $signed({3'd0, nt});
    end else if (take) begin
      case (slot)
        SYSTEMATIC: begin
          if (~punctured1) begin
            slot <= PARITY1;
          end else if (~punctured2) begin
            slot <= PARITY2;
          end
        end
        PARITY1: begin
          slot <= punctured2 ? SYSTEMATIC : PARITY2;
        end
        default: begin
          slot <= SYSTEMATIC;
        end
      endcase
      if (complete) begin
        first     <= 1'b0;
        remaining <= remaining - 14'd1;
        active    <= (remaining != 14'd1);
        error1    <= error1_next;
        error2    <= error2_next;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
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

  // A punctured parity leaves as 0.
  always_comb begin
    triplet = {first, remaining == 14'd1, systematic, parity1, bit_value};
    case (slot)
      SYSTEMATIC: triplet[14:10] = bit_value;
      PARITY1:    triplet[9:5] = bit_value;
      default:    begin
      end
    endcase
    if (punctured1) begin
      triplet[9:5] = 5'd0;
    end
    if (punctured2) begin
      triplet[4:0] = 5'd0;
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
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~active | ({nt, 1'b0} >= np));
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~active | (error1 > 17'sd0));
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~active | (error2 > 17'sd0));

endmodule
