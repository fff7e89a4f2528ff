// De-rate-matching and bit separation into triplets, and the soft-bit port.
module edch_backend_derate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // held from start to the end of the pass
  input  logic        start,
  input  logic [1:0]  code_set,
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

  logic        unit_clk;
  logic        fifo_empty;
  logic        fifo_full;
  logic        take;
  logic        complete;

  assign busy = active | ~fifo_empty | sb_valid;

  edch_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // TRIPLET ORDER
  logic [1:0] slot;
  logic       bit_end;
  logic       triplet_end;
  logic       last;

  edch_backend_rate_match u_sequence (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .start        (start),
    .code_set     (code_set),
    .nt           (nt),
    .np           (np),
    .step         (take),
    .stream       (slot),
    .bit_end      (bit_end),
    .triplet_end  (triplet_end),
    .last_triplet (last),
    .parity_base  (),
    .active       (active)
  );

  assign bit_ready = active & ~fifo_full;
  assign take      = bit_valid & bit_ready;
  assign complete  = take & triplet_end;

  // COPIES
  // The copies of a repeated bit are summed exactly and saturated once. A bit sent once passes unchanged.
  logic signed [16:0] sum;
  logic signed [16:0] partial;
  logic               summing;
  logic [4:0]         saturated;

  assign sum  = (summing ? partial : 17'sd0) + 17'(signed'(bit_value));
  assign saturated = (sum > 17'sd15) ? 5'b01111 : (sum < -17'sd16) ? 5'b10000 : sum[4:0];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      summing <= 1'b0;
    end else if (start) begin
      summing <= 1'b0;
    end else if (take) begin
      summing <= ~bit_end;
    end
  end

  // TRIPLETS
  logic       first;
  logic [4:0] systematic;
  logic [4:0] parity1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else if (start) begin
      first <= 1'b1;
    end else if (complete) begin
      first <= 1'b0;
    end
  end

  // A parity that is not sent leaves as 0, so parity 1 is cleared with each systematic bit.
  always_ff @(posedge unit_clk) begin
    if (take & ~bit_end) begin
      partial <= sum;
    end
    if (take & bit_end & (slot == 2'd0)) begin
      systematic <= saturated;
      parity1    <= 5'd0;
    end
    if (take & bit_end & (slot == 2'd1)) begin
      parity1 <= saturated;
    end
  end

  // OUTPUT BUFFER
  logic [16:0] triplet;
  logic [16:0] head;
  logic        port_load;
  logic        port_clk;

  always_comb begin
    case (slot)
      2'd0:    triplet = {first, last, saturated, 5'd0, 5'd0};
      2'd1:    triplet = {first, last, systematic, saturated, 5'd0};
      default: triplet = {first, last, systematic, parity1, saturated};
    endcase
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

endmodule
