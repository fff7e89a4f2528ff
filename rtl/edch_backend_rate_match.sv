// HARQ rate matching sequence: the stream and copy of each channel bit of a pass, in triplet order.
module edch_backend_rate_match (
  input  logic        clk,
  input  logic        rst_n,

  // held from start to the end of the pass
  input  logic        start,
  input  logic [1:0]  code_set,
  input  logic [13:0] nt,
  input  logic [14:0] np,

  // one channel bit a step
  input  logic        step,
  output logic [1:0]  stream,          // 0 systematic, 1 parity 1, 2 parity 2
  output logic        bit_end,         // last copy of its coded bit
  output logic        triplet_end,     // last channel bit of its triplet
  output logic        last_triplet,
  output logic [13:0] parity_base,     // channel bit of the first parity copy
  output logic        active
);

  localparam logic [1:0] SYSTEMATIC = 2'd0;
  localparam logic [1:0] PARITY1    = 2'd1;
  localparam logic [1:0] PARITY2    = 2'd2;

  // PARAMETERS
  // Nch is 1,920 times 1, 2, 4 or 6, so every stream sends Nch / 3 bits when the block is repeated.
  logic [11:0] third;
  logic [11:0] repeats;
  logic        repeat_case;
  logic        repeating;
  logic [14:0] minus_systematic;
  logic [14:0] minus1;
  logic [14:0] minus2;
  logic [13:0] initial_systematic;
  logic [13:0] initial1;

  always_comb begin
    case (code_set)
      2'd0:    third = 12'd640;
      2'd1:    third = 12'd1280;
      2'd2:    third = 12'd2560;
      default: third = 12'd3840;
    endcase
  end

  assign repeat_case        = ({2'd0, third} > nt);
  assign repeats            = third - nt[11:0];
  assign initial_systematic = repeat_case ? nt - {2'd0, nt[13:2]} : nt;
  assign initial1           = repeat_case ? nt - {1'd0, nt[13:1]} : nt;
  assign parity_base        = repeat_case ? {2'd0, third} : nt;

  always_ff @(posedge clk) begin
    if (start) begin
      minus_systematic <= repeat_case ? {3'd0, repeats} : 15'd0;
      minus1           <= repeat_case ? {2'd0, repeats, 1'b0} : np + {14'd0, np[0]};
      minus2           <= repeat_case ? {3'd0, repeats} : {1'b0, np[14:1]};
      repeating        <= repeat_case;
    end
  end

  // ERROR VARIABLES
  // One e a stream. Between coded bits it holds the value before the next bit's step; during the
  // copies of a repeated bit it holds the value after the last copy, which is <= 0 until the last.
  logic signed [16:0] error_systematic;
  logic signed [16:0] error1;
  logic signed [16:0] error2;
  logic signed [16:0] stepped_systematic;
  logic signed [16:0] stepped1;
  logic signed [16:0] stepped2;
  logic signed [16:0] plus_systematic;
  logic signed [16:0] plus1;
  logic signed [16:0] plus2;
  logic signed [16:0] after;
  logic               copy;
  logic               present1;
  logic               present2;
  logic [13:0]        remaining;

  assign plus_systematic    = $signed({3'd0, nt});
  assign plus1              = $signed({2'd0, nt, 1'b0});
  assign plus2              = $signed({3'd0, nt});
  assign stepped_systematic = error_systematic - $signed({2'd0, minus_systematic});
  assign stepped1           = error1 - $signed({2'd0, minus1});
  assign stepped2           = error2 - $signed({2'd0, minus2});

  // A parity that is not punctured has at least one copy.
  assign present1 = repeating | ~(stepped1[16] | (stepped1 == 17'sd0));
  assign present2 = repeating | ~(stepped2[16] | (stepped2 == 17'sd0));

  always_comb begin
    case (stream)
      SYSTEMATIC: after = copy ? error_systematic + plus_systematic : stepped_systematic;
      PARITY1:    after = copy ? error1 + plus1 : stepped1;
      default:    after = copy ? error2 + plus2 : stepped2;
    endcase
  end

  assign bit_end = ~(after[16] | (after == 17'sd0));

  always_comb begin
    case (stream)
      SYSTEMATIC: triplet_end = bit_end & ~present1 & ~present2;
      PARITY1:    triplet_end = bit_end & ~present2;
      default:    triplet_end = bit_end;
    endcase
  end

  assign last_triplet = (remaining == 14'd1);

  // SEQUENCE
  // A punctured parity is stepped when the sequence passes over it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      stream           <= SYSTEMATIC;
      copy             <= 1'b0;
      remaining        <= 14'd0;
      error_systematic <= 17'sd0;
      error1           <= 17'sd0;
      error2           <= 17'sd0;
    end else if (start) begin
      active           <= 1'b1;
      stream           <= SYSTEMATIC;
      copy             <= 1'b0;
      remaining        <= nt;
      error_systematic <= $signed({3'd0, initial_systematic});
      error1           <= $signed({3'd0, initial1});
      error2           <= $signed({3'd0, initial_systematic});
    end else if (step) begin
      copy <= ~bit_end;
      case (stream)
        SYSTEMATIC: begin
          error_systematic <= after;
          if (bit_end) begin
            if (present1) begin
              stream <= PARITY1;
            end else begin
              error1 <= stepped1 + plus1;
              if (present2) begin
                stream <= PARITY2;
              end else begin
                error2 <= stepped2 + plus2;
              end
            end
          end
        end
        PARITY1: begin
          error1 <= after;
          if (bit_end) begin
            if (present2) begin
              stream <= PARITY2;
            end else begin
              stream <= SYSTEMATIC;
              error2 <= stepped2 + plus2;
            end
          end
        end
        default: begin
          error2 <= after;
          if (bit_end) begin
            stream <= SYSTEMATIC;
          end
        end
      endcase
      if (triplet_end) begin
        remaining <= remaining - 14'd1;
        active    <= ~last_triplet;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ~active | ({2'd0, nt} <= {third, 2'd0} - {2'd0, third}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ~active | (stream != 2'd3));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   ~active | copy | (stream != SYSTEMATIC) | (error_systematic > 17'sd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ~active | copy | (stream != PARITY1) | (error1 > 17'sd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ~active | copy | (stream != PARITY2) | (error2 > 17'sd0));

endmodule
