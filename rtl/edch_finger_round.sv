// Rounding of a pilot sum to the 8-bit channel estimate.
module edch_finger_round (
  input  logic signed [19:0] value,   // H, or H / 2^(EST_SHIFT-1) rounded down
  input  logic               round,   // EST_SHIFT is not 0
  output logic signed [7:0]  result
);

  // With value = floor(H / 2^(s-1)), rs(H, s, 8) is the saturated floor((value + 1) / 2).
  logic [9:0] halved;

  assign halved = {value[8], value[8:0]} + 10'd1;

  always_comb begin
    if (round) begin
      if (value > 20'sd254) begin
        result = 8'sd127;
      end else if (value < -20'sd256) begin
        result = -8'sd128;
      end else begin
        result = halved[8:1];
      end
    end else begin
      if (value > 20'sd127) begin
        result = 8'sd127;
      end else if (value < -20'sd128) begin
        result = -8'sd128;
      end else begin
        result = value[7:0];
      end
    end
  end

endmodule
