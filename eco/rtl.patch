# ----------------------------------------------------------------------
# rtl.patch
# Eight-entry grant FIFO and ID revision 0x02
# ----------------------------------------------------------------------

diff --git a/rtl/eq_grant_fifo.sv b/rtl/eq_grant_fifo.sv
index 12d6218..adbbbc3 100644
--- a/rtl/eq_grant_fifo.sv
+++ b/rtl/eq_grant_fifo.sv
@@ -1,6 +1,6 @@
 // ----------------------------------------------------------------------
 // eq_grant_fifo.sv
-// Four-entry grant FIFO from mac_clk to eq_clk
+// Eight-entry grant FIFO from mac_clk to eq_clk
 // ----------------------------------------------------------------------
 
 module eq_grant_fifo #(
@@ -58,13 +58,13 @@ module eq_grant_fifo #(
   // Pointers and storage
   // ----------------------------------------------------------------------
 
-  logic [WIDTH-1:0] entry [4];
-  logic [2:0]       write_pointer;
-  logic [2:0]       write_gray;
-  logic [2:0]       read_pointer;
-  logic [2:0]       read_gray;
-  logic [2:0]       read_gray_synced;
-  logic [2:0]       write_gray_synced;
+  logic [WIDTH-1:0] entry [8];
+  logic [3:0]       write_pointer;
+  logic [3:0]       write_gray;
+  logic [3:0]       read_pointer;
+  logic [3:0]       read_gray;
+  logic [3:0]       read_gray_synced;
+  logic [3:0]       write_gray_synced;
 
   // ----------------------------------------------------------------------
   // mac_clk side
@@ -73,10 +73,10 @@ module eq_grant_fifo #(
   logic             input_valid;
   logic [WIDTH-1:0] input_message;
   logic             accept;
-  logic [2:0]       read_pointer_seen;
-  logic [2:0]       write_pointer_next;
-  logic [2:0]       occupancy;
-  logic [3:0]       occupancy_next;
+  logic [3:0]       read_pointer_seen;
+  logic [3:0]       write_pointer_next;
+  logic [3:0]       occupancy;
+  logic [4:0]       occupancy_next;
   logic             ready_in_eq;
   logic             ready_synced;
   logic             ready;
@@ -99,12 +99,12 @@ module eq_grant_fifo #(
   end
 
   // write
-  assign write_pointer_next = write_pointer + {2'b00, input_valid};
+  assign write_pointer_next = write_pointer + {3'b000, input_valid};
 
   always_ff @(posedge mac_clk) begin
     if (!write_rst_n) begin
-      write_pointer <= 3'd0;
-      write_gray    <= 3'd0;
+      write_pointer <= 4'd0;
+      write_gray    <= 4'd0;
     end else begin
       write_pointer <= write_pointer_next;
       write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
@@ -113,12 +113,12 @@ module eq_grant_fifo #(
 
   always_ff @(posedge mac_clk) begin
     if (input_valid) begin
-      entry[write_pointer[1:0]] <= input_message;
+      entry[write_pointer[2:0]] <= input_message;
     end
   end
 
   eq_sync #(
-    .WIDTH (3)
+    .WIDTH (4)
   ) u_read_pointer_sync (
     .clk   (mac_clk),
     .rst_n (write_rst_n),
@@ -127,14 +127,15 @@ module eq_grant_fifo #(
   );
 
   // Gray to binary
-  assign read_pointer_seen[2] = read_gray_synced[2];
-  assign read_pointer_seen[1] = read_gray_synced[2] ^ read_gray_synced[1];
-  assign read_pointer_seen[0] = read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];
+  assign read_pointer_seen[3] = read_gray_synced[3];
+  assign read_pointer_seen[2] = read_gray_synced[3] ^ read_gray_synced[2];
+  assign read_pointer_seen[1] = read_gray_synced[3] ^ read_gray_synced[2] ^ read_gray_synced[1];
+  assign read_pointer_seen[0] = read_gray_synced[3] ^ read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];
 
   // Ready is registered, so it counts the message in the input register and
   // the one accepted on this edge against the read pointer seen now.
   assign occupancy      = write_pointer_next - read_pointer_seen;
-  assign occupancy_next = {1'b0, occupancy} + {3'b000, accept};
+  assign occupancy_next = {1'b0, occupancy} + {4'b0000, accept};
 
   eq_sync u_ready_sync (
     .clk   (mac_clk),
@@ -147,7 +148,7 @@ module eq_grant_fifo #(
     if (!write_rst_n) begin
       ready <= 1'b0;
     end else begin
-      ready <= ready_synced & (occupancy_next < 4'd4);
+      ready <= ready_synced & (occupancy_next < 5'd8);
     end
   end
 
@@ -158,10 +159,10 @@ module eq_grant_fifo #(
   // eq_clk side
   // ----------------------------------------------------------------------
 
-  logic [2:0] read_pointer_next;
+  logic [3:0] read_pointer_next;
 
   eq_sync #(
-    .WIDTH (3)
+    .WIDTH (4)
   ) u_write_pointer_sync (
     .clk   (eq_clk),
     .rst_n (read_rst_n),
@@ -170,13 +171,13 @@ module eq_grant_fifo #(
   );
 
   assign read_valid        = write_gray_synced != read_gray;
-  assign read_message      = entry[read_pointer[1:0]];
-  assign read_pointer_next = read_pointer + {2'b00, read_valid};
+  assign read_message      = entry[read_pointer[2:0]];
+  assign read_pointer_next = read_pointer + {3'b000, read_valid};
 
   always_ff @(posedge eq_clk) begin
     if (!read_rst_n) begin
-      read_pointer <= 3'd0;
-      read_gray    <= 3'd0;
+      read_pointer <= 4'd0;
+      read_gray    <= 4'd0;
     end else begin
       read_pointer <= read_pointer_next;
       read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
@@ -206,7 +207,7 @@ module eq_grant_fifo #(
 
   always @(posedge mac_clk) begin
     if (reset_seen && write_rst_n) begin
-      assert (occupancy <= 3'd4);
+      assert (occupancy <= 4'd8);
     end
   end
 `endif
diff --git a/rtl/eq_registers.sv b/rtl/eq_registers.sv
index 171de04..473ed40 100644
--- a/rtl/eq_registers.sv
+++ b/rtl/eq_registers.sv
@@ -40,7 +40,7 @@ module eq_registers
   input  logic [RECORD_BITS-1:0] access_rdata [PORTS]
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4C45, 8'h01, 8'(FFE_TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4C45, 8'h02, 8'(FFE_TAPS)};
 
   // ----------------------------------------------------------------------
   // Handshake reset
