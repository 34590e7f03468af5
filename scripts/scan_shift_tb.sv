`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 50.0;
  localparam int PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes its scan data, and the resets come
  // from the ports through the synchronizer bypass.
  upe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_rst_n (ctl_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  int lengths [CHAINS];
  int longest;
  int seed;
  logic [CHAINS-1:0] pattern [$];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain])) $fatal(1, "no +length%0d given", chain);
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    void'($urandom(seed));

    // SHIFT
    // A bit driven before edge k leaves a chain of L flops at scan_out after edge k + L - 1, where it is
    // read on the falling edge before the next bit goes in.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = shift - lengths[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS && scan_out[chain] !== pattern[bit_index][chain]) begin
          if (wrong[chain] == 0) first_wrong[chain] = bit_index;
          wrong[chain]++;
        end
      end
      pattern.push_back(CHAINS'($urandom));
      scan_in = pattern[shift];
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        failed++;
        $display("FAIL chain %0d of %0d flops: %0d of %0d bits wrong, first at bit %0d", chain, lengths[chain],
                 wrong[chain], PATTERN_BITS, first_wrong[chain]);
      end
      else begin
        $display("PASS chain %0d of %0d flops: %0d bits shifted through", chain, lengths[chain], PATTERN_BITS);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
