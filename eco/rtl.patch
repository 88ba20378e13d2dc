diff -ru a/rtl/quartz_vsb.v b/rtl/quartz_vsb.v
--- a/rtl/quartz_vsb.v
+++ b/rtl/quartz_vsb.v
@@ -198,7 +198,7 @@
   wire [202:0] held_cfg;
   wire         held_update;
   wire         held_idle;
-  wire [191:0] core_status;
+  wire [223:0] core_status;
   wire [19:0]  vid_status;
   wire         cfg_valid;
   wire [202:0] cfg_data;
@@ -213,6 +213,8 @@
   wire [15:0]  st_live_period;
   wire [15:0]  st_emu_period;
   wire [15:0]  st_projection;
+  wire         st_write_error;
+  wire         st_read_error;
   wire [15:0]  underruns;
   wire         rb_valid;
   wire [7:0]   rb_addr;
@@ -268,7 +270,9 @@
     .st_conflict       (st_conflict),
     .st_live_period    (st_live_period),
     .st_emu_period     (st_emu_period),
-    .st_projection     (st_projection)
+    .st_projection     (st_projection),
+    .st_write_error    (st_write_error),
+    .st_read_error     (st_read_error)
   );
 
   // INGEST AND LINE FIFO
@@ -547,6 +551,7 @@
     .w_pad       (w_pad),
     .w_last      (w_last),
     .b_done      (b_done),
+    .b_error     (st_write_error),
     .ar_valid    (ar_valid),
     .ar_ready    (ar_ready),
     .ar_addr     (ar_addr),
@@ -555,6 +560,7 @@
     .r_ready     (r_ready),
     .r_data      (r_data),
     .r_last      (r_last),
+    .r_error     (st_read_error),
     .axi_awvalid (axi_awvalid),
     .axi_awready (axi_awready),
     .axi_awid    (axi_awid),
@@ -571,6 +577,7 @@
     .axi_wlast   (axi_wlast),
     .axi_bvalid  (axi_bvalid),
     .axi_bready  (axi_bready),
+    .axi_bresp   (axi_bresp),
     .axi_arvalid (axi_arvalid),
     .axi_arready (axi_arready),
     .axi_arid    (axi_arid),
@@ -583,6 +590,7 @@
     .axi_rvalid  (axi_rvalid),
     .axi_rready  (axi_rready),
     .axi_rdata   (axi_rdata),
+    .axi_rresp   (axi_rresp),
     .axi_rlast   (axi_rlast)
   );
 
diff -ru a/rtl/vsb_axi_mgr.v b/rtl/vsb_axi_mgr.v
--- a/rtl/vsb_axi_mgr.v
+++ b/rtl/vsb_axi_mgr.v
@@ -18,6 +18,7 @@
   input  wire         w_pad,
   input  wire         w_last,
   output reg          b_done,
+  output reg          b_error,
 
   // READ REQUESTS (core_clk)
   input  wire         ar_valid,
@@ -28,6 +29,7 @@
   input  wire         r_ready,
   output wire [255:0] r_data,
   output wire         r_last,
+  output reg          r_error,
 
   // AXI4 WRITE (fab_clk)
   output wire         axi_awvalid,
@@ -46,6 +48,7 @@
   output wire         axi_wlast,
   input  wire         axi_bvalid,
   output reg          axi_bready,
+  input  wire [1:0]   axi_bresp,
 
   // AXI4 READ (fab_clk)
   output wire         axi_arvalid,
@@ -60,6 +63,7 @@
   input  wire         axi_rvalid,
   output reg          axi_rready,
   input  wire [255:0] axi_rdata,
+  input  wire [1:0]   axi_rresp,
   input  wire         axi_rlast
 );
 
@@ -170,6 +174,23 @@
       b_done <= fab_edge_next & b_seen;
   end
 
+  // Responses with BRESP[1] set (SLVERR, DECERR), one core pulse each
+  reg b_error_seen;
+
+  always @(posedge fab_clk) begin
+    if (!fab_rst_n)
+      b_error_seen <= 1'b0;
+    else
+      b_error_seen <= axi_bvalid & axi_bready & axi_bresp[1];
+  end
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n)
+      b_error <= 1'b0;
+    else
+      b_error <= fab_edge_next & b_error_seen;
+  end
+
   // READ ADDRESS
   wire [34:0] ar_out;
 
@@ -214,6 +235,23 @@
     r_last_pin <= axi_rlast;
   end
 
+  // Beats with RRESP[1] set, one core pulse each
+  reg r_error_seen;
+
+  always @(posedge fab_clk) begin
+    if (!fab_rst_n)
+      r_error_seen <= 1'b0;
+    else
+      r_error_seen <= axi_rvalid & axi_rready & axi_rresp[1];
+  end
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n)
+      r_error <= 1'b0;
+    else
+      r_error <= fab_edge_next & r_error_seen;
+  end
+
   // READ DATA BUFFER
   // Four beats in core_clk. rready is a pin register, so it counts a beat
   // that may arrive in the current cycle as taken. A freed entry reaches the
diff -ru a/rtl/vsb_cfg_sync.v b/rtl/vsb_cfg_sync.v
--- a/rtl/vsb_cfg_sync.v
+++ b/rtl/vsb_cfg_sync.v
@@ -9,7 +9,7 @@
   input  wire [202:0] held_cfg,
   input  wire         held_update,
   output wire         held_idle,
-  output wire [191:0] core_status,
+  output wire [223:0] core_status,
   output wire [19:0]  vid_status,
 
   input  wire         vid_clk,
@@ -31,7 +31,9 @@
   input  wire [3:0]   st_conflict,
   input  wire [15:0]  st_live_period,
   input  wire [15:0]  st_emu_period,
-  input  wire [15:0]  st_projection
+  input  wire [15:0]  st_projection,
+  input  wire         st_write_error,
+  input  wire         st_read_error
 );
 
   // HELD SET, EMU TO VID
@@ -131,7 +133,9 @@
   );
 
   // CORE STATUS COUNTERS
-  wire [8:0] core_events = {
+  wire [10:0] core_events = {
+    st_read_error,
+    st_write_error,
     st_conflict,
     st_frame_broken,
     st_fill_frame,
@@ -140,11 +144,11 @@
     st_frame_stored
   };
 
-  wire [143:0] core_counts;
+  wire [175:0] core_counts;
 
   genvar counter;
   generate
-    for (counter = 0; counter < 9; counter = counter + 1) begin : g_counter
+    for (counter = 0; counter < 11; counter = counter + 1) begin : g_counter
       reg [15:0] count_q;
 
       always @(posedge core_clk) begin
@@ -162,8 +166,8 @@
   reg          core_send;
   wire         core_idle;
   wire         snapshot_clk;
-  reg  [191:0] core_snapshot;
-  wire [191:0] core_status_q;
+  reg  [223:0] core_snapshot;
+  wire [223:0] core_status_q;
   wire         core_status_loaded;
 
   always @(posedge core_clk) begin
@@ -181,15 +185,15 @@
   );
 
   // The snapshot is cleared in reset, because the first status sent after a reset would
-  // otherwise carry counts from before it.
+  // otherwise carry counts from before it. The error counts sit above the release 1.1 word.
   always @(posedge snapshot_clk) begin
     if (!core_rst_n)
-      core_snapshot <= 192'd0;
+      core_snapshot <= 224'd0;
     else
-      core_snapshot <= {st_projection, st_emu_period, st_live_period, core_counts};
+      core_snapshot <= {core_counts[175:144], st_projection, st_emu_period, st_live_period, core_counts[143:0]};
   end
 
-  vsb_req_ack #(.WIDTH(192)) u_core_status (
+  vsb_req_ack #(.WIDTH(224)) u_core_status (
     .scan_en   (scan_en),
     .src_clk   (core_clk),
     .src_rst_n (core_rst_n),
@@ -224,6 +228,6 @@
   end
 
   assign vid_status  = vid_status_q & {20{emu_vid_seen}};
-  assign core_status = core_status_q & {192{emu_core_seen}};
+  assign core_status = core_status_q & {224{emu_core_seen}};
 
 endmodule
diff -ru a/rtl/vsb_cmd.v b/rtl/vsb_cmd.v
--- a/rtl/vsb_cmd.v
+++ b/rtl/vsb_cmd.v
@@ -13,7 +13,7 @@
   output reg          held_update,
   input  wire         held_idle,
 
-  input  wire [191:0] core_status,
+  input  wire [223:0] core_status,
   input  wire [19:0]  vid_status,
   input  wire [15:0]  underruns,
 
@@ -264,7 +264,9 @@
       8'h2E:   read_value = core_status[175:160];
       8'h2F:   read_value = core_status[191:176];
       8'h30:   read_value = rb_dropped;
-      8'h3F:   read_value = {8'd1, 4'd0, STAGE_BANKS[3:0]};
+      8'h31:   read_value = core_status[207:192];
+      8'h32:   read_value = core_status[223:208];
+      8'h3F:   read_value = {8'd2, 4'd0, STAGE_BANKS[3:0]};
       default: read_value = 16'd0;
     endcase
   end
