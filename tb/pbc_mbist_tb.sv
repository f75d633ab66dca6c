`timescale 1ns/1ps
module pbc_mbist_tb;

  localparam realtime PERIOD = 9.042ns;
  localparam int MEMORIES = 12;
  localparam int BIST_LIMIT = 10400;       // request to bist_done, from the interface note
  localparam int REPLY_DELAY = 9;
  localparam int READY_WAIT = 64;          // longest wait for pix_ready that is not judged a hang
  localparam int RESET_EDGES = 4;
  localparam int FILL_WORD = 77;           // word written to find each macro

  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_MEMORY_WRITE = 4'd3;
  localparam int REG_STATUS = 'h40;
  localparam int REG_BIST_RESULT = 'h41;

  // DESIGN
  logic          clk;
  logic          rst_n;
  logic          pix_valid;
  logic          pix_ready;
  logic [1023:0] pix_data;
  logic          pix_sof;
  logic          pix_cmd;
  logic          mp_valid;
  logic          mp_status;
  logic [383:0]  mp_count;
  logic [31:0]   mp_lane_valid;
  logic [31:0]   mp_sat;
  logic [15:0]   mp_tag;
  logic [23:0]   scan_out;
  logic          bist_start;
  logic          bist_done;
  logic          bist_fail;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'b0),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Inputs change and outputs are sampled at the falling edge. What is sampled there is what the
  // next rising edge, number edges + 1, sees.
  longint edges;

  initial edges = 0;
  always @(posedge clk)
    edges <= edges + 1;

  function automatic longint next_edge();
    return edges + 1;
  endfunction

  // VERDICT
  int errors;

  function automatic void fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endfunction

  // OUTPUTS BETWEEN REPLIES
  // Every falling edge after reset: no unknown output, and no output beat that the bench did not ask for.
  bit    judging;
  bit    reply_due;

  always @(negedge clk) begin
    if (judging) begin
      if ($isunknown({pix_ready, mp_valid, mp_status, bist_done, bist_fail}))
        fail($sformatf("unknown control output at edge %0d", next_edge()));
      if (mp_valid === 1'b1 && !reply_due)
        fail($sformatf("output beat at edge %0d with no reply due", next_edge()));
    end
  end

  // FAULT
  // One cell of one macro reads back stuck, through the models' stuck-cell hook. With port 0 or 1
  // the cell is stuck only in the pass that reads through that port, so only that port's compare can
  // catch it. The passes are told apart by the model's write count: each writes every word 5 times.
  int          fault_memory;
  int          fault_word;
  int          fault_bit;
  int          fault_value;
  string       fault_port;
  logic [31:0] expected_result;
  string       macro_path [MEMORIES];

  function automatic int words_of(input int memory);
    return (memory < 4) ? 256 : 512;
  endfunction

  function automatic string instance_of(input int memory);
    return (memory < 4) ? $sformatf("u_sram_m%0d.u_macro", memory) : $sformatf("u_sram_a%0d.u_macro", memory - 4);
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit read_fault();
    bit complete;
    complete = 1'b1;
    fault_memory = -1;
    fault_port = "both";
    void'($value$plusargs("fault_port=%s", fault_port));
    if (!$value$plusargs("fault_memory=%d", fault_memory))
      return 1'b1;
    if (!$value$plusargs("fault_word=%d", fault_word) || !$value$plusargs("fault_bit=%d", fault_bit)
        || !$value$plusargs("fault_value=%d", fault_value))
      complete = 1'b0;
    else if (fault_memory < 0 || fault_memory >= MEMORIES || fault_word < 0 || fault_word >= words_of(fault_memory)
             || fault_bit < 0 || fault_bit > 31 || fault_value < 0 || fault_value > 1)
      complete = 1'b0;
    else if (fault_port != "0" && fault_port != "1" && fault_port != "both")
      complete = 1'b0;
    return complete;
  endfunction

  function automatic int writes_of(input string path);
    return pbc_tb_pkg::writes.exists(path) ? pbc_tb_pkg::writes[path] : 0;
  endfunction

  // Called at every falling edge of a run
  function automatic void steer_fault();
    bit second_pass;
    if (fault_memory < 0)
      return;
    second_pass = writes_of(macro_path[fault_memory]) > 5 * words_of(fault_memory);
    case (fault_port)
      "0": pbc_tb_pkg::stuck_enable = !second_pass;
      "1": pbc_tb_pkg::stuck_enable = second_pass;
      default: pbc_tb_pkg::stuck_enable = 1'b1;
    endcase
  endfunction

  // PACKETS
  logic [7:0] next_tag;

  function automatic logic [63:0] command_word(input logic [3:0] opcode, input int memory, input int address,
                                               input logic [31:0] data, input logic [7:0] tag);
    return {data, 7'b0, 9'(address), tag, 4'(memory), opcode};
  endfunction

  task automatic wait_ready(input string what);
    longint start;
    start = next_edge();
    while (pix_ready !== 1'b1) begin
      if (next_edge() - start > READY_WAIT) begin
        fail($sformatf("pix_ready stayed low for %0d cycles %s", READY_WAIT, what));
        finish();
      end
      @(negedge clk);
    end
  endtask

  // Offers the command until it is accepted, then checks that its reply, and no other beat, comes
  // exactly REPLY_DELAY edges after the acceptance edge.
  task automatic command(input logic [63:0] word, output logic [63:0] reply);
    longint accepted;
    longint seen;
    wait_ready("before a command");
    pix_data = '0;
    pix_data[63:0] = word;
    pix_cmd = 1'b1;
    pix_valid = 1'b1;
    accepted = next_edge();
    @(negedge clk);
    pix_valid = 1'b0;
    pix_cmd = 1'b0;
    pix_data = '0;
    repeat (REPLY_DELAY - 2)
      @(negedge clk);
    reply_due = 1'b1;
    @(negedge clk);
    seen = next_edge();
    if (seen != accepted + REPLY_DELAY)
      fail($sformatf("bench out of step: reply sampled at edge %0d, accepted at %0d", seen, accepted));
    if (mp_valid !== 1'b1 || mp_status !== 1'b1)
      fail($sformatf("no reply at edge %0d for the command %h accepted at edge %0d", seen, word, accepted));
    else if (mp_lane_valid !== '0 || mp_sat !== '0 || mp_tag !== '0 || mp_count[383:64] !== '0)
      fail($sformatf("reply at edge %0d carries more than its 64 bits", seen));
    reply = mp_count[63:0];
    #(PERIOD / 4);
    reply_due = 1'b0;
    if (reply[31:0] !== {3'b0, 1'b0, 3'b0, word[24:0]})
      fail($sformatf("reply %h does not echo the command %h", reply, word));
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    logic [63:0] reply;
    command(command_word(OP_READ, 0, address, '0, next_tag), reply);
    next_tag++;
    data = reply[63:32];
  endtask

  // Writes one word of the memory by packet and takes the macro model that it reached as the macro of
  // that memory number. The instance name must carry the same number.
  task automatic find_macro(input int memory);
    logic [63:0] reply;
    logic [31:0] data;
    data = 32'h5A00_0000 | 32'(memory);
    pbc_tb_pkg::last_write_path = "";
    command(command_word(OP_MEMORY_WRITE, memory, FILL_WORD, data, next_tag), reply);
    next_tag++;
    macro_path[memory] = pbc_tb_pkg::last_write_path;
    if (reply[63:32] !== data)
      fail($sformatf("the reply to the write of memory %0d carries %h, not the write data", memory, reply[63:32]));
    if (macro_path[memory] == "" || pbc_tb_pkg::last_write_word != FILL_WORD || pbc_tb_pkg::last_write_data !== data)
      fail($sformatf("the write of memory %0d reached no macro model", memory));
    else if (!contains(macro_path[memory], instance_of(memory)))
      fail($sformatf("memory %0d is written in %s, not in %s", memory, macro_path[memory], instance_of(memory)));
    for (int other = 0; other < memory; other++)
      if (macro_path[other] == macro_path[memory])
        fail($sformatf("memories %0d and %0d write the same macro", other, memory));
    $display("macro %0d: %s", memory, macro_path[memory]);
  endtask

  // RESET
  task automatic reset();
    rst_n = 1'b0;
    repeat (RESET_EDGES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    judging = 1'b1;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after reset", bist_done, bist_fail));
    wait_ready("after reset");
  endtask

  // BIST RUN
  // The request is the edge that samples bist_start = 1. The run counts from there to the first edge
  // that sees bist_done = 1. bist_done of an earlier run must be low by the second edge after the
  // request, and pix_ready from then until the end, so that a start registered at the pin still passes.
  longint run_cycles;

  task automatic run_bist(input string name);
    longint request;
    longint seen;
    bit     dropped;

    pbc_tb_pkg::writes.delete();
    pbc_tb_pkg::port0_reads.delete();
    pbc_tb_pkg::port1_reads.delete();
    pbc_tb_pkg::ones_written.delete();
    pbc_tb_pkg::zeros_written.delete();
    pbc_tb_pkg::counting = 1'b1;
    steer_fault();

    wait_ready("before the BIST request");
    bist_start = 1'b1;
    request = next_edge();
    @(negedge clk);
    bist_start = 1'b0;
    dropped = 1'b0;
    forever begin
      steer_fault();
      @(negedge clk);
      seen = next_edge();
      if (seen >= request + 2) begin
        if (pix_ready !== 1'b0)
          fail($sformatf("pix_ready high at edge %0d, %0d after the BIST request", seen, seen - request));
        if (!dropped && bist_done !== 1'b0)
          fail($sformatf("bist_done still high %0d edges after the request", seen - request));
        dropped = 1'b1;
      end
      if (dropped && bist_done === 1'b1)
        break;
      if (seen - request > 2 * BIST_LIMIT) begin
        fail($sformatf("%s: bist_done did not rise within %0d cycles", name, 2 * BIST_LIMIT));
        finish();
      end
    end
    run_cycles = seen - request;
    pbc_tb_pkg::counting = 1'b0;
    pbc_tb_pkg::stuck_enable = 1'b0;
    $display("%s: bist_done rose %0d cycles after the request, bist_fail %b", name, run_cycles, bist_fail);
    if (run_cycles > BIST_LIMIT)
      fail($sformatf("%s: BIST took %0d cycles, limit %0d", name, run_cycles, BIST_LIMIT));
    if (bist_fail !== (expected_result != 0))
      fail($sformatf("%s: bist_fail %b, expected %b", name, bist_fail, expected_result != 0));
  endtask

  // March C- writes every word 5 times and reads it 5 times in each pass: port 0 alone, then port 1
  // reading and port 0 writing. Nothing else runs, so the counts are exact.
  function automatic void check_march(input string name);
    string       path;
    int          words;
    int          port0_reads;
    int          port1_reads;
    logic [31:0] ones;
    logic [31:0] zeros;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      path = macro_path[memory];
      words = words_of(memory);
      port0_reads = pbc_tb_pkg::port0_reads.exists(path) ? pbc_tb_pkg::port0_reads[path] : 0;
      port1_reads = pbc_tb_pkg::port1_reads.exists(path) ? pbc_tb_pkg::port1_reads[path] : 0;
      ones = pbc_tb_pkg::ones_written.exists(path) ? pbc_tb_pkg::ones_written[path] : '0;
      zeros = pbc_tb_pkg::zeros_written.exists(path) ? pbc_tb_pkg::zeros_written[path] : '0;
      if (writes_of(path) != 10 * words || port0_reads != 5 * words || port1_reads != 5 * words)
        fail($sformatf("%s: memory %0d had %0d writes, %0d port 0 reads and %0d port 1 reads, expected %0d, %0d, %0d",
                       name, memory, writes_of(path), port0_reads, port1_reads, 10 * words, 5 * words, 5 * words));
      if (ones !== '1 || zeros !== '1)
        fail($sformatf("%s: memory %0d written with ones in %h and zeros in %h only", name, memory, ones, zeros));
    end
  endfunction

  // The result pins hold, and BIST_RESULT and STATUS read by packet agree with the expectation.
  task automatic check_result(input string name);
    logic [31:0] result;
    logic [31:0] status;
    bit          fail_pin;
    fail_pin = bist_fail;
    read_register(REG_BIST_RESULT, result);
    read_register(REG_STATUS, status);
    $display("%s: BIST_RESULT %03h, expected %03h", name, result, expected_result);
    if (result !== expected_result)
      fail($sformatf("%s: BIST_RESULT %h, expected %h", name, result, expected_result));
    for (int memory = 0; memory < MEMORIES; memory++)
      $display("%s: memory %0d %s %s", name, memory, instance_of(memory), result[memory] ? "failed" : "passed");
    if (status[6:4] !== {expected_result != 0, 2'b10})
      fail($sformatf("%s: STATUS %h, expected BIST fail %b, done 1, running 0", name, status, expected_result != 0));
    if (bist_done !== 1'b1 || bist_fail !== fail_pin)
      fail($sformatf("%s: bist_done %b and bist_fail %b did not hold after the run", name, bist_done, bist_fail));
  endtask

  task automatic finish();
    if (errors == 0)
      $display("MBIST PASS");
    else
      $error("MBIST FAIL: %0d errors", errors);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b1;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_sof = 1'b0;
    pix_cmd = 1'b0;
    bist_start = 1'b0;
    errors = 0;
    judging = 1'b0;
    reply_due = 1'b0;
    next_tag = 8'd1;
    pbc_tb_pkg::stuck_enable = 1'b0;
    pbc_tb_pkg::counting = 1'b0;

    if (!read_fault()) begin
      fail("incomplete or out-of-range fault plusargs");
      finish();
    end
    expected_result = (fault_memory < 0) ? 32'h0 : 32'h1 << fault_memory;
    void'($value$plusargs("expect_result=%h", expected_result));

    @(negedge clk);
    reset();
    for (int memory = 0; memory < MEMORIES; memory++)
      find_macro(memory);

    if (fault_memory >= 0) begin
      pbc_tb_pkg::stuck_path = macro_path[fault_memory];
      pbc_tb_pkg::stuck_word = fault_word;
      pbc_tb_pkg::stuck_bit = fault_bit;
      pbc_tb_pkg::stuck_value = 1'(fault_value);
      $display("fault: memory %0d (%s) word %0d bit %0d stuck at %0d, port %s", fault_memory, instance_of(fault_memory),
               fault_word, fault_bit, fault_value, fault_port);
    end

    run_bist("run");
    check_march("run");
    check_result("run");

    // After a failing run the same block, with the fault gone, must pass a second run.
    if (fault_memory >= 0 && $test$plusargs("rerun")) begin
      fault_memory = -1;
      expected_result = 0;
      run_bist("rerun");
      check_march("rerun");
      check_result("rerun");
    end

    $display("cycles from request to bist_done: %0d", run_cycles);
    finish();
  end

endmodule
