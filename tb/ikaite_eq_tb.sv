`timescale 1ns/1ps

module ikaite_eq_tb;

  // LIMITS
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_SYMBOLS = 1 << 17;
  localparam int MAX_BYTES = 1 << 16;
  localparam int MAX_STROBES = 4096;
  localparam int MAX_REPORTS = 10;
  localparam longint FE_PS = 12500;
  localparam longint MARGIN_PS = 100;         // closest allowed clk_fe to clk_eq edge where P is decided
  localparam longint RESET_CLEAR_PS = 300;    // reset pin edges keep this far from every clock edge
  localparam longint RESET_MIN_PS = 50000;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_COUNTS = 256;
  localparam int MAX_TAIL = 256;
  localparam int CUT_PENDING = 64;           // old symbols at most undelivered at a cut, inside the model's window
  localparam int CUT_BACK = 8;               // samples still to come when a cut in the stream is timed
  localparam int PENDING_BACKLOG = 224;      // samples queued behind a pending switch, inside the model's window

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
  logic        sym_tready = 1'b0;
  logic [7:0]  cfg_in_tdata = '0;
  logic        cfg_in_tvalid = 1'b0;
  logic        cfg_in_tlast = 1'b0;
  wire         cfg_in_tready;
  wire  [7:0]  cfg_out_tdata;
  wire         cfg_out_tvalid;
  wire         cfg_out_tlast;
  logic        cfg_out_tready = 1'b0;
  logic        dwell_strobe = 1'b0;
  logic [7:0]  dwell_slot = '0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN PROFILE
  string  test_name = "workload";
  string  cases = "tests/cases";
  longint eq_ps = 7299;
  longint eq_start_ps = 5000;
  longint fe_start_ps = 2300;
  int     rate_mode = 1;            // 0 every cycle, 1 17 of 20 cycles, 2 random
  bit     ready_random = 1'b0;
  bit     cfg_out_slow = 1'b0;
  bit     cfg_in_gaps = 1'b0;
  bit     probes_on = 1'b0;
  bit     backlog_before_strobe = 1'b0;
  bit     fill_once = 1'b0;
  bit     tail_backlog = 1'b0;
  bit     measure_workload = 1'b0;
  bit     measure_switch = 1'b0;
  longint lead_ps = 0;
  bit     first_access = 1'b0;
  bit     cut_in_stream = 1'b0;
  bit     exact_length = 1'b0;
  bit     meet_reads = 1'b0;

  // LANE FIGURES
  // Only scripts/bench_lanes.sh builds other lane counts, and it passes +lanes.
  int     lanes = 4;
  int     slot_cycles = 4;
  int     out_latency = 7;          // slot start to the symbol on sym_tdata, output buffer empty
  int     switch_limit = 8;         // edge -1 to the first product with restored taps, no backlog

  // ERRORS
  int errors = 0;
  int mismatches = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL %s", message);
    if (errors == MAX_REPORTS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // TIME AND EDGES
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint eq_time(input longint k);
    return eq_start_ps + k * eq_ps;
  endfunction

  function automatic longint fe_time(input longint k);
    return fe_start_ps + k * FE_PS;
  endfunction

  function automatic longint eq_at_or_after(input longint t);
    if (t <= eq_start_ps)
      return 0;
    return (t - eq_start_ps + eq_ps - 1) / eq_ps;
  endfunction

  function automatic longint fe_at_or_after(input longint t);
    if (t <= fe_start_ps)
      return 0;
    return (t - fe_start_ps + FE_PS - 1) / FE_PS;
  endfunction

  function automatic longint eq_index_now();
    return (now_ps() - eq_start_ps + eq_ps / 2) / eq_ps;
  endfunction

  function automatic longint fe_index_now();
    return (now_ps() - fe_start_ps + FE_PS / 2) / FE_PS;
  endfunction

  function automatic longint edge_distance(input longint t);
    longint r_eq, r_fe, d_eq, d_fe;
    r_eq = (t - eq_start_ps) % eq_ps;
    if (r_eq < 0)
      r_eq += eq_ps;
    r_fe = (t - fe_start_ps) % FE_PS;
    if (r_fe < 0)
      r_fe += FE_PS;
    d_eq = (r_eq < eq_ps - r_eq) ? r_eq : eq_ps - r_eq;
    d_fe = (r_fe < FE_PS - r_fe) ? r_fe : FE_PS - r_fe;
    return (d_eq < d_fe) ? d_eq : d_fe;
  endfunction

  // Reset pins move in 50 ps steps until they are clear of both clocks, so the synchronizers never see a tie.
  function automatic longint clear_of_edges(input longint t);
    longint candidate;
    candidate = t;
    while (edge_distance(candidate) < RESET_CLEAR_PS)
      candidate += 50;
    return candidate;
  endfunction

  task automatic wait_until_ps(input longint t);
    longint delta;
    delta = t - now_ps();
    if (delta > 0)
      #(real'(delta) / 1000.0);
  endtask

  task automatic wait_eq_cycles(input int n);
    repeat (n) @(posedge clk_eq);
  endtask

  // CLOCKS
  task automatic run_clk_eq();
    real high_ns, low_ns;
    high_ns = real'(eq_ps / 2) / 1000.0;
    low_ns = real'(eq_ps - eq_ps / 2) / 1000.0;
    #(real'(eq_start_ps) / 1000.0);
    forever begin
      clk_eq = 1'b1;
      #(high_ns);
      clk_eq = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_clk_fe();
    #(real'(fe_start_ps) / 1000.0);
    forever begin
      clk_fe = 1'b1;
      #(real'(FE_PS / 2) / 1000.0);
      clk_fe = 1'b0;
      #(real'(FE_PS / 2) / 1000.0);
    end
  endtask

  // SEGMENT DATA
  // Line 0 of each file is a count that can be wider than the words, so every array is 36 bits wide.
  logic [35:0] sample_file [0:MAX_SAMPLES];
  logic [35:0] expect_file [0:MAX_SYMBOLS];
  logic [35:0] setup_file [0:MAX_BYTES];
  logic [35:0] answer_file [0:MAX_BYTES];
  logic [35:0] strobe_file [0:MAX_STROBES];
  logic [35:0] mode_file [0:1];
  logic [35:0] count_file [0:MAX_COUNTS + 1];
  logic [35:0] state_file [0:2 * MAX_STROBES + 1];   // {SWITCHES, STATUS} before and after each strobe's load

  int  segment = -1;
  int  sample_count = 0;
  int  expect_count = 0;
  int  setup_count = 0;
  int  answer_count = 0;
  int  strobe_count = 0;
  int  reset_kind = 0;
  bit  counted = 1'b0;                     // expect holds a continuation for each count of old symbols
  int  segment_length = 0;
  int  count_entries = 0;
  int  continuation_head = 0;
  bit  prefix = 1'b0;
  bit  setup_writes_registers = 1'b0;
  bit  setup_open = 1'b0;                  // setup ends inside a packet
  bit  pending_cut = 1'b0;                 // the last strobe's switch is still pending at the cut
  int  flush_strobe_edge = 0;              // clk_eq edge after fe_rst_n falls that samples the first strobe

  int  pair_sample [0:MAX_SYMBOLS];        // completing sample of each symbol
  int  pairs_before [0:MAX_SAMPLES];       // symbols completed by samples below an index
  int  pair_count = 0;
  int  last_pair_first = -1;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int strobe_position(input int s);
    return int'(strobe_file[s + 1][19:0]);
  endfunction

  function automatic logic [7:0] strobe_slot(input int s);
    return strobe_file[s + 1][27:20];
  endfunction

  function automatic bit strobe_replaced(input int s);
    return strobe_file[s + 1][28];
  endfunction

  function automatic bit strobe_idle(input int s);
    return strobe_file[s + 1][30];
  endfunction

  // A replaced strobe is placed together with the one that replaces it.
  function automatic int effective_position(input int s);
    if (strobe_replaced(s) && s + 1 < strobe_count)
      return strobe_position(s + 1);
    return strobe_position(s);
  endfunction

  // PACKETS DURING TRAFFIC
  // traffic.hex holds packets sent once the samples before a position are accepted: {quiet, position, last, byte}.
  // A quiet group stops the stream at its position until the engine is empty and the group is done.
  logic [35:0] inline_file [0:MAX_BYTES];
  int  inline_count = 0;
  int  inline_next = 0;                    // first byte of the next group
  int  inline_end = 0;
  bit  inline_sent = 1'b0;
  int  inline_idle = 0;
  int  inline_answers = 0;                 // answer bytes of all groups
  int  answers_pushed = 0;

  function automatic int inline_position(input int b);
    return int'(inline_file[b + 1][28:9]);
  endfunction

  function automatic bit inline_quiet(input int b);
    return inline_file[b + 1][29];
  endfunction

  function automatic bit inline_holds(input int i);
    for (int b = inline_next; b < inline_count && inline_position(b) <= i; b++)
      if (inline_quiet(b))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int answer_length(input logic [7:0] opcode, input int length);
    if ((opcode == 8'h02 || opcode == 8'h04) && length == 2)
      return 6;
    if (opcode == 8'h06 && length == 3)
      return 11;
    return 0;
  endfunction

  task automatic load_inline(input string base);
    logic [7:0] opcode;
    int length;
    inline_count = 0;
    inline_next = 0;
    inline_sent = 1'b0;
    inline_answers = 0;
    if (!file_exists({base, "/traffic.hex"}))
      return;
    $readmemh({base, "/traffic.hex"}, inline_file);
    load_count({base, "/traffic.hex"}, inline_count, MAX_BYTES, inline_file[0]);
    length = 0;
    for (int b = 0; b < inline_count; b++) begin
      if (length == 0)
        opcode = inline_file[b + 1][7:0];
      length++;
      if (inline_file[b + 1][8]) begin
        inline_answers += answer_length(opcode, length);
        length = 0;
      end
    end
  endtask

  task automatic load_count(input string path, output int count, input int limit, input logic [35:0] first);
    count = int'(first);
    if (count > limit) begin
      fail($sformatf("%s holds %0d entries, the bench takes %0d", path, count, limit));
      count = 0;
    end
  endtask

  task automatic load_segment(input int index);
    string base, notes;
    int open_index;
    base = $sformatf("%s/%s/seg%0d", cases, test_name, index);
    $readmemh({base, "/mode.hex"}, mode_file);
    $readmemh({base, "/setup.hex"}, setup_file);
    $readmemh({base, "/answers.hex"}, answer_file);
    $readmemh({base, "/samples.hex"}, sample_file);
    $readmemh({base, "/strobes.hex"}, strobe_file);
    $readmemh({base, "/expect.hex"}, expect_file);
    load_count({base, "/setup.hex"}, setup_count, MAX_BYTES, setup_file[0]);
    load_count({base, "/answers.hex"}, answer_count, MAX_BYTES, answer_file[0]);
    load_count({base, "/samples.hex"}, sample_count, MAX_SAMPLES, sample_file[0]);
    load_count({base, "/strobes.hex"}, strobe_count, MAX_STROBES, strobe_file[0]);
    load_count({base, "/expect.hex"}, expect_count, MAX_SYMBOLS, expect_file[0]);
    if (strobe_count > 0 && file_exists({base, "/states.hex"}))
      $readmemh({base, "/states.hex"}, state_file);
    reset_kind = int'(mode_file[1][1:0]);
    counted = mode_file[1][6];
    prefix = mode_file[1][5];
    pending_cut = mode_file[1][7];
    flush_strobe_edge = mode_file[1][2] ? 2 : mode_file[1][3] ? 7 : 0;
    segment = index;
    if (mode_file[1][4])
      fail($sformatf("segment %0d asks to skip outputs before its first switch", index));

    // continuations
    segment_length = expect_count;
    count_entries = 0;
    continuation_head = 0;
    if (counted) begin
      $readmemh({base, "/counts.hex"}, count_file);
      load_count({base, "/counts.hex"}, count_entries, MAX_COUNTS + 1, count_file[0]);
      count_entries--;
      segment_length = int'(count_file[1][35:16]);
      continuation_head = int'(count_file[1][15:0]);
    end

    // pairing
    open_index = -1;
    pair_count = 0;
    last_pair_first = -1;
    for (int i = 0; i < sample_count; i++) begin
      pairs_before[i] = pair_count;
      if (sample_file[i + 1][32]) begin
        open_index = i;
      end else if (open_index >= 0) begin
        if (pair_count < MAX_SYMBOLS)
          pair_sample[pair_count] = i;
        pair_count++;
        last_pair_first = open_index;
        open_index = -1;
      end
    end
    pairs_before[sample_count] = pair_count;

    // strobe order
    for (int s = 1; s < strobe_count; s++)
      if (strobe_position(s) < strobe_position(s - 1))
        fail($sformatf("segment %0d strobe %0d position %0d is below the previous one", index, s, strobe_position(s)));

    setup_open = (setup_count > 0 && !setup_file[setup_count][8]);

    // register writes in setup
    setup_writes_registers = 1'b0;
    begin
      bit at_start;
      at_start = 1'b1;
      for (int b = 0; b < setup_count; b++) begin
        if (at_start && setup_file[b + 1][7:0] == 8'h01)
          setup_writes_registers = 1'b1;
        at_start = setup_file[b + 1][8];
      end
    end

    notes = "";
    if (counted)
      notes = {notes, $sformatf(", %0d counts of old symbols", count_entries)};
    if (prefix)
      notes = {notes, ", prefix"};
    if (pending_cut)
      notes = {notes, ", switch pending at the cut"};
    if (flush_strobe_edge > 0)
      notes = {notes, $sformatf(", strobe at edge %0d of the flush", flush_strobe_edge)};
    $display("INFO segment %0d: reset %0d, %0d samples, %0d symbols, %0d strobes, %0d setup bytes, %0d answer bytes%s",
             index, reset_kind, sample_count, segment_length, strobe_count, setup_count, answer_count, notes);
  endtask

  // SHARED STATE
  bit     traffic_on = 1'b0;
  bit     strobes_on = 1'b0;
  longint strobe_floor_ps = 0;
  longint last_progress = 0;

  // samples
  int     accepted = 0;
  longint write_ps [0:MAX_SAMPLES];
  longint accept_edge [0:MAX_SAMPLES];
  int     full_run = 0;
  bit     fill_started = 1'b0;
  bit     full_seen = 1'b0;
  int     full_level = 0;

  // strobes
  int     place_index = 0;
  int     issue_index = 0;
  longint edge_minus2 [0:MAX_STROBES];
  int     effective_placed = 0;
  longint last_effective_e0 = -1000;
  int     last_effective_position = 0;
  bit     probe_ready = 1'b0;
  longint probe_e0 = 0;
  int     backlog_trigger = -1;
  longint backlog_until = -1;

  // idle-measure plan
  bit     plan_active = 1'b0;
  int     plan_first = 0;
  longint plan_edge [0:4];
  int     plan_strobe = -1;
  int     plan_phase = 0;
  bit     plan_kept = 1'b1;
  int     idle_count = 0;
  int     latency_min = -1;
  bit     measure_pending = 1'b0;
  longint measure_e0 = 0;
  int     measure_phase_target = 0;
  int     measure_first = 0;
  bit     measure_valid = 1'b0;
  int     switch_worst [-4:4];            // indexed by the edge E of the last old slot
  int     switch_hits [-4:4];

  // symbols
  int     outputs = 0;
  int     total_compared = 0;
  int     expect_index = 0;
  int     switches_seen = 0;
  longint last_output_edge = 0;
  longint head_appear = 0;
  bit     symbol_held = 1'b0;
  logic [34:0] held_symbol = '0;
  bit     force_ready_low = 1'b0;
  longint ready_low_until = -1;
  int     ready_run = 0;
  bit     ready_level = 1'b1;
  longint out_appear [0:MAX_SYMBOLS];
  logic [2:0] out_user [0:MAX_SYMBOLS];
  bit     out_backlog [0:MAX_SYMBOLS];

  // configuration
  logic [7:0] queue_byte [0:MAX_BYTES];
  bit     queue_last [0:MAX_BYTES];
  bit     queue_gaps [0:MAX_BYTES];
  longint queue_start [0:MAX_BYTES];
  longint queue_accept [0:MAX_BYTES];
  int     queue_head = 0;
  int     queue_tail = 0;
  logic [7:0] answer_byte [0:MAX_BYTES];
  bit     answer_last [0:MAX_BYTES];
  bit     answer_capture [0:MAX_BYTES];
  logic [7:0] answer_seen [0:MAX_BYTES];
  int     answer_head = 0;
  int     answer_tail = 0;
  int     total_answers = 0;
  logic [7:0] packet [0:15];
  int     packet_length = 0;
  bit     answer_wait = 1'b0;
  bit     answer_held = 1'b0;
  logic [8:0] held_answer = '0;
  int     cfg_ready_run = 0;
  bit     cfg_ready_level = 1'b1;

  // reset tracking
  int     fe_settle = 0;
  int     eq_settle = 0;
  int     fe_fallen = 0;                 // clk_fe edges since a reset pin fell, while it is low
  int     eq_fallen = 0;
  bit     eq_reset_acted = 1'b0;      // the power-on reset has reached the core
  int     overrun_samples = 0;
  int     overrun_bytes = 0;
  longint eq_fall_ps = -1;
  longint release_eq_edge = -1000;

  // SAMPLE PORT
  function automatic bit rate_allows(input longint k);
    if (first_access && fe_settle <= 3)
      return 1'b1;
    case (rate_mode)
      0: return 1'b1;
      1: return !((k % 20) == 6 || (k % 20) == 13 || (k % 20) == 19);
      default: return ($urandom % 100) < 82;
    endcase
  endfunction

  function automatic int hold_index(input int s);
    if (measure_switch && strobe_idle(s))
      return strobe_position(s) - 3;
    return effective_position(s);
  endfunction

  function automatic bit may_offer(input int i, input longint k);
    if (!traffic_on || i >= sample_count)
      return 1'b0;
    if (inline_holds(i))
      return 1'b0;
    if (plan_active && i >= plan_first && i <= plan_first + 4)
      return (k + 1 == plan_edge[i - plan_first]);
    if (place_index < strobe_count && hold_index(place_index) <= i)
      return 1'b0;
    for (int t = issue_index; t < place_index; t++)
      if (effective_position(t) <= i && eq_time(edge_minus2[t]) + MARGIN_PS > fe_time(k + 2))
        return 1'b0;
    return rate_allows(k + 1);
  endfunction

  function automatic bit previous_switch_done(input longint t);
    if (effective_placed == 0)
      return 1'b1;
    if (last_effective_position > last_pair_first || effective_position(place_index) < last_effective_position + 2)
      return eq_time(last_effective_e0 + 16) <= t;
    return switches_seen >= effective_placed;
  endfunction

  task automatic place_normal(input longint k);
    int s, position;
    longint floor_ps, base;
    s = place_index;
    position = effective_position(s);
    if (accepted != position)
      return;
    floor_ps = now_ps() + lead_ps;
    if (position > 0 && write_ps[position - 1] + MARGIN_PS > floor_ps)
      floor_ps = write_ps[position - 1] + MARGIN_PS;
    if (strobe_floor_ps > floor_ps)
      floor_ps = strobe_floor_ps;
    if (backlog_before_strobe && backlog_until >= 0 && eq_time(backlog_until + 2) > floor_ps)
      floor_ps = eq_time(backlog_until + 2);
    base = eq_at_or_after(floor_ps);
    if (strobe_replaced(s) && s + 1 < strobe_count) begin
      edge_minus2[s] = base;
      edge_minus2[s + 1] = base + 4;
      place_index = s + 2;
      last_effective_e0 = base + 6;
    end else begin
      edge_minus2[s] = base;
      place_index = s + 1;
      last_effective_e0 = base + 2;
    end
    effective_placed++;
    last_effective_position = position;
    if (probes_on) begin
      probe_e0 = last_effective_e0;
      probe_ready = 1'b0;
    end
  endtask

  // STOPPED-ENGINE STROBES
  // A drained strobe waits until every symbol before its position is out and the engine has been idle for a while,
  // so the updates of the last old symbols are still pending. A replaced one comes well after the restore reads of
  // the strobe it replaces have finished.
  localparam int DRAIN_CYCLES = 24;
  int drained_pairs = 0;

  // cycles between a drained strobe and the one that replaces it: 5, 9, 13, 17 and 21 in turn
  function automatic int drained_gap();
    return 5 + 4 * (drained_pairs % 5);
  endfunction

  function automatic bit strobe_drained(input int s);
    if (strobe_replaced(s) && s + 1 < strobe_count)
      return strobe_file[s + 2][31];
    return strobe_file[s + 1][31];
  endfunction

  task automatic place_drained(input longint k);
    int s, position;
    longint base;
    s = place_index;
    position = effective_position(s);
    if (accepted != position || outputs < pairs_before[position] || eq_index_now() < last_output_edge + DRAIN_CYCLES)
      return;
    base = eq_at_or_after(now_ps() + lead_ps);
    if (strobe_floor_ps > eq_time(base))
      base = eq_at_or_after(strobe_floor_ps);
    edge_minus2[s] = base;
    if (strobe_replaced(s) && s + 1 < strobe_count) begin
      edge_minus2[s + 1] = base + drained_gap();
      place_index = s + 2;
      last_effective_e0 = base + drained_gap() + 2;
      $display("INFO drained strobe %0d replaced after %0d cycles", s, drained_gap());
      drained_pairs++;
    end else begin
      place_index = s + 1;
      last_effective_e0 = base + 2;
    end
    effective_placed++;
    last_effective_position = position;
    $display("INFO drained strobe %0d at edge %0d, position %0d, engine idle since edge %0d", s, base + 2, position,
             last_output_edge);
    if (meet_reads)
      meet_switch_reads(place_index - 1, last_effective_e0);
  endtask

  // The last two old symbols, the strobe and the first new pair are timed together. The last old slot either
  // follows the previous one at once (back to back) or starts alone, predicted from the smallest write-to-slot
  // latency seen so far. Both arrangements are tried because each one reaches only some slot phases.
  function automatic longint first_sync(input longint w);
    return eq_at_or_after(w + 1);
  endfunction

  // Target edge E of the last old slot, counted from edge 0, cycled over the idle-measure strobes.
  function automatic int target_phase(input int n);
    int step;
    step = n % 9;
    if (step < 4)
      return -1 - step;
    if (step < 8)
      return step - 3;
    return 0;
  endfunction

  // Cycles from edge -1 to the first product of the new symbol if the switch itself took no time.
  function automatic int new_pair_cycles(input longint second_write, input longint em2, input int latency);
    return int'(first_sync(second_write) - em2) + latency;
  endfunction

  // The alignment whose new pair arrives earliest is taken from the first 40 clk_fe cycles, so the figure shows the
  // switch and not the arrival of the pair.
  task automatic place_idle(input longint k);
    int s, position, latency, phase, gap, bound, best_bound;
    longint a, w, slot, em2, m_edge, last_edge, last_write;
    longint best_a, best_last, best_m, best_em2;
    s = place_index;
    position = strobe_position(s);
    if (position < 4 || accepted != position - 3)
      return;
    if (outputs < pairs_before[position - 3] || eq_index_now() < last_output_edge + 8)
      return;
    latency = (latency_min >= 0) ? latency_min : 6;
    phase = target_phase(idle_count);
    best_bound = 1000;
    for (a = k + 1; a < k + 400; a++) begin
      if (best_bound < 1000 && a > k + 40)
        break;
      w = fe_time(a + 1);
      if (eq_time(first_sync(w)) - w < MARGIN_PS)
        continue;
      for (int back_to_back = 1; back_to_back >= 0; back_to_back--) begin
        if (back_to_back == 1) begin
          last_edge = a + 2;
          slot = first_sync(w) + longint'(latency + slot_cycles);
          if (first_sync(fe_time(last_edge + 1)) + longint'(latency) > slot)
            continue;
        end else begin
          gap = 2;
          while (first_sync(fe_time(a + 3 + gap)) < first_sync(w) + longint'(slot_cycles + 2))
            gap++;
          last_edge = a + 2 + gap;
          slot = first_sync(fe_time(last_edge + 1)) + longint'(latency);
        end
        last_write = fe_time(last_edge + 1);
        if (eq_time(first_sync(last_write)) - last_write < MARGIN_PS)
          continue;
        em2 = slot - 2 - longint'(phase);
        if (eq_time(em2) < last_write + MARGIN_PS || eq_time(em2) < strobe_floor_ps)
          continue;
        m_edge = fe_at_or_after(eq_time(em2) + MARGIN_PS);
        if (m_edge - 1 <= last_edge)
          continue;

        // Before edge 0 both new samples are written between edges -2 and 0. From edge 0 on the stream keeps its
        // nominal rate instead, with at most one idle clk_fe cycle between samples P-1 and P, and sample P+1 must
        // still reach the regressor in time for a switch within the limit.
        if (phase < 0 && fe_time(m_edge + 1) + MARGIN_PS > eq_time(em2 + 2))
          continue;
        bound = new_pair_cycles(fe_time(m_edge + 1), em2, latency);
        if (phase >= 0 && (m_edge - 1 > last_edge + 2 || bound > switch_limit))
          continue;
        if (bound < best_bound) begin
          best_bound = bound;
          best_a = a;
          best_last = last_edge;
          best_m = m_edge;
          best_em2 = em2;
        end
      end
    end
    if (best_bound == 1000) begin
      fail($sformatf("segment %0d strobe %0d: no clock alignment found for an idle switch at E = %0d", segment, s,
                     phase));
      place_index = s + 1;
      return;
    end

    plan_active = 1'b1;
    plan_first = position - 3;
    plan_edge[0] = best_a;
    plan_edge[1] = best_a + 1;
    plan_edge[2] = best_last;
    plan_edge[3] = best_m - 1;
    plan_edge[4] = best_m;
    plan_strobe = s;
    plan_phase = phase;
    plan_kept = 1'b1;
    edge_minus2[s] = best_em2;
    place_index = s + 1;
    effective_placed++;
    last_effective_e0 = best_em2 + 2;
    last_effective_position = position;
    idle_count++;
    if (meet_reads)
      meet_switch_reads(s, last_effective_e0);
  endtask

  task automatic try_place(input longint k);
    if (!strobes_on || place_index >= strobe_count)
      return;
    if (!previous_switch_done(now_ps()))
      return;
    if (probes_on && !probe_ready && inline_count == 0)
      return;
    if (inline_next < inline_count && inline_position(inline_next) <= effective_position(place_index))
      return;
    if (measure_switch && strobe_idle(place_index))
      place_idle(k);
    else if (strobe_drained(place_index))
      place_drained(k);
    else
      place_normal(k);
  endtask

  always @(posedge clk_fe) begin
    longint k;
    k = fe_index_now();

    // reset rules
    if (!fe_rst_n || !eq_rst_n) begin
      fe_settle = 0;
      if (fe_fallen < 1000)
        fe_fallen++;
    end else begin
      fe_fallen = 0;
      if (fe_settle < 1000)
        fe_settle++;
    end
    if (smp_tready && (fe_fallen >= 3 || (fe_fallen == 0 && fe_settle <= 3)))
      fail($sformatf("smp_tready high at clk_fe edge %0d, %0d edges after a reset pin %s", k,
                     fe_fallen > 0 ? fe_fallen : fe_settle, fe_fallen > 0 ? "fell" : "rose"));
    if (fe_settle == 4 && !smp_tready)
      fail($sformatf("smp_tready low at clk_fe edge %0d, the fourth after the reset pins rose", k));
    if (first_access && fe_settle == 4 && traffic_on && accepted < sample_count && !smp_tvalid)
      fail($sformatf("no sample offered at clk_fe edge %0d, the first that may accept one", k));

    // Samples accepted at the two edges before the internal reset asserts are lost in the flush.
    if (smp_tvalid && smp_tready && fe_fallen > 0) begin
      overrun_samples++;
    end else if (smp_tvalid && smp_tready) begin
      if (accepted >= sample_count) begin
        fail($sformatf("segment %0d: sample accepted beyond the %0d offered", segment, sample_count));
      end else begin
        write_ps[accepted] = fe_time(k + 1);
        accept_edge[accepted] = k;
        if (plan_active && accepted >= plan_first && accepted <= plan_first + 4) begin
          if (k != plan_edge[accepted - plan_first])
            plan_kept = 1'b0;
          if (accepted == plan_first + 4)
            plan_active = 1'b0;
        end
        accepted++;
      end
      last_progress = eq_index_now();
    end

    // full FIFO
    if (smp_tvalid && !smp_tready && fe_settle > 3) begin
      full_run++;
      if (full_run == 100 && !full_seen) begin
        full_seen = 1'b1;
        full_level = accepted - 2 * outputs;
      end
    end else begin
      full_run = 0;
    end

    // backlog windows
    if (backlog_before_strobe && traffic_on && place_index < strobe_count && backlog_trigger != place_index &&
        effective_position(place_index) >= 120 && accepted + 120 >= effective_position(place_index)) begin
      backlog_trigger = place_index;
      backlog_until = eq_index_now() + 200;
      ready_low_until = backlog_until;
    end
    if (fill_once && !fill_started && traffic_on && accepted == 600) begin
      fill_started = 1'b1;
      ready_low_until = eq_index_now() + 1500;
    end
    // At three lanes the engine is slower than the stream, so sym_tready is held low only once the symbols still
    // to come fit the model's window.
    if (tail_backlog && prefix && traffic_on && place_index >= strobe_count && switches_seen >= effective_placed &&
        accepted + 110 >= sample_count && undelivered() <= CUT_PENDING)
      force_ready_low = 1'b1;
    if (pending_cut && traffic_on && !strobe_drained(strobe_count - 1) && accepted + PENDING_BACKLOG >= sample_count &&
        undelivered() <= PENDING_BACKLOG / 2)
      force_ready_low = 1'b1;

    try_place(k);

    // next offer
    if (!(smp_tvalid && !smp_tready) || fe_fallen > 0) begin
      if (fe_fallen == 1) begin
        smp_tvalid <= 1'b1;
        smp_tdata <= $urandom;
        smp_tuser <= 2'($urandom);
      end else if (may_offer(accepted, k)) begin
        smp_tvalid <= 1'b1;
        smp_tdata <= sample_file[accepted + 1][31:0];
        smp_tuser <= sample_file[accepted + 1][33:32];
      end else begin
        smp_tvalid <= 1'b0;
        smp_tdata <= $urandom;
        smp_tuser <= 2'($urandom);
      end
    end
  end

  // OLD SYMBOLS AFTER fe_rst_n ALONE
  // The count k of old symbols delivered depends on where the flush meets the FIFO and the engine. Every count in
  // the window stays a candidate while the stream after the cut matches the old symbols up to k and then the
  // model's continuation for k.
  logic [34:0] old_tail [0:MAX_TAIL - 1];
  int     old_length = 0;
  int     cut_delivered = 0;
  int     pairs_at_fall = 0;
  bit     candidates_open = 1'b0;
  int     candidate_total = 0;
  int     candidate_count [0:MAX_COUNTS - 1];
  int     candidate_variant [0:MAX_COUNTS - 1];
  bit     candidate_live [0:MAX_COUNTS - 1];
  int     candidate_seen = 0;
  int     chosen_variant = 0;

  function automatic logic [34:0] expected_word(input int variant, input int i);
    if (variant == 0 || i >= continuation_head)
      return expect_file[i + 1][34:0];
    return expect_file[segment_length + (variant - 1) * continuation_head + i + 1][34:0];
  endfunction

  function automatic bit candidate_word(input int c, input int position, output logic [34:0] word);
    int old;
    old = candidate_count[c] - cut_delivered;
    if (position < old) begin
      word = old_tail[position];
      return 1'b1;
    end
    if (position - old >= segment_length)
      return 1'b0;
    word = expected_word(candidate_variant[c], position - old);
    return 1'b1;
  endfunction

  function automatic int first_candidate();
    for (int c = 0; c < candidate_total; c++)
      if (candidate_live[c])
        return c;
    return -1;
  endfunction

  // symbols of the new segment delivered so far
  function automatic int delivered_now();
    int c;
    if (!candidates_open)
      return expect_index;
    c = first_candidate();
    if (c < 0 || candidate_seen < candidate_count[c] - cut_delivered)
      return 0;
    return candidate_seen - (candidate_count[c] - cut_delivered);
  endfunction

  // symbols of the segment not yet delivered, with those whose samples are still to come
  function automatic int undelivered();
    return pair_count - delivered_now();
  endfunction

  function automatic bit segment_done();
    if (!candidates_open)
      return expect_index >= segment_length;
    for (int c = 0; c < candidate_total; c++)
      if (candidate_live[c] && candidate_seen == candidate_count[c] - cut_delivered + segment_length)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic match_candidates(input logic [34:0] got);
    logic [34:0] want, first_want;
    int live, first_live;
    live = 0;
    first_live = first_candidate();
    first_want = 'x;
    for (int c = 0; c < candidate_total; c++) begin
      if (!candidate_live[c])
        continue;
      if (!candidate_word(c, candidate_seen, want) || want !== got)
        candidate_live[c] = 1'b0;
      else
        live++;
      if (c == first_live)
        first_want = want;
    end
    if (live == 0 && first_live >= 0) begin
      mismatches++;
      fail($sformatf("segment %0d: output %0d after the cut fits no count of old symbols (%s)", segment,
                     candidate_seen, $sformatf("for %0d expected tuser %0d tdata %08h, got tuser %0d tdata %08h",
                                               candidate_count[first_live], first_want[34:32], first_want[31:0],
                                               got[34:32], got[31:0])));
    end else if (live == 0) begin
      mismatches++;
      fail($sformatf("segment %0d: unexpected output %0d after the cut, tuser %0d tdata %08h", segment, candidate_seen,
                     got[34:32], got[31:0]));
    end
    candidate_seen++;
    total_compared++;
  endtask

  // Keeps the undelivered symbols of the segment being cut, for the candidates of the next one.
  task automatic save_tail();
    resolve_candidates();
    cut_delivered = expect_index;
    pairs_at_fall = pairs_before[accepted];
    old_length = segment_length - expect_index;
    if (old_length > MAX_TAIL)
      old_length = MAX_TAIL;
    for (int i = 0; i < old_length; i++)
      old_tail[i] = expected_word(chosen_variant, expect_index + i);
  endtask

  task automatic open_candidates();
    int count;
    candidate_total = 0;
    candidate_seen = 0;
    for (int e = 0; e < count_entries && candidate_total < MAX_COUNTS; e++) begin
      count = int'(count_file[e + 2][35:16]);
      if (count < cut_delivered || count > cut_delivered + old_length || count > pairs_at_fall)
        continue;
      candidate_count[candidate_total] = count;
      candidate_variant[candidate_total] = int'(count_file[e + 2][15:0]);
      candidate_live[candidate_total] = 1'b1;
      candidate_total++;
    end
    if (candidate_total == 0)
      fail($sformatf("segment %0d: a cut after %0d delivered and %0d accepted symbols is outside the model's counts",
                     segment, cut_delivered, pairs_at_fall));
    candidates_open = 1'b1;
  endtask

  task automatic resolve_candidates();
    int c;
    if (!candidates_open)
      return;
    candidates_open = 1'b0;
    c = -1;
    for (int d = 0; d < candidate_total && c < 0; d++)
      if (candidate_live[d] && candidate_seen == candidate_count[d] - cut_delivered + segment_length)
        c = d;
    if (c < 0)
      c = first_candidate();
    if (c < 0)
      return;
    chosen_variant = candidate_variant[c];
    expect_index = delivered_now_for(c);
    $display("INFO segment %0d: %0d old symbols delivered in all, %0d of them after the cut", segment,
             candidate_count[c], candidate_count[c] - cut_delivered);
    if (!prefix && expect_index < segment_length)
      fail($sformatf("segment %0d ended after %0d of its %0d symbols", segment, expect_index, segment_length));
  endtask

  function automatic int delivered_now_for(input int c);
    int old;
    old = candidate_count[c] - cut_delivered;
    return (candidate_seen > old) ? candidate_seen - old : 0;
  endfunction

  // SYMBOL PORT
  task automatic check_symbol(input logic [2:0] user, input logic [31:0] data, input longint appear);
    int j;
    j = outputs;
    if (j < MAX_SYMBOLS) begin
      out_appear[j] = appear;
      out_user[j] = user;
      out_backlog[j] = (accepted - 2 * j >= 24);
    end
    outputs++;
    last_output_edge = appear + 1;

    // switch bookkeeping
    if (user[2]) begin
      switches_seen++;
      if (switches_seen <= MAX_STROBES)
        note_switch_load(switches_seen - 1, appear - longint'(out_latency));
      if (measure_pending && appear > measure_e0 && j > 0) begin
        int cycles, phase, bound;
        cycles = int'(appear - longint'(out_latency - 1) - (measure_e0 - 1));
        phase = int'((out_appear[j - 1] - longint'(out_latency)) - measure_e0);
        bound = new_pair_cycles(write_ps[measure_first + 4], measure_e0 - 2, latency_min);
        measure_pending = 1'b0;
        if (measure_valid && phase >= -4 && phase <= 4) begin
          switch_hits[phase]++;
          if (cycles > switch_worst[phase])
            switch_worst[phase] = cycles;
        end
        $display("INFO idle switch: strobe at edge %0d, last old slot at E = %0d (target %0d), %0d cycles to %s",
                 measure_e0, phase, measure_phase_target, cycles,
                 $sformatf("restored taps, %0d from the new pair alone", bound));
        if (measure_valid && cycles > switch_limit)
          fail($sformatf("segment %0d: switch at edge %0d took %0d cycles with the last old slot at E = %0d, limit %0d",
                         segment, measure_e0, cycles, phase, switch_limit));
      end
    end

    // latency learning
    if (!counted && j < pair_count && j < MAX_SYMBOLS) begin
      longint w;
      int latency;
      w = write_ps[pair_sample[j]];
      latency = int'((appear - longint'(out_latency)) - eq_at_or_after(w + 1));
      if (latency >= 0 && (latency_min < 0 || latency < latency_min))
        latency_min = latency;
    end

    // compare
    if (candidates_open) begin
      match_candidates({user, data});
      return;
    end
    if (expect_index >= segment_length) begin
      mismatches++;
      fail($sformatf("segment %0d symbol %0d: unexpected symbol tuser %0d tdata %08h", segment, expect_index, user, data));
      expect_index++;
      return;
    end
    if ({user, data} !== expected_word(chosen_variant, expect_index)) begin
      mismatches++;
      fail($sformatf("segment %0d symbol %0d: expected tuser %0d tdata %08h, got tuser %0d tdata %08h",
                     segment, expect_index, expected_word(chosen_variant, expect_index) >> 32,
                     expected_word(chosen_variant, expect_index) & 35'hFFFFFFFF, user, data));
    end
    expect_index++;
    total_compared++;
  endtask

  // CONFIGURATION PORTS
  function automatic bit read_packet(input int length);
    if (length == 2 && (packet[0] == 8'h02 || packet[0] == 8'h04))
      return 1'b1;
    if (length == 3 && packet[0] == 8'h06)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_answer(input logic [7:0] data, input logic last);
    if (answer_head >= answer_tail) begin
      mismatches++;
      fail($sformatf("segment %0d answer byte %0d: unexpected byte %02h last %0d", segment, answer_head, data, last));
    end else if (answer_capture[answer_head]) begin
      answer_seen[answer_head] = data;
      if (last !== answer_last[answer_head]) begin
        mismatches++;
        fail($sformatf("segment %0d answer byte %0d: tlast %0d, expected %0d", segment, answer_head, last,
                       answer_last[answer_head]));
      end
    end else if ({last, data} !== {answer_last[answer_head], answer_byte[answer_head]}) begin
      mismatches++;
      fail($sformatf("segment %0d answer byte %0d: expected %02h last %0d, got %02h last %0d", segment, answer_head,
                     answer_byte[answer_head], answer_last[answer_head], data, last));
    end
    answer_head++;
    total_answers++;
    if (last)
      answer_wait = 1'b0;
  endtask

  task automatic next_ready(inout int run, inout bit level, input int high_max, input int low_max);
    if (run > 0) begin
      run--;
      return;
    end
    level = ($urandom % 100) < 65;
    run = level ? 1 + int'($urandom % high_max) : 1 + int'($urandom % low_max);
  endtask

  // The position that the strobe records is recomputed from the write times, as a check on the placement.
  task automatic check_position(input int s);
    int position;
    longint t;
    position = strobe_position(s);
    t = eq_time(edge_minus2[s]);
    if (strobe_replaced(s) && s + 1 < strobe_count)
      return;
    if ((position > 0 && write_ps[position - 1] + MARGIN_PS > t) ||
        (position < accepted && write_ps[position] < t + MARGIN_PS))
      fail($sformatf("segment %0d strobe %0d: edge -2 at %0d ps does not give position %0d", segment, s, t, position));
    if (backlog_before_strobe || (pending_cut && s == strobe_count - 1))
      $display("INFO strobe %0d at edge %0d, position %0d, %0d samples queued", s, edge_minus2[s] + 2, position,
               accepted - 2 * outputs);
  endtask

  // EQ DOMAIN
  always @(posedge clk_eq) begin
    longint k;
    bit new_head;
    k = eq_index_now();

    // reset rules
    if (!eq_rst_n) begin
      eq_settle = 0;
      if (eq_fallen < 1000)
        eq_fallen++;
    end else begin
      eq_fallen = 0;
      if (eq_settle < 1000)
        eq_settle++;
    end
    // From power-on the outputs are free until the internal reset asserts, at
    // the third edge with the pin low, so no transfer counts before it.
    if (eq_fallen >= 3)
      eq_reset_acted = 1'b1;
    if (eq_fallen >= 3 && (sym_tvalid || cfg_out_tvalid))
      fail($sformatf("sym_tvalid %0d cfg_out_tvalid %0d at edge %0d, %0d edges into eq_rst_n", sym_tvalid,
                     cfg_out_tvalid, k, eq_fallen));
    if (cfg_in_tready && (eq_fallen >= 3 || (eq_fallen == 0 && eq_settle <= 3)))
      fail($sformatf("cfg_in_tready high at clk_eq edge %0d, %0d edges after eq_rst_n %s", k,
                     eq_fallen > 0 ? eq_fallen : eq_settle, eq_fallen > 0 ? "fell" : "rose"));
    if (eq_settle == 4 && !cfg_in_tready)
      fail($sformatf("cfg_in_tready low at clk_eq edge %0d, the fourth after eq_rst_n rose", k));
    if (first_access && eq_settle == 4 && setup_count > 0 && !cfg_in_tvalid)
      fail($sformatf("no configuration byte offered at clk_eq edge %0d, the first that may accept one", k));

    // symbol hold
    if (symbol_held && eq_settle > 0 && (!sym_tvalid || {sym_tuser, sym_tdata} !== held_symbol))
      fail($sformatf("symbol changed while sym_tready was low at edge %0d: %09h became %0d/%09h", k, held_symbol,
                     sym_tvalid, {sym_tuser, sym_tdata}));
    new_head = sym_tvalid && !symbol_held;
    if (new_head)
      head_appear = k - 1;
    if (sym_tvalid && sym_tready && eq_reset_acted) begin
      check_symbol(sym_tuser, sym_tdata, head_appear);
      last_progress = k;
    end
    symbol_held = sym_tvalid && !sym_tready && eq_rst_n;
    held_symbol = {sym_tuser, sym_tdata};

    // read-back holds cfg_in
    if (answer_wait && cfg_in_tready && eq_rst_n)
      fail($sformatf("cfg_in_tready high at edge %0d while an answer is outstanding", k));

    // answer hold
    if (answer_held && eq_settle > 0 && (!cfg_out_tvalid || {cfg_out_tlast, cfg_out_tdata} !== held_answer))
      fail($sformatf("cfg_out changed while cfg_out_tready was low at edge %0d", k));
    if (cfg_out_tvalid && cfg_out_tready && eq_reset_acted) begin
      check_answer(cfg_out_tdata, cfg_out_tlast);
      last_progress = k;
    end
    answer_held = cfg_out_tvalid && !cfg_out_tready && eq_rst_n;
    held_answer = {cfg_out_tlast, cfg_out_tdata};

    // cfg_in acceptance
    if (cfg_in_tvalid && cfg_in_tready && eq_fallen > 0) begin
      overrun_bytes++;
    end else if (cfg_in_tvalid && cfg_in_tready) begin
      if (queue_head < queue_tail) begin
        queue_accept[queue_head] = k;
        if (packet_length < 16)
          packet[packet_length] = queue_byte[queue_head];
        packet_length++;
        if (queue_last[queue_head]) begin
          if (read_packet(packet_length))
            answer_wait = 1'b1;
          packet_length = 0;
        end
        queue_head++;
      end
      last_progress = k;
    end
    if (!eq_rst_n) begin
      packet_length = 0;
      answer_wait = 1'b0;
    end

    // strobe
    dwell_strobe <= 1'b0;
    dwell_slot <= 8'($urandom);

    // Strobes sampled from the first edge after eq_rst_n falls to the third after it rises must be ignored.
    if ((eq_settle <= 2 && (($urandom % 2) == 1 || (first_access && eq_settle == 2))) ||
        (eq_fall_ps > eq_time(k) && eq_fall_ps < eq_time(k + 1)))
      dwell_strobe <= 1'b1;
    if (issue_index < place_index) begin
      if (edge_minus2[issue_index] + 2 == k + 1) begin
        dwell_strobe <= 1'b1;
        dwell_slot <= strobe_slot(issue_index);
        check_position(issue_index);
        if (issue_index == plan_strobe) begin
          measure_pending = 1'b1;
          measure_e0 = k + 1;
          measure_phase_target = plan_phase;
          measure_first = plan_first;
          measure_valid = plan_kept;
          if (!plan_kept)
            $display("INFO idle switch at edge %0d: the planned sample edges were not kept", k + 1);
        end
        issue_index++;
      end else if (edge_minus2[issue_index] + 2 <= k) begin
        fail($sformatf("segment %0d strobe %0d: edge %0d passed before it was issued", segment, issue_index,
                       edge_minus2[issue_index] + 2));
        issue_index++;
      end
    end

    // sym_tready
    if (ready_random)
      next_ready(ready_run, ready_level, 40, 20);
    if (force_ready_low || k + 1 < ready_low_until)
      sym_tready <= 1'b0;
    else
      sym_tready <= ready_random ? ready_level : 1'b1;

    // cfg_out_tready
    if (cfg_out_slow) begin
      next_ready(cfg_ready_run, cfg_ready_level, 30, 60);
      cfg_out_tready <= cfg_ready_level;
    end else begin
      cfg_out_tready <= 1'b1;
    end

    // both readies toggle in the first cycles after a release
    if (first_access && k + 1 >= release_eq_edge && k + 1 < release_eq_edge + 8) begin
      sym_tready <= ~sym_tready;
      cfg_out_tready <= ~cfg_out_tready;
    end

    // cfg_in drive
    if (!(cfg_in_tvalid && !cfg_in_tready) || eq_fallen > 0) begin
      if (eq_fallen == 1) begin
        cfg_in_tvalid <= 1'b1;
        cfg_in_tdata <= 8'($urandom);
        cfg_in_tlast <= 1'b0;
      end else if (queue_head < queue_tail && queue_start[queue_head] <= k + 1 &&
          !(cfg_in_gaps && queue_gaps[queue_head] && ($urandom % 4) == 0)) begin
        cfg_in_tvalid <= 1'b1;
        cfg_in_tdata <= queue_byte[queue_head];
        cfg_in_tlast <= queue_last[queue_head];
      end else begin
        cfg_in_tvalid <= 1'b0;
        cfg_in_tdata <= 8'($urandom);
        cfg_in_tlast <= 1'($urandom);
      end
    end

    // watchdog
    if (k - last_progress > longint'(WATCHDOG_CYCLES)) begin
      $display("BENCH FAIL watchdog: no transfer for %0d clk_eq cycles in segment %0d (samples %0d of %0d, symbols %0d, strobes %0d of %0d, cfg bytes %0d of %0d, answers %0d of %0d)",
               WATCHDOG_CYCLES, segment, accepted, sample_count, expect_index, issue_index, strobe_count, queue_head,
               queue_tail, answer_head, answer_tail);
      $finish;
    end
  end

  // A group goes out once its position is reached and the last switch has shown at the output, so any save is done.
  // A quiet one also waits for the engine to empty. The group is done when every byte is taken and every answer in.
  always @(posedge clk_eq) begin
    int first, length;
    logic [7:0] opcode;
    if (!strobes_on || inline_next >= inline_count) begin
      inline_sent = 1'b0;
    end else if (!inline_sent) begin
      first = inline_position(inline_next);
      if (accepted >= first && issue_index == place_index && switches_seen >= effective_placed &&
          (!inline_quiet(inline_next) || (accepted == first && outputs >= pairs_before[first] &&
                                          eq_index_now() >= last_output_edge + DRAIN_CYCLES))) begin
        inline_end = inline_next;
        length = 0;
        while (inline_end < inline_count && inline_position(inline_end) == first &&
               inline_quiet(inline_end) == inline_quiet(inline_next)) begin
          if (length == 0)
            opcode = inline_file[inline_end + 1][7:0];
          length++;
          push_byte(inline_file[inline_end + 1][7:0], inline_file[inline_end + 1][8], 1'b1, 0);
          if (inline_file[inline_end + 1][8]) begin
            for (int b = 0; b < answer_length(opcode, length); b++) begin
              push_answer(answer_file[answers_pushed + 1][7:0], answer_file[answers_pushed + 1][8], 1'b0);
              answers_pushed++;
            end
            length = 0;
          end
          inline_end++;
        end
        inline_sent = 1'b1;
        inline_idle = 0;
        $display("INFO segment %0d: %0s packets at sample %0d, edge %0d", segment,
                 inline_quiet(inline_next) ? "quiet" : "live", first, eq_index_now());
      end
    end else begin
      inline_idle = (queue_head == queue_tail && answer_head == answer_tail && !answer_wait) ? inline_idle + 1 : 0;
      if (inline_idle >= 8) begin
        inline_next = inline_end;
        inline_sent = 1'b0;
      end
    end
  end

  // PACKETS
  task automatic push_byte(input logic [7:0] data, input bit last, input bit gaps, input longint start);
    queue_byte[queue_tail] = data;
    queue_last[queue_tail] = last;
    queue_gaps[queue_tail] = gaps;
    queue_start[queue_tail] = start;
    queue_tail++;
  endtask

  task automatic push_answer(input logic [7:0] data, input bit last, input bit capture);
    answer_byte[answer_tail] = data;
    answer_last[answer_tail] = last;
    answer_capture[answer_tail] = capture;
    answer_tail++;
  endtask

  task automatic wait_cfg_idle();
    while (queue_head < queue_tail || answer_head < answer_tail)
      @(posedge clk_eq);
  endtask

  task automatic plan_read(input logic [7:0] entry, input bit capture, input logic [31:0] value, input longint start,
                           output int first);
    push_byte(8'h04, 1'b0, 1'b0, start);
    push_byte(entry, 1'b1, 1'b0, 0);
    push_answer(8'h04, 1'b0, 1'b0);
    push_answer(entry, 1'b0, 1'b0);
    first = answer_tail;
    for (int i = 3; i >= 0; i--)
      push_answer(value[8 * i +: 8], i == 0, capture);
  endtask

  task automatic plan_write(input logic [7:0] entry, input logic [31:0] value, input longint start);
    push_byte(8'h03, 1'b0, 1'b0, start);
    push_byte(entry, 1'b0, 1'b0, 0);
    for (int i = 3; i >= 0; i--)
      push_byte(value[8 * i +: 8], i == 0, 1'b0, 0);
  endtask

  task automatic bank_read(input logic [7:0] bank, input logic [7:0] word, input bit capture, input logic [63:0] value,
                           input longint start, output int first);
    push_byte(8'h06, 1'b0, 1'b0, start);
    push_byte(bank, 1'b0, 1'b0, 0);
    push_byte(word, 1'b1, 1'b0, 0);
    push_answer(8'h06, 1'b0, 1'b0);
    push_answer(bank, 1'b0, 1'b0);
    push_answer(word, 1'b0, 1'b0);
    first = answer_tail;
    for (int i = 7; i >= 0; i--)
      push_answer(value[8 * i +: 8], i == 0, capture);
  endtask

  task automatic bank_write(input logic [7:0] bank, input logic [7:0] word, input logic [63:0] value,
                            input longint start);
    push_byte(8'h05, 1'b0, 1'b0, start);
    push_byte(bank, 1'b0, 1'b0, 0);
    push_byte(word, 1'b0, 1'b0, 0);
    for (int i = 7; i >= 0; i--)
      push_byte(value[8 * i +: 8], i == 0, 1'b0, 0);
  endtask

  task automatic register_read(input logic [7:0] address, output int first);
    push_byte(8'h02, 1'b0, 1'b0, 0);
    push_byte(address, 1'b1, 1'b0, 0);
    push_answer(8'h02, 1'b0, 1'b0);
    push_answer(address, 1'b0, 1'b0);
    first = answer_tail;
    for (int i = 3; i >= 0; i--)
      push_answer(8'h00, i == 0, 1'b1);
  endtask

  function automatic logic [63:0] captured(input int first, input int count);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < count; i++)
      value = {value[55:0], answer_seen[first + i]};
    return value;
  endfunction

  // READS THAT MEET A SWITCH
  // Each idle or drained switch gets a STATUS and a SWITCHES read, the first aimed at the load edge L that the
  // previous switch showed. L is the slot start of the first new symbol, out_latency cycles before it appears,
  // since the output buffer is empty then. A read whose last byte is accepted at edge a must see the load when
  // L <= a + 1.
  localparam int MAX_MEETS = 256;
  int     meet_count = 0;                 // reads of the segment
  int     meet_events = 0;
  int     meet_strobe [0:MAX_MEETS - 1];
  int     meet_switch [0:MAX_MEETS - 1];
  logic [7:0] meet_address [0:MAX_MEETS - 1];
  int     meet_byte [0:MAX_MEETS - 1];    // the packet's last byte in the cfg_in queue
  int     meet_answer [0:MAX_MEETS - 1];
  longint switch_e0 [0:MAX_STROBES];
  longint switch_load [0:MAX_STROBES];
  int     meet_lag = 5;                   // L - edge 0 of the last measured switch
  int     meet_checked = 0;
  int     meet_after = 0;
  int     meet_at_edge [0:1];             // a + 1 == L, seen; STATUS and SWITCHES
  int     meet_before_edge [0:1];         // a + 2 == L, not seen

  // Last-byte offsets from the predicted a = L - 1, cycled over the switches. The first register alternates, so
  // each one meets both sides of the edge.
  function automatic int meet_offset(input int n);
    case (n % 8)
      0, 1, 7: return 0;
      2, 3: return -1;
      4: return 1;
      5: return -2;
      default: return -8;
    endcase
  endfunction

  task automatic timed_register_read(input logic [7:0] address, input longint start);
    if (meet_count >= MAX_MEETS)
      return;
    push_byte(8'h02, 1'b0, 1'b0, start);
    meet_byte[meet_count] = queue_tail;
    push_byte(address, 1'b1, 1'b0, 0);
    push_answer(8'h02, 1'b0, 1'b0);
    push_answer(address, 1'b0, 1'b0);
    meet_answer[meet_count] = answer_tail;
    for (int i = 3; i >= 0; i--)
      push_answer(8'h00, i == 0, 1'b1);
    meet_address[meet_count] = address;
    meet_count++;
  endtask

  task automatic meet_switch_reads(input int s, input longint e0);
    longint start;
    int first;
    if (effective_placed > MAX_STROBES || state_file[0] != 36'(2 * strobe_count))
      return;
    switch_e0[effective_placed - 1] = e0;
    start = e0 + longint'(meet_lag) - 2 + longint'(meet_offset(meet_events));
    if (start < eq_index_now() + 2)
      start = eq_index_now() + 2;
    first = meet_count;
    timed_register_read(meet_events % 2 ? 8'h0D : 8'h01, start);
    timed_register_read(meet_events % 2 ? 8'h01 : 8'h0D, 0);
    for (int m = first; m < meet_count; m++) begin
      meet_strobe[m] = s;
      meet_switch[m] = effective_placed - 1;
    end
    meet_events++;
  endtask

  task automatic note_switch_load(input int j, input longint load);
    switch_load[j] = load;
    if (meet_count > 0 && meet_switch[meet_count - 1] == j && load - switch_e0[j] > 0 && load - switch_e0[j] < 16)
      meet_lag = int'(load - switch_e0[j]);
  endtask

  task automatic check_meets();
    longint a, load;
    logic [35:0] state;
    logic [31:0] value, want, mask;
    bit seen;
    for (int m = 0; m < meet_count; m++) begin
      if (meet_switch[m] >= switches_seen) begin
        fail($sformatf("segment %0d: the switch of strobe %0d never showed at the output", segment, meet_strobe[m]));
        continue;
      end
      a = queue_accept[meet_byte[m]];
      load = switch_load[meet_switch[m]];
      seen = (load <= a + 1);
      state = state_file[2 * meet_strobe[m] + (seen ? 2 : 1)];
      value = 32'(captured(meet_answer[m], 4));
      if (meet_address[m] == 8'h01) begin
        want = {14'd0, state[17:0]};
        mask = ~32'h200;                    // pending bit, whose edge the rule leaves open
      end else begin
        want = {16'd0, state[33:18]};
        mask = '1;
      end
      $display("INFO strobe %0d at edge %0d: register %02h read with its last byte at edge %0d, load at edge %0d",
               meet_strobe[m], switch_e0[meet_switch[m]], meet_address[m], a, load);
      meet_checked++;
      meet_after += seen;
      meet_at_edge[meet_address[m] == 8'h0D] += (load == a + 1);
      meet_before_edge[meet_address[m] == 8'h0D] += (load == a + 2);
      if ((value & mask) !== (want & mask)) begin
        mismatches++;
        fail($sformatf("segment %0d strobe %0d: register %02h read with its last byte at edge %0d, load at %0d, gave %08h, expected %08h (%0s the switch)",
                       segment, meet_strobe[m], meet_address[m], a, load, value, want, seen ? "after" : "before"));
      end
    end
    meet_count = 0;
  endtask

  // CONFIGURATION PROBES
  // Every strobe of the config run gets one access of the bench's own, on a plan entry and a context that no strobe
  // of the segment uses, so the answer is known without the model. The original words are written back at the end.
  bit     probes_done = 1'b1;
  int     probe_total = 0;
  bit     plan_offsets [-16:16];
  bit     bank_offsets [-16:16];

  task automatic run_probes();
    bit used_context [0:127];
    bit used_entry [0:255];
    int first, answer_first, offset, kind, bank, word_select, length, probe;
    logic [7:0] probe_context, probe_entry, word, bank_byte;
    logic [31:0] plan_known, plan_original;
    logic [63:0] bank_known [0:3][0:1];
    logic [63:0] bank_original [0:3][0:1];
    logic [63:0] value;
    longint start, e0;

    probes_done = 1'b0;
    for (int c = 0; c < 128; c++)
      used_context[c] = 1'b0;
    for (int e = 0; e < 256; e++)
      used_entry[e] = 1'b0;

    // contexts in use
    for (int s = 0; s < strobe_count; s++)
      used_entry[strobe_slot(s)] = 1'b1;
    for (int e = 0; e < 256; e++)
      if (used_entry[e]) begin
        plan_read(8'(e), 1'b1, '0, 0, first);
        wait_cfg_idle();
        used_context[answer_seen[first + 3][6:0]] = 1'b1;
      end
    register_read(8'h01, first);
    wait_cfg_idle();
    if (answer_seen[first + 3][7])
      used_context[answer_seen[first + 3][6:0]] = 1'b1;

    // probe targets
    probe_context = 8'h60;
    while (probe_context < 127 && used_context[probe_context[6:0]])
      probe_context++;
    probe_entry = 8'hC0;
    while (probe_entry < 255 && used_entry[probe_entry])
      probe_entry++;
    plan_read(probe_entry, 1'b1, '0, 0, first);
    wait_cfg_idle();
    plan_original = 32'(captured(first, 4));
    plan_known = plan_original;
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++) begin
        bank_read(8'(b), 8'(2 * probe_context + h), 1'b1, '0, 0, first);
        wait_cfg_idle();
        bank_original[b][h] = captured(first, 8);
        bank_known[b][h] = bank_original[b][h];
      end
    $display("INFO config probes on plan entry %0d and context %0d", probe_entry, probe_context);

    // one access per strobe
    probe_ready = 1'b1;
    while (place_index < strobe_count) begin
      while (probe_ready && place_index < strobe_count)
        @(posedge clk_eq);
      if (probe_ready)
        break;
      e0 = probe_e0;
      probe = probe_total++;
      offset = -7 + (probe / 2) % 17;
      kind = (probe % 2) + 2 * (((probe / 2) % 2) ^ ((probe / 34) % 2));
      bank = probe % 4;
      word_select = (probe / 4) % 2;
      word = 8'(2 * probe_context + word_select);
      bank_byte = {6'(probe * 5), 2'(bank)};
      length = (kind == 0) ? 6 : (kind == 1) ? 11 : (kind == 2) ? 2 : 3;
      start = e0 + longint'(offset) - longint'(length - 1);
      if (start < eq_index_now() + 2)
        start = eq_index_now() + 2;
      first = queue_tail + length - 1;
      case (kind)
        0: begin
          plan_known = plan_known ^ {8'(probe), 24'h5A3C96};
          plan_write(probe_entry, plan_known, start);
        end
        1: begin
          bank_known[bank][word_select] = bank_known[bank][word_select] ^ {16'(probe), 48'hC3A5_0F69_E1D2};
          bank_write(bank_byte, word, bank_known[bank][word_select], start);
        end
        2: plan_read(probe_entry, 1'b0, plan_known, start, answer_first);
        default: bank_read(bank_byte, word, 1'b0, bank_known[bank][word_select], start, answer_first);
      endcase
      while (queue_head <= first || eq_index_now() < e0 + 24)
        @(posedge clk_eq);
      offset = int'(queue_accept[first] - e0);
      if (offset >= -16 && offset <= 16) begin
        if (kind == 0 || kind == 2)
          plan_offsets[offset] = 1'b1;
        else
          bank_offsets[offset] = 1'b1;
      end
      wait_cfg_idle();

      // read back
      if (kind == 0)
        plan_read(probe_entry, 1'b0, plan_known, 0, first);
      else if (kind == 1)
        bank_read(bank_byte, word, 1'b0, bank_known[bank][word_select], 0, first);
      wait_cfg_idle();
      probe_ready = 1'b1;
    end

    // restore
    plan_write(probe_entry, plan_original, 0);
    plan_read(probe_entry, 1'b0, plan_original, 0, first);
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++) begin
        bank_write(8'(b), 8'(2 * probe_context + h), bank_original[b][h], 0);
        bank_read(8'(b), 8'(2 * probe_context + h), 1'b0, bank_original[b][h], 0, first);
      end
    wait_cfg_idle();
    probe_ready = 1'b0;
    probes_done = 1'b1;
  endtask

  // SEGMENTS
  task automatic begin_segment(input int index);
    load_segment(index);
    load_inline($sformatf("%s/%s/seg%0d", cases, test_name, index));
    traffic_on = 1'b0;
    strobes_on = 1'b0;
    accepted = 0;
    place_index = 0;
    issue_index = 0;
    effective_placed = 0;
    last_effective_e0 = -1000;
    last_effective_position = 0;
    backlog_trigger = -1;
    backlog_until = -1;
    plan_active = 1'b0;
    plan_strobe = -1;
    measure_pending = 1'b0;
    outputs = 0;
    switches_seen = 0;
    expect_index = 0;
    chosen_variant = 0;
    candidates_open = 1'b0;
    full_seen = 1'b0;
    probe_ready = 1'b0;

    // setup bytes
    queue_head = 0;
    queue_tail = 0;
    answer_head = 0;
    answer_tail = 0;
    packet_length = 0;
    for (int b = 0; b < setup_count; b++)
      push_byte(setup_file[b + 1][7:0], setup_file[b + 1][8], 1'b1, 0);
    answers_pushed = answer_count - inline_answers;
    for (int b = 0; b < answers_pushed; b++)
      push_answer(answer_file[b + 1][7:0], answer_file[b + 1][8], 1'b0);
    if (!setup_writes_registers)
      traffic_on = 1'b1;
  endtask

  task automatic apply_reset(input int kind, input longint assert_ps, input longint length_ps, input int index);
    longint t_assert, t_release;
    // $realtime comes in whole ns here, so exact resets keep 1 ns from every edge and time their release with a
    // delay from the fall.
    if (exact_length) begin
      t_assert = assert_ps;
      while (edge_distance(t_assert) < 1000 || edge_distance(t_assert + length_ps) < 1000)
        t_assert += 50;
      t_release = t_assert + length_ps;
    end else begin
      t_assert = clear_of_edges(assert_ps);
      t_release = clear_of_edges(t_assert + length_ps);
    end
    eq_fall_ps = kind[1] ? t_assert : -1;
    wait_until_ps(t_assert);
    if (kind[0])
      fe_rst_n = 1'b0;
    if (kind[1])
      eq_rst_n = 1'b0;
    if (exact_length)
      fork
        begin
          #(real'(length_ps) / 1000.0);
          fe_rst_n = 1'b1;
          eq_rst_n = 1'b1;
        end
      join_none
    $display("INFO segment %0d cut with %0d samples queued", segment, accepted - 2 * outputs);

    // Symbols and answers at the two clk_eq edges before the internal reset asserts belong to the cut segment.
    // After fe_rst_n alone, the old symbols still in the engine come out ahead of the new segment's.
    if (kind == 1) begin
      save_tail();
      begin_segment(index);
      if (counted)
        open_candidates();

      // A STATUS read is only sure to show the flush from the eighth clk_eq edge after the pin falls.
      if (queue_tail > 0)
        queue_start[0] = eq_index_now() + 8;
      if (flush_strobe_edge > 0) begin
        place_first_strobe(eq_at_or_after(t_assert) + longint'(flush_strobe_edge) - 1);
        if (place_index == 0)
          fail($sformatf("segment %0d has no strobe at position 0 for the flush", index));
        else
          $display("INFO strobe 0 at edge %0d, edge %0d after fe_rst_n fell", last_effective_e0, flush_strobe_edge);
      end
    end else begin
      repeat (3) @(posedge clk_eq);
      resolve_candidates();
      begin_segment(index);
      if (counted)
        fail($sformatf("segment %0d has continuations but follows eq_rst_n", index));
    end
    if (exact_length)
      wait (fe_rst_n && eq_rst_n);
    else
      wait_until_ps(t_release);
    release_eq_edge = eq_at_or_after(now_ps());
    if (first_access && kind[1])
      place_first_strobe(release_eq_edge + 3);
    fe_rst_n = 1'b1;
    eq_rst_n = 1'b1;
    $display("INFO reset %0d from %0.3f ns to %0.3f ns", kind, real'(t_assert) / 1000.0, real'(t_release) / 1000.0);
  endtask

  task automatic run_segment();
    // setup first
    wait_eq_cycles(4);
    wait_cfg_idle();
    wait_eq_cycles(8);
    traffic_on = 1'b1;
    strobe_floor_ps = now_ps() + 2 * eq_ps;
    strobes_on = 1'b1;
    if (probes_on && strobe_count > 0 && setup_open)
      $display("INFO segment %0d: setup ends inside a packet, so no probes", segment);
    if (probes_on && strobe_count > 0 && !setup_open && inline_count == 0) begin
      fork
        run_probes();
      join_none
    end else begin
      probe_ready = 1'b1;
    end

    // traffic
    while (!((accepted == sample_count || (cut_in_stream && prefix && accepted + CUT_BACK >= sample_count)) &&
             issue_index == strobe_count && queue_head == queue_tail && answer_head == answer_tail && probes_done &&
             (prefix ? switches_seen + int'(pending_cut) >= effective_placed &&
                       (pending_cut || pairs_before[accepted] - delivered_now() <= CUT_PENDING)
                     : segment_done())))
      @(posedge clk_eq);
    while (inline_next < inline_count)
      @(posedge clk_eq);
    if (!prefix)
      wait_eq_cycles(64);
    check_meets();
    if (measure_workload && errors == 0)
      measure_steady();
  endtask

  function automatic longint reset_length(input int index);
    if (exact_length)
      return RESET_MIN_PS;
    if (test_name == "reset_fe" || test_name == "reset_eq" || test_name == "reset_both")
      return (index % 3 == 2) ? RESET_MIN_PS + 40000 : RESET_MIN_PS;
    return RESET_MIN_PS + 15000;
  endfunction

  // Mid-traffic resets fall at a different clk_fe cycle and fraction after the last accepted sample in every
  // segment, so they hit each stage of its crossing into clk_eq.
  function automatic longint reset_start(input int index);
    longint t;
    if (prefix && sample_count > 0) begin
      t = fe_time(accept_edge[sample_count - 1]) + longint'(index % 6) * FE_PS + 1000 + longint'(index * 1700 % 10500);
      if (t < now_ps() + 500)
        t = now_ps() + 500 + longint'((index * 1700) % 10500);
      if (pending_cut && t < eq_time(pending_fall_edge()))
        t = eq_time(pending_fall_edge()) + 1000;
      return t;
    end
    return now_ps() + 1000 + longint'(int'($urandom % 20000));
  endfunction

  // A pending cut falls once edge 0 has recorded the switch position. Behind a backlog the restore reads are done
  // by then and the switch waits only for its position. After a drained strobe the fall is two edges later, so the
  // flush reaches the sequencer as the restore ends.
  function automatic longint pending_fall_edge();
    return last_effective_e0 + (strobe_drained(strobe_count - 1) ? 2 : 16);
  endfunction

  // RESETS IN THE STREAM
  // The cut falls at a different offset from the acceptance of one of the last samples in every segment, in
  // steps shorter than a clk_eq period over three clk_fe periods, so each reset kind meets every cycle of that
  // sample's write, pointer synchronization and read.
  task automatic stream_cut_start(input int index, output longint t);
    int reference;
    reference = accepted;
    wait (accepted > reference);
    t = fe_time(accept_edge[reference]) + 1000 + longint'((index - 1) / 3) * 5100 + longint'((index - 1) % 3) * 1700;
    $display("INFO cut %0d ps after sample %0d was accepted", t - fe_time(accept_edge[reference]), reference);
  endtask

  // A strobe at position 0 goes at a given edge 0 during the reset: after eq_rst_n at the first clk_eq edge that
  // honours it, the fourth after the release, and after fe_rst_n where the segment names it.
  task automatic place_first_strobe(input longint e0);
    if (strobe_count == 0 || strobe_position(0) != 0 || strobe_replaced(0))
      return;
    edge_minus2[0] = e0 - 2;
    place_index = 1;
    effective_placed = 1;
    last_effective_e0 = e0;
    last_effective_position = 0;
  endtask

  // FIGURES
  bit     steady_found = 1'b0;
  real    steady_cycles = 0.0;
  int     steady_loop = 0;
  int     steady_longest = 0;

  // The steady run is the longest stretch of symbols with a backlog behind them and no switch inside.
  task automatic measure_steady();
    int start, best_start, best_end, last_switch, loop_worst;
    bit found;
    best_start = 0;
    best_end = -1;
    start = -1;
    for (int j = 0; j < outputs && j < MAX_SYMBOLS; j++) begin
      if (!out_backlog[j] || out_user[j][2]) begin
        start = out_backlog[j] ? j : -1;
        continue;
      end
      if (start < 0)
        start = j;
      if (j - start > best_end - best_start) begin
        best_start = start;
        best_end = j;
      end
    end
    best_start += 8;
    if (best_end - best_start > steady_longest)
      steady_longest = best_end - best_start;
    if (steady_found || best_end - best_start < 1000)
      return;

    // update loop
    found = 1'b0;
    loop_worst = 0;
    last_switch = -1;
    for (int n = 0; n + 4 <= best_end; n++) begin
      if (out_user[n][2])
        last_switch = n;
      if (n < best_start || last_switch < 0 || n < last_switch + 3 || !out_user[n][0])
        continue;
      found = 1'b1;
      if (int'(out_appear[n + 4] - out_appear[n]) + 1 > loop_worst)
        loop_worst = int'(out_appear[n + 4] - out_appear[n]) + 1;
    end
    if (!found)
      return;
    steady_found = 1'b1;
    steady_cycles = real'(out_appear[best_end] - out_appear[best_start]) / real'(best_end - best_start);
    steady_loop = loop_worst;
    $display("INFO steady run: symbols %0d to %0d of segment %0d", best_start, best_end, segment);
  endtask

  task automatic workload_figures();
    if (!steady_found) begin
      fail($sformatf("no steady run of 1000 symbols with a trained known symbol (longest %0d)", steady_longest));
      return;
    end
    $display("FIGURE symbol_cycles %0.3f", steady_cycles);
    // The lanes are not visible at the ports, so the count is derived from the measured slot length.
    $display("FIGURE lanes %0d", $rtoi($ceil(16.0 / steady_cycles - 1.0e-9)));
    $display("FIGURE update_loop_cycles %0d", steady_loop);
  endtask

  task automatic switch_figures();
    int worst;
    string phase_list;
    worst = 0;
    phase_list = "";
    for (int e = -4; e <= 4; e++) begin
      if (switch_hits[e] == 0) begin
        fail($sformatf("switch_cycles: no idle switch with the last old slot at E = %0d", e));
        phase_list = {phase_list, $sformatf(" %0d:-", e)};
        continue;
      end
      phase_list = {phase_list, $sformatf(" %0d:%0d", e, switch_worst[e])};
      if (switch_worst[e] > worst)
        worst = switch_worst[e];
    end
    $display("INFO switch_cycles by last old slot E (worst of each):%s", phase_list);
    $display("FIGURE switch_cycles %0d", worst);
  endtask

  // MAIN
  initial begin
    real period_ns;
    int seed;
    int index;
    bit measured;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("period_ns=%f", period_ns))
      eq_ps = longint'(period_ns * 1000.0);
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes < 3 || lanes > 5) begin
      $display("BENCH FAIL the bench takes 3, 4 or 5 lanes, not %0d", lanes);
      $finish;
    end
    slot_cycles = (16 + lanes - 1) / lanes;
    out_latency = 5 + (8 + lanes - 1) / lanes;
    switch_limit = (lanes == 3) ? 9 : 8;
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name.getc(i));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int e = -4; e <= 4; e++) begin
      switch_worst[e] = 0;
      switch_hits[e] = 0;
    end
    for (int d = -16; d <= 16; d++) begin
      plan_offsets[d] = 1'b0;
      bank_offsets[d] = 1'b0;
    end
    for (int r = 0; r < 2; r++) begin
      meet_at_edge[r] = 0;
      meet_before_edge[r] = 0;
    end

    // profiles
    case (test_name)
      "workload": begin
        rate_mode = 0;
        measure_workload = 1'b1;
      end
      "switch_idle": begin
        measure_switch = 1'b1;
        meet_reads = 1'b1;
      end
      "strobes": meet_reads = 1'b1;
      "switch_backlog": backlog_before_strobe = 1'b1;
      "config": begin
        cfg_out_slow = 1'b1;
        cfg_in_gaps = 1'b1;
        probes_on = 1'b1;
        lead_ps = 24 * eq_ps;
      end
      "backpressure": begin
        rate_mode = 0;
        ready_random = 1'b1;
        fill_once = 1'b1;
      end
      "reset_fe": tail_backlog = 1'b1;
      "reset_both": begin
        rate_mode = 2;
        ready_random = 1'b1;
      end
      "mixed": begin
        rate_mode = 2;
        ready_random = 1'b1;
        cfg_out_slow = 1'b1;
        cfg_in_gaps = 1'b1;
      end
      "reset_edges": begin
        first_access = 1'b1;
        cut_in_stream = 1'b1;
        exact_length = 1'b1;
      end
      default: ;
    endcase
    $display("INFO test %s, clk_eq %0d ps, clk_fe %0d ps, seed %0d, %0d lanes", test_name, eq_ps, FE_PS, seed, lanes);

    fork
      run_clk_eq();
      run_clk_fe();
    join_none

    if (!file_exists($sformatf("%s/%s/seg0/mode.hex", cases, test_name))) begin
      $display("BENCH FAIL no case files in %s/%s", cases, test_name);
      $finish;
    end

    // first segment
    begin_segment(0);
    wait_until_ps(clear_of_edges(200000));
    fe_rst_n = 1'b1;
    eq_rst_n = 1'b1;
    last_progress = eq_index_now();
    run_segment();

    // later segments
    index = 1;
    while (file_exists($sformatf("%s/%s/seg%0d/mode.hex", cases, test_name, index))) begin
      int kind;
      longint assert_ps;
      if (cut_in_stream && prefix)
        stream_cut_start(index, assert_ps);
      else
        assert_ps = reset_start(index);
      begin
        logic [35:0] next_mode [0:1];
        $readmemh($sformatf("%s/%s/seg%0d/mode.hex", cases, test_name, index), next_mode);
        kind = int'(next_mode[1][1:0]);
      end
      if (kind == 0)
        fail($sformatf("segment %0d asks for the initial reset", index));
      apply_reset(kind, assert_ps, reset_length(index), index);
      force_ready_low = 1'b0;
      ready_low_until = -1;
      last_progress = eq_index_now();
      run_segment();
      index++;
    end
    wait_eq_cycles(200);
    resolve_candidates();

    // summary
    $display("INFO %0d segments, %0d symbols compared, %0d answer bytes, %0d probes", index, total_compared,
             total_answers, probe_total);
    $display("INFO %0d samples and %0d configuration bytes accepted after a reset pin fell", overrun_samples,
             overrun_bytes);
    if (fill_once)
      $display("INFO FIFO held full: %0s, %0d samples queued when smp_tready fell", full_seen ? "yes" : "no", full_level);
    if (probes_on) begin
      string plan_list, bank_list;
      plan_list = "";
      bank_list = "";
      for (int d = -16; d <= 16; d++) begin
        if (plan_offsets[d])
          plan_list = {plan_list, $sformatf(" %0d", d)};
        if (bank_offsets[d])
          bank_list = {bank_list, $sformatf(" %0d", d)};
      end
      $display("INFO probe last-byte offsets from edge 0, plan:%s", plan_list);
      $display("INFO probe last-byte offsets from edge 0, bank:%s", bank_list);
    end

    // Only idle switches load at a steady distance from edge 0, so only they are sure to meet the edge.
    if (meet_reads) begin
      $display("INFO reads that meet a switch: %0d, %0d after the load; L = a + 1 for %0d STATUS and %0d SWITCHES reads, L = a + 2 for %0d and %0d",
               meet_checked, meet_after, meet_at_edge[0], meet_at_edge[1], meet_before_edge[0], meet_before_edge[1]);
      for (int r = 0; r < 2; r++)
        if (measure_switch && (meet_at_edge[r] == 0 || meet_before_edge[r] == 0))
          fail($sformatf("no %0s read met a switch on both sides of the read-back edge", r ? "SWITCHES" : "STATUS"));
    end
    if (total_compared == 0)
      fail("no symbol was compared");
    if (fill_once && !full_seen)
      fail("the FIFO never filled");

    measured = (errors == 0);
    if (measured && measure_workload)
      workload_figures();
    if (measured && measure_switch)
      switch_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d mismatches", errors, mismatches);
    $finish;
  end

endmodule
