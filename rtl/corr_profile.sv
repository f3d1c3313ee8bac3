// Profile SRAM access: drain read-modify-write ahead of readout.
// One access register drives both macros, one access per cycle. A drain reads
// each word and writes it three cycles later, so that its reads and writes
// alternate, and readout waits from the pass's last sample to its last write.
// Each macro's output goes straight into its own register row.
module corr_profile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_abort,
  input  logic [4:0]  pass_peer,
  output logic        pass_finish,

  input  logic        read_request,
  input  logic [4:0]  read_word,
  input  logic        write_request,
  input  logic [4:0]  write_word,
  input  logic        write_even,
  input  logic        write_odd,
  input  logic        write_last,
  output logic [63:0] stored_word,

  input  logic        readout_queued,
  input  logic [10:0] readout_addr,
  input  logic        readout_hold,
  output logic        readout_pop,
  output logic        readout_return,
  output logic [31:0] prof_rd_data,

  output logic        ram_enable0,
  output logic        ram_enable1,
  output logic        ram_write,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_mask,
  input  logic [63:0] ram_read_data0,
  input  logic [63:0] ram_read_data1
);

  logic        drain_access;
  logic        access_enable0;
  logic        access_enable1;
  logic        access_drain;
  logic        access_readout;
  logic        access_last;
  logic        access_even;
  logic        access_odd;
  logic        access_high;
  logic        readout_read;
  logic        readout_read_ram1;
  logic        readout_read_high;
  logic        readout_row;
  logic        readout_row_ram1;
  logic        readout_row_high;
  logic [63:0] row0;
  logic [63:0] row1;
  logic [63:0] readout_word;

  // Drain ahead of readout
  assign drain_access = (read_request | write_request) & ~pass_abort;
  assign readout_pop = readout_queued & ~readout_hold & ~drain_access;

  // Access register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable0 <= 1'b0;
      access_enable1 <= 1'b0;
      ram_write <= 1'b0;
      access_drain <= 1'b0;
      access_readout <= 1'b0;
      access_last <= 1'b0;
      access_even <= 1'b0;
      access_odd <= 1'b0;
    end else if (drain_access) begin
      access_enable0 <= ~pass_peer[4] & (read_request | write_even | write_odd);
      access_enable1 <= pass_peer[4] & (read_request | write_even | write_odd);
      ram_write <= write_request;
      access_drain <= 1'b1;
      access_readout <= 1'b0;
      access_last <= write_request & write_last;
      access_even <= write_even;
      access_odd <= write_odd;
    end else begin
      access_enable0 <= readout_pop & ~readout_addr[10];
      access_enable1 <= readout_pop & readout_addr[10];
      ram_write <= 1'b0;
      access_drain <= 1'b0;
      access_readout <= readout_pop;
      access_last <= 1'b0;
      access_even <= 1'b0;
      access_odd <= 1'b0;
    end
  end

  // Address and half, used only with an enable (no reset)
  always_ff @(posedge clk) begin
    if (drain_access) begin
      ram_addr <= {pass_peer[3:0], write_request ? write_word : read_word};
    end else begin
      ram_addr <= readout_addr[9:1];
    end
    access_high <= readout_addr[0];
  end

  // An abort cancels the drain access already set up
  assign ram_enable0 = access_enable0 & ~(access_drain & pass_abort);
  assign ram_enable1 = access_enable1 & ~(access_drain & pass_abort);
  assign ram_mask = {{32{access_odd}}, {32{access_even}}};
  assign pass_finish = access_last;

  // Register rows at the macro outputs
  always_ff @(posedge clk) begin
    row0 <= ram_read_data0;
    row1 <= ram_read_data1;
  end

  assign stored_word = pass_peer[4] ? row1 : row0;

  // Readout beat follows its read by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_read <= 1'b0;
      readout_row <= 1'b0;
    end else begin
      readout_read <= access_readout;
      readout_row <= readout_read;
    end
  end

  always_ff @(posedge clk) begin
    readout_read_ram1 <= access_enable1;
    readout_read_high <= access_high;
    readout_row_ram1 <= readout_read_ram1;
    readout_row_high <= readout_read_high;
  end

  assign readout_word = readout_row_ram1 ? row1 : row0;
  assign readout_return = readout_row;

  // Readout data port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_data <= 32'd0;
    end else if (readout_row) begin
      prof_rd_data <= readout_row_high ? readout_word[63:32] : readout_word[31:0];
    end
  end

endmodule
