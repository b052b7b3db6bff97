// Request port: holding register and in-flight buffer.
// A request is captured in the holding register when the registered ready
// is high, and enters the in-flight buffer when it is issued. The buffer is
// a ring of accepted requests that have not responded, and responses pop its
// head in order. After a miss the port is held, and once the head has been
// answered or released the entries behind it are replayed in order.
module mmu_port
  import mmu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // core side
  input  logic       request_valid,
  input  request_t   request,
  input  logic       ready,

  // holding register
  output logic       offered,
  output logic       hold_valid,
  output request_t   hold_request,
  input  logic       hold_push,
  input  logic       hold_deferred,
  input  logic       hold_drop,

  // in-flight buffer
  output logic [2:0] occupancy,
  input  logic       pop,

  // miss and replay
  input  logic       miss,
  input  logic       resume,
  output logic       held,
  output logic       replay_pending,
  output logic [2:0] replay_index,
  input  logic       replay_claim,
  input  logic [2:0] read_index,
  output request_t   read_request
);

  logic       hold_clock;
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] occupancy_next;
  logic [2:0] replay_count;
  logic [2:0] head_after_pop;
  request_t [BUFFER_DEPTH-1:0] entries;

  // offer seen in the last cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      offered <= request_valid;
    end
  end

  // Holding register. The ready rule issues a request at latest in the cycle
  // before the next one can land, so loading on ready never loses one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (ready) begin
      hold_valid <= request_valid;
    end else if (hold_push || hold_drop) begin
      hold_valid <= 1'b0;
    end
  end

  mmu_clock_gate hold_gate (
    .clk        (clk),
    .enable     (ready),
    .test_enable(test_enable),
    .gated_clk  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_request <= request;
  end

  // buffer storage, one gated clock per entry
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : buffer_entry
    logic     entry_clock;
    request_t stored;

    mmu_clock_gate entry_gate (
      .clk        (clk),
      .enable     (hold_push && tail == 3'(entry)),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= hold_request;
    end

    assign entries[entry] = stored;
  end

  // replay read, index values past the ring read zero
  always_comb begin
    read_request = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (read_index == 3'(entry)) begin
        read_request = entries[entry];
      end
    end
  end

  // buffer pointers
  assign occupancy_next = occupancy + 3'(hold_push) - 3'(pop);
  assign head_after_pop = pop ? buffer_next(head) : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      occupancy <= 3'd0;
    end else begin
      head <= head_after_pop;
      if (hold_push) begin
        tail <= buffer_next(tail);
      end
      occupancy <= occupancy_next;
    end
  end

  // miss hold and replay sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      replay_count <= 3'd0;
      replay_index <= 3'd0;
    end else begin
      if (miss) begin
        held <= 1'b1;
      end else if (resume) begin
        held <= 1'b0;
      end
      if (resume) begin
        replay_count <= occupancy_next;
        replay_index <= head_after_pop;
      end else begin
        replay_count <= replay_count - 3'(replay_claim) + 3'(hold_deferred);
        if (replay_claim) begin
          replay_index <= buffer_next(replay_index);
        end
      end
    end
  end

  assign replay_pending = !held && replay_count != 3'd0;

endmodule
