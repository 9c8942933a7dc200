`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam int MAX_BITS = 4096;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [CHAINS-1:0] first_qn;

  pdec dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "chains.svh"

  // shift clock, both domains
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // pattern: 0011 0101, then a 16-bit LFSR seeded per chain
  bit sent [CHAINS][MAX_BITS];

  function automatic void make_pattern(int chain, int count);
    logic [15:0] lfsr;
    logic [7:0]  start;
    start = 8'b0011_0101;
    lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      if (bit_index < 8) begin
        sent[chain][bit_index] = start[7 - bit_index];
      end else begin
        sent[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatches [CHAINS];

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] + EXTRA > cycles) cycles = LENGTH[chain] + EXTRA;
    end
    if (cycles > MAX_BITS) $fatal(1, "scan shift: chains of up to %0d flops exceed the pattern store", cycles - EXTRA);
    for (int chain = 0; chain < CHAINS; chain++) make_pattern(chain, cycles);

    // each flop's QN is the inverse of its SI, so a chain of odd length inverts
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0 && first_qn[chain] !== ~sent[chain][cycle - 1]) begin
          if (first_mismatches[chain] == 0)
            $display("chain %0d: first flop holds %b after shift %0d, expected %b", chain, first_qn[chain], cycle - 1, ~sent[chain][cycle - 1]);
          first_mismatches[chain]++;
        end
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0])) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: scan_out is %b after %0d shifts, expected bit %0d of the pattern (%b)", chain,
                scan_out[chain], cycle, cycle - LENGTH[chain], sent[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared at scan_out, %0d wrong, first flop %0d wrong", chain,
        LENGTH[chain], compared[chain], mismatches[chain], first_mismatches[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || first_mismatches[chain] || compared[chain] < EXTRA) begin
        $error("scan shift: FAIL");
        $finish;
      end
    end
    $display("scan shift: PASS, %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
