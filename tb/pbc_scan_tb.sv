`timescale 1ns/1ps
module pbc_scan_tb;

  localparam realtime PERIOD = 40ns;       // scan shift at 25 MHz
  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 1000;        // longest chain the specification allows
  localparam int EXTRA_STEPS = 64;         // checked beyond two chain lengths
  localparam int MIN_WINDOW = 64;          // steps a measured delay must hold for

  // DESIGN
  logic clk;
  logic rst_n;
  logic pix_valid;
  logic pix_ready;
  logic [1023:0] pix_data;
  logic pix_sof;
  logic pix_cmd;
  logic mp_valid;
  logic mp_status;
  logic [383:0] mp_count;
  logic [31:0] mp_lane_valid;
  logic [31:0] mp_sat;
  logic [15:0] mp_tag;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  pbc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_cmd(pix_cmd),
    .mp_valid(mp_valid),
    .mp_status(mp_status),
    .mp_count(mp_count),
    .mp_lane_valid(mp_lane_valid),
    .mp_sat(mp_sat),
    .mp_tag(mp_tag),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // CLOCK
  // The first rising edge comes half a period after the inputs are first driven.
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  int longest;
  int steps;

  function automatic bit read_chains();
    bit complete;
    int inverted;
    complete = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted = 0;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        $display("FAIL chain %0d: no expected length given", chain);
        complete = 1'b0;
      end else if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH) begin
        $display("FAIL chain %0d: expected length %0d is out of range", chain, expected_length[chain]);
        complete = 1'b0;
      end
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted));
      expected_inverted[chain] = inverted != 0;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    return complete;
  endfunction

  // SHIFT
  // Every step the outputs are sampled and new bits are driven, half a period before the rising
  // edge. A bit driven in step s therefore reaches scan_out in step s + length.
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  initial begin
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    bist_start = 1'b0;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_cmd = 1'b0;
    pix_data = '0;
    scan_in = '0;

    if (!read_chains()) begin
      $error("SCAN FAIL: the expected chains are incomplete");
      $finish;
    end
    steps = 3 * longest + EXTRA_STEPS;
    stimulus = new[steps];
    response = new[steps];

    for (int step = 0; step < steps; step++) begin
      response[step] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        stimulus[step][chain] = $urandom_range(1);
      scan_in = stimulus[step];
      @(posedge clk);
      #(PERIOD / 2);
    end

    check_chains();
    $finish;
  end

  // CHECKS
  // A chain must show no unknown bit once it is full, and must return its own stream delayed by
  // exactly its expected length in every later step.
  function automatic bit holds(int chain, int delay);
    for (int step = delay; step < steps; step++)
      if (response[step][chain] !== (stimulus[step - delay][chain] ^ expected_inverted[chain]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= steps - MIN_WINDOW; delay++)
      if (holds(chain, delay))
        return delay;
    return 0;
  endfunction

  task automatic check_chains();
    int failed;
    int length;
    int unknown;
    int mismatches;
    int first_bad;
    int measured;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = expected_length[chain];
      unknown = 0;
      mismatches = 0;
      first_bad = -1;
      for (int step = length; step < steps; step++) begin
        if ($isunknown(response[step][chain]))
          unknown++;
        else if (response[step][chain] !== (stimulus[step - length][chain] ^ expected_inverted[chain]))
          mismatches++;
        else
          continue;
        if (first_bad < 0)
          first_bad = step;
      end
      measured = measured_length(chain);
      if (unknown == 0 && mismatches == 0 && measured == length) begin
        $display("chain %0d: passed, length %0d, %0d steps checked", chain, length, steps - length);
      end else begin
        failed++;
        if (measured == 0)
          $display("FAIL chain %0d: expected length %0d, no delay reproduces its stream, %0d unknown and %0d wrong bits in %0d steps from step %0d",
                   chain, length, unknown, mismatches, steps - length, first_bad);
        else
          $display("FAIL chain %0d: expected length %0d, measured %0d, %0d unknown and %0d wrong bits in %0d steps from step %0d",
                   chain, length, measured, unknown, mismatches, steps - length, first_bad);
      end
    end
    $display("%0d steps of %.0f ns, longest chain %0d", steps, PERIOD, longest);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
