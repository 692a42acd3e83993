// ============================================================================
// ilv_fifo.sv : output FIFO with Gray pointers and reset flush
// ============================================================================

module ilv_fifo #(
  parameter int ENTRY_W = 50,
  parameter int DEPTH   = 64,
  parameter int PTR_W   = $clog2(DEPTH)
)
(
  input  logic               scan_en,

  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               olink_seen,
  input  logic               write,
  input  logic [ENTRY_W-1:0] write_data,
  output logic               write_ready,

  input  logic               olink_clk,
  input  logic               olink_rst_n,
  input  logic               read,
  output logic [ENTRY_W-1:0] head,
  output logic [PTR_W:0]     level
);

  function automatic logic [PTR_W:0] gray_to_binary(input logic [PTR_W:0] gray);
    logic [PTR_W:0] binary;
    binary[PTR_W] = gray[PTR_W];
    for (int b = PTR_W - 1; b >= 0; b--) begin
      binary[b] = binary[b + 1] ^ gray[b];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Flush handshake, write side
  // ==========================================================================
  // A reset of either domain raises the request and stops writes. The write
  // pointer keeps its value until the read side acknowledges, because only
  // then does the read side ignore it, and it is zero before the request
  // falls. Writes resume once the acknowledge has fallen too.
  logic               flush_request;
  logic               flush_release;
  logic               flush_ack;
  logic               flush_ack_core;
  logic [PTR_W:0]     write_ptr;
  logic [PTR_W:0]     write_gray;
  logic [PTR_W:0]     read_gray;
  logic [PTR_W:0]     read_gray_core;
  logic [PTR_W:0]     read_ptr_core;
  logic               full;

  sync_bit u_ack_sync (
    .clk      (core_clk),
    .data_in  (flush_ack),
    .data_out (flush_ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
    end else if (flush_request) begin
      if (flush_ack_core && !olink_seen && write_gray == '0) begin
        flush_request <= 1'b0;
        flush_release <= 1'b1;
      end
    end else if (olink_seen) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
    end else if (!flush_ack_core) begin
      flush_release <= 1'b0;
    end
  end

  // ==========================================================================
  // Write pointer
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (flush_request && flush_ack_core) begin
      write_ptr <= '0;
    end else if (write) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    write_gray <= write_ptr ^ (write_ptr >> 1);
  end

  for (genvar b = 0; b <= PTR_W; b++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .data_in  (read_gray[b]),
      .data_out (read_gray_core[b])
    );
  end

  always_ff @(posedge core_clk) begin
    read_ptr_core <= gray_to_binary(read_gray_core);
  end

  assign full        = write_ptr[PTR_W] != read_ptr_core[PTR_W] &&
                       write_ptr[PTR_W-1:0] == read_ptr_core[PTR_W-1:0];
  assign write_ready = !flush_request && !flush_release && !full;

  a_write : assert property (@(posedge core_clk) disable iff (!core_rst_n) !write || write_ready);

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [DEPTH-1:0][ENTRY_W-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_write;
    logic               entry_clk;
    logic [ENTRY_W-1:0] word;

    assign entry_write = write && write_ptr[PTR_W-1:0] == i;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // ==========================================================================
  // Flush handshake, read side
  // ==========================================================================
  logic               flush_request_olink;
  logic               read_flush;
  logic [PTR_W:0]     read_ptr;
  logic [PTR_W:0]     read_next;
  logic [PTR_W:0]     write_gray_olink;
  logic [PTR_W:0]     write_ptr_olink;

  sync_bit u_request_sync (
    .clk      (olink_clk),
    .data_in  (flush_request),
    .data_out (flush_request_olink)
  );

  always_ff @(posedge olink_clk) begin
    if (!olink_rst_n) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_request_olink;
    end
  end

  assign read_flush = !olink_rst_n || flush_request_olink || flush_ack;

  // ==========================================================================
  // Read pointer, head and level
  // ==========================================================================
  // The head is registered from the next read pointer, so that a path from
  // the core domain ends at the first olink_clk register. An entry is stable
  // for two olink_clk periods before the level shows it.
  assign read_next = read_flush ? '0 : read_ptr + (PTR_W + 1)'(read);

  always_ff @(posedge olink_clk) begin
    read_ptr <= read_next;
    head     <= entry[read_next[PTR_W-1:0]];
  end

  always_ff @(posedge olink_clk) begin
    read_gray <= read_ptr ^ (read_ptr >> 1);
  end

  for (genvar b = 0; b <= PTR_W; b++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (olink_clk),
      .data_in  (write_gray[b]),
      .data_out (write_gray_olink[b])
    );
  end

  always_ff @(posedge olink_clk) begin
    write_ptr_olink <= gray_to_binary(write_gray_olink);
  end

  assign level = read_flush ? '0 : write_ptr_olink - read_ptr;

  a_read : assert property (@(posedge olink_clk) disable iff (!olink_rst_n) !read || level != '0);

endmodule
