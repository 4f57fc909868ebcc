diff -ruN a/tb/ikaite_eq_tb.sv b/tb/ikaite_eq_tb.sv
--- a/tb/ikaite_eq_tb.sv
+++ b/tb/ikaite_eq_tb.sv
@@ -80,6 +80,7 @@
 
   // RUN PROFILE
   string  test_name = "workload";
+  string  cases = "build/eco/src/tests/cases";   // the patched copy's cases, read from the project root
   longint eq_ps = 7299;
   longint eq_start_ps = 5000;
   longint fe_start_ps = 2300;
@@ -97,6 +98,7 @@
   bit     first_access = 1'b0;
   bit     cut_in_stream = 1'b0;
   bit     exact_length = 1'b0;
+  bit     meet_reads = 1'b0;
 
   // ERRORS
   int errors = 0;
@@ -211,6 +213,7 @@
   logic [35:0] strobe_file [0:MAX_STROBES];
   logic [35:0] mode_file [0:1];
   logic [35:0] count_file [0:MAX_COUNTS + 1];
+  logic [35:0] state_file [0:2 * MAX_STROBES + 1];   // {SWITCHES, STATUS} before and after each strobe's load
 
   int  segment = -1;
   int  sample_count = 0;
@@ -333,7 +336,7 @@
   task automatic load_segment(input int index);
     string base;
     int open_index;
-    base = $sformatf("tests/cases/%s/seg%0d", test_name, index);
+    base = $sformatf("%s/%s/seg%0d", cases, test_name, index);
     $readmemh({base, "/mode.hex"}, mode_file);
     $readmemh({base, "/setup.hex"}, setup_file);
     $readmemh({base, "/answers.hex"}, answer_file);
@@ -345,6 +348,8 @@
     load_count({base, "/samples.hex"}, sample_count, MAX_SAMPLES, sample_file[0]);
     load_count({base, "/strobes.hex"}, strobe_count, MAX_STROBES, strobe_file[0]);
     load_count({base, "/expect.hex"}, expect_count, MAX_SYMBOLS, expect_file[0]);
+    if (strobe_count > 0 && file_exists({base, "/states.hex"}))
+      $readmemh({base, "/states.hex"}, state_file);
     reset_kind = int'(mode_file[1][1:0]);
     counted = mode_file[1][6];
     prefix = mode_file[1][5];
@@ -617,6 +622,8 @@
     last_effective_position = position;
     $display("INFO drained strobe %0d at edge %0d, position %0d, engine idle since edge %0d", s, base + 2, position,
              last_output_edge);
+    if (meet_reads)
+      meet_switch_reads(place_index - 1, last_effective_e0);
   endtask
 
   // The last two old symbols, the strobe and the first new pair are timed together. The last old slot either
@@ -726,6 +733,8 @@
     last_effective_e0 = best_em2 + 2;
     last_effective_position = position;
     idle_count++;
+    if (meet_reads)
+      meet_switch_reads(s, last_effective_e0);
   endtask
 
   task automatic try_place(input longint k);
@@ -999,6 +1008,8 @@
     // switch bookkeeping
     if (user[2]) begin
       switches_seen++;
+      if (switches_seen <= MAX_STROBES)
+        note_switch_load(switches_seen - 1, appear - 7);
       if (measure_pending && appear > measure_e0 && j > 0) begin
         int cycles, phase, bound;
         cycles = int'(appear - 6 - (measure_e0 - 1));
@@ -1389,6 +1400,115 @@
     return value;
   endfunction
 
+  // READS THAT MEET A SWITCH
+  // Each idle or drained switch gets a STATUS and a SWITCHES read, the first aimed at the load edge L that the
+  // previous switch showed. L is the slot start of the first new symbol, seven cycles before it appears, since the
+  // output buffer is empty then. A read whose last byte is accepted at edge a must see the load when L <= a + 1.
+  localparam int MAX_MEETS = 256;
+  int     meet_count = 0;                 // reads of the segment
+  int     meet_events = 0;
+  int     meet_strobe [0:MAX_MEETS - 1];
+  int     meet_switch [0:MAX_MEETS - 1];
+  logic [7:0] meet_address [0:MAX_MEETS - 1];
+  int     meet_byte [0:MAX_MEETS - 1];    // the packet's last byte in the cfg_in queue
+  int     meet_answer [0:MAX_MEETS - 1];
+  longint switch_e0 [0:MAX_STROBES];
+  longint switch_load [0:MAX_STROBES];
+  int     meet_lag = 5;                   // L - edge 0 of the last measured switch
+  int     meet_checked = 0;
+  int     meet_after = 0;
+  int     meet_at_edge [0:1];             // a + 1 == L, seen; STATUS and SWITCHES
+  int     meet_before_edge [0:1];         // a + 2 == L, not seen
+
+  // Last-byte offsets from the predicted a = L - 1, cycled over the switches. The first register alternates, so
+  // each one meets both sides of the edge.
+  function automatic int meet_offset(input int n);
+    case (n % 8)
+      0, 1, 7: return 0;
+      2, 3: return -1;
+      4: return 1;
+      5: return -2;
+      default: return -8;
+    endcase
+  endfunction
+
+  task automatic timed_register_read(input logic [7:0] address, input longint start);
+    if (meet_count >= MAX_MEETS)
+      return;
+    push_byte(8'h02, 1'b0, 1'b0, start);
+    meet_byte[meet_count] = queue_tail;
+    push_byte(address, 1'b1, 1'b0, 0);
+    push_answer(8'h02, 1'b0, 1'b0);
+    push_answer(address, 1'b0, 1'b0);
+    meet_answer[meet_count] = answer_tail;
+    for (int i = 3; i >= 0; i--)
+      push_answer(8'h00, i == 0, 1'b1);
+    meet_address[meet_count] = address;
+    meet_count++;
+  endtask
+
+  task automatic meet_switch_reads(input int s, input longint e0);
+    longint start;
+    int first;
+    if (effective_placed > MAX_STROBES || state_file[0] != 36'(2 * strobe_count))
+      return;
+    switch_e0[effective_placed - 1] = e0;
+    start = e0 + longint'(meet_lag) - 2 + longint'(meet_offset(meet_events));
+    if (start < eq_index_now() + 2)
+      start = eq_index_now() + 2;
+    first = meet_count;
+    timed_register_read(meet_events % 2 ? 8'h0D : 8'h01, start);
+    timed_register_read(meet_events % 2 ? 8'h01 : 8'h0D, 0);
+    for (int m = first; m < meet_count; m++) begin
+      meet_strobe[m] = s;
+      meet_switch[m] = effective_placed - 1;
+    end
+    meet_events++;
+  endtask
+
+  task automatic note_switch_load(input int j, input longint load);
+    switch_load[j] = load;
+    if (meet_count > 0 && meet_switch[meet_count - 1] == j && load - switch_e0[j] > 0 && load - switch_e0[j] < 16)
+      meet_lag = int'(load - switch_e0[j]);
+  endtask
+
+  task automatic check_meets();
+    longint a, load;
+    logic [35:0] state;
+    logic [31:0] value, want, mask;
+    bit seen;
+    for (int m = 0; m < meet_count; m++) begin
+      if (meet_switch[m] >= switches_seen) begin
+        fail($sformatf("segment %0d: the switch of strobe %0d never showed at the output", segment, meet_strobe[m]));
+        continue;
+      end
+      a = queue_accept[meet_byte[m]];
+      load = switch_load[meet_switch[m]];
+      seen = (load <= a + 1);
+      state = state_file[2 * meet_strobe[m] + (seen ? 2 : 1)];
+      value = 32'(captured(meet_answer[m], 4));
+      if (meet_address[m] == 8'h01) begin
+        want = {14'd0, state[17:0]};
+        mask = ~32'h200;                    // pending bit, whose edge the rule leaves open
+      end else begin
+        want = {16'd0, state[33:18]};
+        mask = '1;
+      end
+      $display("INFO strobe %0d at edge %0d: register %02h read with its last byte at edge %0d, load at edge %0d",
+               meet_strobe[m], switch_e0[meet_switch[m]], meet_address[m], a, load);
+      meet_checked++;
+      meet_after += seen;
+      meet_at_edge[meet_address[m] == 8'h0D] += (load == a + 1);
+      meet_before_edge[meet_address[m] == 8'h0D] += (load == a + 2);
+      if ((value & mask) !== (want & mask)) begin
+        mismatches++;
+        fail($sformatf("segment %0d strobe %0d: register %02h read with its last byte at edge %0d, load at %0d, gave %08h, expected %08h (%0s the switch)",
+                       segment, meet_strobe[m], meet_address[m], a, load, value, want, seen ? "after" : "before"));
+      end
+    end
+    meet_count = 0;
+  endtask
+
   // CONFIGURATION PROBES
   // Every strobe of the config run gets one access of the bench's own, on a plan entry and a context that no strobe
   // of the segment uses, so the answer is known without the model. The original words are written back at the end.
@@ -1516,7 +1636,7 @@
   // SEGMENTS
   task automatic begin_segment(input int index);
     load_segment(index);
-    load_inline($sformatf("tests/cases/%s/seg%0d", test_name, index));
+    load_inline($sformatf("%s/%s/seg%0d", cases, test_name, index));
     traffic_on = 1'b0;
     strobes_on = 1'b0;
     accepted = 0;
@@ -1640,6 +1760,7 @@
       @(posedge clk_eq);
     if (!prefix)
       wait_eq_cycles(64);
+    check_meets();
     if (measure_workload && errors == 0)
       measure_steady();
   endtask
@@ -1779,6 +1900,7 @@
 
     if ($value$plusargs("test=%s", test_name) == 0)
       test_name = "workload";
+    void'($value$plusargs("cases=%s", cases));
     if ($value$plusargs("period_ns=%f", period_ns))
       eq_ps = longint'(period_ns * 1000.0);
     seed = 1;
@@ -1794,6 +1916,10 @@
       plan_offsets[d] = 1'b0;
       bank_offsets[d] = 1'b0;
     end
+    for (int r = 0; r < 2; r++) begin
+      meet_at_edge[r] = 0;
+      meet_before_edge[r] = 0;
+    end
 
     // profiles
     case (test_name)
@@ -1801,7 +1927,11 @@
         rate_mode = 0;
         measure_workload = 1'b1;
       end
-      "switch_idle": measure_switch = 1'b1;
+      "switch_idle": begin
+        measure_switch = 1'b1;
+        meet_reads = 1'b1;
+      end
+      "strobes": meet_reads = 1'b1;
       "switch_backlog": backlog_before_strobe = 1'b1;
       "config": begin
         cfg_out_slow = 1'b1;
@@ -1839,8 +1969,8 @@
       run_clk_fe();
     join_none
 
-    if (!file_exists($sformatf("tests/cases/%s/seg0/mode.hex", test_name))) begin
-      $display("BENCH FAIL no case files in tests/cases/%s", test_name);
+    if (!file_exists($sformatf("%s/%s/seg0/mode.hex", cases, test_name))) begin
+      $display("BENCH FAIL no case files in %s/%s", cases, test_name);
       $finish;
     end
 
@@ -1854,7 +1984,7 @@
 
     // later segments
     index = 1;
-    while (file_exists($sformatf("tests/cases/%s/seg%0d/mode.hex", test_name, index))) begin
+    while (file_exists($sformatf("%s/%s/seg%0d/mode.hex", cases, test_name, index))) begin
       int kind;
       longint assert_ps;
       if (cut_in_stream && prefix)
@@ -1863,7 +1993,7 @@
         assert_ps = reset_start(index);
       begin
         logic [35:0] next_mode [0:1];
-        $readmemh($sformatf("tests/cases/%s/seg%0d/mode.hex", test_name, index), next_mode);
+        $readmemh($sformatf("%s/%s/seg%0d/mode.hex", cases, test_name, index), next_mode);
         kind = int'(next_mode[1][1:0]);
       end
       if (kind == 0)
@@ -1898,6 +2028,15 @@
       $display("INFO probe last-byte offsets from edge 0, plan:%s", plan_list);
       $display("INFO probe last-byte offsets from edge 0, bank:%s", bank_list);
     end
+
+    // Only idle switches load at a steady distance from edge 0, so only they are sure to meet the edge.
+    if (meet_reads) begin
+      $display("INFO reads that meet a switch: %0d, %0d after the load; L = a + 1 for %0d STATUS and %0d SWITCHES reads, L = a + 2 for %0d and %0d",
+               meet_checked, meet_after, meet_at_edge[0], meet_at_edge[1], meet_before_edge[0], meet_before_edge[1]);
+      for (int r = 0; r < 2; r++)
+        if (measure_switch && (meet_at_edge[r] == 0 || meet_before_edge[r] == 0))
+          fail($sformatf("no %0s read met a switch on both sides of the read-back edge", r ? "SWITCHES" : "STATUS"));
+    end
     if (total_compared == 0)
       fail("no symbol was compared");
     if (fill_once && !full_seen)
diff -ruN a/tests/faults/switches_wrap.patch b/tests/faults/switches_wrap.patch
--- a/tests/faults/switches_wrap.patch
+++ b/tests/faults/switches_wrap.patch
@@ -0,0 +1,13 @@
+deliberate test bug: SWITCHES wraps to zero after 0xFFFF, so the switch count bench must fail
+
+--- a/rtl/cfg_decoder.v
++++ b/rtl/cfg_decoder.v
+@@ -211,7 +211,7 @@
+         packets_dropped <= packets_dropped + 16'd1;
+       if (pair_drop & (pair_drops != 16'hffff))
+         pair_drops <= pair_drops + 16'd1;
+-      if (swap & (switches != 16'hffff))
++      if (swap)
+         switches <= switches + 16'd1;
+     end
+   end
--- a/tests/switch_count_tb.sv
+++ b/tests/switch_count_tb.sv
@@ -0,0 +1,241 @@
+`timescale 1ns/1ps
+
+module switch_count_tb;
+
+  // LIMITS
+  localparam real EQ_NS = 7.299;
+  localparam real FE_NS = 12.5;
+  localparam int WATCHDOG_CYCLES = 2000;
+  localparam int CHECKPOINTS = 5;
+  localparam int LOADS [0:CHECKPOINTS - 1] = '{3, 4096, 65534, 65535, 65537};
+
+  // PORTS
+  logic        clk_fe = 1'b0;
+  logic        fe_rst_n = 1'b0;
+  logic [31:0] smp_tdata = '0;
+  logic [1:0]  smp_tuser = '0;
+  logic        smp_tvalid = 1'b0;
+  wire         smp_tready;
+  logic        clk_eq = 1'b0;
+  logic        eq_rst_n = 1'b0;
+  wire  [31:0] sym_tdata;
+  wire  [2:0]  sym_tuser;
+  wire         sym_tvalid;
+  logic        sym_tready = 1'b1;
+  logic [7:0]  cfg_in_tdata = '0;
+  logic        cfg_in_tvalid = 1'b0;
+  logic        cfg_in_tlast = 1'b0;
+  wire         cfg_in_tready;
+  wire  [7:0]  cfg_out_tdata;
+  wire         cfg_out_tvalid;
+  wire         cfg_out_tlast;
+  logic        cfg_out_tready = 1'b1;
+  logic        dwell_strobe = 1'b0;
+  logic [7:0]  dwell_slot = '0;
+  wire  [7:0]  scan_out;
+
+  ikaite_eq dut (
+    .clk_fe        (clk_fe),
+    .fe_rst_n      (fe_rst_n),
+    .smp_tdata     (smp_tdata),
+    .smp_tuser     (smp_tuser),
+    .smp_tvalid    (smp_tvalid),
+    .smp_tready    (smp_tready),
+    .clk_eq        (clk_eq),
+    .eq_rst_n      (eq_rst_n),
+    .sym_tdata     (sym_tdata),
+    .sym_tuser     (sym_tuser),
+    .sym_tvalid    (sym_tvalid),
+    .sym_tready    (sym_tready),
+    .cfg_in_tdata  (cfg_in_tdata),
+    .cfg_in_tvalid (cfg_in_tvalid),
+    .cfg_in_tlast  (cfg_in_tlast),
+    .cfg_in_tready (cfg_in_tready),
+    .cfg_out_tdata (cfg_out_tdata),
+    .cfg_out_tvalid(cfg_out_tvalid),
+    .cfg_out_tlast (cfg_out_tlast),
+    .cfg_out_tready(cfg_out_tready),
+    .dwell_strobe  (dwell_strobe),
+    .dwell_slot    (dwell_slot),
+    .scan_clk      (1'b0),
+    .test_mode     (1'b0),
+    .scan_en       (1'b0),
+    .scan_in       (8'd0),
+    .scan_out      (scan_out)
+  );
+
+  int errors = 0;
+
+  task automatic fail(input string message);
+    errors++;
+    $display("SWITCH COUNT FAIL %s", message);
+  endtask
+
+  // CLOCKS
+  always #(FE_NS / 2.0) clk_fe = ~clk_fe;
+
+  initial begin
+    #(3.1);
+    forever #(EQ_NS / 2.0) clk_eq = ~clk_eq;
+  end
+
+  // SAMPLES
+  // Pairs go in at the stream's 17 of 20 clk_fe cycles, just below the engine's rate, so no backlog delays a switch.
+  bit stream_on = 1'b0;
+  int fe_cycle = 0;
+  bit next_first = 1'b1;                 // the next sample offered opens a pair
+
+  always @(posedge clk_fe) begin
+    fe_cycle = (fe_cycle + 1) % 20;
+    if (smp_tvalid && smp_tready)
+      next_first = ~next_first;
+    if (!(smp_tvalid && !smp_tready)) begin
+      smp_tvalid <= stream_on && fe_cycle != 6 && fe_cycle != 13 && fe_cycle != 19;
+      smp_tdata <= $urandom;
+      smp_tuser <= {1'b0, next_first};
+    end
+  end
+
+  // STROBES AND LOADS
+  // A strobe goes out only once the previous switch has shown at the output, so none is replaced and every dwell
+  // holds at least one symbol. The plan entries cycle over a fresh start, a kept and a restored context.
+  int target = 0;
+  int sent = 0;
+  int loads = 0;
+  int idle_cycles = 0;
+
+  always @(posedge clk_eq) begin
+    if (sym_tvalid && sym_tready && sym_tuser[2]) begin
+      loads++;
+      idle_cycles = 0;
+    end else if (loads < sent) begin
+      idle_cycles++;
+    end
+    dwell_strobe <= 1'b0;
+    if (sent < target && loads == sent) begin
+      dwell_strobe <= 1'b1;
+      dwell_slot <= 8'(sent % 3);
+      sent++;
+    end
+    if (idle_cycles > WATCHDOG_CYCLES) begin
+      fail($sformatf("watchdog: switch %0d not loaded after %0d cycles", sent, WATCHDOG_CYCLES));
+      $finish;
+    end
+  end
+
+  // CONFIGURATION
+  logic [7:0] answer [0:15];
+  int answer_length = 0;
+
+  always @(posedge clk_eq)
+    if (cfg_out_tvalid && cfg_out_tready) begin
+      if (answer_length < 16)
+        answer[answer_length] = cfg_out_tdata;
+      answer_length++;
+    end
+
+  task automatic send_byte(input logic [7:0] data, input bit last);
+    cfg_in_tdata <= data;
+    cfg_in_tlast <= last;
+    cfg_in_tvalid <= 1'b1;
+    do
+      @(posedge clk_eq);
+    while (!cfg_in_tready);
+    cfg_in_tvalid <= 1'b0;
+  endtask
+
+  task automatic plan_write(input logic [7:0] entry, input logic [31:0] value);
+    send_byte(8'h03, 1'b0);
+    send_byte(entry, 1'b0);
+    for (int i = 3; i >= 0; i--)
+      send_byte(value[8 * i +: 8], i == 0);
+  endtask
+
+  task automatic bank_write(input logic [7:0] bank, input logic [7:0] word, input logic [63:0] value);
+    send_byte(8'h05, 1'b0);
+    send_byte(bank, 1'b0);
+    send_byte(word, 1'b0);
+    for (int i = 7; i >= 0; i--)
+      send_byte(value[8 * i +: 8], i == 0);
+  endtask
+
+  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
+    answer_length = 0;
+    send_byte(8'h02, 1'b0);
+    send_byte(address, 1'b1);
+    while (answer_length < 6)
+      @(posedge clk_eq);
+    if (answer[0] != 8'h02 || answer[1] != address)
+      fail($sformatf("read of %02h answered with %02h %02h", address, answer[0], answer[1]));
+    value = {answer[2], answer[3], answer[4], answer[5]};
+  endtask
+
+  // CHECKPOINTS
+  task automatic check_registers();
+    logic [31:0] switches, status, replaced, want_status;
+    int last_entry;
+    register_read(8'h0D, switches);
+    register_read(8'h01, status);
+    register_read(8'h0A, replaced);
+    last_entry = (loads - 1) % 3;
+    want_status = {14'd0, 8'(last_entry), 2'b00, 1'b1, last_entry == 2 ? 7'd2 : 7'd1};
+    $display("INFO %0d switches loaded: SWITCHES %08h, STATUS %08h, STROBES_REPLACED %08h", loads, switches, status,
+             replaced);
+    if (switches !== 32'(loads < 65535 ? loads : 65535))
+      fail($sformatf("SWITCHES %08h after %0d switches", switches, loads));
+    if (status !== want_status)
+      fail($sformatf("STATUS %08h after %0d switches, expected %08h", status, loads, want_status));
+    if (replaced !== 32'd0)
+      fail($sformatf("STROBES_REPLACED %08h with no strobe replaced", replaced));
+  endtask
+
+  // MAIN
+  initial begin
+    logic [31:0] value;
+    #(100.0);
+    fe_rst_n = 1'b1;
+    eq_rst_n = 1'b1;
+    repeat (6) @(posedge clk_eq);
+
+    // entries 0 to 2 start context 1 fresh, keep it, and restore context 2
+    plan_write(8'd0, 32'h0002_0001);
+    plan_write(8'd1, 32'h0000_0001);
+    plan_write(8'd2, 32'h0000_0002);
+    for (int bank = 0; bank < 4; bank++) begin
+      bank_write(8'(bank), 8'd4, bank == 1 ? 64'h4000 : 64'h0);
+      bank_write(8'(bank), 8'd5, 64'h0000_0000_0800_0800);
+    end
+    register_read(8'h0D, value);
+    if (value !== 32'd0)
+      fail($sformatf("SWITCHES %08h after reset", value));
+    stream_on = 1'b1;
+
+    for (int c = 0; c < CHECKPOINTS; c++) begin
+      target = LOADS[c];
+      while (loads < target)
+        @(posedge clk_eq);
+      repeat (16) @(posedge clk_eq);
+      check_registers();
+    end
+
+    if (errors == 0)
+      $display("SWITCH COUNT PASS %0d switches", loads);
+    else
+      $display("SWITCH COUNT FAIL %0d errors", errors);
+    $finish;
+  end
+
+endmodule
+
+// Functional models of the two kit cells that the RTL instantiates
+module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
+  assign X = S ? A1 : A0;
+endmodule
+
+module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
+  logic enabled;
+  always_latch
+    if (!CLK)
+      enabled = GATE | SCE;
+  assign GCLK = CLK & enabled;
+endmodule
