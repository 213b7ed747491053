diff -ruN a/rtl/sdfec.sv b/rtl/sdfec.sv
--- a/rtl/sdfec.sv	2026-12-21 17:14:06.841378919 +0000
+++ b/rtl/sdfec.sv	2026-12-21 17:14:07.121775312 +0000
@@ -124,6 +124,7 @@
     .count_failure       (count_failure),
     .count_iterations    (count_iterations),
     .count_framing       (count_framing),
+    .status_word         (hd_data[31:0]),
     .default_cap         (default_cap),
     .weight_thresholds   (weight_thresholds),
     .estimate_thresholds (estimate_thresholds),
diff -ruN a/rtl/sdfec_axi.sv b/rtl/sdfec_axi.sv
--- a/rtl/sdfec_axi.sv	2026-12-21 17:14:06.841465240 +0000
+++ b/rtl/sdfec_axi.sv	2026-12-21 17:14:07.121379071 +0000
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
