diff -ruN '--exclude=__pycache__' '--exclude=.pytest_cache' a/rtl/mrc_regs.sv b/rtl/mrc_regs.sv
--- a/rtl/mrc_regs.sv
+++ b/rtl/mrc_regs.sv
@@ -47,7 +47,7 @@
   input  logic [RECORDS*TAPS*16-1:0] result_coef
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D524301;
+  localparam logic [31:0] ID_VALUE = 32'h4D524302;
   localparam logic [1:0] OP_CAPTURE = 2'd1;
   localparam logic [1:0] OP_RUN = 2'd2;
   localparam int COEFS = RECORDS * TAPS;
@@ -116,7 +116,7 @@
   assign sel_coef = (haddr[11:8] == 4'h1) & coef_in_range;
   assign mapped = sel_id | sel_cmd | sel_status | sel_irq_enable | sel_config | sel_align | sel_target | sel_offsets | sel_length | sel_coef | sel_changes;
   assign read_only = sel_id | sel_offsets | sel_length | sel_changes;
-  assign early_error = ~address_ok | ~mapped | (hwrite & read_only) | (~hwrite & sel_cmd);
+  assign early_error = ~address_ok | ~mapped | (hwrite & read_only);
 
   // DATA PHASE REGISTERS
 
diff -ruN '--exclude=__pycache__' '--exclude=.pytest_cache' a/tb/mrc_tb.sv b/tb/mrc_tb.sv
--- a/tb/mrc_tb.sv
+++ b/tb/mrc_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] CHANGES_ADDR = 12'h02C;
   localparam logic [11:0] COEF_ADDR    = 12'h100;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4D52_4301;
+  localparam logic [31:0] ID_VALUE     = 32'h4D52_4302;   // [7:0] fix level 2, from metal fix B1
   localparam logic [31:0] CONFIG_RESET = 32'h0000_0403;
   localparam logic [31:0] ALIGN_RESET  = 32'h0200_0000;
   localparam logic [31:0] TARGET_RESET = 32'h0810_1008;
@@ -597,6 +597,21 @@
           $sformatf("reads 0x%08h", value));
   endtask
 
+  // CMD READS
+  // A read of CMD is answered as every readable register: OKAY and 0 in one data cycle.
+  function automatic bit cmd_read_ok(int index);
+    return bus_waits[index] == 0 && !bus_error[index] && bus_rdata[index] === 32'h0;
+  endfunction
+
+  function automatic string cmd_read_seen(int index);
+    return $sformatf("CMD read %0d: %0d wait states, %s, 0x%08h", index, bus_waits[index],
+                     bus_error[index] ? "ERROR" : "OKAY", bus_rdata[index]);
+  endfunction
+
+  function automatic bit error_two_cycles(int index);
+    return bus_waits[index] == command_waits(index) + 1 && bus_error[index];
+  endfunction
+
   // DECODER MODEL
   localparam int READY_HIGH = 0, READY_LOW = 1, READY_RANDOM = 2;
 
@@ -1382,6 +1397,33 @@
     capture_all();
     run_case();
 
+    // CMD reads during a core reset mid-pass and in the first cycle after it
+    start_run();
+    wait (stream_next >= pass_beats + 100);
+    core_reset_assert();
+    #(10.0);
+    bus_clear();
+    bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_run();
+    check(cmd_read_ok(0) && !bus_rdata[1][BUSY] && bus_rdata[1][ABORTED] && !bus_rdata[1][REFUSED],
+          "CMD read during core_rst_n mid-pass: OKAY with 0, no REFUSED",
+          $sformatf("%s, STATUS 0x%08h", cmd_read_seen(0), bus_rdata[1]));
+    core_reset_release_aligned();
+    bus_clear();
+    bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_add(CMD_ADDR, 1, 32'h0);
+    bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_run(1);
+    check(cmd_read_ok(0) && !bus_rdata[1][BUSY] && !bus_rdata[1][REFUSED] && error_two_cycles(2) && cmd_read_ok(3) &&
+          bus_rdata[4][REFUSED], "CMD reads in the first cycle after core_rst_n rises and in a refused write's ERROR",
+          $sformatf("%s, STATUS 0x%08h, CMD write %0d wait states %s, %s, STATUS 0x%08h", cmd_read_seen(0),
+                    bus_rdata[1], bus_waits[2], bus_error[2] ? "ERROR" : "OKAY", cmd_read_seen(3), bus_rdata[4]));
+    reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
+    wait_core_ready("after the core reset among CMD reads");
+
     // CHANGES in the first cycle after a core reset
     repeat (100) @(posedge hclk);
     core_reset_assert();
@@ -1427,6 +1469,32 @@
           $sformatf("%s, 0x%08h", bus_error[0] ? "ERROR" : "OKAY", bus_rdata[0]));
     check(!bus_error[1] && bus_rdata[1][BUSY] && !bus_error[2] && bus_rdata[3] === 32'h8,
           "AHB in the cycles after rx_rst_n rises");
+
+    // CMD reads during a second rx reset of the RUN and in the first cycle after it
+    rx_rst_n = 0;
+    fork
+      #(20.0);
+      begin
+        bus_clear();
+        bus_add(CMD_ADDR, 0);
+        bus_add(STATUS_ADDR, 0);
+        bus_run();
+      end
+    join
+    check(cmd_read_ok(0) && bus_rdata[1][BUSY] && !bus_rdata[1][REFUSED],
+          "CMD read during rx_rst_n mid-pass: OKAY with 0, BUSY kept",
+          $sformatf("%s, STATUS 0x%08h", cmd_read_seen(0), bus_rdata[1]));
+    @(posedge hclk);
+    #(hclk_period / 4 - 0.2);
+    rx_rst_n = 1;
+    #0.2;
+    bus_clear();
+    bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_run(1);
+    check(cmd_read_ok(0) && bus_rdata[1][BUSY] && !bus_rdata[1][REFUSED],
+          "CMD read in the first cycle after rx_rst_n rises mid-pass: OKAY with 0, BUSY kept",
+          $sformatf("%s, STATUS 0x%08h", cmd_read_seen(0), bus_rdata[1]));
     finish_run(0);
     reg_read(STATUS_ADDR, status);
     check(status[CAPTURE_ERR +: 3] == 0, "rx reset during RUN: no CAPTURE_ERR", $sformatf("STATUS 0x%08h", status));
@@ -1717,9 +1785,27 @@
     wait (stall_index == 1);
     repeat (100) @(posedge core_clk);
     hreset_assert(2);
-    repeat (10) @(posedge core_clk);
-    check(dec_valid === 1'b1 && stream_end == stream_next + 1, "offered beat held through hresetn",
-          $sformatf("dec_valid %b, stream at %0d, end %0d", dec_valid, stream_next, stream_end));
+    fork
+      begin
+        repeat (10) @(posedge core_clk);
+        check(dec_valid === 1'b1 && stream_end == stream_next + 1, "offered beat held through hresetn",
+              $sformatf("dec_valid %b, stream at %0d, end %0d", dec_valid, stream_next, stream_end));
+      end
+      begin
+        bus_clear();
+        bus_add(CMD_ADDR, 0);
+        bus_add(STATUS_ADDR, 0);
+        bus_add(CMD_ADDR, 1, 32'h0);
+        bus_add(CMD_ADDR, 0);
+        bus_add(STATUS_ADDR, 0);
+        bus_run(1);
+        check(cmd_read_ok(0) && (bus_rdata[1] & ~32'h2) === 32'h0 && error_two_cycles(2) && cmd_read_ok(3) &&
+              bus_rdata[4][REFUSED], "CMD reads in the first cycle after hresetn rises and in a refused write's ERROR",
+              $sformatf("%s, STATUS 0x%08h, CMD write %0d wait states %s, %s, STATUS 0x%08h", cmd_read_seen(0),
+                        bus_rdata[1], bus_waits[2], bus_error[2] ? "ERROR" : "OKAY", cmd_read_seen(3), bus_rdata[4]));
+        reg_write(STATUS_ADDR, 32'h1 << REFUSED);
+      end
+    join
     stall_left = 0;
     clear_stalls();
     repeat (20) @(posedge core_clk);
@@ -1760,6 +1846,8 @@
     logic [31:0] value, status;
     int bad = 0, tests = 0;
     bit refused;
+    bit taken;                         // CMD reads and write around a CAPTURE as expected
+    string seen;
     load_case("small");
     wait_core_ready("after reset");
     check_defaults("after reset");
@@ -1846,8 +1934,6 @@
     end
     bus_refused(CHANGES_ADDR, 1, 32'hFFFF_FFFF, 3'd2, refused);
     bad += !refused;
-    bus_refused(CMD_ADDR, 0, 0, 3'd2, refused);
-    bad += !refused;
     reg_expect(ID_ADDR, ID_VALUE, bad, "ID after write");
     reg_expect(OFFSETS_ADDR, 32'h0, bad, "OFFSETS after write");
     reg_expect(CHANGES_ADDR, 32'h0, bad, "CHANGES after write");
@@ -1857,7 +1943,38 @@
       bad++;
       fail($sformatf("STATUS 0x%08h after refused transfers", status));
     end
-    check(bad == 0, "ERROR on read-only writes and CMD read, nothing changed, no REFUSED");
+    check(bad == 0, "ERROR on read-only writes, nothing changed, no REFUSED");
+
+    // CMD reads back to back, legal ones among reads with a bad hsize or address
+    bus_clear();
+    bus_add(CMD_ADDR, 0);
+    bus_add(CMD_ADDR, 0, 0, 3'd1);
+    bus_add(CMD_ADDR, 0);
+    bus_add(CMD_ADDR + 12'h1, 0);
+    bus_add(CMD_ADDR + 12'h2, 0);
+    bus_add(CMD_ADDR, 0);
+    bus_add(CMD_ADDR, 0, 0, 3'd0);
+    bus_add(CMD_ADDR, 0, 0, 3'd3);
+    bus_add(CMD_ADDR + 12'h3, 0);
+    bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_run();
+    bad = 0;
+    for (int i = 0; i < bus_count - 1; i++) begin
+      if (bus_addr[i] == CMD_ADDR && bus_size[i] == 3'd2) begin
+        if (!cmd_read_ok(i)) begin
+          bad++;
+          fail(cmd_read_seen(i));
+        end
+      end else if (!error_two_cycles(i)) begin
+        bad++;
+        fail($sformatf("read of 0x%03h with hsize %0d: %0d wait states, %s", bus_addr[i], bus_size[i], bus_waits[i],
+                       bus_error[i] ? "ERROR" : "OKAY"));
+      end
+    end
+    check(bad == 0 && !bus_error[bus_count - 1] && bus_rdata[bus_count - 1] === 32'h2,
+          "CMD read OKAY with 0, with hsize 0, 1 or 3 or at 0x005 to 0x007 ERROR, STATUS 0x2 after",
+          $sformatf("%0d responses wrong, STATUS 0x%08h", bad, bus_rdata[bus_count - 1]));
 
     // transfers that are not taken, and a burst taken as singles
     bus_clear();
@@ -1916,6 +2033,26 @@
     capture(1);
     capture(2);
 
+    // CMD reads just before a CAPTURE write, in its wait state and in the cycle of its OKAY
+    bus_clear();
+    bus_add(CMD_ADDR, 0);
+    bus_add(CMD_ADDR, 1, OP_CAPTURE | (1 << 4));
+    bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_run();
+    taken = cmd_read_ok(0) && bus_waits[1] == 1 && !bus_error[1] && cmd_read_ok(2) && bus_rdata[3][BUSY] &&
+            !bus_rdata[3][REFUSED];
+    seen = $sformatf("%s, CMD write %0d wait states %s, %s, STATUS 0x%08h", cmd_read_seen(0), bus_waits[1],
+                     bus_error[1] ? "ERROR" : "OKAY", cmd_read_seen(2), bus_rdata[3]);
+    repeat (80) @(posedge rx_clk);
+    play_record(1);
+    wait_idle(status, 4000, "capture 1 between CMD reads");
+    reg_read(LEN_ADDR + 12'h4, value);
+    check(taken && status[DONE] && !status[REFUSED] && !status[ABORTED] && value === meta[10],
+          "CMD reads around a CAPTURE write: OKAY with 0, the capture taken once and done",
+          $sformatf("%s, then STATUS 0x%08h, LEN1 0x%08h", seen, status, value));
+    reg_write(STATUS_ADDR, 32'h1 << DONE);
+
     // DONE set in the same cycle as a W1C write of DONE
     reg_write(IRQ_EN_ADDR, 32'h1);
     command(OP_CAPTURE | (1 << 4), 0, "capture 1 under W1C writes");
@@ -1953,6 +2090,28 @@
     check(refused, "TARGET write during a RUN refused");
     bus_refused(coef_addr(1, taps / 2), 1, 32'h0, 3'd2, refused);
     check(refused, "COEF write during a RUN refused");
+
+    // CMD reads while BUSY, one presented through the wait state and ERROR of a refused CMD write
+    bus_clear();
+    bus_add(CMD_ADDR, 0);
+    bus_add(CMD_ADDR, 1, OP_CAPTURE);
+    bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_run();
+    check(cmd_read_ok(0) && error_two_cycles(1) && cmd_read_ok(2) && bus_rdata[3][BUSY] && bus_rdata[3][REFUSED],
+          "CMD reads while BUSY and in the second ERROR cycle of a refused CMD write: OKAY with 0",
+          $sformatf("%s, CMD write %0d wait states %s, %s, STATUS 0x%08h", cmd_read_seen(0), bus_waits[1],
+                    bus_error[1] ? "ERROR" : "OKAY", cmd_read_seen(2), bus_rdata[3]));
+    reg_write(STATUS_ADDR, 32'h1 << REFUSED);
+    bus_clear();
+    for (int i = 0; i < 16; i++) bus_add(CMD_ADDR, 0);
+    bus_add(STATUS_ADDR, 0);
+    bus_run();
+    bad = 0;
+    for (int i = 0; i < 16; i++) bad += !cmd_read_ok(i);
+    check(bad == 0 && bus_rdata[16][BUSY] && !bus_rdata[16][REFUSED] && !bus_rdata[16][DONE],
+          "16 CMD reads back to back during a RUN: OKAY with 0, BUSY kept, no REFUSED",
+          $sformatf("%0d reads wrong, first %s, STATUS 0x%08h", bad, cmd_read_seen(0), bus_rdata[16]));
     finish_run(0);
 
     // W1C and irq
