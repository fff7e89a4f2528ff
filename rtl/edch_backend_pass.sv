// Pass front: symbol reads in triplet order, de-interleaving, SF4 folding and rounding.
module edch_backend_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // held from start to the end of the pass
  input  logic        start,
  input  logic [1:0]  code_set,
  input  logic [13:0] nt,
  input  logic [14:0] np,

  // symbol bank read; the word is valid three cycles after read_enable
  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [63:0] read_data,

  // new soft values in triplet order
  output logic        value_valid,
  output logic [4:0]  value,
  input  logic        value_ready,

  output logic        busy
);

  // COLUMN TABLE
  // Second interleaver column order: the transmitter sends column COLUMN_ORDER[x] as the x-th column.
  localparam logic [149:0] COLUMN_ORDER = {
    5'd17, 5'd27, 5'd22, 5'd7,  5'd2,  5'd12, 5'd29, 5'd9,  5'd19, 5'd24,
    5'd14, 5'd4,  5'd26, 5'd16, 5'd6,  5'd21, 5'd11, 5'd1,  5'd28, 5'd18,
    5'd8,  5'd23, 5'd13, 5'd3,  5'd25, 5'd15, 5'd5,  5'd10, 5'd20, 5'd0
  };

  // Entry c is the symbol index 128 * x of column c (x its place in the sent order), split into word and lane.
  // Entries 30 and 31 are never read and stay zero.
  function automatic logic [415:0] column_bases();
    logic [415:0] table_bits;
    int           symbol;
    table_bits = '0;
    for (int x = 0; x < 30; x++) begin
      symbol = 128 * x;
      table_bits[13*COLUMN_ORDER[5*x +: 5] +: 13] = {9'(symbol / 10), 4'(symbol % 10)};
    end
    return table_bits;
  endfunction

  localparam logic [415:0] COLUMN_BASE = column_bases();

  logic        unit_clk;
  logic        active;
  logic [3:0]  outstanding;
  logic        issue;
  logic        pop;

  assign busy = active | (outstanding != 4'd0);

  edch_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // TRIPLET ORDER
  logic [1:0]  stream;
  logic [13:0] parity_base;

  edch_backend_rate_match u_sequence (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .start        (start),
    .code_set     (code_set),
    .nt           (nt),
    .np           (np),
    .step         (issue),
    .stream       (stream),
    .bit_end      (),
    .triplet_end  (),
    .last_triplet (),
    .parity_base  (parity_base),
    .active       (active)
  );

  // One channel-bit counter a stream: systematic copies from 0, parity 2 from the parity base and
  // parity 1 one later, the parity counters two channel bits a copy.
  logic [13:0] systematic_bit;
  logic [13:0] parity1_bit;
  logic [13:0] parity2_bit;
  logic [13:0] channel_bit;

  always_comb begin
    case (stream)
      2'd0:    channel_bit = systematic_bit;
      2'd1:    channel_bit = parity1_bit;
      default: channel_bit = parity2_bit;
    endcase
  end

  // Eight values can be on their way to the skid buffer, so issue stops at eight outstanding.
  assign issue = active & (outstanding != 4'd8);

  always_ff @(posedge unit_clk) begin
    if (start) begin
      systematic_bit <= 14'd0;
      parity1_bit    <= parity_base + 14'd1;
      parity2_bit    <= parity_base;
    end else if (issue) begin
      case (stream)
        2'd0:    systematic_bit <= systematic_bit + 14'd1;
        2'd1:    parity1_bit <= parity1_bit + 14'd2;
        default: parity2_bit <= parity2_bit + 14'd2;
      endcase
    end
  end

  // PHYSICAL CHANNEL
  // Channel bit to position and local index u, by the code set's channel sequence.
  logic [1:0]  channel_position;
  logic [11:0] channel_local;

  always_comb begin
    channel_position = 2'd2;
    channel_local    = channel_bit[11:0];
    case (code_set)
      2'd0: begin
      end
      2'd1: begin
        if (channel_bit >= 14'd1920) begin
          channel_position = 2'd3;
          channel_local    = 12'(channel_bit - 14'd1920);
        end
      end
      2'd2: begin
        channel_position = 2'd0;
        if (channel_bit >= 14'd3840) begin
          channel_position = 2'd1;
          channel_local    = 12'(channel_bit - 14'd3840);
        end
      end
      default: begin
        if (channel_bit >= 14'd9600) begin
          channel_position = 2'd3;
          channel_local    = 12'(channel_bit - 14'd9600);
        end else if (channel_bit >= 14'd7680) begin
          channel_local = 12'(channel_bit - 14'd7680);
        end else if (channel_bit >= 14'd3840) begin
          channel_position = 2'd1;
          channel_local    = 12'(channel_bit - 14'd3840);
        end else begin
          channel_position = 2'd0;
        end
      end
    endcase
  end

  // ADDRESS PIPELINE
  // Local index u to row u / 30 and column u mod 30, then to the symbol index 128 PINV[c] + r
  // (2r on SF4), split into word and lane.
  logic        local_valid;
  logic [1:0]  local_position;
  logic [11:0] local_index;
  logic        place_valid;
  logic [1:0]  place_position;
  logic [6:0]  place_row;
  logic [4:0]  place_column;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      local_valid <= issue;
      place_valid <= local_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      local_position <= channel_position;
      local_index    <= channel_local;
    end
    if (local_valid) begin
      place_position <= local_position;
      place_row      <= 7'(local_index / 12'd30);
      place_column   <= 5'(local_index % 12'd30);
    end
  end

  // READ REQUEST
  logic        fold;
  logic [6:0]  row_symbols;
  logic [12:0] column_base;
  logic [4:0]  lane_sum;
  logic        lane_carry;
  logic [3:0]  request_valid;
  logic [3:0]  request_lane [4];
  logic [3:0]  request_fold;

  assign fold        = place_position[1];
  assign row_symbols = fold ? {place_row[5:0], 1'b0} : place_row;
  assign column_base = COLUMN_BASE[13*place_column +: 13];
  assign lane_sum    = {1'b0, column_base[3:0]} + 5'(row_symbols % 7'd10);
  assign lane_carry  = (lane_sum >= 5'd10);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 4'd0;
    end else begin
      request_valid <= {request_valid[2:0], place_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (place_valid) begin
      read_address    <= ({place_position, 9'd0} - {2'd0, place_position, 7'd0}) + {2'd0, column_base[12:4]}
                       + 11'(row_symbols / 7'd10) + {10'd0, lane_carry};
      request_lane[0] <= lane_carry ? lane_sum[3:0] - 4'd10 : lane_sum[3:0];
      request_fold[0] <= fold;
    end
    for (int stage = 1; stage < 4; stage++) begin
      request_lane[stage] <= request_lane[stage-1];
      request_fold[stage] <= request_fold[stage-1];
    end
  end

  assign read_enable = request_valid[0];

  // FOLDING AND ROUNDING
  // rs(sym, 1, 5) for an SF2 bit, rs(sym(2t) - sym(2t+1), 2, 5) for an SF4 bit.
  logic [95:0] captured;
  logic [11:0] pair;
  logic [5:0]  symbol;
  logic [6:0]  difference;
  logic [6:0]  single_sum;
  logic [7:0]  folded_sum;
  logic [5:0]  rounded;
  logic [4:0]  new_value;

  assign captured   = {32'd0, read_data};
  assign pair       = captured[12*request_lane[3][3:1] +: 12];
  assign symbol     = request_lane[3][0] ? pair[11:6] : pair[5:0];
  assign difference = {pair[5], pair[5:0]} - {pair[11], pair[11:6]};
  assign single_sum = {symbol[5], symbol} + 7'd1;
  assign folded_sum = {difference[6], difference} + 8'd2;
  assign rounded    = request_fold[3] ? folded_sum[7:2] : single_sum[6:1];

  // Both roundings land in -16 .. 16, so only +16 saturates.
  assign new_value  = (rounded == 6'd16) ? 5'b01111 : rounded[4:0];

  // SKID BUFFER
  logic empty;
  logic full;

  assign pop         = value_ready & ~empty;
  assign value_valid = ~empty;

  edch_backend_fifo #(
    .WIDTH (5),
    .DEPTH (8)
  ) u_skid (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .push      (request_valid[3]),
    .push_data (new_value),
    .pop       (pop),
    .head      (value),
    .empty     (empty),
    .full      (full)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else if (issue & ~pop) begin
      outstanding <= outstanding + 4'd1;
    end else if (pop & ~issue) begin
      outstanding <= outstanding - 4'd1;
    end
  end

endmodule
