--- a/design.json
+++ b/design.json
@@ -120,7 +120,8 @@
       "+test=backpressure +case=basic",
       "+test=ring +case=basic",
       "+test=bist +case=basic",
-      "+test=bist_fault"
+      "+test=bist_fault",
+      "+test=lost_status +case=basic"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/power_sequencer.sv
+++ b/rtl/power_sequencer.sv
@@ -1,6 +1,7 @@
 module power_sequencer (
   input  logic       clk,
   input  logic       rst,
+  input  logic       raw_rst_n,
   input  logic       scan_mode,
   input  logic       power_good,
   input  logic       command_valid,
@@ -9,6 +10,7 @@
   input  logic       drained,
   output logic [3:0] state_code,
   output logic       power_request,
+  output logic       request_state,
   output logic       gate_enable,
   output logic       domain_reset,
   output logic       clamp_release,
@@ -147,7 +149,10 @@
   end
 
   // scan overrides, so that shifting these flops moves no clamp and no supply request
-  assign power_request = request_q | scan_mode;
+  assign power_request = (request_q & raw_rst_n) | scan_mode;
+  // the POWER register reads the request without the raw reset pin, which would reach its read data
+  // asynchronously
+  assign request_state = request_q;
   assign clamp_release = clamp_release_q | scan_mode;
   assign domain_reset = reset_q & ~scan_mode;
 
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -36,7 +36,7 @@
   input  logic        region_lost
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h524B_0001;
+  localparam logic [31:0] ID_VALUE = 32'h524B_0003;
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_SPARES = 6'h01;
   localparam logic [5:0] ADDRESS_POWER = 6'h02;
@@ -63,6 +63,8 @@
   bist_state_t bist_state;
   logic [15:0] sent_count;
   logic [15:0] lost_count;
+  logic        lost_since_clear;
+  logic        status_clear;
   logic [31:0] register_value;
   logic [3:0]  written_rows;
   logic [3:0]  written_cols;
@@ -99,7 +101,7 @@
       ADDRESS_ID: register_value = ID_VALUE;
       ADDRESS_SPARES: register_value = {24'd0, spare_cols, spare_rows};
       ADDRESS_POWER: register_value = {24'd0, power_waiting_low, power_error, power_good, power_request, power_state};
-      ADDRESS_STATUS: register_value = {24'd0, analysis_idle, first_pending, entries_held, pending_count, fail_ready, region_open};
+      ADDRESS_STATUS: register_value = {23'd0, lost_since_clear, analysis_idle, first_pending, entries_held, pending_count, fail_ready, region_open};
       ADDRESS_BIST: register_value = {28'd0, bist_rejected, bist_done & ~(|bist_fail), bist_done, bist_busy};
       ADDRESS_BIST_FAIL: register_value = {21'd0, bist_fail};
       ADDRESS_COUNTS: register_value = {lost_count, sent_count};
@@ -113,7 +115,7 @@
       read_data <= command_write ? 32'd0 : register_value;
       read_error <= 1'b0;
     end else if (lost_command) begin
-      read_data <= 32'd0;
+      // the data stays as it is: the ring side may be loading it after a core reset cut the handshake
       read_error <= 1'b1;
     end
   end
@@ -221,4 +223,17 @@
     end
   end
 
+  // a lost region counted in the cycle of the clearing write keeps the bit set
+  assign status_clear = execute & command_write & (command_address == ADDRESS_STATUS) & command_data[8];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lost_since_clear <= 1'b0;
+    end else if (region_lost) begin
+      lost_since_clear <= 1'b1;
+    end else if (status_clear) begin
+      lost_since_clear <= 1'b0;
+    end
+  end
+
 endmodule
--- a/rtl/rockwood.sv
+++ b/rtl/rockwood.sv
@@ -28,6 +28,7 @@
   logic        power_good_synced;
 
   logic [3:0]  power_state;
+  logic        power_request_state;
   logic        gate_enable;
   logic        domain_reset;
   logic        clamp_release;
@@ -118,6 +119,7 @@
   power_sequencer u_power (
     .clk           (core_clk),
     .rst           (core_rst),
+    .raw_rst_n     (core_rst_n),
     .scan_mode     (scan_mode),
     .power_good    (power_good_synced),
     .command_valid (power_command_valid),
@@ -126,6 +128,7 @@
     .drained       (quiet),
     .state_code    (power_state),
     .power_request (power_request),
+    .request_state (power_request_state),
     .gate_enable   (gate_enable),
     .domain_reset  (domain_reset),
     .clamp_release (clamp_release),
@@ -308,7 +311,7 @@
     .power_command       (power_command),
     .power_error_clear   (power_error_clear),
     .power_state         (power_state),
-    .power_request       (power_request),
+    .power_request       (power_request_state),
     .power_good          (power_good_synced),
     .power_error         (power_error),
     .power_waiting_low   (power_waiting_low),
--- a/tb/rockwood_tb.sv
+++ b/tb/rockwood_tb.sv
@@ -8,6 +8,7 @@
   localparam logic [5:0] BIST_ADDRESS = 6'h04;
   localparam logic [5:0] BIST_FAIL_ADDRESS = 6'h05;
   localparam logic [5:0] COUNTS_ADDRESS = 6'h06;
+  localparam logic [31:0] ID_VALUE = 32'h524B_0003;
 
   localparam int STIM_LINES = 8192;
   localparam int EXPECT_LINES = 2048;
@@ -97,9 +98,15 @@
   );
 
   // clocks
+  bit core_clock_stopped = 0;
+
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever begin
+      #(core_period / 2.0);
+      if (!core_clock_stopped)
+        core_clk = ~core_clk;
+    end
   end
 
   initial forever #(ring_period / 2.0) ring_clk = ~ring_clk;
@@ -115,6 +122,8 @@
       port_fail("fail_ready is high while core_rst_n is asserted");
     if (core_rst_n === 1'b0 && result_valid !== 1'b0)
       port_fail("result_valid is high while core_rst_n is asserted");
+    if (core_rst_n === 1'b0 && scan_mode === 1'b0 && power_request !== 1'b0)
+      port_fail("power_request is high while core_rst_n is asserted");
   end
 
   // pin events in core_clk cycles
@@ -465,11 +474,11 @@
   endtask
 
   // an analysis domain that is off is idle (STATUS bit 7)
-  task automatic check_status(input logic [7:0] mask, input logic [7:0] value, input string label);
+  task automatic check_status(input logic [8:0] mask, input logic [8:0] value, input string label);
     logic [31:0] data;
     read_register(STATUS_ADDRESS, data);
-    if ((data[7:0] & mask) !== (value & mask))
-      fail($sformatf("%s: STATUS reads 0x%02h, expected 0x%02h under mask 0x%02h", label, data[7:0], value, mask));
+    if ((data[8:0] & mask) !== (value & mask))
+      fail($sformatf("%s: STATUS reads 0x%03h, expected 0x%03h under mask 0x%03h", label, data[8:0], value, mask));
   endtask
 
   task automatic check_counts(input string label);
@@ -591,7 +600,7 @@
     if (result_valid !== 1'b1)
       fail("no result offered while result_ready was held low");
     note($sformatf("sender stalled after %0d records with result_ready low", u_link.accepted));
-    check_status(8'hBE, 8'h28, "while result_ready is held low");
+    check_status(9'h1BE, 9'h028, "while result_ready is held low");
 
     // release slowly, then fully
     u_results.hold = 0;
@@ -601,7 +610,7 @@
     wait (background_done);
     u_results.drain(60000, "backpressure");
     cycles(100);
-    check_status(8'h3F, 8'h02, "after the backpressure drain");
+    check_status(9'h13F, 9'h002, "after the backpressure drain");
 
     // stop and go on the result link while regions keep coming
     fork
@@ -639,7 +648,7 @@
 
     load_case(case_names);
     read_register(ID_ADDRESS, data);
-    check_value("ID", data, 32'h524B_0001);
+    check_value("ID", data, ID_VALUE);
     read_register(SPARES_ADDRESS, data);
     check_value("SPARES after reset", data & 32'hFF, 32'h88);
 
@@ -661,13 +670,13 @@
     check_value("unused address 0x3F after a write", data, 32'h0);
     read_register(SPARES_ADDRESS, data);
     check_value("SPARES after a write to 0x3F", data & 32'hFF, 32'h00);
-    check_status(8'hBF, 8'h80, "before power-up");
-    check_status(8'h40, 8'h40, "first-result flag before any result");
+    check_status(9'h1BF, 9'h080, "before power-up");
+    check_status(9'h140, 9'h040, "first-result flag before any result");
 
     // posted reads: each frame returns the read before it
     u_host.command(1'b0, ID_ADDRESS, 32'h0);
     u_host.command(1'b0, SPARES_ADDRESS, 32'h0);
-    check_value("posted read of ID", u_host.last_data, 32'h524B_0001);
+    check_value("posted read of ID", u_host.last_data, ID_VALUE);
     u_host.command(1'b0, POWER_ADDRESS, 32'h0);
     check_value("posted read of SPARES", u_host.last_data & 32'hFF, 32'h00);
     u_host.command(1'b0, ID_ADDRESS, 32'h0);
@@ -678,7 +687,7 @@
     for (int hop = 1; hop < 16; hop++)
       u_host.access(hop[3:0], 1'b1, SPARES_ADDRESS, 32'h1234_5600 | hop, hop[1:0]);
     u_host.command(1'b0, SPARES_ADDRESS, 32'h0);
-    check_value("read data across frames for other sites", u_host.last_data, 32'h524B_0001);
+    check_value("read data across frames for other sites", u_host.last_data, ID_VALUE);
     u_host.command(1'b0, ID_ADDRESS, 32'h0);
     check_value("SPARES after frames for other sites", u_host.last_data & 32'hFF, 32'h00);
 
@@ -686,7 +695,7 @@
     u_host.pair(ID_ADDRESS, SPARES_ADDRESS);
     if (!u_host.pair_first_accepted || !u_host.last_accepted)
       fail("a frame sent at the minimum gap was refused");
-    check_value("read returned at the minimum gap", u_host.last_data, 32'h524B_0001);
+    check_value("read returned at the minimum gap", u_host.last_data, ID_VALUE);
 
     // status bits from upstream replaced here
     u_host.access(4'd0, 1'b0, ID_ADDRESS, 32'hFFFF_FFFF, 2'b11);
@@ -696,17 +705,17 @@
 
     // status with the domain running and a region open
     power_up(0, "ring power-up");
-    check_status(8'hBF, 8'h82, "idle in RUN");
+    check_status(9'h1BF, 9'h082, "idle in RUN");
     prepare_spares(0);
     u_results.expect_result(region_words[0], region_solve[0], region_label(0));
     send_records(0, 0, region_records[0] > 1 ? region_records[0] - 1 : 1, complete);
     if (region_records[0] > 1) begin
-      check_status(8'h0D, 8'h05, "inside a region");
+      check_status(9'h10D, 9'h005, "inside a region");
       send_records(0, region_records[0] - 1, -1, complete);
     end
     u_results.drain(20000, "ring region");
     cycles(50);
-    check_status(8'h7F, 8'h02, "after the first result");
+    check_status(9'h17F, 9'h002, "after the first result");
     check_counts("after one region");
     check_power(4'd4, 1'b1, 1'b1, 1'b0, 1'b0, "RUN");
   endtask
@@ -842,6 +851,7 @@
       "bist_fault": test_bist_fault();
       "power": test_power();
       "resets": test_resets();
+      "lost_status": test_lost_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -877,13 +887,13 @@
     u_board.lose();
     wait_request(1'b0, 100, "loss in mid-region");
     u_results.drain(5000, "lost result of the interrupted region");
-    check_status(8'hBF, 8'h81, "off after a loss in mid-region");
+    check_status(9'h1BF, 9'h181, "off after a loss in mid-region");
     check_power(4'd0, 1'b0, 1'b0, 1'b1, 1'b0, "OFF after a loss in mid-region");
     check_counts("after a loss in mid-region");
     power_up(1, "power-up with the region open");
     send_records(r, half, -1, complete);
     cycles(100);
-    check_status(8'h0D, 8'h00, "after the dropped records");
+    check_status(9'h10D, 9'h100, "after the dropped records");
     send_region(r, 1);
     u_results.drain(20000, "region after the dropped records");
   endtask
@@ -918,7 +928,7 @@
       u_board.lose();
       wait_request(1'b0, 100, "loss near the result");
       if (i < 3)
-        check_status(8'h80, 8'h80, $sformatf("off after a loss %0d cycles before the header", offsets[i]));
+        check_status(9'h180, 9'h180, $sformatf("off after a loss %0d cycles before the header", offsets[i]));
       u_results.drain(20000, "result sweep");
       outcomes.push_back(u_results.last_lost);
     end
@@ -960,10 +970,10 @@
     u_results.expect_lost(region_tag[big], {region_label(big), " open at a power loss"});
     send_records(big, 0, half, complete);
     cycles(8000);
-    check_status(8'hBD, 8'h29, "two entries held, two regions pending, one open");
+    check_status(9'h1BD, 9'h129, "two entries held, two regions pending, one open");
     u_board.lose();
     wait_request(1'b0, 100, "loss with two pending regions");
-    check_status(8'h80, 8'h80, "off after a loss with two pending regions");
+    check_status(9'h180, 9'h180, "off after a loss with two pending regions");
     u_results.hold = 0;
     u_results.drain(20000, "results and lost results");
     check_counts("after a loss with two pending regions");
@@ -995,7 +1005,7 @@
     u_results.expect_lost(region_tag[single], {region_label(single), " of one record pending at a power loss"});
     send_records(single, 0, -1, complete);
     cycles(8000);
-    check_status(8'hBD, 8'h28, "two entries held, two regions pending, none open");
+    check_status(9'h1BD, 9'h128, "two entries held, two regions pending, none open");
     u_board.lose();
     wait_request(1'b0, 100, "loss with a one-record region pending");
     u_results.hold = 0;
@@ -1270,7 +1280,7 @@
     core_rst_n <= 1'b1;
     u_results.hold = 0;
     check_power(4'd7, 1'b0, 1'b1, 1'b0, 1'b1, "WAIT_LOW after a core reset, power_good still high");
-    check_status(8'hFF, 8'hC0, "after a core reset");
+    check_status(9'h1FF, 9'h0C0, "after a core reset");
     read_register(SPARES_ADDRESS, data);
     check_value("SPARES after a core reset", data & 32'hFF, 32'h88);
     prepare_spares(0);
@@ -1379,6 +1389,204 @@
     power_up(0, "power-up after the second core reset");
     send_regions(0, 2, 1);
     u_results.drain(40000, "regions after the second core reset");
+
+    // core reset in RUN with core_clk stopped: power_request falls with the pin
+    @(negedge core_clk);
+    core_clock_stopped = 1;
+    #(3.0 * core_period);
+    core_rst_n = 1'b0;
+    #(core_period / 4.0);
+    if (power_request !== 1'b0)
+      fail("power_request is high with core_rst_n asserted and core_clk stopped");
+    #(3.0 * core_period);
+    core_clock_stopped = 0;
+    cycles(6);
+    core_rst_n <= 1'b1;
+    wait_good(1'b0, 2000, "board after a core reset with core_clk stopped");
+    cycles(10);
+  endtask
+
+  // ring idle time, and frames since a mark
+  int ring_quiet_cycles = 0;
+  bit ring_frame_seen = 0;
+
+  always @(posedge ring_clk) begin
+    ring_quiet_cycles = (ring_in_frame === 1'b1) ? 0 : ring_quiet_cycles + 1;
+    if (ring_in_frame === 1'b1)
+      ring_frame_seen = 1;
+  end
+
+  // STATUS bit 8 and COUNTS
+  task automatic check_lost_bit(input logic value, input string label);
+    check_status(9'h100, {value, 8'h00}, label);
+    check_counts(label);
+  endtask
+
+  // write, then check that it returned zero
+  task automatic write_checked(input logic [5:0] address, input logic [31:0] value, input string label);
+    u_host.write(address, value);
+    u_host.command(1'b0, ID_ADDRESS, 32'h0);
+    check_value({label, ": data returned by the write"}, u_host.last_data, 32'h0);
+  endtask
+
+  task automatic ring_reset_pulse();
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+  endtask
+
+  // lost region since cleared (STATUS bit 8)
+  task automatic test_lost_status();
+    logic [31:0] data;
+    logic [5:0] others [$];
+    int delays [$];
+    bit complete;
+    int big;
+    int half;
+    int c;
+    int started;
+
+    load_case(case_names);
+    big = largest_region();
+    half = region_records[big] / 2;
+    c = nth_region(2);
+
+    read_register(ID_ADDRESS, data);
+    check_value("ID", data, ID_VALUE);
+    check_status(9'h1FF, 9'h0C0, "after core reset");
+    check_counts("after core reset");
+    write_checked(STATUS_ADDRESS, 32'hFFFF_FFFF, "STATUS write of ones with bit 8 clear");
+    check_lost_bit(1'b0, "after a clearing write with nothing to clear");
+
+    // nothing lost
+    power_up(0, "lost_status power-up");
+    send_region(0, 1);
+    u_results.drain(20000, "first region");
+    check_lost_bit(1'b0, "after a result");
+    u_host.write(POWER_ADDRESS, 32'h3);
+    wait_request(1'b0, 200, "abort with no region pending");
+    wait_good(1'b0, 2000, "abort with no region pending");
+    cycles(10);
+    check_lost_bit(1'b0, "after an abort with no region pending");
+    power_up(0, "power-up before the idle loss");
+    u_board.lose();
+    wait_request(1'b0, 100, "loss with no region pending");
+    check_lost_bit(1'b0, "after a loss with no region pending");
+
+    // abort with a region pending
+    power_up(1, "power-up before the abort");
+    u_results.hold = 1;
+    send_region(nth_region(0), 1);
+    send_region(nth_region(1), 1);
+    prepare_spares(c);
+    u_results.expect_lost(region_tag[c], {region_label(c), " pending at an abort"});
+    send_records(c, 0, -1, complete);
+    cycles(8000);
+    u_host.write(POWER_ADDRESS, 32'h3);
+    wait_request(1'b0, 200, "abort");
+    u_results.hold = 0;
+    u_results.drain(20000, "results after the abort");
+    wait_good(1'b0, 2000, "abort");
+    cycles(10);
+    check_lost_bit(1'b1, "after an abort that lost a region");
+    check_lost_bit(1'b1, "read a second time");
+
+    // read with ones in its data field
+    u_host.command(1'b0, STATUS_ADDRESS, 32'hFFFF_FFFF);
+    u_host.command(1'b0, STATUS_ADDRESS, 32'h0);
+    check_value("STATUS bit 8 from a read frame carrying ones", u_host.last_data & 32'h100, 32'h100);
+    u_host.command(1'b0, ID_ADDRESS, 32'h0);
+    check_value("STATUS bit 8 after a read frame carrying ones", u_host.last_data & 32'h100, 32'h100);
+
+    // writes that leave it set
+    write_checked(STATUS_ADDRESS, 32'hFFFF_FEFF, "STATUS write with bit 8 clear");
+    write_checked(POWER_ADDRESS, 32'h0000_0100, "POWER write of the error clear");
+    write_checked(SPARES_ADDRESS, {23'h0, 1'b1, spares_now}, "SPARES write with bit 8 set");
+    others = '{ID_ADDRESS, BIST_FAIL_ADDRESS, COUNTS_ADDRESS, 6'h07, 6'h0B, 6'h13, 6'h23, 6'h3F};
+    foreach (others[i])
+      write_checked(others[i], 32'hFFFF_FFFF, $sformatf("write of ones to address 0x%02h", others[i]));
+    check_lost_bit(1'b1, "after writes that do not clear it");
+
+    write_checked(STATUS_ADDRESS, 32'h0000_0100, "clearing write");
+    check_lost_bit(1'b0, "after a clearing write");
+    check_lost_bit(1'b0, "read a second time after the clearing write");
+
+    // loss in mid-region with the ring idle until the lost result is out
+    power_up(1, "power-up before the loss with the ring idle");
+    prepare_spares(big);
+    send_records(big, 0, half, complete);
+    u_results.expect_lost(region_tag[big], {region_label(big), " cut by a power loss with the ring idle"});
+    while (ring_quiet_cycles < 40)
+      @(posedge ring_clk);
+    ring_frame_seen = 0;
+    u_board.lose();
+    wait_request(1'b0, 100, "loss with the ring idle");
+    u_results.drain(5000, "lost result with the ring idle");
+    if (ring_frame_seen)
+      fail("a ring frame was sent between the loss and its lost result");
+    check_lost_bit(1'b1, "after a loss with the ring idle");
+
+    // POWER bit 8 clears the error bit only
+    power_up(1, "power-up with the region open");
+    send_records(big, half, -1, complete);
+    cycles(100);
+    check_lost_bit(1'b1, "after a power-up with the error clear and the dropped records");
+    send_region(nth_region(1), 1);
+    u_results.drain(20000, "region after the dropped records");
+    check_lost_bit(1'b1, "after a result that follows the loss");
+
+    // ring reset, then a read starting in its first cycle, which is dropped
+    ring_reset_pulse();
+    u_host.send_dropped({2'b00, 32'h0, STATUS_ADDRESS, 1'b0, 4'd0},
+                        "STATUS read starting in the first ring_clk cycle after ring reset");
+    ring_reset_pulse();
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    u_host.access(4'd0, 1'b0, STATUS_ADDRESS, 32'h0, 2'b00);
+    if (u_host.last_accepted !== 1'b1)
+      fail("a STATUS read starting on the third ring_clk edge after ring reset was not taken");
+    u_host.command(1'b0, ID_ADDRESS, 32'h0);
+    check_value("STATUS bit 8 read by the first frame after ring reset", u_host.last_data & 32'h100, 32'h100);
+    check_lost_bit(1'b1, "after ring resets");
+
+    // ring reset around a read's accepted bit
+    delays = '{30, 43, 44, 45, 46, 47, 48, 50, 56};
+    foreach (delays[i]) begin
+      started = u_host.frames_started;
+      u_host.send_queue.push_back({2'b00, 32'h0, STATUS_ADDRESS, 1'b0, 4'd0});
+      wait (u_host.frames_started != started);
+      repeat (delays[i]) @(posedge ring_clk);
+      @(negedge ring_clk);
+      ring_rst_n = 1'b0;
+      u_host.cut();
+      repeat (2) @(posedge ring_clk);
+      u_host.resync();
+      @(negedge ring_clk);
+      ring_rst_n = 1'b1;
+      repeat (3) @(posedge ring_clk);
+      check_lost_bit(1'b1, $sformatf("after a ring reset %0d ring_clk cycles into a STATUS read", delays[i]));
+    end
+
+    // core reset, then a read starting in its first cycle
+    @(negedge ring_clk);
+    core_rst_n = 1'b0;
+    u_results.forget();
+    spares_now = 8'h88;
+    repeat (3) @(posedge ring_clk);
+    @(negedge ring_clk);
+    core_rst_n = 1'b1;
+    u_host.access(4'd0, 1'b0, STATUS_ADDRESS, 32'h0, 2'b00);
+    if (u_host.last_accepted !== 1'b1)
+      fail("a STATUS read starting in the first ring_clk cycle after core reset was not taken");
+    u_host.access(4'd0, 1'b0, COUNTS_ADDRESS, 32'h0, 2'b00);
+    if (u_host.last_accepted !== 1'b1 || u_host.last_error !== 1'b0)
+      fail($sformatf("frame after the first STATUS read after core reset: accepted %0d, bit 44 %0d, expected 1 and 0",
+                     u_host.last_accepted, u_host.last_error));
+    check_value("STATUS read in the first ring_clk cycle after core reset", u_host.last_data & 32'h1FF, 32'h0C0);
+    u_host.command(1'b0, ID_ADDRESS, 32'h0);
+    check_value("COUNTS after core reset", u_host.last_data, 32'h0);
   endtask
 
   initial begin
@@ -1405,6 +1613,13 @@
     // reset both domains, then let the board settle
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
+    fork
+      begin
+        #(core_period / 4.0);
+        if (power_request !== 1'b0)
+          port_fail("power_request is not low before the first core_clk edge with core_rst_n asserted");
+      end
+    join_none
     repeat (4) @(posedge ring_clk);
     ring_rst_n <= 1'b1;
     repeat (2) @(posedge core_clk);
--- a/tests/unit/power_sequencer_tb.sv
+++ b/tests/unit/power_sequencer_tb.sv
@@ -13,6 +13,7 @@
 
   logic       clk = 1'b0;
   logic       rst = 1'b1;
+  logic       raw_rst_n;
   logic       scan_mode = 1'b0;
   logic       power_good = 1'b0;
   logic       command_valid = 1'b0;
@@ -21,6 +22,7 @@
   logic       drained = 1'b0;
   logic [3:0] state_code;
   logic       power_request;
+  logic       request_state;
   logic       gate_enable;
   logic       domain_reset;
   logic       clamp_release;
@@ -34,6 +36,8 @@
 
   always #0.625 clk = ~clk;
 
+  assign raw_rst_n = ~rst;
+
   power_sequencer u_power (.*);
 
   always @(posedge clk) begin
@@ -93,6 +97,7 @@
     @(negedge clk);
     check("off", state_code == OFF);
     check_outputs("off outputs", 5'b00100);
+    check("off request state", request_state == 1'b0);
 
     // up commands only act in off, down commands only later
     send(2'd2);
@@ -100,6 +105,7 @@
     send(2'd1);
     check("request", state_code == REQUEST);
     check_outputs("request outputs", 5'b10100);
+    check("request state", request_state == 1'b1);
     repeat (10) @(negedge clk);
     check("request waits", state_code == REQUEST);
 
@@ -221,6 +227,8 @@
     scan_mode = 1'b1;
     #0.1;
     check_outputs("scan outputs", 5'b10010);
+    // the POWER register's copy of the request is not forced by scan mode
+    check("scan request state", request_state == 1'b0);
     scan_mode = 1'b0;
 
     if (errors == 0) begin
--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -2,6 +2,8 @@
 
 module ring_tb;
 
+  localparam logic [31:0] ID_VALUE = 32'h524B_0003;
+
   logic        core_clk = 1'b0;
   logic        ring_clk = 1'b0;
   logic        core_rst_n = 1'b0;
@@ -122,6 +124,24 @@
     end
   end
 
+  // edge numbers of the last loss and the last execute, where acknowledge rises
+  int          core_cycle = 0;
+  int          lost_cycle = -1;
+  int          execute_cycle = -1;
+  logic        lost_sampled;
+  logic        acknowledge_before = 1'b0;
+
+  always @(posedge core_clk) begin
+    core_cycle++;
+    lost_sampled = region_lost;
+    #0.1;
+    if (lost_sampled)
+      lost_cycle = core_cycle;
+    if (acknowledge && !acknowledge_before)
+      execute_cycle = core_cycle;
+    acknowledge_before = acknowledge;
+  end
+
   // returned frames
   logic [44:0] received;
   int          received_bits = 0;
@@ -182,7 +202,122 @@
     end
   endtask
 
+  // one frame, data checked by the caller
+  task automatic exchange(input string name, input logic write, input logic [5:0] address, input logic [31:0] data,
+                          output logic [31:0] seen);
+    int frames_before;
+    frames_before = frames_seen;
+    send_frame(4'd0, write, address, data, 45);
+    seen = last_frame[42:11];
+    if (frames_seen != frames_before + 1 || last_length != 45 || last_frame[44:43] != 2'b01) begin
+      $display("%s: frame back %0d times, %0d bits, status %b", name, frames_seen - frames_before, last_length,
+               last_frame[44:43]);
+      errors++;
+    end
+  endtask
+
+  function automatic logic [31:0] status_value(input logic lost);
+    return {23'd0, lost, 1'b1, 1'b0, 2'd1, 2'd2, 1'b0, region_open};
+  endfunction
+
+  // STATUS and lost count
+  task automatic check_lost(input string name, input logic lost, input int lost_total);
+    logic [31:0] seen;
+    exchange(name, 1'b0, 6'h03, 32'h0, seen);
+    exchange(name, 1'b0, 6'h06, 32'h0, seen);
+    if (seen != status_value(lost)) begin
+      $display("%s: STATUS %h, expected %h", name, seen, status_value(lost));
+      errors++;
+    end
+    exchange(name, 1'b0, 6'h00, 32'h0, seen);
+    if (seen[31:16] != 16'(lost_total)) begin
+      $display("%s: %0d lost regions counted, expected %0d", name, seen[31:16], lost_total);
+      errors++;
+    end
+  endtask
+
+  task automatic write_zero(input string name, input logic [5:0] address, input logic [31:0] data);
+    logic [31:0] seen;
+    exchange(name, 1'b1, address, data, seen);
+    exchange(name, 1'b0, 6'h00, 32'h0, seen);
+    check({name, " returns zero"}, seen == 32'h0);
+  endtask
+
+  task automatic pulse_lost();
+    @(negedge core_clk);
+    region_lost = 1'b1;
+    @(negedge core_clk);
+    region_lost = 1'b0;
+  endtask
+
+  // command with a loss a set delay after request
+  task automatic command_with_loss(input logic write, input logic [31:0] data, input int delay);
+    lost_cycle = -1;
+    execute_cycle = -1;
+    fork
+      send_frame(4'd0, write, 6'h03, data, 45);
+      begin
+        @(posedge request);
+        repeat (delay) @(negedge core_clk);
+        region_lost = 1'b1;
+        @(negedge core_clk);
+        region_lost = 1'b0;
+      end
+    join
+  endtask
+
+  // a read whose acknowledge is up when a core reset of four cycles starts: the held data stays until
+  // request falls, and the next frame returns it or bit 44
+  task automatic read_with_core_reset(input int delay);
+    logic [31:0] held;
+    int changes;
+    int frames_before;
+    changes = 0;
+    frames_before = frames_seen;
+    fork
+      send_frame(4'd0, 1'b0, 6'h00, 32'h0, 45);
+      begin
+        @(posedge acknowledge);
+        #0.1;
+        held = read_data;
+        fork
+          begin
+            repeat (delay) @(negedge core_clk);
+            core_rst_n = 1'b0;
+            repeat (4) @(negedge core_clk);
+            core_rst_n = 1'b1;
+          end
+          while (request) begin
+            @(read_data or request);
+            if (request && read_data !== held)
+              changes++;
+          end
+        join
+      end
+    join
+    check($sformatf("read data still while request is high, core reset %0d cycles after acknowledge", delay),
+          changes == 0);
+    repeat (4) @(posedge ring_clk);
+    send_frame(4'd0, 1'b0, 6'h00, 32'h0, 45);
+    if (frames_seen != frames_before + 2 || last_length != 45 || last_frame[43] != 1'b1
+        || (last_frame[44] == 1'b0 && last_frame[42:11] != ID_VALUE)) begin
+      $display("read cut by a core reset %0d cycles after acknowledge: data %h status %b, expected %h or bit 44",
+               delay, last_frame[42:11], last_frame[44:43], ID_VALUE);
+      errors++;
+    end
+  endtask
+
   initial begin
+    logic [31:0] seen;
+    logic [5:0] neighbours [$];
+    int lost_total;
+    int power_before;
+    int clear_before;
+    int start_before;
+    int met;
+    int earlier;
+
+    neighbours = '{6'h00, 6'h05, 6'h06, 6'h07, 6'h0B, 6'h13, 6'h23, 6'h3F};
     repeat (4) @(posedge ring_clk);
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
@@ -190,7 +325,7 @@
 
     // posted reads
     access("first read", 4'd0, 1'b0, 6'h00, 32'h0, 32'h0, 2'b01);
-    access("id", 4'd0, 1'b0, 6'h01, 32'h0, 32'h524B_0001, 2'b01);
+    access("id", 4'd0, 1'b0, 6'h01, 32'h0, ID_VALUE, 2'b01);
     access("spares reset", 4'd0, 1'b1, 6'h01, 32'h35, 32'h0000_0088, 2'b01);
     access("spares write returns zero", 4'd0, 1'b0, 6'h01, 32'h0, 32'h0, 2'b01);
     check("spares value", spare_rows == 4'd5 && spare_cols == 4'd3);
@@ -253,11 +388,11 @@
 
     // core reset with a command taken gives rejected retries, then an error
     core_rst_n = 1'b0;
-    access("lost to core reset", 4'd0, 1'b1, 6'h01, 32'h22, 32'h524B_0001, 2'b01);
+    access("lost to core reset", 4'd0, 1'b1, 6'h01, 32'h22, ID_VALUE, 2'b01);
     access("busy", 4'd0, 1'b1, 6'h01, 32'h33, 32'h33, 2'b00);
     core_rst_n = 1'b1;
     repeat (4) @(posedge ring_clk);
-    access("error reported", 4'd0, 1'b0, 6'h01, 32'h0, 32'h0, 2'b11);
+    access("error reported, data of the last executed read", 4'd0, 1'b0, 6'h01, 32'h0, ID_VALUE, 2'b11);
     access("after core reset", 4'd0, 1'b0, 6'h00, 32'h0, 32'h88, 2'b01);
     check("lost command not executed", spare_rows == 4'd8);
 
@@ -265,7 +400,7 @@
     core_rst_n = 1'b0;
     repeat (2) @(posedge ring_clk);
     core_rst_n = 1'b1;
-    access("first after core reset", 4'd0, 1'b1, 6'h01, 32'h44, 32'h524B_0001, 2'b01);
+    access("first after core reset", 4'd0, 1'b1, 6'h01, 32'h44, ID_VALUE, 2'b01);
     check("write after core reset", spare_rows == 4'd4 && spare_cols == 4'd4);
 
     // ring reset in mid-frame cuts the frame and clears the posted data
@@ -302,6 +437,95 @@
     send_frame(4'd0, 1'b1, 6'h01, 32'h22, 43);
     check("short frame", last_length == 43 && spare_rows == 4'd7);
 
+    // STATUS bit 8
+    lost_total = 0;
+    check_lost("bit clear after core reset", 1'b0, lost_total);
+    pulse_lost();
+    lost_total++;
+    check_lost("set by a loss", 1'b1, lost_total);
+    check_lost("read again", 1'b1, lost_total);
+    exchange("read carrying ones", 1'b0, 6'h03, 32'hFFFF_FFFF, seen);
+    check_lost("after a read carrying ones", 1'b1, lost_total);
+
+    // writes that leave it set
+    power_before = power_pulses;
+    clear_before = clear_pulses;
+    write_zero("status write with bit 8 clear", 6'h03, 32'hFFFF_FEFF);
+    write_zero("power error clear", 6'h02, 32'h0000_0100);
+    write_zero("spares with bit 8", 6'h01, 32'h0000_0177);
+    foreach (neighbours[i])
+      write_zero($sformatf("ones to 0x%02h", neighbours[i]), neighbours[i], 32'hFFFF_FFFF);
+    check_lost("after writes that do not clear it", 1'b1, lost_total);
+    check("error clear pulse only", power_pulses == power_before && clear_pulses == clear_before + 1);
+
+    // clear without loss
+    write_zero("clearing write", 6'h03, 32'h0000_0100);
+    check_lost("cleared", 1'b0, lost_total);
+    pulse_lost();
+    lost_total++;
+    power_before = power_pulses;
+    clear_before = clear_pulses;
+    start_before = start_pulses;
+    write_zero("clearing write of ones", 6'h03, 32'hFFFF_FFFF);
+    check("clearing write of ones changes nothing else", power_pulses == power_before && clear_pulses == clear_before
+          && start_pulses == start_before && spare_rows == 4'd7 && spare_cols == 4'd7);
+    check_lost("cleared by a write of ones", 1'b0, lost_total);
+
+    // a loss a few cycles either side of a clearing write, from the bit set and from the bit clear
+    // the loss keeps the bit set unless the write executes in a later cycle
+    met = 0;
+    earlier = 0;
+    for (int set_before = 0; set_before < 2; set_before++) begin
+      for (int delay = 0; delay <= 5; delay++) begin
+        if (set_before == 1) begin
+          pulse_lost();
+          lost_total++;
+        end
+        command_with_loss(1'b1, 32'h0000_0100, delay);
+        lost_total++;
+        if (lost_cycle == execute_cycle)
+          met++;
+        if (lost_cycle == execute_cycle - 1)
+          earlier++;
+        check_lost($sformatf("clearing write with a loss %0d cycles from its execute cycle", lost_cycle - execute_cycle),
+                   lost_cycle >= execute_cycle, lost_total);
+      end
+    end
+    check("a loss in the execute cycle of a clearing write, with the bit set and clear", met == 2);
+    check("a loss in the cycle before a clearing write, with the bit set and clear", earlier == 2);
+    write_zero("clear after the sweep", 6'h03, 32'h0000_0100);
+
+    // read with a loss nearby
+    met = 0;
+    for (int delay = 0; delay <= 5; delay++) begin
+      command_with_loss(1'b0, 32'h0000_0100, delay);
+      lost_total++;
+      if (lost_cycle == execute_cycle)
+        met++;
+      check_lost($sformatf("read with a loss %0d cycles from its execute cycle", lost_cycle - execute_cycle),
+                 1'b1, lost_total);
+      write_zero("clear after a read", 6'h03, 32'h0000_0100);
+    end
+    check("a loss in the execute cycle of a read", met == 1);
+
+    // ring and core reset
+    pulse_lost();
+    lost_total++;
+    ring_rst_n = 1'b0;
+    repeat (2) @(posedge ring_clk);
+    #1 ring_rst_n = 1'b1;
+    repeat (3) @(posedge ring_clk);
+    check_lost("after ring reset", 1'b1, lost_total);
+    core_rst_n = 1'b0;
+    repeat (2) @(posedge ring_clk);
+    core_rst_n = 1'b1;
+    repeat (2) @(posedge ring_clk);
+    check_lost("after core reset", 1'b0, 0);
+
+    // core reset during a read's handshake
+    for (int delay = 0; delay <= 3; delay++)
+      read_with_core_reset(delay);
+
     if (errors == 0) begin
       $display("ring_tb PASS");
     end else begin
