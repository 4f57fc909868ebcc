// Equalizer engine: slot schedule, filter output, error and the tap and power update.
module eq_engine #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                flush_n,          // synchronized flush, low while flushing
  output reg                 window_flush_n,   // flush for the regressor and the reference

  input  wire                pair_ready,
  input  wire [9:0]          pair_index,
  output wire                shift,
  input  wire [14*12-1:0]    window_i,
  input  wire [14*12-1:0]    window_q,
  input  wire [14*16-1:0]    window_power,
  input  wire [11:0]         incoming_i,       // sample that enters window position 0 at a shift
  input  wire [11:0]         incoming_q,

  input  wire                known,
  input  wire                sosf_first,
  input  wire [15:0]         ref_i,
  input  wire [15:0]         ref_q,
  input  wire                aligned,

  input  wire [2:0]          free_count,
  output wire                out_valid,
  output wire [31:0]         out_data,
  output wire [2:0]          out_user,

  input  wire                switch_pending,
  input  wire                switch_ready,
  input  wire [9:0]          switch_position,
  input  wire                live_valid,
  input  wire                live_train,
  input  wire [3:0]          live_step,
  input  wire [3:0]          live_avg,
  input  wire [3:0]          shift_floor,      // least leading-one position in the step shift
  output wire                swap,

  input  wire [8*48-1:0]     taps,             // tap k: {Q, I} at [48k+47:48k]
  input  wire [8*48-1:0]     next_taps,        // what the tap registers hold after this edge
  input  wire [8*16-1:0]     powers,
  output wire [7:0]          commit,
  output wire [8*48-1:0]     commit_taps,
  output wire [8*16-1:0]     commit_powers
);

  localparam TAPS_PER_LANE = (8 + LANES - 1) / LANES;
  localparam USED_LANES = (8 + TAPS_PER_LANE - 1) / TAPS_PER_LANE;
  localparam PARTS = (USED_LANES + 1) / 2;
  localparam OUT_STAGE = TAPS_PER_LANE + 4;     // cycles from slot start to y on out_data
  localparam KINDS = 2 * TAPS_PER_LANE;

  // A slot may end after its last filter phase when the next symbol opens a
  // new dwell. The last kept update of the old dwell may then commit at the
  // swap edge or one edge later, which the tap file resolves for the save.
  localparam [3:0] POSITIONS = TAPS_PER_LANE[3:0];
  localparam [3:0] LAST_PHASE = 2 * POSITIONS - 4'd1;
  localparam CUT_PHASE = TAPS_PER_LANE - 1;
  // Update positions whose commit select registers at the last edge of the
  // slot after their update products or earlier: position v registers
  // TAPS_PER_LANE + v + 3 edges after that slot starts, of KINDS edges.
  localparam [7:0] SELECT_EARLY = (TAPS_PER_LANE >= 3) ? ((8'd1 << (TAPS_PER_LANE - 2)) - 8'd1) : 8'd0;

  // HELPERS

  // Wide adders are written as carry-save rows and a parallel-prefix carry,
  // because the flow maps a plain + to a ripple chain.
  function automatic [31:0] prefix_sum;
    input [31:0] a;
    input [31:0] b;
    input        carry_in;
    reg   [31:0] generate_bits;
    reg   [31:0] propagate_bits;
    integer      level;
    integer      k;
    begin
      propagate_bits = a ^ b;
      generate_bits = a & b;
      generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
      for (level = 0; level < 5; level = level + 1)
        for (k = 31; k >= (1 << level); k = k - 1) begin
          generate_bits[k] = generate_bits[k] | (propagate_bits[k] & generate_bits[k-(1<<level)]);
          propagate_bits[k] = propagate_bits[k] & propagate_bits[k-(1<<level)];
        end
      prefix_sum = (a ^ b) ^ {generate_bits[30:0], carry_in};
    end
  endfunction

  // Sum and carry rows of three rows
  function automatic [63:0] compress;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    reg   [31:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      compress = {majority[30:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  function automatic [15:0] saturate16;
    input [21:0] value;
    begin
      if (value[21:15] == {7{value[21]}})
        saturate16 = value[15:0];
      else
        saturate16 = value[21] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  function automatic [23:0] saturate24;
    input [26:0] value;
    begin
      if (value[26:23] == {4{value[26]}})
        saturate24 = value[23:0];
      else
        saturate24 = value[26] ? 24'h800000 : 24'h7fffff;
    end
  endfunction

  // Any increment beyond 26 bits saturates a 24-bit tap, so it is clamped there.
  function automatic [25:0] clamp26;
    input [28:0] value;
    begin
      if (value[28:25] == {4{value[28]}})
        clamp26 = value[25:0];
      else
        clamp26 = value[28] ? 26'h2000000 : 26'h1ffffff;
    end
  endfunction

  // Leading-one position plus the step, less 8 and not below zero
  function automatic [4:0] step_shift_of;
    input [15:0] power;
    input [3:0]  step;
    integer      bit_index;
    reg [4:0]    total;
    begin
      total = 5'd0;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
        if (power[bit_index])
          total = bit_index[4:0];
      total = total + {1'b0, step};
      if (total < 5'd8)
        step_shift_of = 5'd0;
      else
        step_shift_of = total - 5'd8;
    end
  endfunction

  // PADDED OPERANDS
  // At three lanes the last lane owns a ninth tap slot, which reads zero and
  // never commits. Zero padding keeps every lane's selects in range.

  wire [16*48-1:0] taps_padded = {384'd0, taps};
  wire [16*16-1:0] powers_padded = {128'd0, powers};
  wire [16*12-1:0] samples_i = {24'd0, window_i};
  wire [16*12-1:0] samples_q = {24'd0, window_q};
  wire [16*16-1:0] sample_powers = {32'd0, window_power};

  // SLOT START

  reg        running;
  reg  [3:0] phase;
  reg  [KINDS-1:0] phase_select;   // one-hot copy of phase
  reg  [2:0] in_flight;
  reg  [OUT_STAGE:0] started;       // bit i: a slot started i edges ago

  wire [9:0] position_offset = pair_index - switch_position;
  wire       new_dwell = switch_pending & ~position_offset[9];
  wire       slot_over = ~running | phase_select[KINDS-1];
  wire       slot_cut = |phase_select[KINDS-1:CUT_PHASE];
  wire       room = free_count > in_flight;
  wire       may_start = new_dwell ? (switch_ready & (slot_over | slot_cut)) : slot_over;
  wire       start = pair_ready & room & may_start;
  wire       out_edge = started[OUT_STAGE];

  assign shift = start;
  assign swap = start & new_dwell;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      phase        <= 4'd0;
      phase_select <= {KINDS{1'b0}};
    end else if (start) begin
      running      <= 1'b1;
      phase        <= 4'd0;
      phase_select <= {{(KINDS - 1){1'b0}}, 1'b1};
    end else if (running) begin
      running      <= phase != LAST_PHASE;
      phase        <= phase + 4'd1;
      phase_select <= {phase_select[KINDS-2:0], 1'b0};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= {(OUT_STAGE + 1){1'b0}};
      in_flight <= 3'd0;
    end else begin
      started   <= {started[OUT_STAGE-1:0], start};
      in_flight <= in_flight + {2'd0, start} - {2'd0, out_edge};
    end
  end

  // FLUSH
  // The regressor and the reference are cleared only outside the cycles that
  // read them for a started symbol, so that symbol still comes out whole.

  wire window_busy = start | (running & (phase < POSITIONS - 4'd1));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_flush_n <= 1'b0;
    else
      window_flush_n <= flush_n | window_busy;
  end

  // DWELL AGE

  reg [1:0] dwell_age;

  wire      age_ok = (dwell_age == 2'd3) & ~swap;
  wire      new_train = live_valid & live_train & age_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dwell_age <= 2'd0;
    else if (swap)
      dwell_age <= 2'd1;
    else if (start && dwell_age != 2'd3)
      dwell_age <= dwell_age + 2'd1;
  end

  // SYMBOL QUEUE
  // Entry 0 is the symbol of this slot, entry 2 the one whose update products
  // run in this slot, entry 3 the one whose update commits in this slot.
  // A swap clears the three symbols before it, so no update of the old dwell
  // lands in the restored taps, even when two switches are two symbols apart.

  reg [1:0] record_write;
  reg [1:0] error_known;
  reg [3:0] queue_train;
  reg [2:0] queue_parity;
  reg       queue_first;
  wire      queue_clock;

  clock_gate queue_gate (
    .clk_in      (clk),
    .enable      (start | ~flush_n),
    .test_enable (scan_en),
    .clk_out     (queue_clock)
  );

  always @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_train  <= 4'd0;
      queue_parity <= 3'd0;
      queue_first  <= 1'b0;
    end else if (start) begin
      queue_train[0] <= new_train & flush_n;
      queue_train[1] <= queue_train[0] & flush_n & ~swap;
      queue_train[2] <= queue_train[1] & error_known[queue_parity[1]] & flush_n & ~swap;
      queue_train[3] <= queue_train[2] & flush_n & ~swap;
      queue_parity   <= {queue_parity[1:0], record_write[0]};
      queue_first    <= swap;
    end else if (!flush_n) begin
      queue_train[2:0] <= 3'd0;
    end
  end

  // SYMBOL RECORDS
  // Up to four symbols are between slot start and output, so the reference
  // and user bits wait in four entries, written and read in slot order.
  // Entries are written through decoded enables. An indexed part select on
  // the left becomes a shift with a negative offset in Yosys, which reads as
  // unknown bits once the flattened netlist is simulated.

  reg  [1:0]      record_read;
  reg  [4*36-1:0] record_fields;    // {ref_q, ref_i, first, sosf_first, known, known and aligned}
  wire [35:0]     out_record = record_fields[36*record_read +: 36];
  wire [35:0]     new_record = {ref_q, ref_i, queue_first, sosf_first, known, known & aligned};
  integer         entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_fields <= {(4 * 36){1'b0}};
      record_write  <= 2'd0;
    end else if (started[0]) begin
      for (entry = 0; entry < 4; entry = entry + 1)
        if (record_write == entry[1:0])
          record_fields[36*entry +: 36] <= new_record;
      record_write <= record_write + 2'd1;
    end
  end

  // LANE CONTROL
  // The kinds are one-hot copies of the phase that loaded each stage, so the
  // lane selects come straight from flops.

  reg  [KINDS-1:0] kind_1;
  reg  [KINDS-1:0] kind_2;
  wire             lane_clock;
  wire             operand_clock;

  clock_gate lane_gate (
    .clk_in      (clk),
    .enable      (running),
    .test_enable (scan_en),
    .clk_out     (lane_clock)
  );

  // Operands load at the edge before the cycle that multiplies them,
  // including the slot start edge itself.
  clock_gate operand_gate (
    .clk_in      (clk),
    .enable      (start | running),
    .test_enable (scan_en),
    .clk_out     (operand_clock)
  );

  always @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      kind_1 <= {KINDS{1'b0}};
      kind_2 <= {KINDS{1'b0}};
    end else begin
      kind_1 <= phase_select;
      kind_2 <= kind_1;
    end
  end

  wire sum_start = kind_2[0];
  wire sum_add = |kind_2[TAPS_PER_LANE-1:1];

  // STEP SHIFTS
  // A shift is registered here and again in its lane, so it lags the power
  // estimate by two edges. The previous commit to the same tap lands exactly
  // two edges before the shift is picked, at four lanes with no stall.

  // Bit F is set in every estimate before the leading-one search, which then
  // finds max(F, L(p)), with L(0) taken as 0. The floor costs one OR in front
  // of the search, and its decoder is registered to keep it off that path.
  reg  [15:0]    floor_bit;
  reg  [5*8-1:0] step_shifts;
  wire [5*8-1:0] step_shifts_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      floor_bit <= 16'h0400;
    else
      floor_bit <= 16'd1 << shift_floor;
  end

  genvar tap;

  generate
    for (tap = 0; tap < 8; tap = tap + 1) begin : shifts
      assign step_shifts_next[5*tap +: 5] = step_shift_of(powers[16*tap +: 16] | floor_bit, live_step);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_shifts <= 40'd0;
    else
      step_shifts <= step_shifts_next;
  end

  wire [5*16-1:0] step_shifts_padded = {40'd0, step_shifts};

  // ERRORS

  reg  [31:0] error_even;           // {e_q, e_i} of the last even symbol
  reg  [31:0] error_odd;
  wire [31:0] update_error = queue_parity[2] ? error_odd : error_even;

  // LANES

  wire [32*2*PARTS-1:0] lane_sums_i;
  wire [32*2*PARTS-1:0] lane_sums_q;
  wire [16*48-1:0]      next_taps_padded = {384'd0, next_taps};

  genvar lane;
  genvar position;

  generate
    for (lane = 0; lane < USED_LANES; lane = lane + 1) begin : lanes
      localparam FIRST_TAP = lane * TAPS_PER_LANE;

      reg  [15:0] coefficient_i;
      reg  [15:0] coefficient_q;
      reg  [11:0] sample_i;
      reg  [11:0] sample_q;
      reg         conjugate;
      reg  [15:0] following_i;
      reg  [15:0] following_q;
      reg  [11:0] following_sample_i;
      reg  [11:0] following_sample_q;
      reg         following_conjugate;
      wire [15:0] first_i = next_taps_padded[48*FIRST_TAP+8 +: 16];
      wire [15:0] first_q = next_taps_padded[48*FIRST_TAP+32 +: 16];
      wire [11:0] first_sample_i;
      wire [11:0] first_sample_q;
      wire [28:0] product_i;
      wire [28:0] product_q;
      wire [30:0] sum_i;
      wire [30:0] sum_q;
      integer     j;
      integer     u;
      integer     v;

      // The first tap of a slot reads the window as it will be after the
      // shift at the start edge, and the taps as they will be after any
      // restore or commit at that edge.
      if (FIRST_TAP == 0) begin : newest
        assign first_sample_i = incoming_i;
        assign first_sample_q = incoming_q;
      end else begin : shifted
        assign first_sample_i = samples_i[12*(FIRST_TAP-2) +: 12];
        assign first_sample_q = samples_q[12*(FIRST_TAP-2) +: 12];
      end

      // OPERANDS FOR THE NEXT PHASE
      always @(*) begin
        following_i = update_error[15:0];
        following_q = update_error[31:16];
        following_sample_i = samples_i[12*(FIRST_TAP+4) +: 12];
        following_sample_q = samples_q[12*(FIRST_TAP+4) +: 12];
        following_conjugate = 1'b1;
        for (j = 0; j < KINDS - 1; j = j + 1) begin
          if (phase_select[j]) begin
            if (j + 1 < TAPS_PER_LANE) begin
              following_i = next_taps_padded[48*(FIRST_TAP+j+1)+8 +: 16];
              following_q = next_taps_padded[48*(FIRST_TAP+j+1)+32 +: 16];
              following_sample_i = samples_i[12*(FIRST_TAP+j+1) +: 12];
              following_sample_q = samples_q[12*(FIRST_TAP+j+1) +: 12];
              following_conjugate = 1'b0;
            end else begin
              following_sample_i = samples_i[12*(FIRST_TAP+j+1-TAPS_PER_LANE+4) +: 12];
              following_sample_q = samples_q[12*(FIRST_TAP+j+1-TAPS_PER_LANE+4) +: 12];
            end
          end
        end
      end

      always @(posedge operand_clock or negedge rst_n) begin
        if (!rst_n) begin
          coefficient_i <= 16'd0;
          coefficient_q <= 16'd0;
          sample_i      <= 12'd0;
          sample_q      <= 12'd0;
          conjugate     <= 1'b0;
        end else if (start) begin
          coefficient_i <= first_i;
          coefficient_q <= first_q;
          sample_i      <= first_sample_i;
          sample_q      <= first_sample_q;
          conjugate     <= 1'b0;
        end else begin
          coefficient_i <= following_i;
          coefficient_q <= following_q;
          sample_i      <= following_sample_i;
          sample_q      <= following_sample_q;
          conjugate     <= following_conjugate;
        end
      end

      mac_lane multiplier (
        .clk           (lane_clock),
        .rst_n         (rst_n),
        .coefficient_i (coefficient_i),
        .coefficient_q (coefficient_q),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .conjugate     (conjugate),
        .sum_start     (sum_start),
        .sum_add       (sum_add),
        .product_i     (product_i),
        .product_q     (product_q),
        .sum_i         (sum_i),
        .sum_q         (sum_q)
      );

      assign lane_sums_i[32*lane +: 32] = {sum_i[30], sum_i};
      assign lane_sums_q[32*lane +: 32] = {sum_q[30], sum_q};

      // SCALE PICK
      // The shift and both powers are picked a cycle ahead, while stage 1
      // holds the update product, and registered beside stage 2.
      // The power of x[n][k] sits at window position k + 4 until the next
      // slot starts and at k + 6 after, which is when the last position of
      // the lane is picked.
      reg  [4:0]  next_shift;
      reg  [15:0] next_power;
      reg  [15:0] next_sample_power;
      reg  [4:0]  scale_shift;
      reg  [15:0] scale_power;
      reg  [15:0] scale_sample_power;

      always @(*) begin
        next_shift = 5'd0;
        next_power = 16'd0;
        next_sample_power = 16'd0;
        for (u = 0; u < TAPS_PER_LANE; u = u + 1)
          if (kind_1[TAPS_PER_LANE+u]) begin
            next_shift = step_shifts_padded[5*(FIRST_TAP+u) +: 5];
            next_power = powers_padded[16*(FIRST_TAP+u) +: 16];
            next_sample_power = sample_powers[16*(FIRST_TAP+u+(u < TAPS_PER_LANE - 1 ? 4 : 6)) +: 16];
          end
      end

      always @(posedge lane_clock or negedge rst_n) begin
        if (!rst_n) begin
          scale_shift        <= 5'd0;
          scale_power        <= 16'd0;
          scale_sample_power <= 16'd0;
        end else begin
          scale_shift        <= next_shift;
          scale_power        <= next_power;
          scale_sample_power <= next_sample_power;
        end
      end

      // SCALE
      // Shifting {g, 0} leaves the rounding bit at the bottom, so that
      // (g + 2^(s-1)) >>> s is the upper part plus that bit, and s = 0 passes g.
      // The bit is added later as the carry into the tap add.
      wire signed [29:0] shifted_i = $signed({product_i, 1'b0}) >>> scale_shift;
      wire signed [29:0] shifted_q = $signed({product_q, 1'b0}) >>> scale_shift;
      wire [25:0]        clamped_i = clamp26(shifted_i[29:1]);
      wire [25:0]        clamped_q = clamp26(shifted_q[29:1]);
      wire signed [16:0] power_difference = $signed({1'b0, scale_sample_power}) - $signed({1'b0, scale_power});
      wire signed [16:0] power_step = power_difference >>> live_avg;

      reg  signed [25:0] delta_i;
      reg  signed [25:0] delta_q;
      reg                carry_i;
      reg                carry_q;
      reg  signed [16:0] power_delta;

      always @(posedge lane_clock or negedge rst_n) begin
        if (!rst_n) begin
          delta_i     <= 26'sd0;
          delta_q     <= 26'sd0;
          carry_i     <= 1'b0;
          carry_q     <= 1'b0;
          power_delta <= 17'sd0;
        end else begin
          delta_i     <= clamped_i;
          delta_q     <= clamped_q;
          carry_i     <= shifted_i[0];
          carry_q     <= shifted_q[0];
          power_delta <= power_step;
        end
      end

      // TAP ADD
      // The tap and its estimate are picked in the scale cycle, and the commit
      // select is decoded then. Nothing else writes that tap before the add,
      // so the copy is still current.
      // A commit is gated by the train bit of its own symbol n, which entry 3
      // of the queue holds from the start of slot n+3 to the start of slot n+4.
      // A position whose select registers after the start of slot n+3 takes
      // the bit with the select: at four and five lanes, every position. That
      // bit is sampled before a swap edge that cuts slot n+3 can clear it, so
      // the last kept update of the old dwell still commits one edge after
      // that swap. A position whose select registers at the last edge of slot
      // n+2 or earlier (position 0 at three lanes) takes the bit when it
      // commits, in slot n+3 and before any swap edge that cuts it, so that a
      // swap at the start of slot n+3 drops it.
      reg  [47:0]               pick_tap;
      reg  [47:0]               old_tap;
      reg  [15:0]               old_power;
      reg  [TAPS_PER_LANE-1:0]  commit_select;

      always @(*) begin
        pick_tap = 48'd0;
        for (v = 0; v < TAPS_PER_LANE; v = v + 1)
          if (kind_2[TAPS_PER_LANE+v])
            pick_tap = taps_padded[48*(FIRST_TAP+v) +: 48];
      end

      always @(posedge lane_clock or negedge rst_n) begin
        if (!rst_n) begin
          old_tap       <= 48'd0;
          old_power     <= 16'd0;
          commit_select <= {TAPS_PER_LANE{1'b0}};
        end else begin
          old_tap       <= pick_tap;
          old_power     <= scale_power;
          for (v = 0; v < TAPS_PER_LANE; v = v + 1)
            commit_select[v] <= kind_2[TAPS_PER_LANE+v] & (SELECT_EARLY[v] | queue_train[3]);
        end
      end

      // The rounding bit enters as the carry in
      wire signed [23:0] old_i = old_tap[23:0];
      wire signed [23:0] old_q = old_tap[47:24];
      wire [31:0]        carry_sum_i = prefix_sum({{8{old_i[23]}}, old_i}, {{6{delta_i[25]}}, delta_i}, carry_i);
      wire [31:0]        carry_sum_q = prefix_sum({{8{old_q[23]}}, old_q}, {{6{delta_q[25]}}, delta_q}, carry_q);
      wire [26:0]        sum_tap_i = carry_sum_i[26:0];
      wire [26:0]        sum_tap_q = carry_sum_q[26:0];
      wire signed [16:0] old_power_wide = {1'b0, old_power};
      wire signed [16:0] new_power = old_power_wide + power_delta;
      wire [47:0]        new_tap = {saturate24(sum_tap_q), saturate24(sum_tap_i)};

      for (position = 0; position < TAPS_PER_LANE; position = position + 1) begin : taps_of_lane
        if (FIRST_TAP + position < 8) begin : real_tap
          if (SELECT_EARLY[position]) begin : train_at_commit
            assign commit[FIRST_TAP+position] = commit_select[position] & running & queue_train[3];
          end else begin : train_at_select
            assign commit[FIRST_TAP+position] = commit_select[position] & running;
          end
          assign commit_taps[48*(FIRST_TAP+position) +: 48] = new_tap;
          assign commit_powers[16*(FIRST_TAP+position) +: 16] = new_power[15:0];
        end
      end
    end

    for (lane = USED_LANES; lane < 2 * PARTS; lane = lane + 1) begin : spare_sums
      assign lane_sums_i[32*lane +: 32] = 32'd0;
      assign lane_sums_q[32*lane +: 32] = 32'd0;
    end
  endgenerate

  // ADDER TREE
  // The rounding constant of the output joins the first pair of lanes.

  reg [32*PARTS-1:0] partial_i;
  reg [32*PARTS-1:0] partial_q;
  reg [32*PARTS-1:0] partial_next_i;
  reg [32*PARTS-1:0] partial_next_q;
  reg [31:0]         total_i;
  reg [31:0]         total_q;
  reg [63:0]         rows_i;
  reg [63:0]         rows_q;
  integer            part;
  integer            term;

  always @(*) begin
    for (part = 0; part < PARTS; part = part + 1) begin
      rows_i = compress(lane_sums_i[64*part +: 32], lane_sums_i[64*part+32 +: 32], part == 0 ? 32'd512 : 32'd0);
      rows_q = compress(lane_sums_q[64*part +: 32], lane_sums_q[64*part+32 +: 32], part == 0 ? 32'd512 : 32'd0);
      partial_next_i[32*part +: 32] = prefix_sum(rows_i[31:0], rows_i[63:32], 1'b0);
      partial_next_q[32*part +: 32] = prefix_sum(rows_q[31:0], rows_q[63:32], 1'b0);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= {(32 * PARTS){1'b0}};
      partial_q <= {(32 * PARTS){1'b0}};
    end else if (started[OUT_STAGE-2]) begin
      partial_i <= partial_next_i;
      partial_q <= partial_next_q;
    end
  end

  always @(*) begin
    total_i = 32'd0;
    total_q = 32'd0;
    for (term = 0; term < PARTS; term = term + 1) begin
      total_i = prefix_sum(total_i, partial_i[32*term +: 32], 1'b0);
      total_q = prefix_sum(total_q, partial_q[32*term +: 32], 1'b0);
    end
  end

  // OUTPUT AND ERROR

  reg  [31:0] y;
  wire [31:0] y_next = {saturate16(total_q[31:10]), saturate16(total_i[31:10])};
  wire [16:0] difference_i = {out_record[19], out_record[19:4]} - {y[15], y[15:0]};
  wire [16:0] difference_q = {out_record[35], out_record[35:20]} - {y[31], y[31:16]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      y <= 32'd0;
    else if (started[OUT_STAGE-1])
      y <= y_next;
  end

  wire [31:0] error_next = {saturate16({{5{difference_q[16]}}, difference_q}), saturate16({{5{difference_i[16]}}, difference_i})};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_even  <= 32'd0;
      error_odd   <= 32'd0;
      error_known <= 2'd0;
      record_read <= 2'd0;
    end else if (out_edge) begin
      if (record_read[0]) begin
        error_odd      <= error_next;
        error_known[1] <= out_record[0];
      end else begin
        error_even     <= error_next;
        error_known[0] <= out_record[0];
      end
      record_read <= record_read + 2'd1;
    end
  end

  assign out_valid = out_edge;
  assign out_data = y;
  assign out_user = out_record[3:1];

endmodule
