// Self-checking testbench of the correlator partition prp_corr
module prp_corr_tb;

  import prp_pkg::*;

  localparam int ENTRIES = 2048;
  localparam int STREAM_WORDS = 65;
  localparam int STREAM_COUNT = 10;
  localparam int CREDITS = 8;
  localparam string CASES = "tests/cases/bench/";

  // Case data
  logic [7:0]  sample_sets [0:3*PASS_SAMPLES-1];
  logic [31:0] reference_sets [0:3*1024-1];
  logic [31:0] streams [0:STREAM_COUNT*STREAM_WORDS-1];

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        bc_valid = 1'b0;
  logic [7:0]  bc_sample = '0;
  logic [1:0]  bc_ref = '0;
  logic        bc_first = 1'b0;
  logic        bc_last = 1'b0;
  logic        pass_start = 1'b0;
  logic [4:0]  pass_peer = '0;
  logic [5:0]  pass_lag_base = '0;
  logic        pass_accumulate = 1'b0;
  logic        pass_abort = 1'b0;
  logic [15:0] hyp_phase_step = '0;
  logic        pass_done;
  logic        prof_rd_valid = 1'b0;
  logic [10:0] prof_rd_addr = '0;
  logic [31:0] prof_rd_data;
  logic        prof_rd_data_valid;
  logic        prof_rd_credit;
  logic        busy;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  prp_corr dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .bc_valid           (bc_valid),
    .bc_sample          (bc_sample),
    .bc_ref             (bc_ref),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .pass_start         (pass_start),
    .pass_peer          (pass_peer),
    .pass_lag_base      (pass_lag_base),
    .pass_accumulate    (pass_accumulate),
    .pass_abort         (pass_abort),
    .hyp_phase_step     (hyp_phase_step),
    .pass_done          (pass_done),
    .prof_rd_valid      (prof_rd_valid),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data),
    .prof_rd_data_valid (prof_rd_data_valid),
    .prof_rd_credit     (prof_rd_credit),
    .busy               (busy),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Clock
  realtime period_ns = 8.333;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns - period_ns / 2.0);
    end
  end

  // Bookkeeping
  int unsigned cycle = 0;
  int errors = 0;
  string test = "workload";

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  // Stimulus noise
  logic [31:0] lfsr = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = lfsr ^ (lfsr << 7);
    return lfsr;
  endfunction

  // Stream table
  function automatic int stream_sample_set(input int stream);
    return int'(streams[stream * STREAM_WORDS][31:24]);
  endfunction

  function automatic int stream_reference_set(input int stream);
    return int'(streams[stream * STREAM_WORDS][23:20]);
  endfunction

  function automatic int stream_peer(input int stream);
    return int'(streams[stream * STREAM_WORDS][18:16]);
  endfunction

  function automatic logic [15:0] stream_step(input int stream);
    return streams[stream * STREAM_WORDS][15:0];
  endfunction

  function automatic logic [31:0] stream_power(input int stream, input int lag);
    return streams[stream * STREAM_WORDS + 1 + lag];
  endfunction

  function automatic logic [1:0] reference_symbol(input int stream, input int index);
    logic [31:0] word;
    word = reference_sets[stream_reference_set(stream) * 1024 + stream_peer(stream) * 128 + index / 16];
    return word[2 * (index % 16) +: 2];
  endfunction

  function automatic int first_stored_lag(input int lag_base);
    return ((lag_base + LAGS - 1) / LAGS) * LAGS;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Expected profile store. An entry being drained, or left by an aborted
  // drain, may read as its old or its new value. A request sent from the
  // cycle that carries its pass's bc_last on must see the new value.
  logic [31:0] store_value [0:ENTRIES-1];
  logic [31:0] store_new [0:ENTRIES-1];
  bit          store_either [0:ENTRIES-1];
  bit          store_known [0:ENTRIES-1];
  bit          store_settling [0:ENTRIES-1];

  // Outstanding passes, in descriptor order
  typedef struct packed {
    logic [7:0]  stream;
    logic [4:0]  slot;
    logic [5:0]  lag_base;
    logic        accumulate;
    logic        streamed;
    logic [31:0] issued;
  } pass_entry_t;

  pass_entry_t passes [$];

  // Readout requests waiting for a credit, and those in flight
  typedef struct packed {
    logic [10:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        either;
    logic        known;
    logic        settling;
    logic [31:0] issued;
  } read_entry_t;

  logic [10:0] read_requests [$];
  read_entry_t reads [$];
  int credits = CREDITS;

  // Requests to the driver
  bit          start_request = 0;
  pass_entry_t start_entry;
  bit          abort_request = 0;
  bit          abort_driven = 0;
  bit          abort_strict = 0;
  bit          abort_after_last = 0;
  bit          stream_active = 0;
  int          stream_index = 0;
  int          stream_pass = 0;
  bit          stream_gaps = 0;
  int unsigned first_cycle = 0;
  int unsigned last_cycle = 0;
  int unsigned done_cycle = 0;
  int          done_count = 0;
  int          data_count = 0;
  int          compared = 0;
  bit          checks_on = 0;
  int unsigned quiet_since = 0;

  // Driver: inputs change 1 ns after the edge
  always @(posedge clk_core) begin
    logic [31:0] noise;
    #1;
    noise = next_random();
    pass_start = 1'b0;
    pass_abort = 1'b0;
    prof_rd_valid = 1'b0;
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    pass_peer = noise[4:0];
    pass_lag_base = noise[10:5];
    pass_accumulate = noise[11];
    hyp_phase_step = noise[27:12];
    prof_rd_addr = noise[30:20];
    bc_sample = noise[7:0];
    bc_ref = noise[9:8];

    if (rst_core_n) begin
      if (start_request) begin
        start_entry.issued = cycle;
        pass_start = 1'b1;
        pass_peer = start_entry.slot;
        pass_lag_base = start_entry.lag_base;
        pass_accumulate = start_entry.accumulate;
        hyp_phase_step = stream_step(int'(start_entry.stream));
        passes.push_back(start_entry);
        start_request = 0;
      end

      if (abort_request) begin
        pass_abort = 1'b1;
        abort_request = 0;
        abort_driven = 1;
        stream_active = 0;
      end

      if (stream_active) begin
        if (stream_gaps && stream_index > 0 && gap_due(noise))
          bc_valid = 1'b0;
        else
          drive_sample();
      end

      if (read_requests.size() > 0 && credits > 0) begin
        read_entry_t entry;
        entry.addr = read_requests.pop_front();
        entry.old_value = store_value[entry.addr];
        entry.new_value = store_new[entry.addr];
        entry.either = store_either[entry.addr];
        entry.known = store_known[entry.addr];
        entry.settling = store_settling[entry.addr];
        entry.issued = cycle;
        reads.push_back(entry);
        credits--;
        prof_rd_valid = 1'b1;
        prof_rd_addr = entry.addr;
      end
    end
  end

  // Gaps: one after sample 0, one before sample 2047, and a few in between
  bit gap_taken = 0;

  function automatic bit gap_due(input logic [31:0] noise);
    bit due;
    due = 0;
    if ((stream_index == 1 || stream_index == PASS_SAMPLES - 1) && !gap_taken)
      due = 1;
    else if (noise[31:27] == 5'h1F)
      due = 1;
    gap_taken = due;
    return due;
  endfunction

  task automatic drive_sample();
    int stream;
    int lag_base;
    int set;
    stream = int'(passes[stream_pass].stream);
    lag_base = int'(passes[stream_pass].lag_base);
    set = stream_sample_set(stream);
    bc_valid = 1'b1;
    bc_sample = sample_sets[set * PASS_SAMPLES + stream_index];
    if (stream_index >= lag_base)
      bc_ref = reference_symbol(stream, stream_index - lag_base);
    bc_first = (stream_index == 0);
    bc_last = (stream_index == PASS_SAMPLES - 1);
    if (stream_index == 0)
      first_cycle = cycle;
    if (stream_index == PASS_SAMPLES - 1) begin
      last_cycle = cycle;
      stream_active = 0;
      mark_drain(stream_pass);
      abort_request = abort_after_last;
      abort_after_last = 0;
    end
    stream_index++;
  endtask

  // Entries of a streamed pass take their new value once it is done
  task automatic mark_drain(input int position);
    pass_entry_t entry;
    int address;
    entry = passes[position];
    passes[position].streamed = 1'b1;
    for (int lag = int'(entry.lag_base); lag < int'(entry.lag_base) + LAGS; lag++) begin
      if (lag >= first_stored_lag(int'(entry.lag_base)) && lag < WINDOW_LAGS) begin
        address = int'(entry.slot) * WINDOW_LAGS + lag;
        if (entry.accumulate && (store_either[address] || !store_known[address]))
          fail($sformatf("bench: accumulating onto entry %0d of unknown value", address));
        store_new[address] = entry.accumulate
          ? saturating_add(store_value[address], stream_power(int'(entry.stream), lag))
          : stream_power(int'(entry.stream), lag);
        store_either[address] = 1;
        store_settling[address] = 1;
      end
    end
  endtask

  task automatic commit_pass(input pass_entry_t entry);
    int address;
    for (int lag = int'(entry.lag_base); lag < int'(entry.lag_base) + LAGS; lag++) begin
      if (lag >= first_stored_lag(int'(entry.lag_base)) && lag < WINDOW_LAGS) begin
        address = int'(entry.slot) * WINDOW_LAGS + lag;
        store_value[address] = store_new[address];
        store_either[address] = 0;
        store_settling[address] = 0;
        store_known[address] = 1;
      end
    end
  endtask

  // Monitor: outputs are read at the falling edge
  always @(negedge clk_core) begin
    if (checks_on) begin
      if (scan_out !== 4'b0000)
        fail($sformatf("scan_out is %b in functional mode", scan_out));
      if (prof_rd_credit !== prof_rd_data_valid)
        fail("prof_rd_credit and prof_rd_data_valid differ");
      if (pass_done !== 1'b0 && pass_done !== 1'b1)
        fail("pass_done is unknown");
      if (busy !== 1'b0 && busy !== 1'b1)
        fail("busy is unknown");

      if (pass_done === 1'b1) begin
        done_count++;
        done_cycle = cycle;
        if (passes.size() == 0)
          fail("pass_done with no pass outstanding");
        else if (!passes[0].streamed)
          fail($sformatf("pass_done for slot %0d before its stream ended", passes[0].slot));
        else begin
          commit_pass(passes[0]);
          void'(passes.pop_front());
          if (stream_active)
            stream_pass--;
        end
      end

      if (prof_rd_data_valid === 1'b1) begin
        data_count++;
        credits++;
        if (reads.size() == 0)
          fail("prof_rd_data_valid with no readout outstanding");
        else begin
          read_entry_t entry;
          entry = reads.pop_front();
          check_read(entry);
        end
      end
      if (credits > CREDITS)
        fail("more credits returned than taken");

      if (abort_driven) begin
        abort_driven = 0;
        abort_passes();
      end

      check_busy();
    end
  end

  task automatic check_read(input read_entry_t entry);
    int address;
    bit good;
    address = int'(entry.addr);
    if (!entry.known || !store_known[address])
      return;
    compared++;
    if (entry.settling) begin
      if (prof_rd_data !== entry.new_value)
        fail($sformatf("slot %0d lag %0d reads %08x, expected the new value %08x after bc_last", address / 64,
                       address % 64, prof_rd_data, entry.new_value));
      return;
    end
    good = (prof_rd_data === entry.old_value) || (prof_rd_data === store_value[address])
        || (entry.either && prof_rd_data === entry.new_value)
        || (store_either[address] && prof_rd_data === store_new[address]);
    if (!good)
      fail($sformatf("slot %0d lag %0d reads %08x, expected %08x%s", address / 64, address % 64, prof_rd_data,
                     store_value[address], store_either[address] ? $sformatf(" or %08x", store_new[address]) : ""));
  endtask

  // An aborted drain leaves each of its entries old or new. An abort in the
  // cycle after bc_last comes before the last sample has left the rotator,
  // so no entry may change.
  task automatic abort_passes();
    int address;
    for (address = 0; address < ENTRIES; address++)
      store_settling[address] = 0;
    foreach (reads[index])
      reads[index].settling = 1'b0;
    if (abort_strict && passes.size() > 0 && passes[0].streamed)
      for (int lag = 0; lag < WINDOW_LAGS; lag++) begin
        address = int'(passes[0].slot) * WINDOW_LAGS + lag;
        store_either[address] = 0;
      end
    abort_strict = 0;
    passes.delete();
    stream_pass = 0;
  endtask

  // busy: high from the third cycle after a request until it completes,
  // low from the fourth cycle after the last completion
  task automatic check_busy();
    bit pending_old;
    bit outstanding;
    pending_old = 0;
    outstanding = (passes.size() > 0) || (reads.size() > 0) || (read_requests.size() > 0) || start_request;
    foreach (passes[index])
      if (cycle >= passes[index].issued + 3)
        pending_old = 1;
    foreach (reads[index])
      if (cycle >= reads[index].issued + 3)
        pending_old = 1;
    if (outstanding || pass_done === 1'b1 || prof_rd_data_valid === 1'b1 || abort_request)
      quiet_since = cycle;
    if (pending_old && busy !== 1'b1)
      fail("busy is low with a pass or readout outstanding");
    if (!outstanding && cycle >= quiet_since + 4 && busy !== 1'b0)
      fail("busy is high with nothing outstanding");
  endtask

  // Scenario steps run 2 ns after a rising edge, so that what they ask for
  // is driven in the next cycle
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #2;
  endtask

  task automatic issue_pass(input int stream, input int slot, input int lag_base, input bit accumulate);
    start_entry.stream = 8'(stream);
    start_entry.slot = 5'(slot);
    start_entry.lag_base = 6'(lag_base);
    start_entry.accumulate = accumulate;
    start_entry.streamed = 1'b0;
    start_entry.issued = '0;
    start_request = 1;
    wait_cycles(1);
  endtask

  // Stream the oldest pass that has not been streamed, from the next cycle on
  task automatic begin_stream(input bit gaps);
    int position;
    position = -1;
    foreach (passes[index])
      if (position < 0 && !passes[index].streamed)
        position = index;
    if (position < 0) begin
      fail("bench: no pass to stream");
      return;
    end
    stream_pass = position;
    stream_index = 0;
    stream_gaps = gaps;
    gap_taken = 0;
    stream_active = 1;
  endtask

  task automatic wait_stream();
    int unsigned limit;
    limit = cycle + 3 * PASS_SAMPLES;
    while (stream_active && cycle < limit)
      @(posedge clk_core);
    #2;
    if (stream_active)
      fail("bench: stream did not end");
  endtask

  // Wait for pass_done of every streamed pass, or of every pass
  task automatic wait_drained(input bit all = 0);
    int unsigned limit;
    limit = cycle + 4000;
    while (passes.size() > 0 && (all || passes[0].streamed) && cycle < limit)
      @(posedge clk_core);
    #2;
    if (passes.size() > 0 && (all || passes[0].streamed))
      fail($sformatf("no pass_done for slot %0d within 4000 cycles", passes[0].slot));
  endtask

  task automatic wait_passes();
    wait_drained(1);
  endtask

  task automatic run_pass(input int stream, input int slot, input int lag_base, input bit accumulate,
                          input bit gaps = 0, input int delay = 3);
    issue_pass(stream, slot, lag_base, accumulate);
    if (delay > 1)
      wait_cycles(delay - 1);
    begin_stream(gaps);
    wait_stream();
  endtask

  // Passes in order, each descriptor sent while the pass before it streams
  task automatic run_sequence(input int stream [$], input int slot [$], input int lag_base [$]);
    issue_pass(stream[0], slot[0], lag_base[0], 0);
    for (int index = 0; index < stream.size(); index++) begin
      wait_cycles(2);
      begin_stream(0);
      wait_cycles(600);
      if (index + 1 < stream.size())
        issue_pass(stream[index + 1], slot[index + 1], lag_base[index + 1], 0);
      wait_stream();
      wait_drained();
    end
    wait_passes();
  endtask

  task automatic read_entry(input int slot, input int lag);
    read_requests.push_back(11'(slot * WINDOW_LAGS + lag));
  endtask

  task automatic read_slot(input int slot);
    for (int lag = 0; lag < WINDOW_LAGS; lag++)
      read_entry(slot, lag);
  endtask

  task automatic wait_reads();
    int unsigned limit;
    limit = cycle + 8000;
    while ((read_requests.size() > 0 || reads.size() > 0) && cycle < limit)
      @(posedge clk_core);
    #2;
    if (read_requests.size() > 0 || reads.size() > 0)
      fail("readout data did not return");
  endtask

  task automatic wait_idle();
    int unsigned limit;
    limit = cycle + 200;
    while (busy !== 1'b0 && cycle < limit)
      @(negedge clk_core);
    if (busy !== 1'b0)
      fail("busy did not fall");
    @(posedge clk_core);
    #2;
  endtask

  // Return in the cycle before target, so that a request is driven in target
  task automatic wait_until(input int unsigned target);
    while (cycle + 1 < target) begin
      @(posedge clk_core);
      #2;
    end
  endtask

  task automatic abort();
    abort_request = 1;
    wait_cycles(1);
  endtask

  // Reset, asserted between edges and released 1 ns after one
  task automatic apply_reset(input int cycles);
    checks_on = 0;
    #3;
    rst_core_n = 1'b0;
    stream_active = 0;
    start_request = 0;
    abort_request = 0;
    abort_driven = 0;
    passes.delete();
    reads.delete();
    read_requests.delete();
    credits = CREDITS;
    for (int address = 0; address < ENTRIES; address++)
      if (store_either[address]) begin
        store_known[address] = 0;
        store_either[address] = 0;
        store_settling[address] = 0;
      end
    repeat (cycles) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait_cycles(6);
    quiet_since = cycle;
    checks_on = 1;
  endtask

  // Cycles from the one that carries bc_last at the ports to the one with pass_done
  function automatic int drain_length();
    return int'(done_cycle) - int'(last_cycle);
  endfunction

  // Runs
  int bases [$];
  int address_slots [10] = '{0, 1, 2, 4, 8, 16, 17, 18, 20, 24};

  task automatic run_workload();
    int unsigned pass_cycles;

    // First pass alone, measured from the cycle that carries bc_first at the
    // ports to the one in which pass_done is high
    run_pass(0, 3, bases[0], 0);
    wait_passes();
    pass_cycles = done_cycle - first_cycle;
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("pass_done %0d cycles after bc_last", drain_length());

    // Descriptors sent early, slots in both SRAMs
    begin
      int stream [$];
      int slot [$];
      int lag_base [$];
      for (int index = 1; index < bases.size(); index++) begin
        stream.push_back(0);
        slot.push_back(3);
        lag_base.push_back(bases[index]);
      end
      foreach (bases[index]) begin
        stream.push_back(1);
        slot.push_back(20);
        lag_base.push_back(bases[index]);
        stream.push_back(2);
        slot.push_back(31);
        lag_base.push_back(bases[index]);
      end
      run_sequence(stream, slot, lag_base);
    end
    read_slot(3);
    read_slot(20);
    read_slot(31);
    wait_reads();

    // A pass off the lag grid, added to a full slot
    run_pass(3, 3, 5, 1);
    wait_passes();
    read_slot(3);
    wait_reads();

    // An odd base that overwrites, and bases that run past lag 63, on the
    // lag grid and off it. No lag outside the pass changes, and nothing
    // above 63 is stored, so the low lags of the slot keep their values.
    run_pass(8, 3, 5, 0);
    wait_passes();
    run_pass(4, 3, ((WINDOW_LAGS - 1) / LAGS) * LAGS, 0);
    wait_passes();
    run_pass(6, 3, WINDOW_LAGS - 1, 0);
    wait_passes();
    read_slot(3);
    wait_reads();

    // Strong passes: four reach 2^31 at lag 0, eight saturate lag 0 only, a ninth every lag
    foreach (bases[index]) begin
      run_pass(5, 9, bases[index], 0);
      wait_passes();
      run_pass(5, 25, bases[index], 0);
      wait_passes();
    end
    for (int count = 1; count < 4; count++) begin
      run_pass(5, 9, 0, 1);
      wait_passes();
    end
    read_slot(9);
    wait_reads();
    if (store_value[9 * WINDOW_LAGS] !== 32'h8000_0000)
      fail("bench: the strong passes lost their point");
    for (int count = 1; count < 8; count++) begin
      run_pass(5, 25, 0, 1);
      wait_passes();
    end
    read_slot(25);
    wait_reads();
    if (store_value[25 * WINDOW_LAGS] !== 32'hFFFF_FFFF || store_value[25 * WINDOW_LAGS + 1] === 32'hFFFF_FFFF)
      fail("bench: the saturation case lost its point");
    run_pass(5, 25, 0, 1);
    wait_passes();
    read_slot(25);
    wait_reads();

    // Slots one address bit apart in each SRAM, each from its own stream,
    // then every slot read back
    foreach (address_slots[index]) begin
      run_pass(index, address_slots[index], 0, 0);
      wait_passes();
    end
    for (int slot = 0; slot < ENTRIES / WINDOW_LAGS; slot++)
      read_slot(slot);
    wait_reads();
  endtask

  task automatic run_readout();
    int drain;

    // Full slots to read from, one in each SRAM
    run_pass(4, 12, 0, 0);
    wait_passes();
    drain = drain_length();
    run_pass(7, 12, WINDOW_LAGS - LAGS, 0);
    wait_passes();
    run_pass(6, 28, 0, 0);
    wait_passes();

    // Readout from an idle partition, swept over the cycles in which its gate closes
    for (int offset = 0; offset < 8; offset++) begin
      wait_idle();
      if (offset > 0)
        wait_cycles(offset);
      read_entry(12, offset);
      read_entry(28, 31 - offset);
      wait_reads();
    end

    // Readout timed around pass_done, from the drain length measured above
    for (int offset = -2; offset < 6; offset++) begin
      issue_pass(8, 28, WINDOW_LAGS - LAGS, 0);
      wait_cycles(1);
      begin_stream(0);
      wait_stream();
      wait_until(last_cycle + drain + offset);
      read_entry(28, 40 + offset);
      read_entry(12, 50 - offset);
      wait_passes();
      wait_reads();
    end

    // Readout of the slot being drained, sent at eighths of the drain, with
    // the streams alternating so that every entry read changes
    for (int eighth = 0; eighth < 8; eighth++) begin
      issue_pass(eighth % 2 == 0 ? 7 : 8, 28, WINDOW_LAGS - LAGS, 0);
      wait_cycles(1);
      begin_stream(0);
      wait_stream();
      wait_until(last_cycle + drain * eighth / 8);
      read_entry(28, WINDOW_LAGS - 1);
      read_entry(28, WINDOW_LAGS - 2 - 2 * eighth);
      wait_passes();
      wait_reads();
    end

    // Readout during a stream with gaps and during its drain, same slot and others
    issue_pass(9, 12, 0, 1);
    begin_stream(1);
    wait_cycles(500);
    read_slot(28);
    read_slot(12);
    wait_stream();
    for (int lag = 0; lag < LAGS; lag++) begin
      read_entry(12, lag);
      read_entry(28, lag);
    end
    wait_passes();
    wait_reads();
    read_slot(12);
    wait_reads();

    // Descriptor and readout into a stopped partition, the stream one to three cycles later
    for (int delay = 1; delay < 4; delay++) begin
      wait_idle();
      wait_cycles(20);
      read_entry(12, delay);
      issue_pass(1, 5 + delay, 0, 0);
      if (delay > 1)
        wait_cycles(delay - 1);
      begin_stream(delay == 2);
      wait_stream();
      wait_passes();
      read_slot(5 + delay);
      wait_reads();
    end

    // Two descriptors queued behind a stopped gate, with readouts
    wait_idle();
    wait_cycles(30);
    issue_pass(2, 17, 0, 0);
    issue_pass(2, 17, WINDOW_LAGS - LAGS, 0);
    for (int lag = 0; lag < 16; lag++)
      read_entry(28, lag);
    wait_cycles(40);
    begin_stream(0);
    wait_stream();
    wait_drained();
    begin_stream(1);
    wait_stream();
    wait_passes();
    read_slot(17);
    wait_reads();
  endtask

  task automatic run_abort();
    int drain;

    run_pass(0, 2, 0, 0);
    wait_passes();
    drain = drain_length();
    run_pass(0, 2, WINDOW_LAGS - LAGS, 0);
    wait_passes();
    run_pass(1, 22, 0, 0);
    wait_passes();
    run_pass(1, 22, WINDOW_LAGS - LAGS, 0);
    wait_passes();

    // Mid-stream, with a second descriptor queued: neither is done
    issue_pass(2, 2, 0, 1);
    wait_cycles(2);
    begin_stream(0);
    wait_cycles(700);
    issue_pass(2, 22, 0, 0);
    wait_cycles(300);
    abort();
    wait_cycles(30);
    read_slot(2);
    read_slot(22);
    wait_reads();

    // Next descriptor in the cycle after the abort
    issue_pass(3, 22, 0, 0);
    wait_cycles(2);
    begin_stream(0);
    wait_cycles(100);
    abort();
    issue_pass(3, 22, 0, 0);
    wait_cycles(2);
    begin_stream(1);
    wait_stream();
    wait_passes();
    read_slot(22);
    read_slot(2);
    wait_reads();

    // Right after the stream and mid-drain at several depths. Readouts
    // queued across the abort are kept, and with none the partition must
    // go quiet at once.
    for (int part = 0; part < 6; part++) begin
      int eighths [6] = '{0, 1, 3, 5, 1, 3};
      issue_pass(4, 2, WINDOW_LAGS - LAGS, part == 2);
      wait_cycles(2);
      abort_strict = part == 0;
      abort_after_last = part == 0;
      begin_stream(0);
      wait_stream();
      wait_until(last_cycle + drain * eighths[part] / 8);
      if (part < 4)
        for (int lag = 0; lag < 6; lag++)
          read_entry(22, lag);
      if (part > 0)
        abort();
      wait_cycles(8);
      read_slot(2);
      wait_reads();
      if (done_cycle > last_cycle)
        fail("pass_done for an aborted drain");
      run_pass(0, 2, WINDOW_LAGS - LAGS, 0);
      wait_passes();
      read_slot(2);
      wait_reads();
    end

    // A queued descriptor alone, and an abort while idle
    issue_pass(5, 22, 0, 0);
    wait_cycles(4);
    abort();
    wait_idle();
    wait_cycles(20);
    abort();
    wait_cycles(10);
    run_pass(6, 2, 0, 0);
    wait_passes();
    read_slot(2);
    read_slot(22);
    wait_reads();
  endtask

  task automatic run_reset();
    run_pass(0, 4, 0, 0);
    wait_passes();
    run_pass(0, 4, WINDOW_LAGS - LAGS, 0);
    wait_passes();

    // Mid-stream, with a descriptor queued and readouts in flight
    issue_pass(1, 18, 0, 0);
    wait_cycles(2);
    begin_stream(0);
    wait_cycles(900);
    issue_pass(1, 4, 0, 0);
    read_slot(4);
    wait_cycles(3);
    apply_reset(4);
    run_pass(2, 18, 0, 0);
    wait_passes();
    run_pass(2, 18, WINDOW_LAGS - LAGS, 0);
    wait_passes();
    read_slot(18);
    wait_reads();

    // Mid-drain
    issue_pass(3, 18, 0, 1);
    begin_stream(1);
    wait_stream();
    wait_cycles(8);
    apply_reset(2);
    run_pass(3, 18, 0, 0);
    wait_passes();
    read_slot(18);
    wait_reads();
  endtask

  // Watchdog
  initial begin
    #(3_000_000);
    $display("BENCH FAIL watchdog: no verdict after 3 ms");
    $finish;
  end

  initial begin
    $readmemh({CASES, "corr_samples.hex"}, sample_sets);
    $readmemh({CASES, "references.hex"}, reference_sets);
    $readmemh({CASES, "corr_streams.hex"}, streams);
    void'($value$plusargs("test=%s", test));
    for (int address = 0; address < ENTRIES; address++) begin
      store_value[address] = '0;
      store_new[address] = '0;
      store_either[address] = 0;
      store_known[address] = 0;
      store_settling[address] = 0;
    end

    for (int base = 0; base < WINDOW_LAGS; base += LAGS)
      bases.push_back(base + LAGS > WINDOW_LAGS ? WINDOW_LAGS - LAGS : base);

    // Reset falls only once the reset synchronizer has run a few cycles, so
    // that each asynchronous reset below it sees a falling edge
    #50;
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait_cycles(6);
    quiet_since = cycle;
    checks_on = 1;

    case (test)
      "workload": run_workload();
      "readout": run_readout();
      "abort": run_abort();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(10);

    $display("%0d passes done, %0d readouts returned, %0d compared", done_count, data_count, compared);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
