module scan_flush_tb #(
  parameter int CHAINS = 2,
  parameter int MARGIN = 256
);

  timeunit 1ns;
  timeprecision 10ps;

  localparam realtime PERIOD = 10ns;

  logic              clock = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int       length [CHAINS];
  bit       invert [CHAINS];
  int       cycles;
  bit       sent [CHAINS][$];
  logic     seen [CHAINS][$];
  bit [31:0] pattern [CHAINS];

  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0];
    pattern[chain] = {pattern[chain][30:0], feedback};
    return feedback;
  endfunction

  // delay and polarity at which the output follows the input, for the report
  function automatic string measure(int chain);
    for (int delay = 0; delay + 32 < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          return $sformatf("the output follows the input after %0d cycles, %s", delay,
                           polarity ? "inverted" : "not inverted");
        end
      end
    end
    return "the output never follows the input";
  endfunction

  initial begin
    int longest;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no polarity for chain %0d", chain);
      end
      pattern[chain] = 32'h1234_5679 * (chain + 1);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;

    // bit k is driven after falling edge k and taken at the next rising edge,
    // so it reaches scan_out by falling edge k + length
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
          errors++;
          first = first < 0 ? cycle : first;
        end
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: PASS, %0d flops, %0d bits compared, %s", chain, length[chain],
                 cycles - length[chain], invert[chain] ? "inverted" : "not inverted");
      end else begin
        failures++;
        $display("SCAN chain %0d: FAIL, %0d of %0d bits wrong from cycle %0d, expected %0d flops %s, %s",
                 chain, errors, cycles - length[chain], first, length[chain],
                 invert[chain] ? "inverted" : "not inverted", measure(chain));
      end
    end

    if (failures) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
