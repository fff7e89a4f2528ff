`timescale 1ns/1ps

// The bench's power-up reset ends after 20 core cycles, about 240 ns at the nominal period
package nene_edch_sram_checks;
  localparam realtime CHECK_FROM_NS = 1000.0;
endpackage

// ONE PORT

// The kit's functional behaviour: a write with REN high is a write-through, the BIST pins take
// over while BIST_EN is high, and the read data holds between accesses. A clock edge is allowed
// only with an access due, so that an idle macro draws no clock power. The check starts after
// the bench's power-up reset, because until then the clock gates hold random states.
module nene_edch_sram_port #(
  parameter int ADDRESS_BITS = 11,
  parameter int DATA_BITS = 64
) (
  input                         CLK,
  input                         MEN,
  input                         WEN,
  input                         REN,
  input      [ADDRESS_BITS-1:0] ADDR,
  input      [DATA_BITS-1:0]    DIN,
  output     [DATA_BITS-1:0]    DOUT,
  input      [DATA_BITS-1:0]    BM,
  input                         BIST_CLK,
  input                         BIST_EN,
  input                         BIST_MEN,
  input                         BIST_WEN,
  input                         BIST_REN,
  input      [ADDRESS_BITS-1:0] BIST_ADDR,
  input      [DATA_BITS-1:0]    BIST_DIN,
  input      [DATA_BITS-1:0]    BIST_BM
);

  logic [DATA_BITS-1:0] memory [0:2**ADDRESS_BITS-1];
  logic [DATA_BITS-1:0] read_data;

  wire                    bist = (BIST_EN == 1'b1);
  wire                    clock = bist ? BIST_CLK : CLK;
  wire                    enable = bist ? BIST_MEN : MEN;
  wire                    write = bist ? BIST_WEN : WEN;
  wire                    read = bist ? BIST_REN : REN;
  wire [ADDRESS_BITS-1:0] address = bist ? BIST_ADDR : ADDR;
  wire [DATA_BITS-1:0]    data = bist ? BIST_DIN : DIN;
  wire [DATA_BITS-1:0]    mask = bist ? BIST_BM : BM;

  always @(posedge clock) begin
    if (enable == 1'b1 && write == 1'b1) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read == 1'b1) read_data <= (memory[address] & ~mask) | (data & mask);
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= memory[address];
    end
    if (!bist && MEN !== 1'b1 && $realtime > nene_edch_sram_checks::CHECK_FROM_NS) begin
      $error("%m: clock edge with no access (MEN %b)", MEN);
    end
  end

  assign DOUT = read_data;

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM
);

  input              A_CLK;
  input              A_MEN;
  input              A_WEN;
  input              A_REN;
  input  [10:0]    A_ADDR;
  input  [63:0]      A_DIN;
  input              A_DLY;
  output [63:0]      A_DOUT;
  input  [63:0]      A_BM;
  input              A_BIST_CLK;
  input              A_BIST_EN;
  input              A_BIST_MEN;
  input              A_BIST_WEN;
  input              A_BIST_REN;
  input  [10:0]    A_BIST_ADDR;
  input  [63:0]      A_BIST_DIN;
  input  [63:0]      A_BIST_BM;

  nene_edch_sram_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_port (
    .CLK      (A_CLK),
    .MEN      (A_MEN),
    .WEN      (A_WEN),
    .REN      (A_REN),
    .ADDR     (A_ADDR),
    .DIN      (A_DIN),
    .DOUT     (A_DOUT),
    .BM       (A_BM),
    .BIST_CLK (A_BIST_CLK),
    .BIST_EN  (A_BIST_EN),
    .BIST_MEN (A_BIST_MEN),
    .BIST_WEN (A_BIST_WEN),
    .BIST_REN (A_BIST_REN),
    .BIST_ADDR(A_BIST_ADDR),
    .BIST_DIN (A_BIST_DIN),
    .BIST_BM  (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM
);

  input              A_CLK;
  input              A_MEN;
  input              A_WEN;
  input              A_REN;
  input  [5:0]    A_ADDR;
  input  [63:0]      A_DIN;
  input              A_DLY;
  output [63:0]      A_DOUT;
  input  [63:0]      A_BM;
  input              A_BIST_CLK;
  input              A_BIST_EN;
  input              A_BIST_MEN;
  input              A_BIST_WEN;
  input              A_BIST_REN;
  input  [5:0]    A_BIST_ADDR;
  input  [63:0]      A_BIST_DIN;
  input  [63:0]      A_BIST_BM;

  nene_edch_sram_port #(.ADDRESS_BITS(6), .DATA_BITS(64)) u_port (
    .CLK      (A_CLK),
    .MEN      (A_MEN),
    .WEN      (A_WEN),
    .REN      (A_REN),
    .ADDR     (A_ADDR),
    .DIN      (A_DIN),
    .DOUT     (A_DOUT),
    .BM       (A_BM),
    .BIST_CLK (A_BIST_CLK),
    .BIST_EN  (A_BIST_EN),
    .BIST_MEN (A_BIST_MEN),
    .BIST_WEN (A_BIST_WEN),
    .BIST_REN (A_BIST_REN),
    .BIST_ADDR(A_BIST_ADDR),
    .BIST_DIN (A_BIST_DIN),
    .BIST_BM  (A_BIST_BM)
  );

endmodule

// TWO PORTS

// The two ports share one array. A write on one port and a read of the same word on the other
// in one cycle return undefined data on the real macro, which the window check below rules out.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [15:0] A_DIN;
  input         A_DLY;
  output [15:0] A_DOUT;
  input  [15:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [15:0] A_BIST_DIN;
  input  [15:0] A_BIST_BM;
  input         B_CLK;
  input         B_MEN;
  input         B_WEN;
  input         B_REN;
  input  [7:0]  B_ADDR;
  input  [15:0] B_DIN;
  input         B_DLY;
  output [15:0] B_DOUT;
  input  [15:0] B_BM;
  input         B_BIST_CLK;
  input         B_BIST_EN;
  input         B_BIST_MEN;
  input         B_BIST_WEN;
  input         B_BIST_REN;
  input  [7:0]  B_BIST_ADDR;
  input  [15:0] B_BIST_DIN;
  input  [15:0] B_BIST_BM;

  logic [15:0] memory [0:255];
  logic [15:0] a_read_data;
  logic [15:0] b_read_data;

  wire        a_bist = (A_BIST_EN == 1'b1);
  wire        a_clock = a_bist ? A_BIST_CLK : A_CLK;
  wire        a_enable = a_bist ? A_BIST_MEN : A_MEN;
  wire        a_write = a_bist ? A_BIST_WEN : A_WEN;
  wire        a_read = a_bist ? A_BIST_REN : A_REN;
  wire [7:0]  a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [15:0] a_data = a_bist ? A_BIST_DIN : A_DIN;
  wire [15:0] a_mask = a_bist ? A_BIST_BM : A_BM;

  wire        b_bist = (B_BIST_EN == 1'b1);
  wire        b_clock = b_bist ? B_BIST_CLK : B_CLK;
  wire        b_enable = b_bist ? B_BIST_MEN : B_MEN;
  wire        b_write = b_bist ? B_BIST_WEN : B_WEN;
  wire        b_read = b_bist ? B_BIST_REN : B_REN;
  wire [7:0]  b_address = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [15:0] b_data = b_bist ? B_BIST_DIN : B_DIN;
  wire [15:0] b_mask = b_bist ? B_BIST_BM : B_BM;

  always @(posedge a_clock) begin
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read == 1'b1) a_read_data <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_read_data <= memory[a_address];
    end
    if (!a_bist) take_edge(1'b0, A_MEN, A_WEN, A_ADDR);
  end

  always @(posedge b_clock) begin
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read == 1'b1) b_read_data <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_enable == 1'b1 && b_read == 1'b1) begin
      b_read_data <= memory[b_address];
    end
    if (!b_bist) take_edge(1'b1, B_MEN, B_WEN, B_ADDR);
  end

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // DELAY-LINE WINDOW
  // Every sample is written twice, antenna 0 then antenna 1 in the next cycle. After the pair of
  // an odd position come the reads of one chip, at most one for each of up to 10 fingers, all
  // of them within the 8 cycles that follow and before the next write. The accesses of an edge
  // are judged at the next edge of either port, when both ports have been sampled, so the check
  // adds no clock of its own. The cycle is the shortest time seen between two edges of port A.
  // A core reset stops the macro clocks and may cut a pair, so a pair whose second write does
  // not follow is dropped, and only a late second write is an error.
  localparam int READ_CYCLES = 8;
  localparam int MAX_READS = 10;

  localparam logic [1:0] PAIR_NONE = 2'd0;
  localparam logic [1:0] PAIR_HALF = 2'd1;
  localparam logic [1:0] PAIR_DONE = 2'd2;

  realtime edge_time = -1.0;
  realtime a_time = -1.0;
  realtime b_time = -1.0;
  realtime cycle_time = 1.0e9;
  logic a_access = 1'b0;
  logic a_writes = 1'b0;
  logic [7:0] a_word = '0;
  logic b_access = 1'b0;
  logic b_writes = 1'b0;
  logic [7:0] b_word = '0;

  logic [1:0] pair = PAIR_NONE;
  logic [6:0] position = '0;
  realtime pair_time = 0.0;
  int reads = 0;

  task automatic take_edge(input bit port_b, input logic enable, input logic write, input logic [7:0] address);
    if ($realtime != edge_time) begin
      if (edge_time > nene_edch_sram_checks::CHECK_FROM_NS) check_edge();
      edge_time = $realtime;
    end
    if (port_b) begin
      b_time = $realtime;
      b_access = enable;
      b_writes = write;
      b_word = address;
    end else begin
      if (a_time >= 0.0 && $realtime - a_time < cycle_time) cycle_time = $realtime - a_time;
      a_time = $realtime;
      a_access = enable;
      a_writes = write;
      a_word = address;
    end
    if (enable !== 1'b1 && $realtime > nene_edch_sram_checks::CHECK_FROM_NS) begin
      $error("%m: port %s clock edge with no access (%s_MEN %b)", port_b ? "B" : "A", port_b ? "B" : "A", enable);
    end
  endtask

  function automatic bit within_cycles(input realtime start, input int cycles);
    return edge_time - start < (real'(cycles) + 0.5) * cycle_time;
  endfunction

  task automatic check_read(input bit port_b, input logic [7:0] address);
    if (pair != PAIR_DONE) begin
      $error("%m: port %s reads %02h between the two writes of position %0d", port_b ? "B" : "A", address, position);
    end else if (!position[0]) begin
      $error("%m: port %s reads %02h after the writes of even position %0d", port_b ? "B" : "A", address, position);
    end else if (!within_cycles(pair_time, READ_CYCLES)) begin
      $error("%m: port %s reads %02h more than %0d cycles after the writes of position %0d", port_b ? "B" : "A", address,
             READ_CYCLES, position);
    end
    reads++;
    if (reads > MAX_READS) begin
      $error("%m: %0d reads after the writes of position %0d, more than one for each finger", reads, position);
    end
  endtask

  task automatic check_edge();
    bit a_now;
    bit b_now;

    a_now = (a_time == edge_time) && a_access === 1'b1;
    b_now = (b_time == edge_time) && b_access === 1'b1;

    if (b_now && b_writes !== 1'b0) begin
      $error("%m: port B writes at %0.3f ns", edge_time);
    end

    if (a_now && a_writes === 1'b1) begin
      if (b_now && b_word == a_word) begin
        $error("%m: port B reads address %02h in the cycle that port A writes it", a_word);
      end else if (b_now) begin
        $error("%m: port B reads %02h in the cycle that port A writes %02h", b_word, a_word);
      end
      if (pair == PAIR_HALF && !within_cycles(pair_time, 1)) pair = PAIR_NONE;
      if (!a_word[7]) begin
        if (pair == PAIR_HALF) begin
          $error("%m: antenna 0 of position %0d written in the cycle after antenna 0 of position %0d",
                 a_word[6:0], position);
        end
        pair = PAIR_HALF;
        position = a_word[6:0];
      end else begin
        if (pair != PAIR_HALF || a_word[6:0] != position) begin
          $error("%m: antenna 1 of position %0d written without antenna 0 in the cycle before", a_word[6:0]);
        end
        pair = PAIR_DONE;
        reads = 0;
      end
      pair_time = edge_time;
    end else begin
      if (a_now) check_read(1'b0, a_word);
      if (b_now) check_read(1'b1, b_word);
    end
  endtask

endmodule
