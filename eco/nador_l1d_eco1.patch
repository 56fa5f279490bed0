--- a/nador_fill.sv
+++ b/nador_fill.sv
@@ -30,6 +30,16 @@
   logic [3:0]   count;
   logic [3:0]   owed;
   logic         return_credit;
+  logic [127:0] fill_data;
+  logic [1:0]   fill_chunk;
+  logic [4:0]   fill_id;
+
+  // Hold the fill bus at zero while valid is low
+  // Only a valid beat is taken, so this changes no outcome and keeps an idle
+  // bus from toggling the slot inputs.
+  assign fill_data  = l2_fill_data & {128{l2_fill_valid}};
+  assign fill_chunk = l2_fill_chunk & {2{l2_fill_valid}};
+  assign fill_id    = l2_fill_id & {5{l2_fill_valid}};
 
   // Gate the buffer while no beat or credit is due
   nador_clock_gate u_fill_gate (
@@ -42,9 +52,9 @@
   // Take every beat, L2 holds a credit for it
   always_ff @(posedge fill_clock) begin
     if (l2_fill_valid) begin
-      slot_data[tail]  <= l2_fill_data;
-      slot_chunk[tail] <= l2_fill_chunk;
-      slot_entry[tail] <= l2_fill_id;
+      slot_data[tail]  <= fill_data;
+      slot_chunk[tail] <= fill_chunk;
+      slot_entry[tail] <= fill_id;
     end
   end
 
--- a/nador_request_port.sv
+++ b/nador_request_port.sv
@@ -93,20 +93,34 @@
   logic [2:0][7:0] choice_sequence;
   logic [2:0][63:0] choice_data;
   logic [1:0]              choice;
+  logic [35:3]             request_addr;
+  logic [3:0]              request_op;
+  logic [63:0]             request_wdata;
+  logic [7:0]              request_be;
+  logic [5:0]              request_id;
+
+  // Hold the request bus at zero while valid is low
+  // The queue only takes the bus with valid, so this changes no outcome and
+  // keeps an idle bus from toggling the decode and the entry inputs.
+  assign request_addr  = core_addr[35:3] & {33{core_valid}};
+  assign request_op    = core_op & {4{core_valid}};
+  assign request_wdata = core_wdata & {64{core_valid}};
+  assign request_be    = core_be & {8{core_valid}};
+  assign request_id    = core_id & {6{core_valid}};
 
   // Decode the operation class at acceptance
   always_comb begin
     decoded_kind = KIND_REJECT;
-    if (core_op == 4'b0000) begin
+    if (request_op == 4'b0000) begin
       decoded_kind = KIND_LOAD;
-    end else if (core_op == 4'b0001) begin
+    end else if (request_op == 4'b0001) begin
       decoded_kind = KIND_STORE;
     end else if (PORT == 0) begin
-      if (core_op == 4'b1000) begin
-        decoded_kind = (core_wdata[7:0] == 8'hff) ? KIND_REJECT : KIND_CONFIG;
-      end else if (core_op == 4'b1001) begin
-        decoded_kind = (core_wdata[4:0] == 5'd0 || core_wdata[4:0] > 5'(MISS_ENTRIES)) ? KIND_REJECT : KIND_CONFIG;
-      end else if (core_op >= 4'b1010 && core_op <= 4'b1101) begin
+      if (request_op == 4'b1000) begin
+        decoded_kind = (request_wdata[7:0] == 8'hff) ? KIND_REJECT : KIND_CONFIG;
+      end else if (request_op == 4'b1001) begin
+        decoded_kind = (request_wdata[4:0] == 5'd0 || request_wdata[4:0] > 5'(MISS_ENTRIES)) ? KIND_REJECT : KIND_CONFIG;
+      end else if (request_op >= 4'b1010 && request_op <= 4'b1101) begin
         decoded_kind = KIND_CONFIG;
       end
     end
@@ -145,11 +159,11 @@
   always_ff @(posedge port_clock) begin
     if (accept) begin
       entry_kind[tail]        <= decoded_kind;
-      entry_op[tail]          <= core_op;
-      entry_addr[tail]        <= core_addr[35:3];
-      entry_data[tail]        <= core_wdata;
-      entry_byte_enable[tail] <= core_be;
-      entry_id[tail]          <= core_id;
+      entry_op[tail]          <= request_op;
+      entry_addr[tail]        <= request_addr;
+      entry_data[tail]        <= request_wdata;
+      entry_byte_enable[tail] <= request_be;
+      entry_id[tail]          <= request_id;
       entry_sequence[tail]    <= sequence_next;
     end
   end
@@ -219,11 +233,11 @@
     for (int c = 0; c < 3; c++) begin
       if (accept && choice_index[c] == tail) begin
         choice_kind[c]     = decoded_kind;
-        choice_op[c]       = core_op;
-        choice_addr[c]     = core_addr[35:3];
-        choice_id[c]       = core_id;
+        choice_op[c]       = request_op;
+        choice_addr[c]     = request_addr;
+        choice_id[c]       = request_id;
         choice_sequence[c] = sequence_next;
-        choice_data[c]     = core_wdata;
+        choice_data[c]     = request_wdata;
       end else begin
         choice_kind[c]     = entry_kind[choice_index[c]];
         choice_op[c]       = entry_op[choice_index[c]];
