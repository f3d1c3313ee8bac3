// Host link: the valid/ready ports on clk_host and two asynchronous FIFOs of
// 16 words in flip-flops, inbound from the host and outbound to it. Each FIFO
// passes Gray-coded pointers, and its reader takes the words straight from
// the writer's registers once the write pointer has been synchronized. On
// hold the host side completes a report that it has begun with zero words,
// since the host follows report lengths from the headers. Each side's
// registers sit behind a wake gate that opens only when one of them would
// change, and the pointer synchronizers stay on the free clocks.
module prp_host_link (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_hold,
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,

  input  logic        core_free_clk,
  input  logic        core_wake_clk,
  input  logic        core_rst_n,
  input  logic        core_hold,
  input  logic        core_warm,
  output logic        core_active,
  output logic [31:0] in_word,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic [31:0] out_word,
  input  logic        out_valid,
  output logic        out_ready,

  input  logic        scan_en
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Pointers cross as Gray codes, one synchronizer a bit (01signal.com
  // clock-domain series, part 3 "Clock domain crossing with data", "Option 1:
  // Continuous sampling"). Each side converts a synchronized pointer into a
  // register before using it, so that a pointer changed by the other side's
  // reset is seen no earlier than the hold that the same reset raises.

  // Host wake gate
  logic        host_active;
  logic        host_wake_clk;
  logic        in_port_clk;

  prp_clock_gate u_host_wake_gate (
    .clk         (host_clk),
    .enable      (host_active),
    .test_enable (scan_en),
    .gated_clk   (host_wake_clk)
  );

  // Inbound, host side
  logic [31:0] in_port_data_q;
  logic        in_port_valid_q;
  logic        in_ready_q;
  logic        in_ready_shown_q;
  logic        in_accept;
  logic [4:0]  in_write_q;
  logic [4:0]  in_write_gray_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][31:0] in_words_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [4:0]  in_read_gray_q;
  logic [4:0]  in_read_sync;
  logic [4:0]  in_read_host_q;
  logic [5:0]  in_committed;
  logic        core_ready_q;
  logic        core_ready_sync;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_in_read_sync
    prp_sync u_sync (
      .clk      (host_clk),
      .rst_n    (host_rst_n),
      .async_in (in_read_gray_q[bit_index]),
      .sync_out (in_read_sync[bit_index])
    );
  end

  prp_sync u_core_ready_sync (
    .clk      (host_clk),
    .rst_n    (host_rst_n),
    .async_in (core_ready_q),
    .sync_out (core_ready_sync)
  );

  // Port registers
  // The data register loads only with a valid word, so that an idle bus
  // moves nothing behind it.
  prp_clock_gate u_in_port_gate (
    .clk         (host_clk),
    .enable      (host_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_port_clk)
  );

  always_ff @(posedge in_port_clk) begin
    in_port_data_q <= host_in_data;
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_port_valid_q <= 1'b0;
    end else begin
      in_port_valid_q <= host_in_valid;
    end
  end

  always_ff @(posedge host_wake_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_ready_shown_q <= 1'b0;
    end else begin
      in_ready_shown_q <= in_ready_q;
    end
  end

  assign in_accept = in_port_valid_q && in_ready_shown_q && !host_hold;

  // Ready is registered, so it must leave room for the word being written
  // and for one that may cross the port in this cycle.
  assign in_committed = {1'b0, in_write_q - in_read_host_q} + {5'd0, in_accept} + {5'd0, in_ready_q};

  // The core side's own hold can outlast this side's by a few cycles, and
  // ready stays low until the core has left it too.
  logic       in_ready_next;
  logic [4:0] in_read_next;

  assign in_ready_next = !host_hold && core_ready_sync && (in_committed < 6'(DEPTH));
  assign in_read_next = from_gray(in_read_sync);

  always_ff @(posedge host_wake_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_ready_q <= 1'b0;
      in_read_host_q <= '0;
    end else begin
      in_ready_q <= in_ready_next;
      in_read_host_q <= in_read_next;
    end
  end

  always_ff @(posedge host_wake_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_write_q <= '0;
      in_write_gray_q <= '0;
    end else if (host_hold) begin
      in_write_q <= '0;
      in_write_gray_q <= '0;
    end else if (in_accept) begin
      in_write_q <= in_write_q + 5'd1;
      in_write_gray_q <= to_gray(in_write_q + 5'd1);
    end
  end

  // Words have no reset, so that a host reset never changes one that the
  // core may be loading. Each row is clocked only when it is written, through
  // its own gate. The enable is decoded from registers, and the cell latches
  // it while the clock is low, so a decode glitch never reaches the row.
  logic [DEPTH-1:0] in_row_write;
  logic [DEPTH-1:0] in_row_clk;

  for (genvar row = 0; row < DEPTH; row++) begin : g_in_rows
    assign in_row_write[row] = in_accept && (in_write_q[3:0] == 4'(row));

    prp_clock_gate u_clock_gate (
      .clk         (host_wake_clk),
      .enable      (in_row_write[row]),
      .test_enable (scan_en),
      .gated_clk   (in_row_clk[row])
    );

    always_ff @(posedge in_row_clk[row]) begin
      in_words_q[row] <= in_port_data_q;
    end
  end

  assign host_in_ready = in_ready_q;

  // Inbound, core side
  logic [4:0]  in_write_sync;
  logic [4:0]  in_write_next;
  logic [4:0]  in_write_core_q;
  logic [4:0]  in_read_q;
  logic        in_waiting;
  logic        in_available;
  logic        in_load;
  logic [31:0] in_word_q;
  logic        in_valid_q;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_in_write_sync
    prp_sync u_sync (
      .clk      (core_free_clk),
      .rst_n    (core_rst_n),
      .async_in (in_write_gray_q[bit_index]),
      .sync_out (in_write_sync[bit_index])
    );
  end

  // A word is loaded only once the wake gate has passed three edges in a
  // row, so that a TIME read issued from idle never sees a stale time.
  assign in_write_next = from_gray(in_write_sync);
  assign in_waiting = in_write_core_q != in_read_q;
  assign in_available = in_waiting && core_warm;
  assign in_load = !in_valid_q || in_ready;

  always_ff @(posedge core_wake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_write_core_q <= '0;
      core_ready_q <= 1'b0;
    end else begin
      in_write_core_q <= in_write_next;
      core_ready_q <= !core_hold;
    end
  end

  // First-word fall-through register, loaded straight from the host side's
  // word registers
  always_ff @(posedge core_wake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
      in_word_q <= '0;
      in_read_q <= '0;
      in_read_gray_q <= '0;
    end else if (core_hold) begin
      in_valid_q <= 1'b0;
      in_read_q <= '0;
      in_read_gray_q <= '0;
    end else if (in_load) begin
      in_valid_q <= in_available;
      if (in_available) begin
        in_word_q <= in_words_q[in_read_q[3:0]];
        in_read_q <= in_read_q + 5'd1;
        in_read_gray_q <= to_gray(in_read_q + 5'd1);
      end
    end
  end

  // A word loaded just before the hold rose is withdrawn in the same cycle
  assign in_valid = in_valid_q && !core_hold;
  assign in_word = in_word_q;

  // Outbound, core side
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][31:0] out_words_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [4:0]  out_write_q;
  logic [4:0]  out_write_gray_q;
  logic [4:0]  out_read_gray_q;
  logic [4:0]  out_read_sync;
  logic [4:0]  out_read_next;
  logic [4:0]  out_read_core_q;
  logic        out_full;
  logic        out_push;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_out_read_sync
    prp_sync u_sync (
      .clk      (core_free_clk),
      .rst_n    (core_rst_n),
      .async_in (out_read_gray_q[bit_index]),
      .sync_out (out_read_sync[bit_index])
    );
  end

  assign out_full = (out_write_q[4] != out_read_core_q[4]) && (out_write_q[3:0] == out_read_core_q[3:0]);
  assign out_ready = !core_hold && !out_full;
  assign out_push = out_valid && out_ready;
  assign out_read_next = from_gray(out_read_sync);

  always_ff @(posedge core_wake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_read_core_q <= '0;
      out_write_q <= '0;
      out_write_gray_q <= '0;
    end else begin
      out_read_core_q <= out_read_next;
      if (core_hold) begin
        out_write_q <= '0;
        out_write_gray_q <= '0;
      end else if (out_push) begin
        out_write_q <= out_write_q + 5'd1;
        out_write_gray_q <= to_gray(out_write_q + 5'd1);
      end
    end
  end

  // Rows gated like the inbound ones
  logic [DEPTH-1:0] out_row_write;
  logic [DEPTH-1:0] out_row_clk;

  for (genvar row = 0; row < DEPTH; row++) begin : g_out_rows
    assign out_row_write[row] = out_push && (out_write_q[3:0] == 4'(row));

    prp_clock_gate u_clock_gate (
      .clk         (core_wake_clk),
      .enable      (out_row_write[row]),
      .test_enable (scan_en),
      .gated_clk   (out_row_clk[row])
    );

    always_ff @(posedge out_row_clk[row]) begin
      out_words_q[row] <= out_word;
    end
  end

  // Core wake request: any register above would change at the next edge
  assign core_active = core_hold || (core_ready_q == core_hold) || in_valid_q || in_waiting ||
                       (in_write_next != in_write_core_q) || (out_read_next != out_read_core_q) || out_valid;

  // Outbound, host side
  logic [4:0]  out_write_sync;
  logic [4:0]  out_write_next;
  logic [4:0]  out_write_host_q;
  logic [4:0]  out_read_q;
  logic        out_available;
  logic [31:0] out_data_q;
  logic        out_valid_q;
  logic [15:0] remaining_q;
  logic        pad_q;
  logic        header_next;
  logic        pad_now;
  logic        from_fifo;
  logic        next_valid;
  logic [31:0] next_data;
  logic        out_load;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_out_write_sync
    prp_sync u_sync (
      .clk      (host_clk),
      .rst_n    (host_rst_n),
      .async_in (out_write_gray_q[bit_index]),
      .sync_out (out_write_sync[bit_index])
    );
  end

  assign out_write_next = from_gray(out_write_sync);
  assign out_available = out_write_host_q != out_read_q;

  // Report framing
  // A word once shown stays until taken, so a report whose header has been
  // shown is finished with zero words when hold rises in its middle.
  assign header_next = remaining_q == 16'd0;
  assign pad_now = pad_q || (host_hold && !header_next);
  assign from_fifo = !host_hold && !pad_q && out_available;
  assign next_valid = pad_now || from_fifo;
  assign next_data = pad_now ? 32'd0 : out_words_q[out_read_q[3:0]];

  // host_out_ready selects the next state directly. A registered ready
  // would be one cycle late, and the word shown would then be taken twice.
  assign out_load = !out_valid_q || host_out_ready;

  always_ff @(posedge host_wake_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      out_write_host_q <= '0;
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      remaining_q <= '0;
      pad_q <= 1'b0;
    end else begin
      out_write_host_q <= out_write_next;
      if (out_load) begin
        out_valid_q <= next_valid;
      end
      if (out_load && next_valid) begin
        out_data_q <= next_data;
        remaining_q <= header_next ? next_data[15:0] : remaining_q - 16'd1;
        pad_q <= pad_now && (remaining_q != 16'd1);
      end else begin
        pad_q <= pad_now;
      end
    end
  end

  always_ff @(posedge host_wake_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      out_read_q <= '0;
      out_read_gray_q <= '0;
    end else if (host_hold) begin
      out_read_q <= '0;
      out_read_gray_q <= '0;
    end else if (out_load && from_fifo) begin
      out_read_q <= out_read_q + 5'd1;
      out_read_gray_q <= to_gray(out_read_q + 5'd1);
    end
  end

  assign host_out_data = out_data_q;
  assign host_out_valid = out_valid_q;

  // Host wake request: any register behind the host gate would change at the
  // next edge. host_in_valid comes straight from the port, because the word
  // it announces is accepted one edge later.
  assign host_active = host_in_valid || in_port_valid_q || host_hold || (in_ready_next != in_ready_q) ||
                       (in_ready_shown_q != in_ready_q) || (in_read_next != in_read_host_q) ||
                       (out_write_next != out_write_host_q) || out_valid_q || next_valid || pad_q;

endmodule
