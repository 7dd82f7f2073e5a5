// Scan shift through the ten chains of the top netlist, partitions included
`timescale 1ps/1fs

module ofdmrx_scan_tb;

  localparam time SCAN_PERIOD = 10000;
  localparam int CHAINS = 10;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 10;

  // ports
  logic         smp_clk0;
  logic         smp_clk1;
  logic         smp_clk2;
  logic         smp_clk3;
  logic         smp_rst_n0;
  logic         smp_rst_n1;
  logic         smp_rst_n2;
  logic         smp_rst_n3;
  logic [63:0]  adc0_data;
  logic [63:0]  adc1_data;
  logic [63:0]  adc2_data;
  logic [63:0]  adc3_data;
  logic         adc0_valid;
  logic         adc1_valid;
  logic         adc2_valid;
  logic         adc3_valid;
  logic         adc0_step_fwd;
  logic         adc1_step_fwd;
  logic         adc2_step_fwd;
  logic         adc3_step_fwd;
  logic         adc0_step_bwd;
  logic         adc1_step_bwd;
  logic         adc2_step_bwd;
  logic         adc3_step_bwd;
  logic [191:0] dm_data;
  logic         dm_valid;
  logic         dm_sym_start;
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  ofdmrx dut (
    .smp_clk0      (smp_clk0),
    .smp_clk1      (smp_clk1),
    .smp_clk2      (smp_clk2),
    .smp_clk3      (smp_clk3),
    .smp_rst_n0    (smp_rst_n0),
    .smp_rst_n1    (smp_rst_n1),
    .smp_rst_n2    (smp_rst_n2),
    .smp_rst_n3    (smp_rst_n3),
    .adc0_data     (adc0_data),
    .adc1_data     (adc1_data),
    .adc2_data     (adc2_data),
    .adc3_data     (adc3_data),
    .adc0_valid    (adc0_valid),
    .adc1_valid    (adc1_valid),
    .adc2_valid    (adc2_valid),
    .adc3_valid    (adc3_valid),
    .adc0_step_fwd (adc0_step_fwd),
    .adc1_step_fwd (adc1_step_fwd),
    .adc2_step_fwd (adc2_step_fwd),
    .adc3_step_fwd (adc3_step_fwd),
    .adc0_step_bwd (adc0_step_bwd),
    .adc1_step_bwd (adc1_step_bwd),
    .adc2_step_bwd (adc2_step_bwd),
    .adc3_step_bwd (adc3_step_bwd),
    .dm_data       (dm_data),
    .dm_valid      (dm_valid),
    .dm_sym_start  (dm_sym_start),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The simulator has two states, so instead of X the functional inputs, clocks and resets included,
  // take new random values before every shift edge. A chain then passes only if shift needs none of them.
  task automatic scramble_inputs();
    {smp_clk0, smp_clk1, smp_clk2, smp_clk3} = 4'($urandom);
    {smp_rst_n0, smp_rst_n1, smp_rst_n2, smp_rst_n3} = 4'($urandom);
    adc0_data = {$urandom, $urandom};
    adc1_data = {$urandom, $urandom};
    adc2_data = {$urandom, $urandom};
    adc3_data = {$urandom, $urandom};
    {adc0_valid, adc1_valid, adc2_valid, adc3_valid} = 4'($urandom);
    {core_clk, core_rst_n, ring_clk, ring_rst_n} = 4'($urandom);
    ring_in = 8'($urandom);
  endtask

  // A fixed pseudo-random bit for each chain and position, with both runs and single bits.
  function automatic logic pattern_bit(input int chain, input int position);
    logic [31:0] hash;
    hash = position * 32'h9E3779B1 + chain * 32'h85EBCA6B + 32'h1234567;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[3];
  endfunction

  // chain figures from the trace
  int length [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  bit failed;
  int position;
  logic expected;

  initial begin
    int value;
    failed = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      length[chain] = 0;
      inversions[chain] = 0;
      if ($value$plusargs($sformatf("chain%0d_length=%%d", chain), value)) begin
        length[chain] = value;
      end
      if ($value$plusargs($sformatf("chain%0d_inversions=%%d", chain), value)) begin
        inversions[chain] = value;
      end
      if (length[chain] <= 0) begin
        $display("scan: chain %0d has length 0", chain);
        failed = 1;
      end
      if (length[chain] + PATTERN_BITS > cycles) begin
        cycles = length[chain] + PATTERN_BITS;
      end
    end
  end

  // shift
  // A bit applied before edge c leaves the last of L flops after edge c + L - 1, inverted once for
  // every flop and inverter on the way. Output bits before that show the initial state and are skipped.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    scan_in = '0;
    scramble_inputs();
    #(SCAN_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scramble_inputs();
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain] + 1;
        if (length[chain] > 0 && position >= 0) begin
          expected = pattern_bit(chain, position) ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan: chain %0d, shift %0d: scan_out %b, expected %b (bit %0d)",
                       chain, cycle + 1, scan_out[chain], expected, position);
            end
          end
        end
      end
    end

    // result
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, length %0d, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < PATTERN_BITS) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
