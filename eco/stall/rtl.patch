--- a/rtl/tla_apb.sv
+++ b/rtl/tla_apb.sv
@@ -16,6 +16,7 @@
   input  logic            lanes_ready,
   input  logic [3:0][4:0] credits,
   input  logic [3:0]      desc_accepted,
+  input  logic [3:0]      desc_stalled,
   output logic [1:0]      evt_count_select,
   input  logic [31:0]     evt_count_value,
   output logic [3:0]      class_en,
@@ -91,6 +92,7 @@
     .lanes_ready      (lanes_ready),
     .credits          (credits),
     .desc_accepted    (desc_accepted),
+    .desc_stalled     (desc_stalled),
     .evt_count_select (evt_count_select),
     .evt_count_value  (evt_count_value),
     .class_en         (class_en),
--- a/rtl/tla_apb_regs.sv
+++ b/rtl/tla_apb_regs.sv
@@ -20,6 +20,7 @@
   input  logic            lanes_ready,
   input  logic [3:0][4:0] credits,
   input  logic [3:0]      desc_accepted,
+  input  logic [3:0]      desc_stalled,
   output logic [1:0]      evt_count_select,
   input  logic [31:0]     evt_count_value,
   output logic [3:0]      class_en,
@@ -81,6 +82,8 @@
   logic [1:0]        readout_data_clk;
 
   logic [3:0][31:0]  desc_count;
+  logic [3:0]        stall_capture;
+  logic [3:0][31:0]  stall_count;
   logic [31:0]       evt_count;
 
   assign ready = rst_n && lanes_ready;
@@ -199,6 +202,10 @@
       5'd25:    read_value = desc_count[1];
       5'd26:    read_value = desc_count[2];
       5'd27:    read_value = desc_count[3];
+      5'd28:    read_value = stall_count[0];
+      5'd29:    read_value = stall_count[1];
+      5'd30:    read_value = stall_count[2];
+      5'd31:    read_value = stall_count[3];
       default:  read_value = '0;
     endcase
   end
@@ -299,6 +306,24 @@
     );
   end
 
+  // Stall flags from the ingress units, registered at this end of the west
+  // region, so each count lags its port by two cycles
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stall_capture <= '0;
+    else
+      stall_capture <= desc_stalled;
+  end
+
+  for (genvar link = 0; link < 4; link++) begin : g_desc_stall
+    tla_apb_counter u_stall_count (
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .increment (stall_capture[link]),
+      .value     (stall_count[link])
+    );
+  end
+
   // Event count, registered at this end of the channel
   always_ff @(posedge clk) begin
     evt_count <= evt_count_value;
--- a/rtl/tla_apb_slave.sv
+++ b/rtl/tla_apb_slave.sv
@@ -52,7 +52,7 @@
   assign id_read = !apb_pwrite && word == 10'd0;
   assign clk_read = (word >= 10'd1 && word <= 10'd8)
                  || (word >= 10'd16 && word <= 10'd19)
-                 || (word >= 10'd24 && word <= 10'd27);
+                 || (word >= 10'd24 && word <= 10'd31);
   assign clk_write = word == 10'd2 || word == 10'd4;
   assign needs_clk = apb_pwrite ? clk_write : clk_read;
 
--- a/rtl/tla_ingress.sv
+++ b/rtl/tla_ingress.sv
@@ -16,7 +16,8 @@
   output logic [3:0]   head_request,
   output logic [191:0] head_data,
   input  logic         head_grant,
-  output logic         accepted
+  output logic         accepted,
+  output logic         stalled
 );
 
   localparam int POINTER_WIDTH = (SKID_DEPTH > 1) ? $clog2(SKID_DEPTH) : 1;
@@ -147,6 +148,7 @@
       head_request <= '0;
       desc_ready <= 1'b0;
       accepted <= 1'b0;
+      stalled <= 1'b0;
     end else begin
       read_pointer <= read_pointer_next[head_grant];
       write_pointer <= write_pointer_next[head_grant];
@@ -155,6 +157,7 @@
       head_request <= head_request_next[head_grant];
       desc_ready <= ready_next[head_grant];
       accepted <= desc_valid && desc_ready;
+      stalled <= desc_valid && !desc_ready;
     end
   end
 
--- a/rtl/tla_top.sv
+++ b/rtl/tla_top.sv
@@ -91,6 +91,7 @@
   logic [3:0][191:0] head_data;
   logic [3:0]        head_grant;
   logic [3:0]        desc_accepted;
+  logic [3:0]        desc_stalled;
   logic              lanes_ready;
 
   assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
@@ -113,7 +114,8 @@
     .head_request (head_request[0]),
     .head_data    (head_data[0]),
     .head_grant   (head_grant[0]),
-    .accepted     (desc_accepted[0])
+    .accepted     (desc_accepted[0]),
+    .stalled      (desc_stalled[0])
   );
 
   tla_ingress #(
@@ -129,7 +131,8 @@
     .head_request (head_request[1]),
     .head_data    (head_data[1]),
     .head_grant   (head_grant[1]),
-    .accepted     (desc_accepted[1])
+    .accepted     (desc_accepted[1]),
+    .stalled      (desc_stalled[1])
   );
 
   tla_ingress #(
@@ -145,7 +148,8 @@
     .head_request (head_request[2]),
     .head_data    (head_data[2]),
     .head_grant   (head_grant[2]),
-    .accepted     (desc_accepted[2])
+    .accepted     (desc_accepted[2]),
+    .stalled      (desc_stalled[2])
   );
 
   tla_ingress #(
@@ -161,7 +165,8 @@
     .head_request (head_request[3]),
     .head_data    (head_data[3]),
     .head_grant   (head_grant[3]),
-    .accepted     (desc_accepted[3])
+    .accepted     (desc_accepted[3]),
+    .stalled      (desc_stalled[3])
   );
 
   // Crossbar outputs and lanes
@@ -419,6 +424,7 @@
     .lanes_ready      (lanes_ready),
     .credits          (credits),
     .desc_accepted    (desc_accepted),
+    .desc_stalled     (desc_stalled),
     .evt_count_select (evt_count_select),
     .evt_count_value  (evt_count_value),
     .class_en         (class_en),
