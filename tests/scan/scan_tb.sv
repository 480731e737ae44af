`timescale 1ns/1ps

module scan_tb;

  localparam realtime PERIOD = 10.0;  // 100 MHz shift clock
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic scan_enable = 1'b1;

  // CHAIN TABLE AND DESIGN
  `include "scan_dut.svh"

  int longest;
  int flush_cycles;
  int pattern_cycles;
  int total_cycles;
  int unsigned seed;
  string dump_file;
  string reference_file;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];
  logic [CHAINS-1:0] reference [];

  // STIMULUS
  // A 0011 flush fills every chain, then comes a random pattern of the longest chain plus
  // 64 bits, then zeros until the last pattern bit has left the longest chain.
  task automatic build_stimulus();
    logic [CHAINS-1:0] word;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTHS[32*chain +: 32] > longest) longest = CHAIN_LENGTHS[32*chain +: 32];
    end
    flush_cycles = longest;
    pattern_cycles = longest + MARGIN;
    total_cycles = flush_cycles + pattern_cycles + longest;

    seed = 32'h5ca1ab1e;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    stimulus = new[total_cycles];
    observed = new[total_cycles];
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle < flush_cycles) begin
        word = {CHAINS{cycle[1]}};
      end else if (cycle < flush_cycles + pattern_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          word[chain] = 1'($urandom);
        end
      end else begin
        word = '0;
      end
      stimulus[cycle] = word;
    end
  endtask

  // REFERENCE RUN
  // A two-state run has no unknown value. It starts every register from a random value
  // instead, so a second run from other random values is compared with the first, and a bit
  // that differs between the two is counted as unknown. An undriven net can hold the same
  // value in both runs, and then shows up as mismatches.
  task automatic read_reference(output int status);
    int file;
    int count;
    logic [CHAINS-1:0] word;
    status = 0;
    reference = new[0];
    if (!$value$plusargs("reference=%s", reference_file)) return;
    file = $fopen(reference_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL reference: cannot open %s", reference_file);
      status = 1;
      return;
    end
    reference = new[total_cycles];
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      count = $fscanf(file, "%b\n", word);
      if (count != 1) begin
        $display("SCAN FAIL reference: %s ends at cycle %0d of %0d", reference_file, cycle, total_cycles);
        status = 1;
        return;
      end
      reference[cycle] = word;
    end
    $fclose(file);
  endtask

  task automatic write_dump();
    int file;
    if (!$value$plusargs("dump=%s", dump_file)) return;
    file = $fopen(dump_file, "w");
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      $fwrite(file, "%b\n", observed[cycle]);
    end
    $fclose(file);
  endtask

  // CHECK
  // The bit driven in cycle n leaves a chain of length L in cycle n + L. Earlier outputs
  // come from the power-up state and are not checked.
  task automatic check(input int reference_status);
    logic [CHAINS-1:0] word;
    logic expected;
    logic actual;
    logic unknown;
    int length;
    int mismatches;
    int unknowns;
    int first;
    int failed;
    string lengths;
    failed = reference_status;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTHS[32*chain +: 32];
      mismatches = 0;
      unknowns = 0;
      first = -1;
      for (int cycle = length; cycle < total_cycles; cycle++) begin
        word = stimulus[cycle - length];
        expected = word[chain] ^ CHAIN_INVERTED[chain];
        word = observed[cycle];
        actual = word[chain];
        unknown = $isunknown(actual);
        if (reference.size() > 0) begin
          word = reference[cycle];
          if (word[chain] !== actual) unknown = 1'b1;
        end
        if (unknown) begin
          unknowns++;
        end else if (actual !== expected) begin
          mismatches++;
        end
        if ((unknown || actual !== expected) && first < 0) first = cycle - length;
      end
      if (mismatches > 0 || unknowns > 0) begin
        $display("SCAN FAIL chain %0d: %0d mismatches and %0d unknown bits of %0d, first at bit %0d",
                 chain, mismatches, unknowns, total_cycles - length, first);
        failed++;
      end
    end

    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths = {lengths, $sformatf(" %0d", CHAIN_LENGTHS[32*chain +: 32])};
    end
    if (failed == 0) begin
      $display("RUN PASS %s: %0d chains, lengths%s, %0d shift cycles", LEVEL, CHAINS, lengths, total_cycles);
    end else begin
      $display("RUN FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
    end
  endtask

  // SHIFT
  // Inputs change while the clock is low and outputs are sampled just before the rising edge.
  initial begin
    int reference_status;
    build_stimulus();
    read_reference(reference_status);
    scan_in = '0;
    #(PERIOD / 4);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      observed[cycle] = scan_out;
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
    write_dump();
    check(reference_status);
    $finish;
  end

endmodule
