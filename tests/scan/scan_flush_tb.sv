// Scan flush testbench

module scan_flush_tb #(
  parameter int CHAINS = 2
);

  logic              core_clk;
  logic              sample_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .core_clk   (core_clk),
    .sample_clk (sample_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int unsigned seed;
  int          window;
  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          moved [CHAINS];
  int          value;

  // one bit of a chain's pattern, from a hash of chain and shift
  function automatic logic pattern(int chain, int shift);
    logic [31:0] x;
    x = seed ^ (32'(chain + 1) * 32'h9e3779b9) ^ (32'(shift) * 32'h85ebca6b);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  // Shift the chains of one clock (0 core, 1 sample) while the other clock
  // is stopped. Even bits are core chains and odd bits sample chains at both
  // levels. The clock runs for its longest chain plus the window, and each
  // chain is compared from the shift on which its first bit arrives.
  task automatic flush(input int clock);
    int               shifts;
    logic [CHAINS-1:0] held;
    logic             expected;

    shifts = 0;
    for (int i = clock; i < CHAINS; i += 2) begin
      if (length[i] + window - 1 > shifts)
        shifts = length[i] + window - 1;
    end
    $display("flush: %s, %0d shifts", clock == 0 ? "core_clk" : "sample_clk", shifts);

    held = scan_out;
    for (int s = 0; s < shifts; s++) begin
      for (int i = clock; i < CHAINS; i += 2)
        scan_in[i] = pattern(i, s);
      #2.5;
      if (clock == 0)
        core_clk = 1'b1;
      else
        sample_clk = 1'b1;
      #2.5;

      // compare once the first bit has crossed the chain
      for (int i = 0; i < CHAINS; i++) begin
        if (i % 2 == clock) begin
          if (s >= length[i] - 1) begin
            expected = pattern(i, s - length[i] + 1) ^ logic'(length[i] % 2);
            compared[i]++;
            if (scan_out[i] !== expected) begin
              if (mismatches[i] == 0)
                first_mismatch[i] = s;
              mismatches[i]++;
            end
          end
        end else if (scan_out[i] !== held[i]) begin
          moved[i]++;
        end
      end

      #2.5;
      core_clk = 1'b0;
      sample_clk = 1'b0;
      #2.5;
      if (s % 1000 == 999)
        $display("flush: %0d shifts done", s + 1);
    end
  endtask

  initial begin
    core_clk = 1'b0;
    sample_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // read the chain lengths and the compare window
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("window=%d", window))
      window = 256;
    for (int i = 0; i < CHAINS; i++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", i), value));
      length[i] = value;
      if (length[i] < 1) begin
        $display("flush: no length for chain %0d", i);
        $fatal(1);
      end
      compared[i] = 0;
      mismatches[i] = 0;
      first_mismatch[i] = -1;
      moved[i] = 0;
    end

    #20;
    flush(0);
    flush(1);

    for (int i = 0; i < CHAINS; i++)
      $display("CHAIN %0d length=%0d compared=%0d mismatches=%0d first=%0d moved=%0d",
               i, length[i], compared[i], mismatches[i], first_mismatch[i], moved[i]);
    $display("FLUSH DONE");
    $finish;
  end

endmodule
