--- a/rtl/top/dpc_axi_slave.v
+++ b/rtl/top/dpc_axi_slave.v
@@ -53,6 +53,7 @@
     reg        read_valid;
     reg [1:0]  read_resp;
     reg [31:0] read_data;
+    reg [5:0]  error_flags;
 
     // Gate every output with the resets, so that ready and valid fall as soon as a reset asserts
     wire accept_enable = rst_n & core_rst_n;
@@ -72,11 +73,12 @@
     wire write_term = write_word == 14'h0004;
     wire write_table = write_word == 14'h0005;
     wire write_stage = write_word[13:2] == 12'h002;
+    wire write_error = write_word == 14'h0003;
     wire full_strobe = &axi_wstrb;
     wire term_okay = write_term & full_strobe & ctrl_mute & (axi_wdata[17:16] < `DPC_TERMS);
     wire table_okay = write_table & full_strobe & ctrl_mute;
     wire command = term_okay | table_okay;
-    wire write_okay = write_ctrl | write_stage | command;
+    wire write_okay = write_ctrl | write_stage | write_error | command;
 
     wire write_accept = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
     wire write_pending = cmd_req | write_valid;
@@ -200,6 +202,7 @@
             14'h0000: read_value = {31'd0, ctrl_mute};
             14'h0001: read_value = {30'd0, cmd_req, ~core_run};
             14'h0002: read_value = {16'h4450, 14'd0, 2'd`DPC_TERMS};
+            14'h0003: read_value = {26'd0, error_flags};
             14'h0004: read_value = {7'd0, term_all, 3'd0, term_lane, term_index, term_cell, term_value};
             14'h0005: read_value = {15'd0, table_all, 5'd0, table_lane, table_row};
             14'h0008: read_value = stage_data[31:0];
@@ -230,6 +233,27 @@
         end
     end
 
+    // Error register: one sticky bit for each cause of SLVERR, set at the
+    // edge that raises the response, cleared by writing 1 to it. Setting
+    // wins over clearing at one edge.
+    wire write_command = write_term | write_table;
+    wire [5:0] error_set;
+    assign error_set[0] = write_accept & write_command & ~ctrl_mute;
+    assign error_set[1] = write_accept & write_command & ~full_strobe;
+    assign error_set[2] = write_accept & write_term & (axi_wdata[17:16] >= `DPC_TERMS);
+    assign error_set[3] = write_accept & ~(write_ctrl | write_stage | write_error | write_command);
+    assign error_set[4] = read_accept & ~read_okay;
+    assign error_set[5] = cmd_req & ~core_rst_n;
+    wire [5:0] error_clear = (write_accept & write_error & axi_wstrb[0]) ? axi_wdata[5:0] : 6'd0;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            error_flags <= 6'd0;
+        end else begin
+            error_flags <= (error_flags & ~error_clear) | error_set;
+        end
+    end
+
     // Merge the written bytes into a staging word
     function [31:0] merge_bytes;
         input [31:0] old_word;
