// Self-checking top-level testbench of the MMU
`timescale 1ns/1ps

module mmu_tb;
  import mmu_ref_pkg::*;

  // physical map of the bench
  localparam bit [33:0] AREA_SIZE         = 34'h0_0100_0000;
  localparam bit [33:0] TABLES            = 34'h0_8000_0000;
  localparam bit [33:0] TABLES_HIGH       = 34'h2_8000_0000;
  localparam bit [33:0] MEMORY_RWX        = 34'h1_0000_0000;
  localparam bit [33:0] MEMORY_RX         = 34'h0_2000_0000;
  localparam bit [33:0] MEMORY_R          = 34'h0_3000_0000;
  localparam bit [33:0] MEMORY_RW         = 34'h3_0000_0000;
  localparam bit [33:0] MEMORY_X          = 34'h0_4000_0000;
  localparam bit [33:0] MACHINE_RW        = 34'h0_0000_0000;
  localparam bit [33:0] MACHINE_RX_LOCKED = 34'h0_0100_0000;
  localparam bit [33:0] UNMAPPED          = 34'h3_F000_0000;

  // leaf flags
  localparam bit [9:0] FLAG_V = 10'h001;
  localparam bit [9:0] FLAG_R = 10'h002;
  localparam bit [9:0] FLAG_W = 10'h004;
  localparam bit [9:0] FLAG_X = 10'h008;
  localparam bit [9:0] FLAG_U = 10'h010;
  localparam bit [9:0] FLAG_G = 10'h020;
  localparam bit [9:0] FLAG_A = 10'h040;
  localparam bit [9:0] FLAG_D = 10'h080;
  localparam bit [9:0] LEAF_RX  = FLAG_V | FLAG_R | FLAG_X | FLAG_A;
  localparam bit [9:0] LEAF_RW  = FLAG_V | FLAG_R | FLAG_W | FLAG_A | FLAG_D;
  localparam bit [9:0] LEAF_RWX = FLAG_V | FLAG_R | FLAG_W | FLAG_X | FLAG_A | FLAG_D;

  localparam bit [8:0] WORK_ASID  = 9'h0A5;
  localparam bit [8:0] OTHER_ASID = 9'h15A;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  real  clk_half_ns = 3.571;

  initial begin
    real period_ns;
    period_ns = 7.142;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The interconnect clock starts at 2.346 ns, so that its rising edges never meet those of clk
  // at either speed grade.
  initial begin
    #2.346;
    forever #5.0 axi_clk = ~axi_clk;
  end

  // design
  logic        req_valid [2] = '{1'b0, 1'b0};
  logic [31:0] req_vaddr [2] = '{32'h0, 32'h0};
  logic [8:0]  req_asid  [2] = '{9'h0, 9'h0};
  logic [3:0]  req_type  [2] = '{4'h0, 4'h0};
  wire         if_req_ready;
  wire         ls_req_ready;
  wire         if_rsp_valid;
  wire  [33:0] if_rsp_paddr;
  wire  [7:0]  if_rsp_attr;
  wire         if_rsp_fault;
  wire  [3:0]  if_rsp_cause;
  wire         ls_rsp_valid;
  wire  [33:0] ls_rsp_paddr;
  wire  [7:0]  ls_rsp_attr;
  wire         ls_rsp_fault;
  wire  [3:0]  ls_rsp_cause;
  wire         m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  wire  [33:0] m_axi_araddr;
  wire  [0:0]  m_axi_arid;
  logic        m_axi_rvalid = 1'b0;
  wire         m_axi_rready;
  logic [31:0] m_axi_rdata = 32'h0;
  logic [0:0]  m_axi_rid = 1'b0;
  logic [1:0]  m_axi_rresp = 2'b00;
  logic        m_axi_rlast = 1'b1;
  wire         fault_irq;
  wire  [7:0]  scan_out;

  mmu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .if_req_valid  (req_valid[PORT_FETCH]),
    .if_req_ready  (if_req_ready),
    .if_req_vaddr  (req_vaddr[PORT_FETCH]),
    .if_req_asid   (req_asid[PORT_FETCH]),
    .if_req_type   (req_type[PORT_FETCH]),
    .if_rsp_valid  (if_rsp_valid),
    .if_rsp_paddr  (if_rsp_paddr),
    .if_rsp_attr   (if_rsp_attr),
    .if_rsp_fault  (if_rsp_fault),
    .if_rsp_cause  (if_rsp_cause),
    .ls_req_valid  (req_valid[PORT_LOAD_STORE]),
    .ls_req_ready  (ls_req_ready),
    .ls_req_vaddr  (req_vaddr[PORT_LOAD_STORE]),
    .ls_req_asid   (req_asid[PORT_LOAD_STORE]),
    .ls_req_type   (req_type[PORT_LOAD_STORE]),
    .ls_rsp_valid  (ls_rsp_valid),
    .ls_rsp_paddr  (ls_rsp_paddr),
    .ls_rsp_attr   (ls_rsp_attr),
    .ls_rsp_fault  (ls_rsp_fault),
    .ls_rsp_cause  (ls_rsp_cause),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .fault_irq     (fault_irq)
  );

  // bench records
  class stimulus;
    bit [31:0] vaddr;
    bit [8:0]  asid;
    bit [3:0]  kind;
    int        gap;
    bit        exact;
    bit        first_read_optional;
    bit        pointer_held;
    bit        expect_walk;
    bit        after_packet;       // waits for an accepted packet, counted if taken in the cycle after it
    longint    packets_before;     // accepted packets taken when it was queued
    bit        leads_packet;       // the load/store request right before that packet
    string     situation;          // counted when answered
  endclass

  class request_record;
    int        serial;
    int        port;
    bit [31:0] vaddr;
    bit [8:0]  asid;
    bit [3:0]  kind;
    longint    taken;
    prediction expected;
    bit        qualified;
    bit        exact;
    bit        first_read_optional;
    bit        pointer_held;
    bit        expect_walk;
    bit        in_stretch;
    bit        reset_ended;        // must end with an access fault, since axi_rst_n dropped its descriptor read
    string     situation;
  endclass

  class axi_read;
    bit        id;
    bit [33:0] address;
    longint    due;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        owed;
    bit        held;
  endclass

  // bench state
  string          test_name = "workload";
  string          case_name = "";
  int             seed = 1;
  int             errors = 0;
  bit             verbose = 1'b0;
  int             error_limit = 20;
  bit [63:0]      random_state = 64'h9E37_79B9_7F4A_7C15;
  mmu_ref_model   model;
  longint         cycle = 0;
  longint         axi_cycle = 0;
  event           step_done;
  int             serial = 0;

  stimulus        feed [2][$];
  stimulus        current [2] = '{null, null};
  int             gap_left [2] = '{0, 0};
  bit             one_at_a_time [2] = '{1'b0, 1'b0};
  int             idle_percent [2] = '{0, 0};
  int             decoy_percent = 10;
  bit             generating [2] = '{1'b0, 1'b0};
  response_t      last_response [2] = '{'0, '0};

  request_record  outstanding [2][$];
  request_record  open_packet = null;
  bit             irq_expected = 1'b0;
  longint         since_release = 0;
  bit             ready_seen = 1'b1;
  longint         request_timeout = 20000;

  bit             in_stretch = 1'b0;
  longint         stretch_transfers = 0;
  longint         stretch_cycles = 0;
  int             worst_hit_latency = 0;
  longint         qualified_hits = 0;
  longint         requests_taken = 0;
  longint         responses_seen = 0;
  longint         faults_seen = 0;
  longint         packets_with_fetch = 0;
  longint         walks_behind_owed_reads = 0;
  longint         last_packet_taken = -1;
  longint         accepted_packets = 0;
  longint         ignored_writes = 0;
  longint         lead_taken = -1;
  longint         situation_count [string];
  bit [31:0]      reset_faulted_vaddr [$];
  bit [3:0]       reset_faulted_kind [$];
  int             reset_faulted_port [$];

  // interconnect side
  axi_read        axi_reads [$];
  axi_read        axi_presenting = null;
  bit             ar_waiting = 1'b0;
  longint         ar_rise = 0;
  bit [33:0]      ar_address_seen = '0;
  bit             ar_id_seen = 1'b0;
  int             ar_stall = 0;
  bit             arready_high = 1'b0;
  int             arready_percent = 60;
  int             read_delay_max = 10;
  longint         owed_hold = 20;
  longint         grace_until = -1;
  bit [33:0]      grace_reads [2][$];
  bit [33:0]      ar_log [2][$];
  longint         ar_count = 0;
  longint         r_count = 0;
  longint         dropped_reads = 0;
  bit             hold_armed = 1'b0;
  bit [33:0]      hold_address = '0;
  axi_read        held_read = null;
  longint         reads_since_clear = 0;
  bit [1:0]       last_read_ids = '0;        // IDs of the last two responses, the latest in bit 0
  longint         axi_window_start [$];
  longint         axi_window_end [$];

  // page tables
  bit [33:0]      table_next = TABLES + 34'h0_0010_0000;
  bit [33:0]      root_tables [$];

  // random numbers, reproducible from +seed
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // verdict
  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.3f ns, cycle %0d, test %s%s, seed %0d: %s", $realtime, cycle, test_name,
               case_name == "" ? "" : {", case ", case_name}, seed, text);
  endfunction

  function automatic void finish_bench();
    $display("requests %0d, responses %0d, faults %0d, descriptor reads %0d, qualified hits %0d, worst hit latency %0d, packets taken with a fetch request %0d, region writes ignored by a lock %0d",
             requests_taken, responses_seen, faults_seen, ar_count, qualified_hits, worst_hit_latency, packets_with_fetch, ignored_writes);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endfunction

  // clock domain side
  function automatic bit port_ready(int port);
    return port == PORT_FETCH ? if_req_ready : ls_req_ready;
  endfunction

  function automatic bit response_valid(int port);
    return port == PORT_FETCH ? if_rsp_valid : ls_rsp_valid;
  endfunction

  function automatic response_t response_of(int port);
    response_t response;
    if (port == PORT_FETCH) begin
      response.fault = if_rsp_fault;
      response.cause = if_rsp_cause;
      response.paddr = if_rsp_paddr;
      response.attr = if_rsp_attr;
    end else begin
      response.fault = ls_rsp_fault;
      response.cause = ls_rsp_cause;
      response.paddr = ls_rsp_paddr;
      response.attr = ls_rsp_attr;
    end
    return response;
  endfunction

  function automatic string port_name(int port);
    return port == PORT_FETCH ? "fetch" : "load/store";
  endfunction

  function automatic string describe(request_record record);
    return $sformatf("%s request #%0d (vaddr %h, asid %h, %s, taken in cycle %0d; %s)", port_name(record.port), record.serial,
                     record.vaddr, record.asid, show_kind(record.kind), record.taken, record.expected.what);
  endfunction

  function automatic bit in_axi_window(longint from, longint to);
    foreach (axi_window_start[i]) begin
      if (to >= axi_window_start[i] - 2 && (i >= axi_window_end.size() || from <= axi_window_end[i]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void take_request(int port, stimulus item);
    request_record record = new;
    bit older_qualified = 1'b1;
    record.serial = serial++;
    record.port = port;
    record.vaddr = item.vaddr;
    record.asid = item.asid;
    record.kind = item.kind;
    record.taken = cycle;
    record.exact = item.exact;
    record.first_read_optional = item.first_read_optional;
    record.pointer_held = item.pointer_held;
    record.expect_walk = item.expect_walk;
    record.in_stretch = in_stretch;
    record.situation = item.situation;
    if (item.after_packet && cycle != last_packet_taken + 1)
      record.situation = "";
    if (item.leads_packet)
      lead_taken = cycle;
    requests_taken++;
    if (open_packet != null && cycle > open_packet.taken + 1)
      fail($sformatf("the %s port took a request in cycle %0d, while the configuration packet of cycle %0d was open",
                     port_name(port), cycle, open_packet.taken));
    for (int i = 0; i < outstanding[port].size(); i++)
      if (!outstanding[port][i].qualified)
        older_qualified = 1'b0;
    if (item.kind[1:0] == OP_CONFIG) begin
      record.expected = model.predict_packet(port, item.asid, item.vaddr, item.kind[3:2]);
      record.qualified = record.expected.decision == PACKET_REFUSED && older_qualified && open_packet == null;
      if (record.expected.ignored)
        ignored_writes++;
      if (record.expected.decision == PACKET_ACCEPTED) begin
        open_packet = record;
        last_packet_taken = cycle;
        accepted_packets++;
        if (outstanding[PORT_FETCH].size() != 0 && outstanding[PORT_FETCH][$].taken == cycle)
          packets_with_fetch++;
      end
    end else begin
      record.expected = model.predict(item.vaddr, item.asid, item.kind, cycle);
      record.qualified = record.expected.hit && older_qualified && open_packet == null;
      // A fill still in flight into the same set may take the entry's way, so such a hit is not timed.
      for (int other = 0; other < 2; other++)
        for (int i = 0; i < outstanding[other].size(); i++)
          if (!outstanding[other][i].expected.hit && outstanding[other][i].expected.keyed &&
              outstanding[other][i].expected.key != record.expected.key &&
              outstanding[other][i].expected.vpn[7:0] == record.expected.vpn[7:0])
            record.qualified = 1'b0;
      if (record.expected.walks && !record.expected.hit && reads_owed())
        walks_behind_owed_reads++;
    end
    if (in_stretch) begin
      stretch_transfers++;
      if (!record.qualified)
        fail($sformatf("bench: %s in the all-hit stretch is no sure hit", describe(record)));
    end
    if (record.exact || record.expect_walk)
      ar_log[port].delete();
    watch_replay_race(port, record, 1'b0);
    outstanding[port].push_back(record);
  endfunction

  function automatic void count_situation(string name);
    if (!situation_count.exists(name))
      situation_count[name] = 0;
    situation_count[name]++;
  endfunction

  // One line of counts for a directed case. A situation that was never reached fails, since its
  // check did not run.
  function automatic void report_situations(string title, string names [$]);
    string line = title;
    foreach (names[i]) begin
      longint count = situation_count.exists(names[i]) ? situation_count[names[i]] : 0;
      line = {line, $sformatf("%s %0d %s", i == 0 ? ":" : ",", count, names[i])};
      if (count == 0)
        fail($sformatf("bench: no %s was reached", names[i]));
    end
    $display("%s", line);
  endfunction

  // Checks one response and returns what the fault record must note of it.
  function automatic fault_note take_response(int port, response_t seen, ref bit fault_answered);
    request_record record = null;
    tlb_entry filled = null;
    fault_note note = null;
    int latency = 0;
    int matched = -1;
    int window_index = -1;
    string options = "";
    responses_seen++;
    if (outstanding[port].size() == 0) begin
      fail($sformatf("%s response (%s) with no request outstanding", port_name(port), show_response(seen)));
      return null;
    end
    record = outstanding[port].pop_front();
    watch_replay_race(port, record, 1'b1);
    if (open_packet != null && record.taken > open_packet.taken)
      fail($sformatf("%s answered before the older open packet %s", describe(record), describe(open_packet)));
    latency = int'(cycle - record.taken);
    last_response[port] = seen;

    if (record.expected.reads_fault_record) begin
      model.add_fault_answer(record.expected);
      fault_answered = 1'b1;
    end
    if (record.expected.translated && record.expected.walks && !record.expected.hit && in_axi_window(record.taken, cycle)) begin
      outcome_t ended = fault_outcome(access_cause(record.kind[1:0]));
      bit known = 1'b0;
      foreach (record.expected.outcomes[i])
        if (record.expected.outcomes[i] == ended)
          known = 1'b1;
      if (!known) begin
        record.expected.outcomes.push_back(ended);
        window_index = record.expected.outcomes.size() - 1;
      end
    end

    foreach (record.expected.outcomes[i])
      if (matched < 0 && outcome_matches(record.expected.outcomes[i], seen))
        matched = i;
    if (verbose)
      $display("%0d: %s answered %s after %0d cycles", cycle, describe(record), show_response(seen), latency);
    if (matched < 0) begin
      foreach (record.expected.outcomes[i])
        options = {options, i == 0 ? "" : " or ", show_outcome(record.expected.outcomes[i])};
      fail($sformatf("%s answered in cycle %0d: seen %s, expected %s", describe(record), cycle, show_response(seen), options));
    end

    if (record.qualified) begin
      if (latency < 4 || latency > 5)
        fail($sformatf("%s answered a hit after %0d cycles, not 4 or 5", describe(record), latency));
      if (!record.expected.packet) begin
        qualified_hits++;
        if (latency > worst_hit_latency)
          worst_hit_latency = latency;
      end
    end

    if (record.exact) begin
      bit [33:0] reads [$];
      reads.delete();
      if (!record.expected.hit)
        reads = record.expected.reads;
      // The walk cache may hold the first-level pointer of a page whose neighbour was walked.
      if (record.first_read_optional && reads.size() == 2 && ar_log[port].size() == 1)
        void'(reads.pop_front());
      // The previous walk read this first-level pointer, so the walk cache must still hold it.
      if (record.pointer_held && reads.size() == 2)
        void'(reads.pop_front());
      if (ar_log[port] != reads) begin
        string wanted = "";
        string issued = "";
        foreach (reads[i])
          wanted = {wanted, $sformatf(" %h", reads[i])};
        for (int i = 0; i < ar_log[port].size(); i++)
          issued = {issued, $sformatf(" %h", ar_log[port][i])};
        fail($sformatf("%s: descriptor reads on ID %0d were [%s ], expected [%s ]", describe(record), port, issued, wanted));
      end
    end
    if (record.expect_walk && ar_log[port].size() == 0)
      fail($sformatf("%s hit the TLB, though no earlier walk of its page may have filled it", describe(record)));
    if (record.reset_ended && !(seen.fault && seen.cause == access_cause(record.kind[1:0])))
      fail($sformatf("%s answered %s, not the access fault of a walk that axi_rst_n ended", describe(record), show_response(seen)));
    if (record.situation != "")
      count_situation(record.situation);

    if (record.expected.packet && record.expected.decision == PACKET_ACCEPTED) begin
      for (int i = 0; i < outstanding[PORT_FETCH].size(); i++)
        if (outstanding[PORT_FETCH][i].taken <= record.taken)
          fail($sformatf("%s answered before the older %s", describe(record), describe(outstanding[PORT_FETCH][i])));
      if (record.expected.sweeps && latency < SWEEP_CYCLES)
        fail($sformatf("%s answered after %0d cycles, before a sweep of %0d", describe(record), latency, SWEEP_CYCLES));
      if (open_packet == record)
        open_packet = null;
    end

    if (matched >= 0) begin
      // A request of another address space that is still waiting may meet the entry that this answer filled.
      filled = model.note_answer(record.expected, seen, matched < record.expected.specified, cycle);
      if (filled != null && !filled.identity)
        for (int other = 0; other < 2; other++)
          for (int i = 0; i < outstanding[other].size(); i++)
            if (outstanding[other][i].expected.other_space && outstanding[other][i].vaddr[31:12] == filled.vpn &&
                (outstanding[other][i].asid == filled.asid || filled.global_page))
              model.add_leaf(outstanding[other][i].expected, filled.leaf, filled.megapage, outstanding[other][i].vaddr,
                             outstanding[other][i].kind[3:2], outstanding[other][i].kind[1:0]);
      if (matched == window_index) begin
        reset_faulted_vaddr.push_back(record.vaddr);
        reset_faulted_kind.push_back(record.kind);
        reset_faulted_port.push_back(port);
      end
    end
    if (seen.fault)
      faults_seen++;
    if (seen.fault && !record.expected.packet && record.kind[1:0] != OP_CONFIG) begin
      note = new;
      note.port = port;
      note.vaddr = record.vaddr;
      note.cause = seen.cause;
      return note;
    end
    return null;
  endfunction

  function automatic void drive_idle(int port, bit ready);
    if (!ready && chance(decoy_percent)) begin
      req_valid[port] = 1'b1;
      req_vaddr[port] = random32();
      req_asid[port] = random32();
      req_type[port] = random32();
    end else
      req_valid[port] = 1'b0;
  endfunction

  function automatic void drive_port(int port);
    bit ready = port_ready(port);
    bit first_cycle = since_release == 1;
    if (current[port] == null && feed[port].size() == 0 && generating[port])
      feed[port].push_back(generate_item(port));
    if (current[port] == null && feed[port].size() != 0 && !(one_at_a_time[port] && outstanding[port].size() != 0)) begin
      current[port] = feed[port].pop_front();
      gap_left[port] = current[port].gap + (chance(idle_percent[port]) ? int'(below(4)) : 0);
    end
    if (current[port] == null) begin
      drive_idle(port, ready);
      return;
    end
    if (gap_left[port] > 0 && !first_cycle) begin
      gap_left[port]--;
      drive_idle(port, ready);
      return;
    end
    if (!ready && !first_cycle && chance(decoy_percent / 2)) begin
      drive_idle(port, ready);
      return;
    end

    if (current[port].after_packet && accepted_packets == current[port].packets_before) begin
      req_valid[port] = 1'b0;
      return;
    end

    req_valid[port] = 1'b1;
    req_vaddr[port] = current[port].vaddr;
    req_asid[port] = current[port].asid;
    req_type[port] = current[port].kind;
    if (ready && rst_n) begin
      take_request(port, current[port]);
      current[port] = null;
    end
  endfunction

  // A fetch request meant for the cycle after a packet is offered once while its port is not ready,
  // in the cycle in which the load/store request before the packet is taken. The readies follow the
  // offers of the cycle before, so the fetch ready then rises in the cycle after the packet.
  function automatic void offer_after_packet();
    stimulus item = current[PORT_FETCH];
    if (item == null)
      return;
    if (!item.after_packet || gap_left[PORT_FETCH] > 0 || port_ready(PORT_FETCH) || lead_taken != cycle)
      return;
    req_valid[PORT_FETCH] = 1'b1;
    req_vaddr[PORT_FETCH] = item.vaddr;
    req_asid[PORT_FETCH] = item.asid;
    req_type[PORT_FETCH] = item.kind;
  endfunction

  function automatic void cycle_step();
    fault_note notes [$];
    fault_note note = null;
    bit fault_answered = 1'b0;
    notes.delete();
    cycle++;

    if (!rst_n) begin
      since_release = 0;
      ready_seen = 1'b0;
      if (if_req_ready || ls_req_ready)
        fail("a request port is ready while rst_n is low");
      if (if_rsp_valid || ls_rsp_valid)
        fail("a response while rst_n is low");
      if (fault_irq)
        fail("fault_irq is high while rst_n is low");
      drive_port(PORT_FETCH);
      drive_port(PORT_LOAD_STORE);
      return;
    end
    since_release++;

    // initial sweep
    if (!ready_seen) begin
      if (since_release <= SWEEP_CYCLES) begin
        if (if_req_ready || ls_req_ready)
          fail($sformatf("a request port is ready %0d cycles after rst_n was released, during the initial sweep", since_release));
      end else if (if_req_ready && ls_req_ready)
        ready_seen = 1'b1;
      else if (since_release > SWEEP_CYCLES + 40) begin
        fail($sformatf("the request ports are not ready %0d cycles after rst_n was released", since_release));
        finish_bench();
      end
    end

    // responses
    for (int port = 0; port < 2; port++) begin
      response_t seen = response_of(port);
      if (response_valid(port)) begin
        note = take_response(port, seen, fault_answered);
        if (note != null)
          notes.push_back(note);
      end else if (seen != '0)
        fail($sformatf("%s response outputs are %s outside a response cycle", port_name(port), show_response(seen)));
    end

    // fault record and interrupt
    if (fault_irq !== irq_expected && !(fault_answered && !fault_irq))
      fail($sformatf("fault_irq is %b, expected %b", fault_irq, irq_expected));
    model.note_faults(notes);
    irq_expected = model.record_held;

    // ports held behind an accepted configuration packet
    if (open_packet != null && cycle > open_packet.taken + 1 && (if_req_ready || ls_req_ready))
      fail($sformatf("a request port is ready in cycle %0d, while %s is open", cycle, describe(open_packet)));

    // watchdog on every request
    for (int port = 0; port < 2; port++)
      if (outstanding[port].size() != 0 && cycle - outstanding[port][0].taken > request_timeout) begin
        fail($sformatf("%s is unanswered after %0d cycles", describe(outstanding[port][0]), request_timeout));
        finish_bench();
      end

    drive_port(PORT_FETCH);
    drive_port(PORT_LOAD_STORE);
    offer_after_packet();
    if (in_stretch) begin
      stretch_cycles++;
      if (!req_valid[PORT_FETCH] || !req_valid[PORT_LOAD_STORE])
        fail("bench: a port stopped offering during the all-hit stretch");
    end
    if (errors >= error_limit)
      finish_bench();
  endfunction

  initial begin : clock_domain
    forever begin
      @(negedge clk);
      cycle_step();
      -> step_done;
    end
  end

  // interconnect side: a responder with random delays, out-of-order IDs and error responses
  function automatic bit descriptor_legal(bit id, bit [33:0] address, bit before_reset);
    for (int i = 0; i < outstanding[id].size(); i++)
      for (int j = 0; j < outstanding[id][i].expected.reads.size(); j++)
        if (outstanding[id][i].expected.reads[j] == address)
          return 1'b1;
    if (before_reset)
      for (int j = 0; j < grace_reads[id].size(); j++)
        if (grace_reads[id][j] == address)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reads_owed();
    foreach (axi_reads[i])
      if (axi_reads[i].owed)
        return 1'b1;
    return 1'b0;
  endfunction

  // The next read of this address waits until it is released.
  function automatic void hold_read(bit [33:0] address);
    hold_armed = 1'b1;
    hold_address = address;
    held_read = null;
  endfunction

  function automatic void release_held_read(int delay);
    if (held_read == null)
      return;
    held_read.held = 1'b0;
    held_read.due = axi_cycle + delay;
    held_read = null;
  endfunction

  function automatic void accept_read();
    axi_read read = new;
    bit before_reset = ar_rise <= grace_until;
    ar_count++;
    if (ar_address_seen[1:0] != 2'b00)
      fail($sformatf("descriptor read of %h is not 4-byte aligned", ar_address_seen));
    foreach (axi_reads[i])
      if (axi_reads[i].id == ar_id_seen)
        fail($sformatf("read of %h on ID %0d while the read of %h on that ID is outstanding",
                       ar_address_seen, ar_id_seen, axi_reads[i].address));
    if (!descriptor_legal(ar_id_seen, ar_address_seen, before_reset))
      fail($sformatf("read of %h on ID %0d is no region-checked descriptor of a request outstanding on the %s port",
                     ar_address_seen, ar_id_seen, port_name(ar_id_seen)));
    if (!before_reset && reads_owed())
      fail($sformatf("read of %h issued while responses owed from before the rst_n reset are outstanding", ar_address_seen));
    read.id = ar_id_seen;
    read.address = ar_address_seen;
    read.owed = before_reset;
    read.due = axi_cycle + (before_reset ? owed_hold : below(read_delay_max + 1));
    if (hold_armed && ar_address_seen == hold_address) begin
      read.held = 1'b1;
      held_read = read;
      hold_armed = 1'b0;
    end
    if (model.bus_error_at(ar_address_seen)) begin
      read.data = random32();
      read.resp = chance(50) ? 2'b10 : 2'b11;
    end else begin
      read.data = model.read_word(ar_address_seen);
      read.resp = 2'b00;
    end
    axi_reads.push_back(read);
    ar_log[ar_id_seen].push_back(ar_address_seen);
    if (verbose)
      $display("%0d: axi cycle %0d: AR ID %0d for %h%s", cycle, axi_cycle, ar_id_seen, ar_address_seen, read.owed ? ", before the reset" : "");
  endfunction

  function automatic void axi_step();
    bit ready_now = 1'b0;
    int due [$];
    due.delete();
    axi_cycle++;

    if (!axi_rst_n) begin
      if (m_axi_arvalid)
        fail("m_axi_arvalid is high while axi_rst_n is low");
      if (m_axi_rready)
        fail("m_axi_rready is high while axi_rst_n is low");
      m_axi_rvalid = 1'b0;
      m_axi_arready = 1'b0;
      return;
    end

    // read data
    if (axi_presenting == null) begin
      foreach (axi_reads[i])
        if (!axi_reads[i].held && axi_reads[i].due <= axi_cycle)
          due.push_back(i);
      if (due.size() != 0)
        axi_presenting = axi_reads[due[below(due.size())]];
    end
    if (axi_presenting != null) begin
      m_axi_rvalid = 1'b1;
      m_axi_rid = axi_presenting.id;
      m_axi_rdata = axi_presenting.data;
      m_axi_rresp = axi_presenting.resp;
      if (m_axi_rready) begin
        r_count++;
        if (!axi_presenting.owed) begin
          reads_since_clear++;
          last_read_ids = {last_read_ids[0], axi_presenting.id};
        end
        if (verbose)
          $display("%0d: axi cycle %0d: R ID %0d for %h, resp %0d%s", cycle, axi_cycle, axi_presenting.id, axi_presenting.address,
                   axi_presenting.resp, axi_presenting.owed ? ", owed from before the reset" : "");
        foreach (axi_reads[i])
          if (axi_reads[i] == axi_presenting) begin
            axi_reads.delete(i);
            break;
          end
        axi_presenting = null;
      end
    end else begin
      m_axi_rvalid = 1'b0;
      m_axi_rdata = random32();
      m_axi_rid = random32();
      m_axi_rresp = random32();
    end
    if (axi_cycle > grace_until && reads_owed() && !m_axi_rready)
      fail("m_axi_rready is low while responses owed from before the rst_n reset are outstanding");

    // read address
    if (arready_high)
      ready_now = 1'b1;
    else if (ar_stall > 0) begin
      ar_stall--;
      ready_now = 1'b0;
    end else begin
      ready_now = chance(arready_percent);
      if (chance(3))
        ar_stall = below(24);
    end
    if (m_axi_arvalid) begin
      if (!ar_waiting) begin
        ar_waiting = 1'b1;
        ar_rise = axi_cycle;
        ar_address_seen = m_axi_araddr;
        ar_id_seen = m_axi_arid;
      end else if (m_axi_araddr != ar_address_seen || m_axi_arid != ar_id_seen)
        fail($sformatf("the read address changed from %h (ID %0d) to %h (ID %0d) while m_axi_arvalid waited",
                       ar_address_seen, ar_id_seen, m_axi_araddr, m_axi_arid));
      if (ready_now) begin
        accept_read();
        ar_waiting = 1'b0;
      end
    end else begin
      if (ar_waiting)
        fail($sformatf("m_axi_arvalid fell before the read of %h was accepted", ar_address_seen));
      ar_waiting = 1'b0;
    end
    m_axi_arready = ready_now;
  endfunction

  initial begin : interconnect_domain
    forever begin
      @(negedge axi_clk);
      axi_step();
    end
  end

  // resets
  function automatic void on_core_reset();
    for (int port = 0; port < 2; port++) begin
      grace_reads[port].delete();
      for (int i = 0; i < outstanding[port].size(); i++)
        for (int j = 0; j < outstanding[port][i].expected.reads.size(); j++)
          grace_reads[port].push_back(outstanding[port][i].expected.reads[j]);
      outstanding[port].delete();
    end
    grace_until = axi_cycle + 8;
    reads_since_clear = 0;
    held_read = null;
    hold_armed = 1'b0;
    foreach (axi_reads[i]) begin
      axi_reads[i].owed = 1'b1;
      axi_reads[i].held = 1'b0;
      if (axi_reads[i] != axi_presenting)
        axi_reads[i].due = axi_cycle + owed_hold;
    end
    open_packet = null;
    model.reset_state();
    irq_expected = 1'b0;
  endfunction

  function automatic void on_interconnect_reset();
    dropped_reads += axi_reads.size();
    axi_reads.delete();
    axi_presenting = null;
    held_read = null;
    hold_armed = 1'b0;
    reads_since_clear = 0;
    ar_waiting = 1'b0;
    axi_window_start.push_back(cycle);
  endfunction

  // Both resets are asserted asynchronously, so the ports close at once, before any clock edge.
  task automatic check_core_reset_outputs();
    #0.1;
    if (if_req_ready || ls_req_ready || if_rsp_valid || ls_rsp_valid || fault_irq)
      fail("a request port is ready, a response is given or fault_irq is high 0.1 ns after rst_n fell");
  endtask

  task automatic check_interconnect_reset_outputs();
    #0.1;
    if (m_axi_arvalid || m_axi_rready)
      fail("m_axi_arvalid or m_axi_rready is high 0.1 ns after axi_rst_n fell");
  endtask

  // Asserts rst_n at a random phase of both clocks and releases it at another.
  task automatic core_reset(int low_cycles);
    #(real'(below(10000)) / 1000.0);
    rst_n = 1'b0;
    on_core_reset();
    check_core_reset_outputs();
    if (verbose)
      $display("%0d: rst_n asserted, reads owed for %0d interconnect cycles", cycle, owed_hold);
    #(real'(low_cycles) * 2.0 * clk_half_ns + real'(below(10000)) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic interconnect_reset(int low_cycles);
    #(real'(below(10000)) / 1000.0);
    axi_rst_n = 1'b0;
    on_interconnect_reset();
    check_interconnect_reset_outputs();
    #(real'(low_cycles) * 2.0 * clk_half_ns + real'(below(10000)) / 1000.0);
    axi_rst_n = 1'b1;
    axi_window_end.push_back(cycle + 12);
  endtask

  // Both resets from the start, then the initial sweep.
  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    on_core_reset();
    on_interconnect_reset();
    fork
      check_core_reset_outputs();
      check_interconnect_reset_outputs();
    join
    #(30.0 * 2.0 * clk_half_ns + real'(below(10000)) / 1000.0);
    axi_rst_n = 1'b1;
    axi_window_end.push_back(cycle + 12);
    #(real'(below(20000)) / 1000.0);
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_ready();
    @(step_done);
    while (!ready_seen)
      @(step_done);
  endtask

  // stimulus
  function automatic void request(int port, bit [31:0] vaddr, bit [8:0] asid, bit [1:0] privilege, bit [1:0] op, int gap = 0);
    stimulus item = new;
    item.vaddr = vaddr;
    item.asid = asid;
    item.kind = {privilege, op};
    item.gap = gap;
    item.exact = 1'b0;
    item.first_read_optional = 1'b0;
    item.pointer_held = 1'b0;
    item.expect_walk = 1'b0;
    feed[port].push_back(item);
  endfunction

  function automatic void packet(bit [8:0] index, bit [31:0] data, bit [1:0] privilege = PRIV_MACHINE, int port = PORT_LOAD_STORE);
    request(port, data, index, privilege, OP_CONFIG);
  endfunction

  function automatic bit busy();
    return feed[0].size() != 0 || feed[1].size() != 0 || current[0] != null || current[1] != null ||
           outstanding[0].size() != 0 || outstanding[1].size() != 0 || open_packet != null;
  endfunction

  task automatic settle();
    longint start = cycle;
    while (busy()) begin
      @(step_done);
      if (cycle - start > 200000) begin
        fail("bench: the requests did not drain");
        finish_bench();
      end
    end
  endtask

  // Settles and lets fills complete, so that later hits are sure.
  task automatic quiesce();
    settle();
    wait_cycles(int'(model.fill_margin) + 2);
  endtask

  // ATTR goes last, since a lock set by it would leave the other two unwritten.
  function automatic void set_region(int r, bit [33:0] first, bit [33:0] last, bit [7:0] attr);
    packet(REG_REGION + 9'(4 * r + 1), last[33:2]);
    packet(REG_REGION + 9'(4 * r), first[33:2]);
    packet(REG_REGION + 9'(4 * r + 2), {24'h0, attr});
  endfunction

  function automatic bit [7:0] region_attr(bit r, bit w, bit x, bit locked, bit [1:0] mtype);
    return {2'b00, mtype, locked, x, w, r};
  endfunction

  // The bench's usual regions, the first count of them.
  function automatic void standard_regions(int count);
    for (int r = 0; r < count; r++)
      case (r)
        0: set_region(r, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
        1: set_region(r, MEMORY_RWX, MEMORY_RWX + AREA_SIZE - 1, region_attr(1, 1, 1, 0, 1));
        2: set_region(r, MEMORY_RX, MEMORY_RX + AREA_SIZE - 1, region_attr(1, 0, 1, 0, 2));
        3: set_region(r, MACHINE_RW, MACHINE_RW + AREA_SIZE - 1, region_attr(1, 1, 0, 0, 1));
        4: set_region(r, MACHINE_RX_LOCKED, MACHINE_RX_LOCKED + AREA_SIZE - 1, region_attr(1, 0, 1, 1, 3));
        5: set_region(r, TABLES_HIGH, TABLES_HIGH + AREA_SIZE - 1, region_attr(1, 0, 0, 1, 1));
        6: set_region(r, MEMORY_R, MEMORY_R + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 3));
        7: set_region(r, MEMORY_RW, MEMORY_RW + AREA_SIZE - 1, region_attr(1, 1, 0, 0, 0));
        default: set_region(r, MEMORY_X, MEMORY_X + AREA_SIZE - 1, region_attr(0, 0, 1, 0, 2));
      endcase
  endfunction

  function automatic bit [31:0] root_value(bit [33:0] table_address, bit translate = 1'b1, bit [8:0] asid = WORK_ASID);
    return {translate, asid, table_address[33:12]};
  endfunction

  // page tables
  function automatic bit [33:0] new_table();
    bit [33:0] table_address = table_next;
    table_next += 34'h1000;
    return table_address;
  endfunction

  function automatic void write_pte(bit [33:0] address, bit [31:0] pte);
    if (model.was_read(address))
      fail($sformatf("bench: the descriptor at %h changes after a walk read it, with no sweep between", address));
    model.write_word(address, pte);
  endfunction

  function automatic void set_first_level(bit [9:0] vpn1, bit [31:0] pte);
    foreach (root_tables[i])
      write_pte(root_tables[i] + {22'h0, vpn1, 2'b00}, pte);
  endfunction

  function automatic bit [33:0] second_level(bit [9:0] vpn1);
    bit [31:0] pte = model.read_word(root_tables[0] + {22'h0, vpn1, 2'b00});
    bit [33:0] table_address;
    if (pte[PTE_V] && !pte[PTE_R] && !pte[PTE_W] && !pte[PTE_X])
      return {pte[31:10], 12'h000};
    table_address = new_table();
    set_first_level(vpn1, {table_address[33:12], 10'h001});
    return table_address;
  endfunction

  function automatic void map_page(bit [31:0] vaddr, bit [33:0] pa, bit [9:0] flags);
    write_pte(second_level(vaddr[31:22]) + {22'h0, vaddr[21:12], 2'b00}, {pa[33:12], flags});
  endfunction

  function automatic void map_megapage(bit [31:0] vaddr, bit [33:0] pa, bit [9:0] flags);
    set_first_level(vaddr[31:22], {pa[33:12], flags});
  endfunction

  function automatic bit [33:0] random_page(bit [33:0] area);
    return area + {10'h0, 4'h0, random32() & 32'h00FF_F000};
  endfunction

  // Two roots whose tables translate alike: the second is a copy of the first level above 4 GiB.
  function automatic void two_roots();
    root_tables.delete();
    root_tables.push_back(TABLES);
    root_tables.push_back(TABLES_HIGH);
  endfunction

  function automatic bit [31:0] random_offset();
    return random32() & 32'h0000_0FFF;
  endfunction

  // tests
  `include "mmu_tb_tests.svh"

  initial begin : watchdog
    static longint limit_ns = 4000000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: the test did not end within %0d ns", limit_ns));
    finish_bench();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    model = new;
    if ($test$plusargs("arready_high"))
      arready_high = 1'b1;
    two_roots();
    power_up();
    probe_reset_state(48);
    case (test_name)
      "workload":    test_workload();
      "translate":   test_translate();
      "regions":     test_regions();
      "config":      test_config();
      "interleave":  test_interleave();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "axi":         test_axi();
      "lock":        test_lock();
      default:       fail($sformatf("bench: no test named %s", test_name));
    endcase
    settle();
    wait_cycles(40);
    if (axi_reads.size() != 0)
      fail($sformatf("%0d descriptor reads are still unanswered by the design's m_axi_rready at the end", axi_reads.size()));
    if (ar_count != r_count + dropped_reads)
      fail($sformatf("%0d descriptor reads were issued, %0d answered and %0d dropped by axi_rst_n", ar_count, r_count, dropped_reads));
    finish_bench();
  end

endmodule
