// Configuration packet decoder, control registers and read-back answers.
module cfg_decoder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [7:0]  cfg_in_tdata,
  input  wire        cfg_in_tvalid,
  input  wire        cfg_in_tlast,
  output wire        cfg_in_tready,
  output wire [7:0]  cfg_out_tdata,
  output wire        cfg_out_tvalid,
  output wire        cfg_out_tlast,
  input  wire        cfg_out_tready,
  output wire [14:0] ref_amp,
  output wire [14:0] sosf_seed,
  output wire [17:0] scrambler_init,
  output wire [19:0] pilot_start,
  output wire [15:0] pilot_period,
  output wire [7:0]  pilot_length,
  output wire [15:0] init_gain,
  output wire [2:0]  init_tap,
  output wire [15:0] init_power,
  output wire [3:0]  shift_floor,
  input  wire [6:0]  live_context,
  input  wire [7:0]  live_slot,
  input  wire        live_valid,
  input  wire        aligned,
  input  wire        switch_pending,
  input  wire        strobe_replaced,
  input  wire        swap,
  input  wire        pair_drop,
  output wire        access_request,
  output wire [2:0]  access_target,
  output wire        access_write,
  output wire [7:0]  access_address,
  output wire [63:0] access_data,
  input  wire        access_done,
  input  wire [63:0] access_read_data
);

  localparam [7:0] REG_WRITE  = 8'h01;
  localparam [7:0] REG_READ   = 8'h02;
  localparam [7:0] PLAN_WRITE = 8'h03;
  localparam [7:0] PLAN_READ  = 8'h04;
  localparam [7:0] BANK_WRITE = 8'h05;
  localparam [7:0] BANK_READ  = 8'h06;

  localparam [2:0] RECEIVE   = 3'd0;
  localparam [2:0] EXECUTE   = 3'd1;
  localparam [2:0] ACCESS    = 3'd2;
  localparam [2:0] READ_WAIT = 3'd3;
  localparam [2:0] ANSWER    = 3'd4;

  localparam [2:0] PLAN_TARGET = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  state_next;

  // INPUT PORT REGISTER
  reg         in_ready_reg;
  reg         byte_valid;
  reg  [7:0]  byte_data;
  reg         byte_last;

  wire accept = cfg_in_tvalid & in_ready_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= 8'd0;
      byte_last  <= 1'b0;
    end else begin
      byte_valid <= accept;
      if (accept) begin
        byte_data <= cfg_in_tdata;
        byte_last <= cfg_in_tlast;
      end
    end
  end

  // Ready drops at the edge that accepts a last byte, so no byte of the
  // next packet can arrive in the lag cycle. Inside a packet every byte
  // is taken in the cycle after it arrives, so one entry is enough.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_ready_reg <= 1'b0;
    else
      in_ready_reg <= (state_next == RECEIVE) & ~(accept & cfg_in_tlast);
  end

  assign cfg_in_tready = in_ready_reg;

  // PACKET PARSER
  reg  [3:0]  byte_count;               // bytes before the one in the port register
  reg  [7:0]  opcode;
  reg         packet_ok;
  reg  [79:0] payload;                  // last ten bytes, later the answer

  reg length_ok;

  // A one-byte packet matches no length and never uses the stale opcode
  always @(*) begin
    case (opcode)
      REG_WRITE:  length_ok = byte_count == 4'd5;
      REG_READ:   length_ok = byte_count == 4'd1;
      PLAN_WRITE: length_ok = byte_count == 4'd5;
      PLAN_READ:  length_ok = byte_count == 4'd1;
      BANK_WRITE: length_ok = byte_count == 4'd10;
      BANK_READ:  length_ok = byte_count == 4'd2;
      default:    length_ok = 1'b0;
    endcase
  end

  wire parse = (state == RECEIVE) & byte_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 4'd0;
      opcode     <= 8'd0;
      packet_ok  <= 1'b0;
    end else if (parse) begin
      if (byte_count == 4'd0)
        opcode <= byte_data;
      if (byte_last) begin
        byte_count <= 4'd0;
        packet_ok  <= length_ok;
      end else if (byte_count != 4'hf) begin
        byte_count <= byte_count + 4'd1;
      end
    end
  end

  // REGISTER FILE
  reg  [14:0] ref_amp_reg;
  reg  [14:0] sosf_seed_reg;
  reg  [17:0] scrambler_init_reg;
  reg  [19:0] pilot_start_reg;
  reg  [15:0] pilot_period_reg;
  reg  [7:0]  pilot_length_reg;
  reg  [18:0] init_tap_reg;
  reg  [19:0] init_power_reg;
  reg  [15:0] strobes_replaced;
  reg  [15:0] switches;
  reg  [15:0] packets_dropped;
  reg  [15:0] pair_drops;

  wire        executing = state == EXECUTE;
  wire        register_write = executing & packet_ok & (opcode == REG_WRITE);
  wire [7:0]  write_address = payload[39:32];
  wire [19:0] write_data = payload[19:0];
  wire        config_clock;

  // The gate also opens during reset, so that a simulator driven by clock
  // edges applies the reset even when the reset pin never falls.
  clock_gate config_gate (
    .clk_in      (clk),
    .enable      (register_write | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (config_clock)
  );

  always @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      ref_amp_reg        <= 15'h2d41;
      sosf_seed_reg      <= 15'h4a3b;
      scrambler_init_reg <= 18'h00001;
      pilot_start_reg    <= 20'h005fa;
      pilot_period_reg   <= 16'h05c4;
      pilot_length_reg   <= 8'h24;
      init_tap_reg       <= 19'h34000;
      init_power_reg     <= 20'ha0800;
    end else begin
      case (write_address)
        8'h02: ref_amp_reg        <= write_data[14:0];
        8'h03: sosf_seed_reg      <= write_data[14:0];
        8'h04: scrambler_init_reg <= write_data[17:0];
        8'h05: pilot_start_reg    <= write_data[19:0];
        8'h06: pilot_period_reg   <= write_data[15:0];
        8'h07: pilot_length_reg   <= write_data[7:0];
        8'h08: init_tap_reg       <= write_data[18:0];
        8'h09: init_power_reg     <= write_data[19:0];
        default: ;
      endcase
    end
  end

  assign ref_amp        = ref_amp_reg;
  assign sosf_seed      = sosf_seed_reg;
  assign scrambler_init = scrambler_init_reg;
  assign pilot_start    = pilot_start_reg;
  assign pilot_period   = pilot_period_reg;
  assign pilot_length   = pilot_length_reg;
  assign init_gain      = init_tap_reg[15:0];
  assign init_tap       = init_tap_reg[18:16];
  assign init_power     = init_power_reg[15:0];
  assign shift_floor    = init_power_reg[19:16];

  // COUNTERS
  wire packet_drop = executing & ~packet_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes_replaced <= 16'd0;
      packets_dropped  <= 16'd0;
      pair_drops       <= 16'd0;
      switches         <= 16'd0;
    end else begin
      if (strobe_replaced & (strobes_replaced != 16'hffff))
        strobes_replaced <= strobes_replaced + 16'd1;
      if (packet_drop & (packets_dropped != 16'hffff))
        packets_dropped <= packets_dropped + 16'd1;
      if (pair_drop & (pair_drops != 16'hffff))
        pair_drops <= pair_drops + 16'd1;
      if (swap & (switches != 16'hffff))
        switches <= switches + 16'd1;
    end
  end

  // REGISTER READ
  reg [31:0] read_value;

  always @(*) begin
    case (payload[7:0])
      8'h00:   read_value = 32'h1ca17e01;
      8'h01:   read_value = {14'd0, live_slot, switch_pending, aligned, live_valid, live_context};
      8'h02:   read_value = {17'd0, ref_amp_reg};
      8'h03:   read_value = {17'd0, sosf_seed_reg};
      8'h04:   read_value = {14'd0, scrambler_init_reg};
      8'h05:   read_value = {12'd0, pilot_start_reg};
      8'h06:   read_value = {16'd0, pilot_period_reg};
      8'h07:   read_value = {24'd0, pilot_length_reg};
      8'h08:   read_value = {13'd0, init_tap_reg};
      8'h09:   read_value = {12'd0, init_power_reg};
      8'h0a:   read_value = {16'd0, strobes_replaced};
      8'h0b:   read_value = {16'd0, packets_dropped};
      8'h0c:   read_value = {16'd0, pair_drops};
      8'h0d:   read_value = {16'd0, switches};
      default: read_value = 32'd0;
    endcase
  end

  // SRAM ACCESS
  // These registers reach SRAM pins through the sequencer's mux and take
  // no asynchronous clear. The write data is the payload itself, which
  // holds still while the access waits.
  reg        request_reg;
  reg [2:0]  target_reg;
  reg        write_reg;
  reg [7:0]  address_reg;

  wire is_access = (opcode == PLAN_WRITE) | (opcode == PLAN_READ) | (opcode == BANK_WRITE) | (opcode == BANK_READ);
  wire start_access = executing & packet_ok & is_access;

  always @(posedge clk) begin
    if (!rst_n)
      request_reg <= 1'b0;
    else if (start_access)
      request_reg <= 1'b1;
    else if (access_done)
      request_reg <= 1'b0;
  end

  always @(posedge clk) begin
    if (start_access) begin
      write_reg <= opcode[0];
      case (opcode)
        PLAN_WRITE: begin
          target_reg  <= PLAN_TARGET;
          address_reg <= payload[39:32];
        end
        PLAN_READ: begin
          target_reg  <= PLAN_TARGET;
          address_reg <= payload[7:0];
        end
        BANK_WRITE: begin
          target_reg  <= {1'b0, payload[73:72]};
          address_reg <= payload[71:64];
        end
        default: begin
          target_reg  <= {1'b0, payload[9:8]};
          address_reg <= payload[7:0];
        end
      endcase
    end
  end

  assign access_request = request_reg;
  assign access_target  = target_reg;
  assign access_write   = write_reg;
  assign access_address = address_reg;
  assign access_data    = payload[63:0];

  // ANSWER
  reg        out_valid_reg;
  reg [7:0]  out_data_reg;
  reg        out_last_reg;
  reg [3:0]  answer_left;               // bytes still behind the port register

  wire out_taken = out_valid_reg & cfg_out_tready;
  wire answer_next = (state == ANSWER) & out_taken & (answer_left != 4'd0);
  wire answer_done = (state == ANSWER) & out_taken & (answer_left == 4'd0);
  wire reg_read = executing & packet_ok & (opcode == REG_READ);
  wire answer_start = reg_read | (state == READ_WAIT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_reg <= 1'b0;
      out_data_reg  <= 8'd0;
      out_last_reg  <= 1'b0;
      answer_left   <= 4'd0;
    end else if (answer_start) begin
      out_valid_reg <= 1'b1;
      out_data_reg  <= opcode;
      out_last_reg  <= 1'b0;
      answer_left   <= (opcode == BANK_READ) ? 4'd10 : 4'd5;
    end else if (answer_next) begin
      out_data_reg  <= payload[79:72];
      out_last_reg  <= answer_left == 4'd1;
      answer_left   <= answer_left - 4'd1;
    end else if (answer_done) begin
      out_valid_reg <= 1'b0;
      out_last_reg  <= 1'b0;
    end
  end

  assign cfg_out_tdata  = out_data_reg;
  assign cfg_out_tvalid = out_valid_reg;
  assign cfg_out_tlast  = out_last_reg;

  // PAYLOAD
  // Bytes shift in from the bottom while a packet arrives and shift out
  // at the top while its answer is sent.
  wire payload_enable = parse | reg_read | (state == READ_WAIT) | answer_next;
  wire payload_clock;

  clock_gate payload_gate (
    .clk_in      (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .clk_out     (payload_clock)
  );

  always @(posedge payload_clock) begin
    if (reg_read)
      payload <= {payload[7:0], read_value, 40'd0};
    else if (state == READ_WAIT)
      payload <= (opcode == BANK_READ) ? {payload[15:0], access_read_data} : {payload[7:0], access_read_data[31:0], 40'd0};
    else
      payload <= {payload[71:0], byte_data};
  end

  // SEQUENCE
  always @(*) begin
    state_next = state;
    case (state)
      RECEIVE:
        if (parse & byte_last)
          state_next = EXECUTE;
      EXECUTE:
        if (!packet_ok || opcode == REG_WRITE)
          state_next = RECEIVE;
        else if (opcode == REG_READ)
          state_next = ANSWER;
        else
          state_next = ACCESS;
      ACCESS:
        if (access_done)
          state_next = write_reg ? RECEIVE : READ_WAIT;
      READ_WAIT:
        state_next = ANSWER;
      ANSWER:
        if (answer_done)
          state_next = RECEIVE;
      default:
        state_next = RECEIVE;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= RECEIVE;
    else
      state <= state_next;
  end

endmodule
