`timescale 1ns/1ps

module switch_count_tb;

  // LIMITS
  localparam real EQ_NS = 7.299;
  localparam real FE_NS = 12.5;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int CHECKPOINTS = 5;
  localparam int LOADS [0:CHECKPOINTS - 1] = '{3, 4096, 65534, 65535, 65537};

  // PORTS
  logic        clk_fe = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic [31:0] smp_tdata = '0;
  logic [1:0]  smp_tuser = '0;
  logic        smp_tvalid = 1'b0;
  wire         smp_tready;
  logic        clk_eq = 1'b0;
  logic        eq_rst_n = 1'b0;
  wire  [31:0] sym_tdata;
  wire  [2:0]  sym_tuser;
  wire         sym_tvalid;
  logic        sym_tready = 1'b1;
  logic [7:0]  cfg_in_tdata = '0;
  logic        cfg_in_tvalid = 1'b0;
  logic        cfg_in_tlast = 1'b0;
  wire         cfg_in_tready;
  wire  [7:0]  cfg_out_tdata;
  wire         cfg_out_tvalid;
  wire         cfg_out_tlast;
  logic        cfg_out_tready = 1'b1;
  logic        dwell_strobe = 1'b0;
  logic [7:0]  dwell_slot = '0;
  wire  [7:0]  scan_out;

  ikaite_eq dut (
    .clk_fe        (clk_fe),
    .fe_rst_n      (fe_rst_n),
    .smp_tdata     (smp_tdata),
    .smp_tuser     (smp_tuser),
    .smp_tvalid    (smp_tvalid),
    .smp_tready    (smp_tready),
    .clk_eq        (clk_eq),
    .eq_rst_n      (eq_rst_n),
    .sym_tdata     (sym_tdata),
    .sym_tuser     (sym_tuser),
    .sym_tvalid    (sym_tvalid),
    .sym_tready    (sym_tready),
    .cfg_in_tdata  (cfg_in_tdata),
    .cfg_in_tvalid (cfg_in_tvalid),
    .cfg_in_tlast  (cfg_in_tlast),
    .cfg_in_tready (cfg_in_tready),
    .cfg_out_tdata (cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tlast (cfg_out_tlast),
    .cfg_out_tready(cfg_out_tready),
    .dwell_strobe  (dwell_strobe),
    .dwell_slot    (dwell_slot),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("SWITCH COUNT FAIL %s", message);
  endtask

  // CLOCKS
  always #(FE_NS / 2.0) clk_fe = ~clk_fe;

  initial begin
    #(3.1);
    forever #(EQ_NS / 2.0) clk_eq = ~clk_eq;
  end

  // SAMPLES
  // Pairs go in at the stream's 17 of 20 clk_fe cycles, just below the engine's rate, so no backlog delays a switch.
  bit stream_on = 1'b0;
  int fe_cycle = 0;
  bit next_first = 1'b1;                 // the next sample offered opens a pair

  always @(posedge clk_fe) begin
    fe_cycle = (fe_cycle + 1) % 20;
    if (smp_tvalid && smp_tready)
      next_first = ~next_first;
    if (!(smp_tvalid && !smp_tready)) begin
      smp_tvalid <= stream_on && fe_cycle != 6 && fe_cycle != 13 && fe_cycle != 19;
      smp_tdata <= $urandom;
      smp_tuser <= {1'b0, next_first};
    end
  end

  // STROBES AND LOADS
  // A strobe goes out only once the previous switch has shown at the output, so none is replaced and every dwell
  // holds at least one symbol. The plan entries cycle over a fresh start, a kept and a restored context.
  int target = 0;
  int sent = 0;
  int loads = 0;
  int idle_cycles = 0;

  always @(posedge clk_eq) begin
    if (sym_tvalid && sym_tready && sym_tuser[2]) begin
      loads++;
      idle_cycles = 0;
    end else if (loads < sent) begin
      idle_cycles++;
    end
    dwell_strobe <= 1'b0;
    if (sent < target && loads == sent) begin
      dwell_strobe <= 1'b1;
      dwell_slot <= 8'(sent % 3);
      sent++;
    end
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: switch %0d not loaded after %0d cycles", sent, WATCHDOG_CYCLES));
      $finish;
    end
  end

  // CONFIGURATION
  logic [7:0] answer [0:15];
  int answer_length = 0;

  always @(posedge clk_eq)
    if (cfg_out_tvalid && cfg_out_tready) begin
      if (answer_length < 16)
        answer[answer_length] = cfg_out_tdata;
      answer_length++;
    end

  task automatic send_byte(input logic [7:0] data, input bit last);
    cfg_in_tdata <= data;
    cfg_in_tlast <= last;
    cfg_in_tvalid <= 1'b1;
    do
      @(posedge clk_eq);
    while (!cfg_in_tready);
    cfg_in_tvalid <= 1'b0;
  endtask

  task automatic plan_write(input logic [7:0] entry, input logic [31:0] value);
    send_byte(8'h03, 1'b0);
    send_byte(entry, 1'b0);
    for (int i = 3; i >= 0; i--)
      send_byte(value[8 * i +: 8], i == 0);
  endtask

  task automatic bank_write(input logic [7:0] bank, input logic [7:0] word, input logic [63:0] value);
    send_byte(8'h05, 1'b0);
    send_byte(bank, 1'b0);
    send_byte(word, 1'b0);
    for (int i = 7; i >= 0; i--)
      send_byte(value[8 * i +: 8], i == 0);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    answer_length = 0;
    send_byte(8'h02, 1'b0);
    send_byte(address, 1'b1);
    while (answer_length < 6)
      @(posedge clk_eq);
    if (answer[0] != 8'h02 || answer[1] != address)
      fail($sformatf("read of %02h answered with %02h %02h", address, answer[0], answer[1]));
    value = {answer[2], answer[3], answer[4], answer[5]};
  endtask

  // CHECKPOINTS
  task automatic check_registers();
    logic [31:0] switches, status, replaced, want_status;
    int last_entry;
    register_read(8'h0D, switches);
    register_read(8'h01, status);
    register_read(8'h0A, replaced);
    last_entry = (loads - 1) % 3;
    want_status = {14'd0, 8'(last_entry), 2'b00, 1'b1, last_entry == 2 ? 7'd2 : 7'd1};
    $display("INFO %0d switches loaded: SWITCHES %08h, STATUS %08h, STROBES_REPLACED %08h", loads, switches, status,
             replaced);
    if (switches !== 32'(loads < 65535 ? loads : 65535))
      fail($sformatf("SWITCHES %08h after %0d switches", switches, loads));
    if (status !== want_status)
      fail($sformatf("STATUS %08h after %0d switches, expected %08h", status, loads, want_status));
    if (replaced !== 32'd0)
      fail($sformatf("STROBES_REPLACED %08h with no strobe replaced", replaced));
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    #(100.0);
    fe_rst_n = 1'b1;
    eq_rst_n = 1'b1;
    repeat (6) @(posedge clk_eq);

    // entries 0 to 2 start context 1 fresh, keep it, and restore context 2
    plan_write(8'd0, 32'h0002_0001);
    plan_write(8'd1, 32'h0000_0001);
    plan_write(8'd2, 32'h0000_0002);
    for (int bank = 0; bank < 4; bank++) begin
      bank_write(8'(bank), 8'd4, bank == 1 ? 64'h4000 : 64'h0);
      bank_write(8'(bank), 8'd5, 64'h0000_0000_0800_0800);
    end
    register_read(8'h0D, value);
    if (value !== 32'd0)
      fail($sformatf("SWITCHES %08h after reset", value));
    stream_on = 1'b1;

    for (int c = 0; c < CHECKPOINTS; c++) begin
      target = LOADS[c];
      while (loads < target)
        @(posedge clk_eq);
      repeat (16) @(posedge clk_eq);
      check_registers();
    end

    if (errors == 0)
      $display("SWITCH COUNT PASS %0d switches", loads);
    else
      $display("SWITCH COUNT FAIL %0d errors", errors);
    $finish;
  end

endmodule

// Functional models of the two kit cells that the RTL instantiates
module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
