// Ikaite-EQ pilot-aided equalizer trainer, the whole block.
module ikaite_eq #(
  parameter LANES = 4
) (
  input  wire        clk_fe,
  input  wire        fe_rst_n,
  input  wire [31:0] smp_tdata,
  input  wire [1:0]  smp_tuser,
  input  wire        smp_tvalid,
  output wire        smp_tready,

  input  wire        clk_eq,
  input  wire        eq_rst_n,
  output wire [31:0] sym_tdata,
  output wire [2:0]  sym_tuser,
  output wire        sym_tvalid,
  input  wire        sym_tready,

  input  wire [7:0]  cfg_in_tdata,
  input  wire        cfg_in_tvalid,
  input  wire        cfg_in_tlast,
  output wire        cfg_in_tready,
  output wire [7:0]  cfg_out_tdata,
  output wire        cfg_out_tvalid,
  output wire        cfg_out_tlast,
  input  wire        cfg_out_tready,

  input  wire        dwell_strobe,
  input  wire [7:0]  dwell_slot,

  input  wire        scan_clk,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // CLOCKS

  wire clk_eq_root;
  wire clk_fe_root;

  clock_mux clk_eq_mux (
    .clk0    (clk_eq),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_eq_root)
  );

  clock_mux clk_fe_mux (
    .clk0    (clk_fe),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_fe_root)
  );

  // RESETS

  wire both_rst_n = fe_rst_n & eq_rst_n;
  wire fe_rst_n_s;
  wire flush_n_s;
  wire eq_rst_n_s;
  wire flush_seen_n;

  reset_sync fe_reset_sync (
    .clk       (clk_fe_root),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n_s)
  );

  reset_sync flush_reset_sync (
    .clk       (clk_eq_root),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (flush_n_s)
  );

  reset_sync eq_reset_sync (
    .clk       (clk_eq_root),
    .rst_n_in  (eq_rst_n),
    .test_mode (test_mode),
    .rst_n_out (eq_rst_n_s)
  );

  // The engine sees the flush two edges after the FIFO read side. The flush
  // already asserts on a clk_eq edge, so these flops only keep that delay.
  sync_2ff #(.WIDTH(1)) flush_sync (
    .clk   (clk_eq_root),
    .rst_n (eq_rst_n_s),
    .d     (flush_n_s),
    .q     (flush_seen_n)
  );

  // SAMPLE PATH

  wire        fifo_valid;
  wire [25:0] fifo_data;
  wire [9:0]  fifo_index;
  wire        fifo_ready;
  wire [9:0]  write_count;

  sample_fifo fifo (
    .clk_fe      (clk_fe_root),
    .fe_rst_n    (fe_rst_n_s),
    .scan_en     (scan_en),
    .smp_tdata   (smp_tdata),
    .smp_tuser   (smp_tuser),
    .smp_tvalid  (smp_tvalid),
    .smp_tready  (smp_tready),
    .clk_eq      (clk_eq_root),
    .flush_n     (flush_n_s),
    .out_valid   (fifo_valid),
    .out_data    (fifo_data),
    .out_index   (fifo_index),
    .out_ready   (fifo_ready),
    .write_count (write_count)
  );

  wire             window_flush_n;
  wire             pair_ready;

  // The engine's flush register clears the regressor and the reference. In
  // test mode the clear comes from the reset pin instead, as in reset_sync, so
  // that shifting the chains through the flush register clears nothing.
  wire             window_clear_n = test_mode ? eq_rst_n_s : window_flush_n;

  wire [9:0]       pair_index;
  wire             pair_sosf;
  wire             shift;
  wire [14*12-1:0] window_i;
  wire [14*12-1:0] window_q;
  wire [14*16-1:0] window_power;
  wire             pair_drop;

  regressor window (
    .clk          (clk_eq_root),
    .rst_n        (eq_rst_n_s),
    .flush_n      (window_clear_n),
    .scan_en      (scan_en),
    .in_valid     (fifo_valid),
    .in_data      (fifo_data),
    .in_index     (fifo_index),
    .in_ready     (fifo_ready),
    .pair_ready   (pair_ready),
    .pair_index   (pair_index),
    .pair_sosf    (pair_sosf),
    .shift        (shift),
    .window_i     (window_i),
    .window_q     (window_q),
    .window_power (window_power),
    .drop         (pair_drop)
  );

  // REFERENCE

  wire [14:0] ref_amp;
  wire [14:0] sosf_seed;
  wire [17:0] scrambler_init;
  wire [19:0] pilot_start;
  wire [15:0] pilot_period;
  wire [7:0]  pilot_length;
  wire        known;
  wire        sosf_first;
  wire [15:0] ref_i;
  wire [15:0] ref_q;
  wire        aligned;

  ref_gen reference (
    .clk            (clk_eq_root),
    .rst_n          (eq_rst_n_s),
    .flush_n        (window_clear_n),
    .scan_en        (scan_en),
    .advance        (shift),
    .sosf           (pair_sosf),
    .ref_amp        (ref_amp),
    .sosf_seed      (sosf_seed),
    .scrambler_init (scrambler_init),
    .pilot_start    (pilot_start),
    .pilot_period   (pilot_period),
    .pilot_length   (pilot_length),
    .known          (known),
    .sosf_first     (sosf_first),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .aligned        (aligned)
  );

  // ENGINE

  wire [2:0]      free_count;
  wire            symbol_valid;
  wire [31:0]     symbol_data;
  wire [2:0]      symbol_user;
  wire            switch_pending;
  wire            switch_ready;
  wire [9:0]      switch_position;
  wire            live_valid;
  wire            live_train;
  wire [3:0]      live_step;
  wire [3:0]      live_avg;
  wire [3:0]      shift_floor;
  wire [6:0]      live_context;
  wire            swap;
  wire [8*48-1:0] taps;
  wire [8*16-1:0] powers;
  wire [8*48-1:0] next_taps;
  wire [8*32-1:0] save_high;
  wire [7:0]      commit;
  wire [8*48-1:0] commit_taps;
  wire [8*16-1:0] commit_powers;

  eq_engine #(.LANES(LANES)) engine (
    .clk             (clk_eq_root),
    .rst_n           (eq_rst_n_s),
    .scan_en         (scan_en),
    .flush_n         (flush_seen_n),
    .window_flush_n  (window_flush_n),
    .pair_ready      (pair_ready),
    .pair_index      (pair_index),
    .shift           (shift),
    .window_i        (window_i),
    .window_q        (window_q),
    .window_power    (window_power),
    .incoming_i      (fifo_data[11:0]),
    .incoming_q      (fifo_data[23:12]),
    .known           (known),
    .sosf_first      (sosf_first),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .aligned         (aligned),
    .free_count      (free_count),
    .out_valid       (symbol_valid),
    .out_data        (symbol_data),
    .out_user        (symbol_user),
    .switch_pending  (switch_pending),
    .switch_ready    (switch_ready),
    .switch_position (switch_position),
    .live_valid      (live_valid),
    .live_train      (live_train),
    .live_step       (live_step),
    .live_avg        (live_avg),
    .shift_floor     (shift_floor),
    .swap            (swap),
    .taps            (taps),
    .next_taps       (next_taps),
    .powers          (powers),
    .commit          (commit),
    .commit_taps     (commit_taps),
    .commit_powers   (commit_powers)
  );

  sym_out output_buffer (
    .clk        (clk_eq_root),
    .rst_n      (eq_rst_n_s),
    .in_valid   (symbol_valid),
    .in_data    (symbol_data),
    .in_user    (symbol_user),
    .free_count (free_count),
    .sym_tdata  (sym_tdata),
    .sym_tuser  (sym_tuser),
    .sym_tvalid (sym_tvalid),
    .sym_tready (sym_tready)
  );

  // LIVE TAPS

  wire [7:0]      load_high;
  wire            load_low;
  wire            fresh;
  wire [4*64-1:0] tap_words;
  wire [4*64-1:0] low_words;
  wire [4*64-1:0] bank_read_words;
  wire [15:0]     init_gain;
  wire [2:0]      init_tap;
  wire [15:0]     init_power;
  wire [7:0]      hold_tap;

  tap_file tap_store (
    .clk           (clk_eq_root),
    .rst_n         (eq_rst_n_s),
    .scan_en       (scan_en),
    .commit        (commit),
    .commit_taps   (commit_taps),
    .commit_powers (commit_powers),
    .load_high     (load_high),
    .load_low      (load_low),
    .fresh         (fresh),
    .tap_words     (tap_words),
    .low_words     (low_words),
    .init_gain     (init_gain),
    .init_tap      (init_tap),
    .init_power    (init_power),
    .taps          (taps),
    .powers        (powers),
    .hold_save     (hold_tap),
    .next_taps     (next_taps),
    .save_high     (save_high)
  );

  // DWELL SWITCH

  wire        next_read_tap;
  wire        next_read_low;
  wire        next_write_tap;
  wire        next_write_low;
  wire [3:0]  next_grant_bank;
  wire [6:0]  read_context;
  wire [6:0]  save_context;
  wire        take_low;
  wire        access_request;
  wire [2:0]  access_target;
  wire        access_write;
  wire [7:0]  access_address;
  wire [63:0] access_data;
  wire        access_done;
  wire [63:0] access_read_data;
  wire        strobe_replaced;
  wire [7:0]  live_slot;

  dwell_seq #(.LANES(LANES)) dwell (
    .clk              (clk_eq_root),
    .rst_n            (eq_rst_n_s),
    .scan_en          (scan_en),
    .flush_n          (flush_seen_n),
    .dwell_strobe     (dwell_strobe),
    .dwell_slot       (dwell_slot),
    .write_count      (write_count),
    .switch_pending   (switch_pending),
    .switch_ready     (switch_ready),
    .switch_position  (switch_position),
    .swap             (swap),
    .live_context     (live_context),
    .live_slot        (live_slot),
    .live_valid       (live_valid),
    .live_train       (live_train),
    .live_step        (live_step),
    .live_avg         (live_avg),
    .load_high        (load_high),
    .load_low         (load_low),
    .fresh            (fresh),
    .next_read_tap    (next_read_tap),
    .next_read_low    (next_read_low),
    .next_write_tap   (next_write_tap),
    .next_write_low   (next_write_low),
    .next_grant_bank  (next_grant_bank),
    .read_context     (read_context),
    .save_context     (save_context),
    .hold_tap         (hold_tap),
    .take_low         (take_low),
    .bank_read_words  (bank_read_words),
    .access_request   (access_request),
    .access_target    (access_target),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .strobe_replaced  (strobe_replaced)
  );

  // BANKS

  context_bank bank0 (
    .clk            (clk_eq_root),
    .rst_n          (eq_rst_n_s),
    .scan_en        (scan_en),
    .next_read_tap  (next_read_tap),
    .next_read_low  (next_read_low),
    .next_write_tap (next_write_tap),
    .next_write_low (next_write_low),
    .next_grant     (next_grant_bank[0]),
    .read_context   (read_context),
    .save_context   (save_context),
    .save_high      (save_high[0 +: 64]),
    .take_low       (take_low),
    .low_even       ({taps[24 +: 8], taps[0 +: 8]}),
    .low_odd        ({taps[72 +: 8], taps[48 +: 8]}),
    .power_even     (powers[0 +: 16]),
    .power_odd      (powers[16 +: 16]),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .tap_word       (tap_words[0 +: 64]),
    .low_word       (low_words[0 +: 64]),
    .read_word      (bank_read_words[0 +: 64])
  );

  context_bank bank1 (
    .clk            (clk_eq_root),
    .rst_n          (eq_rst_n_s),
    .scan_en        (scan_en),
    .next_read_tap  (next_read_tap),
    .next_read_low  (next_read_low),
    .next_write_tap (next_write_tap),
    .next_write_low (next_write_low),
    .next_grant     (next_grant_bank[1]),
    .read_context   (read_context),
    .save_context   (save_context),
    .save_high      (save_high[64 +: 64]),
    .take_low       (take_low),
    .low_even       ({taps[120 +: 8], taps[96 +: 8]}),
    .low_odd        ({taps[168 +: 8], taps[144 +: 8]}),
    .power_even     (powers[32 +: 16]),
    .power_odd      (powers[48 +: 16]),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .tap_word       (tap_words[64 +: 64]),
    .low_word       (low_words[64 +: 64]),
    .read_word      (bank_read_words[64 +: 64])
  );

  context_bank bank2 (
    .clk            (clk_eq_root),
    .rst_n          (eq_rst_n_s),
    .scan_en        (scan_en),
    .next_read_tap  (next_read_tap),
    .next_read_low  (next_read_low),
    .next_write_tap (next_write_tap),
    .next_write_low (next_write_low),
    .next_grant     (next_grant_bank[2]),
    .read_context   (read_context),
    .save_context   (save_context),
    .save_high      (save_high[128 +: 64]),
    .take_low       (take_low),
    .low_even       ({taps[216 +: 8], taps[192 +: 8]}),
    .low_odd        ({taps[264 +: 8], taps[240 +: 8]}),
    .power_even     (powers[64 +: 16]),
    .power_odd      (powers[80 +: 16]),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .tap_word       (tap_words[128 +: 64]),
    .low_word       (low_words[128 +: 64]),
    .read_word      (bank_read_words[128 +: 64])
  );

  context_bank bank3 (
    .clk            (clk_eq_root),
    .rst_n          (eq_rst_n_s),
    .scan_en        (scan_en),
    .next_read_tap  (next_read_tap),
    .next_read_low  (next_read_low),
    .next_write_tap (next_write_tap),
    .next_write_low (next_write_low),
    .next_grant     (next_grant_bank[3]),
    .read_context   (read_context),
    .save_context   (save_context),
    .save_high      (save_high[192 +: 64]),
    .take_low       (take_low),
    .low_even       ({taps[312 +: 8], taps[288 +: 8]}),
    .low_odd        ({taps[360 +: 8], taps[336 +: 8]}),
    .power_even     (powers[96 +: 16]),
    .power_odd      (powers[112 +: 16]),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .tap_word       (tap_words[192 +: 64]),
    .low_word       (low_words[192 +: 64]),
    .read_word      (bank_read_words[192 +: 64])
  );

  // CONFIGURATION

  cfg_decoder decoder (
    .clk              (clk_eq_root),
    .rst_n            (eq_rst_n_s),
    .scan_en          (scan_en),
    .cfg_in_tdata     (cfg_in_tdata),
    .cfg_in_tvalid    (cfg_in_tvalid),
    .cfg_in_tlast     (cfg_in_tlast),
    .cfg_in_tready    (cfg_in_tready),
    .cfg_out_tdata    (cfg_out_tdata),
    .cfg_out_tvalid   (cfg_out_tvalid),
    .cfg_out_tlast    (cfg_out_tlast),
    .cfg_out_tready   (cfg_out_tready),
    .ref_amp          (ref_amp),
    .sosf_seed        (sosf_seed),
    .scrambler_init   (scrambler_init),
    .pilot_start      (pilot_start),
    .pilot_period     (pilot_period),
    .pilot_length     (pilot_length),
    .init_gain        (init_gain),
    .init_tap         (init_tap),
    .init_power       (init_power),
    .shift_floor      (shift_floor),
    .live_context     (live_context),
    .live_slot        (live_slot),
    .live_valid       (live_valid),
    .aligned          (aligned),
    .switch_pending   (switch_pending),
    .strobe_replaced  (strobe_replaced),
    .swap             (swap),
    .pair_drop        (pair_drop),
    .access_request   (access_request),
    .access_target    (access_target),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

endmodule
