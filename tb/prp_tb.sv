// Self-checking testbench of the positioning reference processor prp
module prp_tb;

  import prp_pkg::*;

  localparam string CASES = "tests/cases/bench/";
  localparam int CAPTURES = 5;
  localparam int OCCASION_WORDS = 48;
  localparam int OCCASION_COUNT = 17;

  // Occasions of tests/cases/bench/occasions.hex
  localparam int WORKLOAD_FIRST = 0;
  localparam int WORKLOAD_SECOND = 1;
  localparam int RESET_SMP_LOST = 2;
  localparam int RESET_SMP_AFTER = 3;
  localparam int RESET_CORE_BEFORE = 4;
  localparam int RESET_CORE_AFTER = 5;
  localparam int RESET_HOST = 6;
  localparam int MIDPASS_FIRST = 7;
  localparam int MIDPASS_SECOND = 8;
  localparam int CFG_EVENTS = 9;
  localparam int TX_EPOCH_FIRST = 10;
  localparam int TX_EPOCH_SECOND = 11;
  localparam int TIMEOUT_LATE_CANCEL = 12;
  localparam int PACKETS_OVERWRITE = 13;
  localparam int PACKETS_ACCUMULATE = 14;
  localparam int WORKLOAD_ONE_PEER = 15;
  localparam int WORKLOAD_TWO_PEERS = 16;

  // Opcodes and registers
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_REF_LOAD = 8'h03;
  localparam logic [7:0] OP_PEER_LOAD = 8'h04;
  localparam logic [7:0] OP_ARM = 8'h05;
  localparam logic [7:0] OP_CANCEL = 8'h06;
  localparam logic [7:0] OP_RANGE = 8'h81;
  localparam logic [7:0] OP_LOST = 8'h82;
  localparam logic [7:0] OP_RESET = 8'h83;
  localparam logic [7:0] OP_REGISTER = 8'h84;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CAP_CFG = 8'h01;
  localparam logic [7:0] REG_OCC_CFG = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_CAL_OFFSET = 8'h04;
  localparam logic [7:0] REG_TIMEOUT = 8'h05;
  localparam logic [7:0] REG_HYP_STEP0 = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_OCCASIONS = 8'h11;
  localparam logic [7:0] REG_TIME = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h5052_5001;

  // STATUS fields
  localparam logic [31:0] ST_ARMED = 32'h0000_0001;
  localparam logic [31:0] ST_RUNNING = 32'h0000_0002;
  localparam logic [31:0] ST_REFS_LOCKED = 32'h0000_0004;
  localparam logic [31:0] ST_BUSY = 32'h0000_00F0;

  localparam realtime SMP_PERIOD = 32.552;
  localparam realtime HOST_PERIOD = 10.0;
  localparam realtime FE_DELAY = 14.6;
  localparam realtime HOST_DELAY = 5.0;
  localparam int HOLD_CYCLES = 32;

  // Case data
  logic [31:0] reference_words [0:3*1024-1];
  logic [23:0] capture_samples [0:CAPTURES*PASS_SAMPLES-1];
  logic [31:0] occasion_table [0:OCCASION_COUNT*OCCASION_WORDS-1];

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        fe_valid = 1'b0;
  logic        fe_symbol_start = 1'b0;
  logic        fe_tx_event = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_host_n = 1'b1;
  logic [31:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b0;
  logic        clk_scan = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  prp dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .fe_i            (fe_i),
    .fe_q            (fe_q),
    .fe_valid        (fe_valid),
    .fe_symbol_start (fe_symbol_start),
    .fe_tx_event     (fe_tx_event),
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_n),
    .host_in_data    (host_in_data),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks, with unrelated phases
  realtime core_period = 8.333;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      core_period = requested;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period - core_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0);
      clk_smp = 1'b0;
      #(SMP_PERIOD - SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      clk_host = 1'b1;
      #(HOST_PERIOD / 2.0);
      clk_host = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  // Bookkeeping
  string test = "workload";
  int errors = 0;
  longint unsigned host_cycle = 0;
  longint unsigned smp_edge = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %t: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  logic [31:0] lfsr = 32'h0BAD_F00D;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = lfsr ^ (lfsr << 7);
    return lfsr;
  endfunction

  // Occasion table
  function automatic logic [31:0] occasion_word(input int occasion, input int index);
    return occasion_table[occasion * OCCASION_WORDS + index];
  endfunction

  function automatic int occasion_peers(input int occasion);
    return int'(occasion_word(occasion, 10));
  endfunction

  function automatic int occasion_slot(input int occasion, input int peer);
    return int'(occasion_word(occasion, 2) >> 4 & 3) * 8 + peer;
  endfunction

  // Host model: inbound words, outbound ready and the report checker
  logic [31:0] inbound [$];
  bit          inbound_header [$];
  bit          in_taken = 0;
  int unsigned in_accepted = 0;
  longint unsigned in_last_cycle = 0;
  realtime     in_stall_end = 0;
  realtime     in_last_time = 0;
  bit          in_gaps = 0;
  bit          host_in_reset = 1;
  int          out_mode = 1;
  bit          out_take_one = 0;

  localparam int OUT_STALL = 0;
  localparam int OUT_ALWAYS = 1;
  localparam int OUT_RANDOM = 2;

  // Reset windows in which the port rules below are relaxed
  realtime core_reset_time = 0;
  realtime core_release_time = 0;
  realtime host_release_time = 0;
  bit      core_in_reset = 0;
  bit      checks_on = 0;
  longint unsigned relax_until = 0;
  bit      last_out_valid = 0;
  bit      last_out_ready = 0;
  logic [31:0] last_out_data = '0;

  always begin
    @(posedge clk_host);
    host_cycle++;
    #(HOST_DELAY);
    host_drive();
    #(HOST_PERIOD - HOST_DELAY - 1.0);
    host_sample();
  end

  task automatic host_drive();
    logic [31:0] noise;
    noise = next_random();
    if (in_taken)
      pop_inbound();
    if (host_in_reset) begin
      host_in_valid = 1'b0;
      host_in_data = noise;
    end else if (!host_in_valid && (inbound.size() == 0 || (in_gaps && noise[2:0] == 3'b000))) begin
      host_in_valid = 1'b0;
      host_in_data = noise;
    end else if (inbound.size() > 0) begin
      host_in_valid = 1'b1;
      host_in_data = inbound[0];
    end else begin
      host_in_valid = 1'b0;
      host_in_data = noise;
    end

    case (out_mode)
      OUT_STALL: host_out_ready = out_take_one;
      OUT_ALWAYS: host_out_ready = 1'b1;
      default: host_out_ready = noise[9:8] != 2'b00;
    endcase
    if (host_in_reset)
      host_out_ready = 1'b0;
  endtask

  task automatic pop_inbound();
    void'(inbound.pop_front());
    void'(inbound_header.pop_front());
    in_taken = 0;
    in_accepted++;
  endtask

  // After a reset the host's next word is a header, so the rest of a cut packet is not sent
  task automatic cut_inbound_packet();
    if (in_taken)
      pop_inbound();
    while (inbound.size() > 0 && !inbound_header[0]) begin
      void'(inbound.pop_front());
      void'(inbound_header.pop_front());
    end
  endtask

  // Values 1 ns before the edge decide the transfers at that edge
  task automatic host_sample();
    if (!checks_on)
      return;
    if (scan_out !== '0)
      fail($sformatf("scan_out is %h in functional mode", scan_out));

    if (!rst_host_n) begin
      if (host_in_ready !== 1'b0)
        fail("host_in_ready is high while rst_host_n is asserted");
      if (host_out_valid !== 1'b0)
        fail("host_out_valid is high while rst_host_n is asserted");
    end else if ($realtime < host_release_time + HOLD_CYCLES * HOST_PERIOD && host_in_ready !== 1'b0) begin
      fail("host_in_ready is high within 32 clk_host cycles of rst_host_n ending");
    end

    // The core stays on hold for 32 of its own cycles after its reset, and
    // the inbound port takes nothing while the logic behind it is on hold
    if (rst_core_n && !core_in_reset_window_open() && $realtime < core_release_time + HOLD_CYCLES * core_period
        && host_in_ready !== 1'b0)
      fail("host_in_ready is high within 32 clk_core cycles of rst_core_n ending");
    if (!core_in_reset_window_open() && core_in_reset && host_in_ready !== 1'b0)
      fail("host_in_ready is high while rst_core_n is asserted");

    if (host_in_valid && host_in_ready === 1'b1) begin
      in_taken = 1;
      if (host_cycle > in_last_cycle + 100)
        in_stall_end = $realtime + 1.0;
      in_last_cycle = host_cycle;
      in_last_time = $realtime + 1.0;
    end

    if (rst_host_n && host_cycle > relax_until && last_out_valid && !last_out_ready) begin
      if (host_out_valid !== 1'b1)
        fail("host_out_valid fell before its word was taken");
      else if (host_out_data !== last_out_data)
        fail($sformatf("host_out_data changed from %08x to %08x before it was taken", last_out_data, host_out_data));
    end
    last_out_valid = (host_out_valid === 1'b1);
    last_out_ready = host_out_ready;
    last_out_data = host_out_data;

    if (host_out_valid === 1'b1 && host_out_ready) begin
      busy_time = '{$realtime, $realtime, $realtime};
      out_take_one = 0;
      receive_word(host_out_data);
    end
  endtask

  // The host side sees a core reset through a synchronizer
  function automatic bit core_in_reset_window_open();
    return $realtime < core_reset_time + 5 * HOST_PERIOD;
  endfunction

  // Expected reports
  typedef struct packed {
    logic [7:0]  opcode;
    logic [7:0]  index;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    logic [31:0] mask0;
    logic [31:0] mask1;
    logic        optional;
  } report_t;

  report_t expect_range [$];
  report_t expect_register [$];
  report_t expect_lost [$];
  bit      expect_reset = 0;

  int range_count = 0;
  int register_count = 0;
  int lost_count = 0;
  int reset_count = 0;
  int range_count_at_register = 0;
  int lost_count_at_register = 0;
  logic [31:0] register_value = '0;
  realtime register_header_time = 0;

  realtime last_range_time = 0;

  // LOST reports since the last RESET report, exact until a host reset drops some
  int lost_count_at_reset = 0;
  bit lost_tally_exact = 0;

  // Opcodes of the report headers in the order taken
  logic [7:0] report_order [$];

  // Report parser
  int      parse_remaining = 0;
  int      parse_position = 0;
  report_t parse_current;
  bit      parse_checked = 0;
  bit      pad_allowed = 0;
  bit      padding = 0;
  int      padded = 0;
  int      pad_real_left = 0;

  function automatic logic [31:0] expected_payload(input report_t entry, input int position);
    case (position)
      0: return entry.word0;
      1: return entry.word1;
      2: return entry.word2;
      default: return entry.word3;
    endcase
  endfunction

  task automatic receive_word(input logic [31:0] word);
    if (parse_remaining == 0)
      receive_header(word);
    else
      receive_payload(word);
  endtask

  task automatic receive_header(input logic [31:0] word);
    logic [7:0]  opcode;
    logic [7:0]  index;
    logic [15:0] length;
    opcode = word[31:24];
    index = word[23:16];
    length = word[15:0];
    parse_checked = 1;
    padding = 0;
    pad_allowed = 0;
    parse_current = '0;

    if (expect_reset && opcode != OP_RESET)
      fail($sformatf("report %08x came before the RESET report", word));
    report_order.push_back(opcode);

    case (opcode)
      OP_RESET: begin
        if (word != 32'h8300_0000)
          fail($sformatf("bad RESET header %08x", word));
        if (!expect_reset)
          fail("unexpected RESET report");
        expect_reset = 0;
        reset_count++;
        lost_count_at_reset = lost_count;
        lost_tally_exact = 1;
      end
      OP_LOST: begin
        if (length != 0)
          fail($sformatf("LOST header %08x has a payload", word));
        lost_count++;
        if (expect_lost.size() == 0)
          fail($sformatf("unexpected LOST report, reason %0d", index));
        else begin
          parse_current = expect_lost.pop_front();
          if (index != parse_current.index)
            fail($sformatf("LOST reason %0d, expected %0d", index, parse_current.index));
        end
      end
      OP_REGISTER: begin
        if (length != 1)
          fail($sformatf("REGISTER header %08x has length %0d", word, length));
        register_header_time = $realtime + 1.0;
        while (expect_register.size() > 0 && expect_register[0].optional && expect_register[0].index != index)
          void'(expect_register.pop_front());
        if (expect_register.size() == 0) begin
          fail($sformatf("unexpected REGISTER report %08x", word));
          parse_checked = 0;
        end else begin
          parse_current = expect_register.pop_front();
          if (index != parse_current.index)
            fail($sformatf("REGISTER report of address %02x, expected %02x", index, parse_current.index));
        end
      end
      OP_RANGE: begin
        if (length != 4)
          fail($sformatf("RANGE header %08x has length %0d", word, length));
        while (expect_range.size() > 0 && expect_range[0].optional && expect_range[0].index != index)
          void'(expect_range.pop_front());
        if (expect_range.size() == 0) begin
          fail($sformatf("unexpected RANGE report for slot %0d", index));
          parse_checked = 0;
        end else begin
          parse_current = expect_range.pop_front();
          if (index != parse_current.index)
            fail($sformatf("RANGE report for slot %0d, expected slot %0d", index, parse_current.index));
        end
      end
      default: begin
        fail($sformatf("unknown report header %08x", word));
        parse_checked = 0;
      end
    endcase
    parse_remaining = int'(length);
    parse_position = 0;
    if (parse_remaining == 0)
      finish_report();
  endtask

  task automatic receive_payload(input logic [31:0] word);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = expected_payload(parse_current, parse_position);
    mask = parse_position == 0 && parse_current.opcode == OP_REGISTER ? parse_current.mask0
         : parse_position == 1 && parse_current.opcode == OP_RANGE ? parse_current.mask1 : 32'hFFFF_FFFF;
    if (parse_current.opcode == OP_REGISTER)
      register_value = word;
    if (padding) begin
      padded++;
      if (word != 0)
        fail($sformatf("padding word %08x after a core reset is not 0", word));
    end else if (pad_allowed && pad_real_left == 0 && word != 0) begin
      fail($sformatf("word %08x of a report cut by a core reset is not padding", word));
    end else if (parse_checked && (word & mask) != (expected & mask)) begin
      if (pad_allowed && word == 0) begin
        padding = 1;
        padded++;
      end else
        fail($sformatf("%s report %02x word %0d is %08x, expected %08x (mask %08x)",
                       report_name(parse_current.opcode), parse_current.index, parse_position + 1, word,
                       expected, mask));
    end
    if (pad_real_left > 0)
      pad_real_left--;
    parse_position++;
    parse_remaining--;
    if (parse_remaining == 0)
      finish_report();
  endtask

  task automatic finish_report();
    case (parse_current.opcode)
      OP_RANGE: begin
        range_count++;
        last_range_time = $realtime + 1.0;
      end
      OP_REGISTER: begin
        register_count++;
        range_count_at_register = range_count;
        lost_count_at_register = lost_count;
        if (parse_current.index == REG_OCCASIONS && lost_tally_exact
            && int'(register_value[31:16]) != lost_count - lost_count_at_reset)
          fail($sformatf("REGISTER OCCASIONS counts %0d losses, but %0d LOST reports came before it",
                         register_value[31:16], lost_count - lost_count_at_reset));
      end
      default: ;
    endcase
    pad_allowed = 0;
    padding = 0;
  endtask

  function automatic string report_name(input logic [7:0] opcode);
    case (opcode)
      OP_RANGE: return "RANGE";
      OP_REGISTER: return "REGISTER";
      OP_LOST: return "LOST";
      default: return "RESET";
    endcase
  endfunction

  // Front end: values change 14.6 ns after the clk_smp edge and are registered
  // at the next edge, whose number is the port index used for time stamps
  bit          cap_request = 0;
  bit          cap_active = 0;
  int          cap_capture = 0;
  int          cap_sample = 0;
  bit          cap_gap_taken = 0;
  longint      cap_start_index = 0;
  realtime     cap_end_time = 0;
  int          cap_stop_at = PASS_SAMPLES;
  bit          cap_repeat = 0;
  bit          cap_framed = 0;
  bit          decoys_on = 1;
  int          arms_pending = 0;
  bit          smp_access = 0;
  bit          fe_idle_valid = 1;
  bit          tx_pattern [$];
  longint      tx_index = 0;
  bit          tx_level = 0;

  always begin
    @(posedge clk_smp);
    smp_edge++;
    #(FE_DELAY);
    smp_drive();
  end

  task automatic smp_drive();
    logic [31:0] noise;
    longint index;
    noise = next_random();
    index = longint'(smp_edge) + 1;

    fe_tx_event = 1'b0;
    if (tx_pattern.size() > 0)
      fe_tx_event = tx_pattern.pop_front();
    if (fe_tx_event && !tx_level)
      tx_index = index;
    tx_level = fe_tx_event;

    fe_i = {{6{noise[5]}}, noise[5:0]};
    fe_q = {{6{noise[11]}}, noise[11:6]};
    fe_valid = fe_idle_valid && noise[14:12] != 3'b000;
    fe_symbol_start = decoys_on && noise[22:17] == 6'h3F;

    if (smp_access) begin
      smp_access = 0;
      fe_valid = 1'b1;
      fe_symbol_start = 1'b1;
    end else if (cap_request) begin
      // A symbol start without fe_valid just ahead of the real one
      cap_request = 0;
      cap_active = 1;
      cap_sample = 0;
      cap_gap_taken = 0;
      fe_valid = 1'b0;
      fe_symbol_start = 1'b1;
    end else if (cap_active) begin
      if (cap_sample == 0 && arms_pending > 0)
        arms_pending--;
      if (cap_sample > 0 && gap_due(noise)) begin
        fe_valid = 1'b0;
        fe_i = 12'h7FF;
        fe_q = 12'h800;
        fe_symbol_start = noise[23];
      end else begin
        fe_valid = 1'b1;
        {fe_i, fe_q} = capture_samples[cap_capture * PASS_SAMPLES + cap_sample];
        fe_symbol_start = cap_sample == 0 || (!cap_framed && (cap_sample == 700 || cap_sample == PASS_SAMPLES - 1));
        if (cap_sample == 0)
          cap_start_index = index;
        if (cap_sample == PASS_SAMPLES - 1)
          cap_end_time = $realtime + (SMP_PERIOD - FE_DELAY);
        cap_sample++;
        if (cap_sample >= cap_stop_at && cap_repeat) begin
          cap_sample = 0;
        end else if (cap_sample >= cap_stop_at) begin
          cap_active = 0;
          cap_framed = 0;
          decoys_on = arms_pending == 0;
        end
      end
    end
  endtask

  // Gaps in a capture: after samples 1 and 2046, and now and then
  function automatic bit gap_due(input logic [31:0] noise);
    bit due;
    due = ((cap_sample == 1 || cap_sample == PASS_SAMPLES - 2) && !cap_gap_taken) || noise[31:26] == 6'h3F;
    cap_gap_taken = due;
    return due;
  endfunction

  // Quiet stretches of the ports, after which the top's clock gates are
  // closed. A report word waiting for the host keeps only the host side
  // awake, as long as the waiting reports fit in the outbound FIFO.
  localparam int CORE = 0;
  localparam int HOST = 1;
  localparam int SAMPLE = 2;
  localparam int QUIET_SMP_CYCLES = 128;
  localparam realtime QUIET_TIME = QUIET_SMP_CYCLES * SMP_PERIOD;
  localparam bit [2:0] ALL_DOMAINS = 3'b111;
  localparam bit [2:0] CORE_AND_SAMPLE = 3'b101;

  realtime busy_time [3] = '{0.0, 0.0, 0.0};

  function automatic bit busy(input int domain);
    bit host_words;
    host_words = host_out_valid === 1'b1 || registers_required() > 0 || parse_remaining > 0;
    return !rst_core_n || !rst_smp_n || !rst_host_n || host_in_valid || inbound.size() > 0 || in_taken
        || fe_tx_event || tx_pattern.size() > 0 || arms_pending > 0 || cap_request || cap_active
        || expect_range.size() > 0 || expect_lost.size() > 0 || expect_reset || expect_register.size() > 8
        || (domain == HOST && host_words);
  endfunction

  always @(posedge clk_core)
    for (int domain = CORE; domain <= SAMPLE; domain++)
      if (busy(domain))
        busy_time[domain] = $realtime;

  function automatic bit asleep(input bit [2:0] domains);
    for (int domain = CORE; domain <= SAMPLE; domain++)
      if (domains[domain] && (busy(domain) || $realtime - busy_time[domain] < QUIET_TIME))
        return 0;
    return 1;
  endfunction

  // Time from the edge that takes a READ to the edge that takes its report's header
  task automatic read_latency(inout realtime total);
    wait_inbound();
    send_read(REG_ID, ID_VALUE);
    wait (in_taken);
    wait_registers();
    total += register_header_time - in_last_time;
  endtask

  task automatic wait_asleep(input bit [2:0] domains = ALL_DOMAINS);
    realtime stop;
    stop = $realtime + 4 * QUIET_TIME;
    while (!asleep(domains) && $realtime < stop)
      wait_core(8);
    if (!asleep(domains))
      fail($sformatf("bench: the ports of domains %03b never fell quiet", domains));
  endtask

  // Waiting
  task automatic wait_ns(input realtime amount);
    #(amount);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic wait_smp(input int count);
    repeat (count) @(posedge clk_smp);
    #1;
  endtask

  task automatic wait_host(input int count);
    repeat (count) @(posedge clk_host);
    #1;
  endtask

  task automatic wait_inbound(input realtime limit = 400_000);
    realtime stop;
    stop = $realtime + limit;
    while ((inbound.size() > 0 || in_taken) && $realtime < stop)
      wait_host(1);
    if (inbound.size() > 0)
      fail($sformatf("%0d inbound words not taken (head %08x)", inbound.size(), inbound[0]));
  endtask

  function automatic int registers_required();
    int required;
    required = 0;
    foreach (expect_register[index])
      if (!expect_register[index].optional)
        required++;
    return required;
  endfunction

  function automatic bit reports_pending();
    int required;
    required = 0;
    foreach (expect_range[index])
      if (!expect_range[index].optional)
        required++;
    return required > 0 || registers_required() > 0 || expect_lost.size() > 0 || expect_reset
        || parse_remaining > 0;
  endfunction

  task automatic wait_reports(input realtime limit = 600_000);
    realtime stop;
    stop = $realtime + limit;
    while (reports_pending() && $realtime < stop)
      wait_host(4);
    if (reports_pending())
      fail($sformatf("reports missing: %0d RANGE, %0d REGISTER, %0d LOST%s", expect_range.size(),
                     expect_register.size(), expect_lost.size(), expect_reset ? ", RESET" : ""));
  endtask

  task automatic wait_registers(input realtime limit = 600_000);
    realtime stop;
    stop = $realtime + limit;
    while ((registers_required() > 0 || parse_remaining > 0) && $realtime < stop)
      wait_host(1);
    if (registers_required() > 0)
      fail($sformatf("%0d REGISTER reports missing", registers_required()));
  endtask

  task automatic wait_capture();
    realtime stop;
    stop = $realtime + 100_000;
    while ((cap_request || cap_active) && $realtime < stop)
      wait_smp(1);
    if (cap_active)
      fail("bench: capture did not end");
  endtask

  // Host packets
  task automatic send(input logic [31:0] word, input bit starts = 0);
    inbound.push_back(word);
    inbound_header.push_back(starts);
  endtask

  task automatic send_header(input logic [7:0] opcode, input logic [7:0] index, input int length);
    send(header(opcode, index, length), 1);
  endtask

  function automatic logic [31:0] header(input logic [7:0] opcode, input logic [7:0] index, input int length);
    return {opcode, index, 16'(length)};
  endfunction

  task automatic send_write(input logic [7:0] address, input logic [31:0] values [$]);
    send_header(OP_WRITE, address, values.size());
    foreach (values[index])
      send(values[index]);
  endtask

  task automatic send_write_one(input logic [7:0] address, input logic [31:0] value);
    send_header(OP_WRITE, address, 1);
    send(value);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input bit optional = 0);
    report_t entry;
    entry = '0;
    entry.opcode = OP_REGISTER;
    entry.index = address;
    entry.word0 = value;
    entry.mask0 = mask;
    entry.optional = optional;
    expect_register.push_back(entry);
  endtask

  task automatic send_read(input logic [7:0] address, input logic [31:0] value,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    expect_read(address, value, mask);
    send_header(OP_READ, address, 0);
  endtask

  task automatic send_ref_load(input int peer, input int set);
    send_header(OP_REF_LOAD, 8'(peer), 128);
    for (int word = 0; word < 128; word++)
      send(reference_words[set * 1024 + peer * 128 + word]);
  endtask

  function automatic logic [31:0] reply_delay(input int slot, input int version = 0);
    return 32'h0000_2A40 + 32'(slot) * 32'h0000_0135 + 32'(version) * 32'h0000_0F11;
  endfunction

  task automatic send_peer_load(input int slot, input int version = 0);
    send_header(OP_PEER_LOAD, 8'(slot), 2);
    send(reply_delay(slot, version));
    send(32'hDEAD_0000 | 32'(slot));
  endtask

  task automatic send_arm();
    send_header(OP_ARM, 0, 0);
    arms_pending++;
    decoys_on = 0;
  endtask

  task automatic send_cancel();
    send_header(OP_CANCEL, 0, 0);
  endtask

  // Bench view of the registers, for reading back
  logic [31:0] register_model [0:255];
  int          epoch = 0;
  bit          tx_valid = 0;
  int          bad_packets = 0;
  int          completed = 0;
  int          lost = 0;

  task automatic reset_registers();
    for (int address = 0; address < 256; address++)
      register_model[address] = '0;
    register_model[REG_ID] = ID_VALUE;
    register_model[REG_CAP_CFG] = 32'h4;
    register_model[REG_OCC_CFG] = 32'h8;
    register_model[REG_THRESHOLD] = 32'h40;
    register_model[REG_TIMEOUT] = 32'h40;
    epoch = 0;
    tx_valid = 0;
    bad_packets = 0;
    completed = 0;
    lost = 0;
  endtask

  function automatic logic [31:0] writable_mask(input logic [7:0] address);
    case (address)
      REG_CAP_CFG: return 32'h0000_000F;
      REG_OCC_CFG: return 32'h0000_013F;
      REG_THRESHOLD: return 32'h0000_00FF;
      REG_CAL_OFFSET, REG_TIMEOUT: return 32'h0000_FFFF;
      8'h08, 8'h09, 8'h0A, 8'h0B: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send_write_one(address, value);
    register_model[address] = value & writable_mask(address);
  endtask

  function automatic logic [31:0] status_value(input bit armed = 0, input bit running = 0, input bit refs_locked = 0);
    return {8'(bad_packets), 7'd0, tx_valid, 8'(epoch), 4'd0, 1'b0, refs_locked, running, armed};
  endfunction

  task automatic read_status(input bit armed = 0, input bit running = 0, input bit refs_locked = 0,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    send_read(REG_STATUS, status_value(armed, running, refs_locked), mask);
  endtask

  task automatic read_occasions();
    send_read(REG_OCCASIONS, {16'(lost), 16'(completed)});
  endtask

  // TIME counts clk_smp cycles since rst_smp_n last rose and lags the
  // sample domain by a few of them
  longint smp_release_edge = 0;

  task automatic read_time();
    longint low;
    longint high;
    wait_inbound();
    low = longint'(smp_edge) - smp_release_edge - 12;
    send_read(REG_TIME, 32'h0, 32'h0);
    wait_registers();
    high = longint'(smp_edge) - smp_release_edge;
    if (longint'(register_value) < low || longint'(register_value) > high)
      fail($sformatf("TIME reads %0d, expected %0d to %0d", register_value, low, high));
  endtask

  task automatic read_register(input logic [7:0] address);
    send_read(address, register_model[address]);
  endtask

  // Poll STATUS until the masked bits match
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input realtime limit = 50_000);
    realtime stop;
    stop = $realtime + limit;
    forever begin
      send_read(REG_STATUS, 32'h0, 32'h0);
      wait_registers();
      if ((register_value & mask) == (value & mask))
        break;
      if ($realtime > stop) begin
        fail($sformatf("STATUS stays %08x, waiting for %08x under mask %08x", register_value, value, mask));
        break;
      end
      wait_core(50);
    end
  endtask

  // Occasion setup
  task automatic configure(input int occasion);
    logic [31:0] values [$];
    values = {occasion_word(occasion, 1), occasion_word(occasion, 2), occasion_word(occasion, 3),
              occasion_word(occasion, 4)};
    send_write(REG_CAP_CFG, values);
    for (int index = 0; index < 4; index++)
      register_model[REG_CAP_CFG + index] = values[index] & writable_mask(REG_CAP_CFG + 8'(index));
    values = {occasion_word(occasion, 5), occasion_word(occasion, 6), occasion_word(occasion, 7),
              occasion_word(occasion, 8)};
    send_write(REG_HYP_STEP0, values);
    for (int index = 0; index < 4; index++)
      register_model[REG_HYP_STEP0 + index] = values[index] & 32'hFFFF;
  endtask

  task automatic load_references(input int occasion);
    for (int peer = 0; peer < occasion_peers(occasion); peer++)
      send_ref_load(peer, int'(occasion_word(occasion, 9) >> peer & 1));
  endtask

  task automatic load_peer_state(input int occasion, input int version = 0);
    for (int peer = 0; peer < occasion_peers(occasion); peer++)
      send_peer_load(occasion_slot(occasion, peer), version);
  endtask

  task automatic prepare(input int occasion);
    configure(occasion);
    load_references(occasion);
    load_peer_state(occasion);
  endtask

  // Transmit event: a level pattern starting in the next clk_smp cycle
  task automatic transmit(input bit pattern [$]);
    foreach (pattern[index])
      tx_pattern.push_back(pattern[index]);
    while (tx_pattern.size() > 0)
      wait_smp(1);
    wait_smp(2);
  endtask

  // The sample-domain hold ends within 64 clk_smp cycles of a core or sample
  // reset, and a transmit event during it is ignored
  longint smp_hold_end_edge = 0;

  task automatic transmit_once();
    while (longint'(smp_edge) < smp_hold_end_edge)
      wait_smp(1);
    wait_late_stamp();
    transmit('{1'b1, 1'b1, 1'b1, 1'b0});
    tx_valid = 1;
  endtask

  // A transmit event at any phase, once the sample-domain hold is over
  task automatic transmit_now();
    while (longint'(smp_edge) < smp_hold_end_edge)
      wait_smp(1);
    transmit('{1'b1, 1'b1, 1'b0});
    tx_valid = 1;
  endtask

  // The core takes the stamp three of its edges after the one that follows
  // the stamp's clk_smp edge. Returning 1 ns after the clk_smp edge two
  // before a stamp edge that falls just after a clk_core edge puts that take
  // past the next clk_smp edge, so the stamp must still be held there.
  realtime core_edge_time = 0;
  realtime core_step = 8.333;

  always @(posedge clk_core) begin
    if (core_edge_time > 0)
      core_step = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  task automatic wait_late_stamp();
    realtime stamp_edge;
    realtime phase;
    forever begin
      @(posedge clk_smp);
      #1;
      stamp_edge = $realtime - 1.0 + 2 * SMP_PERIOD;
      phase = stamp_edge - core_edge_time;
      phase = phase - core_step * $floor(phase / core_step);
      if (phase > 0.1 && phase < 0.7)
        break;
    end
  endtask

  // Capture an occasion once the ARM has reached the capture unit
  task automatic start_capture(input int occasion);
    wait_inbound();
    wait_smp(64);
    cap_capture = int'(occasion_word(occasion, 0));
    cap_stop_at = PASS_SAMPLES;
    cap_request = 1;
    while (cap_request || (cap_active && cap_sample == 0))
      wait_smp(1);
  endtask

  task automatic capture(input int occasion);
    start_capture(occasion);
    wait_capture();
  endtask

  // RANGE reports of an occasion, from its results and the stamps as the bench placed them
  task automatic expect_occasion(input int occasion, input longint start_index, input bit stamp_valid,
                                 input logic [7:0] reloaded = '0, input bit optional = 0);
    int peers;
    peers = occasion_peers(occasion);
    for (int peer = 0; peer < peers; peer++) begin
      report_t entry;
      logic [31:0] result;
      logic [31:0] round_trip;
      bit detected;
      bit range_valid;
      result = occasion_word(occasion, 16 + 4 * peer);
      detected = result[31];
      range_valid = detected && stamp_valid;
      round_trip = 32'(64 * (start_index - tx_index)) + 32'(result[11:0]) - (occasion_word(occasion, 4) & 32'hFFFF)
                 - reply_delay(occasion_slot(occasion, peer), int'(reloaded[peer]));
      entry = '0;
      entry.opcode = OP_RANGE;
      entry.index = 8'(occasion_slot(occasion, peer));
      entry.word0 = {detected, range_valid, peer == peers - 1, 1'b0, result[27:26], 2'b00, 8'(epoch), 4'h0,
                     result[11:0]};
      entry.word1 = range_valid ? {round_trip[31], round_trip[31:1]} : 32'h0;
      entry.word2 = occasion_word(occasion, 17 + 4 * peer);
      entry.word3 = occasion_word(occasion, 18 + 4 * peer);
      entry.mask1 = 32'hFFFF_FFFF;
      entry.optional = optional;
      expect_range.push_back(entry);
    end
  endtask

  task automatic expect_lost_report(input int reason);
    report_t entry;
    entry = '0;
    entry.opcode = OP_LOST;
    entry.index = 8'(reason);
    expect_lost.push_back(entry);
  endtask

  // Each reset is asserted between edges and released 1 ns after an edge of its own clock
  task automatic core_reset_assert();
    #(0.37 * core_period);
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_reset_time = $realtime;
    relax_until = host_cycle + 1_000_000;
    // Until the host side learns of the reset, four words may still arrive as themselves
    pad_allowed = parse_remaining > 0;
    pad_real_left = 4;
    cut_inbound_packet();
    expect_range.delete();
    expect_register.delete();
    expect_lost.delete();
    expect_reset = 1;
    reset_registers();
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    smp_hold_end_edge = longint'(smp_edge) + 64;
    #(HOST_PERIOD);
    core_in_reset = 0;
    relax_until = host_cycle + 40;
  endtask

  task automatic host_reset_assert();
    #(0.43 * HOST_PERIOD);
    rst_host_n = 1'b0;
    host_in_reset = 1;
    lost_tally_exact = 0;
    relax_until = host_cycle + 1_000_000;
    inbound.delete();
    inbound_header.delete();
    in_taken = 0;
    parse_remaining = 0;
    expect_register.delete();
    expect_lost.delete();
    foreach (expect_range[index])
      expect_range[index].optional = 1;
  endtask

  // The host offers its next word in the first cycle after the release
  task automatic host_reset_release();
    @(posedge clk_host);
    #1;
    rst_host_n = 1'b1;
    host_release_time = $realtime;
    host_in_reset = 0;
    relax_until = host_cycle + 40;
  endtask

  task automatic host_reset_pulse(input realtime width);
    host_reset_assert();
    #(width);
    rst_host_n = 1'b1;
    host_release_time = $realtime;
    host_in_reset = 0;
    relax_until = host_cycle + 40;
  endtask

  task automatic smp_reset_assert();
    #(0.61 * SMP_PERIOD);
    rst_smp_n = 1'b0;
    cap_active = 0;
    cap_request = 0;
    tx_pattern.delete();
  endtask

  // A symbol start with fe_valid in the first cycle after the release
  task automatic smp_reset_release();
    @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
    smp_release_edge = longint'(smp_edge);
    smp_hold_end_edge = smp_release_edge + 64;
    smp_access = 1;
    epoch++;
    tx_valid = 0;
  endtask

  task automatic power_on();
    // The resets fall only once every reset synchronizer has run a few
    // cycles, so that each asynchronous reset below them sees a falling edge
    reset_registers();
    #200;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_host_n = 1'b0;
    host_in_reset = 1;
    core_in_reset = 1;
    core_reset_time = $realtime;
    checks_on = 1;
    expect_reset = 1;
    wait_smp(4);
    @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
    smp_release_edge = longint'(smp_edge);
    host_reset_release();
    core_reset_release();
    send_read(REG_ID, ID_VALUE);
    read_status();
    read_occasions();
    wait_reports();

    // The sample side shows no end of its reset handshake, so the front end
    // waits well past it before its first transmit event
    wait_smp(100);
  endtask

  // Runs
  task automatic run_workload();
    longint start_first;
    longint start_second;
    realtime end_first;
    realtime first_done;
    realtime second_done;
    realtime release_one;
    realtime release_two;
    int occasion_cycles;
    int passes;

    power_on();
    prepare(WORKLOAD_FIRST);
    load_peer_state(WORKLOAD_SECOND);
    load_peer_state(WORKLOAD_ONE_PEER);
    transmit_once();
    send_arm();
    send_arm();
    send_arm();
    wait_inbound();
    read_status(1, 0, 0, ~ST_BUSY);
    wait_reports();

    // The second capture follows the first, so that it is taken during the first replay
    capture(WORKLOAD_FIRST);
    start_first = cap_start_index;
    end_first = cap_end_time;
    $display("FIGURE workload_start_ns %0d", int'(end_first));
    expect_occasion(WORKLOAD_FIRST, start_first, 1);
    wait_smp(12);
    cap_capture = int'(occasion_word(WORKLOAD_SECOND, 0));
    cap_request = 1;

    // Settings for the second occasion, written while the first replays
    poll_status(ST_RUNNING | ST_ARMED | ST_REFS_LOCKED, ST_RUNNING | ST_ARMED | ST_REFS_LOCKED);
    configure(WORKLOAD_SECOND);
    send_read(REG_HYP_STEP0 + 3, occasion_word(WORKLOAD_SECOND, 8));
    wait_registers();
    if (range_count != 0)
      fail("bench: the first occasion ended before the second one's settings were written");
    wait_capture();
    start_second = cap_start_index;
    expect_occasion(WORKLOAD_SECOND, start_second, 1);

    // A third occasion is armed while both halves are taken. Its frame
    // repeats with a symbol start at its first sample, so that whichever
    // frame it takes once a half is free, it holds the same samples. Its
    // range depends on that frame and is not compared.
    cap_capture = int'(occasion_word(WORKLOAD_ONE_PEER, 0));
    cap_repeat = 1;
    cap_framed = 1;
    cap_request = 1;
    expect_occasion(WORKLOAD_ONE_PEER, 0, 1);
    expect_range[$].mask1 = 32'h0;

    while (range_count < occasion_peers(WORKLOAD_FIRST) && $realtime < end_first + 600_000)
      wait_host(1);
    first_done = last_range_time;
    write_register(REG_OCC_CFG, occasion_word(WORKLOAD_ONE_PEER, 2));
    while (range_count < occasion_peers(WORKLOAD_FIRST) + occasion_peers(WORKLOAD_SECOND)
           && $realtime < first_done + 600_000)
      wait_host(1);
    second_done = last_range_time;
    cap_repeat = 0;
    wait_capture();
    wait_reports();
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    completed = 3;
    read_status();
    read_occasions();
    wait_reports();

    // clk_core cycles from the edge that registers the first occasion's last
    // sample to the edge at which the host takes the last word of its last RANGE report
    occasion_cycles = int'((first_done - end_first) / core_period + 0.5);
    $display("FIGURE occasion_cycles %0d", occasion_cycles);
    $display("second occasion ended %0d clk_core cycles after the first",
             int'((second_done - first_done) / core_period + 0.5));

    // One pass: two occasions of one and two peers, each with a reference load
    // waiting behind it. The load is let go when the last pass has read its
    // last reference, so the difference of the two release times is two peers'
    // passes less one peer's, and the fixed latencies cancel.
    occasion_release(WORKLOAD_ONE_PEER, release_one);
    occasion_release(WORKLOAD_TWO_PEERS, release_two);
    passes = (occasion_peers(WORKLOAD_TWO_PEERS) - occasion_peers(WORKLOAD_ONE_PEER))
           * ((WINDOW_LAGS + LAGS - 1) / LAGS);
    $display("FIGURE pass_cycles %0d", int'((release_two - release_one) / core_period / passes + 0.5));
    $display("occasion cycles over passes: %0d",
             occasion_cycles / (PEERS_MAX * ((WINDOW_LAGS + LAGS - 1) / LAGS)));
  endtask

  // Time from the edge that registers an occasion's last sample to the end
  // of the stall of a reference load waiting behind it. The load is sent once
  // the captured occasion holds the references.
  task automatic occasion_release(input int occasion, output realtime released);
    prepare(occasion);
    send_arm();
    capture(occasion);
    expect_occasion(occasion, cap_start_index, 1);
    poll_status(ST_REFS_LOCKED, ST_REFS_LOCKED);
    send_ref_load(0, int'(occasion_word(occasion, 9) & 1));
    send_read(REG_OCC_CFG, occasion_word(occasion, 2));
    wait_reports();
    released = in_stall_end - cap_end_time;
    if (in_stall_end < cap_end_time)
      fail("bench: the reference load did not wait for the occasion");
    completed++;
  endtask

  task automatic run_idle();
    realtime start;
    power_on();
    prepare(WORKLOAD_FIRST);
    load_peer_state(WORKLOAD_SECOND);
    wait_inbound();
    start = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(start));
    wait_ns(100_000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    read_status();
    read_occasions();
    read_register(REG_OCC_CFG);
    read_register(REG_HYP_STEP0 + 2);
    wait_reports();
    wake_from_idle();
    wake_in_traffic();
  endtask

  // Each wake-up event arrives after the core has slept
  localparam int LATENCY_READS = 8;
  realtime asleep_latency = 0;

  task automatic wake_from_idle();
    // A READ from sleep waits for the core's warm-up. The added cycles spread
    // the READs over the phases of the two clocks.
    for (int count = 0; count < LATENCY_READS; count++) begin
      wait_asleep();
      wait_core(count);
      read_latency(asleep_latency);
    end

    // A write and its read-back are the first access
    wait_asleep();
    write_register(REG_TIMEOUT, 32'h0);
    read_register(REG_TIMEOUT);
    wait_reports();

    wait_asleep();
    read_time();

    // The host takes report words one at a time, the core sleeping between them
    out_mode = OUT_STALL;
    wait_asleep();
    read_register(REG_OCC_CFG);
    read_register(REG_TIMEOUT);
    wait_inbound();
    for (int word = 0; word < 4; word++) begin
      wait_asleep(CORE_AND_SAMPLE);
      out_take_one = 1;
      while (out_take_one)
        wait_host(1);
    end
    out_mode = OUT_ALWAYS;
    read_register(REG_ID);
    wait_reports();

    // Transmit event, then an ARM, each from sleep
    prepare(TX_EPOCH_FIRST);
    wait_asleep();
    transmit_once();
    wait_asleep();
    read_status();
    wait_reports();
    wait_asleep();
    send_arm();

    // With TIMEOUT 0 the core sleeps through the capture, and the full half wakes it
    start_capture(TX_EPOCH_FIRST);
    wait_capture();
    expect_occasion(TX_EPOCH_FIRST, cap_start_index, 1);
  endtask

  // The same events while the occasion from wake_from_idle replays. A
  // transmit event in the replay is used by the next occasion only.
  task automatic wake_in_traffic();
    int ranges_before;
    realtime awake_latency;
    awake_latency = 0;
    ranges_before = range_count;
    poll_status(ST_RUNNING, ST_RUNNING);
    transmit_now();
    write_register(REG_HYP_STEP0 + 1, occasion_word(TX_EPOCH_SECOND, 6));
    read_register(REG_HYP_STEP0 + 1);
    wait_registers();
    read_time();

    out_mode = OUT_STALL;
    read_register(REG_CAL_OFFSET);
    wait_inbound();
    for (int word = 0; word < 2; word++) begin
      wait_core(200);
      out_take_one = 1;
      while (out_take_one)
        wait_host(1);
    end
    out_mode = OUT_ALWAYS;
    wait_registers();

    // The same READ while the core is awake and warm, three clk_core cycles sooner
    for (int count = 0; count < LATENCY_READS; count++) begin
      wait_core(150 + count);
      read_latency(awake_latency);
    end
    $display("READ latency %0.1f ns from sleep, %0.1f ns awake", asleep_latency / LATENCY_READS,
             awake_latency / LATENCY_READS);
    if ((asleep_latency - awake_latency) / LATENCY_READS < 1.5 * core_period)
      fail($sformatf("a READ from sleep is answered only %0.1f ns later than one while the core is awake",
                     (asleep_latency - awake_latency) / LATENCY_READS));
    if (range_count != ranges_before)
      fail("bench: the occasion ended before the wake-ups in its replay");

    // Loads sent during a replay pile up in the inbound FIFO behind the
    // peer-state load and reach replay in a burst once the occasion is done.
    // The next occasion must still be replayed from its own half. The second
    // round queues one word more.
    for (int round = 0; round < 2; round++) begin
      int occasion;
      occasion = round == 0 ? TX_EPOCH_SECOND : TX_EPOCH_FIRST;
      send_peer_load(occasion_slot(occasion, 0));
      if (round == 1)
        send_read(REG_ID, ID_VALUE);
      send_ref_load(0, 0);
      wait_reports();
      completed++;

      send_arm();
      capture(occasion);
      expect_occasion(occasion, cap_start_index, 1);
      poll_status(ST_RUNNING, ST_RUNNING);
    end
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();
  endtask

  // Each reset first while the core sleeps, then in the core's warm-up
  // after a host word, at three delays from the edge that took the word
  localparam int RESET_CORE_KIND = 0;
  localparam int RESET_SMP_KIND = 1;
  localparam int RESET_HOST_KIND = 2;

  task automatic wake_resets(input int kind);
    realtime delays [3] = '{26.0, 34.0, 42.0};
    realtime lag;

    // The reset tasks assert their reset a fraction of a period late
    lag = kind == RESET_CORE_KIND ? 0.37 * core_period : kind == RESET_SMP_KIND ? 0.61 * SMP_PERIOD
        : 0.43 * HOST_PERIOD;
    for (int attempt = 0; attempt < 4; attempt++) begin
      write_register(REG_THRESHOLD, 32'h33 + 32'(attempt));
      if (kind == RESET_CORE_KIND) begin
        smp_reset_assert();
        wait_smp(2);
        smp_reset_release();
      end else if (kind == RESET_SMP_KIND) begin
        transmit_now();
      end
      read_status();
      wait_reports();
      wait_asleep();

      if (attempt > 0) begin
        send_read(REG_THRESHOLD, register_model[REG_THRESHOLD]);
        wait (in_taken);
        wait_ns(1.0 + delays[attempt - 1] - lag);
      end

      case (kind)
        RESET_CORE_KIND: begin
          core_reset_assert();
          wait_core(12);
          core_reset_release();
        end
        RESET_SMP_KIND: begin
          smp_reset_assert();
          wait_smp(3);
          smp_reset_release();
        end
        default: begin
          host_reset_assert();
          if (attempt > 0)
            expect_read(REG_THRESHOLD, register_model[REG_THRESHOLD], 32'hFFFF_FFFF, 1);
          wait_host(5);
          send_read(REG_ID, ID_VALUE);
          host_reset_release();
        end
      endcase

      read_register(REG_THRESHOLD);
      read_status();
      wait_reports();
      read_time();
    end

    // Host resets shorter than a clk_host cycle, at three phases, while
    // reports wait in the outbound FIFO. The waiting reports are dropped.
    if (kind == RESET_HOST_KIND) begin
      for (int pulse = 0; pulse < 3; pulse++) begin
        out_mode = OUT_STALL;
        read_register(REG_THRESHOLD);
        read_register(REG_OCC_CFG);
        read_register(REG_CAL_OFFSET);
        wait_inbound();
        wait_core(100);
        out_take_one = 1;
        while (out_take_one)
          wait_host(1);
        wait_ns(3.0 * pulse);
        host_reset_pulse(2.0);
        send_read(REG_ID, ID_VALUE);
        out_mode = OUT_ALWAYS;
        wait_reports();
      end
    end
  endtask

  task automatic run_reset_smp();
    int registers_before;
    power_on();
    prepare(RESET_SMP_LOST);
    load_peer_state(RESET_SMP_AFTER);
    transmit_once();
    send_arm();
    capture(RESET_SMP_LOST);
    poll_status(ST_RUNNING, ST_RUNNING);

    // A reference load waits behind the occasion, with a read behind it
    send_ref_load(1, 0);
    send_read(REG_ID, ID_VALUE);
    registers_before = register_count;
    wait_core(3000);
    if (register_count != registers_before)
      fail("the read behind a waiting reference load was answered during the occasion");
    expect_lost_report(2);

    smp_reset_assert();
    wait_smp(3);
    smp_reset_release();
    lost++;
    wait_reports();
    if (lost_count_at_register != 1)
      fail("the read behind the waiting reference load was answered before the LOST report");
    read_status();
    read_occasions();
    wait_reports();

    // The register keeps shift 3, which capture must get again
    write_register(REG_OCC_CFG, occasion_word(RESET_SMP_AFTER, 2));
    send_arm();
    capture(RESET_SMP_AFTER);
    expect_occasion(RESET_SMP_AFTER, cap_start_index, 0);
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();
    wake_resets(RESET_SMP_KIND);
  endtask

  task automatic run_reset_core();
    int payload_before;
    longint start;

    // Reset in the middle of an inbound reference load, after which the host starts over with a header
    power_on();
    write_register(REG_THRESHOLD, 32'h33);
    send_ref_load(2, 2);
    payload_before = in_accepted;
    while (in_accepted < payload_before + 41)
      wait_host(1);
    core_reset_assert();
    wait_core(12);
    core_reset_release();
    send_read(REG_STATUS, 32'h0);
    read_register(REG_THRESHOLD);

    // A transmit event in the sample-domain hold that follows is ignored
    transmit('{1'b1, 1'b1, 1'b0});
    wait_smp(64);
    read_status();
    wait_reports();

    // Reset while the host holds part of a report and the next occasion replays
    prepare(RESET_CORE_BEFORE);
    load_peer_state(RESET_CORE_AFTER);
    transmit_once();
    send_arm();
    send_arm();
    out_mode = OUT_STALL;
    capture(RESET_CORE_BEFORE);
    start = cap_start_index;
    expect_occasion(RESET_CORE_BEFORE, start, 1);
    wait_smp(8);
    cap_capture = int'(occasion_word(RESET_CORE_BEFORE, 0));
    cap_request = 1;
    wait_capture();
    send_read(REG_OCCASIONS, 32'h1);
    wait_core(2500);
    for (int word = 0; word < 2; word++) begin
      out_take_one = 1;
      while (out_take_one)
        wait_host(1);
    end
    core_reset_assert();
    wait_core(6);
    fork
      core_reset_release();
      begin
        @(posedge clk_smp);
        wait_ns(2.0);
        smp_access = 1;
      end
    join
    send_read(REG_ID, ID_VALUE);

    // The host takes the rest only once the reset handshake is long over
    wait_core(400);
    out_mode = OUT_ALWAYS;
    wait_reports();
    if (padded < 2)
      fail($sformatf("%0d zero words padded the cut RANGE report", padded));

    // Everything loads again after the reset
    prepare(RESET_CORE_AFTER);
    transmit_once();
    send_arm();
    capture(RESET_CORE_AFTER);
    expect_occasion(RESET_CORE_AFTER, cap_start_index, 1);
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();

    // A core reset while the host takes a RANGE report at full rate, just
    // after its header. The rest of the report is real words, then zero words.
    load_peer_state(RESET_CORE_AFTER);
    send_arm();
    capture(RESET_CORE_AFTER);
    expect_occasion(RESET_CORE_AFTER, cap_start_index, 1);
    padded = 0;
    while (!(parse_remaining == 4 && parse_current.opcode == OP_RANGE))
      wait_host(1);
    core_reset_assert();
    wait_core(12);
    core_reset_release();
    read_status();
    wait_reports();
    $display("%0d zero words padded the RANGE report cut at full rate", padded);
    short_core_resets();
    wake_resets(RESET_CORE_KIND);
  endtask

  // Core resets of one to three cycles early, midway and late in the first
  // pass of a replay, which starts about 20 cycles after the capture ends.
  // The ports show the RESET report and registers at their reset values, and
  // the next occasion runs as usual.
  task automatic short_core_resets();
    realtime reset_at;
    for (int width = 1; width <= 3; width++) begin
      prepare(RESET_CORE_AFTER);
      send_arm();
      capture(RESET_CORE_AFTER);
      reset_at = cap_end_time + (20 + 250 + 750 * (width - 1)) * core_period;
      if (reset_at > $realtime)
        wait_ns(reset_at - $realtime);
      core_reset_assert();
      wait_core(width - 1);
      core_reset_release();

      // A word offered before the host side learns of the reset would be lost
      if (core_reset_time + 5 * HOST_PERIOD > $realtime)
        wait_ns(core_reset_time + 5 * HOST_PERIOD - $realtime);
      for (int address = 1; address <= 5; address++)
        read_register(8'(address));
      for (int index = 0; index < 4; index++)
        read_register(REG_HYP_STEP0 + 8'(index));
      read_status();
      read_occasions();
      wait_reports();
    end

    prepare(RESET_CORE_AFTER);
    transmit_once();
    send_arm();
    capture(RESET_CORE_AFTER);
    expect_occasion(RESET_CORE_AFTER, cap_start_index, 1);
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();
  endtask

  task automatic run_reset_host();
    int accepted;

    // Reset in the middle of an inbound reference load, then a header in the first cycle
    power_on();
    prepare(RESET_HOST);
    wait_inbound();
    send_ref_load(0, 2);
    accepted = in_accepted;
    while (in_accepted < accepted + 50)
      wait_host(1);
    host_reset_assert();
    wait_host(5);
    send_read(REG_ID, ID_VALUE);
    host_reset_release();
    wait_reports();
    send_ref_load(0, 0);

    // Reset with reports waiting in the outbound FIFO
    out_mode = OUT_STALL;
    for (int address = 1; address <= 5; address++)
      read_register(8'(address));
    read_register(REG_HYP_STEP0);
    wait_inbound();
    wait_core(400);
    for (int word = 0; word < 3; word++) begin
      out_take_one = 1;
      while (out_take_one)
        wait_host(1);
    end
    host_reset_assert();
    wait_host(3);
    read_status();
    out_mode = OUT_ALWAYS;
    host_reset_release();
    wait_reports();

    // Reset while RANGE reports are being taken
    transmit_once();
    send_arm();
    out_mode = OUT_RANDOM;
    capture(RESET_HOST);
    expect_occasion(RESET_HOST, cap_start_index, 1);
    while (range_count == 0 || parse_remaining != 2)
      wait_host(1);
    host_reset_assert();
    wait_host(4);
    send_read(REG_ID, ID_VALUE);
    host_reset_release();
    wait_reports();
    wait_core(2000);
    completed++;
    read_status();
    read_occasions();
    wait_reports();
    out_mode = OUT_ALWAYS;
    wake_resets(RESET_HOST_KIND);
  endtask

  task automatic run_midpass();
    int ranges_before;
    logic [31:0] hypotheses [$];

    power_on();
    prepare(MIDPASS_FIRST);
    transmit_once();
    send_arm();
    capture(MIDPASS_FIRST);
    expect_occasion(MIDPASS_FIRST, cap_start_index, 1);
    poll_status(ST_RUNNING | ST_REFS_LOCKED, ST_RUNNING | ST_REFS_LOCKED);
    wait_core(500);

    // Hypotheses take effect in the register at once, references and peer state wait
    ranges_before = range_count;
    hypotheses = {occasion_word(MIDPASS_SECOND, 5), occasion_word(MIDPASS_SECOND, 6),
                  occasion_word(MIDPASS_SECOND, 7), occasion_word(MIDPASS_SECOND, 8)};
    send_write(REG_HYP_STEP0, hypotheses);
    for (int index = 0; index < 4; index++)
      register_model[REG_HYP_STEP0 + index] = hypotheses[index] & 32'hFFFF;
    read_register(REG_HYP_STEP0);
    read_register(REG_HYP_STEP0 + 3);
    wait_registers();
    if (range_count != ranges_before)
      fail("bench: the occasion ended before the hypotheses were written");
    load_references(MIDPASS_SECOND);
    read_status(0, 0, 0, ~(ST_BUSY | ST_RUNNING | ST_ARMED));
    send_peer_load(occasion_slot(MIDPASS_SECOND, 0), 1);
    read_status(0, 0, 0, ~(ST_BUSY | ST_RUNNING));
    send_arm();
    wait_registers();
    if (range_count_at_register != occasion_peers(MIDPASS_FIRST))
      fail("a read behind a waiting peer-state load was answered before the last RANGE report");
    completed++;

    capture(MIDPASS_SECOND);
    expect_occasion(MIDPASS_SECOND, cap_start_index, 1, 8'b0000_0001);
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();
    run_held_reports(0);
    run_held_reports(1);
  endtask

  // Two captured occasions wait while the host holds up the reports of the
  // one before them, so that both halves are full when replay is free again.
  // They must be replayed in capture order. The first is captured during the
  // replay before them, or with late set after its passes like the second.
  // A cancel and then a read, made while the reports wait, are reported in
  // that order.
  task automatic run_held_reports(input bit late);
    longint start_first;
    longint start_second;
    int lost_before;
    int registers_before;
    int ranges_before;
    realtime released;

    prepare(MIDPASS_FIRST);
    load_peer_state(TX_EPOCH_FIRST);
    transmit_once();
    send_arm();
    send_arm();
    send_arm();
    capture(MIDPASS_FIRST);
    expect_occasion(MIDPASS_FIRST, cap_start_index, 1);
    poll_status(ST_RUNNING, ST_RUNNING);
    released = $realtime + occasion_peers(MIDPASS_FIRST) * ((WINDOW_LAGS + LAGS - 1) / LAGS) * 2200 * core_period;

    // Settings of the next two, then reports that fill the outbound FIFO
    write_register(REG_OCC_CFG, occasion_word(TX_EPOCH_FIRST, 2));
    out_mode = OUT_STALL;
    for (int address = 1; address <= 5; address++)
      read_register(8'(address));
    for (int index = 0; index < 3; index++)
      read_register(REG_HYP_STEP0 + 8'(index));
    registers_before = register_count;
    ranges_before = range_count;

    if (late && released > $realtime)
      wait_ns(released - $realtime);
    capture(TX_EPOCH_FIRST);
    start_first = cap_start_index;
    if (released > $realtime)
      wait_ns(released - $realtime);
    capture(TX_EPOCH_SECOND);
    start_second = cap_start_index;
    expect_occasion(TX_EPOCH_FIRST, start_first, 1);
    expect_occasion(TX_EPOCH_SECOND, start_second, 1);

    // The LOST report of the cancel is due within one timeout unit
    lost_before = lost_count;
    send_arm();
    send_cancel();
    expect_lost_report(1);
    lost++;
    wait_inbound();
    arms_pending = 0;
    wait_core(1024 + 100);
    send_read(REG_ID, ID_VALUE);
    wait_inbound();
    wait_core(100);
    if (register_count != registers_before || range_count != ranges_before)
      fail("bench: the host did not hold up the reports");

    out_mode = OUT_ALWAYS;
    wait_reports();
    if (lost_count_at_register != lost_before + 1)
      fail("the read made after a cancel was answered before its LOST report");
    completed += 3;
    read_status();
    read_occasions();
    wait_reports();
  endtask

  task automatic run_cfg_events();
    longint first_edge;

    power_on();
    prepare(CFG_EVENTS);
    wait_inbound();

    // One long level, then rises two clk_smp cycles apart: the last one is the stamp
    transmit('{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0});
    first_edge = tx_index;
    wait_smp(40);
    transmit('{1'b1, 1'b0, 1'b1, 1'b0});
    if (tx_index <= first_edge)
      fail("bench: the second transmit pattern was not seen");
    tx_valid = 1;

    // Two capture settings and an ARM in consecutive words
    send_write_one(REG_CAP_CFG, 32'h2);
    send_write_one(REG_CAP_CFG, occasion_word(CFG_EVENTS, 1));
    send_arm();
    read_register(REG_CAP_CFG);
    capture(CFG_EVENTS);
    expect_occasion(CFG_EVENTS, cap_start_index, 1);
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();
  endtask

  task automatic run_tx_epoch();
    in_gaps = 1;
    power_on();
    prepare(TX_EPOCH_FIRST);
    wait_inbound();

    // Transmit while nothing is armed
    wait_smp(100);
    transmit_once();
    wait_smp(300);
    read_status();
    wait_reports();
    send_arm();
    capture(TX_EPOCH_FIRST);
    expect_occasion(TX_EPOCH_FIRST, cap_start_index, 1);
    wait_reports();
    completed++;

    // A sample-domain reset between the transmit event and the next occasion
    smp_reset_assert();
    wait_smp(2);
    smp_reset_release();
    wait_smp(40);
    read_status();
    wait_reports();
    send_arm();
    capture(TX_EPOCH_SECOND);
    expect_occasion(TX_EPOCH_SECOND, cap_start_index, 0);
    wait_reports();
    completed++;

    // A fresh stamp in the new epoch
    transmit_once();
    wait_smp(100);
    read_status();
    send_arm();
    capture(TX_EPOCH_SECOND);
    expect_occasion(TX_EPOCH_SECOND, cap_start_index, 1);
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();

    // Sample-domain resets until the epoch wraps, read at each power of two
    // and on both sides of the wrap
    for (int count = 0; count < 256; count++) begin
      smp_reset_assert();
      wait_smp(2);
      smp_reset_release();
      wait_smp(70);
      if ((epoch & (epoch - 1)) % 256 == 0 || epoch % 256 == 255) begin
        read_status();
        wait_reports();
      end
    end
  endtask

  task automatic run_timeout();
    realtime armed_at;
    realtime lost_at;

    power_on();
    prepare(TIMEOUT_LATE_CANCEL);
    write_register(REG_TIMEOUT, 32'h2);
    transmit_once();
    wait_inbound();

    // Timeout, with a reference load and a read behind the armed occasion.
    // Neither waits for an occasion that has not captured.
    decoys_on = 0;
    send_arm();
    wait_inbound();
    armed_at = in_last_time;
    send_ref_load(0, 0);
    send_read(REG_ID, ID_VALUE);
    expect_lost_report(0);
    wait_registers();
    if (lost_count != 0)
      fail("the read behind a reference load was answered only after the timeout of an armed occasion");
    while (lost_count == 0 && $realtime < armed_at + 100_000)
      wait_host(1);
    lost_at = $realtime;
    // Armed for longer than two units, and at most one unit of counting granularity later
    if (lost_at < armed_at + 2048 * core_period || lost_at > armed_at + (3072 + 256) * core_period)
      fail($sformatf("LOST after %0d clk_core cycles with TIMEOUT 2", int'((lost_at - armed_at) / core_period)));
    lost++;
    arms_pending = 0;
    wait_reports();
    read_status();
    read_occasions();
    wait_reports();

    // Cancel before the capture, with a load and a read behind it
    write_register(REG_TIMEOUT, 32'h0);
    send_arm();
    send_cancel();
    send_ref_load(0, 0);
    read_status();
    expect_lost_report(1);
    lost++;
    wait_reports();
    arms_pending = 0;

    // Cancel in the middle of a capture: nothing is replayed
    send_arm();
    wait_inbound();
    wait_smp(64);
    cap_capture = int'(occasion_word(TIMEOUT_LATE_CANCEL, 0));
    cap_request = 1;
    while (cap_sample < 1000)
      wait_smp(1);
    send_cancel();
    expect_lost_report(1);
    lost++;
    wait_capture();
    arms_pending = 0;
    wait_reports();
    wait_ns(45_000);
    read_occasions();
    wait_reports();

    // Cancel after the capture completed: the occasion runs on
    send_arm();
    capture(TIMEOUT_LATE_CANCEL);
    expect_occasion(TIMEOUT_LATE_CANCEL, cap_start_index, 1);
    send_cancel();
    wait_reports();
    completed++;
    read_status();
    read_occasions();
    wait_reports();

    // Cancel against the last sample of a capture, the sample coming one
    // clk_smp cycle earlier at each try. The cancel wins while it reaches the
    // capture unit first, and the first try that it loses must be replayed
    // with no LOST report, also when the two meet in the same cycle.
    fe_idle_valid = 0;
    for (int delay = 8; delay >= 0; delay--) begin
      int lost_before;
      int ranges_before;
      realtime stop;
      send_arm();
      wait_inbound();
      wait_smp(64);
      cap_capture = int'(occasion_word(TIMEOUT_LATE_CANCEL, 0));
      cap_stop_at = PASS_SAMPLES - 1;
      cap_request = 1;
      wait_capture();
      lost_before = lost_count;
      ranges_before = range_count;
      expect_lost_report(1);
      expect_occasion(TIMEOUT_LATE_CANCEL, cap_start_index, 1, '0, 1);
      send_cancel();
      wait_inbound();
      wait_smp(delay);
      cap_stop_at = PASS_SAMPLES;
      cap_active = 1;
      wait_capture();

      stop = $realtime + 300_000;
      while (lost_count == lost_before && range_count == ranges_before && $realtime < stop)
        wait_host(4);
      if (range_count > ranges_before) begin
        $display("the capture completed ahead of a cancel with the last sample %0d clk_smp cycles later", delay);
        if (delay == 8)
          fail("bench: the cancel never reached the capture unit ahead of the last sample");
        expect_lost.delete();
        completed++;
        break;
      end
      if (lost_count == lost_before)
        fail("neither LOST nor RANGE after a cancel at the end of a capture");
      else
        lost++;
      expect_range.delete();
      if (delay == 0)
        fail("bench: the capture never completed ahead of the cancel");
    end
    arms_pending = 0;
    fe_idle_valid = 1;
    wait_ns(100_000);
    read_status();
    read_occasions();
    wait_reports();
  endtask

  // With TIMEOUT 0 and no symbol start from the front end, a CANCEL must
  // still reach the core behind a load and behind more ARMs than capture keeps
  task automatic run_losses();
    power_on();
    write_register(REG_TIMEOUT, 32'h0);
    wait_inbound();
    decoys_on = 0;
    cancel_behind_load(OP_REF_LOAD);
    cancel_behind_load(OP_PEER_LOAD);
    for (int arms = 1; arms <= 5; arms++)
      cancel_behind_arms(arms);

    // The ARM beyond 255 pending arms is dropped and counted
    cancel_behind_arms(256);
    read_occasions();
    wait_reports();

    // A READ placed a step later each time behind a CANCEL of three arms
    for (int filler = 12; filler < 36; filler++)
      cancel_burst(filler);
    read_status();
    read_occasions();
    wait_reports();

    prepare(RESET_SMP_LOST);
    wait_inbound();
    for (int delay = 0; delay < 40; delay += 8)
      reset_burst(delay);
    range_behind_losses();
    read_status();
    read_occasions();
    wait_reports();
  endtask

  // Neither load waits for an armed occasion that has not captured
  task automatic cancel_behind_load(input logic [7:0] opcode);
    string name;
    name = opcode == OP_REF_LOAD ? "REF_LOAD" : "PEER_LOAD";
    send_arm();
    if (opcode == OP_REF_LOAD)
      send_ref_load(1, 0);
    else
      send_peer_load(2);
    send_cancel();
    expect_lost_report(1);
    lost++;
    wait_inbound(60_000);
    wait_reports(100_000);
    if (inbound.size() > 0)
      fail($sformatf("a CANCEL behind an ARM and a %s never reached the core", name));
    arms_pending = 0;
  endtask

  // The READ ahead of the CANCEL is answered before its LOST reports
  task automatic cancel_behind_arms(input int arms);
    int lost_before;
    int pending;
    pending = arms > 255 ? 255 : arms;
    repeat (arms)
      send_arm();
    bad_packets += arms - pending;
    read_status(1, 0, 0, ~ST_BUSY);
    send_cancel();
    repeat (pending)
      expect_lost_report(1);
    lost += pending;
    lost_before = lost_count;
    wait_inbound(60_000);
    wait_reports(100_000);
    if (registers_required() > 0 || expect_lost.size() > 0)
      fail($sformatf("the READ and CANCEL behind %0d ARM packets did not act", arms));
    else if (lost_count_at_register != lost_before)
      fail($sformatf("the READ ahead of a CANCEL of %0d arms was answered after a LOST report", arms));
    arms_pending = 0;
  endtask

  // The READ may come before or after the losses, but the REGISTER report
  // must not come between their LOST reports
  task automatic cancel_burst(input int filler);
    int first;
    logic [31:0] unused [$];
    repeat (3)
      send_arm();
    send_cancel();
    unused = {};
    repeat (filler)
      unused.push_back(32'h0);
    if (filler > 0)
      send_write(8'hC0, unused);
    send_read(REG_OCCASIONS, 32'h0, 32'h0000_FFFF);
    repeat (3)
      expect_lost_report(1);
    lost += 3;
    first = report_order.size();
    wait_inbound(60_000);
    wait_reports(100_000);
    check_burst(first, 3, $sformatf("a CANCEL of three arms, READ %0d words behind it", filler));
    arms_pending = 0;
  endtask

  // The LOST reports of one event leave together
  task automatic check_burst(input int first, input int losses, input string text);
    int seen;
    int last;
    seen = 0;
    last = -1;
    for (int index = first; index < report_order.size(); index++)
      if (report_order[index] == OP_LOST) begin
        if (seen > 0 && index != last + 1)
          fail($sformatf("%s report between the LOST reports of %s", report_name(report_order[last + 1]), text));
        seen++;
        last = index;
      end
    if (seen != losses)
      fail($sformatf("%0d LOST reports after %s, expected %0d", seen, text, losses));
  endtask

  // A CANCEL loses two pending arms while the host holds the reports and the
  // occasion captured ahead of them replays. Its RANGE report is queued after
  // both losses and must leave after both LOST reports.
  task automatic range_behind_losses();
    int first;
    int last_lost;
    prepare(RESET_CORE_AFTER);
    send_arm();
    send_arm();
    send_arm();
    capture(RESET_CORE_AFTER);
    expect_occasion(RESET_CORE_AFTER, cap_start_index, tx_valid);
    out_mode = OUT_STALL;
    for (int count = 0; count < 9; count++)
      send_read(REG_ID, ID_VALUE);
    send_cancel();
    repeat (2)
      expect_lost_report(1);
    lost += 2;
    first = report_order.size();
    wait_inbound();
    arms_pending = 0;
    wait_core(occasion_peers(RESET_CORE_AFTER) * ((WINDOW_LAGS + LAGS - 1) / LAGS) * 2200 + 4000);
    if (report_order.size() != first)
      fail("bench: the host did not hold up the reports");
    out_mode = OUT_ALWAYS;
    wait_reports();
    completed++;
    check_burst(first, 2, "a CANCEL while the host held the reports");
    last_lost = -1;
    for (int index = first; index < report_order.size(); index++)
      if (report_order[index] == OP_LOST)
        last_lost = index;
    for (int index = first; index < last_lost; index++)
      if (report_order[index] == OP_RANGE)
        fail("a RANGE report queued after two losses left ahead of one of their LOST reports");
  endtask

  // A sample reset loses a replaying occasion and two pending arms while a
  // READ waits behind a peer-state load that the replay holds up. The host
  // holds the reports of nine READs made before it and starts taking words a
  // step later each time.
  task automatic reset_burst(input int delay);
    int first;
    int registers_before;
    send_arm();
    send_arm();
    send_arm();
    capture(RESET_SMP_LOST);
    poll_status(ST_RUNNING, ST_RUNNING);
    out_mode = OUT_STALL;
    for (int count = 0; count < 9; count++)
      send_read(REG_ID, ID_VALUE);
    send_peer_load(6);
    send_read(REG_OCCASIONS, {16'(lost + 3), 16'(completed)});
    registers_before = register_count;
    wait_core(600);
    if (register_count != registers_before)
      fail("bench: the host did not hold up the reports");
    repeat (3)
      expect_lost_report(2);
    lost += 3;
    first = report_order.size();

    smp_reset_assert();
    wait_core(delay);
    out_mode = OUT_ALWAYS;
    wait_smp(3);
    smp_reset_release();
    arms_pending = 0;
    decoys_on = 0;
    wait_reports(100_000);
    check_burst(first, 3, $sformatf("a sample reset, the host taking reports %0d clk_core cycles later", delay));
  endtask

`ifdef PRP_TB_PROBE
  // rst_smp_n clears the Gray copy of the time base in many bits at once, and
  // in silicon the core-side synchronizers can take a mix of old and new bits
  // one cycle before the sample hold rises. No RTL simulation shows it, so we
  // force such a mix and step a READ of TIME across the cycle that follows.
  localparam logic [31:0] TIME_READ = 32'h0212_0000;

  int probe_hold_edges = 0;
  int probe_window_hits = 0;

  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    binary = gray;
    for (int level = 0; level < 5; level++)
      binary = binary ^ (binary >> (1 << level));
    return binary;
  endfunction

  // Core edges from the fall of rst_smp_n to the one at which the hold is seen
  task automatic probe_hold_latency();
    smp_reset_assert();
    probe_hold_edges = 0;
    while (dut.u_timebase.core_hold !== 1'b1 && probe_hold_edges < 20) begin
      @(posedge clk_core);
      #0.1;
      probe_hold_edges++;
    end
    if (dut.u_timebase.core_hold !== 1'b1)
      fail("bench: the core-side sample hold did not rise after rst_smp_n");
    $display("the core-side sample hold rises at the %0d clk_core edge after rst_smp_n falls", probe_hold_edges);
    wait_smp(3);
    smp_reset_release();
  endtask

  // Mixed Gray value in the cycle before the hold edge
  task automatic probe_mixed_time(output bit loaded);
    logic [31:0] gray;
    logic [31:0] mixed;
    repeat (probe_hold_edges - 1)
      @(posedge clk_core);
    #0.1;
    gray = dut.u_timebase.time_gray_sync;
    mixed = '0;
    for (int index = 31; index >= 0; index--)
      if (gray[index]) begin
        mixed[index] = 1'b1;
        break;
      end
    force dut.u_timebase.time_gray_sync = mixed;
    @(posedge clk_core);
    #0.1;

    // The synchronizers now hold the cleared time base. The force is held at
    // that value for a cycle, because a released net keeps the forced value
    // until its driver changes.
    force dut.u_timebase.time_gray_sync = '0;
    if (dut.u_timebase.core_hold !== 1'b1)
      fail("bench: the core-side sample hold did not rise at the measured edge");
    loaded = dut.u_timebase.time_core == gray_to_binary(mixed);
    #(core_period - 0.6);
    if (loaded && dut.u_config.in_valid === 1'b1 && dut.u_config.in_word == TIME_READ)
      probe_window_hits++;
    @(posedge clk_core);
    #0.1;
    release dut.u_timebase.time_gray_sync;
  endtask

  task automatic probe_time_read(input realtime offset);
    longint old_high;
    longint new_high;
    realtime transfer;
    bit loaded;

    // An armed occasion keeps the core awake while TIMEOUT counts, so that the
    // time synchronizers are clocked at the hold edge. The time base stands
    // well past a power of two, so that the mix reads far from both counts.
    send_arm();
    expect_lost_report(2);
    lost++;
    while (longint'(smp_edge) - smp_release_edge < 700)
      wait_smp(1);
    wait_inbound();
    @(posedge clk_host);
    transfer = $realtime + 6 * HOST_PERIOD;
    expect_read(REG_TIME, 32'h0, 32'h0);
    fork
      begin
        wait_host(5);
        send_header(OP_READ, REG_TIME, 0);
      end
      begin
        wait_ns(transfer + offset - $realtime);
        rst_smp_n = 1'b0;
        cap_active = 0;
        cap_request = 0;
        old_high = longint'(smp_edge) - smp_release_edge;
        probe_mixed_time(loaded);
      end
    join
    wait_smp(3);
    smp_reset_release();
    arms_pending = 0;
    wait_registers();
    new_high = longint'(smp_edge) - smp_release_edge;
    if (!(longint'(register_value) >= old_high - 12 && longint'(register_value) <= old_high)
        && !(longint'(register_value) <= new_high))
      fail($sformatf("TIME read with rst_smp_n falling %0.1f ns after its transfer is %0d, neither %0d to %0d nor 0 to %0d",
                     offset, register_value, old_high - 12, old_high, new_high));
  endtask

  task automatic run_time_reset_probe();
    power_on();
    probe_hold_latency();
    for (int step = 0; step < 14; step++)
      probe_time_read(6.0 + 3.0 * step);
    wait_reports();
    if (probe_window_hits == 0)
      fail("bench: no READ of TIME reached the core in the cycle after the mixed time was loaded");
    $display("%0d READs of TIME met the mixed time", probe_window_hits);
  endtask
`endif

  task automatic run_packets();
    logic [31:0] ones [$];

    in_gaps = 1;
    power_on();
    for (int address = 0; address <= 8'h11; address++)
      if (address <= 5 || (address >= 8 && address <= 8'h0B) || address >= 8'h10)
        read_register(8'(address));
    wait_reports();

    // Every writable bit, across the unused addresses 6 and 7
    ones = {};
    for (int address = 1; address <= 8'h0B; address++)
      ones.push_back(32'hFFFF_FFFF);
    send_write(REG_CAP_CFG, ones);
    for (int address = 1; address <= 8'h0B; address++)
      register_model[address] = writable_mask(8'(address));
    send_write(REG_ID, {32'h0});
    send_write(REG_STATUS, {32'hFFFF_FFFF, 32'hFFFF_FFFF});
    send_write(8'hFE, {32'h1, 32'h2, 32'h3, 32'h4});
    for (int address = 0; address <= 8'h11; address++)
      if (address <= 5 || (address >= 8 && address <= 8'h0B) || address >= 8'h10)
        read_register(8'(address));
    send_read(8'h06, 32'h0, 32'h0);
    wait_reports();
    read_time();

    // Dropped packets, whose payloads look like headers
    send_header(8'h00, 0, 2);
    send(header(OP_READ, REG_ID, 0));
    send(header(OP_ARM, 0, 0));
    send_header(8'h7F, 0, 0);
    send_header(8'h85, 3, 1);
    send(header(OP_READ, REG_ID, 0));
    send_header(OP_REF_LOAD, 8, 128);
    for (int word = 0; word < 128; word++)
      send(header(OP_READ, REG_ID, 0));
    send_header(OP_REF_LOAD, 0, 127);
    for (int word = 0; word < 127; word++)
      send(header(OP_ARM, 0, 0));
    send_header(OP_PEER_LOAD, 64, 2);
    send(header(OP_READ, REG_ID, 0));
    send(header(OP_CANCEL, 0, 0));
    send_header(OP_PEER_LOAD, 1, 3);
    send(header(OP_ARM, 0, 0));
    send(header(OP_ARM, 0, 0));
    send(header(OP_ARM, 0, 0));
    bad_packets = 7;

    // Payloads skipped without being counted
    send_header(OP_READ, REG_THRESHOLD, 2);
    send(header(OP_ARM, 0, 0));
    send(header(OP_WRITE, REG_THRESHOLD, 1));
    expect_read(REG_THRESHOLD, register_model[REG_THRESHOLD]);
    send_header(OP_CANCEL, 0, 1);
    send(header(OP_ARM, 0, 0));
    read_status();
    read_occasions();
    wait_reports();

    // Two occasions on one slot bank, the second accumulating with peers 0 acting as 1
    prepare(PACKETS_OVERWRITE);
    transmit_once();
    send_arm();
    capture(PACKETS_OVERWRITE);
    expect_occasion(PACKETS_OVERWRITE, cap_start_index, 1);
    wait_reports();
    completed++;
    configure(PACKETS_ACCUMULATE);
    send_header(OP_ARM, 0, 1);
    send(header(OP_READ, REG_ID, 0));
    arms_pending++;
    decoys_on = 0;
    capture(PACKETS_ACCUMULATE);
    expect_occasion(PACKETS_ACCUMULATE, cap_start_index, 1);
    wait_reports();
    completed++;
    read_register(REG_CAP_CFG);
    read_register(REG_OCC_CFG);
    read_status();
    read_occasions();
    wait_reports();
  endtask

  // Watchdog
  initial begin
    #(4_000_000);
    $display("BENCH FAIL watchdog: no verdict after 4 ms");
    $finish;
  end

  initial begin
    realtime started;
    $readmemh({CASES, "references.hex"}, reference_words);
    $readmemh({CASES, "captures.hex"}, capture_samples);
    $readmemh({CASES, "occasions.hex"}, occasion_table);
    void'($value$plusargs("test=%s", test));
    $timeformat(-9, 1, " ns", 12);
    started = $realtime;

    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "reset_smp": run_reset_smp();
      "reset_core": run_reset_core();
      "reset_host": run_reset_host();
      "midpass": run_midpass();
      "cfg_events": run_cfg_events();
      "tx_epoch": run_tx_epoch();
      "timeout": run_timeout();
      "packets": run_packets();
      "losses": run_losses();
`ifdef PRP_TB_PROBE
      "time_reset_probe": run_time_reset_probe();
`endif
      default: fail($sformatf("unknown test %s", test));
    endcase
    read_time();
    wait_host(50);
    if (reports_pending() || expect_range.size() > 0 && !expect_range[0].optional)
      fail("reports still expected at the end");

    $display("%0d RANGE, %0d REGISTER, %0d LOST, %0d RESET reports checked in %0d us", range_count,
             register_count, lost_count, reset_count, int'(($realtime - started) / 1000.0));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
