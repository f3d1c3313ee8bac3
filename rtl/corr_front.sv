// Ungated front end: reset, descriptor and readout queues, credits, gate enable.
// Descriptors and readout requests go from the ports straight into their
// queues, so none is lost while the gated tree is stopped or waking up. The
// root gate is enabled from these registers, so the gated tree runs from the
// cycle after a request arrives and stops once nothing is queued or in flight.
module corr_front (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  output logic        rst_n,

  input  logic        pass_start,
  input  logic [4:0]  pass_peer,
  input  logic [5:0]  pass_lag_base,
  input  logic        pass_accumulate,
  input  logic [15:0] hyp_phase_step,
  input  logic        pass_abort,
  output logic        pass_done,

  input  logic        prof_rd_valid,
  input  logic [10:0] prof_rd_addr,
  output logic        prof_rd_data_valid,
  output logic        prof_rd_credit,
  output logic        busy,

  output logic        head_valid,
  output logic [4:0]  head_peer,
  output logic [5:0]  head_lag_base,
  output logic        head_accumulate,
  output logic [15:0] head_phase_step,
  output logic        abort,
  input  logic        pass_finish,

  output logic        readout_queued,
  output logic [10:0] readout_addr,
  input  logic        readout_pop,
  input  logic        readout_return,

  output logic        clock_enable
);

  logic [27:0] pass_entry [2];
  logic [27:0] pass_head;
  logic        pass_write;
  logic        pass_read;
  logic [1:0]  pass_count;
  logic [1:0]  pass_count_kept;
  logic [1:0]  pass_count_next;
  logic [10:0] readout_entry [8];
  logic [2:0]  readout_write;
  logic [2:0]  readout_read;
  logic [3:0]  readout_count;
  logic [3:0]  readout_count_next;
  logic [1:0]  inflight;
  logic [1:0]  inflight_next;

  // Reset synchronizer
  prp_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_n)
  );

  // Abort port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= pass_abort;
    end
  end

  // Descriptor queue, emptied by an abort
  assign pass_count_kept = abort ? 2'd0 : pass_count - {1'b0, pass_finish};
  assign pass_count_next = pass_count_kept + {1'b0, pass_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_write <= 1'b0;
      pass_read <= 1'b0;
      pass_count <= 2'd0;
    end else begin
      pass_write <= pass_write ^ pass_start;
      pass_read <= abort ? pass_write : pass_read ^ pass_finish;
      pass_count <= pass_count_next;
    end
  end

  // Descriptor entries, the port register of the pass ports (no reset)
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_entry[pass_write] <= {pass_peer, pass_lag_base, pass_accumulate, hyp_phase_step};
    end
  end

  assign pass_head = pass_entry[pass_read];
  assign head_valid = (pass_count != 2'd0);
  assign head_peer = pass_head[27:23];
  assign head_lag_base = pass_head[22:17];
  assign head_accumulate = pass_head[16];
  assign head_phase_step = pass_head[15:0];

  // Readout queue
  assign readout_count_next = readout_count - {3'd0, readout_pop} + {3'd0, prof_rd_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_write <= 3'd0;
      readout_read <= 3'd0;
      readout_count <= 4'd0;
    end else begin
      readout_write <= readout_write + {2'd0, prof_rd_valid};
      readout_read <= readout_read + {2'd0, readout_pop};
      readout_count <= readout_count_next;
    end
  end

  // Readout entries, the port register of the request (no reset)
  always_ff @(posedge clk) begin
    if (prof_rd_valid) begin
      readout_entry[readout_write] <= prof_rd_addr;
    end
  end

  assign readout_queued = (readout_count != 4'd0);
  assign readout_addr = readout_entry[readout_read];

  // Reads issued and not yet returned
  assign inflight_next = inflight + {1'b0, readout_pop} - {1'b0, readout_return};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 2'd0;
    end else begin
      inflight <= inflight_next;
    end
  end

  // Output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      prof_rd_data_valid <= 1'b0;
      prof_rd_credit <= 1'b0;
      busy <= 1'b0;
    end else begin
      pass_done <= pass_finish & ~abort;
      prof_rd_data_valid <= readout_return;
      prof_rd_credit <= readout_return;
      busy <= (pass_count_next != 2'd0) | (readout_count_next != 4'd0) | (inflight_next != 2'd0);
    end
  end

  // Root gate enable
  assign clock_enable = ~rst_n | head_valid | readout_queued | (inflight != 2'd0);

endmodule
