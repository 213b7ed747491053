diff -ruN a/rtl/sdfec_axi.sv b/rtl/sdfec_axi.sv
--- a/rtl/sdfec_axi.sv
+++ b/rtl/sdfec_axi.sv
@@ -34,6 +34,7 @@
 );
 
   localparam logic [9:0] CONTROL_WORD = 10'h000;
+  localparam logic [9:0] FREEZE_WORD = 10'h001;
   localparam logic [9:0] WEIGHT_WORD = 10'h004;
   localparam logic [9:0] ESTIMATE_WORD = 10'h00c;
   localparam logic [9:0] COUNTER_WORD = 10'h020;
@@ -63,6 +64,8 @@
   logic [31:0] read_data;
   logic [1:0]  read_status;
   logic [3:0]  control;
+  logic        freeze;
+  logic        freeze_core;
   logic [8:0]  weight_threshold [7];
   logic [7:0]  estimate_threshold [7];
   logic [31:0] table_word [16];
@@ -82,6 +85,7 @@
     logic [9:0] word;
     word = offset[11:2];
     offset_mapped = (offset[1:0] == 2'b00) & ((word == CONTROL_WORD)
+                | (word == FREEZE_WORD)
                 | (word >= WEIGHT_WORD && word < WEIGHT_WORD + 10'd7)
                 | (word >= ESTIMATE_WORD && word < ESTIMATE_WORD + 10'd7)
                 | (word >= COUNTER_WORD && word < COUNTER_WORD + 10'd4)
@@ -129,6 +133,14 @@
   end
 
   always_ff @(posedge axi_clk) begin
+    if (axi_reset) begin
+      freeze <= 1'b0;
+    end else if (write_select && write_word == FREEZE_WORD && s_axi_wstrb[0]) begin
+      freeze <= s_axi_wdata[0];
+    end
+  end
+
+  always_ff @(posedge axi_clk) begin
     for (int k = 0; k < 7; k++) begin
       if (axi_reset) begin
         weight_threshold[k] <= WEIGHT_RESET[k];
@@ -202,11 +214,17 @@
     end
   end
 
+  // the counters take an event one clk edge after it, so they are gated by a copy of FREEZE taken
+  // at the event's edge, the sample that LAST_STATUS uses. The copy runs in a core reset too.
+  always_ff @(posedge clk) begin
+    freeze_core <= freeze;
+  end
+
   // counters
   always_ff @(posedge clk) begin
     if (core_reset || clear_request[0]) begin
       codewords <= 32'd0;
-    end else if (codeword_event) begin
+    end else if (codeword_event && !freeze_core) begin
       codewords <= codewords + 32'd1;
     end
   end
@@ -214,7 +232,7 @@
   always_ff @(posedge clk) begin
     if (core_reset || clear_request[1]) begin
       failures <= 32'd0;
-    end else if (failure_event) begin
+    end else if (failure_event && !freeze_core) begin
       failures <= failures + 32'd1;
     end
   end
@@ -222,7 +240,7 @@
   always_ff @(posedge clk) begin
     if (core_reset || clear_request[2]) begin
       iterations <= 32'd0;
-    end else if (codeword_event) begin
+    end else if (codeword_event && !freeze_core) begin
       iterations <= iterations + {28'd0, iterations_event};
     end
   end
@@ -230,7 +248,7 @@
   always_ff @(posedge clk) begin
     if (core_reset || clear_request[3]) begin
       framing_errors <= 32'd0;
-    end else if (framing_event) begin
+    end else if (framing_event && !freeze_core) begin
       framing_errors <= framing_errors + 32'd1;
     end
   end
@@ -239,7 +257,7 @@
   always_ff @(posedge clk) begin
     if (core_reset) begin
       last_status <= 32'd0;
-    end else if (count_codeword) begin
+    end else if (count_codeword && !freeze) begin
       last_status <= status_word;
     end
   end
@@ -265,6 +283,9 @@
     if (read_word == CONTROL_WORD) begin
       read_value = {28'd0, control};
     end
+    if (read_word == FREEZE_WORD) begin
+      read_value = {31'd0, freeze};
+    end
     for (int k = 0; k < 7; k++) begin
       if (read_word == WEIGHT_WORD + 10'(k)) begin
         read_value = {23'd0, weight_threshold[k]};
diff -ruN a/tb/sdfec_tb.sv b/tb/sdfec_tb.sv
--- a/tb/sdfec_tb.sv
+++ b/tb/sdfec_tb.sv
@@ -28,6 +28,7 @@
 
   // register map
   localparam logic [11:0] CONTROL = 12'h000;
+  localparam logic [11:0] FREEZE = 12'h004;
   localparam logic [11:0] WEIGHT_THRESHOLD = 12'h010;
   localparam logic [11:0] ESTIMATE_THRESHOLD = 12'h030;
   localparam logic [11:0] CODEWORDS = 12'h080;
@@ -475,6 +476,10 @@
   logic [31:0] last_status = '0;
   int status_collisions = 0;
 
+  // events lost to FREEZE
+  int status_lost = 0;
+  int framing_lost = 0;
+
   // an offset off the 4-byte grid is unmapped, but one inside a core-domain word may still wait out a core reset
   function automatic bit core_range(logic [11:0] address);
     return address >= 12'h080 && address <= LAST_STATUS + 12'h3;
@@ -506,6 +511,8 @@
     writable[0] = 1'b1;
     field_mask[0] = 32'hF;
     reset_value[0] = 32'h8;
+    writable[int'(FREEZE[11:2])] = 1'b1;
+    field_mask[int'(FREEZE[11:2])] = 32'h1;
     for (int index = 0; index < 7; index++) begin
       int weight_word = int'(WEIGHT_THRESHOLD[11:2]) + index;
       int estimate_word = int'(ESTIMATE_THRESHOLD[11:2]) + index;
@@ -575,6 +582,7 @@
     bit failed_status;
     int status_count;
     int framing_events;
+    bit frozen;
 
     cycle++;
     axi_edge = axi_clk === 1'b1;
@@ -584,6 +592,9 @@
     status_count = 0;
     framing_events = 0;
 
+    // events of this edge see FREEZE as held before it
+    frozen = shadow[int'(FREEZE[11:2])][0];
+
     // core reset edges
     if (rst_n === 1'b0 && !core_in_reset) begin
       core_in_reset = 1'b1;
@@ -670,7 +681,10 @@
             status_count = int'(hd_data[3:0]);
             failed_status = !hd_data[12];
             status_accept_cycle = cycle;
-            last_status = expected[31:0];
+            if (frozen)
+              status_lost++;
+            else
+              last_status = expected[31:0];
             sent_iterations[id] = int'(hd_data[3:0]);
             sent_outcome[id] = DONE;
             done_count++;
@@ -694,6 +708,11 @@
     // counters take the events of the previous edge, then the clears of this edge
     for (int index = 0; index < 4; index++)
       count_event(index, counter_events[index]);
+    if (frozen) begin
+      framing_lost += framing_events;
+      status_accepted = 1'b0;
+      framing_events = 0;
+    end
     counter_events[0] = status_accepted ? 1 : 0;
     counter_events[1] = status_accepted && failed_status ? 1 : 0;
     counter_events[2] = status_accepted ? status_count : 0;
@@ -2043,7 +2062,8 @@
   endtask
 
   // accesses in the first cycle after a core reset
-  task automatic access_after_core_reset();
+  task automatic access_after_core_reset(logic [11:0] read_address = CODEWORDS, logic [11:0] write_address = TABLE + 12'h3C,
+                                         logic [31:0] write_data = 32'h0808_0808);
     int end_edge = core_high_edge + 3;
     logic [31:0] data;
     logic [1:0] response;
@@ -2063,14 +2083,14 @@
           note($sformatf("first LLR beat after the core reset accepted at m + %0d", 3 + first));
       end
       begin
-        axi_read(CODEWORDS, data, response, done);
+        axi_read(read_address, data, response, done);
         if (!done || response !== OKAY || ar_fire_cycle > end_edge + 6)
-          fail("the counter read offered in the first cycle after the core reset was late or failed");
+          fail($sformatf("the read of %03h offered in the first cycle after the core reset was late or failed", read_address));
       end
       begin
-        axi_write(TABLE + 12'h3C, 32'h0808_0808, 4'hF, response, done);
+        axi_write(write_address, write_data, 4'hF, response, done);
         if (!done || response !== OKAY || aw_fire_cycle > end_edge + 6)
-          fail("the write offered in the first cycle after the core reset was late or failed");
+          fail($sformatf("the write to %03h offered in the first cycle after the core reset was late or failed", write_address));
       end
     join
   endtask
@@ -2151,21 +2171,25 @@
   endtask
 
   // accesses in the first cycle after an AXI reset
-  task automatic access_after_axi_reset();
+  task automatic access_after_axi_reset(logic [11:0] write_address = WEIGHT_THRESHOLD + 12'h8,
+                                        logic [31:0] write_data = 32'h0000_0010,
+                                        logic [11:0] read_address = ESTIMATE_THRESHOLD);
     int end_edge = axi_high_edge + 2;
     logic [31:0] data;
     logic [1:0] response;
     bit done;
     fork
       begin
-        axi_write(WEIGHT_THRESHOLD + 12'h8, 32'h0000_0010, 4'hF, response, done);
+        axi_write(write_address, write_data, 4'hF, response, done);
         if (!done || aw_fire_axi != end_edge + 2)
-          fail("the write offered in the first cycle after the AXI reset was not accepted in the next");
+          fail($sformatf("the write to %03h offered in the first cycle after the AXI reset was not accepted in the next",
+                         write_address));
       end
       begin
-        axi_read(ESTIMATE_THRESHOLD, data, response, done);
+        axi_read(read_address, data, response, done);
         if (!done || ar_fire_axi != end_edge + 2)
-          fail("the read offered in the first cycle after the AXI reset was not accepted in the next");
+          fail($sformatf("the read of %03h offered in the first cycle after the AXI reset was not accepted in the next",
+                         read_address));
       end
     join
   endtask
@@ -2175,8 +2199,8 @@
     logic [31:0] value;
     logic [1:0] response;
     bit done;
-    logic [11:0] unmapped [20] = '{12'h004, 12'h008, 12'h00C, 12'h02C, 12'h04C, 12'h050, 12'h07C,
-                                   12'h094, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFF0, 12'hFFC,
+    logic [11:0] unmapped [22] = '{12'h005, 12'h006, 12'h007, 12'h008, 12'h00C, 12'h02C, 12'h04C, 12'h050,
+                                   12'h07C, 12'h094, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFF0, 12'hFFC,
                                    12'h001, 12'h002, 12'h003, 12'h013, 12'h032, 12'h13F};
 
     // reset values
@@ -2201,6 +2225,7 @@
       write_register(TABLE + 12'h8, next_random(sequence_random), 4'(strobe));
       check_register(TABLE + 12'h8);
     end
+    freeze_register();
 
     // responses held back by the master
     axi_write(TABLE, 32'hC0DE_0001, 4'hF, response, done, 5);
@@ -2239,12 +2264,40 @@
     same_edge_access(TABLE + 12'h1C, CONTROL, 32'h3333_4444);
     same_edge_access(CONTROL, CONTROL, 32'h0000_0003);
     check_register(CONTROL);
+    same_edge_access(FREEZE, FREEZE, 32'h0000_0001);
+    expect_read(FREEZE, 32'h0000_0001);
+    same_edge_access(CONTROL, FREEZE, 32'hFFFF_FFF4);
+    expect_read(FREEZE, 32'h0000_0001);
+    expect_write_response(FREEZE, 32'h0000_0000, 4'h1, OKAY);
 
     // restore, then count
     apply_configuration(WORKLOAD);
     axi_counters();
   endtask
 
+  // FREEZE bits, strobes and CONTROL
+  task automatic freeze_register();
+    logic [31:0] data [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFE, 32'h0000_0001, 32'h8000_0001, 32'h7FFF_FFFE};
+    logic [3:0] strobe [6] = '{4'hF, 4'hE, 4'h1, 4'h1, 4'h2, 4'hE};
+    logic [31:0] expected [6] = '{32'h1, 32'h1, 32'h0, 32'h1, 32'h1, 32'h1};
+
+    expect_write_response(FREEZE, 32'hFFFF_FFFE, 4'hF, OKAY);
+    expect_read(FREEZE, 32'h0);
+    foreach (data[index]) begin
+      expect_write_response(FREEZE, data[index], strobe[index], OKAY);
+      expect_read(FREEZE, expected[index]);
+    end
+    expect_write_response(FREEZE, 32'h0, 4'h1, OKAY);
+    expect_write_response(CONTROL, 32'hFFFF_FFF5, 4'hF, OKAY);
+    expect_read(CONTROL, 32'h5);
+    expect_read(FREEZE, 32'h0);
+    for (int offset = 5; offset <= 7; offset++) begin
+      expect_read(12'(offset), 32'h0, SLVERR);
+      expect_write_response(12'(offset), 32'hFFFF_FFFF, 4'hF, SLVERR);
+    end
+    expect_read(FREEZE, 32'h0);
+  endtask
+
   task automatic same_edge_access(logic [11:0] write_address, logic [11:0] read_address, logic [31:0] data);
     logic [31:0] read_data;
     logic [1:0] write_response;
@@ -2617,6 +2670,382 @@
       fail($sformatf("%0d of %0d codewords decoded", done_count, sent_count));
   endtask
 
+  // FREEZE
+  task automatic read_statistics(output logic [31:0] values [5]);
+    for (int index = 0; index < 5; index++)
+      read_register(CODEWORDS + 12'(4 * index), values[index]);
+  endtask
+
+  task automatic expect_statistics(logic [31:0] values [5], string what);
+    logic [31:0] data;
+    for (int index = 0; index < 5; index++) begin
+      read_register(CODEWORDS + 12'(4 * index), data);
+      if (data !== values[index])
+        fail($sformatf("%s: %03h reads %08h, expected %08h", what, CODEWORDS + 12'(4 * index), data, values[index]));
+    end
+  endtask
+
+  function automatic void add_status(inout logic [31:0] values [5], input int id);
+    logic [63:0] status = hd_beat(sent_expect[id], sent_index[id], HD_BEATS - 1);
+    values[0] += 32'd1;
+    values[1] += status[12] ? 32'd0 : 32'd1;
+    values[2] += 32'(status[3:0]);
+    values[4] = status[31:0];
+  endfunction
+
+  function automatic string edge_name(int offset);
+    if (offset == 0)
+      return "c";
+    return $sformatf("c %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // random upper bits
+  function automatic logic [31:0] freeze_word(bit value);
+    return (next_random(sequence_random) & 32'hFFFF_FFFE) | 32'(value);
+  endfunction
+
+  // status beat at c + offset
+  task automatic freeze_status_edge(bit value, int offset, int index);
+    logic [31:0] earlier [5];
+    logic [31:0] expected [5];
+    int id;
+    int target;
+
+    write_register(FREEZE, 32'(!value));
+    id = send(WORKLOAD, index);
+    hold_status(id);
+    read_statistics(earlier);
+    if (expected_status(id) == earlier[4])
+      fail("bench: the status beat matches LAST_STATUS");
+    axi_align();
+    target = cycle + 4;
+    fork
+      write_register(FREEZE, freeze_word(value), 4'(pick(sequence_random, 0, 15)) | 4'h1);
+      begin
+        while (cycle < target + offset - 1)
+          step();
+        hd_ready = 1'b1;
+      end
+    join
+    steps(4);
+    if (aw_fire_cycle != target || status_accept_cycle != target + offset)
+      fail("bench: the FREEZE write and the status beat did not land at the planned edges");
+    expected = earlier;
+    if (offset <= 0 ? value : !value)
+      add_status(expected, id);
+    expect_statistics(expected, $sformatf("FREEZE %0b at c, status beat at %s", value, edge_name(offset)));
+  endtask
+
+  // framing error at c + offset
+  task automatic freeze_framing_edge(bit value, int offset);
+    logic [31:0] earlier [5];
+    logic [31:0] expected [5];
+    int target;
+
+    drain();
+    write_register(FREEZE, 32'(!value));
+    read_statistics(earlier);
+    axi_align();
+    target = cycle + 4;
+    fork
+      write_register(FREEZE, freeze_word(value), 4'h1);
+      begin
+        while (cycle < target + offset - 2)
+          step();
+
+        // queued half a drive delay ahead of the LLR driver, so that the beat is offered after the next edge
+        @(posedge clk);
+        #(drive_delay / 2.0);
+        void'(send_beats(CLEAN, 0, CLEAN, 0, 0));
+      end
+    join
+    steps(4);
+    if (aw_fire_cycle != target || llr_accept_cycle != target + offset)
+      fail("bench: the FREEZE write and the framing error did not land at the planned edges");
+    expected = earlier;
+    if (offset <= 0 ? value : !value)
+      expected[3] += 32'd1;
+    expect_statistics(expected, $sformatf("FREEZE %0b at c, framing error at %s", value, edge_name(offset)));
+  endtask
+
+  // FREEZE write, clear at c + 6, status beat
+  task automatic freeze_clear_pair(bit value, int offset, int index);
+    logic [31:0] earlier [5];
+    logic [31:0] expected [5];
+    int id;
+    int target;
+    int posts;
+    int freeze_edge;
+    int clear_edge;
+
+    write_register(FREEZE, 32'(!value));
+    id = send(WORKLOAD, index);
+    hold_status(id);
+    read_statistics(earlier);
+    if (expected_status(id) == earlier[4])
+      fail("bench: the status beat matches LAST_STATUS");
+    axi_align();
+    target = cycle + 4;
+    posts = posted[WRITE];
+    fork
+      begin
+        write_register(FREEZE, freeze_word(value));
+        freeze_edge = aw_fire_cycle;
+      end
+      begin
+        wait (posted[WRITE] > posts);
+        write_register(CODEWORDS, next_random(sequence_random), 4'(pick(sequence_random, 0, 15)));
+        clear_edge = aw_fire_cycle;
+      end
+      begin
+        while (cycle < target + offset - 1)
+          step();
+        hd_ready = 1'b1;
+      end
+    join
+    steps(4);
+    if (freeze_edge != target || clear_edge != target + 6 || status_accept_cycle != target + offset)
+      fail($sformatf("bench: FREEZE write at %0d, clear at c + %0d and status beat at c + %0d, planned c, c + 6 and c + %0d",
+                     freeze_edge - target, clear_edge - target, status_accept_cycle - target, offset));
+
+    // CODEWORDS keeps the beat only if it counts after the clear acts at c + 7 and c + 8
+    expected = earlier;
+    if (offset <= 0 ? value : !value)
+      add_status(expected, id);
+    expected[0] = (offset <= 0 ? value : !value) && offset >= 8 ? 32'd1 : 32'd0;
+    expect_statistics(expected, $sformatf("FREEZE %0b at c, clear at c + 6, status beat at %s", value, edge_name(offset)));
+  endtask
+
+  // random FREEZE writes in traffic
+  task automatic freeze_traffic();
+    logic [31:0] held [5];
+    bit running = 1'b1;
+    int frozen_spells = 0;
+    int lost_before = status_lost;
+
+    fork
+      begin
+        for (int index = 0; index < 14; index++) begin
+          void'(send(WORKLOAD, index));
+          if (index % 3 == 1)
+            void'(send_beats(CLEAN, index % 4, CLEAN, 4 + index % 5, 4 + index % 5));
+        end
+        drain();
+        running = 1'b0;
+      end
+      begin
+        while (running) begin
+          steps(pick(sequence_random, 20, 300));
+          write_register(FREEZE, next_random(sequence_random), 4'(pick(sequence_random, 0, 15)));
+          if (shadow[int'(FREEZE[11:2])][0]) begin
+            read_statistics(held);
+            steps(pick(sequence_random, 200, 900));
+            expect_statistics(held, "held while frozen in traffic");
+            frozen_spells++;
+          end
+        end
+      end
+      begin
+        int round = 0;
+        while (running) begin
+          check_register(CODEWORDS + 12'(4 * (round % 5)));
+          round++;
+        end
+      end
+    join
+    write_register(FREEZE, 32'h0);
+    note($sformatf("freeze in traffic: %0d frozen spells, %0d status beats lost", frozen_spells, status_lost - lost_before));
+    if (frozen_spells == 0 || status_lost == lost_before)
+      fail("bench: no status beat was lost in a frozen spell of the traffic");
+  endtask
+
+  // clears while frozen
+  task automatic freeze_clears();
+    logic [31:0] expected [5];
+    int id;
+    int lost_before;
+
+    write_register(FREEZE, 32'h1);
+    read_statistics(expected);
+    if (expected[0] == 0 || expected[2] == 0 || expected[3] == 0)
+      fail("bench: the counters to be cleared hold 0");
+    lost_before = status_lost;
+    for (int index = 0; index < 3; index++)
+      void'(send(WORKLOAD, 14 + index));
+    void'(send_beats(CLEAN, 2, CLEAN, 7, 7));
+    void'(send(CLEAN, 3));
+    steps(700);
+    write_register(CODEWORDS, 32'h0);
+    write_register(FRAMING_ERRORS, 32'hFFFF_FFFF, 4'h0);
+    steps(400);
+    write_register(CODEWORDS + 12'h8, 32'h1234_5678, 4'h5);
+    drain();
+    if (status_lost - lost_before < 3)
+      fail("bench: the status beats around the clears were not lost to FREEZE");
+    expected[0] = 32'h0;
+    expected[2] = 32'h0;
+    expected[3] = 32'h0;
+    expect_statistics(expected, "cleared while frozen");
+
+    write_register(FREEZE, 32'h0);
+    void'(send_beats(CLEAN, 0, CLEAN, 1, 1));
+    id = send(WORKLOAD, 17);
+    drain();
+    add_status(expected, id);
+    expected[3] = 32'h1;
+    expect_statistics(expected, "counting after FREEZE is cleared");
+  endtask
+
+  // core reset with FREEZE set
+  task automatic freeze_core_reset();
+    logic [31:0] zeros [5] = '{default: '0};
+    logic [31:0] expected [5];
+    logic [31:0] data;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+    bit read_done;
+    bit write_done;
+    int read_edge;
+    int write_edge;
+    int id;
+    int lost_before;
+
+    // mid-load, FREEZE accessed during the reset
+    write_register(FREEZE, 32'h1);
+    void'(send(WORKLOAD, 18));
+    id = send(WORKLOAD, 19);
+    void'(send(WORKLOAD, 20));
+    wait_framed(id, 3000);
+    wait_beats_accepted(9);
+    lost_before = lost_count;
+    fork
+      core_reset(12, WORKLOAD, 13);
+      begin
+        steps(4);
+        fork
+          begin
+            axi_read(FREEZE, data, read_response, read_done);
+            read_edge = ar_fire_cycle;
+          end
+          begin
+            axi_write(FREEZE, 32'h1, 4'h1, write_response, write_done);
+            write_edge = aw_fire_cycle;
+          end
+        join
+      end
+    join
+    access_after_core_reset(CODEWORDS, FREEZE, 32'h1);
+    expect_lost(lost_before, "frozen mid-load");
+    if (read_edge < core_low_edge + 4 || write_edge < core_low_edge + 4 || read_edge > core_high_edge + 3
+        || write_edge > core_high_edge + 3)
+      fail("bench: the FREEZE accesses did not meet the core reset");
+    if (!read_done || read_response !== OKAY || data !== 32'h1 || !write_done || write_response !== OKAY)
+      fail("FREEZE accesses during a core reset did not complete with OKAY and FREEZE at 1");
+    expect_read(FREEZE, 32'h1);
+    expect_statistics(zeros, "after a core reset with FREEZE set");
+
+    lost_before = status_lost;
+    void'(send(CLEAN, 0));
+    void'(send_beats(CLEAN, 1, CLEAN, 2, 2));
+    void'(send(WORKLOAD, 21));
+    drain();
+    if (status_lost - lost_before < 2)
+      fail("bench: the status beats after the core reset were not lost to FREEZE");
+    expect_statistics(zeros, "frozen through traffic after a core reset");
+
+    // between codewords
+    core_reset(4, WORKLOAD, 13);
+    access_after_core_reset(FREEZE, FRAMING_ERRORS, 32'h0);
+    void'(send(CLEAN, 1));
+    drain();
+    expect_statistics(zeros, "frozen after a second core reset");
+
+    write_register(FREEZE, 32'h0);
+    id = send(WORKLOAD, 22);
+    drain();
+    expected = zeros;
+    add_status(expected, id);
+    expect_statistics(expected, "counting after FREEZE is cleared");
+  endtask
+
+  // AXI reset with FREEZE set
+  task automatic freeze_axi_reset();
+    logic [31:0] held [5];
+    logic [31:0] expected [5];
+    int first;
+
+    // readout stalled, so that no status beat meets the reset
+    write_register(FREEZE, 32'h1);
+    first = sent_count;
+    for (int index = 0; index < 4; index++)
+      void'(send(WORKLOAD, 9 + index));
+    wait_readout(first, 5);
+    hd_ready = 1'b0;
+    read_statistics(held);
+    axi_reset_assert();
+    steps(4);
+    axi_reset_release();
+    wait_axi_running();
+    access_after_axi_reset(FREEZE, 32'h0, CODEWORDS);
+    expect_read(FREEZE, 32'h0);
+    expect_statistics(held, "kept across an AXI reset");
+    hd_ready = 1'b1;
+    drain();
+    expected = held;
+    for (int id = first; id < sent_count; id++)
+      add_status(expected, id);
+    expect_statistics(expected, "counting after an AXI reset cleared FREEZE");
+
+    // in flowing traffic
+    write_register(FREEZE, 32'h1);
+    first = sent_count;
+    for (int index = 0; index < 4; index++)
+      void'(send(WORKLOAD, 2 + index));
+    wait_framed(first + 1, 5000);
+    axi_reset_assert();
+    steps(3);
+    axi_reset_release();
+    wait_axi_running();
+    access_after_axi_reset(FREEZE, 32'h1, FREEZE);
+    expect_read(FREEZE, 32'h1);
+    read_statistics(held);
+    drain();
+    expect_statistics(held, "frozen again after an AXI reset");
+    write_register(FREEZE, 32'h0);
+  endtask
+
+  task automatic run_freeze();
+    apply_configuration(WORKLOAD);
+    burst++;
+
+    // CONTROL bit 0 is not FREEZE
+    expect_read(FREEZE, 32'h0);
+    expect_write_response(CONTROL, 32'hFFFF_FFF5, 4'hF, OKAY);
+    expect_read(CONTROL, 32'h5);
+    expect_read(FREEZE, 32'h0);
+    apply_configuration(WORKLOAD);
+
+    freeze_traffic();
+    for (int offset = -1; offset <= 1; offset++) begin
+      freeze_status_edge(1'b1, offset, offset == 0 ? 9 : offset + 2);
+      freeze_status_edge(1'b0, offset, offset + 5);
+      freeze_framing_edge(1'b1, offset);
+      freeze_framing_edge(1'b0, offset);
+    end
+    freeze_clears();
+    freeze_clear_pair(1'b1, 0, 9);
+    freeze_clear_pair(1'b1, 1, 7);
+    freeze_clear_pair(1'b0, 6, 8);
+    freeze_clear_pair(1'b0, 7, 9);
+    freeze_clear_pair(1'b0, 8, 10);
+    freeze_core_reset();
+    freeze_axi_reset();
+    check_all_registers();
+    note($sformatf("FREEZE lost %0d status beats and %0d framing errors", status_lost, framing_lost));
+    if (status_lost == 0 || framing_lost == 0)
+      fail("bench: no status beat or no framing error was lost to FREEZE");
+  endtask
+
   // end of run
   function automatic void finish_run();
     $display("%s: %0d cycles, %0d codewords sent, %0d decoded and checked, %0d lost to resets, %0d dropped by framing, %0d AXI accesses",
@@ -2717,6 +3146,14 @@
     end
   end
 
+  initial begin : freeze_run
+    wait (started);
+    if (test_name == "freeze") begin
+      run_freeze();
+      run_over = 1'b1;
+    end
+  end
+
   initial begin : watchdog
     wait (watchdog_cycles > 0);
     while (cycle < watchdog_cycles)
@@ -2759,6 +3196,7 @@
       "reset_axi": watchdog_cycles = 40000;
       "axi": watchdog_cycles = 30000;
       "last_status": watchdog_cycles = 30000;
+      "freeze": watchdog_cycles = 60000;
       default: begin
         watchdog_cycles = 1000;
         fail({"unknown test ", test_name});
diff -ruN a/tests/units/tb_sdfec_axi.sv b/tests/units/tb_sdfec_axi.sv
--- a/tests/units/tb_sdfec_axi.sv
+++ b/tests/units/tb_sdfec_axi.sv
@@ -115,7 +115,7 @@
     if (offset[1:0] != 2'b00) begin
       return 1'b0;
     end
-    return word == 0 || (word >= 4 && word <= 10) || (word >= 12 && word <= 18) || (word >= 32 && word <= 36) || (word >= 64 && word <= 79);
+    return word <= 1 || (word >= 4 && word <= 10) || (word >= 12 && word <= 18) || (word >= 32 && word <= 36) || (word >= 64 && word <= 79);
   endfunction
 
   function automatic logic core_offset(logic [11:0] offset);
@@ -124,6 +124,7 @@
 
   // model of the registers and counters
   logic [3:0]  model_control;
+  logic        model_freeze;
   logic [8:0]  model_weight [7];
   logic [7:0]  model_estimate [7];
   logic [31:0] model_table [16];
@@ -149,6 +150,11 @@
   int          lost_responses;
   logic [31:0] status_ones;
   logic [31:0] status_zeros;
+  int          clk_edge = 0;
+  int          last_write_edge = -1;
+  int          last_read_edge = -1;
+  int          frozen_events;
+  int          frozen_clears;
 
   function automatic void reset_registers();
     logic [8:0] weights [7];
@@ -156,6 +162,7 @@
     weights = '{9'd4, 9'd8, 9'd16, 9'd24, 9'd32, 9'd48, 9'd64};
     estimates = '{8'd16, 8'd32, 8'd48, 8'd64, 8'd96, 8'd128, 8'd192};
     model_control = 4'd8;
+    model_freeze = 1'b0;
     for (int k = 0; k < 7; k++) begin
       model_weight[k] = weights[k];
       model_estimate[k] = estimates[k];
@@ -174,6 +181,9 @@
     if (word == 0) begin
       return {28'd0, model_control};
     end
+    if (word == 1) begin
+      return {31'd0, model_freeze};
+    end
     if (word >= 4 && word <= 10) begin
       return {23'd0, model_weight[word - 4]};
     end
@@ -198,6 +208,9 @@
     if (word == 0 && strobe[0]) begin
       model_control = data[3:0];
     end
+    if (word == 1 && strobe[0]) begin
+      model_freeze = data[0];
+    end
     if (word >= 4 && word <= 10) begin
       if (strobe[0]) begin
         model_weight[word - 4][7:0] = data[7:0];
@@ -233,6 +246,10 @@
     logic read_transfer;
     logic [31:0] read_value;
     logic [3:0] counted;
+    logic frozen;
+
+    // events of the coming edge see FREEZE as held before it, so it is taken ahead of the AXI writes
+    frozen = model_freeze;
 
     if (!axi_clk) begin
       if (checking) begin
@@ -277,9 +294,11 @@
       waiting_address = s_axi_araddr;
       if (write_transfer) begin
         writes_done++;
+        last_write_edge = clk_edge + 1;
       end
       if (read_transfer) begin
         reads_done++;
+        last_read_edge = clk_edge + 1;
       end
       if ((s_axi_awvalid && s_axi_wvalid && core_offset(s_axi_awaddr) && core_clear) || (s_axi_arvalid && core_offset(s_axi_araddr) && core_clear)) begin
         held_cycles++;
@@ -334,7 +353,13 @@
         model_counter[i] = model_counter[i] + ((i == 2) ? {28'd0, iterations_registered} : 32'd1);
       end
       counted[i] = (i == 0) ? count_codeword : (i == 1) ? count_failure : (i == 2) ? count_codeword : count_framing;
-      event_registered[i] = counted[i] & ~core_reset;
+      event_registered[i] = counted[i] & ~core_reset & ~frozen;
+      if (counted[i] && !core_reset && frozen) begin
+        frozen_events++;
+      end
+      if (clear_left[i] > 0 && frozen) begin
+        frozen_clears++;
+      end
       if (clear_left[i] > 0) begin
         clear_left[i]--;
       end else if (clear_left[i] < 0) begin
@@ -346,22 +371,34 @@
     // LAST_STATUS takes the word at the edge of the event itself, not a registered copy
     if (core_reset) begin
       model_status = 32'd0;
-    end else if (count_codeword) begin
+    end else if (count_codeword && !frozen) begin
       model_status = status_word;
     end
   end
 
-  // counter events, at random or not at all, and a status beat on request
+  // counter events, at random, on request or at planned edges
   int event_rate;
   logic        status_request;
   logic [31:0] status_value;
+  logic [31:0] planned_status [int];
+  logic [3:0]  planned_iterations [int];
+  int          planned_done = 0;
 
+  // a planned edge carries a failed status beat and a framing error
   always @(posedge clk) begin
-    count_codeword <= status_request || (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
-    status_word <= status_request ? status_value : 32'($urandom);
-    count_failure <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
-    count_framing <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
-    count_iterations <= 4'($urandom_range(1, 15));
+    logic planned;
+    clk_edge++;
+    planned = planned_status.exists(clk_edge + 1);
+    count_codeword <= status_request || planned || (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
+    status_word <= status_request ? status_value : planned ? planned_status[clk_edge + 1] : 32'($urandom);
+    count_failure <= planned || (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
+    count_framing <= planned || (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
+    count_iterations <= planned ? planned_iterations[clk_edge + 1] : 4'($urandom_range(1, 15));
+    if (planned) begin
+      planned_status.delete(clk_edge + 1);
+      planned_iterations.delete(clk_edge + 1);
+      planned_done++;
+    end
   end
 
   // master; each task starts and ends just after an axi_clk edge
@@ -476,9 +513,11 @@
 
   function automatic logic [11:0] draw_offset();
     int kind;
-    kind = $urandom_range(0, 9);
+    kind = $urandom_range(0, 10);
     if (kind == 0) begin
       return 12'h000;
+    end else if (kind == 10) begin
+      return 12'h004;
     end else if (kind == 1) begin
       return 12'h010 + 12'(4 * $urandom_range(0, 6));
     end else if (kind == 2) begin
@@ -512,6 +551,383 @@
     idle(1);
   endtask
 
+  // statistics registers
+  task automatic read_statistics(output logic [31:0] values [5]);
+    for (int i = 0; i < 5; i++) begin
+      axi_read(12'h080 + 12'(4 * i));
+      values[i] = last_rdata;
+      if (!last_complete) begin
+        error($sformatf("read of %h did not complete", 12'h080 + 12'(4 * i)));
+      end
+    end
+  endtask
+
+  task automatic expect_statistics(logic [31:0] values [5], string what);
+    for (int i = 0; i < 5; i++) begin
+      axi_read(12'h080 + 12'(4 * i));
+      if (!last_complete || last_rdata !== values[i]) begin
+        error($sformatf("%s: %h reads %h, expected %h", what, 12'h080 + 12'(4 * i), last_rdata, values[i]));
+      end
+    end
+  endtask
+
+  task automatic plan_event(int edge_number, logic [31:0] status, logic [3:0] iterations);
+    planned_status[edge_number] = status;
+    planned_iterations[edge_number] = iterations;
+  endtask
+
+  // a recorded event
+  function automatic void add_event(ref logic [31:0] values [5], input logic [31:0] status, input logic [3:0] iterations);
+    values[0] += 32'd1;
+    values[1] += 32'd1;
+    values[2] += {28'd0, iterations};
+    values[3] += 32'd1;
+    values[4] = status;
+  endfunction
+
+  // FREEZE write at c, events at c + offset
+  task automatic freeze_edge(logic value, int offset, logic [3:0] strobe = 4'b0001);
+    logic [31:0] earlier [5];
+    logic [31:0] expected [5];
+    logic [31:0] status;
+    logic [3:0] iterations;
+    logic old;
+    logic recorded;
+    int edge_c;
+
+    axi_read(12'h004);
+    old = last_rdata[0];
+    read_statistics(earlier);
+    status = $urandom;
+    iterations = 4'($urandom_range(1, 15));
+    edge_c = clk_edge + 4;
+    plan_event(edge_c + offset, status, iterations);
+    axi_write(12'h004, {31'($urandom), value}, strobe);
+    idle(3);
+    if (last_write_edge != edge_c || planned_status.size() != 0) begin
+      error($sformatf("bench: FREEZE write at edge %0d, planned at %0d", last_write_edge, edge_c));
+    end
+
+    // old value up to c, new value from c + 1
+    recorded = offset <= 0 ? !old : strobe[0] ? !value : !old;
+    expected = earlier;
+    if (recorded) begin
+      add_event(expected, status, iterations);
+    end
+    expect_statistics(expected, $sformatf("FREEZE %0b to %0b (strobe %b) at c, event at c %0s %0d", old, value, strobe,
+                                          offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+    expect_read(12'h004, {31'd0, strobe[0] ? value : old}, OKAY);
+  endtask
+
+  // two writes at the shortest spacing, with the valids held across the first response
+  task automatic write_pair(logic [11:0] first_offset, logic [31:0] first_data, logic [11:0] second_offset,
+                            logic [31:0] second_data, output int first_edge, output int second_edge);
+    int cycles;
+    logic done;
+    s_axi_awaddr = first_offset;
+    s_axi_wdata = first_data;
+    s_axi_wstrb = 4'b1111;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    cycles = 0;
+    do begin
+      done = s_axi_awready;
+      step();
+      cycles++;
+    end while (!done && cycles < 60);
+    first_edge = last_write_edge;
+    s_axi_awaddr = second_offset;
+    s_axi_wdata = second_data;
+    cycles = 0;
+    do begin
+      done = s_axi_awready;
+      step();
+      cycles++;
+    end while (!done && cycles < 60);
+    second_edge = last_write_edge;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    step();
+    s_axi_bready = 1'b0;
+    if (!done) begin
+      error("bench: the second write of a pair was not accepted");
+    end
+  endtask
+
+  // CODEWORDS reads during a pair
+  task automatic watch_codewords(int reads, int edge_c, logic [31:0] expected [int]);
+    for (int n = 0; n < reads; n++) begin
+      axi_read(12'h080);
+      if (!expected.exists(last_read_edge - edge_c)) begin
+        error($sformatf("bench: CODEWORDS read at c + %0d, outside the planned window", last_read_edge - edge_c));
+      end else if (!last_complete || last_rdata !== expected[last_read_edge - edge_c]) begin
+        error($sformatf("CODEWORDS read at c + %0d gave %h, expected %h", last_read_edge - edge_c, last_rdata,
+                        expected[last_read_edge - edge_c]));
+      end
+    end
+  endtask
+
+  // FREEZE write and CODEWORDS clear back to back
+  task automatic pair_case(logic freeze_first, logic value, int offsets [6], logic [31:0] codewords,
+                           logic [31:0] watch [int], string what);
+    logic [31:0] earlier [5];
+    logic [31:0] expected [5];
+    logic [31:0] status;
+    logic [3:0] iterations;
+    logic old;
+    int edge_c;
+    int freeze_edge_number;
+    int first_edge;
+    int second_edge;
+
+    expect_write(12'h080, 32'd0, 4'b1111, OKAY);
+    idle(2);
+    axi_read(12'h004);
+    old = last_rdata[0];
+    read_statistics(earlier);
+    edge_c = clk_edge + 4;
+    freeze_edge_number = freeze_first ? edge_c : edge_c + 6;
+    expected = earlier;
+    foreach (offsets[n]) begin
+      status = $urandom;
+      iterations = 4'($urandom_range(1, 15));
+      plan_event(edge_c + offsets[n], status, iterations);
+      if (edge_c + offsets[n] <= freeze_edge_number ? !old : !value) begin
+        add_event(expected, status, iterations);
+      end
+    end
+    expected[0] = codewords;
+    fork
+      begin
+        if (freeze_first) begin
+          write_pair(12'h004, {31'd0, value}, 12'h080, 32'd0, first_edge, second_edge);
+        end else begin
+          write_pair(12'h080, 32'd0, 12'h004, {31'd0, value}, first_edge, second_edge);
+        end
+      end
+      watch_codewords(4, edge_c, watch);
+    join
+    idle(2);
+    if (first_edge != edge_c || second_edge != edge_c + 6) begin
+      error($sformatf("%s: writes at c + %0d and c + %0d, expected c and c + 6", what, first_edge - edge_c,
+                      second_edge - edge_c));
+    end
+    if (planned_status.size() != 0) begin
+      error("bench: planned events left over");
+    end
+    expect_statistics(expected, what);
+  endtask
+
+  task automatic freeze_edges();
+    // events from c - 2 to c + 2
+    event_rate = 0;
+    for (int offset = -2; offset <= 2; offset++) begin
+      freeze_edge(1'b1, offset);
+      freeze_edge(1'b0, offset, 4'b1111);
+    end
+
+    // writes that leave FREEZE as it is
+    freeze_edge(1'b1, 1, 4'b1110);
+    freeze_edge(1'b1, 0);
+    freeze_edge(1'b0, 1, 4'b0110);
+    freeze_edge(1'b1, 1);
+    freeze_edge(1'b1, 0, 4'b1111);
+    freeze_edge(1'b1, -1, 4'b1111);
+    freeze_edge(1'b0, 2);
+    freeze_edge(1'b0, 0);
+  endtask
+
+  task automatic freeze_clears();
+    logic [31:0] statistics [5];
+    logic [31:0] watch [int];
+
+    // clears while frozen
+    event_rate = 30;
+    idle(20);
+    expect_write(12'h004, 32'h0000_0001, 4'b0001, OKAY);
+    idle(2);
+    read_statistics(statistics);
+    if (statistics[0] == 32'd0 || statistics[3] == 32'd0) begin
+      error("bench: the counters held 0 before the clears");
+    end
+    idle(20);
+    expect_statistics(statistics, "frozen in traffic");
+    for (int i = 0; i < 4; i++) begin
+      expect_write(12'h080 + 12'(4 * i), $urandom, 4'(5 * i), OKAY);
+      idle(3);
+      statistics[i] = 32'd0;
+      expect_statistics(statistics, $sformatf("clear of counter %0d while frozen", i));
+    end
+    idle(40);
+    expect_statistics(statistics, "frozen after the clears");
+    expect_write(12'h004, 32'h0000_0000, 4'b0001, OKAY);
+    idle(20);
+    event_rate = 0;
+    idle(2);
+    for (int i = 0; i < 4; i++) begin
+      axi_read(12'h080 + 12'(4 * i));
+      if (last_rdata == 32'd0) begin
+        error($sformatf("counter %0d did not count after FREEZE was cleared", i));
+      end
+    end
+
+    // FREEZE set at c, clear at c + 6
+    for (int r = 0; r <= 80; r += 2) begin
+      watch[r] = r == 0 ? 32'd0 : r <= 6 ? 32'd1 : 32'd0;
+    end
+    pair_case(1'b1, 1'b1, '{0, 1, 6, 7, 8, 9}, 32'd0, watch, "FREEZE set at c, clear at c + 6");
+
+    // FREEZE cleared at c, clear at c + 6
+    for (int r = 0; r <= 80; r += 2) begin
+      watch[r] = r <= 2 ? 32'd0 : r <= 6 ? 32'd1 : r == 8 ? 32'd0 : 32'd1;
+    end
+    pair_case(1'b1, 1'b0, '{0, 1, 5, 6, 7, 8}, 32'd1, watch, "FREEZE cleared at c, clear at c + 6");
+
+    // clear at c, FREEZE set at c + 6
+    for (int r = 0; r <= 80; r += 2) begin
+      watch[r] = r <= 2 ? 32'd0 : r <= 6 ? 32'd1 : 32'd3;
+    end
+    pair_case(1'b0, 1'b1, '{0, 1, 2, 5, 6, 7}, 32'd3, watch, "clear at c, FREEZE set at c + 6");
+    expect_write(12'h004, 32'h0000_0000, 4'b0001, OKAY);
+  endtask
+
+  task automatic freeze_core_reset();
+    logic [31:0] zeros [5];
+    int start_edge;
+    zeros = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
+
+    // core reset with FREEZE set
+    event_rate = 20;
+    idle(20);
+    expect_write(12'h004, 32'h0000_0001, 4'b0001, OKAY);
+    idle(10);
+    rst_n = 1'b0;
+    idle(2);
+    if (!core_clear) begin
+      error("bench: the core reset had not reached the slave");
+    end
+    fork
+      expect_read(12'h004, 32'h0000_0001, OKAY);
+      expect_write(12'h004, 32'h0000_0001, 4'b0001, OKAY);
+    join
+    if (!core_clear) begin
+      error("bench: the FREEZE accesses did not meet the core reset");
+    end
+    idle(2);
+    rst_n = 1'b1;
+    do begin
+      step();
+    end while (core_clear);
+    start_edge = clk_edge;
+    fork
+      expect_read(12'h080, 32'd0, OKAY);
+      expect_write(12'h004, 32'h0000_0001, 4'b0001, OKAY);
+    join
+    if (last_read_edge != start_edge + 4 || last_write_edge != start_edge + 4) begin
+      error("the counter read and the FREEZE write in the first cycle after a core reset were not taken at once");
+    end
+    idle(40);
+    expect_statistics(zeros, "frozen after a core reset");
+    expect_read(12'h004, 32'h0000_0001, OKAY);
+
+    // again, FREEZE read and counter clear first
+    rst_n = 1'b0;
+    idle(4);
+    rst_n = 1'b1;
+    do begin
+      step();
+    end while (core_clear);
+    start_edge = clk_edge;
+    fork
+      expect_read(12'h004, 32'h0000_0001, OKAY);
+      expect_write(12'h08c, 32'd0, 4'b0000, OKAY);
+    join
+    if (last_read_edge != start_edge + 4 || last_write_edge != start_edge + 4) begin
+      error("the FREEZE read and the counter clear in the first cycle after a core reset were not taken at once");
+    end
+    idle(40);
+    expect_statistics(zeros, "frozen after a second core reset");
+  endtask
+
+  task automatic freeze_axi_reset();
+    logic [31:0] statistics [5];
+    int start_edge;
+
+    // AXI reset with FREEZE set, no events
+    expect_write(12'h004, 32'h0000_0000, 4'b0001, OKAY);
+    idle(30);
+    expect_write(12'h004, 32'h0000_0001, 4'b0001, OKAY);
+    event_rate = 0;
+    idle(2);
+    read_statistics(statistics);
+    axi_rst_n = 1'b0;
+    idle(4);
+    axi_rst_n = 1'b1;
+    do begin
+      step();
+    end while (axi_port_clear || axi_reset);
+    start_edge = clk_edge;
+    fork
+      expect_read(12'h080, statistics[0], OKAY);
+      expect_write(12'h004, 32'h0000_0000, 4'b0001, OKAY);
+    join
+    if (last_read_edge != start_edge + 4 || last_write_edge != start_edge + 4) begin
+      error("the counter read and the FREEZE write in the first cycle after an AXI reset were not taken at once");
+    end
+    expect_statistics(statistics, "held across an AXI reset");
+    expect_read(12'h004, 32'd0, OKAY);
+    event_rate = 20;
+    idle(20);
+    event_rate = 0;
+    idle(2);
+    for (int i = 0; i < 4; i++) begin
+      axi_read(12'h080 + 12'(4 * i));
+      if (last_rdata == statistics[i]) begin
+        error($sformatf("counter %0d did not count after an AXI reset cleared FREEZE", i));
+      end
+    end
+
+    // AXI reset with FREEZE set, in traffic
+    event_rate = 20;
+    expect_write(12'h004, 32'h0000_0001, 4'b0001, OKAY);
+    idle(10);
+    axi_rst_n = 1'b0;
+    idle(3);
+    axi_rst_n = 1'b1;
+    do begin
+      step();
+    end while (axi_port_clear || axi_reset);
+    start_edge = clk_edge;
+    fork
+      expect_read(12'h004, 32'd0, OKAY);
+      expect_write(12'h088, 32'd0, 4'b1111, OKAY);
+    join
+    if (last_read_edge != start_edge + 4 || last_write_edge != start_edge + 4) begin
+      error("the FREEZE read and the counter clear in the first cycle after an AXI reset were not taken at once");
+    end
+    idle(20);
+    event_rate = 0;
+    idle(2);
+    for (int i = 0; i < 4; i++) begin
+      expect_read(12'h080 + 12'(4 * i), model_counter[i], OKAY);
+    end
+    expect_read(12'h090, model_status, OKAY);
+  endtask
+
+  // the FREEZE sequences run in their own process, because a longer initial block breaks the Verilator build
+  logic freeze_start = 1'b0;
+  logic freeze_over = 1'b0;
+
+  initial begin : freeze_checks
+    wait (freeze_start);
+    freeze_edges();
+    freeze_clears();
+    freeze_core_reset();
+    freeze_axi_reset();
+    freeze_over = 1'b1;
+  end
+
   // pulse the core reset or the AXI reset after a random delay
   task automatic pulse_reset(logic core, int delay, int width);
     idle(delay);
@@ -530,6 +946,8 @@
     logic [8:0] weights [7];
     logic [7:0] estimates [7];
     logic [31:0] status_patterns [4];
+    frozen_events = 0;
+    frozen_clears = 0;
     status_patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5c3_5a3c, 32'h5a3c_a5c3};
     errors = 0;
     writes_done = 0;
@@ -570,6 +988,7 @@
     weights = '{9'd4, 9'd8, 9'd16, 9'd24, 9'd32, 9'd48, 9'd64};
     estimates = '{8'd16, 8'd32, 8'd48, 8'd64, 8'd96, 8'd128, 8'd192};
     expect_read(12'h000, 32'h0000_0008, OKAY);
+    expect_read(12'h004, 32'd0, OKAY);
     for (int k = 0; k < 7; k++) begin
       expect_read(12'h010 + 12'(4 * k), {23'd0, weights[k]}, OKAY);
       expect_read(12'h030 + 12'(4 * k), {24'd0, estimates[k]}, OKAY);
@@ -584,6 +1003,7 @@
     // unnamed bits, byte strobes and unmapped offsets
     expect_write(12'h000, 32'hffff_fff5, 4'b1111, OKAY);
     expect_read(12'h000, 32'h0000_0005, OKAY);
+    expect_read(12'h004, 32'd0, OKAY);
     expect_write(12'h014, 32'hffff_ffff, 4'b0010, OKAY);
     expect_read(12'h014, 32'h0000_0108, OKAY);
     expect_write(12'h014, 32'h0000_0033, 4'b0001, OKAY);
@@ -592,8 +1012,20 @@
     expect_read(12'h048, 32'h0000_00c0, OKAY);
     expect_write(12'h13c, 32'haabb_ccdd, 4'b0101, OKAY);
     expect_read(12'h13c, 32'h08bb_08dd, OKAY);
-    expect_write(12'h004, 32'hffff_ffff, 4'b1111, SLVERR);
-    expect_read(12'h004, 32'd0, SLVERR);
+    expect_write(12'h004, 32'hffff_ffff, 4'b1111, OKAY);
+    expect_read(12'h004, 32'h0000_0001, OKAY);
+    expect_write(12'h004, 32'h0000_0000, 4'b1110, OKAY);
+    expect_read(12'h004, 32'h0000_0001, OKAY);
+    expect_write(12'h004, 32'hffff_fffe, 4'b0001, OKAY);
+    expect_read(12'h004, 32'h0000_0000, OKAY);
+    expect_write(12'h004, 32'hffff_ffff, 4'b1110, OKAY);
+    expect_read(12'h004, 32'h0000_0000, OKAY);
+    expect_read(12'h000, 32'h0000_0005, OKAY);
+    for (int offset = 5; offset <= 15; offset++) begin
+      expect_write(12'(offset), 32'hffff_ffff, 4'b1111, SLVERR);
+      expect_read(12'(offset), 32'd0, SLVERR);
+    end
+    expect_read(12'h004, 32'h0000_0000, OKAY);
     expect_write(12'h001, 32'hffff_ffff, 4'b1111, SLVERR);
     expect_read(12'h001, 32'd0, SLVERR);
     expect_read(12'h04c, 32'd0, SLVERR);
@@ -621,7 +1053,7 @@
     idle(6);
     event_rate = 0;
     idle(2);
-    if (model_counter[3] >= 32'hffff_fffe || model_counter[3] == 32'd0) begin
+    if (model_counter[3] >= 32'hffff_fffe) begin
       error("framing counter did not reach the wrap");
     end
     expect_read(12'h08c, model_counter[3], OKAY);
@@ -684,6 +1116,18 @@
       error("a read at the edge of a write did not return the old value");
     end
     expect_read(12'h104, 32'h3333_4444, OKAY);
+    fork
+      axi_write(12'h004, 32'h0000_0001, 4'b0001);
+      axi_read(12'h004);
+    join
+    if (last_rdata !== 32'd0 || last_read_edge != last_write_edge) begin
+      error("a FREEZE read at the edge of its write did not return the old value");
+    end
+    expect_read(12'h004, 32'h0000_0001, OKAY);
+    expect_write(12'h004, 32'h0000_0000, 4'b1111, OKAY);
+
+    freeze_start = 1'b1;
+    wait (freeze_over);
 
     // random traffic with counting
     event_rate = 20;
@@ -752,10 +1196,14 @@
     if (status_ones !== 32'hffff_ffff || status_zeros !== 32'hffff_ffff) begin
       error($sformatf("LAST_STATUS bits read as 1 %h and as 0 %h", status_ones, status_zeros));
     end
+    if (frozen_events == 0 || frozen_clears == 0) begin
+      error($sformatf("no event lost to FREEZE (%0d) or no clear while frozen (%0d)", frozen_events, frozen_clears));
+    end
     if (held_cycles == 0 || lost_responses == 0) begin
       error($sformatf("no access held by a core reset (%0d) or no response lost to an AXI reset (%0d)", held_cycles, lost_responses));
     end
     $display("%0d writes, %0d reads, %0d cycles held by a core reset, %0d responses lost to an AXI reset", writes_done, reads_done, held_cycles, lost_responses);
+    $display("%0d events lost to FREEZE, %0d clear edges while frozen, %0d planned events", frozen_events, frozen_clears, planned_done);
     if (errors == 0) begin
       $display("UNIT PASS");
     end else begin
