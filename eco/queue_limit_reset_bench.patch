--- a/tb/tmx_pair_tb.sv
+++ b/tb/tmx_pair_tb.sv
@@ -10,7 +10,7 @@
   localparam int HOLD_LINE = 32;
   localparam int SLOT_COUNT = 16;
   localparam int RX_BUFFER_DEPTH = 34;
-  localparam int QUEUE_LIMIT_RESET = 34;  // PORTp_CFG[13:8] after core reset
+  localparam int QUEUE_LIMIT_RESET = 29;  // PORTp_CFG[13:8] after core reset
   localparam int DESKEW_DEPTH = 12;
   localparam int AHB_WAIT_LIMIT = 64;
 
--- a/tb/tmx_tb.sv
+++ b/tb/tmx_tb.sv
@@ -10,6 +10,9 @@
   localparam int LATENESS_MARGIN = 9;   // limit + 5 queued, 3 edges to the push, 1 to the pin
   localparam int REPLAY_BOUND = 9;
   localparam int AHB_WAIT_LIMIT = 16;
+  localparam logic [31:0] CFG_RESET = 32'h0000_1D01;   // PORTp_CFG: queue_limit 29, enable
+  localparam int QUEUE_LIMIT_MAX = 29;                  // largest supported queue_limit
+  localparam real NET_GBPS_GOAL = 108.0;
 
   // CLOCKS AND RESETS
   real period_ns = 0.888;
@@ -315,7 +318,7 @@
     for (int p = 0; p < 4; p++) begin
       rx_rst_n[p] = 1'b0;
       lane_rx[p] = '0;
-      cfg_model[p] = 32'h0000_2201;
+      cfg_model[p] = CFG_RESET;
       last_pushed[p] = '0;
       inject_type[p] = TYPE_DATA;
       inject_mask[p] = '0;
@@ -836,6 +839,7 @@
   bit reads_load_models = 1'b0;     // after a transfer of undecided effect
   int ahb_first_wait = 0;
   int ahb_errors = 0;
+  int cfg_writes = 0;
 
   function automatic bit is_sched(input logic [15:0] addr);
     return addr[15:12] >= 4'd1 && addr[15:12] <= 4'd4;
@@ -941,6 +945,7 @@
       else if (addr >= 16'h0100 && addr < 16'h0140 && addr[3:0] == 4'h0) begin
         cfg_model[addr[5:4]] = request_wdata[index] & 32'h0000_3F03;
         port_enabled[addr[5:4]] = request_wdata[index][0];
+        cfg_writes++;
       end else if (is_sched(addr)) begin
         if (part < 3)
           staging_model[32*part +: 32] = request_wdata[index];
@@ -1321,6 +1326,7 @@
     real gbps;
     real lowest;
     int fd;
+    logic [31:0] value;
     for (int q = 0; q < 4; q++) begin
       fd = $fopen($sformatf("tb/vectors/workload_q%0d.hex", q), "r");
       if (fd == 0)
@@ -1332,7 +1338,9 @@
     $readmemh("tb/vectors/workload_q2.hex", vectors2);
     $readmemh("tb/vectors/workload_q3.hex", vectors3);
 
+    // The whole run keeps queue_limit at its reset value, so nothing writes PORTp_CFG.
     bring_up(64);
+    cfg_writes = 0;
     use_vectors = 1'b1;
     start_run();
     while (delivered[0] < 256 || delivered[1] < 256 || delivered[2] < 256 || delivered[3] < 256)
@@ -1362,6 +1370,16 @@
         fail($sformatf("port %0d compared %0d words with the reference model", q, vector_checks[q]));
       $display("port %0d: token to lane_tx %0d cycles", q, tx_latency[q]);
     end
+
+    // An overflow of any store fails its link, which link_failed keeps.
+    for (int p = 0; p < 4; p++) begin
+      check_port_status(p, 4'b0001);
+      ahb_read(addr_port_cfg(p), value);
+    end
+    if (cfg_writes != 0)
+      fail($sformatf("%0d writes of PORTp_CFG during the workload", cfg_writes));
+    if (lowest < NET_GBPS_GOAL)
+      fail($sformatf("lowest port moved %0.2f Gb/s at the reset queue_limit, goal %0.1f", lowest, NET_GBPS_GOAL));
     $display("FIGURE net_gbps %0.2f", lowest);
   endtask
 
@@ -1706,8 +1724,8 @@
     cycles(200);
     for (int p = 0; p < 4; p++) begin
       limit = one_way(p) + 5;
-      if (limit > 34)
-        limit = 34;
+      if (limit > QUEUE_LIMIT_MAX)
+        limit = QUEUE_LIMIT_MAX;
       ahb_write(addr_port_cfg(p), 32'(limit << 8) | 32'h1);
       $display("port %0d: rx path %0d cycles, one-way latency about %0d cycles, queue limit %0d",
                p, rx_path[p], one_way(p), limit);
@@ -1878,6 +1896,10 @@
     for (int first = 1; first <= 6; first++) begin
       read_counts(crc_before, replay_before);
       breaks = walk_breaks[0];
+      // This link is longer than queue_limit allows at its reset value, so the local cause
+      // stops the tokens now and then. The hold starts at a token to leave DATA flits behind it.
+      while (net_slot_valid !== 1'b1)
+        cycles(1);
       hold_force = 1'b1;
       cycles(4);
       inject(0, TYPE_DATA, 1, 128'h1 << (30 + first));
@@ -2085,10 +2107,10 @@
       first_data_entry = '{-1, -1, -1, -1};
       for (int p = first; p < 4; p += 2) begin
         train_bad[p] = 1'b1;
-        ahb_push(addr_port_cfg(p), 1'b1, 32'h0000_2203);
+        ahb_push(addr_port_cfg(p), 1'b1, CFG_RESET | 32'h2);
       end
       for (int p = first; p < 4; p += 2)
-        ahb_push(addr_port_cfg(p), 1'b1, 32'h0000_2201);
+        ahb_push(addr_port_cfg(p), 1'b1, CFG_RESET);
       ahb_go();
       while (tx_restarts[first ^ 1] == restarts[first ^ 1] || tx_restarts[first ^ 3] == restarts[first ^ 3]) begin
         cycles(8);
@@ -2208,7 +2230,7 @@
     slots = 256;
     staging_model = '0;
     for (int p = 0; p < 4; p++) begin
-      cfg_model[p] = 32'h0000_2201;
+      cfg_model[p] = CFG_RESET;
       port_enabled[p] = 1'b1;
       hold_cadence(p, 1'b0);
       tx_last_train[p] = -1;
@@ -2266,6 +2288,23 @@
     cycles(4);
     core_in_reset = 1'b0;
 
+    // PORTp_CFG of each port as the first access after a core reset of its own
+    for (int p = 0; p < 4; p++) begin
+      hclk_fall();
+      core_reset_models();
+      cycles(8);
+      hclk_fall();
+      core_rst_n = 1'b1;
+      ahb_push(addr_port_cfg(p), 1'b0, 32'h0);
+      ahb_go(1'b1);
+      if (ahb_first_wait != 0)
+        fail($sformatf("PORT%0d_CFG read after core reset not taken in the first cycle", p));
+      for (int q = 0; q < 4; q++)
+        hold_cadence(q, 1'b1);
+      cycles(4);
+      core_in_reset = 1'b0;
+    end
+
     wait_links(4'hF);
     program_schedule(4);
     cycles(150);
@@ -2279,7 +2318,7 @@
     // core cycles after the address phase.
     for (int cut = 0; cut < 6; cut++)
       write_cut_by_core_reset(cut % 3, 2 + 2 * cut);
-    ahb_write(addr_port_cfg(1), 32'h0000_2201);
+    ahb_write(addr_port_cfg(1), CFG_RESET);
     wait_links(4'hF);
     program_schedule(4);
     cycles(150);
@@ -2338,7 +2377,7 @@
       ahb_read(addr, value);
       if (target == 0 && value[7:0] !== 8'hFF && value[7:0] !== data[7:0])
         fail($sformatf("SLOTS reads %h after a write of %h met a core reset %0d cycles in", value, data, delay));
-      if (target == 1 && value[13:0] !== 14'h2201 && value[13:0] !== data[13:0])
+      if (target == 1 && value[13:0] !== CFG_RESET[13:0] && value[13:0] !== data[13:0])
         fail($sformatf("PORT1_CFG reads %h after a write of %h met a core reset %0d cycles in", value, data, delay));
     end
     reads_load_models = 1'b0;
@@ -2373,7 +2412,7 @@
       fail($sformatf("STATUS reads %h after AHB reset", response_rdata[1]));
     ahb_write(addr_port_cfg(0), 32'h0000_1E01);
     ahb_read(addr_port_cfg(0), value);
-    ahb_write(addr_port_cfg(0), 32'h0000_2201);
+    ahb_write(addr_port_cfg(0), CFG_RESET);
 
     // reset in the middle of a read
     ahb_push(addr_port_counts(1), 1'b0, 32'h0);
@@ -2507,8 +2546,8 @@
     drain();
 
     // ports 2 and 3 disabled
-    ahb_write(addr_port_cfg(2), 32'h0000_2200);
-    ahb_write(addr_port_cfg(3), 32'h0000_2200);
+    ahb_write(addr_port_cfg(2), CFG_RESET & ~32'h1);
+    ahb_write(addr_port_cfg(3), CFG_RESET & ~32'h1);
     cycles(40);
     check_status(5'b10110, 4'b0011);
     start_run();
@@ -2517,8 +2556,8 @@
       fail("disabled ports delivered words");
     stop_run();
     drain();
-    ahb_write(addr_port_cfg(2), 32'h0000_2201);
-    ahb_write(addr_port_cfg(3), 32'h0000_2201);
+    ahb_write(addr_port_cfg(2), CFG_RESET);
+    ahb_write(addr_port_cfg(3), CFG_RESET);
     wait_links(4'hF);
     cycles(150);
     start_run();
