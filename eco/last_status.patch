diff -ruN a/rtl/sdfec.sv b/rtl/sdfec.sv
--- a/rtl/sdfec.sv
+++ b/rtl/sdfec.sv
@@ -124,6 +124,7 @@
     .count_failure       (count_failure),
     .count_iterations    (count_iterations),
     .count_framing       (count_framing),
+    .status_word         (hd_data[31:0]),
     .default_cap         (default_cap),
     .weight_thresholds   (weight_thresholds),
     .estimate_thresholds (estimate_thresholds),
diff -ruN a/rtl/sdfec_axi.sv b/rtl/sdfec_axi.sv
--- a/rtl/sdfec_axi.sv
+++ b/rtl/sdfec_axi.sv
@@ -26,6 +26,7 @@
   input  logic         count_failure,
   input  logic [3:0]   count_iterations,
   input  logic         count_framing,
+  input  logic [31:0]  status_word,
   output logic [3:0]   default_cap,
   output logic [62:0]  weight_thresholds,
   output logic [55:0]  estimate_thresholds,
@@ -36,6 +37,7 @@
   localparam logic [9:0] WEIGHT_WORD = 10'h004;
   localparam logic [9:0] ESTIMATE_WORD = 10'h00c;
   localparam logic [9:0] COUNTER_WORD = 10'h020;
+  localparam logic [9:0] LAST_STATUS_WORD = 10'h024;
   localparam logic [9:0] TABLE_WORD = 10'h040;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -72,6 +74,7 @@
   logic        failure_event;
   logic [3:0]  iterations_event;
   logic        framing_event;
+  logic [31:0] last_status;
 
   // offsets off the 4-byte grid are unmapped
   function automatic logic offset_mapped(input logic [11:0] offset);
@@ -81,12 +84,14 @@
                 | (word >= WEIGHT_WORD && word < WEIGHT_WORD + 10'd7)
                 | (word >= ESTIMATE_WORD && word < ESTIMATE_WORD + 10'd7)
                 | (word >= COUNTER_WORD && word < COUNTER_WORD + 10'd4)
+                | (word == LAST_STATUS_WORD)
                 | (word >= TABLE_WORD && word < TABLE_WORD + 10'd16));
   endfunction
 
   // write channel
   assign write_word = s_axi_awaddr[11:2];
-  assign write_core = (s_axi_awaddr[11:4] == COUNTER_WORD[9:2]) && (s_axi_awaddr[1:0] == 2'b00);
+  assign write_core = ((s_axi_awaddr[11:4] == COUNTER_WORD[9:2]) || (s_axi_awaddr[11:2] == LAST_STATUS_WORD))
+                    && (s_axi_awaddr[1:0] == 2'b00);
   assign write_mapped = offset_mapped(s_axi_awaddr);
   assign write_transfer = write_ready & s_axi_awvalid & s_axi_wvalid;
   assign write_select = write_transfer & (s_axi_awaddr[1:0] == 2'b00);
@@ -229,9 +234,19 @@
     end
   end
 
+  // status of the latest codeword, taken at the edge that accepts its status beat
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      last_status <= 32'd0;
+    end else if (count_codeword) begin
+      last_status <= status_word;
+    end
+  end
+
   // read channel
   assign read_word = s_axi_araddr[11:2];
-  assign read_core = (s_axi_araddr[11:4] == COUNTER_WORD[9:2]) && (s_axi_araddr[1:0] == 2'b00);
+  assign read_core = ((s_axi_araddr[11:4] == COUNTER_WORD[9:2]) || (s_axi_araddr[11:2] == LAST_STATUS_WORD))
+                   && (s_axi_araddr[1:0] == 2'b00);
   assign read_transfer = read_ready & s_axi_arvalid;
 
   always_comb begin
@@ -260,6 +275,9 @@
     if (read_word == COUNTER_WORD + 10'd3) begin
       read_value = framing_errors;
     end
+    if (read_word == LAST_STATUS_WORD) begin
+      read_value = last_status;
+    end
     for (int n = 0; n < 16; n++) begin
       if (read_word == TABLE_WORD + 10'(n)) begin
         read_value = table_word[n];
diff -ruN a/tb/sdfec_tb.sv b/tb/sdfec_tb.sv
--- a/tb/sdfec_tb.sv
+++ b/tb/sdfec_tb.sv
@@ -5,8 +5,8 @@
 
 module sdfec_tb;
 
-  // vector sets
-  localparam int SETS = 9;
+  // vector sets, the last one made by the bench
+  localparam int SETS = 10;
   localparam int WORKLOAD = 0;
   localparam int CLEAN = 1;
   localparam int CAP1 = 2;
@@ -16,6 +16,7 @@
   localparam int TABLE_B = 6;
   localparam int CAP0 = 7;
   localparam int CLAMP = 8;
+  localparam int CRAFTED = 9;
   localparam int SET_CODEWORDS = 32;
   localparam int LLR_BEATS = 24;
   localparam int HD_BEATS = 21;
@@ -31,6 +32,7 @@
   localparam logic [11:0] ESTIMATE_THRESHOLD = 12'h030;
   localparam logic [11:0] CODEWORDS = 12'h080;
   localparam logic [11:0] FRAMING_ERRORS = 12'h08C;
+  localparam logic [11:0] LAST_STATUS = 12'h090;
   localparam logic [11:0] TABLE = 12'h100;
   localparam logic [11:0] CHAIN_ESTIMATE = 12'hFFF;
   localparam logic [1:0] OKAY = 2'd0;
@@ -53,13 +55,28 @@
   localparam int CHAIN_RANDOM = 1;
   localparam int CHAIN_SILENT = 2;
 
+  // bits 31:0 that a status beat can set
+  localparam logic [31:0] STATUS_BITS = 32'h01FF_1FFF;
+
+  // every bit of a block column has the same LLR, so every check of a layer passes or fails alike and the
+  // weight after iteration 1 is a multiple of 64. The decisions (one bit per column) and the status beats
+  // are those of the model under the reset configuration with every table entry at cap 15 and depth 15,
+  // as eco/crafted_set.py prints them.
+  localparam int CRAFTED_CODEWORDS = 2;
+  localparam int CRAFTED_LLR [CRAFTED_CODEWORDS][LLR_BEATS] = '{
+      '{7, 7, 6, -16, -16, 16, -13, -20, 5, -14, 23, 7, 31, 27, -27, -14, 7, 8, -10, -19, -20, 5, -19, 14},
+      '{31, 0, -16, -8, -29, 21, 19, -10, -27, 19, -28, -28, -31, -4, 16, -26, -2, 22, 16, 10, -15, -19, -9, -9}};
+  localparam logic [19:0] CRAFTED_DECISIONS [CRAFTED_CODEWORDS] = '{20'hCC2DC, 20'h0BD9E};
+  localparam logic [63:0] CRAFTED_STATUS [CRAFTED_CODEWORDS] = '{64'h0000_0700_0100_1FF2, 64'h0000_0700_00C0_1FF3};
+
   // codeword outcomes
   localparam int SENT = 0;
   localparam int FRAMED = 1;
   localparam int DONE = 2;
   localparam int LOST = 3;
 
-  string set_names [SETS] = '{"workload", "clean", "cap1", "cap15", "edge16", "governor", "table_b", "cap0", "clamp"};
+  string set_names [SETS] = '{"workload", "clean", "cap1", "cap15", "edge16", "governor", "table_b", "cap0", "clamp",
+                              "crafted"};
 
   logic clk = 1'b0;
   logic axi_clk = 1'b0;
@@ -233,6 +250,10 @@
       string base = {"tests/cases/", set_names[set]};
       int count = 0;
 
+      if (set == CRAFTED) begin
+        craft_vectors();
+        continue;
+      end
       if (!readable({base, ".llr"}) || !readable({base, ".hd"}) || !readable({base, ".cfg"})) begin
         fail({"cannot read the vector files ", base, ".llr, .hd and .cfg"});
         continue;
@@ -268,6 +289,19 @@
     end
   endtask
 
+  task automatic craft_vectors();
+    for (int index = 0; index < CRAFTED_CODEWORDS; index++) begin
+      int first = CRAFTED * SET_CODEWORDS + index;
+      for (int beat = 0; beat < LLR_BEATS; beat++)
+        llr_memory[first * LLR_BEATS + beat] = {64{6'(CRAFTED_LLR[index][beat])}};
+      for (int beat = 0; beat < HD_BEATS - 1; beat++)
+        hd_memory[first * HD_BEATS + beat] = {64{CRAFTED_DECISIONS[index][beat]}};
+      hd_memory[first * HD_BEATS + HD_BEATS - 1] = CRAFTED_STATUS[index];
+    end
+    set_size[CRAFTED] = CRAFTED_CODEWORDS;
+    configuration_size[CRAFTED] = 0;
+  endtask
+
   // both clocks from one process, so their rising edges share a time step
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -437,9 +471,13 @@
   logic [31:0] reset_value [1024];
   bit writable [1024];
 
-  // an offset off the 4-byte grid is unmapped, but one inside the counter range may still wait out a core reset
+  // LAST_STATUS, taken from the expected status beat
+  logic [31:0] last_status = '0;
+  int status_collisions = 0;
+
+  // an offset off the 4-byte grid is unmapped, but one inside a core-domain word may still wait out a core reset
   function automatic bit core_range(logic [11:0] address);
-    return address >= 12'h080 && address <= 12'h08F;
+    return address >= 12'h080 && address <= LAST_STATUS + 12'h3;
   endfunction
 
   function automatic bit core_offset(logic [11:0] address);
@@ -504,6 +542,7 @@
   int ar_fire_axi = -1;
   int aw_fire_cycle = -1;
   int ar_fire_cycle = -1;
+  logic [11:0] ar_fire_address = '0;
   int b_fire_axi = -1;
   int r_fire_axi = -1;
   logic [1:0] b_fire_response = '0;
@@ -631,6 +670,7 @@
             status_count = int'(hd_data[3:0]);
             failed_status = !hd_data[12];
             status_accept_cycle = cycle;
+            last_status = expected[31:0];
             sent_iterations[id] = int'(hd_data[3:0]);
             sent_outcome[id] = DONE;
             done_count++;
@@ -648,6 +688,9 @@
       first_presented = 1'b0;
     end
 
+    if (status_accepted && ar_fire_cycle == cycle && ar_fire_address == LAST_STATUS)
+      status_collisions++;
+
     // counters take the events of the previous edge, then the clears of this edge
     for (int index = 0; index < 4; index++)
       count_event(index, counter_events[index]);
@@ -771,6 +814,7 @@
     ingress_count = 0;
     own_depth = 4'd0;
     own_iterations = 4'd0;
+    last_status = '0;
     for (int index = 0; index < 4; index++) begin
       counter_low[index] = 0;
       counter_high[index] = 0;
@@ -926,7 +970,11 @@
         fail($sformatf("read of core offset %03h accepted while the core is in reset", address));
       if (!ar_excused && axi_cycle - ar_wait_start != 1)
         fail($sformatf("s_axi_arready came %0d cycles after the request, not 1", axi_cycle - ar_wait_start));
-      if (core_offset(address)) begin
+      if (address == LAST_STATUS) begin
+        rdata_low_queue.push_back(last_status);
+        rdata_high_queue.push_back(last_status);
+        rresp_queue.push_back(OKAY);
+      end else if (core_offset(address)) begin
         rdata_low_queue.push_back(32'(counter_low[counter_index(address)]));
         rdata_high_queue.push_back(32'(counter_high[counter_index(address)]));
         rresp_queue.push_back(OKAY);
@@ -941,6 +989,7 @@
       end
       ar_fire_axi = axi_cycle;
       ar_fire_cycle = cycle;
+      ar_fire_address = address;
       ar_wait_start = -1;
       r_due = axi_cycle + 1;
       axi_accesses++;
@@ -955,7 +1004,9 @@
         fail($sformatf("write to core offset %03h accepted while the core is in reset", address));
       if (!aw_excused && axi_cycle - aw_wait_start != 1)
         fail($sformatf("s_axi_awready came %0d cycles after the request, not 1", axi_cycle - aw_wait_start));
-      if (core_offset(address)) begin
+      if (address == LAST_STATUS) begin
+        bresp_queue.push_back(OKAY);
+      end else if (core_offset(address)) begin
         clear_pending[counter_index(address)] = 1'b1;
         bresp_queue.push_back(OKAY);
       end else if (mapped(address)) begin
@@ -2125,7 +2176,7 @@
     logic [1:0] response;
     bit done;
     logic [11:0] unmapped [20] = '{12'h004, 12'h008, 12'h00C, 12'h02C, 12'h04C, 12'h050, 12'h07C,
-                                   12'h090, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFF0, 12'hFFC,
+                                   12'h094, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFF0, 12'hFFC,
                                    12'h001, 12'h002, 12'h003, 12'h013, 12'h032, 12'h13F};
 
     // reset values
@@ -2277,19 +2328,9 @@
     logic [1:0] response;
     bit done;
     int target;
-    int start;
 
-    // single beats until the status beat waits
-    hd_ready = 1'b0;
     id = send(WORKLOAD, 13);
-    wait_framed(id, 3000);
-    start = cycle;
-    while (cycle - start < 5000) begin
-      hd_ready = hd_valid === 1'b1 && expect_beat < HD_BEATS - 1;
-      if (hd_valid === 1'b1 && expect_beat == HD_BEATS - 1)
-        break;
-      step();
-    end
+    hold_status(id);
 
     axi_align();
     target = cycle + 4;
@@ -2313,6 +2354,269 @@
       check_register(CODEWORDS + 12'(4 * index));
   endtask
 
+  // single beats until the status beat waits
+  task automatic hold_status(int id);
+    int start;
+    hd_ready = 1'b0;
+    wait_framed(id, 3000);
+    start = cycle;
+    while (cycle - start < 5000) begin
+      hd_ready = hd_valid === 1'b1 && expect_beat < HD_BEATS - 1;
+      if (hd_valid === 1'b1 && expect_beat == HD_BEATS - 1)
+        break;
+      step();
+    end
+  endtask
+
+  // LAST_STATUS
+  logic [31:0] status_ones = '0;
+  logic [31:0] status_zeros = '0;
+  logic [31:0] status_cleared = '0;
+
+  function automatic logic [31:0] expected_status(int id);
+    logic [63:0] status = hd_beat(sent_expect[id], sent_index[id], HD_BEATS - 1);
+    return status[31:0];
+  endfunction
+
+  function automatic void tally_status(logic [31:0] data);
+    status_ones |= data;
+    status_zeros |= ~data;
+  endfunction
+
+  task automatic expect_last_status(logic [31:0] expected);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    axi_read(LAST_STATUS, data, response, done);
+    if (!done || data !== expected || response !== OKAY)
+      fail($sformatf("LAST_STATUS read %08h response %0d, expected %08h", data, response, expected));
+    else
+      tally_status(data);
+  endtask
+
+  // read as soon as the status beat is taken, well before the next one
+  task automatic expect_status(int id);
+    int count;
+    wait_status(id, 20000);
+    count = done_count;
+    expect_last_status(expected_status(id));
+    if (done_count != count)
+      fail("bench: another status beat was taken before the LAST_STATUS read");
+  endtask
+
+  task automatic send_and_expect(int set, int index);
+    int id = send(set, index);
+    expect_status(id);
+  endtask
+
+  // LAST_STATUS clears at k + 4. A read offered with rst_n first sampled low between axi_clk edges completes at
+  // k + 3, and with rst_n first sampled at an axi_clk edge at k + 2, the last edge of each phase that it can take.
+  task automatic status_reset(int last_edge, int low_cycles);
+    logic [31:0] held;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    logic [1:0] write_response;
+    bit write_done;
+    int read_issued;
+    int write_issued;
+
+    drain();
+    held = last_status;
+    if (held == '0)
+      fail("bench: LAST_STATUS holds 0 before the core reset");
+    axi_align();
+    fork
+      axi_read(LAST_STATUS, data, response, done);
+      begin
+        if (last_edge == 2)
+          step();
+        #(reset_delay - drive_delay);
+        core_excuse = 1'b1;
+        rst_n = 1'b0;
+      end
+    join
+    if (ar_fire_cycle != core_low_edge + last_edge)
+      fail($sformatf("bench: the LAST_STATUS read before the core reset completed at k + %0d, not k + %0d",
+                     ar_fire_cycle - core_low_edge, last_edge));
+    if (!done || response !== OKAY || data !== held)
+      fail($sformatf("LAST_STATUS read at k + %0d gave %08h response %0d, expected %08h", last_edge, data,
+                     response, held));
+    tally_status(data);
+
+    // an unmapped neighbour is answered at once, while LAST_STATUS waits for the reset to end
+    push_frame(-1, WORKLOAD, 0, 1, 0);
+    fork
+      begin
+        steps(low_cycles);
+        core_reset_release();
+      end
+      begin
+        expect_read(LAST_STATUS + 12'h4, 32'h0, SLVERR);
+        read_issued = cycle;
+        axi_read(LAST_STATUS, data, response, done);
+        if (read_issued < core_low_edge + 4 || read_issued > core_high_edge + 3 || ar_fire_cycle <= core_high_edge + 3)
+          fail("bench: the LAST_STATUS read did not meet the core reset");
+        if (!done || response !== OKAY || data !== 32'h0)
+          fail($sformatf("LAST_STATUS read across the core reset gave %08h response %0d, expected 0", data,
+                         response));
+        tally_status(data);
+      end
+      begin
+        step();
+        write_issued = cycle;
+        axi_write(LAST_STATUS, 32'hFFFF_FFFF, 4'hF, write_response, write_done);
+        if (write_issued < core_low_edge + 4 || write_issued > core_high_edge + 3)
+          fail("bench: the LAST_STATUS write did not meet the core reset");
+        if (!write_done || write_response !== OKAY || aw_fire_cycle <= core_high_edge + 3)
+          fail("the LAST_STATUS write across the core reset did not wait for it or did not complete with OKAY");
+      end
+    join
+    wait_core_running();
+    expect_last_status(32'h0);
+    status_cleared |= held;
+  endtask
+
+  // hard-decision beats, and a status beat that waits for hd_ready, leave the register alone
+  task automatic status_waits(int index);
+    logic [31:0] previous = last_status;
+    logic [63:0] final_beat = hd_beat(CAP0, index, HD_BEATS - 2);
+    int id;
+
+    id = send(CAP0, index);
+    if (final_beat[31:0] == previous || expected_status(id) == previous)
+      fail("bench: the waiting status beat or the beat before it matches the status held");
+    hold_status(id);
+    for (int read = 0; read < 3; read++) begin
+      if (hd_valid !== 1'b1 || hd_last !== 1'b1 || expect_beat != HD_BEATS - 1)
+        fail("bench: the status beat is not waiting for hd_ready");
+      expect_last_status(previous);
+      steps(10);
+    end
+    hd_ready = 1'b1;
+    wait_status(id, 100);
+    expect_last_status(expected_status(id));
+  endtask
+
+  // a status beat taken at a chosen offset from the address transfer of a LAST_STATUS read
+  task automatic status_edge(int offset, int index);
+    logic [31:0] previous = last_status;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    int id;
+    int target;
+
+    id = send(CAP0, index);
+    if (expected_status(id) == previous)
+      fail("bench: the status beat matches the status held");
+    hold_status(id);
+    axi_align();
+    target = cycle + 4;
+    fork
+      axi_read(LAST_STATUS, data, response, done);
+      begin
+        while (cycle < target + offset - 1)
+          step();
+        hd_ready = 1'b1;
+      end
+    join
+    steps(2);
+    if (ar_fire_cycle != target || status_accept_cycle != target + offset)
+      fail("bench: the LAST_STATUS read and the status beat did not land at the planned edges");
+    expected = offset < 0 ? expected_status(id) : previous;
+    if (!done || response !== OKAY || data !== expected)
+      fail($sformatf("LAST_STATUS read with the status beat at offset %0d gave %08h, expected %08h", offset, data,
+                     expected));
+    tally_status(data);
+    expect_last_status(expected_status(id));
+  endtask
+
+  task automatic run_last_status();
+    int first;
+    int order [8] = '{0, 1, 2, 3, 4, 5, 7, 6};
+    logic [31:0] held;
+    logic [31:0] data;
+    logic [3:0] strobe;
+
+    // reset value, then writes of any data and strobe, and the unmapped neighbours
+    expect_last_status(32'h0);
+    for (int write = 0; write < 6; write++) begin
+      data = write == 0 ? 32'hFFFF_FFFF : write == 1 ? 32'h0 : next_random(sequence_random);
+      strobe = write < 2 ? 4'hF : write == 2 ? 4'h0 : 4'(pick(sequence_random, 1, 14));
+      expect_write_response(LAST_STATUS, data, strobe, OKAY);
+      expect_last_status(32'h0);
+    end
+    for (int offset = int'(LAST_STATUS) + 1; offset <= int'(LAST_STATUS) + 12; offset++)
+      if (offset < int'(LAST_STATUS) + 4 || offset % 4 == 0) begin
+        expect_read(12'(offset), 32'h0, SLVERR);
+        expect_write_response(12'(offset), 32'hFFFF_FFFF, 4'hF, SLVERR);
+      end
+    check_all_registers();
+
+    // each codeword of the governor set, then a read at the last edge before a core reset
+    apply_configuration(GOVERNOR);
+    burst++;
+    first = sent_count;
+    send_set(GOVERNOR);
+    for (int index = 0; index < set_size[GOVERNOR]; index++)
+      expect_status(first + index);
+    status_reset(3, 16);
+
+    // weights of 256 and 192 after iteration 1, with a reset behind each
+    apply_configuration(WORKLOAD);
+    for (int word = 0; word < 16; word++)
+      write_register(TABLE + 12'(4 * word), 32'hFFFF_FFFF);
+    steps(4);
+    send_and_expect(CRAFTED, 0);
+    status_reset(2, 12);
+    send_and_expect(CRAFTED, 1);
+    status_reset(3, 8);
+
+    // the cap0 set, with the weight of 62 held at the last reset
+    apply_configuration(CAP0);
+    foreach (order[index])
+      send_and_expect(CAP0, order[index]);
+    status_reset(2, 20);
+
+    // writes leave the status of a codeword as it is
+    send_and_expect(CAP0, 5);
+    held = last_status;
+    for (int write = 0; write < 4; write++) begin
+      data = write == 0 ? 32'hFFFF_FFFF : write == 1 ? 32'h0 : ~held;
+      strobe = write == 3 ? 4'h0 : write == 2 ? 4'(pick(sequence_random, 1, 14)) : 4'hF;
+      expect_write_response(LAST_STATUS, data, strobe, OKAY);
+      expect_last_status(held);
+    end
+
+    // waiting status beat, then status beats around a read
+    status_waits(0);
+    for (int offset = -2; offset <= 2; offset++)
+      status_edge(offset, offset + 3);
+
+    // an AXI reset keeps the status, and the counters and other registers are as modelled
+    held = last_status;
+    axi_reset_assert();
+    steps(3);
+    axi_reset_release();
+    wait_axi_running();
+    expect_last_status(held);
+    check_all_registers();
+
+    note($sformatf("LAST_STATUS bits read as 1 %08h and as 0 %08h, cleared by a core reset %08h", status_ones,
+                   status_zeros, status_cleared));
+    note($sformatf("LAST_STATUS reads at the edge of a status beat: %0d", status_collisions));
+    if (status_collisions == 0)
+      fail("no LAST_STATUS read completed its address transfer at the edge that took a status beat");
+    if ((status_ones & STATUS_BITS) != STATUS_BITS || status_zeros != '1)
+      fail("bench: some LAST_STATUS bits were not read as both 0 and 1");
+    if (status_cleared != STATUS_BITS)
+      fail("bench: some LAST_STATUS bits were not 1 when a core reset came");
+    if (done_count != sent_count)
+      fail($sformatf("%0d of %0d codewords decoded", done_count, sent_count));
+  endtask
+
   // end of run
   function automatic void finish_run();
     $display("%s: %0d cycles, %0d codewords sent, %0d decoded and checked, %0d lost to resets, %0d dropped by framing, %0d AXI accesses",
@@ -2405,6 +2709,14 @@
     end
   end
 
+  initial begin : last_status_run
+    wait (started);
+    if (test_name == "last_status") begin
+      run_last_status();
+      run_over = 1'b1;
+    end
+  end
+
   initial begin : watchdog
     wait (watchdog_cycles > 0);
     while (cycle < watchdog_cycles)
@@ -2446,6 +2758,7 @@
       "reset_core": watchdog_cycles = 40000;
       "reset_axi": watchdog_cycles = 40000;
       "axi": watchdog_cycles = 30000;
+      "last_status": watchdog_cycles = 30000;
       default: begin
         watchdog_cycles = 1000;
         fail({"unknown test ", test_name});
diff -ruN a/tests/units/tb_sdfec_axi.sv b/tests/units/tb_sdfec_axi.sv
--- a/tests/units/tb_sdfec_axi.sv
+++ b/tests/units/tb_sdfec_axi.sv
@@ -31,6 +31,7 @@
   logic         count_failure;
   logic [3:0]   count_iterations;
   logic         count_framing;
+  logic [31:0]  status_word;
   logic [3:0]   default_cap;
   logic [62:0]  weight_thresholds;
   logic [55:0]  estimate_thresholds;
@@ -85,6 +86,7 @@
     .count_failure       (count_failure),
     .count_iterations    (count_iterations),
     .count_framing       (count_framing),
+    .status_word         (status_word),
     .default_cap         (default_cap),
     .weight_thresholds   (weight_thresholds),
     .estimate_thresholds (estimate_thresholds),
@@ -113,11 +115,11 @@
     if (offset[1:0] != 2'b00) begin
       return 1'b0;
     end
-    return word == 0 || (word >= 4 && word <= 10) || (word >= 12 && word <= 18) || (word >= 32 && word <= 35) || (word >= 64 && word <= 79);
+    return word == 0 || (word >= 4 && word <= 10) || (word >= 12 && word <= 18) || (word >= 32 && word <= 36) || (word >= 64 && word <= 79);
   endfunction
 
   function automatic logic core_offset(logic [11:0] offset);
-    return offset == 12'h080 || offset == 12'h084 || offset == 12'h088 || offset == 12'h08c;
+    return offset == 12'h080 || offset == 12'h084 || offset == 12'h088 || offset == 12'h08c || offset == 12'h090;
   endfunction
 
   // model of the registers and counters
@@ -126,6 +128,7 @@
   logic [7:0]  model_estimate [7];
   logic [31:0] model_table [16];
   logic [31:0] model_counter [4];
+  logic [31:0] model_status;
   int          clear_left [4];
   logic        event_registered [4];
   logic [3:0]  iterations_registered;
@@ -142,6 +145,8 @@
   int          reads_done;
   int          held_cycles;
   int          lost_responses;
+  logic [31:0] status_ones;
+  logic [31:0] status_zeros;
 
   function automatic void reset_registers();
     logic [8:0] weights [7];
@@ -176,6 +181,9 @@
     if (word >= 32 && word <= 35) begin
       return model_counter[word - 32];
     end
+    if (word == 36) begin
+      return model_status;
+    end
     return model_table[word - 64];
   endfunction
 
@@ -291,6 +299,10 @@
         expect_rvalid = 1'b1;
         expect_rdata = read_value;
         expect_rresp = offset_mapped(s_axi_araddr) ? OKAY : SLVERR;
+        if (s_axi_araddr == 12'h090) begin
+          status_ones |= read_value;
+          status_zeros |= ~read_value;
+        end
       end else if (s_axi_rready) begin
         expect_rvalid = 1'b0;
       end
@@ -321,13 +333,23 @@
       end
     end
     iterations_registered = count_iterations;
+
+    // LAST_STATUS takes the word at the edge of the event itself, not a registered copy
+    if (core_reset) begin
+      model_status = 32'd0;
+    end else if (count_codeword) begin
+      model_status = status_word;
+    end
   end
 
-  // counter events, at random or not at all
+  // counter events, at random or not at all, and a status beat on request
   int event_rate;
+  logic        status_request;
+  logic [31:0] status_value;
 
   always @(posedge clk) begin
-    count_codeword <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
+    count_codeword <= status_request || (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
+    status_word <= status_request ? status_value : 32'($urandom);
     count_failure <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
     count_framing <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
     count_iterations <= 4'($urandom_range(1, 15));
@@ -348,9 +370,11 @@
     repeat (cycles) step();
   endtask
 
+  // a write and a read can run side by side, so each keeps its own completion until it ends
   task automatic axi_write(logic [11:0] offset, logic [31:0] data, logic [3:0] strobe, int address_lead = 0);
     int cycles;
     logic done;
+    logic complete;
     last_complete = 1'b0;
     s_axi_awaddr = offset;
     s_axi_awvalid = 1'b1;
@@ -377,17 +401,19 @@
     cycles = 0;
     do begin
       last_bresp = s_axi_bresp;
-      last_complete = s_axi_bvalid && s_axi_bready;
+      complete = s_axi_bvalid && s_axi_bready;
       step();
       cycles++;
       s_axi_bready = ($urandom_range(0, 2) != 0);
-    end while (!last_complete && cycles < 20);
+    end while (!complete && cycles < 20);
     s_axi_bready = 1'b0;
+    last_complete = complete;
   endtask
 
   task automatic axi_read(logic [11:0] offset);
     int cycles;
     logic done;
+    logic complete;
     last_complete = 1'b0;
     s_axi_araddr = offset;
     s_axi_arvalid = 1'b1;
@@ -407,12 +433,13 @@
     do begin
       last_rdata = s_axi_rdata;
       last_rresp = s_axi_rresp;
-      last_complete = s_axi_rvalid && s_axi_rready;
+      complete = s_axi_rvalid && s_axi_rready;
       step();
       cycles++;
       s_axi_rready = ($urandom_range(0, 2) != 0);
-    end while (!last_complete && cycles < 20);
+    end while (!complete && cycles < 20);
     s_axi_rready = 1'b0;
+    last_complete = complete;
   endtask
 
   task automatic expect_read(logic [11:0] offset, logic [31:0] data, logic [1:0] response);
@@ -439,7 +466,7 @@
     end else if (kind == 2) begin
       return 12'h030 + 12'(4 * $urandom_range(0, 6));
     end else if (kind <= 4) begin
-      return 12'h080 + 12'(4 * $urandom_range(0, 3));
+      return 12'h080 + 12'(4 * $urandom_range(0, 4));
     end else if (kind <= 7) begin
       return 12'h100 + 12'(4 * $urandom_range(0, 15));
     end
@@ -457,6 +484,16 @@
     idle($urandom_range(0, 2));
   endtask
 
+  // one status beat at the next axi_clk edge
+  task automatic take_status(logic [31:0] value);
+    status_value = value;
+    status_request = 1'b1;
+    @(posedge clk);
+    #1;
+    status_request = 1'b0;
+    idle(1);
+  endtask
+
   // pulse the core reset or the AXI reset after a random delay
   task automatic pulse_reset(logic core, int delay, int width);
     idle(delay);
@@ -474,13 +511,20 @@
   initial begin
     logic [8:0] weights [7];
     logic [7:0] estimates [7];
+    logic [31:0] status_patterns [4];
+    status_patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5c3_5a3c, 32'h5a3c_a5c3};
     errors = 0;
     writes_done = 0;
     reads_done = 0;
     held_cycles = 0;
     lost_responses = 0;
+    status_ones = 32'd0;
+    status_zeros = 32'd0;
     checking = 1'b0;
     event_rate = 0;
+    status_request = 1'b0;
+    status_value = 32'd0;
+    model_status = 32'd0;
     for (int i = 0; i < 4; i++) begin
       clear_left[i] = 0;
       event_registered[i] = 1'b0;
@@ -512,7 +556,7 @@
       expect_read(12'h010 + 12'(4 * k), {23'd0, weights[k]}, OKAY);
       expect_read(12'h030 + 12'(4 * k), {24'd0, estimates[k]}, OKAY);
     end
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < 5; i++) begin
       expect_read(12'h080 + 12'(4 * i), 32'd0, OKAY);
     end
     for (int n = 0; n < 16; n++) begin
@@ -535,7 +579,8 @@
     expect_write(12'h001, 32'hffff_ffff, 4'b1111, SLVERR);
     expect_read(12'h001, 32'd0, SLVERR);
     expect_read(12'h04c, 32'd0, SLVERR);
-    expect_read(12'h090, 32'd0, SLVERR);
+    expect_read(12'h094, 32'd0, SLVERR);
+    expect_read(12'h091, 32'd0, SLVERR);
     expect_read(12'h140, 32'd0, SLVERR);
     expect_read(12'hffc, 32'd0, SLVERR);
     expect_read(12'h000, 32'h0000_0005, OKAY);
@@ -563,6 +608,54 @@
     end
     expect_read(12'h08c, model_counter[3], OKAY);
 
+    // LAST_STATUS: every bit at both values, and writes that change nothing
+    foreach (status_patterns[n]) begin
+      take_status(status_patterns[n]);
+      expect_read(12'h090, status_patterns[n], OKAY);
+      expect_write(12'h090, ~status_patterns[n], 4'(5 * n), OKAY);
+      expect_read(12'h090, status_patterns[n], OKAY);
+    end
+    for (int k = 0; k < 32; k++) begin
+      take_status(32'd1 << k);
+      expect_read(12'h090, 32'd1 << k, OKAY);
+    end
+
+    // a read whose address transfer meets a status beat returns the status before it
+    fork
+      expect_read(12'h090, 32'h8000_0000, OKAY);
+      begin
+        idle(1);
+        take_status(32'h1234_5678);
+      end
+    join
+    expect_read(12'h090, 32'h1234_5678, OKAY);
+
+    // an AXI reset keeps the status
+    take_status(32'hffff_ffff);
+    axi_rst_n = 1'b0;
+    idle(6);
+    axi_rst_n = 1'b1;
+    idle(3);
+    expect_read(12'h090, 32'hffff_ffff, OKAY);
+
+    // a core reset clears it. The read offered with the reset completes at k + 3, before the clear, and the
+    // next one waits for the reset to end
+    rst_n = 1'b0;
+    expect_read(12'h090, 32'hffff_ffff, OKAY);
+    fork
+      begin
+        idle(4);
+        rst_n = 1'b1;
+      end
+      expect_read(12'h090, 32'd0, OKAY);
+    join
+    expect_read(12'h091, 32'd0, SLVERR);
+    expect_write(12'h093, 32'hffff_ffff, 4'b1111, SLVERR);
+    expect_read(12'h090, 32'd0, OKAY);
+    for (int i = 0; i < 4; i++) begin
+      expect_read(12'h080 + 12'(4 * i), model_counter[i], OKAY);
+    end
+
     // address before data, and a write and a read of one register at one edge
     axi_write(12'h100, 32'h1111_2222, 4'b1111, 3);
     fork
@@ -594,7 +687,7 @@
         end
         begin
           for (int m = 0; m < 8; m++) begin
-            axi_read(12'h080 + 12'(4 * $urandom_range(0, 3)));
+            axi_read(12'h080 + 12'(4 * $urandom_range(0, 4)));
           end
         end
       join
@@ -617,6 +710,13 @@
       join
     end
 
+    // the two masters of the random traffic can leave a response waiting, which would hold the next access
+    s_axi_rready = 1'b1;
+    s_axi_bready = 1'b1;
+    idle(2);
+    s_axi_rready = 1'b0;
+    s_axi_bready = 1'b0;
+
     // the first access after each reset
     event_rate = 0;
     rst_n = 1'b0;
@@ -631,6 +731,9 @@
 
     event_rate = 0;
     idle(10);
+    if (status_ones !== 32'hffff_ffff || status_zeros !== 32'hffff_ffff) begin
+      error($sformatf("LAST_STATUS bits read as 1 %h and as 0 %h", status_ones, status_zeros));
+    end
     if (held_cycles == 0 || lost_responses == 0) begin
       error($sformatf("no access held by a core reset (%0d) or no response lost to an AXI reset (%0d)", held_cycles, lost_responses));
     end
