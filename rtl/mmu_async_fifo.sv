// Asynchronous FIFO with Gray pointers. The storage sits in the write domain, is read
// through the read pointer and has no reset. A write is published by the pointer one
// cycle after the storage takes it, so that a reset of the write domain arriving at the
// write edge can never expose a half-written word. The pointers and their
// synchronizers are reset only by the link resets, and otherwise cleared by their
// owner at a point of its handshake where the other side ignores them.
module mmu_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 1,
  parameter bit WRITE_COUNT = 1'b1
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_link_rst_n,
  input  logic                   test_enable,
  input  logic                   write_clear,
  input  logic                   write_enable,
  input  logic [WIDTH-1:0]       write_data,
  output logic [ADDRESS_WIDTH:0] write_count,
  output logic                   write_peer_zero,

  input  logic                   read_clk,
  input  logic                   read_link_rst_n,
  input  logic                   read_clear,
  input  logic                   read_enable,
  output logic [WIDTH-1:0]       read_data,
  output logic [ADDRESS_WIDTH:0] read_count,
  output logic                   read_peer_zero
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  function automatic logic [ADDRESS_WIDTH:0] to_gray(input logic [ADDRESS_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDRESS_WIDTH:0] to_binary(input logic [ADDRESS_WIDTH:0] gray);
    logic [ADDRESS_WIDTH:0] binary;
    binary[ADDRESS_WIDTH] = gray[ADDRESS_WIDTH];
    for (int bit_index = ADDRESS_WIDTH - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] write_gray_synced;

  // Write side
  logic                   publish;
  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] write_slot;

  assign write_binary = to_binary(write_gray);
  assign write_slot = write_binary + (ADDRESS_WIDTH + 1)'(publish);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      publish <= 1'b0;
    end else begin
      publish <= write_enable & ~write_clear;
    end
  end

  always_ff @(posedge write_clk or negedge write_link_rst_n) begin
    if (!write_link_rst_n) begin
      write_gray <= '0;
    end else if (write_clear) begin
      write_gray <= '0;
    end else if (publish) begin
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  // A writer that never checks for room needs no read pointer in its domain.
  if (WRITE_COUNT) begin : g_read_pointer_sync
    logic [ADDRESS_WIDTH:0] read_gray_synced;

    mmu_sync #(
      .WIDTH (ADDRESS_WIDTH + 1)
    ) u_read_pointer_sync (
      .clk      (write_clk),
      .rst_n    (write_link_rst_n),
      .data_in  (read_gray),
      .data_out (read_gray_synced)
    );

    assign write_count = write_slot - to_binary(read_gray_synced);
    assign write_peer_zero = read_gray_synced == '0;
  end else begin : g_no_read_pointer_sync
    assign write_count = '0;
    assign write_peer_zero = 1'b0;
  end

  // Storage
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    mmu_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable & (write_slot[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // Read side
  logic [ADDRESS_WIDTH:0] read_binary;

  assign read_binary = to_binary(read_gray);

  always_ff @(posedge read_clk or negedge read_link_rst_n) begin
    if (!read_link_rst_n) begin
      read_gray <= '0;
    end else if (read_clear) begin
      read_gray <= '0;
    end else if (read_enable) begin
      read_gray <= to_gray(read_binary + 1'b1);
    end
  end

  mmu_sync #(
    .WIDTH (ADDRESS_WIDTH + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_link_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_count = to_binary(write_gray_synced) - read_binary;
  assign read_peer_zero = write_gray_synced == '0;
  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];

endmodule
