// Slot arbiter: gives the one TLB access of each cycle to the sweep, a fill
// write, a replay or a holding register, fetch before load/store. Fills and
// replays claim their slot two cycles ahead, and the registered readies are
// set so that every request taken is issued in the next slot or the one after.
// A cycle with both readies high is followed by one with both low. A packet
// is seen only once it sits in the holding register, so the readies fall a
// cycle later, and the requests taken in between wait until it has finished.
module mmu_arbiter
  import mmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // ports, index 0 fetch and 1 load/store
  output logic [1:0]      ready,
  input  logic [1:0]      offered,
  input  logic [1:0]      hold_valid,
  input  request_t [1:0]  hold_request,
  output logic [1:0]      hold_push,
  output logic [1:0]      hold_deferred,
  input  logic [1:0][2:0] occupancy,
  input  logic [1:0]      held,
  input  logic [1:0]      resume,
  input  logic [1:0]      replay_pending,
  input  logic [1:0][2:0] replay_index,
  output logic [1:0]      replay_claim,
  output logic [1:0][2:0] read_index,
  input  request_t [1:0]  read_request,

  // configuration
  input  logic            packet_waiting,
  input  logic            config_busy,
  input  logic            sweep_active,
  input  logic [7:0]      sweep_index,
  input  logic            root_mode,

  // walker fills
  input  logic [1:0]      fill_request,
  output logic [1:0]      fill_grant,
  input  tlb_tag_t [1:0]  fill_tag,
  input  tlb_data_t [1:0] fill_data,
  input  logic [1:0][3:0] fill_empty,
  input  logic [1:0][7:0] fill_set,
  output logic [3:0]      recent_fill_valid,
  output logic [3:0][7:0] recent_fill_set,

  // TLB access of this slot
  output logic            access_read,
  output logic            access_fill,
  output logic            access_sweep,
  output logic [7:0]      access_index,
  output logic [3:0]      access_empty,
  output tlb_tag_t        access_tag,
  output tlb_data_t       access_data,

  // lookup entering the pipeline
  output logic            lookup_valid,
  output logic            lookup_port,
  output request_t        lookup_request,
  output logic            lookup_identity,
  output logic            lookup_machine,
  output logic            lookup_immediate,

  output logic            claims_busy
);

  typedef struct packed {
    logic       valid;
    logic       fill;
    logic       owner;
    logic [2:0] index;
    logic [7:0] set;
  } claim_t;

  // the claim of this slot, whose replay has been read already
  typedef struct packed {
    logic       valid;
    logic       fill;
    logic       owner;
    logic [7:0] set;
  } slot_claim_t;

  claim_t     claim_next;
  claim_t     claim_ahead;
  slot_claim_t claim_now;
  logic [1:0] fill_history_valid;
  logic [1:0][7:0] fill_history_set;

  logic [1:0] stalled;
  logic [1:0] waiting;
  logic [1:0] issuable;
  logic [1:0] space;
  logic [1:0] eligible;
  logic [1:0] ready_next;
  logic [1:0] pick;
  logic       replay_slot;
  logic       replay_live;
  logic       fill_slot;
  logic       slot_free;
  logic       fetch_first;
  logic       issue_candidate;
  logic       pair_second;
  logic       ready_allowed;
  request_t   issue_request;
  logic       issue_port;
  request_t   replay_request;
  logic       replay_clock;

  // port state
  for (genvar port = 0; port < 2; port++) begin : port_state
    logic replay_in_flight;
    logic [3:0] demand;

    assign replay_in_flight = (claim_ahead.valid && !claim_ahead.fill && claim_ahead.owner == port)
                           || (claim_now.valid && !claim_now.fill && claim_now.owner == port);
    assign stalled[port] = held[port] || replay_pending[port] || replay_in_flight;

    // requests behind an accepted configuration packet wait in the holding register
    if (port == 1) begin : packet_guard
      assign waiting[port] = config_busy || packet_waiting;
    end else begin : no_packet_guard
      assign waiting[port] = config_busy;
    end
    assign issuable[port] = hold_valid[port] && !waiting[port] && !stalled[port];
    assign hold_deferred[port] = hold_valid[port] && !waiting[port] && stalled[port];

    // room for the buffer, the holding register, a transfer now and the next one
    assign demand = 4'(occupancy[port]) + 4'(hold_valid[port]) + 4'(ready[port]) + 4'd1;
    assign space[port] = demand <= 4'(BUFFER_DEPTH);
    assign eligible[port] = !stalled[port] && space[port];
  end

  // owner of this slot
  assign fill_slot = claim_now.valid && claim_now.fill;
  assign replay_slot = claim_now.valid && !claim_now.fill;
  assign replay_live = replay_slot && !held[claim_now.owner];
  assign slot_free = !sweep_active && !claim_now.valid;

  // The fetch holding register goes first, so that the SRAM address depends on
  // flops alone and not on the packet decode. An accepted packet reads nothing,
  // because its operation is the configuration one.
  assign fetch_first = hold_valid[0] && !stalled[0];
  assign pick[0] = slot_free && issuable[0];
  assign pick[1] = slot_free && issuable[1] && !fetch_first;
  assign hold_push = pick | hold_deferred;

  // The replayed request is read from the buffer one cycle ahead of its slot,
  // which keeps the buffer's read multiplexer off the SRAM address path.
  always_comb begin
    read_index[0] = claim_ahead.index;
    read_index[1] = claim_ahead.index;
  end

  mmu_clock_gate replay_gate (
    .clk        (clk),
    .enable     (claim_ahead.valid && !claim_ahead.fill),
    .test_enable(test_enable),
    .gated_clk  (replay_clock)
  );

  always_ff @(posedge replay_clock) begin
    replay_request <= read_request[claim_ahead.owner];
  end

  always_comb begin
    if (replay_slot) begin
      issue_port = claim_now.owner;
      issue_request = replay_request;
    end else begin
      issue_port = !fetch_first;
      issue_request = fetch_first ? hold_request[0] : hold_request[1];
    end
  end

  assign issue_candidate = replay_live || (slot_free && (fetch_first || (hold_valid[1] && !stalled[1])));

  // lookup
  assign lookup_valid = replay_live || (pick != 2'b00);
  assign lookup_port = issue_port;
  assign lookup_request = issue_request;
  assign lookup_machine = issue_request.privilege == PRIVILEGE_MACHINE;
  assign lookup_identity = lookup_machine || !root_mode;
  assign lookup_immediate = issue_request.operation == OPERATION_CONFIG
                         || issue_request.privilege == PRIVILEGE_RESERVED;

  // TLB access
  assign access_sweep = sweep_active;
  assign access_fill = fill_slot;
  assign access_read = issue_candidate && !lookup_immediate;
  assign access_empty = fill_empty[claim_now.owner];
  assign access_tag = fill_tag[claim_now.owner];
  assign access_data = fill_data[claim_now.owner];

  always_comb begin
    if (sweep_active) begin
      access_index = sweep_index;
    end else if (fill_slot) begin
      access_index = claim_now.set;
    end else begin
      access_index = issue_request.vaddr[19:12];
    end
  end

  // claim of the slot after next, fills before replays
  assign pair_second = ready[0] && ready[1];

  always_comb begin
    claim_next = '0;
    fill_grant = 2'b00;
    replay_claim = 2'b00;
    if (!pair_second && !sweep_active) begin
      if (fill_request[0]) begin
        fill_grant[0] = 1'b1;
      end else if (fill_request[1]) begin
        fill_grant[1] = 1'b1;
      end else if (replay_pending[0]) begin
        replay_claim[0] = 1'b1;
      end else if (replay_pending[1]) begin
        replay_claim[1] = 1'b1;
      end
    end
    claim_next.valid = (fill_grant != 2'b00) || (replay_claim != 2'b00);
    claim_next.fill = fill_grant != 2'b00;
    claim_next.owner = fill_grant[1] || replay_claim[1];
    claim_next.index = replay_index[replay_claim[1]];
    claim_next.set = fill_set[fill_grant[1]];
  end

  // The claim registers and the fill history mean nothing while their valid bits are low, and
  // those bits stay low until a new claim, so the registers take a clock only around a claim.
  logic claim_clock;

  mmu_clock_gate claim_gate (
    .clk        (clk),
    .enable     (claim_next.valid || claim_ahead.valid || claim_now.valid || fill_history_valid != 2'b00),
    .test_enable(test_enable),
    .gated_clk  (claim_clock)
  );

  // replay claims of a port that resumes are stale
  always_ff @(posedge claim_clock or negedge rst_n) begin
    if (!rst_n) begin
      claim_ahead <= '0;
      claim_now <= '0;
      fill_history_valid <= 2'b00;
      fill_history_set <= '0;
    end else begin
      claim_ahead <= claim_next;
      claim_now.valid <= claim_ahead.valid;
      claim_now.fill <= claim_ahead.fill;
      claim_now.owner <= claim_ahead.owner;
      claim_now.set <= claim_ahead.set;
      if (claim_ahead.valid && !claim_ahead.fill && resume[claim_ahead.owner]) begin
        claim_now.valid <= 1'b0;
      end
      fill_history_valid <= {fill_history_valid[0], fill_slot};
      fill_history_set <= {fill_history_set[0], claim_now.set};
    end
  end

  // fills that a lookup missing now may not have seen, entry 1 is this slot's
  assign recent_fill_valid = {fill_history_valid, fill_slot, claim_ahead.valid && claim_ahead.fill};
  assign recent_fill_set = {fill_history_set, claim_now.set, claim_ahead.set};

  assign claims_busy = claim_ahead.valid || claim_now.valid;

  // registered readies
  assign ready_allowed = !pair_second && !claim_next.valid && !config_busy && !packet_waiting && !sweep_active;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      ready_next[port] = ready_allowed && eligible[port]
                      && (offered[port] || !(eligible[1 - port] && offered[1 - port]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 2'b00;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
