// Pass front: channel bits in order, their de-interleaved symbol reads, SF4 folding and rounding.
module edch_backend_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // held from start to the end of the pass
  input  logic        start,
  input  logic [1:0]  code_set,

  // symbol bank read; the word is valid three cycles after read_enable
  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [63:0] read_data,

  // new soft values in channel-bit order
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

  // CHANNEL SEQUENCE
  function automatic logic [1:0] first_position(input logic [1:0] set);
    return set[1] ? 2'd0 : 2'd2;
  endfunction

  function automatic logic [1:0] last_position(input logic [1:0] set);
    case (set)
      2'd0:    return 2'd2;
      2'd2:    return 2'd1;
      default: return 2'd3;
    endcase
  endfunction

  logic        unit_clk;
  logic        active;
  logic [2:0]  outstanding;
  logic        issue;
  logic        pop;

  logic [1:0]  position;
  logic [4:0]  column;
  logic [6:0]  row;
  logic [3:0]  row_lane;       // (row * symbols per bit) mod 10
  logic [10:0] row_word;       // position * 384 + (row * symbols per bit) / 10
  logic        fold;           // SF4 channel: two symbols a bit
  logic        row_end;
  logic        channel_end;

  assign busy = active | (outstanding != 3'd0);

  edch_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Six values can be on their way to the skid buffer, so issue stops at six outstanding.
  assign issue       = active & (outstanding != 3'd6);
  assign fold        = position[1];
  assign row_end     = (column == 5'd29);
  assign channel_end = row_end & (row == (fold ? 7'd63 : 7'd127));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      position <= 2'd0;
      column   <= 5'd0;
      row      <= 7'd0;
      row_lane <= 4'd0;
      row_word <= 11'd0;
    end else if (start) begin
      active   <= 1'b1;
      position <= first_position(code_set);
      column   <= 5'd0;
      row      <= 7'd0;
      row_lane <= 4'd0;
      row_word <= code_set[1] ? 11'd0 : 11'd768;
    end else if (issue) begin
      if (channel_end) begin
        active   <= (position != last_position(code_set));
        position <= position + 2'd1;
        column   <= 5'd0;
        row      <= 7'd0;
        row_lane <= 4'd0;
        row_word <= {position + 2'd1, 9'd0} - {2'd0, position + 2'd1, 7'd0};
      end else if (row_end) begin
        column <= 5'd0;
        row    <= row + 7'd1;
        if (row_lane + (fold ? 4'd2 : 4'd1) >= 4'd10) begin
          row_lane <= row_lane + (fold ? 4'd2 : 4'd1) - 4'd10;
          row_word <= row_word + 11'd1;
        end else begin
          row_lane <= row_lane + (fold ? 4'd2 : 4'd1);
        end
      end else begin
        column <= column + 5'd1;
      end
    end
  end

  // READ REQUEST
  logic [12:0] column_base;
  logic [4:0]  lane_sum;
  logic        lane_carry;
  logic [3:0]  request_valid;
  logic [3:0]  request_lane [4];
  logic [3:0]  request_fold;

  assign column_base = COLUMN_BASE[13*column +: 13];
  assign lane_sum    = {1'b0, column_base[3:0]} + {1'b0, row_lane};
  assign lane_carry  = (lane_sum >= 5'd10);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 4'd0;
    end else begin
      request_valid <= {request_valid[2:0], issue};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      read_address    <= row_word + {2'd0, column_base[12:4]} + {10'd0, lane_carry};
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
    .DEPTH (6)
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
      outstanding <= 3'd0;
    end else if (issue & ~pop) begin
      outstanding <= outstanding + 3'd1;
    end else if (pop & ~issue) begin
      outstanding <= outstanding - 3'd1;
    end
  end

endmodule
