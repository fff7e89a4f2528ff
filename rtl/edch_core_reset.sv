// Core reset synchronizer that stops the SRAM clocks one edge before the reset asserts at a clock edge.
module edch_core_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic memory_enable,  // low from the edge before the reset asserts
  output logic rst_n_out,
  output logic status_n        // low from the pin's fall until the logic leaves reset
);

  logic meta;
  logic held;
  logic memory_on;
  logic reset_n;

  // SYNCHRONIZER
  // Only the first flop is cleared by the pin. The second samples it in both
  // directions, so that every flop after it changes only at an edge.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    held <= meta;
  end

  // The reset reaches the logic only just after an edge, so no clock gate enable
  // falls as its latch closes. The SRAM clocks stop one edge earlier, so no macro
  // sees an edge while its input registers take the reset.
  always_ff @(posedge clk) begin
    memory_on <= held;
    reset_n   <= memory_on;
  end

  // Scan takes the reset straight from the pin so the tester controls it
  assign memory_enable = scan_mode | memory_on;
  assign rst_n_out     = scan_mode ? rst_n_in : reset_n;

  // The ring node sees the pin's fall also while core_clk is stopped at power-up,
  // so that it refuses core-side frames instead of waiting for an acknowledge.
  assign status_n = rst_n_in & rst_n_out;

endmodule
