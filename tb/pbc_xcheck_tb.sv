`timescale 1ns/1ps
module pbc_xcheck_tb;

  localparam realtime PERIOD = 9.042ns;
  localparam int RESET_EDGES = 2;          // the specification's minimum reset length
  localparam int FIRST_CHECKED_EDGE = 2;   // counted from the edge after rst_n rises
  localparam int TILES = 140;
  localparam int COMMAND_AFTER = 40;       // tiles before the command is offered
  localparam int DRAIN_EDGES = 24;
  localparam int MAX_EDGES = 400;

  localparam logic [63:0] STATUS_READ = {32'h0, 7'h0, 9'h040, 8'hA5, 4'h0, 4'd2};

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
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // STIMULUS
  // Inputs change at the falling edge, so each rising edge samples a settled beat.
  int edges_after_release;
  int tiles_sent;
  bit command_sent;
  bit released;

  function automatic logic [1023:0] random_tile();
    logic [1023:0] tile;
    for (int word = 0; word < 32; word++)
      tile[32*word +: 32] = $urandom;
    return tile;
  endfunction

  task automatic offer_next();
    if (!command_sent && tiles_sent == COMMAND_AFTER) begin
      pix_valid = 1'b1;
      pix_cmd = 1'b1;
      pix_sof = 1'b0;
      pix_data = {960'h0, STATUS_READ};
    end else if (tiles_sent < TILES) begin
      pix_valid = 1'b1;
      pix_cmd = 1'b0;
      pix_sof = (tiles_sent == 0);
      pix_data = random_tile();
    end else begin
      pix_valid = 1'b0;
      pix_cmd = 1'b0;
      pix_sof = 1'b0;
      pix_data = random_tile();
    end
  endtask

  initial begin
    rst_n = 1'bx;
    pix_valid = 1'b0;
    pix_cmd = 1'b0;
    pix_sof = 1'b0;
    pix_data = random_tile();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    tiles_sent = 0;
    command_sent = 1'b0;
    released = 1'b0;

    #1ns rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    offer_next();

    forever begin
      @(posedge clk);
      if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
        if (pix_cmd)
          command_sent = 1'b1;
        else
          tiles_sent++;
      end
      @(negedge clk);
      offer_next();
    end
  end

  // CHECKS
  // Each output is sampled just before the rising edge. Data outputs count only with mp_valid.
  typedef enum int {
    PIX_READY, MP_VALID, MP_STATUS, MP_LANE_VALID, MP_TAG, BIST_DONE, BIST_FAIL, MP_COUNT, MP_SAT, OUTPUTS
  } output_t;

  int first_unknown [OUTPUTS];
  int unknown_samples;
  int checked_edges;
  int beats;
  int replies;
  int first_ready;
  logic [31:0] signature;

  function automatic string output_name(output_t which);
    case (which)
      PIX_READY: return "pix_ready";
      MP_VALID: return "mp_valid";
      MP_STATUS: return "mp_status";
      MP_LANE_VALID: return "mp_lane_valid";
      MP_TAG: return "mp_tag";
      BIST_DONE: return "bist_done";
      BIST_FAIL: return "bist_fail";
      MP_COUNT: return "mp_count";
      default: return "mp_sat";
    endcase
  endfunction

  function automatic void note(output_t which, bit unknown);
    if (!unknown)
      return;
    unknown_samples++;
    if (first_unknown[which] == 0) begin
      first_unknown[which] = edges_after_release;
      $display("X on %s at edge %0d after rst_n rose, %.3f ns", output_name(which), edges_after_release, $realtime);
    end
  endfunction

  function automatic void fold(logic [31:0] value);
    signature = {signature[30:0], signature[31]} ^ value ^ 32'h9E37_79B9;
  endfunction

  initial begin
    foreach (first_unknown[which])
      first_unknown[which] = 0;
    edges_after_release = 0;
    unknown_samples = 0;
    checked_edges = 0;
    beats = 0;
    replies = 0;
    first_ready = 0;
    signature = '0;
  end

  always @(posedge clk) begin
    if (released)
      edges_after_release++;
    if (edges_after_release >= FIRST_CHECKED_EDGE) begin
      checked_edges++;
      note(PIX_READY, $isunknown(pix_ready));
      note(MP_VALID, $isunknown(mp_valid));
      note(MP_STATUS, $isunknown(mp_status));
      note(MP_LANE_VALID, $isunknown(mp_lane_valid));
      note(MP_TAG, $isunknown(mp_tag));
      note(BIST_DONE, $isunknown(bist_done));
      note(BIST_FAIL, $isunknown(bist_fail));
      note(MP_COUNT, mp_valid !== 1'b0 && $isunknown(mp_count));
      note(MP_SAT, mp_valid !== 1'b0 && $isunknown(mp_sat));
      if (pix_ready === 1'b1 && first_ready == 0)
        first_ready = edges_after_release;
      if (mp_valid === 1'b1 && mp_status === 1'b0)
        beats++;
      if (mp_valid === 1'b1 && mp_status === 1'b1)
        replies++;
      fold({pix_ready, mp_valid, mp_status, bist_done, bist_fail, 11'h0, mp_tag});
      fold(mp_lane_valid);
      if (mp_valid === 1'b1) begin
        fold(mp_sat);
        for (int word = 0; word < 12; word++)
          fold(mp_count[32*word +: 32]);
      end
    end
  end

  // END OF RUN
  initial begin
    int outputs_unknown;
    wait (released);
    while (edges_after_release < MAX_EDGES && !(tiles_sent == TILES && command_sent))
      @(posedge clk);
    repeat (DRAIN_EDGES) @(posedge clk);

    outputs_unknown = 0;
    foreach (first_unknown[which])
      if (first_unknown[which] != 0)
        outputs_unknown++;
    $display("checked %0d edges from edge %0d after rst_n rose, %0d of %0d tiles and %0d command accepted",
             checked_edges, FIRST_CHECKED_EDGE, tiles_sent, TILES, command_sent);
    $display("pix_ready first high at edge %0d, %0d macropixel beats, %0d status replies", first_ready, beats, replies);
    $display("signature %08h", signature);
    if (tiles_sent != TILES || !command_sent)
      $error("XCHECK FAIL: the stimulus was not taken");
    else if (outputs_unknown != 0)
      $error("XCHECK FAIL: %0d outputs unknown in %0d samples", outputs_unknown, unknown_samples);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
