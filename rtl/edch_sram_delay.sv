// Two-port 256x16 delay-line SRAM with its clock gates and read capture registers.
module edch_sram_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_enable, // low while the core reset is about to assert
  input  logic        a_enable,      // from a register, access at the next edge
  input  logic        a_write,       // from a register
  input  logic [7:0]  a_address,     // from a register
  input  logic [15:0] a_write_data,  // from a register
  input  logic        b_enable,      // from a register, read at the next edge
  input  logic [7:0]  b_address,     // from a register
  output logic [15:0] a_read_data,
  output logic [15:0] b_read_data
);

  logic        a_macro_enable;
  logic        b_macro_enable;
  logic        a_clk;
  logic        b_clk;
  logic        capture_clk;
  logic        read_pending;
  logic [15:0] a_macro_data;
  logic [15:0] b_macro_data;

  // MACRO CLOCKS
  assign a_macro_enable = a_enable & memory_enable;
  assign b_macro_enable = b_enable & memory_enable;

  edch_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_macro_enable),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  edch_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_macro_enable),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  // MACRO
  // A_REN is tied high, so a write is a write-through that the capture registers ignore.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (1'b1),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_address),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_data),
    .B_BM        (16'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (a_enable & ~a_write) | b_enable;
    end
  end

  edch_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Read data arrives late in the cycle, so nothing sits between the macro and these registers.
  always_ff @(posedge capture_clk) begin
    a_read_data <= a_macro_data;
    b_read_data <= b_macro_data;
  end

  // The macro has no collision logic, and a read of the word being written returns
  // undefined data.
  property read_apart_from_write;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (a_enable & a_write & b_enable) |-> (b_address != a_address);
  endproperty

  assert property (read_apart_from_write);

  // The macro's input registers may take the reset only while its clock is stopped,
  // since a reset between edges changes them inside the macro's setup and hold window.
  reset_while_stopped : assert property (@(negedge rst_n) (a_macro_enable | b_macro_enable) !== 1'b1);

endmodule
