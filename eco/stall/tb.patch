--- a/tb/tla_tb.sv
+++ b/tb/tla_tb.sv
@@ -1,4 +1,5 @@
-// Self-checking testbench of tla_top, driven by vectors from model/gen_cases.py
+// Self-checking testbench of tla_top, driven by vectors from model/gen_cases.py and, for the release 1.1
+// stall counters, eco/stall/gen_stall_cases.py
 `timescale 1ns / 1ps
 
 module tla_tb;
@@ -35,6 +36,10 @@
   localparam int OP_BURST = 17;
   localparam int OP_BURST_STOP = 18;
   localparam int OP_EPOCH_CHECK = 19;
+  localparam int OP_STALL_CHECK = 20;
+  localparam int OP_STALL_READ = 21;
+  localparam int OP_WAIT_STALL = 22;
+  localparam int OP_STALL_TO = 23;
 
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
@@ -61,6 +66,7 @@
   localparam logic [11:0] REG_RDO_DATA = 12'h014;
   localparam logic [11:0] REG_EVT_COUNT = 12'h040;
   localparam logic [11:0] REG_DESC_COUNT = 12'h060;
+  localparam logic [11:0] REG_DESC_STALL = 12'h070;
   localparam logic [31:0] ID_VALUE = 32'h544C_4101;
   localparam logic [31:0] MASK_RDO_CMD = 32'h0000_33FF;
 
@@ -70,6 +76,8 @@
   localparam int REGISTER_WAIT_LIMIT = 4;
   localparam int READOUT_WAIT_LIMIT = 6;
   localparam real PCLK_PERIOD = 10.0;
+  localparam int STALL_WAIT_LIMIT = 30000;
+  localparam int FIRST_HOLD = 3000;
 
   // Ports
   logic clk = 1'b0;
@@ -169,6 +177,12 @@
   int desc_count [4];
   longint first_accept = -1;
 
+  // Stall cycles seen at each desc port, counted from the third rising edge of clk that finds rst_n high
+  int rst_high_edges = 0;
+  logic [31:0] stall_count [4] = '{default: '0};
+  logic [31:0] stall_checked [4] = '{default: '0};
+  int stall_run [4] = '{default: 0};
+
   // Repeated templates
   int burst_left [4];
   int burst_start [4];
@@ -383,6 +397,7 @@
   always @(posedge clk) begin
     cycle <= cycle + 1;
     rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
+    rst_high_edges <= rst_n ? rst_high_edges + 1 : 0;
   end
 
   initial begin : watchdog
@@ -406,6 +421,7 @@
       end
       check_ports();
       drive_links();
+      count_stalls();
       watch_events();
     end
   end
@@ -415,9 +431,27 @@
       desc_count[link] = 0;
     for (int c = 0; c < 4; c++)
       evt_count[c] = 0;
+    for (int link = 0; link < 4; link++) begin
+      stall_count[link] = '0;
+      stall_checked[link] = '0;
+      stall_run[link] = 0;
+    end
     first_accept = -1;
   endtask
 
+  // Called after drive_links, so the inputs are those of the next rising edge and desc_ready is settled.
+  // The reset synchronizer lets the ingress run from the third edge after the release.
+  task automatic count_stalls();
+    for (int link = 0; link < 4; link++) begin
+      if (rst_n && rst_high_edges >= 2 && desc_valid[link] && desc_ready[link] !== 1'b1) begin
+        stall_count[link]++;
+        stall_run[link]++;
+      end else begin
+        stall_run[link] = 0;
+      end
+    end
+  endtask
+
   task automatic check_ports();
     if (!checks_on)
       return;
@@ -673,6 +707,11 @@
                                 input logic [31:0] mask, input int flags);
     logic [31:0] data;
     bit error;
+    // The 1.0 cases read words 28 to 31 as unmapped, and from release 1.1 they hold DESC_STALL
+    if (address[11:4] == REG_DESC_STALL[11:4] && (flags & EXPECT_ERROR)) begin
+      stall_read(int'(address[3:2]), int'(address[1:0]), 0);
+      return;
+    end
     apb_access(1'b0, address, '0, data, error);
     if (flags & EXPECT_ERROR) begin
       if (!error)
@@ -746,6 +785,88 @@
       apb_read_check(REG_DESC_COUNT + 12'(4 * link), desc_count[link], '1, 0);
     for (int c = 0; c < 4; c++)
       apb_read_check(REG_EVT_COUNT + 12'(4 * c), evt_count[c], '1, 0);
+    stall_check(0, 0, 0);
+  endtask
+
+  // Stall counters
+
+  // The counters trail the ports by a few clk cycles, far less than an access takes to reach the clk
+  // domain, so a read is exact as long as the link does not stall while the access is under way
+  task automatic stall_read(input int link, input int offset, input int flags);
+    logic [31:0] expect_data = stall_count[link];
+    logic [11:0] address = REG_DESC_STALL + 12'(4 * link + offset);
+    logic [31:0] data;
+    bit error;
+    int marks = reset_marks;
+    apb_access(1'b0, address, '0, data, error);
+    if (flags & EXPECT_ERROR) begin
+      if (!error)
+        fail($sformatf("read of %h completed without pslverr, DESC_STALL%0d %h", address, link, data));
+      return;
+    end
+    if (error)
+      fail($sformatf("read of %h completed with pslverr", address));
+    if (marks != reset_marks || stall_count[link] !== expect_data)
+      fail($sformatf("link %0d stalled or was reset while DESC_STALL%0d was read", link, link));
+    if (data !== expect_data)
+      fail($sformatf("DESC_STALL%0d read %0d (%h), the port stalled for %0d cycles", link, data, data,
+                     expect_data));
+  endtask
+
+  // Every word is read, and the links in must_rise must have stalled at least rise cycles since the
+  // last check
+  task automatic stall_check(input int must_rise, input int rise, input int offset);
+    for (int link = 0; link < 4; link++) begin
+      stall_read(link, offset, 0);
+      if (must_rise[link] && stall_count[link] - stall_checked[link] < 32'(rise))
+        fail($sformatf("link %0d stalled for %0d cycles since the last check, expected at least %0d", link,
+                       stall_count[link] - stall_checked[link], rise));
+      stall_checked[link] = stall_count[link];
+    end
+  endtask
+
+  task automatic wait_stall(input int links, input int cycles);
+    longint start = cycle;
+    bit done = 1'b0;
+    while (!done) begin
+      done = 1'b1;
+      for (int link = 0; link < 4; link++)
+        if (links[link] && stall_run[link] < cycles)
+          done = 1'b0;
+      if (!done && cycle - start > STALL_WAIT_LIMIT)
+        fail($sformatf("links %b did not all stall for %0d cycles", links[3:0], cycles));
+      if (!done)
+        @(posedge clk);
+    end
+  endtask
+
+  // A late carry between the counter's halves shows only while the count is exactly a multiple of 65,536,
+  // so the link is stalled until its count lands on target. Each try opens the gate for the next
+  // per_try descriptors and holds evt_ready low for a while. The first try measures how many cycles of
+  // the hold go uncounted (before the link backs up, less the stall cycles after the release), and the
+  // next try's hold makes up the rest.
+  task automatic stall_to(input int link, input logic [31:0] target, input int per_try, input int tries);
+    int hold = FIRST_HOLD;
+    int uncounted = -1;
+    logic [31:0] start;
+    for (int number = 0; number < tries && stall_count[link] != target; number++) begin
+      start = stall_count[link];
+      if (uncounted >= 0)
+        hold = int'(target - start) + uncounted;
+      if (hold < FIRST_HOLD)
+        fail($sformatf("link %0d is %0d stall cycles short of %0d, too few for another try", link,
+                       target - start, target));
+      if (next_desc[link] != gate[link])
+        fail($sformatf("link %0d still has gated descriptors before a stall try", link));
+      gate[link] += per_try;
+      evt_mode = READY_LOW;
+      repeat (hold) @(posedge clk);
+      evt_mode = READY_HIGH;
+      wait_idle(40);
+      uncounted = hold - int'(stall_count[link] - start);
+    end
+    if (stall_count[link] != target)
+      fail($sformatf("link %0d stalled for %0d cycles, not the %0d aimed at", link, stall_count[link], target));
   endtask
 
   task automatic wait_ready();
@@ -1021,6 +1142,10 @@
       OP_BURST: start_burst(select, int'(a), int'(b), int'(c));
       OP_BURST_STOP: burst_left[select] = 0;
       OP_EPOCH_CHECK: epoch_check(a[0]);
+      OP_STALL_CHECK: stall_check(select, int'(b), int'(a[1:0]));
+      OP_STALL_READ: stall_read(select, int'(a[1:0]), int'(d));
+      OP_WAIT_STALL: wait_stall(select, int'(a));
+      OP_STALL_TO: stall_to(select, a, int'(b), int'(c));
       default: fail($sformatf("unknown command %0d", op));
     endcase
   endtask
@@ -1052,6 +1177,7 @@
     repeat (100) @(posedge clk);
     if (events_outstanding())
       fail("events of taken descriptors are missing at the end");
+    stall_check(0, 0, 0);
     $display("checked %0d descriptors, %0d events, %0d readouts, %0d APB accesses", total_desc, total_events,
              total_readouts, total_accesses);
     $display("FIGURE cycles %0d", cycle);
