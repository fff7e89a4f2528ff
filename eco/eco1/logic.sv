// Logic of ECO 1 over nets of the release 1.0 layout, built from spare cells.
module eco1_logic (
  input  logic start_n,            // no start marker taken
  input  logic chips_started,      // a TTI is in flight
  input  logic at_last,            // position 15,359
  input  logic chip_zero_next,
  input  logic low_clear,          // no marker, even position
  input  logic index_last,         // chip index 7,679
  input  logic started_old,        // release 1.0 next in-flight flag
  input  logic index_zero,         // chip index 0
  input  logic first_pair_old,     // release 1.0 next first-pair flag
  input  logic fill0_n,            // no close of filling bank 0
  input  logic fill1_n,            // no close of filling bank 1
  input  logic full0_old,          // release 1.0 next bank_state[0][1]
  input  logic full1_old,          // release 1.0 next bank_state[1][1]
  input  logic close_n,
  input  logic decoder_dtx,

  input  logic cut_flight,
  input  logic cut_flight_n,
  input  logic cut_ended,
  input  logic cut_ended_n,
  input  logic early_start,
  input  logic cut_decided,

  output logic cut_flight_next,
  output logic cut_ended_next,
  output logic early_start_next,
  output logic cut_decided_next,
  output logic started_next,
  output logic first_pair_next,
  output logic full0_next,
  output logic full1_next,
  output logic written_close_n,
  output logic dtx_next
);

  logic flight_end_n;

  // CUT STATE
  assign flight_end_n     = ~(index_last & low_clear);
  assign cut_flight_next  = start_n ? (cut_flight & ~chip_zero_next) : (at_last ? cut_flight : chips_started);
  assign cut_ended_next   = flight_end_n ? cut_ended : cut_flight;
  assign early_start_next = ~at_last & (~start_n | early_start);
  assign cut_decided_next = cut_ended;

  // CHANGED REGISTERS
  // Chip index 0 leaves the old first-pair term at 0, so a select serves for the OR
  assign started_next     = started_old & flight_end_n;
  assign first_pair_next  = index_zero ? early_start : first_pair_old;
  assign full0_next       = full0_old & (fill0_n | cut_ended_n);
  assign full1_next       = full1_old & (fill1_n | cut_ended_n);
  assign written_close_n  = close_n | cut_ended;
  assign dtx_next         = decoder_dtx | cut_decided;

endmodule
