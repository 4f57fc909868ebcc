// Dwell sequencer: strobe, plan lookup, restore and save, and access to the plan and banks.
module dwell_seq #(
  parameter LANES = 4
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire            flush_n,       // the engine's flush, low while flushing

  input  wire            dwell_strobe,
  input  wire [7:0]      dwell_slot,
  input  wire [9:0]      write_count,

  // engine
  output wire            switch_pending,
  output wire            switch_ready,
  output wire [9:0]      switch_position,
  input  wire            swap,
  output reg  [6:0]      live_context,
  output reg  [7:0]      live_slot,
  output reg             live_valid,
  output reg             live_train,
  output reg  [3:0]      live_step,
  output reg  [3:0]      live_avg,

  // tap file
  output wire [7:0]      load_high,
  output wire            load_low,
  output wire            fresh,

  // banks
  output wire            next_read_tap,
  output wire            next_read_low,
  output wire            next_write_tap,
  output wire            next_write_low,
  output wire [3:0]      next_grant_bank,
  output wire [6:0]      read_context,
  output reg  [6:0]      save_context,
  output wire [7:0]      hold_tap,
  output wire            take_low,
  input  wire [4*64-1:0] bank_read_words,

  // configuration access
  input  wire            access_request,
  input  wire [2:0]      access_target,
  input  wire            access_write,
  input  wire [7:0]      access_address,
  input  wire [63:0]     access_data,
  output reg             access_done,
  output wire [63:0]     access_read_data,
  output reg             strobe_replaced
);

  localparam TAPS_PER_LANE = (8 + LANES - 1) / LANES;
  localparam LOW_STEP = TAPS_PER_LANE;
  localparam LAST_POSITION = LOW_STEP - 1;

  // PORT REGISTERS
  // The strobe and slot registers address the plan pins directly, so they have
  // no asynchronous clear. The strobe is cleared through strobe_armed instead,
  // which also ignores strobes in the first three cycles after reset.

  reg       strobe_armed;
  reg       strobe_port;
  reg [7:0] slot_port;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strobe_armed <= 1'b0;
    else
      strobe_armed <= 1'b1;
  end

  always @(posedge clk) begin
    strobe_port <= dwell_strobe & strobe_armed;
    slot_port   <= dwell_slot;
  end

  // SWITCH POSITION
  // The position counts samples since the last flush. A flush restarts the
  // engine's pair index, so a switch that is pending while the flush reaches
  // the engine takes position 0 and loads at the first symbol of the new stream.

  reg [9:0] count_copy;             // write count as seen after the previous edge

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_copy <= 10'd0;
    else
      count_copy <= write_count;
  end

  // SWAP STATE

  reg  [LOW_STEP:0] swap_step;      // one-hot, cycles since the swap edge
  reg  [LOW_STEP:0] restore_step;   // swap_step while the live taps are restored
  reg        save_enable;
  reg  [6:0] pending_context;
  reg  [3:0] pending_step;
  reg  [3:0] pending_avg;
  reg        pending_train;
  reg        pending_fresh;
  reg  [7:0] pending_slot;

  wire       keep_now = ~pending_fresh & live_valid & (pending_context == live_context);
  wire       save_busy = |swap_step[LOW_STEP-1:0];

  // RESTORE READS

  reg        plan_wait;             // plan read issued at the last edge
  reg        read_wait;             // bank reads held back by a save
  reg        tap_sent;
  reg        low_sent;
  reg        ready;
  reg        pending;
  reg  [9:0] position;

  wire       read_due = (plan_wait | read_wait) & ~strobe_port;

  assign next_read_tap = read_due & ~save_busy;
  assign next_read_low = tap_sent & ~strobe_port;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_wait       <= 1'b0;
      read_wait       <= 1'b0;
      tap_sent        <= 1'b0;
      low_sent        <= 1'b0;
      ready           <= 1'b0;
      pending         <= 1'b0;
      position        <= 10'd0;
      strobe_replaced <= 1'b0;
    end else begin
      strobe_replaced <= strobe_port & pending;
      if (strobe_port) begin
        plan_wait <= 1'b1;
        read_wait <= 1'b0;
        tap_sent  <= 1'b0;
        low_sent  <= 1'b0;
        ready     <= 1'b0;
        pending   <= 1'b1;
        position  <= flush_n ? count_copy : 10'd0;
      end else begin
        if (!flush_n)
          position <= 10'd0;
        plan_wait <= 1'b0;
        read_wait <= read_due & save_busy;
        tap_sent  <= next_read_tap;
        low_sent  <= next_read_low;
        if (swap) begin
          ready   <= 1'b0;
          pending <= 1'b0;
        end else if (low_sent) begin
          ready <= 1'b1;
        end
      end
    end
  end

  // Plan entry of the pending switch, replaced with it by a later strobe
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_slot <= 8'd0;
    else if (strobe_port)
      pending_slot <= slot_port;
  end

  assign switch_pending = pending;
  assign switch_ready = ready & ~strobe_port;
  assign switch_position = position;

  // PLAN ENTRY

  reg  [31:0] plan_entry;           // beside the plan pins, drives the bank addresses

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_context <= 7'd0;
      pending_step    <= 4'd0;
      pending_avg     <= 4'd0;
      pending_train   <= 1'b0;
      pending_fresh   <= 1'b0;
    end else if (tap_sent) begin
      pending_context <= plan_entry[6:0];
      pending_step    <= plan_entry[11:8];
      pending_avg     <= plan_entry[15:12];
      pending_train   <= plan_entry[16];
      pending_fresh   <= plan_entry[17];
    end
  end

  assign read_context = plan_entry[6:0];

  // SWAP

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_context <= 7'd0;
      live_slot    <= 8'd0;
      live_valid   <= 1'b0;
      live_train   <= 1'b0;
      live_step    <= 4'd0;
      live_avg     <= 4'd0;
      save_enable  <= 1'b0;
      swap_step    <= {(LOW_STEP + 1){1'b0}};
      restore_step <= {(LOW_STEP + 1){1'b0}};
    end else if (swap) begin
      live_context <= pending_context;
      live_slot    <= pending_slot;
      live_valid   <= 1'b1;
      live_train   <= pending_train;
      live_step    <= pending_step;
      live_avg     <= pending_avg;
      save_enable  <= live_valid;
      swap_step    <= {{LOW_STEP{1'b0}}, 1'b1};
      restore_step <= {{LOW_STEP{1'b0}}, ~keep_now};
    end else begin
      swap_step    <= {swap_step[LOW_STEP-1:0], 1'b0};
      restore_step <= {restore_step[LOW_STEP-1:0], 1'b0};
    end
  end

  // Address register of the save writes, so no asynchronous clear
  always @(posedge clk) begin
    if (swap)
      save_context <= live_context;
  end

  // LOAD AND SAVE STEPS
  // Taps are loaded by lane position, position j at j cycles after the swap
  // edge, and the low bits and power estimates one cycle after the last one.
  // Every step after the swap edge comes from a one-hot flop.

  genvar tap;

  generate
    for (tap = 0; tap < 8; tap = tap + 1) begin : steps
      localparam integer POSITION = tap % TAPS_PER_LANE;
      if (POSITION == 0) begin : first
        assign load_high[tap] = swap & ~keep_now;
        assign hold_tap[tap] = |swap_step;
      end else begin : later
        assign load_high[tap] = restore_step[POSITION-1];
        assign hold_tap[tap] = |swap_step[LOW_STEP:POSITION];
      end
    end
  endgenerate

  assign load_low = restore_step[LAST_POSITION];
  assign take_low = swap_step[LAST_POSITION];
  assign fresh = pending_fresh;
  assign next_write_tap = save_enable & swap_step[LAST_POSITION-1];
  assign next_write_low = save_enable & swap_step[LAST_POSITION];

  // CONFIGURATION ACCESS
  // A grant is decided a cycle ahead and the sequencer always goes first. The
  // strobe's plan read can still take the plan pins from a granted access, which
  // then gets no done and is granted again. Done comes in the cycle after the
  // pins, when the read word is already in its capture register.

  reg        grant_plan;            // drives the plan pins: synchronous reset
  reg        granted;
  reg  [2:0] read_source;

  wire       sequencer_bank_next = next_read_tap | next_read_low | next_write_tap | next_write_low;
  wire       request_open = access_request & ~granted & ~access_done;
  wire       grant_plan_next = request_open & (access_target == 3'd4);

  assign next_grant_bank[0] = request_open & (access_target == 3'd0) & ~sequencer_bank_next;
  assign next_grant_bank[1] = request_open & (access_target == 3'd1) & ~sequencer_bank_next;
  assign next_grant_bank[2] = request_open & (access_target == 3'd2) & ~sequencer_bank_next;
  assign next_grant_bank[3] = request_open & (access_target == 3'd3) & ~sequencer_bank_next;

  wire       grant_next = grant_plan_next | (|next_grant_bank);

  always @(posedge clk) begin
    if (!rst_n)
      grant_plan <= 1'b0;
    else
      grant_plan <= grant_plan_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted     <= 1'b0;
      access_done <= 1'b0;
      read_source <= 3'd0;
    end else begin
      granted     <= grant_next;
      access_done <= granted & ~(grant_plan & strobe_port);
      if (grant_next)
        read_source <= access_target;
    end
  end

  // PLAN SRAM

  wire        plan_men = strobe_port | grant_plan;
  wire        plan_ren = strobe_port | (grant_plan & ~access_write);
  wire        plan_wen = ~strobe_port & grant_plan & access_write;
  wire [7:0]  plan_address = strobe_port ? slot_port : access_address;
  wire [31:0] plan_dout;

  plan_sram plan (
    .clk  (clk),
    .men  (plan_men),
    .wen  (plan_wen),
    .ren  (plan_ren),
    .addr (plan_address),
    .din  (access_data[31:0]),
    .dout (plan_dout)
  );

  // PLAN CAPTURE

  reg  [31:0] plan_read_word;
  reg         plan_fetch;
  wire        entry_clock;
  wire        read_clock;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      plan_fetch <= 1'b0;
    else
      plan_fetch <= grant_plan & ~strobe_port & ~access_write;
  end

  clock_gate entry_gate (
    .clk_in      (clk),
    .enable      (plan_wait),
    .test_enable (scan_en),
    .clk_out     (entry_clock)
  );

  clock_gate read_gate (
    .clk_in      (clk),
    .enable      (plan_fetch),
    .test_enable (scan_en),
    .clk_out     (read_clock)
  );

  always @(posedge entry_clock) begin
    plan_entry <= plan_dout;
  end

  always @(posedge read_clock or negedge rst_n) begin
    if (!rst_n)
      plan_read_word <= 32'd0;
    else
      plan_read_word <= plan_dout;
  end

  assign access_read_data = (read_source == 3'd4) ? {32'd0, plan_read_word} : bank_read_words[64*read_source[1:0] +: 64];

endmodule
