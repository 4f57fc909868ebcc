`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real EQ_HALF = 3.6495;
  localparam real FE_HALF = 6.25;
  localparam real RESET_NS = 50.0;            // minimum pulse, four clk_fe periods
  localparam real SETTLE_NS = 50.0;           // four clk_fe periods after release
  localparam integer CHECK_CYCLES = 24;       // clk_eq cycles judged after settling

  // PORTS
  // The ready inputs stay low, so a valid register without a reset is never
  // cleared by a transfer and cannot hide.
  reg         clk_fe = 1'b0;
  reg         fe_rst_n = 1'b1;
  reg  [31:0] smp_tdata = 32'd0;
  reg  [1:0]  smp_tuser = 2'd0;
  reg         smp_tvalid = 1'b0;
  wire        smp_tready;
  reg         clk_eq = 1'b0;
  reg         eq_rst_n = 1'b1;
  wire [31:0] sym_tdata;
  wire [2:0]  sym_tuser;
  wire        sym_tvalid;
  reg         sym_tready = 1'b0;
  reg  [7:0]  cfg_in_tdata = 8'd0;
  reg         cfg_in_tvalid = 1'b0;
  reg         cfg_in_tlast = 1'b0;
  wire        cfg_in_tready;
  wire [7:0]  cfg_out_tdata;
  wire        cfg_out_tvalid;
  wire        cfg_out_tlast;
  reg         cfg_out_tready = 1'b0;
  reg         dwell_strobe = 1'b0;
  reg  [7:0]  dwell_slot = 8'd0;
  reg         scan_clk = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  ikaite_eq dut (
    .clk_fe         (clk_fe),
    .fe_rst_n       (fe_rst_n),
    .smp_tdata      (smp_tdata),
    .smp_tuser      (smp_tuser),
    .smp_tvalid     (smp_tvalid),
    .smp_tready     (smp_tready),
    .clk_eq         (clk_eq),
    .eq_rst_n       (eq_rst_n),
    .sym_tdata      (sym_tdata),
    .sym_tuser      (sym_tuser),
    .sym_tvalid     (sym_tvalid),
    .sym_tready     (sym_tready),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .dwell_strobe   (dwell_strobe),
    .dwell_slot     (dwell_slot),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The two clocks start at unrelated phases, as on the board.
  initial begin
    #1.3;
    forever #EQ_HALF clk_eq = ~clk_eq;
  end

  initial begin
    #4.1;
    forever #FE_HALF clk_fe = ~clk_fe;
  end

  // CHECKS
  integer errors = 0;
  integer data_unknown = 0;
  reg [8*8-1:0] scenario;

  function automatic known(input [31:0] value);
    known = (^value !== 1'bx);
  endfunction

  task report_control(input [8*16-1:0] phase, input fe_only);
    begin
      if (!known(smp_tready))
        complain(phase, "smp_tready", 1'b1);
      if (!known(sym_tvalid))
        complain(phase, "sym_tvalid", !fe_only);
      if (!known(sym_tuser))
        complain(phase, "sym_tuser", !fe_only);
      if (!known(cfg_in_tready))
        complain(phase, "cfg_in_tready", !fe_only);
      if (!known(cfg_out_tvalid))
        complain(phase, "cfg_out_tvalid", !fe_only);
      if (!known(cfg_out_tlast))
        complain(phase, "cfg_out_tlast", !fe_only);
      if (!known(scan_out))
        complain(phase, "scan_out", !fe_only);
      if (!known(sym_tdata) || !known(cfg_out_tdata))
        data_unknown = data_unknown + 1;
    end
  endtask

  // Every miss counts, only the first few are printed
  task complain(input [8*16-1:0] phase, input [8*16-1:0] name, input judged);
    begin
      if (judged) begin
        errors = errors + 1;
        if (errors <= 12)
          $display("XCHECK FAIL %0s %0s: %0s unknown at %0.3f ns", scenario, phase, name, $realtime);
      end
    end
  endtask

  // RESET PULSES
  task pulse(input fe, input eq);
    begin
      @(negedge clk_fe);
      if (fe)
        fe_rst_n = 1'b0;
      if (eq)
        eq_rst_n = 1'b0;
      #RESET_NS;
      fe_rst_n = 1'b1;
      eq_rst_n = 1'b1;
      #SETTLE_NS;
    end
  endtask

  task judge(input [8*16-1:0] phase, input fe_only);
    integer cycle;
    begin
      for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
        @(negedge clk_eq);
        report_control(phase, fe_only);
      end
      $display("XCHECK %0s %0s: smp_tready=%b sym_tvalid=%b sym_tuser=%b cfg_in_tready=%b cfg_out_tvalid=%b cfg_out_tlast=%b scan_out=%b",
               scenario, phase, smp_tready, sym_tvalid, sym_tuser, cfg_in_tready, cfg_out_tvalid, cfg_out_tlast, scan_out);
      $display("XCHECK %0s %0s: sym_tdata=%h cfg_out_tdata=%h (not judged)", scenario, phase, sym_tdata, cfg_out_tdata);
    end
  endtask

  // SCENARIOS
  // Every register starts as X. The clk_fe reset alone cannot reach the core,
  // so after it only smp_tready is judged until the core reset has been seen.
  initial begin
    if (!$value$plusargs("reset=%s", scenario))
      scenario = "both";
    #60;

    if (scenario == "both") begin
      pulse(1'b1, 1'b1);
      judge("after both", 1'b0);
    end else if (scenario == "eq") begin
      pulse(1'b0, 1'b1);
      judge("after eq", 1'b0);
    end else if (scenario == "fe") begin
      pulse(1'b1, 1'b0);
      judge("after fe", 1'b1);
      pulse(1'b0, 1'b1);
      judge("after eq", 1'b0);
      pulse(1'b1, 1'b0);
      judge("after fe again", 1'b0);
    end else begin
      $display("XCHECK FAIL unknown scenario %0s", scenario);
      errors = errors + 1;
    end

    if (data_unknown != 0)
      $display("XCHECK %0s: data outputs unknown in %0d samples (not judged)", scenario, data_unknown);
    if (errors == 0)
      $display("RESET XCHECK PASS %0s", scenario);
    else
      $display("RESET XCHECK FAIL %0s: %0d unknown control samples", scenario, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("RESET XCHECK FAIL watchdog");
    $finish;
  end

endmodule
