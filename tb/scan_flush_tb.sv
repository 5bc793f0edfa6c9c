// Scan shift test of a gate-level netlist. Every chain takes a known stream from its
// scan_in, which must leave scan_out delayed by exactly the chain's length in cycles and
// inverted when the length is odd, since each flop passes on its inverted output.
`timescale 1ns / 1ps

module scan_flush_tb #(
  parameter int CHAINS = 16,
  parameter int EXTRA_CYCLES = 128
);

  localparam time PERIOD = 10ns;

  // Shift mode. The functional inputs are left open, so an unknown that leaks from them
  // into a chain fails the test.
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  rx_deaggregator dut (
    .scan_mode(1'b1),
    .scan_enable(1'b1),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_clk(1'b0),
    .txf_clk(1'b0),
    .core_reset_n(1'b1),
    .txf_reset_n(1'b1)
  );

  // Read-pointer synchronizer
  // The shift-mode constraints take the hold check off the D pins of these first stages, since
  // they capture their scan input while the chains shift. Each shift edge checks that.
  int pointer_edges = 0;
  int pointer_unlike = 0;
  int pointer_wrong = 0;

  `define SCAN_FLUSH_TAKES_SI(BIT, STAGE) \
    always @(posedge scan_clk) begin \
      automatic logic scan_input = STAGE.SI; \
      automatic logic data_input = STAGE.D; \
      #1; \
      pointer_edges++; \
      if (data_input !== scan_input) pointer_unlike++; \
      if (STAGE.QN !== !scan_input) begin \
        pointer_wrong++; \
        $error("SCAN FLUSH FAIL: u_read_gray_sync.g_bit[%0d].u_first took D, not SI, while shifting", BIT); \
      end \
    end

  `SCAN_FLUSH_TAKES_SI(0, dut.\u_ack_crossing.u_read_gray_sync.g_bit[0].u_first )
  `SCAN_FLUSH_TAKES_SI(1, dut.\u_ack_crossing.u_read_gray_sync.g_bit[1].u_first )
  `SCAN_FLUSH_TAKES_SI(2, dut.\u_ack_crossing.u_read_gray_sync.g_bit[2].u_first )
  `SCAN_FLUSH_TAKES_SI(3, dut.\u_ack_crossing.u_read_gray_sync.g_bit[3].u_first )

  int lengths[CHAINS];
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];

  function automatic logic bit_of(logic [CHAINS-1:0] word, int chain);
    return word[chain];
  endfunction

  function automatic bit reproduces(int chain, int delay, bit invert, int cycles);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (bit_of(seen[cycle], chain) !== (bit_of(sent[cycle - delay], chain) ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int chains;
    int longest;
    int flush_cycles;
    int cycles;
    int failed;
    logic [31:0] state[CHAINS];
    logic [CHAINS-1:0] word;
    int length;
    bit invert;
    int wrong;
    int unknown;
    string verdict;

    // Chain lengths (+chains=N, +length_I=L)
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FLUSH FAIL: +chains must give the %0d chains of scan_in", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length) || length < 1) begin
        $fatal(1, "SCAN FLUSH FAIL: no length for chain %0d (+length_%0d)", chain, chain);
      end
      lengths[chain] = length;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // Stream: a flush of 0011 through the longest chain, then a pseudo-random part as long
    // again plus EXTRA_CYCLES, with its own xorshift generator for each chain
    flush_cycles = longest;
    cycles = 2 * longest + EXTRA_CYCLES;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * chain;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < flush_cycles) begin
          word[chain] = cycle[1];
        end else begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          word[chain] = state[chain][0];
        end
      end
      sent[cycle] = word;
    end
    $display("scan flush: %0d chains, %0d shift cycles (%0d flush, %0d pseudo-random)",
             CHAINS, cycles, flush_cycles, cycles - flush_cycles);

    // Shift: scan_out is sampled while the clock is low, before the cycle's rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = sent[cycle];
      #(PERIOD / 4);
      seen[cycle] = scan_out;
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end
    $display("scan flush: %0d of %0d scan outputs were unknown before the first clock",
             $countbits(seen[0], 1'bx, 1'bz), CHAINS);

    // Each chain from its own length on
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = lengths[chain];
      invert = length[0];
      wrong = 0;
      unknown = 0;
      verdict = "PASS";

      for (int cycle = length; cycle < cycles; cycle++) begin
        if (bit_of(seen[cycle], chain) !== 1'b0 && bit_of(seen[cycle], chain) !== 1'b1) begin
          unknown++;
        end else if (bit_of(seen[cycle], chain) !== (bit_of(sent[cycle - length], chain) ^ invert)) begin
          wrong++;
        end
      end

      // A failing chain is searched for the delay and polarity that it does reproduce.
      if (wrong + unknown > 0) begin
        failed++;
        verdict = $sformatf("FAIL: no delay up to %0d cycles reproduces the stream", cycles - EXTRA_CYCLES);
        if (unknown > 0) begin
          verdict = "FAIL: scan_out is unknown after the flush";
        end
        for (int delay = 0; delay <= cycles - EXTRA_CYCLES; delay++) begin
          if (reproduces(chain, delay, 1'b0, cycles) || reproduces(chain, delay, 1'b1, cycles)) begin
            verdict = $sformatf("FAIL: the stream comes out after %0d cycles%s, not %0d", delay,
                                reproduces(chain, delay, 1'b1, cycles) ? " inverted" : "", length);
            break;
          end
        end
      end
      $display("chain %2d  scan_in[%0d] -> scan_out[%0d]  length %0d  checked %0d  wrong %0d  unknown %0d  %s",
               chain, chain, chain, length, cycles - length, wrong, unknown, verdict);
    end

    $display("scan flush: read-pointer synchronizer stages took SI on %0d shift edges, %0d of them with D unlike SI, %0d wrong",
             pointer_edges, pointer_unlike, pointer_wrong);
    if (pointer_wrong > 0) begin
      failed++;
    end
    if (failed > 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains do not shift as listed", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d of %0d chains shift as listed", CHAINS, CHAINS);
    end
    $finish;
  end

endmodule
