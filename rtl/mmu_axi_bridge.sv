// Descriptor read bridge between the walker on clk and the AXI read manager on axi_clk,
// through one Gray-pointer FIFO each way. A reset of one side alone does not touch the
// link between them: it makes that side ask for a clear, in which the interconnect side
// stops, zeroes its pointers and acknowledges, and the clock side then zeroes its own,
// waits to see the other side's at zero and releases. The link state is reset only
// while both sides are in reset, so neither side ever loses its place in a clear that
// the other has already moved on from. Reads still owed when the clock side asks for a
// clear are taken and dropped before the interconnect side issues new ones.
module mmu_axi_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        test_enable,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [33:0] request_address,
  input  logic        request_id,

  output logic        response_valid,
  output logic        response_id,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        axi_side_in_reset,

  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [33:0] m_axi_araddr,
  output logic [0:0]  m_axi_arid,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [31:0] m_axi_rdata,
  input  logic [0:0]  m_axi_rid,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast
);

  localparam int DEPTH = 2;

  // Link resets
  // Both domain resets low together reset the link in each domain at once. Release
  // follows each receiving clock.
  logic clock_link_rst_n;
  logic interconnect_link_rst_n;

  mmu_reset_sync u_clock_link_reset (
    .clk       (clk),
    .rst_n_in  (rst_n | axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (clock_link_rst_n)
  );

  mmu_reset_sync u_interconnect_link_reset (
    .clk       (axi_clk),
    .rst_n_in  (rst_n | axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (interconnect_link_rst_n)
  );

  // Crossing handshake flags, one flop each
  logic clear_request;
  logic reset_request;
  logic acknowledge;
  logic clear_request_seen;
  logic reset_request_seen;
  logic acknowledge_seen;

  // FIFO sides
  logic        request_push;
  logic [1:0]  request_write_count;
  logic        request_write_peer_zero;
  logic        request_pop;
  logic [34:0] request_read_data;
  logic [1:0]  request_read_count;
  logic        response_push;
  logic [31:0] response_write_data;
  logic        response_pop;
  logic [31:0] response_read_data;
  logic [1:0]  response_read_count;
  logic        response_read_peer_zero;

  // Handshake state of each side
  logic       clock_out_of_reset;
  logic       clock_armed;
  logic       link_stopped;
  logic       pointers_cleared;
  logic       clock_side_clear;
  logic       clock_running;
  logic       interconnect_out_of_reset;
  logic       interconnect_armed;
  logic       interconnect_clear;
  logic       interconnect_running;
  logic       draining;
  logic [1:0] outstanding;

  // Clock side handshake
  mmu_sync #(
    .WIDTH (3)
  ) u_clock_sync (
    .clk      (clk),
    .rst_n    (clock_link_rst_n),
    .data_in  ({rst_n, reset_request, acknowledge}),
    .data_out ({clock_out_of_reset, reset_request_seen, acknowledge_seen})
  );

  assign clock_side_clear = clear_request & ~pointers_cleared & acknowledge_seen;

  // States: run, request (clear, stopped), cleared (clear, stopped, pointers cleared),
  // release (stopped). Our own reset is seen two cycles late and only stops the run state,
  // since a clear already under way covers it.
  always_ff @(posedge clk or negedge clock_link_rst_n) begin
    if (!clock_link_rst_n) begin
      clear_request <= 1'b0;
      link_stopped <= 1'b0;
      pointers_cleared <= 1'b0;
    end else if (~link_stopped & (reset_request_seen | ~clock_out_of_reset)) begin
      clear_request <= 1'b1;
      link_stopped <= 1'b1;
      pointers_cleared <= 1'b0;
    end else if (clock_side_clear) begin
      pointers_cleared <= 1'b1;
    end else if (clear_request & pointers_cleared & request_write_peer_zero & response_read_peer_zero) begin
      clear_request <= 1'b0;
    end else if (~clear_request & clock_out_of_reset & ~acknowledge_seen) begin
      link_stopped <= 1'b0;
    end
  end

  assign axi_side_in_reset = link_stopped;

  // Clock side requests and responses
  // After our own reset nothing is taken or given until the handshake has seen the
  // reset and left the run state, because a short reset can end before the handshake
  // sees it. Nothing moves in the cycle before the clock side stops either, so a
  // response never meets axi_side_in_reset.
  logic response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_armed <= 1'b0;
    end else begin
      clock_armed <= clock_armed | link_stopped;
    end
  end

  assign clock_running = ~link_stopped & ~reset_request_seen & clock_armed;
  assign request_ready = clock_running & (request_write_count != 2'(DEPTH));
  assign request_push = request_valid & request_ready;
  assign response_pop = clock_running & (response_read_count != '0);

  mmu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_pop),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_pop;
    end
  end

  // The walker reads no descriptor bits 9:8 (RSW), so they are not carried.
  logic [29:0] response_word;

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_id <= 1'b0;
      response_error <= 1'b0;
      response_word <= '0;
    end else begin
      response_id <= response_read_data[31];
      response_error <= response_read_data[30];
      response_word <= response_read_data[29:0];
    end
  end

  assign response_data = {response_word[29:8], 2'b00, response_word[7:0]};

  // FIFOs
  mmu_async_fifo #(
    .WIDTH         (35),
    .ADDRESS_WIDTH (1)
  ) u_request_fifo (
    .write_clk        (clk),
    .write_rst_n      (rst_n),
    .write_link_rst_n (clock_link_rst_n),
    .test_enable      (test_enable),
    .write_clear      (clock_side_clear),
    .write_enable     (request_push),
    .write_data       ({request_id, request_address}),
    .write_count      (request_write_count),
    .write_peer_zero  (request_write_peer_zero),
    .read_clk         (axi_clk),
    .read_link_rst_n  (interconnect_link_rst_n),
    .read_clear       (interconnect_clear),
    .read_enable      (request_pop),
    .read_data        (request_read_data),
    .read_count       (request_read_count),
    .read_peer_zero   ()
  );

  // One read per ID in flight always finds room, so the writer needs no count.
  mmu_async_fifo #(
    .WIDTH         (32),
    .ADDRESS_WIDTH (1),
    .WRITE_COUNT   (1'b0)
  ) u_response_fifo (
    .write_clk        (axi_clk),
    .write_rst_n      (axi_rst_n),
    .write_link_rst_n (interconnect_link_rst_n),
    .test_enable      (test_enable),
    .write_clear      (interconnect_clear),
    .write_enable     (response_push),
    .write_data       (response_write_data),
    .write_count      (),
    .write_peer_zero  (),
    .read_clk         (clk),
    .read_link_rst_n  (clock_link_rst_n),
    .read_clear       (clock_side_clear),
    .read_enable      (response_pop),
    .read_data        (response_read_data),
    .read_count       (response_read_count),
    .read_peer_zero   (response_read_peer_zero)
  );

  // Interconnect side handshake
  mmu_sync #(
    .WIDTH (2)
  ) u_interconnect_sync (
    .clk      (axi_clk),
    .rst_n    (interconnect_link_rst_n),
    .data_in  ({axi_rst_n, clear_request}),
    .data_out ({interconnect_out_of_reset, clear_request_seen})
  );

  assign interconnect_clear = clear_request_seen & ~acknowledge;

  // States: run, reset request, acknowledge.
  always_ff @(posedge axi_clk or negedge interconnect_link_rst_n) begin
    if (!interconnect_link_rst_n) begin
      reset_request <= 1'b0;
      acknowledge <= 1'b0;
    end else if (interconnect_clear) begin
      reset_request <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge) begin
      if (interconnect_out_of_reset & ~clear_request_seen) begin
        acknowledge <= 1'b0;
      end
    end else if (~interconnect_out_of_reset) begin
      reset_request <= 1'b1;
    end
  end

  // Reads owed when a clear starts from the run state are taken and dropped first.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      draining <= 1'b0;
    end else if (interconnect_clear & ~reset_request) begin
      draining <= 1'b1;
    end else if (outstanding == '0) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      interconnect_armed <= 1'b0;
    end else begin
      interconnect_armed <= interconnect_armed | reset_request | acknowledge;
    end
  end

  assign interconnect_running = ~reset_request & ~acknowledge & ~clear_request_seen & interconnect_armed & ~draining;

  // Read address
  // m_axi_arready is used in its own cycle, so the register reloads or empties in the
  // handshake cycle and no read goes out twice. Since the walker has at most one read
  // per ID in flight, a response always finds a free slot and rready can stay high.
  assign request_pop = (~m_axi_arvalid | m_axi_arready) & interconnect_running & (request_read_count != '0);

  logic address_clk;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (request_pop) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  mmu_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (request_pop),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      m_axi_araddr <= '0;
      m_axi_arid <= '0;
    end else begin
      m_axi_araddr <= request_read_data[33:0];
      m_axi_arid <= request_read_data[34];
    end
  end

  // Read data
  // rlast and the RSW bits of rdata are not read, because every read is a single
  // beat and the walker has no use for the RSW bits.
  logic        read_valid_in;
  logic        read_ready_last;
  logic [29:0] read_data_in;
  logic        read_id_in;
  logic [1:0]  read_resp_in;
  logic        read_beat;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      m_axi_rready <= 1'b0;
      read_valid_in <= 1'b0;
      read_ready_last <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      read_valid_in <= m_axi_rvalid;
      read_ready_last <= m_axi_rready;
    end
  end

  // The beat's fields are read only with read_valid_in, so they load only with rvalid.
  logic read_clk;

  mmu_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (m_axi_rvalid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_in <= {m_axi_rdata[31:10], m_axi_rdata[7:0]};
    read_id_in <= m_axi_rid;
    read_resp_in <= m_axi_rresp;
  end

  // A beat outside the run state answers a read of a walk that has ended: it is
  // counted off and dropped.
  assign read_beat = read_valid_in & read_ready_last;
  assign response_push = read_beat & interconnect_running;
  assign response_write_data = {read_id_in, read_resp_in != 2'b00, read_data_in};

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(request_pop) - 2'(read_beat);
    end
  end

endmodule
