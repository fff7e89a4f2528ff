// Long scrambling code generator shared by every finger.
module edch_long_code (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         chip_go,
  input  logic         chip_zero,
  input  logic         chip_even,
  input  logic [2:0]   subframe,
  input  logic [124:0] cfg_xstate,

  output logic         code_a,  // c1 of the chip, 1 means -1
  output logic         code_s   // s of the chip, 1 means -1
);

  // The y states at frame chips 7680 x sf follow from the y recursion of the
  // specification (Long scrambling code), and model/edch_rx.py --ystate prints them.
  localparam logic [24:0] YSTATE0 = 25'h1FFFFFF;
  localparam logic [24:0] YSTATE1 = 25'h012D945;
  localparam logic [24:0] YSTATE2 = 25'h0AB8459;
  localparam logic [24:0] YSTATE3 = 25'h1430CF2;
  localparam logic [24:0] YSTATE4 = 25'h044474A;

  logic        code_clk;
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic        pair_bit;      // c2 of the even chip of the pair
  logic [24:0] x_chip;
  logic [24:0] y_chip;
  logic [24:0] x_load;
  logic [24:0] y_load;
  logic        c2_chip;

  // SUBFRAME START
  always_comb begin
    case (subframe)
      3'd1: begin
        x_load = cfg_xstate[49:25];
        y_load = YSTATE1;
      end
      3'd2: begin
        x_load = cfg_xstate[74:50];
        y_load = YSTATE2;
      end
      3'd3: begin
        x_load = cfg_xstate[99:75];
        y_load = YSTATE3;
      end
      3'd4: begin
        x_load = cfg_xstate[124:100];
        y_load = YSTATE4;
      end
      default: begin
        x_load = cfg_xstate[24:0];
        y_load = YSTATE0;
      end
    endcase
  end

  assign x_chip  = chip_zero ? x_load : x_state;
  assign y_chip  = chip_zero ? y_load : y_state;
  assign c2_chip = x_chip[4] ^ x_chip[7] ^ x_chip[18] ^ y_chip[4] ^ y_chip[6] ^ y_chip[17];

  // SEQUENCES
  edch_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (chip_go),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    x_state <= {x_chip[3] ^ x_chip[0], x_chip[24:1]};
    y_state <= {y_chip[3] ^ y_chip[2] ^ y_chip[1] ^ y_chip[0], y_chip[24:1]};
  end

  // CHIP CODE
  // The odd chip of a pair takes the c2 bit of the even chip with the sign flipped.
  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_a   <= 1'b0;
      code_s   <= 1'b0;
      pair_bit <= 1'b0;
    end else begin
      code_a <= x_chip[0] ^ y_chip[0];
      if (chip_even) begin
        pair_bit <= c2_chip;
        code_s   <= c2_chip;
      end else begin
        code_s   <= ~pair_bit;
      end
    end
  end

endmodule
