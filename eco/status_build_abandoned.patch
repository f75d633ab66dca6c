diff -ruN a/rtl/pbc.sv b/rtl/pbc.sv
--- a/rtl/pbc.sv
+++ b/rtl/pbc.sv
@@ -163,6 +163,7 @@
   logic [11:0] bist_result;
   logic [4:0] hot_bin;
   logic [17*14-1:0] histogram;
+  logic build_abandoned;
   logic cfg_write;
   logic [CFG_ADDRESS_WIDTH-1:0] cfg_address;
   logic [CFG_DATA_WIDTH-1:0] cfg_data;
@@ -200,6 +201,7 @@
     .active_page(active_page),
     .swap_pending(swap_pending),
     .build_busy(build_busy),
+    .build_abandoned(build_abandoned),
     .bist_running(bist_running),
     .bist_done(bist_done),
     .bist_fail(bist_fail),
@@ -469,6 +471,7 @@
     .pipe_idle(pipe_idle),
     .build_busy(build_busy),
     .build_done(build_done),
+    .build_abandoned(build_abandoned),
     .hot_bin(hot_bin),
     .histogram(histogram),
     .bist_request(bist_request),
diff -ruN a/rtl/pbc_builder.sv b/rtl/pbc_builder.sv
--- a/rtl/pbc_builder.sv
+++ b/rtl/pbc_builder.sv
@@ -21,6 +21,7 @@
   // RESULTS
   output logic           build_busy,
   output logic           build_done,
+  output logic           build_abandoned,
   output logic [4:0]     hot_bin,
   output logic [17*14-1:0] histogram
 );
@@ -361,6 +362,20 @@
 
   assign build_busy = state != IDLE;
 
+  // ABANDONED FLAG
+  // column_enable follows a build from its start strobe, so it also catches a
+  // start that the abandon swallows. build_done excludes a build that took its
+  // results in the cycle before the abandon.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      build_abandoned <= 1'b0;
+    end else if (results_end) begin
+      build_abandoned <= 1'b0;
+    end else if (abandon && column_enable && !build_done) begin
+      build_abandoned <= 1'b1;
+    end
+  end
+
   // BROADCAST
   // Every signal but the read request leaves from a register.
   always_ff @(posedge build_clock or negedge rst_n) begin
diff -ruN a/rtl/pbc_config.sv b/rtl/pbc_config.sv
--- a/rtl/pbc_config.sv
+++ b/rtl/pbc_config.sv
@@ -42,6 +42,7 @@
   input  logic active_page,
   input  logic swap_pending,
   input  logic build_busy,
+  input  logic build_abandoned,
   input  logic bist_running,
   input  logic bist_done,
   input  logic bist_fail,
@@ -348,6 +349,19 @@
     end
   end
 
+  // ABANDONED BUILD IN STATUS
+  // STATUS[7] is sampled with the read and joins the reply at depth 2, so that the read data's
+  // decode into depth 1, the reply's longest path, gains no logic.
+  logic status_abandoned;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_abandoned <= 1'b0;
+    end else begin
+      status_abandoned <= register_read && register_address == REG_STATUS && build_abandoned;
+    end
+  end
+
   // REPLY PIPELINE, DEPTHS 1 TO 6
   typedef struct packed {
     logic [3:0] opcode;
@@ -405,6 +419,9 @@
         stage[d] <= stage[d-1];
       end
     end
+    if (stage_valid[1]) begin
+      stage[2].data[7] <= stage[1].data[7] | status_abandoned;
+    end
     if (stage_valid[3] && stage[3].map_read) begin
       stage[4].data <= map_read_word;
     end
diff -ruN a/rtl/pbc_memories.sv b/rtl/pbc_memories.sv
--- a/rtl/pbc_memories.sv
+++ b/rtl/pbc_memories.sv
@@ -47,6 +47,7 @@
   // MAP BUILD
   output logic           build_busy,
   output logic           build_done,
+  output logic           build_abandoned,
   output logic [4:0]     hot_bin,
   output logic [17*14-1:0] histogram,
 
@@ -141,6 +142,7 @@
     .histogram_count(histogram_count),
     .build_busy(builder_busy),
     .build_done(build_done),
+    .build_abandoned(build_abandoned),
     .hot_bin(hot_bin),
     .histogram(histogram)
   );
diff -ruN a/tb/pbc_tb.sv b/tb/pbc_tb.sv
--- a/tb/pbc_tb.sv
+++ b/tb/pbc_tb.sv
@@ -123,6 +123,7 @@
   tile_record    tiles_in_flight[$];
   reply_record_t replies_in_flight[$];
   logic [63:0]   reply_log[int];
+  longint        command_edge[int];          // acceptance edge of the last command with each tag
 
   // MONITOR STATE
   longint cycle;
@@ -930,6 +931,7 @@
     next_tag++;
     reply_log.delete(int'(tag));
     offer(beat, sof, 1);
+    command_edge[int'(tag)] = cycle;
   endtask
 
   task write_register(input int address, input logic [31:0] data);
@@ -3035,6 +3037,378 @@
     idle(20);
   endtask
 
+  // BUILD ABANDONED
+  // STATUS[7] is set by a BIST run that abandons a build and cleared by reset and by a build that
+  // takes its results. Every check of the bit below has its expected value written out, besides the
+  // model's reply.
+  logic [4:0]  held_hot_bin;                  // HOT_BIN and HISTOGRAM as last read
+  logic [13:0] held_histogram [17];
+  logic [4:0]  kept_hot_bin;                  // results that an abandon must leave in place
+  logic [13:0] kept_histogram [17];
+  logic [4:0]  frame_hot_bin;                 // results of the last build triggered
+  logic [13:0] frame_histogram [17];
+
+  function void expect_abandoned(input logic [7:0] tag, input bit expected, input string what);
+    logic [63:0] reply;
+    if (!reply_log.exists(int'(tag))) begin
+      error($sformatf("%s: no reply to the STATUS read with tag %0d", what, tag));
+      return;
+    end
+    reply = reply_log[int'(tag)];
+    if (reply[3:0] != OP_READ || reply[23:16] != 8'(REG_STATUS))
+      error($sformatf("%s: the reply with tag %0d is %h, not that of a STATUS read", what, tag, reply));
+    else if (reply[32 + 7] !== expected)
+      error($sformatf("%s: STATUS %h read at cycle %0d has bit 7 at %0d, expected %0d", what, reply[63:32],
+                      command_edge[int'(tag)], reply[32 + 7], expected));
+  endfunction
+
+  task read_abandoned(input bit expected, input string what);
+    logic [7:0] tag;
+    send_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), tag);
+    idle(REPLY_DELAY);
+    expect_abandoned(tag, expected, what);
+  endtask
+
+  // Reads with tags from 'first' on, each expected at 'earlier' up to the cycle before 'clear_edge'
+  // and at 0 from there.
+  function void expect_reads(input logic [7:0] first, input int count, input bit earlier, input longint clear_edge,
+                             input string what);
+    logic [7:0] tag;
+    for (int index = 0; index < count; index++) begin
+      tag = first + 8'(index);
+      expect_abandoned(tag, (command_edge[int'(tag)] >= clear_edge) ? 1'b0 : earlier, what);
+    end
+  endfunction
+
+  // STATUS read in each cycle from 'first_edge' to 'last_edge'
+  task read_status_span(input longint first_edge, input longint last_edge, output logic [7:0] first);
+    logic [7:0] tag;
+    if (cycle > first_edge - 1)
+      error($sformatf("the STATUS reads from cycle %0d come too late to aim", first_edge));
+    wait_cycles_until(first_edge - 1);
+    first = next_tag;
+    for (longint at_edge = first_edge; at_edge <= last_edge; at_edge++) begin
+      send_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), tag);
+      if (cycle != at_edge)
+        error($sformatf("STATUS read for cycle %0d accepted at %0d", at_edge, cycle));
+    end
+  endtask
+
+  task read_held();
+    logic [7:0] tags [17];
+    logic [7:0] tag;
+    send_command(command_word(OP_READ, 4'd0, REG_HOT_BIN, '0, 8'd0), tag);
+    for (int bin = 0; bin <= 16; bin++)
+      send_command(command_word(OP_READ, 4'd0, REG_HISTOGRAM + bin, '0, 8'd0), tags[bin]);
+    idle(REPLY_DELAY + 1);
+    held_hot_bin = reply_log.exists(int'(tag)) ? reply_log[int'(tag)][36:32] : 'x;
+    foreach (held_histogram[bin])
+      held_histogram[bin] = reply_log.exists(int'(tags[bin])) ? reply_log[int'(tags[bin])][45:32] : 'x;
+  endtask
+
+  function void keep_held();
+    kept_hot_bin = held_hot_bin;
+    kept_histogram = held_histogram;
+  endfunction
+
+  function void keep_frame();
+    frame_hot_bin = model.build_hot_bin;
+    frame_histogram = model.build_histogram;
+  endfunction
+
+  function void expect_held(input logic [4:0] hot_bin, input logic [13:0] histogram [17], input string what);
+    if (held_hot_bin !== hot_bin)
+      error($sformatf("%s: HOT_BIN reads %0d, expected %0d", what, held_hot_bin, hot_bin));
+    foreach (histogram[bin])
+      if (held_histogram[bin] !== histogram[bin]) begin
+        error($sformatf("%s: HISTOGRAM%0d reads %0d, expected %0d", what, bin, held_histogram[bin], histogram[bin]));
+        break;
+      end
+  endfunction
+
+  function void expect_reset_results(input string what);
+    logic [13:0] zeros [17];
+    foreach (zeros[bin])
+      zeros[bin] = '0;
+    expect_held(5'd0, zeros, what);
+  endfunction
+
+  // The first beat after a run reads STATUS, then the results are read.
+  task status_after_run(input bit expected, input string what);
+    int     serial;
+    longint low;
+    longint high;
+
+    wait_bist_done();
+    track_clear();
+    if (model.build_end_range(serial, low, high))
+      error($sformatf("after the run the build may have ended at %0d to %0d, so its results are unknown", low, high));
+    read_abandoned(expected, what);
+    read_held();
+  endtask
+
+  // Calibration, then the results that each abandon must leave in place
+  task abandoned_setup();
+    abandon_setup();
+    calibrate();
+    read_held();
+    keep_held();
+    read_abandoned(0, "after the calibration build");
+  endtask
+
+  // The build of a frame at levels up to 'high' is abandoned 'offset' cycles after its trigger. The
+  // STATUS reads up to the request cycle show the bit as it was before the run.
+  task abandon_build(input int high, input longint offset, input string stage, input int position, input bit earlier);
+    longint     at_edge;
+    logic [7:0] first;
+
+    send_frame(high);
+    check_results_differ();
+    at_edge = watch_trigger + offset;
+    first = next_tag;
+    abandon_at(at_edge);
+    check_aim(at_edge, stage, position);
+    status_after_run(1, $sformatf("first read after the run that abandoned the build in %s", stage));
+    expect_reads(first, 5, earlier, DRIVE_NEVER, "read up to the request cycle of the abandon");
+    expect_held(kept_hot_bin, kept_histogram, "after the abandon");
+    watching = 0;
+  endtask
+
+  // A build that runs to its end and clears the bit, with STATUS read in each cycle from four before
+  // its end to three after it. The reads before the end show the bit set and the build busy.
+  task clear_build(input int high);
+    longint      end_edge;
+    logic [7:0]  first;
+    logic [63:0] reply;
+
+    send_frame(high);
+    keep_frame();
+    watching = 0;
+    read_abandoned(1, "read while the build runs");
+    end_edge = watch_trigger + calibration_end;
+    read_status_span(end_edge - 4, end_edge + 3, first);
+    idle(REPLY_DELAY + 1);
+    expect_reads(first, 8, 1, end_edge, "read around the end of the build");
+    for (int index = 0; index < 8; index++)
+      if (reply_log.exists(int'(first + 8'(index)))) begin
+        reply = reply_log[int'(first + 8'(index))];
+        if (reply[32 + 3] != (index < 4))
+          error($sformatf("STATUS %h read at cycle %0d shows build busy at %0d", reply[63:32],
+                          end_edge - 4 + index, reply[32 + 3]));
+      end
+    read_held();
+    expect_held(frame_hot_bin, frame_histogram, "after the build that cleared the bit");
+    keep_held();
+  endtask
+
+  // A frame at levels up to 'high' whose last ambient tile is accepted 'ahead' cycles before the request
+  // cycle k+1. From 0 to 5 its build starts during the run that bist_start in cycle k requests and sets
+  // the bit 7 edges after that tile; at 6 the abandon meets the build's first HISTOGRAM cycle. STATUS is
+  // read in the cycles up to k+1 that the throttle of that tile leaves free.
+  task abandon_early(input int high, input int ahead);
+    longint     at_edge;
+    logic [7:0] first;
+    logic [7:0] tag;
+    bit         taken;
+    int         reads;
+
+    plan_levels(high);
+    repeat (7)
+      send_gates(1, 0);
+    send_planned_tile(1);
+    while (next_tile != 63)
+      send_planned_tile(0);
+    while (vif.pix_ready !== 1'b1)
+      idle(1);
+    first = next_tag;
+    if (ahead == 0) begin
+      vif.bist_start = 1;
+      send_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), tag);
+      vif.bist_start = 0;
+      at_edge = cycle + 2;
+      send_planned_tile(0);
+    end else begin
+      vif.bist_start = (ahead == 1);
+      send_planned_tile(0);
+      vif.bist_start = 0;
+      at_edge = cycle + ahead + 1;
+      drive_stop = at_edge - 1;
+      drive_bist = (ahead == 1) ? -1 : at_edge - 2;
+      while (cycle < drive_stop) begin
+        drive_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), taken);
+        if (taken)
+          command_edge[int'(next_tag - 8'd1)] = cycle;
+      end
+      drive_finish();
+    end
+    reads = int'(8'(next_tag - first));
+    if (!bist_running || bist_request != at_edge - 1)
+      error($sformatf("the bench took no request for cycle %0d from bist_start", at_edge - 1));
+    if (build_trigger != at_edge - 1 - ahead)
+      error($sformatf("the last ambient tile was accepted at cycle %0d, meant for %0d", build_trigger, at_edge - 1 - ahead));
+    start_watch();
+    watch_until = at_edge;
+    check_results_differ();
+    if (ahead < 6)
+      check_aim(at_edge, "IDLE with the build pending", ahead + 1);
+    else
+      check_aim(at_edge, "HISTOGRAM", 1);
+    status_after_run(1, $sformatf("first read after the run that abandoned the build triggered %0d cycles before its request cycle", ahead));
+    $display("NOTE %0d STATUS reads up to the request cycle", reads);
+    expect_reads(first, reads, 0, DRIVE_NEVER, "read up to the request cycle of an early abandon");
+    expect_held(kept_hot_bin, kept_histogram, "after an early abandon");
+    watching = 0;
+  endtask
+
+  // Early in the build: its first HISTOGRAM cycle, whose trigger came in cycle k-5, then builds triggered
+  // in each cycle from k-4 to k+1. A build that runs to its end clears the bit before each.
+  task run_abandoned_early();
+    abandoned_setup();
+    for (int ahead = 6; ahead >= 0; ahead--) begin
+      if (ahead < 6)
+        clear_build((ahead % 2 == 0) ? 100 : 63);
+      abandon_early(254, ahead);
+    end
+    idle(20);
+  endtask
+
+  // In the last cycle that can be abandoned: bist_start in cycle k, the build would end in cycle k+2
+  task run_abandoned_last();
+    abandoned_setup();
+    abandon_build(254, calibration_end, "RESULTS", -1, 0);
+    idle(20);
+  endtask
+
+  // Two builds that run to their end clear the bit, each after an abandon. The second has HOT_BIN read
+  // in the cycle before its end and in the cycle of its end, and STATUS around them.
+  task run_abandoned_cleared();
+    longint     end_edge;
+    logic [7:0] first;
+
+    abandoned_setup();
+    abandon_build(254, (calibration[2] + calibration[3]) / 2 - READ_SEEN, "MAP", 0, 0);
+    clear_build(100);
+    read_abandoned(0, "read after the build that cleared the bit");
+
+    abandon_build(254, (calibration[0] + calibration[1]) / 2 - READ_SEEN, "HISTOGRAM", 0, 0);
+    send_frame(63);
+    keep_frame();
+    watching = 0;
+    if (frame_hot_bin == kept_hot_bin)
+      error($sformatf("the build's hot bin %0d equals the one in place", frame_hot_bin));
+    end_edge = watch_trigger + calibration_end;
+    wait_cycles_until(end_edge - 3);
+    first = next_tag;
+    request_register(REG_STATUS);
+    request_register(REG_HOT_BIN);
+    request_register(REG_HOT_BIN);
+    request_register(REG_STATUS);
+    if (cycle != end_edge + 1)
+      error($sformatf("the reads around the end at cycle %0d ended at cycle %0d", end_edge, cycle));
+    idle(REPLY_DELAY + 1);
+    expect_abandoned(first, 1, "read in the cycle two before the end of the build");
+    expect_abandoned(first + 8'd3, 0, "read in the cycle after the end of the build");
+    if (!reply_log.exists(int'(first + 8'd1)) || reply_log[int'(first + 8'd1)][36:32] != kept_hot_bin)
+      error($sformatf("HOT_BIN read in the cycle before the end of the build is not the previous %0d", kept_hot_bin));
+    if (!reply_log.exists(int'(first + 8'd2)) || reply_log[int'(first + 8'd2)][36:32] != frame_hot_bin)
+      error($sformatf("HOT_BIN read in the cycle of the end of the build is not the new %0d", frame_hot_bin));
+    read_held();
+    expect_held(frame_hot_bin, frame_histogram, "after the second build that cleared the bit");
+    read_abandoned(0, "read after the second build that cleared the bit");
+    idle(20);
+  endtask
+
+  // After an abandon, bist_start in cycle k where the build ends in cycle k+1: the build is complete and
+  // clears the bit at its end, which the STATUS read in cycle k+1 already shows.
+  task run_abandoned_then_k1();
+    longint     at_edge;
+    longint     end_edge;
+    logic [7:0] first;
+
+    abandoned_setup();
+    abandon_build(254, calibration[1] - READ_SEEN + COUNT_CYCLES + 1 + 4, "SUMS", 5, 0);
+    send_frame(100);
+    keep_frame();
+    check_results_differ();
+    end_edge = watch_trigger + calibration_end;
+    at_edge = end_edge + 1;
+    first = next_tag;
+    abandon_at(at_edge);
+    check_aim(at_edge, "IDLE after the build ended", 1);
+    status_after_run(0, "first read after the run requested in the cycle before the end of the build");
+    expect_reads(first, 5, 1, end_edge, "read up to the request cycle, which is the end of the build");
+    expect_held(frame_hot_bin, frame_histogram, "after the build that ended in the request cycle");
+    watching = 0;
+    idle(20);
+  endtask
+
+  // Reset after an abandon, and reset in mid-traffic while a build runs with the bit set. The first beat
+  // after each reset reads STATUS.
+  task run_abandoned_reset();
+    abandoned_setup();
+    abandon_build(254, (calibration[0] + calibration[1]) / 2 - READ_SEEN, "HISTOGRAM", 0, 0);
+    apply_reset(2);
+    read_abandoned(0, "first read after the reset");
+    read_held();
+    expect_reset_results("after the reset");
+    keep_held();
+
+    write_register(REG_HOT_LIMIT, 0);
+    abandon_build(254, (calibration[2] + calibration[3]) / 2 - READ_SEEN, "MAP", 0, 0);
+    send_frame(100);
+    watching = 0;
+    while (cycle < watch_trigger + 300)
+      send_planned_tile(0);
+    read_abandoned(1, "read while the build runs with tiles");
+    while (cycle < watch_trigger + 700)
+      send_planned_tile(0);
+    apply_reset(2);
+    read_abandoned(0, "first read after the reset in the build");
+    read_held();
+    expect_reset_results("after the reset in the build");
+    write_register(REG_HOT_LIMIT, 0);
+    next_build(63);
+    read_abandoned(0, "read after the build that follows the reset");
+    idle(20);
+  endtask
+
+  // A second run with no build running or pending, and then two runs back to back, keep the bit set.
+  // After a build has cleared it, a run with no build keeps it cleared.
+  task run_abandoned_bist_idle();
+    logic [7:0] first;
+
+    abandoned_setup();
+    abandon_build(254, (calibration[2] + calibration[3]) / 2 - READ_SEEN, "MAP", 0, 0);
+    idle(40);
+    first = next_tag;
+    abandon_at(cycle + 8);
+    status_after_run(1, "first read after a run with no build");
+    expect_reads(first, 5, 1, DRIVE_NEVER, "read up to the request cycle of the run with no build");
+    expect_held(kept_hot_bin, kept_histogram, "after a run with no build");
+
+    // bist_start held across the end of a run requests the next one in the cycle in which bist_done rises
+    request_bist();
+    idle(3000);
+    vif.bist_start = 1;
+    wait_bist_done();
+    idle(2);
+    vif.bist_start = 0;
+    if (!bist_running || bist_request != bist_end_edge)
+      error("bist_start held across the end of a run did not request another in the cycle in which bist_done rose");
+    status_after_run(1, "first read after two runs back to back with no build");
+    expect_held(kept_hot_bin, kept_histogram, "after two runs back to back with no build");
+
+    // Once a build has cleared the bit, a run with no build leaves it at 0
+    clear_build(100);
+    idle(40);
+    first = next_tag;
+    abandon_at(cycle + 8);
+    status_after_run(0, "first read after a run with no build, with the bit cleared");
+    expect_reads(first, 5, 0, DRIVE_NEVER, "read up to the request cycle of the run with the bit cleared");
+    expect_held(kept_hot_bin, kept_histogram, "after a run with no build, with the bit cleared");
+    idle(20);
+  endtask
+
   // ENTRY POINT
   task run();
     vif.rst_n = 1;
@@ -3111,6 +3485,12 @@
       "stretch_results": run_stretch_abandon("results");
       "stretch_end": run_stretch_abandon("end");
       "stretch_reads": run_stretch_reads();
+      "abandoned_early": run_abandoned_early();
+      "abandoned_last": run_abandoned_last();
+      "abandoned_cleared": run_abandoned_cleared();
+      "abandoned_then_k1": run_abandoned_then_k1();
+      "abandoned_reset": run_abandoned_reset();
+      "abandoned_bist_idle": run_abandoned_bist_idle();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     idle(LATENCY_LIMIT + 4);
diff -ruN a/model/pbc_model_pkg.sv b/model/pbc_model_pkg.sv
--- a/model/pbc_model_pkg.sv
+++ b/model/pbc_model_pkg.sv
@@ -17,6 +17,7 @@
   localparam longint BUILD_COMMAND_DELAY = 2; // for each memory command accepted while a build runs
   localparam longint CYCLE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
   localparam int PREFETCH_SPAN = 16;          // tiles that may use stale words after an early pix_sof
+  localparam longint ABANDON_DELAY = 7;       // an abandon sets STATUS[7] no earlier than this after the build's trigger
 
   // REGISTER ADDRESSES
   localparam int ADDRESS_ID = 'h00;
@@ -58,6 +59,8 @@
     longint      bist_requested;              // a read in the request cycle shows the run as started
     logic [4:0]  hot_bin;
     logic [13:0] histogram[17];
+    bit          abandoned;                   // STATUS[7] before the edge of an abandon
+    longint      abandoned_edge;              // edge at which the last abandon sets STATUS[7]
 
     // PAGE STATE
     bit map_valid;
@@ -105,6 +108,7 @@
     longint      end_low;
     longint      end_high;
     longint      results_cut;
+    longint      cut_edge;                    // edge at which the abandon sets STATUS[7] if E came after results_cut
 
     // REPLY CHOICES
     // A read while the build may be ending has one reply for each range of E that it allows.
@@ -156,6 +160,7 @@
       hot_bin = '0;
       foreach (histogram[b])
         histogram[b] = '0;
+      clear_abandoned();
       active_page = 0;
       results_open = 0;
       clear_state();
@@ -166,17 +171,39 @@
     endfunction
 
     // A BIST run abandons the build from cycle 'cycle' on, so the build has ended only if E came before it.
+    // It sets STATUS[7] at that edge, or ABANDON_DELAY edges after the trigger if that is later.
     function void bist_abandon(longint cycle);
       if (!build_active)
         return;
       results_cut = cycle - 1;
+      cut_edge = (build_trigger + ABANDON_DELAY > cycle) ? build_trigger + ABANDON_DELAY : cycle;
       if (end_high <= results_cut)
         apply_build();
-      else if (end_low > results_cut)
+      else if (end_low > results_cut) begin
         results_open = 0;
+        set_abandoned();
+      end
       build_active = 0;
     endfunction
 
+    // BUILD ABANDONED
+    // A read accepted at cycle c returns STATUS[7] of cycle c + 1, so it sees a set at edge c or earlier.
+    function bit abandoned_at(longint cycle);
+      return abandoned || cycle >= abandoned_edge;
+    endfunction
+
+    // An earlier abandon's edge lies before the run that calls this, so its bit is already set.
+    function void set_abandoned();
+      if (abandoned_edge != CYCLE_NEVER)
+        abandoned = 1;
+      abandoned_edge = cut_edge;
+    endfunction
+
+    function void clear_abandoned();
+      abandoned = 0;
+      abandoned_edge = CYCLE_NEVER;
+    endfunction
+
     function void bist_end(longint cycle);
       if (build_active)
         note_ambiguity($sformatf("BIST ended at cycle %0d with no abandon of the map build started at %0d", cycle, build_start));
@@ -291,9 +318,12 @@
           foreach (histogram[b])
             histogram[b] = build_histogram[b];
           hot_bin = build_hot_bin;
+          clear_abandoned();
           results_open = 0;
-        end else if (end_low > results_cut)
+        end else if (end_low > results_cut) begin
+          set_abandoned();
           results_open = 0;
+        end
       end
       return 1;
     endfunction
@@ -386,6 +416,7 @@
       foreach (histogram[b])
         histogram[b] = build_histogram[b];
       hot_bin = build_hot_bin;
+      clear_abandoned();
       results_open = 0;
       swap_pending = 1;
       build_active = 0;
@@ -460,10 +491,12 @@
     endfunction
 
     // A read at cycle c sees the results when E <= c, and after an abandon at most what the build
-    // took before it. STATUS shows the swap pending from the cycle after E.
+    // took before it. STATUS shows the swap pending from the cycle after E, and STATUS[7] cleared
+    // from E, or after an abandon set if E came after the cut.
     function void read_choices(int address, logic [63:0] reply, longint cycle);
       logic [63:0] ended;
       logic [63:0] swapped;
+      logic [63:0] cut;
       longint      seen;
 
       if (!results_open)
@@ -476,12 +509,20 @@
         ended[36:32] = build_hot_bin;
       else if (address == ADDRESS_STATUS && build_active) begin
         ended[32 + 3] = 0;
+        ended[32 + 7] = 0;
         swapped = ended;
         swapped[32 + 2] = 1;
         add_choice(reply, seen + 1, CYCLE_NEVER);
         add_choice(ended, seen, seen);
         add_choice(swapped, 0, seen - 1);
         return;
+      end else if (address == ADDRESS_STATUS) begin
+        ended[32 + 7] = 0;
+        cut = reply;
+        cut[32 + 7] = abandoned_at(cycle) || cycle >= cut_edge;
+        add_choice(cut, results_cut + 1, CYCLE_NEVER);
+        add_choice(ended, 0, results_cut);
+        return;
       end else
         return;
       add_choice(reply, seen + 1, CYCLE_NEVER);
@@ -574,6 +615,7 @@
       value[4] = cycle >= bist_requested;
       value[5] = bist_done && cycle < bist_requested;
       value[6] = value[5] && (bist_result != 0);
+      value[7] = abandoned_at(cycle);
       value[12:8] = ambient_gate_active;
       value[23:16] = frame_length_active;
       return value;
