// Test sequences of the MMU testbench, included in the body of mmu_tb

  // workload pages, one TLB set each
  localparam bit [31:0] CODE_PAGES    = 32'h0040_0000;
  localparam bit [31:0] DATA_PAGES    = 32'h1002_0000;
  localparam bit [31:0] KERNEL_PAGES  = 32'hC004_0000;
  localparam bit [31:0] MEGAPAGE      = 32'h8000_0000;
  localparam bit [31:0] MEGA_PAGES    = 32'h8005_0000;
  localparam bit [31:0] MACHINE_PAGES = 32'h0006_0000;
  localparam bit [31:0] LOCKED_PAGES  = 32'h0107_0000;
  localparam bit [31:0] FILL_PAGES    = 32'h2000_0000;

  localparam int MODE_HITS  = 0;
  localparam int MODE_MIXED = 1;
  localparam int MODE_FULL  = 2;
  localparam int MODE_FOCUS = 3;

  int        workload_mode = MODE_HITS;
  bit [31:0] fill_pages [$];
  stimulus   full_sets [$];
  stimulus   focus_hits [$];
  bit [31:0] focus_fills [$];
  bit [31:0] focus_echo [2][$];
  bit [31:0] pool [$];
  bit [31:0] fresh_pool [$];
  int        fresh_next = 0;
  bit [9:0]  fresh_vpn1 [2] = '{10'h010, 10'h011};
  bit [9:0]  table_vpn1 [2] = '{10'h000, 10'h000};
  bit [9:0]  table_vpn0 [2] = '{10'h000, 10'h000};
  bit [31:0] walked [$];

  // Machine-mode accesses over the whole space: after reset no region may hold any of them.
  task automatic probe_reset_state(int count);
    for (int i = 0; i < count; i++)
      any_port(32'(i) * (32'hFFFF_FFFF / 32'(count)) + (random32() & 32'hFFFF), random32(), PRIV_MACHINE, any_op());
    settle();
  endtask

  function automatic void standard_world(int count);
    standard_regions(count);
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
  endfunction

  // One region over the whole physical space, for the tests that need only walks.
  function automatic void single_region_world();
    set_region(0, 34'h0_0000_0000, 34'h3_FFFF_FFFF, region_attr(1, 1, 1, 0, 1));
    packet(REG_ROOT, root_value(TABLES), PRIV_MACHINE);
  endfunction

  function automatic void any_port(bit [31:0] vaddr, bit [8:0] asid, bit [1:0] privilege, bit [1:0] op);
    request(below(2), vaddr, asid, privilege, op, below(4));
  endfunction

  function automatic stimulus item_of(bit [31:0] vaddr, bit [8:0] asid, bit [1:0] privilege, bit [1:0] op, int gap = 0);
    stimulus item = new;
    item.vaddr = vaddr;
    item.asid = asid;
    item.kind = {privilege, op};
    item.gap = gap;
    item.exact = 1'b0;
    item.first_read_optional = 1'b0;
    item.pointer_held = 1'b0;
    item.expect_walk = 1'b0;
    return item;
  endfunction

  function automatic stimulus situated(int port, bit [31:0] vaddr, bit [8:0] asid, bit [1:0] privilege, bit [1:0] op,
                                       string situation, int gap = 0);
    stimulus item = item_of(vaddr, asid, privilege, op, gap);
    item.situation = situation;
    feed[port].push_back(item);
    return item;
  endfunction

  function automatic bit [1:0] any_op();
    return below(3);
  endfunction

  // generators of streamed requests
  function automatic stimulus workload_item(int port);
    int pick = below(100);
    bit [31:0] offset = random_offset();
    if (workload_mode == MODE_FULL) begin
      stimulus model_item = full_sets[below(full_sets.size())];
      return item_of(model_item.vaddr | offset, model_item.asid, model_item.kind[3:2], model_item.kind[1:0]);
    end
    if (workload_mode == MODE_FOCUS) begin
      stimulus model_item = null;
      if (focus_echo[port].size() != 0)
        return item_of(focus_echo[port].pop_front() | offset, WORK_ASID, PRIV_USER, OP_READ);
      if (focus_fills.size() != 0 && chance(15)) begin
        bit [31:0] page = focus_fills.pop_front();
        if (chance(40))
          focus_echo[1 - port].push_back(page);
        focus_hits.push_back(item_of(page, WORK_ASID, PRIV_USER, OP_READ));
        return item_of(page | offset, WORK_ASID, PRIV_USER, port == PORT_FETCH ? OP_READ : any_op() == OP_WRITE ? OP_WRITE : OP_READ);
      end
      model_item = focus_hits[below(focus_hits.size())];
      return item_of(model_item.vaddr | offset, model_item.asid, model_item.kind[3:2], model_item.kind[1:0]);
    end
    if (workload_mode == MODE_MIXED && fill_pages.size() != 0 && chance(4)) begin
      bit [31:0] page = fill_pages.pop_front();
      return item_of(page | offset, WORK_ASID, PRIV_USER, port == PORT_FETCH ? OP_READ : any_op() == OP_WRITE ? OP_WRITE : OP_READ);
    end
    if (port == PORT_FETCH) begin
      if (pick < 55)
        return item_of(CODE_PAGES + (below(32) << 12) + offset, WORK_ASID, PRIV_USER, OP_EXECUTE);
      if (pick < 68)
        return item_of(LOCKED_PAGES + (below(8) << 12) + offset, WORK_ASID, PRIV_MACHINE, chance(70) ? OP_EXECUTE : OP_READ);
      if (pick < 80)
        return item_of(KERNEL_PAGES + (below(16) << 12) + offset, WORK_ASID, PRIV_SUPERVISOR, OP_EXECUTE);
      if (pick < 98)
        return item_of(MEGA_PAGES + (below(8) << 12) + offset, WORK_ASID, PRIV_USER, chance(50) ? OP_EXECUTE : OP_READ);
      return item_of(DATA_PAGES + (below(32) << 12) + offset, WORK_ASID, PRIV_USER, OP_EXECUTE);
    end
    if (pick < 35)
      return item_of(DATA_PAGES + (below(32) << 12) + offset, WORK_ASID, PRIV_USER, OP_READ);
    if (pick < 65)
      return item_of(DATA_PAGES + (below(32) << 12) + offset, WORK_ASID, PRIV_USER, OP_WRITE);
    if (pick < 75)
      return item_of(KERNEL_PAGES + (below(16) << 12) + offset, WORK_ASID, PRIV_SUPERVISOR, chance(50) ? OP_WRITE : OP_READ);
    if (pick < 85)
      return item_of(MACHINE_PAGES + (below(16) << 12) + offset, WORK_ASID, PRIV_MACHINE, chance(50) ? OP_WRITE : OP_READ);
    if (pick < 98)
      return item_of(MEGA_PAGES + (below(8) << 12) + offset, WORK_ASID, PRIV_USER, chance(50) ? OP_WRITE : OP_READ);
    return item_of(CODE_PAGES + (below(32) << 12) + offset, WORK_ASID, PRIV_USER, OP_WRITE);
  endfunction

  function automatic stimulus interleave_item(int port);
    bit [8:0] asid = chance(85) ? model.asid : (model.asid == WORK_ASID ? OTHER_ASID : WORK_ASID);
    int pick = below(100);
    bit [31:0] offset = random_offset();
    if (pick < 10 && fresh_next < fresh_pool.size())
      return item_of(fresh_pool[fresh_next++] | offset, asid, PRIV_USER, any_op(), below(3));
    if (pick < 60)
      return item_of(pool[below(32)] | offset, asid, PRIV_USER, any_op(), below(3));
    if (pick < 85)
      return item_of(pool[32 + below(16)] | offset, asid, PRIV_SUPERVISOR, any_op(), below(3));
    return item_of(pool[below(48)] | offset, asid, PRIV_MACHINE, any_op(), below(3));
  endfunction

  // Pages of the pool, mostly those not yet walked, so that both ports keep missing.
  function automatic stimulus missing_item(int port);
    bit [31:0] page = pool[below(pool.size())];
    for (int tries = 0; tries < 4; tries++) begin
      if (!model.entries.exists(model.entry_key(2'd0, WORK_ASID, page[31:12])))
        break;
      page = pool[below(pool.size())];
    end
    if (chance(15))
      page = pool[below(16)];
    return item_of(page | random_offset(), WORK_ASID, chance(50) ? PRIV_USER : PRIV_SUPERVISOR,
                   chance(50) ? OP_READ : OP_WRITE);
  endfunction

  // A walk from empty caches, on a first-level entry that no earlier request used.
  function automatic stimulus axi_item(int port);
    bit [9:0] vpn1 = fresh_vpn1[port];
    bit [31:0] vaddr = {vpn1, 10'(below(1024)), 12'(random_offset())};
    bit [1:0] privilege = chance(50) ? PRIV_USER : PRIV_SUPERVISOR;
    bit [9:0] flags = '0;
    bit [33:0] table_address = '0;
    int pick = below(100);
    stimulus item = null;
    if (pick < 12 && table_vpn1[port] != 10'h000) begin
      // a neighbour of the last page walked on this port, whose pointer the walk cache may hold
      table_vpn0[port] += 10'd1;
      vaddr = {table_vpn1[port], table_vpn0[port], 12'(random_offset())};
      map_page(vaddr, random_page(MEMORY_RWX), LEAF_RWX | FLAG_U);
      item = item_of(vaddr, WORK_ASID, PRIV_USER, any_op(), below(3));
      item.first_read_optional = 1'b1;
    end else if (pick >= 80 && walked.size() != 0) begin
      bit [31:0] page = walked[below(walked.size())];
      bit [31:0] pointer = model.read_word(TABLES + {22'h0, page[31:22], 2'b00});
      bit [31:0] leaf = model.read_word({pointer[31:10], 12'h000} + {22'h0, page[21:12], 2'b00});
      if (model.surely_held(model.entry_key(2'd0, WORK_ASID, page[31:12]), cycle))
        item = item_of(page | random_offset(), WORK_ASID, leaf[PTE_U] ? PRIV_USER : PRIV_SUPERVISOR, leaf[PTE_X] ? OP_EXECUTE : OP_READ, below(3));
    end
    if (item == null) begin
      fresh_vpn1[port] += 10'd2;
      flags = FLAG_V | FLAG_R | (chance(50) ? FLAG_W : 10'h0) | (chance(50) ? FLAG_X : 10'h0) |
              (privilege == PRIV_USER ? FLAG_U : 10'h0) | (chance(92) ? FLAG_A : 10'h0) | (chance(80) ? FLAG_D : 10'h0);
      if (pick < 40) begin
        map_page(vaddr, random_page(chance(70) ? MEMORY_RWX : MEMORY_RX), flags);
        if (flags[PTE_A])
          walked.push_back({vaddr[31:12], 12'h000});
        table_vpn1[port] = vpn1;
        table_vpn0[port] = vaddr[21:12];
      end else if (pick < 50)
        map_megapage(vaddr, MEMORY_RWX + (34'(below(4)) << 22), flags);
      else if (pick < 54)
        map_megapage(vaddr, MEMORY_RWX + (34'(below(4)) << 22) + (34'(below(1023) + 1) << 12), flags);
      else if (pick < 62)
        set_first_level(vpn1, random32() & ~32'h1);
      else if (pick < 70)
        map_page(vaddr, random_page(MEMORY_RWX), flags & ~FLAG_V);
      else if (pick < 78) begin
        table_address = MEMORY_X + {vpn1, 12'h000};
        set_first_level(vpn1, {table_address[33:12], 10'h001});
        model.write_word(table_address + {22'h0, vaddr[21:12], 2'b00}, {MEMORY_RWX[33:12], flags});
      end else begin
        vaddr = 32'h0060_0000 | random_offset();
        privilege = PRIV_MACHINE;
      end
      item = item_of(vaddr, WORK_ASID, privilege, any_op(), below(3));
    end
    item.exact = 1'b1;
    return item;
  endfunction

  function automatic stimulus generate_item(int port);
    case (test_name)
      "workload":   return workload_item(port);
      "interleave": return interleave_item(port);
      "axi":        return axi_item(port);
      default:      return missing_item(port);
    endcase
  endfunction

  function automatic void stop_generating();
    generating[PORT_FETCH] = 1'b0;
    generating[PORT_LOAD_STORE] = 1'b0;
  endfunction

  function automatic void start_generating();
    generating[PORT_FETCH] = 1'b1;
    generating[PORT_LOAD_STORE] = 1'b1;
  endfunction

  // Sustained workload: a warm working set, an all-hit stretch that measures throughput, fills
  // into the sets of the hits on both ports, full sets, one port alone, hits and fills crowded into
  // a few sets, and packets between the streams.
  task automatic test_workload();
    bit [7:0] sets [$];
    real lookups_per_cycle;
    decoy_percent = 0;
    standard_world(6);
    for (int i = 0; i < 32; i++) begin
      map_page(CODE_PAGES + (i << 12), random_page(MEMORY_RX), LEAF_RX | FLAG_U);
      map_page(DATA_PAGES + (i << 12), random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
    end
    for (int i = 0; i < 16; i++)
      map_page(KERNEL_PAGES + (i << 12), random_page(MEMORY_RWX), LEAF_RWX | FLAG_G);
    map_megapage(MEGAPAGE, MEMORY_RWX + 34'h40_0000, LEAF_RWX | FLAG_U);
    settle();

    // warm-up
    for (int i = 0; i < 32; i++) begin
      request(PORT_FETCH, CODE_PAGES + (i << 12), WORK_ASID, PRIV_USER, OP_EXECUTE);
      request(PORT_LOAD_STORE, DATA_PAGES + (i << 12), WORK_ASID, PRIV_USER, OP_READ);
      sets.push_back(8'(32 + i));
      sets.push_back(8'(i));
    end
    for (int i = 0; i < 16; i++) begin
      request(i % 2, KERNEL_PAGES + (i << 12), WORK_ASID, PRIV_SUPERVISOR, OP_READ);
      request(PORT_LOAD_STORE, MACHINE_PAGES + (i << 12), WORK_ASID, PRIV_MACHINE, OP_READ);
      sets.push_back(8'(8'h40 + i));
      sets.push_back(8'(8'h60 + i));
    end
    for (int i = 0; i < 8; i++) begin
      request(PORT_FETCH, MEGA_PAGES + (i << 12), WORK_ASID, PRIV_USER, OP_READ);
      request(PORT_FETCH, LOCKED_PAGES + (i << 12), WORK_ASID, PRIV_MACHINE, OP_EXECUTE);
      sets.push_back(8'(8'h50 + i));
      sets.push_back(8'(8'h70 + i));
    end
    quiesce();

    // all-hit stretch, both ports offering every cycle
    workload_mode = MODE_HITS;
    start_generating();
    wait_cycles(3);
    in_stretch = 1'b1;
    wait_cycles(4096);
    in_stretch = 1'b0;
    lookups_per_cycle = real'(stretch_transfers) / real'(stretch_cycles);
    if (stretch_transfers < stretch_cycles)
      fail($sformatf("%0d transfers in an all-hit stretch of %0d cycles with both ports offering every cycle",
                     stretch_transfers, stretch_cycles));

    // fills into the sets of the hits, on both ports
    foreach (sets[i])
      for (int k = 0; k < 3; k++) begin
        fill_pages.push_back(FILL_PAGES + (k << 22) + {12'h0, sets[i], 12'h000});
        map_page(fill_pages[$], random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
      end
    fill_pages.shuffle();
    workload_mode = MODE_MIXED;
    wait_cycles(3000);
    stop_generating();
    settle();

    // code and data sets filled to all four ways, then hits on every entry of them
    for (int i = 0; i < 32; i++) begin
      full_sets.push_back(item_of(CODE_PAGES + (i << 12), WORK_ASID, PRIV_USER, OP_EXECUTE));
      full_sets.push_back(item_of(DATA_PAGES + (i << 12), WORK_ASID, PRIV_USER, OP_WRITE));
      for (int k = 0; k < 3; k++) begin
        full_sets.push_back(item_of(FILL_PAGES + (k << 22) + (i << 12), WORK_ASID, PRIV_USER, OP_READ));
        full_sets.push_back(item_of(FILL_PAGES + (k << 22) + ((32 + i) << 12), WORK_ASID, PRIV_USER, OP_WRITE));
      end
    end
    foreach (full_sets[i])
      request(i % 2, full_sets[i].vaddr, WORK_ASID, full_sets[i].kind[3:2], full_sets[i].kind[1:0]);
    quiesce();
    workload_mode = MODE_FULL;
    start_generating();
    wait_cycles(1500);

    // one port alone at full rate, then the other
    generating[PORT_LOAD_STORE] = 1'b0;
    wait_cycles(500);
    generating[PORT_LOAD_STORE] = 1'b1;
    generating[PORT_FETCH] = 1'b0;
    wait_cycles(500);
    stop_generating();
    settle();
    workload_mode = MODE_MIXED;

    // hits and fills crowded into eight sets on both ports, with both ports sometimes missing on one page
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();
    for (int i = 0; i < 8; i++) begin
      focus_hits.push_back(item_of(CODE_PAGES + (i << 12), WORK_ASID, PRIV_USER, OP_EXECUTE));
      request(PORT_FETCH, CODE_PAGES + (i << 12), WORK_ASID, PRIV_USER, OP_EXECUTE);
      for (int k = 0; k < 3; k++) begin
        focus_fills.push_back(32'h2400_0000 + (k << 22) + (i << 12));
        map_page(focus_fills[$], random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
      end
    end
    focus_fills.shuffle();
    quiesce();
    workload_mode = MODE_FOCUS;
    start_generating();
    wait_cycles(2000);
    stop_generating();
    settle();
    workload_mode = MODE_MIXED;

    // packets, then the streams again from an empty TLB
    packet(REG_ROOT, root_value(TABLES_HIGH), PRIV_MACHINE);
    packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();
    start_generating();
    wait_cycles(2000);
    stop_generating();
    settle();
    packet(REG_FAULT, 32'h0, PRIV_MACHINE);
    settle();

    // The power window ends here, since the replay section below waits on held reads and would dilute it.
    $display("FIGURE mix_end_ns %0.1f", $realtime);
    replays_against_hits();

    $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
  endtask

  // A fetch walk fills a set in which two or more load/store lookups have just missed, so that
  // their replays meet the fetch hits taken right after the walk's answer. Every such hit must
  // still answer in 4 or 5 cycles.
  localparam string SET_LOOKUP = "load/store lookup of the set being filled";
  localparam string RACE_FILL  = "fetch fills met by two or more load/store lookups of their set";
  localparam string RACE_HIT   = "timed fetch hits taken within 8 cycles after such a fill";

  bit [19:0] race_vpn = '0;
  bit        race_watch = 1'b0;
  longint    race_fill_cycle = -100;

  function automatic void watch_replay_race(int port, request_record record, bit answered);
    int lookups = 0;
    if (!race_watch || port != PORT_FETCH)
      return;
    if (!answered) begin
      if (record.qualified && cycle > race_fill_cycle && cycle <= race_fill_cycle + 8)
        count_situation(RACE_HIT);
      return;
    end
    if (record.vaddr[31:12] != race_vpn)
      return;
    for (int i = 0; i < outstanding[PORT_LOAD_STORE].size(); i++)
      if (outstanding[PORT_LOAD_STORE][i].situation == SET_LOOKUP && outstanding[PORT_LOAD_STORE][i].taken >= cycle - 10)
        lookups++;
    if (lookups >= 2) begin
      count_situation(RACE_FILL);
      race_fill_cycle = cycle;
    end
  endfunction

  task automatic replays_against_hits();
    bit [31:0] hits [$];
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();
    for (int i = 0; i < 16; i++) begin
      hits.push_back(CODE_PAGES + (i << 12));
      request(PORT_FETCH, hits[i], WORK_ASID, PRIV_USER, OP_EXECUTE);
    end
    quiesce();
    race_watch = 1'b1;

    for (int k = 0; k < 96; k++) begin
      bit [31:0] page = 32'h6400_0000 | {12'h0, 8'h80 + 8'(k), 12'h000};
      int wait_limit = 0;
      for (int j = 0; j < 4; j++)
        map_page(page + (j << 22), random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
      hold_read(second_level(page[31:22]) + {22'h0, page[21:12], 2'b00});
      race_vpn = page[31:12];
      void'(situated(PORT_FETCH, page | random_offset(), WORK_ASID, PRIV_USER, OP_READ, ""));
      for (int h = 0; h < 12; h++)
        request(PORT_FETCH, hits[below(16)] | random_offset(), WORK_ASID, PRIV_USER, OP_EXECUTE);
      while (held_read == null && wait_limit < 2000) begin
        wait_cycles(1);
        wait_limit++;
      end
      if (held_read == null)
        fail($sformatf("bench: the leaf read of %h never came", page));

      // The fill follows the leaf by some 10 to 15 cycles, and the lookups start somewhere around it.
      release_held_read(below(3));
      for (int j = 1; j < 4; j++)
        void'(situated(PORT_LOAD_STORE, (page + (j << 22)) | random_offset(), WORK_ASID, PRIV_USER, chance(50) ? OP_READ : OP_WRITE,
                       SET_LOOKUP, j == 1 ? below(20) : below(2)));
      settle();
    end
    race_watch = 1'b0;
    report_situations("load/store replays against fetch hits", '{RACE_FILL, RACE_HIT});
  endtask

  // Every kind of leaf and pointer, megapages, refused and failing descriptor reads,
  // address spaces, identity mapping and the reserved privilege.
  task automatic test_translate();
    bit [33:0] areas [6] = '{MEMORY_RWX, MEMORY_RX, MEMORY_R, MEMORY_RW, MEMORY_X, UNMAPPED};
    bit [31:0] leaf_pages [$];
    bit [31:0] vaddr;
    bit [33:0] table_address;
    bit [9:0] flags;
    int n = 0;
    standard_world(9);
    settle();

    // second-level entries: all valid leaves, samples of the others
    for (int f = 0; f < 256; f++) begin
      bit take = 1'b0;
      flags = {2'(random32()), 8'(f)};
      if (!flags[PTE_V])
        take = f % 32 == 0 || f == 254;
      else if (flags[PTE_W] && !flags[PTE_R])
        take = (f >> 4) % 4 == 0;
      else if (!flags[PTE_R] && !flags[PTE_X])
        take = (f >> 4) % 4 == 1;
      else
        take = 1'b1;
      if (!take)
        continue;
      vaddr = 32'h4000_0000 + (n << 12);
      map_page(vaddr, random_page(areas[n % 6]), flags);
      leaf_pages.push_back(vaddr);
      n++;
    end
    foreach (leaf_pages[i]) begin
      for (int privilege = 0; privilege < 2; privilege++)
        for (int op = 0; op < 3; op++)
          any_port(leaf_pages[i] | random_offset(), WORK_ASID, 2'(privilege), 2'(op));
      if (i % 4 == 0)
        any_port(leaf_pages[i] | random_offset(), WORK_ASID, PRIV_MACHINE, any_op());
    end
    settle();

    // megapages, aligned and not, and first-level entries that fault
    for (int i = 0; i < 24; i++) begin
      bit [9:0] vpn1 = 10'h101 + 10'(i);
      bit [2:0] permission [5] = '{3'b001, 3'b011, 3'b101, 3'b111, 3'b100};
      bit [2:0] rwx = permission[below(5)];
      flags = FLAG_V | (rwx[0] ? FLAG_R : 10'h0) | (rwx[1] ? FLAG_W : 10'h0) | (rwx[2] ? FLAG_X : 10'h0);
      flags[9:8] = 2'(random32());
      flags[PTE_G] = chance(30);
      flags[PTE_U] = chance(50);
      flags[PTE_A] = chance(85);
      flags[PTE_D] = chance(70);
      if (i < 18)
        map_megapage({vpn1, 22'h0}, (i % 3 == 0 ? MEMORY_RX : i % 3 == 1 ? MEMORY_RWX : MEMORY_RW) + (34'(below(4)) << 22), flags);
      else if (i < 21)
        map_megapage({vpn1, 22'h0}, MEMORY_RWX + (34'(below(1023) + 1) << 12), flags);
      else if (i < 23)
        set_first_level(vpn1, random32() & ~32'h1);
      else
        set_first_level(vpn1, (random32() & ~32'h0000_000B) | 32'h5);
      for (int k = 0; k < 2; k++)
        for (int privilege = 0; privilege < 2; privilege++)
          for (int op = 0; op < 3; op++)
            any_port({vpn1, 22'(random32())}, WORK_ASID, 2'(privilege), 2'(op));
    end
    settle();

    // first-level pointers with D, A or U set, which Sv32 reserves in a pointer
    for (int i = 0; i < 3; i++) begin
      bit [9:0] vpn1 = 10'h119 + 10'(i);
      bit [9:0] reserved [3] = '{FLAG_D, FLAG_A, FLAG_U};
      vaddr = {vpn1, 10'h007, 12'h000};
      map_page(vaddr, random_page(MEMORY_RWX), LEAF_RWX | FLAG_U);
      map_page(vaddr + 32'h1000, random_page(MEMORY_RWX), LEAF_RWX);
      table_address = second_level(vpn1);
      set_first_level(vpn1, {table_address[33:12], FLAG_V | reserved[i]});
      for (int op = 0; op < 3; op++) begin
        any_port(vaddr | random_offset(), WORK_ASID, PRIV_USER, 2'(op));
        any_port((vaddr + 32'h1000) | random_offset(), WORK_ASID, PRIV_SUPERVISOR, 2'(op));
      end
    end
    settle();

    // descriptor reads that the regions refuse, on other second-level tables, and bus errors
    for (int i = 0; i < 6; i++) begin
      bit [9:0] vpn1 = 10'h150 + 10'(i);
      bit [33:0] tables [4] = '{MEMORY_X + 34'h1000, UNMAPPED + 34'h2000, MEMORY_R + 34'h3000, TABLES_HIGH + 34'h8_0000};
      vaddr = {vpn1, 10'h005, 12'h000};
      if (i < 4) begin
        table_address = tables[i];
        set_first_level(vpn1, {table_address[33:12], 10'h001});
        model.write_word(table_address + 34'h14, {MEMORY_RW[33:12], LEAF_RWX | FLAG_U});
        model.write_word(table_address + 34'h18, {MEMORY_RW[33:12] + 22'h1, LEAF_RWX});
      end else begin
        map_page(vaddr, random_page(MEMORY_RW), LEAF_RWX | FLAG_U);
        map_page(vaddr + 32'h1000, random_page(MEMORY_RW), LEAF_RWX);
        if (i == 4)
          model.error_word[(TABLES + {22'h0, vpn1, 2'b00}) >> 2] = 1'b1;
        else
          model.error_word[(second_level(vpn1) + 34'h14) >> 2] = 1'b1;
      end
      for (int op = 0; op < 3; op++) begin
        any_port(vaddr | random_offset(), WORK_ASID, PRIV_USER, 2'(op));
        any_port((vaddr + 32'h1000) | random_offset(), WORK_ASID, PRIV_SUPERVISOR, 2'(op));
        any_port(vaddr | random_offset(), WORK_ASID, PRIV_SUPERVISOR, 2'(op));
      end
    end
    settle();

    // address spaces
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    for (int i = 0; i < 8; i++)
      map_page(32'h5000_0000 + (i << 12), random_page(MEMORY_RW), LEAF_RW | FLAG_U | (i == 5 ? FLAG_G : 10'h0));
    settle();
    for (int i = 0; i < 6; i++)
      any_port(32'h5000_0000 + (i << 12), WORK_ASID, PRIV_USER, OP_READ);
    quiesce();
    any_port(32'h5000_0000, OTHER_ASID, PRIV_USER, OP_READ);
    any_port(32'h5000_5000, OTHER_ASID, PRIV_USER, OP_READ);
    any_port(32'h5000_6000, OTHER_ASID, PRIV_USER, OP_WRITE);
    quiesce();
    packet(REG_ROOT, root_value(TABLES, 1'b1, OTHER_ASID), PRIV_SUPERVISOR);
    settle();
    for (int i = 0; i < 5; i++) begin
      any_port(32'h5000_0000 + (i << 12) + random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      any_port(32'h5000_0000 + (i << 12) + random_offset(), WORK_ASID, PRIV_USER, OP_WRITE);
      any_port(32'h5000_0000 + (i << 12) + random_offset(), WORK_ASID, PRIV_SUPERVISOR, OP_READ);
    end
    any_port(32'h5000_7000, WORK_ASID, PRIV_USER, OP_READ);
    any_port(32'h5000_0000, OTHER_ASID, PRIV_USER, OP_READ);
    quiesce();
    packet(REG_INVALIDATE, random32(), PRIV_MACHINE);
    settle();
    any_port(32'h5000_0000, WORK_ASID, PRIV_USER, OP_READ);
    any_port(32'h5000_1000, OTHER_ASID, PRIV_USER, OP_READ);
    quiesce();
    packet(REG_ROOT, root_value(TABLES), PRIV_MACHINE);
    settle();

    // identity mapping with translation off
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_SUPERVISOR);
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();
    begin
      bit [31:0] places [8] = '{32'h0000_0100, 32'h0100_2000, 32'h2000_5000, 32'h3000_6004, 32'h4000_7008,
                                32'h8000_8000, 32'h5000_0000, 32'hFFFF_FFFC};
      for (int k = 0; k < 2; k++)
        foreach (places[i])
          for (int privilege = 0; privilege < 4; privilege++)
            if (privilege != PRIV_RESERVED)
              for (int op = 0; op < 3; op++)
                any_port(places[i], WORK_ASID, 2'(privilege), 2'(op));
    end
    settle();
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();

    // reserved privilege
    for (int port = 0; port < 2; port++)
      for (int op = 0; op < 4; op++)
        request(port, leaf_pages[below(leaf_pages.size())], WORK_ASID, PRIV_RESERVED, 2'(op), 1);
    settle();

    // walks from the copy of the first-level table above 4 GiB
    packet(REG_ROOT, root_value(TABLES_HIGH), PRIV_MACHINE);
    packet(REG_INVALIDATE, random32(), PRIV_MACHINE);
    settle();
    for (int i = 0; i < 40; i++)
      any_port(leaf_pages[below(leaf_pages.size())] | random_offset(), WORK_ASID, 2'(below(2)), any_op());
    for (int i = 0; i < 6; i++)
      any_port({10'h150 + 10'(i), 10'h005, 12'h010}, WORK_ASID, PRIV_USER, OP_READ);
    settle();

    address_space_switch();
  endtask

  // Process A (ASID 5, root A) and process B (ASID 6, root B) map the same pages to different
  // frames. Each switch is one ROOT packet, with a fetch and a load of the old ASID taken in the
  // cycle after it: a hit on an entry of A gets A's translation, a miss gets a page fault and fills
  // nothing. After the switch back to A every access gets A's translation.
  localparam string SWITCH_HIT     = "old-ASID fetch hits taken in the cycle after the ROOT packet";
  localparam string SWITCH_MISS    = "old-ASID fetch misses taken in the cycle after the ROOT packet";
  localparam string SWITCH_LOAD    = "old-ASID loads taken in the cycle after the ROOT packet";
  localparam string SWITCH_BETWEEN = "old-ASID requests between packets";
  localparam string SWITCH_BACK    = "accesses after the switch back to A";

  // Two loads stream ahead of the packet on the load/store port alone, so that the packet is taken
  // with only the load/store ready high and the fetch request can follow in the next cycle.
  function automatic void switch_space(bit [31:0] root, bit [31:0] lead_vaddr, bit [8:0] lead_asid,
                                       stimulus fetch_behind, stimulus load_behind);
    stimulus lead = null;
    feed[PORT_LOAD_STORE].push_back(item_of(lead_vaddr | random_offset(), lead_asid, PRIV_USER, OP_READ));
    lead = item_of(lead_vaddr | random_offset(), lead_asid, PRIV_USER, OP_READ);
    lead.leads_packet = 1'b1;
    feed[PORT_LOAD_STORE].push_back(lead);
    feed[PORT_LOAD_STORE].push_back(item_of(root, REG_ROOT, PRIV_SUPERVISOR, OP_CONFIG));
    fetch_behind.after_packet = 1'b1;
    fetch_behind.packets_before = accepted_packets;
    load_behind.after_packet = 1'b1;
    load_behind.packets_before = accepted_packets;
    feed[PORT_FETCH].push_back(fetch_behind);
    feed[PORT_LOAD_STORE].push_back(load_behind);
  endfunction

  task automatic address_space_switch();
    bit [8:0] asid_a = 9'h005;
    bit [8:0] asid_b = 9'h006;
    bit [31:0] pages [8];
    bit [33:0] root_b = new_table();
    bit [33:0] table_b = new_table();
    bit [31:0] root_a_value = root_value(TABLES, 1'b1, asid_a);
    bit [31:0] root_b_value = root_value(root_b, 1'b1, asid_b);
    for (int i = 0; i < 8; i++) begin
      bit [33:0] frame_b = random_page(MEMORY_RW);
      pages[i] = 32'h58A4_0000 + (i << 12);
      map_page(pages[i], random_page(MEMORY_RWX), LEAF_RWX | FLAG_U);
      write_pte(table_b + {22'h0, pages[i][21:12], 2'b00}, {frame_b[33:12], LEAF_RWX | FLAG_U});
    end
    write_pte(root_b + {22'h0, pages[0][31:22], 2'b00}, {table_b[33:12], 10'h001});

    // A's entries of pages 0 to 3. Pages 4 to 7 stay cold for A until each is used once behind a
    // switch to B, and A's requests that miss on them between packets must fill nothing.
    packet(REG_ROOT, root_a_value, PRIV_SUPERVISOR);
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();
    for (int i = 0; i < 4; i++)
      any_port(pages[i] | random_offset(), asid_a, PRIV_USER, OP_READ);
    quiesce();

    for (int round = 0; round < 8; round++) begin
      bit [31:0] cold = pages[4 + round / 2];
      bit [31:0] behind = round % 2 == 0 ? pages[below(4)] : cold;
      stimulus item = null;

      // to B, with A's requests behind the packet
      switch_space(root_b_value, pages[below(4)], asid_a,
                   item_of(behind | random_offset(), asid_a, PRIV_USER, chance(50) ? OP_EXECUTE : OP_READ),
                   item_of(pages[below(4)] | random_offset(), asid_a, PRIV_USER, OP_READ));
      feed[PORT_FETCH][$].situation = round % 2 == 0 ? SWITCH_HIT : SWITCH_MISS;
      feed[PORT_LOAD_STORE][$].situation = SWITCH_LOAD;
      settle();

      // B walks its own tables, while A's ASID still hits A's entries and walks nothing. B keeps
      // off pages 0 to 3, so that A's entries of them stay sure.
      for (int i = 0; i < 6; i++) begin
        bit [31:0] page = pages[4 + below(4)];
        if (chance(50))
          void'(situated(below(2), page | random_offset(), asid_b, PRIV_USER, any_op(), ""));
        else
          void'(situated(below(2), pages[below(8)] | random_offset(), asid_a, PRIV_USER, chance(70) ? OP_READ : any_op(), SWITCH_BETWEEN));
      end
      quiesce();

      // back to A, with a request of B behind the packet
      switch_space(root_a_value, pages[below(4)], asid_a,
                   item_of(pages[4 + below(4)] | random_offset(), asid_b, PRIV_USER, OP_READ),
                   item_of(pages[below(4)] | random_offset(), asid_a, PRIV_USER, OP_READ));
      settle();
      if (round % 2 == 1) begin
        item = situated(below(2), cold | random_offset(), asid_a, PRIV_USER, any_op(), SWITCH_BACK);
        item.expect_walk = 1'b1;
        settle();
      end
      for (int i = 0; i < 4 + (round + 1) / 2; i++)
        void'(situated(below(2), pages[i] | random_offset(), asid_a, PRIV_USER, any_op(), SWITCH_BACK));
      quiesce();
    end
    report_situations("address space switch", '{SWITCH_HIT, SWITCH_MISS, SWITCH_LOAD, SWITCH_BETWEEN, SWITCH_BACK});
  endtask

  // Priority, lock bit, machine default, empty regions, word boundaries, a page split by a small
  // region at every privilege, walker reads that the regions refuse, and regions rewritten.
  task automatic test_regions();
    bit [31:0] places [$] = '{32'h0010_0000, 32'h0010_7FFC, 32'h0010_8000, 32'h0010_FFFF, 32'h0011_0000, 32'h0011_FFFC,
                              32'h0012_0000, 32'h0020_0010, 32'h0030_0010, 32'h0040_0800, 32'h0040_1000, 32'h0050_0020,
                              32'h0060_0000, 32'h0060_03FC, 32'h0060_03FF, 32'h0060_0400, 32'h0060_07FC, 32'h0060_0BFC,
                              32'h0060_0BFF, 32'h0060_0C00, 32'h0060_0FFC, 32'h0060_1000, 32'h0070_0FFC, 32'h0070_0FFF,
                              32'h0070_1000, 32'h0090_0000};
    bit [31:0] split_offsets [8] = '{32'h000, 32'h3FC, 32'h400, 32'h5A0, 32'h7FC, 32'hBFC, 32'hC00, 32'hFFC};
    bit [33:0] table_address;

    boot_without_regions();
    report_boot_without_regions();
    kernel_region();

    // identity-mapped, with translation off
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_MACHINE);
    set_region(0, 34'h0010_0000, 34'h0010_FFFF, region_attr(1, 0, 0, 0, 1));
    set_region(1, 34'h0010_8000, 34'h0011_FFFF, region_attr(1, 1, 1, 1, 2));
    set_region(2, 34'h0020_0000, 34'h0020_FFFF, region_attr(1, 0, 0, 1, 3));
    set_region(3, 34'h0030_0000, 34'h0030_0FFF, 8'h00);
    set_region(4, 34'h0040_1000, 34'h0040_0000, region_attr(1, 1, 1, 0, 1));
    set_region(5, 34'h0050_0000, 34'h0050_0FFF, 8'hC4);
    set_region(6, 34'h0060_0400, 34'h0060_0BFF, region_attr(1, 1, 0, 0, 1));
    set_region(7, 34'h0060_0000, 34'h0060_FFFF, region_attr(1, 0, 0, 0, 2));
    set_region(8, 34'h0070_0000, 34'h0070_0FFF, region_attr(1, 1, 1, 1, 3));
    settle();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (places[i])
        for (int privilege = 0; privilege < 4; privilege++)
          if (privilege != PRIV_RESERVED)
            for (int op = 0; op < 3; op++)
              any_port(places[i], WORK_ASID, 2'(privilege), 2'(op));
      quiesce();
    end

    // translated, with the page tables in regions 10 and 11
    set_region(10, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
    set_region(11, 34'h0_9000_0000, 34'h0_90FF_FFFF, region_attr(0, 1, 1, 1, 1));
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
    packet(REG_INVALIDATE, 32'h0, PRIV_SUPERVISOR);
    map_page(32'h6060_0000, 34'h0060_0000, LEAF_RWX | FLAG_U);
    map_page(32'h6160_0000, 34'h0060_0000, LEAF_RWX);
    map_page(32'h6010_8000, 34'h0010_8000, LEAF_RWX | FLAG_U);
    map_page(32'h6050_0000, 34'h0050_0000, LEAF_RWX | FLAG_U);
    map_page(32'h6020_0000, 34'h0020_0000, LEAF_RWX);
    map_page(32'h6070_0000, 34'h0070_0000, LEAF_RWX | FLAG_U);
    for (int i = 0; i < 3; i++) begin
      bit [9:0] vpn1 = 10'h1A0 + 10'(i);
      bit [33:0] tables [3] = '{34'h0_9000_0000, 34'h0_A000_0000, 34'h0_0020_4000};
      table_address = tables[i];
      set_first_level(vpn1, {table_address[33:12], 10'h001});
      model.write_word(table_address + 34'h4, {22'h00_0600, LEAF_RWX | FLAG_U});
    end
    settle();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (split_offsets[i])
        for (int op = 0; op < 3; op++) begin
          any_port(32'h6060_0000 + split_offsets[i], WORK_ASID, PRIV_USER, 2'(op));
          any_port(32'h6160_0000 + split_offsets[i], WORK_ASID, PRIV_SUPERVISOR, 2'(op));
          any_port(32'h0060_0000 + split_offsets[i], WORK_ASID, PRIV_MACHINE, 2'(op));
        end
      for (int op = 0; op < 3; op++) begin
        any_port(32'h6010_8004, WORK_ASID, PRIV_USER, 2'(op));
        any_port(32'h6050_0010, WORK_ASID, PRIV_USER, 2'(op));
        any_port(32'h6020_0010, WORK_ASID, PRIV_SUPERVISOR, 2'(op));
        any_port(32'h6070_0FFC, WORK_ASID, PRIV_USER, 2'(op));
        for (int i = 0; i < 3; i++)
          any_port({10'h1A0 + 10'(i), 10'h001, 12'h040}, WORK_ASID, PRIV_USER, 2'(op));
      end
      quiesce();
    end

    // a page that cannot be held walks again on every access
    packet(REG_REGION + 9'(4 * 6 + 2), {24'h0, region_attr(1, 1, 0, 0, 1)});
    settle();
    foreach (split_offsets[i]) begin
      stimulus item = item_of(32'h6060_0000 + split_offsets[i], WORK_ASID, PRIV_USER, any_op());
      item.expect_walk = 1'b1;
      feed[below(2)].push_back(item);
      settle();
    end

    // a root table that the regions refuse to the walker
    packet(REG_ROOT, root_value(34'h0_9000_1000), PRIV_SUPERVISOR);
    packet(REG_INVALIDATE, 32'h0, PRIV_SUPERVISOR);
    settle();
    for (int op = 0; op < 3; op++) begin
      any_port(32'h6060_0000, WORK_ASID, PRIV_USER, 2'(op));
      any_port(32'h6160_0800, WORK_ASID, PRIV_SUPERVISOR, 2'(op));
      any_port(32'h0060_0800, WORK_ASID, PRIV_MACHINE, 2'(op));
    end
    settle();
    packet(REG_ROOT, root_value(TABLES), PRIV_MACHINE);
    packet(REG_INVALIDATE, 32'h0, PRIV_MACHINE);
    settle();

    // regions rewritten: the split widened, then removed, and region 0 locked
    packet(REG_REGION + 9'(4 * 7 + 2), {24'h0, region_attr(1, 1, 0, 0, 3)});
    settle();
    for (int i = 0; i < 8; i++)
      any_port(32'h6060_0000 + split_offsets[i], WORK_ASID, PRIV_USER, OP_WRITE);
    settle();
    packet(REG_REGION + 9'(4 * 6), 32'(34'h0060_0C00 >> 2));
    settle();
    for (int i = 0; i < 8; i++) begin
      any_port(32'h6060_0000 + split_offsets[i], WORK_ASID, PRIV_USER, OP_WRITE);
      any_port(32'h6160_0000 + split_offsets[i], WORK_ASID, PRIV_SUPERVISOR, OP_READ);
    end
    settle();
    packet(REG_REGION + 9'(4 * 0 + 2), {24'h0, region_attr(1, 0, 0, 1, 1)});
    settle();
    for (int op = 0; op < 3; op++) begin
      any_port(32'h0010_0000, WORK_ASID, PRIV_MACHINE, 2'(op));
      any_port(32'h0010_8000, WORK_ASID, PRIV_MACHINE, 2'(op));
    end
    settle();

    // Regions 0, 1, 2, 8 and 11 are locked now, and only rst_n frees them for the random regions.
    clear_locks();
    test_random_regions();
    test_comparators();
    test_high_regions();
  endtask

  // The machine-mode kernel in region 0 with L = 0 and R, W and X clear. Machine mode uses its memory
  // freely, while supervisor and user requests to it, translated or not, and walks through it are
  // refused. Machine and other requests meet on one page in both orders, each with the other's
  // entry already in the TLB.
  localparam bit [33:0] KERNEL = 34'h0_0C00_0000;
  localparam string KERNEL_MACHINE      = "machine accesses to kernel memory";
  localparam string KERNEL_AFTER_MACHINE = "supervisor or user accesses to kernel memory refused after a machine entry of the page";
  localparam string KERNEL_AFTER_OTHER  = "machine accesses to kernel memory allowed after a supervisor or user entry of the page";
  localparam string KERNEL_TRANSLATED   = "translated supervisor or user accesses to kernel memory";
  localparam string KERNEL_WALK         = "walks through kernel memory";

  // Machine, then supervisor and user, then machine again on one page, and the reverse on another.
  // The machine requests use the physical address, the others vaddr, which is either the same
  // address or a page that maps onto it.
  task automatic kernel_pair(bit [33:0] machine_first, bit [31:0] machine_first_vaddr,
                             bit [33:0] other_first, bit [31:0] other_first_vaddr, bit [1:0] privilege);
    if (model.region_of(machine_first) != 0 || model.region_of(other_first) != 0)
      fail($sformatf("bench: %h or %h is not in the kernel region", machine_first, other_first));
    for (int op = 0; op < 3; op++)
      void'(situated(below(2), machine_first[31:0] | random_offset(), WORK_ASID, PRIV_MACHINE, 2'(op), KERNEL_MACHINE));
    quiesce();
    for (int op = 0; op < 3; op++)
      void'(situated(below(2), machine_first_vaddr | random_offset(), WORK_ASID, privilege, 2'(op), KERNEL_AFTER_MACHINE));
    quiesce();
    for (int op = 0; op < 3; op++)
      void'(situated(below(2), machine_first[31:0] | random_offset(), WORK_ASID, PRIV_MACHINE, 2'(op), KERNEL_AFTER_OTHER));
    settle();

    for (int op = 0; op < 3; op++)
      void'(situated(below(2), other_first_vaddr | random_offset(), WORK_ASID, privilege, 2'(op), ""));
    quiesce();
    for (int op = 0; op < 3; op++)
      void'(situated(below(2), other_first[31:0] | random_offset(), WORK_ASID, PRIV_MACHINE, 2'(op), KERNEL_AFTER_OTHER));
    quiesce();
    for (int op = 0; op < 3; op++)
      void'(situated(below(2), other_first_vaddr | random_offset(), WORK_ASID, privilege, 2'(op), KERNEL_AFTER_MACHINE));
    settle();
  endtask

  function automatic bit [33:0] kernel_page(int index);
    return KERNEL + {22'h0, 8'(index), 12'h000} + {10'h0, 4'(index), 20'h0_0000};
  endfunction

  task automatic kernel_region();
    bit [31:0] supervisor_vaddr = 32'h7C00_0000;
    bit [31:0] user_vaddr = 32'h7C00_1000;
    bit [9:0] vpn1 = 10'h1F3;
    bit [33:0] kernel_table = KERNEL + 34'h8_0000;
    set_region(0, KERNEL, KERNEL + AREA_SIZE - 1, region_attr(0, 0, 0, 0, 2));
    set_region(1, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
    set_region(2, MEMORY_RWX, MEMORY_RWX + AREA_SIZE - 1, region_attr(1, 1, 1, 0, 1));

    // translation off
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_MACHINE);
    settle();
    kernel_pair(kernel_page(1), kernel_page(1), kernel_page(2), kernel_page(2), PRIV_SUPERVISOR);
    kernel_pair(kernel_page(3), kernel_page(3), kernel_page(4), kernel_page(4), PRIV_USER);

    // translated pages onto kernel memory, some at the kernel's own address
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
    map_page(supervisor_vaddr, kernel_page(5), LEAF_RWX);
    map_page(user_vaddr, kernel_page(5), LEAF_RWX | FLAG_U);
    for (int i = 6; i < 10; i++)
      map_page(kernel_page(i), kernel_page(i), LEAF_RWX | (i < 8 ? 10'h0 : FLAG_U));
    map_page(supervisor_vaddr + 32'h2000, random_page(MEMORY_RWX), LEAF_RWX);
    settle();
    for (int op = 0; op < 3; op++) begin
      void'(situated(below(2), supervisor_vaddr | random_offset(), WORK_ASID, PRIV_SUPERVISOR, 2'(op), KERNEL_TRANSLATED));
      void'(situated(below(2), user_vaddr | random_offset(), WORK_ASID, PRIV_USER, 2'(op), KERNEL_TRANSLATED));
      void'(situated(below(2), (supervisor_vaddr + 32'h2000) | random_offset(), WORK_ASID, PRIV_SUPERVISOR, 2'(op), ""));
      void'(situated(below(2), kernel_page(5) | random_offset(), WORK_ASID, PRIV_MACHINE, 2'(op), KERNEL_MACHINE));
    end
    settle();
    kernel_pair(kernel_page(6), kernel_page(6), kernel_page(7), kernel_page(7), PRIV_SUPERVISOR);
    kernel_pair(kernel_page(8), kernel_page(8), kernel_page(9), kernel_page(9), PRIV_USER);

    // a second-level table inside kernel memory, then a root there
    set_first_level(vpn1, {kernel_table[33:12], 10'h001});
    model.write_word(kernel_table + 34'h10, {MEMORY_RWX[33:12], LEAF_RWX | FLAG_U});
    for (int op = 0; op < 3; op++) begin
      stimulus item = situated(below(2), {vpn1, 10'h004, 12'(random_offset())}, WORK_ASID, 2'(below(2)), 2'(op), KERNEL_WALK);
      item.exact = 1'b1;
      settle();
    end
    void'(situated(below(2), kernel_table[31:0] | 32'h10, WORK_ASID, PRIV_MACHINE, OP_READ, KERNEL_MACHINE));
    packet(REG_ROOT, root_value(KERNEL + 34'h4000), PRIV_SUPERVISOR);
    for (int op = 0; op < 3; op++) begin
      stimulus item = situated(below(2), supervisor_vaddr + 32'h2000 + random_offset(), WORK_ASID, PRIV_SUPERVISOR, 2'(op), KERNEL_WALK);
      item.exact = 1'b1;
      settle();
    end
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
    settle();
    report_situations("kernel region", '{KERNEL_MACHINE, KERNEL_AFTER_MACHINE, KERNEL_AFTER_OTHER, KERNEL_TRANSLATED, KERNEL_WALK});
  endtask

  // Random regions over every region number, then machine, supervisor and user accesses at
  // their first and last words, just outside them and at distances of every size from the edges,
  // identity-mapped. Most regions get a slot of their own below 4 GiB, so that few of their edges
  // lie under a lower-numbered region. The last three are large and may reach above 4 GiB.
  function automatic void random_region(int r, int slot, int slots, ref bit [31:0] bases [$], ref bit [31:0] limits [$]);
    bit [31:0] slot_words = 32'h4000_0000 / 32'(slots);
    bit [31:0] base = 32'(slot) * slot_words + random32() % (slot_words / 2);
    bit [31:0] limit = base + 32'h3 + random32() % (slot_words / 2);
    bit [31:0] attr;
    if (slot >= slots - 3) begin
      base = random32() & (chance(25) ? 32'h7FFF_FFFF : 32'h3FFF_FFFF);
      limit = base + (random32() & 32'h1FFF_FFFF);
    end else
      case (below(12))
        0: limit = base + (random32() & 32'h3);
        1: limit = base - 1 - (random32() & 32'hFF);
        2: limit = limit + slot_words;
        default: ;
      endcase
    // The three registers in a random order, so that each one keeps its value over writes to the others.
    // One ATTR write in sixteen sets L, after which the region ignores the writes up to the next rst_n.
    attr = (random32() & 32'hF7) | (chance(6) ? 32'h08 : 32'h00);
    case (below(3))
      0: begin
        packet(REG_REGION + 9'(4 * r + 1), limit);
        packet(REG_REGION + 9'(4 * r + 2), attr);
        packet(REG_REGION + 9'(4 * r), base);
      end
      1: begin
        packet(REG_REGION + 9'(4 * r), base);
        packet(REG_REGION + 9'(4 * r + 1), limit);
        packet(REG_REGION + 9'(4 * r + 2), attr);
      end
      default: begin
        packet(REG_REGION + 9'(4 * r + 2), attr);
        packet(REG_REGION + 9'(4 * r), base);
        packet(REG_REGION + 9'(4 * r + 1), limit);
      end
    endcase
    bases[r] = base;
    limits[r] = limit;
    if (verbose)
      $display("region %0d: base %h limit %h", r, base, limit);
  endfunction

  task automatic probe_regions(bit [31:0] bases [$], bit [31:0] limits [$], bit every_distance);
    bit [31:0] words [$];
    foreach (bases[r]) begin
      words.delete();
      words.push_back(bases[r] - 1);
      words.push_back(bases[r]);
      words.push_back(limits[r]);
      words.push_back(limits[r] + 1);
      for (int k = 0; k < 30; k++) begin
        bit [31:0] step = 32'h1 << (every_distance ? k : below(30));
        if (limits[r] > bases[r] && step <= limits[r] - bases[r]) begin
          words.push_back(bases[r] + step);
          words.push_back(limits[r] - step);
        end
        if (every_distance) begin
          words.push_back(bases[r] - step);
          words.push_back(limits[r] + step);
        end else if (k == 2)
          break;
      end
      foreach (words[i])
        if (words[i] < 32'h4000_0000)
          any_port({words[i][29:0], 2'(random32())}, WORK_ASID, chance(34) ? PRIV_MACHINE : 2'(below(2)), any_op());
    end
    for (int i = 0; i < 64; i++)
      any_port(random32(), WORK_ASID, chance(34) ? PRIV_MACHINE : 2'(below(2)), any_op());
    settle();
  endtask

  task automatic test_random_regions();
    bit [31:0] bases [$];
    bit [31:0] limits [$];
    bit [31:0] probe_bases [$];
    bit [31:0] probe_limits [$];
    int slots [$];
    int count;
    longint ignored_before = ignored_writes;
    find_region_count();
    count = model.region_count == 0 ? 12 : model.region_count;
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_MACHINE);
    for (int r = 0; r < count; r++) begin
      bases.push_back('1);
      limits.push_back('0);
      slots.push_back(r);
    end
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < count - 3; r++) begin
        int other = below(count - 3);
        int kept = slots[r];
        slots[r] = slots[other];
        slots[other] = kept;
      end
      for (int r = 0; r < count; r++)
        random_region(r, slots[r], count, bases, limits);
      settle();

      // a locked region is met both where it stays and where the writes would have moved it
      probe_bases = bases;
      probe_limits = limits;
      for (int r = 0; r < count; r++)
        if (model.region_base[r] != bases[r] || model.region_limit[r] != limits[r]) begin
          probe_bases.push_back(model.region_base[r]);
          probe_limits.push_back(model.region_limit[r]);
        end
      probe_regions(probe_bases, probe_limits, round == 0);
    end

    // every region above 4 GiB, where no identity-mapped access may meet one, except the locked
    // regions, which stay where they were and are met at their edges
    for (int high = 1; high < 3; high++) begin
      probe_bases.delete();
      probe_limits.delete();
      for (int r = 0; r < count; r++) begin
        packet(REG_REGION + 9'(4 * r), {2'(high), 30'(random32())});
        packet(REG_REGION + 9'(4 * r + 1), 32'hFFFF_FFFF);
        if (model.region_locked(r)) begin
          probe_bases.push_back(model.region_base[r]);
          probe_limits.push_back(model.region_limit[r]);
        end
      end
      for (int i = 0; i < 64; i++)
        any_port(random32(), WORK_ASID, chance(34) ? PRIV_MACHINE : 2'(below(2)), any_op());
      settle();
      probe_regions(probe_bases, probe_limits, 1'b0);
    end
    $display("random regions: %0d region writes ignored by a lock", ignored_writes - ignored_before);
    if (ignored_writes == ignored_before)
      fail("bench: no random region was locked before a later write to it");
    clear_locks();
  endtask

  // Each region alone over nearly all of the space below 4 GiB, met at every power-of-two distance
  // from its first and last words, so that every stage of its two comparators decides once.
  task automatic test_comparators();
    int count = model.region_count == 0 ? 12 : model.region_count;
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_MACHINE);
    for (int r = 0; r < count; r++)
      packet(REG_REGION + 9'(4 * r), 32'hFFFF_FFFF);
    for (int r = 0; r < count; r++) begin
      if (r > 0)
        packet(REG_REGION + 9'(4 * (r - 1)), 32'hFFFF_FFFF);
      packet(REG_REGION + 9'(4 * r), 32'h0000_0001);
      packet(REG_REGION + 9'(4 * r + 1), 32'h3FFF_FFFE);
      packet(REG_REGION + 9'(4 * r + 2), {24'h0, region_attr(1, 1, 1, 0, 2'(r))});
      settle();
      for (int k = 1; k < 30; k++) begin
        any_port({32'h1 << k} << 2 | random32() & 32'h3, WORK_ASID, 2'(below(2)), any_op());
        any_port({32'h3FFF_FFFE - (32'h1 << k)} << 2 | random32() & 32'h3, WORK_ASID, 2'(below(2)), any_op());
      end
      any_port(random32() & 32'h3, WORK_ASID, PRIV_USER, OP_READ);
      any_port(32'hFFFF_FFFC | random32() & 32'h3, WORK_ASID, PRIV_USER, OP_READ);
      settle();
    end
  endtask

  // Regions across the 4 GiB boundaries of the physical space, met by translated accesses whose
  // pages lie at their edges, so that the comparators' upper bits decide.
  task automatic test_high_regions();
    bit [31:0] bases [$];
    bit [31:0] limits [$];
    bit [31:0] vaddr = 32'h9000_0000;
    packet(REG_ROOT, root_value(TABLES), PRIV_MACHINE);
    set_region(0, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
    for (int r = 1; r < 9; r++) begin
      bit [1:0] high = 2'(below(3));
      bit [31:0] base = {high, 30'(random32())};
      bit [31:0] limit = {high + 2'(1 + below(3 - high)), 30'(random32())};
      if (chance(25))
        limit = base + (random32() & 32'h3FFF);
      packet(REG_REGION + 9'(4 * r + 1), limit);
      packet(REG_REGION + 9'(4 * r), base);
      packet(REG_REGION + 9'(4 * r + 2), random32() & 32'hFF);
      bases.push_back(base);
      limits.push_back(limit);
    end
    packet(REG_INVALIDATE, 32'h0, PRIV_MACHINE);
    settle();
    foreach (bases[r]) begin
      bit [31:0] words [$];
      words = '{bases[r] - 1, bases[r], limits[r], limits[r] + 1, {bases[r][31:30] + 2'd1, 30'h0}, {limits[r][31:30], 30'h0} - 1};
      foreach (words[i]) begin
        bit [33:0] pa = {words[i], 2'(random32())};
        bit [1:0] privilege = 2'(below(2));
        map_page(vaddr, pa, LEAF_RWX | (privilege == PRIV_USER ? FLAG_U : 10'h0));
        any_port(vaddr | {20'h0, pa[11:0]}, WORK_ASID, privilege, any_op());
        vaddr += 32'h1000;
      end
    end
    settle();
  endtask

  // Finds NUM_REGIONS from which region writes are taken: 12 to 24 are allowed.
  task automatic find_region_count();
    int found = 0;
    for (int r = 12; r <= 24; r++) begin
      packet(REG_REGION + 9'(4 * r), 32'hFFFF_FFFF);
      settle();
      if (!last_response[PORT_LOAD_STORE].fault) begin
        model.forget_entries();
        if (found != 0)
          fail($sformatf("a write to region %0d was taken after region %0d was refused", r, found));
      end else if (found == 0)
        found = r;
    end
    if (found == 0)
      fail("writes to regions 12 to 24 were all taken, so NUM_REGIONS is above 24");
    else begin
      model.region_count = found;
      $display("NUM_REGIONS is %0d", found);
    end
  endtask

  function automatic void restore_world();
    packet(REG_ROOT, root_value(TABLES), PRIV_MACHINE);
    set_region(0, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
    packet(REG_INVALIDATE, 32'h0, PRIV_MACHINE);
  endfunction

  // Every configuration register at every privilege and on the fetch port, the fault record and fault_irq.
  task automatic test_config();
    bit [8:0] indices [$];
    int last_region;
    longint reads_before;
    standard_world(6);
    for (int i = 0; i < 8; i++)
      map_page(32'h7000_0000 + (i << 12), random_page(MEMORY_RWX), LEAF_RWX | FLAG_U);
    for (int i = 0; i < 200; i++)
      map_page(32'h7010_0000 + (i << 12), random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
    settle();
    find_region_count();
    last_region = model.region_count == 0 ? 11 : model.region_count - 1;

    indices = '{REG_ROOT, 9'h001, REG_INVALIDATE, REG_FAULT, REG_REGION, REG_REGION + 9'd1, REG_REGION + 9'd2,
                REG_REGION + 9'd3, REG_REGION + 9'h0B, REG_REGION + 9'(4 * last_region + 2),
                REG_REGION + 9'(4 * (last_region + 1)), REG_REGION + 9'(4 * (last_region + 1) + 2), 9'h1FE, 9'h1FF,
                9'h004, 9'h0FF, 9'h080};
    for (int privilege = 0; privilege < 4; privilege++)
      foreach (indices[i])
        for (int port = 0; port < 2; port++) begin
          bit [31:0] data = '0;
          int decision = model.packet_decision(port, indices[i], 2'(privilege));
          case (indices[i])
            REG_ROOT:             data = root_value(UNMAPPED + 34'h1000, 1'b1, OTHER_ASID);
            9'h001:               data = {23'h0, OTHER_ASID};
            REG_REGION:           data = 32'hFFFF_FFFF;
            REG_REGION + 9'd1:    data = 32'h0;
            REG_REGION + 9'd2:    data = 32'h0;
            default:              data = random32();
          endcase

          // warm pages, then the packet with hits behind it on both ports
          for (int k = 0; k < 2; k++)
            request(k, 32'h7000_0000 + (k << 12), WORK_ASID, PRIV_USER, OP_READ);
          quiesce();
          reads_before = ar_count;
          request(port, data, indices[i], 2'(privilege), OP_CONFIG);
          for (int k = 0; k < 2; k++)
            request(k, 32'h7000_0000 + (k << 12) + random_offset(), WORK_ASID, PRIV_USER, OP_READ, 0);
          settle();
          if (decision == PACKET_REFUSED && ar_count != reads_before)
            fail($sformatf("the refused packet %h at privilege %0d on the %s port changed the TLB: %0d descriptor reads followed",
                           indices[i], privilege, port_name(port), ar_count - reads_before));

          // a walk, which the refused packet must not have changed; after an accepted one the
          // walk cache may still hold pointers of the old root until the restore's invalidate
          if (decision == PACKET_REFUSED) begin
            any_port(32'h7010_0000 + (fresh_next++ << 12), WORK_ASID, PRIV_USER, OP_READ);
            settle();
          end else begin
            restore_world();
            settle();
          end
        end

    // a refused packet does not wait for an older miss on the other port
    request(PORT_FETCH, 32'h7010_0000 + (fresh_next++ << 12), WORK_ASID, PRIV_USER, OP_READ);
    packet(REG_ROOT, root_value(UNMAPPED), PRIV_USER);
    request(PORT_LOAD_STORE, 32'h7000_0000, WORK_ASID, PRIV_USER, OP_READ);
    settle();

    // fault record: none, the first of several, kept over a refused read, and cleared
    packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
    settle();
    any_port(32'h7000_0000, WORK_ASID, PRIV_SUPERVISOR, OP_READ);
    settle();
    request(PORT_LOAD_STORE, 32'h7000_1000, WORK_ASID, PRIV_USER, OP_EXECUTE);
    request(PORT_FETCH, 32'h7020_0000, WORK_ASID, PRIV_USER, OP_READ);
    settle();
    packet(REG_FAULT, 32'h0, PRIV_USER);
    wait_cycles(20);
    packet(REG_FAULT, 32'h0, PRIV_MACHINE);
    packet(REG_FAULT, 32'h0, PRIV_MACHINE);
    settle();

    // faults on both ports in one cycle
    for (int k = 0; k < 6; k++) begin
      quiesce();
      request(PORT_FETCH, 32'h7000_0000, WORK_ASID, PRIV_SUPERVISOR, OP_READ);
      request(PORT_LOAD_STORE, 32'h7000_1000, WORK_ASID, PRIV_SUPERVISOR, OP_WRITE);
      settle();
      packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
      settle();
    end

    // refused packets and the reserved privilege
    packet(REG_ROOT, root_value(UNMAPPED), PRIV_USER);
    packet(REG_ROOT, root_value(UNMAPPED), PRIV_MACHINE, PORT_FETCH);
    packet(REG_REGION, 32'h0, PRIV_SUPERVISOR);
    wait_cycles(20);
    packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
    request(PORT_FETCH, 32'h7000_0000, WORK_ASID, PRIV_RESERVED, OP_EXECUTE);
    settle();
    wait_cycles(3);
    packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
    settle();

    // a fault and the answer to FAULT close together
    for (int k = 0; k < 8; k++) begin
      request(PORT_FETCH, 32'h7000_0000, WORK_ASID, PRIV_SUPERVISOR, OP_EXECUTE, k);
      packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
      request(PORT_FETCH, 32'h7000_1000, WORK_ASID, PRIV_USER, OP_WRITE, 0);
      settle();
    end
    packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
    settle();

    fills_behind_packets();
  endtask

  // A fetch walk fills while a load taken in the cycle after a packet waits in its holding register.
  // The fill writes only its own way, so the three other entries of the set still hit afterwards.
  localparam string FILL_BEHIND_PACKET = "loads waiting behind a packet while a fetch walk fills";

  function automatic bit [31:0] set_page(int way, int k);
    return 32'h7800_0000 + (way << 22) + ((32'hE0 + k) << 12);
  endfunction

  task automatic fills_behind_packets();
    for (int k = 0; k < 6; k++) begin
      bit [31:0] page = set_page(0, k);
      stimulus behind = null;
      int wait_limit = 0;
      for (int way = 0; way < 4; way++)
        map_page(set_page(way, k), random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
      for (int way = 1; way < 4; way++)
        any_port(set_page(way, k) | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      quiesce();

      // the fetch walk waits on its leaf until the load behind the packet is taken
      hold_read(second_level(page[31:22]) + {22'h0, page[21:12], 2'b00});
      request(PORT_FETCH, page | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      while (held_read == null && wait_limit < 2000) begin
        wait_cycles(1);
        wait_limit++;
      end
      if (held_read == null) begin
        fail($sformatf("bench: the leaf read of %h never came", page));
        continue;
      end
      packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
      behind = item_of(set_page(1 + below(3), k) | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      behind.after_packet = 1'b1;
      behind.packets_before = accepted_packets;
      behind.situation = FILL_BEHIND_PACKET;
      feed[PORT_LOAD_STORE].push_back(behind);
      while ((feed[PORT_LOAD_STORE].size() != 0 || current[PORT_LOAD_STORE] != null) && wait_limit < 4000) begin
        wait_cycles(1);
        wait_limit++;
      end
      wait_cycles(below(4));
      release_held_read(below(3));
      quiesce();

      // sure hits on the other three ways, with no descriptor read
      for (int way = 1; way < 4; way++) begin
        stimulus item = item_of(set_page(way, k) | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
        item.exact = 1'b1;
        feed[below(2)].push_back(item);
        settle();
      end
    end
    report_situations("fills behind packets", '{FILL_BEHIND_PACKET});
  endtask

  // Both ports streaming while ROOT, region, invalidate and fault packets come between their requests.
  task automatic test_interleave();
    standard_world(6);
    for (int i = 0; i < 48; i++) begin
      pool.push_back(32'h3000_0000 + ((128 + i) << 12));
      map_page(pool[i], random_page(MEMORY_RWX), (i < 32 ? LEAF_RWX | FLAG_U : LEAF_RWX) | (i % 8 == 0 ? FLAG_G : 10'h0));
    end
    for (int i = 0; i < 200; i++) begin
      fresh_pool.push_back(32'h3040_0000 + (i << 12));
      map_page(fresh_pool[i], random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
    end
    settle();
    foreach (pool[i])
      any_port(pool[i], WORK_ASID, i < 32 ? PRIV_USER : PRIV_SUPERVISOR, OP_READ);
    quiesce();
    idle_percent = '{10, 10};
    decoy_percent = 20;
    start_generating();
    for (int k = 0; k < 32; k++) begin
      wait_cycles(100 + below(300));
      case (below(10))
        0, 1: packet(REG_ROOT, root_value(model.root[21:0] == TABLES[33:12] ? TABLES_HIGH : TABLES, 1'b1, model.asid),
                     chance(50) ? PRIV_SUPERVISOR : PRIV_MACHINE);
        2, 3: packet(REG_ROOT, {1'b1, model.asid == WORK_ASID ? OTHER_ASID : WORK_ASID, model.root[21:0]},
                     chance(50) ? PRIV_SUPERVISOR : PRIV_MACHINE);
        4: packet(REG_REGION + 9'd6, {24'h0, region_attr(1, model.region_attr[1][REGION_W] ? 1'b0 : 1'b1, 1, chance(15), 1)});
        5: packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
        6: packet(REG_FAULT, random32(), chance(50) ? PRIV_SUPERVISOR : PRIV_MACHINE);
        7: packet(REG_REGION + 9'(4 * 5 + below(3)), random32());
        8: packet(REG_ROOT, root_value(UNMAPPED), PRIV_USER);
        default: begin
          packet(REG_INVALIDATE, random32(), PRIV_MACHINE, PORT_FETCH);
          packet(REG_REGION + 9'd4, random32(), PRIV_SUPERVISOR);
        end
      endcase
    end
    stop_generating();
    settle();
    packet(REG_FAULT, 32'h0, PRIV_SUPERVISOR);
    settle();
  endtask

  // Straight after rst_n no region holds any address. Machine mode may use every page, while
  // supervisor and user requests and descriptor reads are refused, and each privilege class
  // keeps its own identity entry of a page.
  localparam string BARE_MACHINE      = "machine accesses with no region";
  localparam string BARE_AFTER_MACHINE = "supervisor or user accesses refused after a machine entry of the page";
  localparam string BARE_AFTER_OTHER  = "machine accesses allowed after a supervisor or user entry of the page";
  localparam string BARE_WALK         = "walks refused with no region";

  task automatic boot_without_regions();
    bit [31:0] machine_first = random32() & 32'hFFFF_F000;
    bit [31:0] other_first = (machine_first ^ 32'h0000_1000) ^ (random32() & 32'hFFF0_0000);
    bit [9:0] vpn1 = 10'(below(1024));

    // machine fill first, then supervisor and user, then machine again
    void'(situated(PORT_FETCH, machine_first | random_offset(), random32(), PRIV_MACHINE, OP_EXECUTE, BARE_MACHINE));
    quiesce();
    for (int privilege = 0; privilege < 2; privilege++)
      for (int op = 0; op < 3; op++)
        void'(situated(below(2), machine_first | random_offset(), WORK_ASID, 2'(privilege), 2'(op), BARE_AFTER_MACHINE));
    quiesce();
    for (int op = 0; op < 3; op++)
      void'(situated(below(2), machine_first | random_offset(), WORK_ASID, PRIV_MACHINE, 2'(op), BARE_MACHINE));
    settle();

    // supervisor and user first, then machine, then supervisor again
    void'(situated(PORT_FETCH, other_first | random_offset(), WORK_ASID, PRIV_SUPERVISOR, OP_EXECUTE, ""));
    void'(situated(PORT_LOAD_STORE, other_first | random_offset(), WORK_ASID, PRIV_USER, OP_READ, ""));
    quiesce();
    for (int op = 0; op < 3; op++)
      void'(situated(below(2), other_first | random_offset(), WORK_ASID, PRIV_MACHINE, 2'(op), BARE_AFTER_OTHER));
    quiesce();
    void'(situated(below(2), other_first | random_offset(), WORK_ASID, PRIV_SUPERVISOR, OP_WRITE, BARE_AFTER_MACHINE));
    settle();

    // a root that no region holds: the walk reads nothing and ends with an access fault
    packet(REG_ROOT, root_value(TABLES + {12'h0, vpn1, 12'h000}), PRIV_SUPERVISOR);
    for (int privilege = 0; privilege < 2; privilege++)
      for (int op = 0; op < 3; op++) begin
        stimulus item = situated(below(2), random32(), WORK_ASID, 2'(privilege), 2'(op), BARE_WALK);
        item.exact = 1'b1;
      end
    packet(REG_ROOT, 32'h0, PRIV_SUPERVISOR);
    settle();
  endtask

  function automatic void report_boot_without_regions();
    report_situations("no region after rst_n", '{BARE_MACHINE, BARE_AFTER_MACHINE, BARE_AFTER_OTHER, BARE_WALK});
  endfunction

  // rst_n alone in mid-traffic at random phases, with reads owed on the interconnect side.
  task automatic test_reset_core();
    boot_without_regions();
    single_region_world();
    for (int i = 0; i < 512; i++) begin
      pool.push_back(32'h7000_0000 + (i << 12));
      map_page(pool[i], random_page(chance(50) ? MEMORY_RWX : MEMORY_RW), i % 5 == 0 ? LEAF_RWX : LEAF_RWX | FLAG_U);
    end
    settle();
    for (int k = 0; k < 4; k++) begin
      owed_hold = k % 2 == 0 ? 1600 + below(800) : 20 + below(300);
      start_generating();
      wait_cycles(100 + below(300));
      if (k % 2 == 0)
        for (int wait_limit = 0; wait_limit < 2000 && axi_reads.size() == 0; wait_limit++)
          wait_cycles(1);
      if (k == 3) begin
        stop_generating();
        packet(REG_INVALIDATE, 32'h0, PRIV_SUPERVISOR);
        wait_cycles(60 + below(150));
        start_generating();
      end
      core_reset(3 + below(40));
      wait_ready();
      wait_cycles(100);
      stop_generating();
      settle();
      boot_without_regions();
      probe_reset_state(16);
      single_region_world();
      settle();
      start_generating();
      wait_cycles(300 + below(300));
      stop_generating();
      settle();
    end
    if (walks_behind_owed_reads == 0)
      fail("bench: no walk was requested while reads owed from before a reset were outstanding");
    report_boot_without_regions();
  endtask

  // axi_rst_n alone for over 1,000 cycles while both ports keep missing.
  task automatic test_reset_axi();
    single_region_world();
    for (int i = 0; i < 1024; i++) begin
      pool.push_back(32'h7000_0000 + (i << 12));
      map_page(pool[i], random_page(MEMORY_RWX), i % 3 == 0 ? LEAF_RWX : LEAF_RWX | FLAG_U);
    end
    map_page(32'h7400_0000, random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
    map_page(32'h7400_1000, random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
    settle();
    for (int k = 0; k < 2; k++) begin
      reset_faulted_vaddr.delete();
      reset_faulted_kind.delete();
      reset_faulted_port.delete();
      start_generating();
      wait_cycles(150 + below(250));
      #(real'(below(10000)) / 1000.0);
      axi_rst_n = 1'b0;
      on_interconnect_reset();
      check_interconnect_reset_outputs();
      wait_cycles(1000);
      for (int port = 0; port < 2; port++)
        for (int i = 0; i < outstanding[port].size(); i++)
          if (cycle - outstanding[port][i].taken > 300)
            fail($sformatf("%s is unanswered 1000 cycles into the interconnect reset", describe(outstanding[port][i])));
      wait_cycles(100 + below(300));
      #(real'(below(10000)) / 1000.0);
      axi_rst_n = 1'b1;
      axi_window_end.push_back(cycle + 12);
      wait_cycles(400);
      stop_generating();
      settle();

      // the walks that the reset ended filled nothing
      foreach (reset_faulted_vaddr[i]) begin
        stimulus item = null;
        if (i >= 16)
          break;
        if (model.entries.exists(model.entry_key(2'd0, WORK_ASID, reset_faulted_vaddr[i][31:12])))
          continue;
        item = item_of(reset_faulted_vaddr[i], WORK_ASID, reset_faulted_kind[i][3:2], reset_faulted_kind[i][1:0]);
        item.expect_walk = 1'b1;
        feed[reset_faulted_port[i]].push_back(item);
        settle();
      end
      if (k == 0 && reset_faulted_vaddr.size() == 0)
        fail("bench: no walk ended in the interconnect reset");

      // a walk of a page never used before succeeds
      request(PORT_LOAD_STORE, 32'h7400_0000 + (k << 12), WORK_ASID, PRIV_USER, OP_WRITE);
      settle();
      if (last_response[PORT_LOAD_STORE].fault)
        fail("a walk after the interconnect reset did not succeed");
    end

    // short resets at random phases
    for (int k = 0; k < 4; k++) begin
      start_generating();
      wait_cycles(50 + below(200));
      interconnect_reset(2 + below(60));
      wait_cycles(100);
      stop_generating();
      settle();
    end

    reset_during_leaf();
  endtask

  // axi_rst_n while a walk waits for its leaf descriptor, after three or more reads since the link
  // was cleared, so that the FIFO pointers are away from zero, and with both responses stored in
  // the FIFO carrying the waiting walk's ID. Both are leaves of earlier walks under the same
  // first-level pointer, so a stale read of either would fill a wrong translation.
  localparam string LEAF_RESET = "walks ended by axi_rst_n while waiting for their leaf";

  task automatic reset_during_leaf();
    real phases [8] = '{9.95, 0.05, 2.5, 4.9, 5.1, 7.5, 9.5, 0.6};
    bit [9:0] vpn1 = 10'h200;
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();
    for (int k = 0; k < 8; k++) begin
      int port = below(2);
      int wait_limit = 0;
      int reads_before = 3 + below(5);
      bit [31:0] first;
      bit [31:0] neighbour;
      bit [31:0] second;
      stimulus item = null;

      // walks on fresh first-level entries until three or more responses will have passed before
      // the leaf read, and the response pointers will not be back at zero
      while (reads_since_clear + 3 < reads_before || (reads_since_clear + 3) % 4 == 0) begin
        vpn1 += 10'd1;
        first = {vpn1, 10'(below(1024)), 12'h000};
        if (chance(40))
          map_megapage(first, MEMORY_RWX + (34'(below(4)) << 22), LEAF_RW | FLAG_U);
        else
          map_page(first, random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
        request(below(2), first | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
        settle();
      end

      // the walk that leaves its pointer in the walk cache, a neighbour that reads only its leaf,
      // then the one that waits
      vpn1 += 10'd1;
      first = {vpn1, 10'(below(256)), 12'h000};
      neighbour = {vpn1, 10'(256 + below(256)), 12'h000};
      second = {vpn1, 10'(512 + below(512)), 12'h000};
      map_page(first, random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
      map_page(neighbour, random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
      map_page(second, random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
      request(port, first | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      settle();
      request(port, neighbour | random_offset(), WORK_ASID, PRIV_USER, OP_WRITE);
      settle();
      hold_read(second_level(vpn1) + {22'h0, second[21:12], 2'b00});
      request(port, second | random_offset(), WORK_ASID, PRIV_USER, OP_WRITE);
      while (held_read == null && wait_limit < 2000) begin
        wait_cycles(1);
        wait_limit++;
      end
      if (held_read == null || outstanding[port].size() != 1) begin
        fail($sformatf("bench: the leaf read of %h never came", second));
        continue;
      end
      outstanding[port][0].reset_ended = 1'b1;
      if (reads_since_clear >= 3 && reads_since_clear % 4 != 0 && last_read_ids == {2{port[0]}})
        outstanding[port][0].situation = LEAF_RESET;

      // the reset at a set phase of axi_clk, held for longer than 40 ns
      wait_cycles(below(8));
      @(posedge axi_clk);
      #(phases[k]);
      axi_rst_n = 1'b0;
      on_interconnect_reset();
      check_interconnect_reset_outputs();
      #(real'(6 + below(20)) * 2.0 * clk_half_ns);
      axi_rst_n = 1'b1;
      axi_window_end.push_back(cycle + 12);
      settle();

      // nothing was filled, so the page walks again and gets its own translation
      wait_cycles(20);
      item = item_of(second | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      item.expect_walk = 1'b1;
      feed[port].push_back(item);
      settle();
    end
    report_situations("interconnect reset during a leaf read", '{LEAF_RESET});
  endtask

  // Pairs of walks under one first-level pointer, one port at a time and four pointers to each walk
  // cache set, so that both ways take fills. The second walk of a pair reads only the second level.
  task automatic walk_cache_pairs();
    model.error_one_in = 0;
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    settle();
    for (int pair = 0; pair < 16; pair++) begin
      int port = pair % 2;
      bit [9:0] vpn1 = {2'(pair % 4), 8'hE0 + 8'(pair / 4)};
      bit [9:0] vpn0 = 10'(below(512));
      bit [33:0] table_address = new_table();
      set_first_level(vpn1, {table_address[33:12], 10'h001});
      for (int step = 0; step < 2; step++) begin
        bit [31:0] vaddr = {vpn1, vpn0 + 10'(512 * step), 12'(random_offset())};
        stimulus item = null;
        map_page(vaddr, random_page(MEMORY_RWX), LEAF_RWX | FLAG_U);
        item = item_of(vaddr, WORK_ASID, PRIV_USER, any_op(), below(3));
        item.exact = 1'b1;
        item.pointer_held = step == 1;
        feed[port].push_back(item);
        settle();
      end
    end
  endtask

  // Exactly one read per descriptor, with each request walking from empty caches in turn on both ports.
  task automatic test_axi();
    set_region(0, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
    set_region(1, MEMORY_RWX, MEMORY_RWX + AREA_SIZE - 1, region_attr(1, 1, 1, 0, 1));
    set_region(2, MEMORY_RX, MEMORY_RX + AREA_SIZE - 1, region_attr(1, 0, 1, 0, 2));
    set_region(3, MEMORY_X, MEMORY_X + AREA_SIZE - 1, region_attr(0, 0, 1, 0, 3));
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
    settle();
    model.error_one_in = 6;
    model.error_salt = random32();
    read_delay_max = 14;
    one_at_a_time = '{1'b1, 1'b1};
    start_generating();
    while (requests_taken < 700) begin
      wait_cycles(100);

      // after a sweep, the next page under a first-level pointer that was walked reads it again
      if (chance(30)) begin
        stop_generating();
        settle();
        if (chance(50))
          packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
        else
          packet(REG_REGION + 9'd6, {24'h0, region_attr(1, 1, 1, 0, 1)});
        settle();
        for (int port = 0; port < 2; port++)
          if (table_vpn1[port] != 10'h000) begin
            stimulus item = null;
            table_vpn0[port] += 10'd1;
            map_page({table_vpn1[port], table_vpn0[port], 12'h000}, random_page(MEMORY_RWX), LEAF_RWX | FLAG_U);
            item = item_of({table_vpn1[port], table_vpn0[port], 12'(random_offset())}, WORK_ASID, PRIV_USER, OP_READ);
            item.exact = 1'b1;
            feed[port].push_back(item);
          end
        settle();
        start_generating();
      end
    end
    stop_generating();
    settle();
    walk_cache_pairs();
  endtask

  // Locked regions. Every case starts from rst_n, which alone clears a lock, so that a case that
  // fails leaves the model and the design in step again for the next one. +lock_case=NAME runs
  // one case alone.
  localparam int        LOCKED     = 5;
  localparam bit [33:0] LOCK_FIRST = 34'h0_0A00_0000;
  localparam bit [33:0] LOCK_SIZE  = 34'h0_0010_0000;
  localparam bit [33:0] LOCK_LAST  = LOCK_FIRST + LOCK_SIZE - 1;
  localparam bit [33:0] LOCK_HALF  = LOCK_FIRST + LOCK_SIZE / 2;

  localparam string LOCK_THEN_WRITE = "region writes taken in the cycle after the write that locks their region";
  localparam string WRITE_THEN_LOCK = "locking writes taken in the cycle after another write to their region";
  localparam string LOCK_SWEEP      = "lookups taken in the cycle after a region write that a lock ignores";

  string lock_only = "";
  int    lock_errors = 0;

  function automatic bit [8:0] region_index(int r, int field);
    return REG_REGION + 9'(4 * r + field);
  endfunction

  function automatic bit [31:0] word(bit [33:0] address);
    return address[33:2];
  endfunction

  function automatic bit [7:0] locked_attr();
    return region_attr(1, 0, 1, 1, 2);
  endfunction

  // The words on either side of both edges of a region
  function automatic void add_edges(ref bit [33:0] places [$], input bit [33:0] first, input bit [33:0] last);
    places.push_back(first - 4);
    places.push_back(first);
    places.push_back({last[33:2], 2'b00});
    places.push_back(last + 1);
  endfunction

  // Identity-mapped lookups at every privilege and operation
  task automatic probe_places(bit [33:0] places [$]);
    foreach (places[i])
      for (int privilege = 0; privilege < 4; privilege++)
        if (privilege != PRIV_RESERVED)
          for (int op = 0; op < 3; op++)
            any_port({places[i][31:2], 2'(random32())}, WORK_ASID, 2'(privilege), 2'(op));
    settle();
  endtask

  task automatic probe_lock_region(bit [33:0] first = LOCK_FIRST, bit [33:0] last = LOCK_LAST);
    bit [33:0] places [$];
    add_edges(places, LOCK_FIRST, LOCK_LAST);
    if (first != LOCK_FIRST || last != LOCK_LAST)
      add_edges(places, first, last);
    places.push_back(LOCK_HALF);
    probe_places(places);
  endtask

  task automatic clear_locks();
    settle();
    core_reset(3 + below(20));
    wait_ready();
  endtask

  task automatic begin_lock_case(string name);
    clear_locks();
    case_name = name;
    lock_errors = errors;
  endtask

  task automatic end_lock_case(string rule);
    settle();
    if (errors != lock_errors)
      fail($sformatf("lock case %s: %0d checks failed against the rule that %s", case_name, errors - lock_errors, rule));
    else
      $display("lock case %s passed: %s", case_name, rule);
    case_name = "";
  endtask

  // Two packets on the load/store port, the second offered from the cycle after the first is taken.
  // Two lookups stream ahead of them, so that the port is offered every cycle and its ready follows
  // one port's rate. Returns when both packets are taken.
  task automatic queue_pair(stimulus first, stimulus second);
    for (int i = 0; i < 2; i++)
      feed[PORT_LOAD_STORE].push_back(item_of(32'(LOCK_FIRST - 2 * LOCK_SIZE) | random_offset(), WORK_ASID, PRIV_MACHINE, OP_READ));
    second.after_packet = 1'b1;
    second.packets_before = accepted_packets;
    feed[PORT_LOAD_STORE].push_back(first);
    feed[PORT_LOAD_STORE].push_back(second);
    for (int wait_limit = 0; wait_limit < 4000; wait_limit++) begin
      if (feed[PORT_LOAD_STORE].size() == 0 && current[PORT_LOAD_STORE] == null)
        return;
      wait_cycles(1);
    end
    fail("bench: the queued packets were not taken");
  endtask

  // A fetch walk that waits on its leaf read until release_held_read, with translation on.
  task automatic hold_fetch_walk(bit [31:0] vaddr);
    int wait_limit = 0;
    set_region(0, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
    set_region(1, MEMORY_RWX, MEMORY_RWX + AREA_SIZE - 1, region_attr(1, 1, 1, 0, 1));
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
    map_page(vaddr, random_page(MEMORY_RWX), LEAF_RW | FLAG_U);
    settle();
    hold_read(second_level(vaddr[31:22]) + {22'h0, vaddr[21:12], 2'b00});
    request(PORT_FETCH, vaddr | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
    while (held_read == null && wait_limit < 2000) begin
      wait_cycles(1);
      wait_limit++;
    end
    if (held_read == null)
      fail($sformatf("bench: the leaf read of %h never came", vaddr));
  endtask

  task automatic release_fetch_walk();
    wait_cycles(below(4));
    release_held_read(below(3));
    settle();
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_SUPERVISOR);
    settle();
  endtask

  function automatic stimulus region_write(int r, int field, bit [31:0] data);
    return item_of(data, region_index(r, field), PRIV_MACHINE, OP_CONFIG);
  endfunction

  // BASE, LIMIT or ATTR of a locked region written alone, moving each edge inwards and outwards or
  // widening and narrowing its permissions, then met at its old and its attempted edges.
  task automatic lock_single_write(int field);
    string names [3] = '{"base", "limit", "attr"};
    string rules [3] = '{"a locked region ignores a BASE write", "a locked region ignores a LIMIT write",
                         "a locked region ignores an ATTR write"};
    bit [31:0] data [2];
    begin_lock_case(names[field]);
    set_region(LOCKED, LOCK_FIRST, LOCK_LAST, locked_attr());
    settle();
    probe_lock_region();
    case (field)
      0: data = '{word(LOCK_HALF), word(LOCK_FIRST - LOCK_SIZE)};
      1: data = '{word(LOCK_HALF - 1), word(LOCK_LAST + LOCK_SIZE)};
      default: data = '{32'(region_attr(1, 1, 1, 1, 1)), 32'(region_attr(0, 0, 0, 1, 3))};
    endcase
    foreach (data[i]) begin
      packet(region_index(LOCKED, field), data[i]);
      settle();
      case (field)
        0: probe_lock_region({data[i], 2'b00}, LOCK_LAST);
        1: probe_lock_region(LOCK_FIRST, {data[i], 2'b11});
        default: probe_lock_region();
      endcase
    end
    end_lock_case(rules[field]);
  endtask

  // ATTR writes that clear L, alone and with every other bit, then a BASE write that the lock
  // must still ignore.
  task automatic lock_attr_keeps_lock();
    begin_lock_case("unlock");
    set_region(LOCKED, LOCK_FIRST, LOCK_LAST, locked_attr());
    packet(region_index(LOCKED, 2), region_attr(1, 0, 1, 0, 2));
    settle();
    probe_lock_region();
    packet(region_index(LOCKED, 2), 32'h0);
    packet(region_index(LOCKED, 0), word(LOCK_HALF));
    settle();
    probe_lock_region(LOCK_HALF, LOCK_LAST);
    end_lock_case("an ATTR write cannot clear L");
  endtask

  // The lock holds over INVALIDATE, ROOT and FAULT packets and over axi_rst_n, and rst_n clears it
  // with the registers, after which the region takes writes again.
  task automatic lock_until_reset();
    bit [33:0] moved = LOCK_FIRST + 4 * LOCK_SIZE;
    begin_lock_case("reset");
    set_region(LOCKED, LOCK_FIRST, LOCK_LAST, locked_attr());
    packet(REG_INVALIDATE, random32(), PRIV_SUPERVISOR);
    packet(REG_ROOT, root_value(TABLES, 1'b0, OTHER_ASID), PRIV_MACHINE);
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_SUPERVISOR);
    packet(REG_FAULT, 32'h0, PRIV_MACHINE);
    packet(REG_INVALIDATE, random32(), PRIV_MACHINE);
    packet(region_index(LOCKED, 0), word(moved));
    settle();
    probe_lock_region(moved, LOCK_LAST);

    // interconnect reset alone
    interconnect_reset(2 + below(20));
    wait_cycles(40);
    packet(region_index(LOCKED, 1), word(moved + LOCK_SIZE - 1));
    settle();
    probe_lock_region(moved, moved + LOCK_SIZE - 1);

    // rst_n
    clear_locks();
    probe_lock_region(moved, moved + LOCK_SIZE - 1);
    set_region(LOCKED, moved, moved + LOCK_SIZE - 1, region_attr(1, 1, 0, 0, 1));
    settle();
    probe_lock_region(moved, moved + LOCK_SIZE - 1);
    packet(region_index(LOCKED, 0), word(LOCK_FIRST));
    settle();
    probe_lock_region(LOCK_FIRST, moved + LOCK_SIZE - 1);
    end_lock_case("L holds over INVALIDATE, ROOT, FAULT and axi_rst_n, and only rst_n clears it");
  endtask

  // The regions on either side, region 0 and region 11 take their writes, interleaved with writes
  // that the locked region ignores. The region below is locked half-way through.
  task automatic lock_neighbours();
    bit [33:0] below_first = LOCK_FIRST - LOCK_SIZE;
    bit [33:0] above_last = LOCK_LAST + LOCK_SIZE;
    bit [33:0] places [$];
    begin_lock_case("neighbours");
    set_region(LOCKED - 1, below_first, LOCK_FIRST - 1, region_attr(1, 1, 0, 0, 1));
    set_region(LOCKED, LOCK_FIRST, LOCK_LAST, locked_attr());
    set_region(LOCKED + 1, LOCK_LAST + 1, above_last, region_attr(1, 0, 0, 0, 3));
    settle();
    add_edges(places, below_first, LOCK_FIRST - 1);
    add_edges(places, LOCK_FIRST, LOCK_LAST);
    add_edges(places, LOCK_LAST + 1, above_last);
    probe_places(places);

    packet(region_index(LOCKED - 1, 1), word(LOCK_FIRST - LOCK_SIZE / 2 - 1));
    packet(region_index(LOCKED, 0), word(below_first));
    packet(region_index(LOCKED + 1, 0), word(LOCK_LAST + 1 + LOCK_SIZE / 2));
    packet(region_index(LOCKED, 1), word(above_last));
    packet(region_index(LOCKED - 1, 2), region_attr(0, 0, 1, 1, 2));
    packet(region_index(LOCKED, 2), region_attr(1, 1, 1, 0, 1));
    packet(region_index(LOCKED + 1, 2), region_attr(1, 1, 1, 0, 0));
    packet(region_index(LOCKED - 1, 0), word(below_first - LOCK_SIZE));
    packet(region_index(LOCKED + 1, 1), word(above_last + LOCK_SIZE));
    settle();
    places.delete();
    add_edges(places, below_first, LOCK_FIRST - LOCK_SIZE / 2 - 1);
    add_edges(places, below_first - LOCK_SIZE, LOCK_FIRST - 1);
    add_edges(places, LOCK_FIRST, LOCK_LAST);
    add_edges(places, LOCK_LAST + 1 + LOCK_SIZE / 2, above_last + LOCK_SIZE);
    probe_places(places);

    // the lowest and a high region over the locked one
    set_region(11, LOCK_HALF, LOCK_LAST + LOCK_SIZE / 2, region_attr(1, 1, 1, 0, 1));
    set_region(0, LOCK_FIRST + 34'h1000, LOCK_FIRST + 34'h1FFF, region_attr(0, 1, 0, 0, 3));
    settle();
    places.delete();
    add_edges(places, LOCK_HALF, LOCK_LAST + LOCK_SIZE / 2);
    add_edges(places, LOCK_FIRST + 34'h1000, LOCK_FIRST + 34'h1FFF);
    add_edges(places, LOCK_FIRST, LOCK_LAST);
    probe_places(places);
    end_lock_case("a lock binds only the registers of its own region");
  endtask

  // The ATTR write that sets L, then a write to the same region taken in the next cycle, which
  // waits behind it and is ignored. Each register follows once with the pipeline empty and once
  // with an older fetch walk in flight, which holds the locking write before it takes effect.
  task automatic lock_then_write();
    bit [31:0] data [3] = '{word(LOCK_HALF), word(LOCK_HALF - 1), 32'(region_attr(1, 1, 1, 0, 3))};
    begin_lock_case("lock-then-write");
    for (int round = 0; round < 6; round++) begin
      int field = round % 3;
      bit held = round >= 3;
      stimulus follower = region_write(LOCKED, field, data[field]);
      if (round > 0)
        clear_locks();
      set_region(LOCKED, LOCK_FIRST, LOCK_LAST, region_attr(1, 1, 1, 0, 1));
      settle();
      if (held)
        hold_fetch_walk(32'h6B00_0000 + (round << 12));
      follower.situation = LOCK_THEN_WRITE;
      queue_pair(region_write(LOCKED, 2, locked_attr()), follower);
      if (held)
        release_fetch_walk();
      settle();
      case (field)
        0: probe_lock_region(LOCK_HALF, LOCK_LAST);
        1: probe_lock_region(LOCK_FIRST, LOCK_HALF - 1);
        default: probe_lock_region();
      endcase
    end
    if (situation_count.exists(LOCK_THEN_WRITE) && situation_count[LOCK_THEN_WRITE] < 6)
      fail($sformatf("bench: only %0d of the 6 %s", situation_count[LOCK_THEN_WRITE], LOCK_THEN_WRITE));
    report_situations("lock then write", '{LOCK_THEN_WRITE});
    end_lock_case("a write taken in the cycle after the locking write is ignored");
  endtask

  // The reverse: a BASE or LIMIT write, then the locking ATTR write in the next cycle. Both take
  // effect, and a later write to the other edge is ignored.
  task automatic write_then_lock();
    begin_lock_case("write-then-lock");
    for (int round = 0; round < 4; round++) begin
      int field = round % 2;
      bit held = round >= 2;
      stimulus locking = region_write(LOCKED, 2, locked_attr());
      if (round > 0)
        clear_locks();
      set_region(LOCKED, LOCK_FIRST, LOCK_LAST, region_attr(1, 1, 1, 0, 1));
      settle();
      if (held)
        hold_fetch_walk(32'h6B10_0000 + (round << 12));
      locking.situation = WRITE_THEN_LOCK;
      queue_pair(region_write(LOCKED, field, field == 0 ? word(LOCK_HALF) : word(LOCK_HALF - 1)), locking);
      if (held)
        release_fetch_walk();
      settle();
      if (field == 0) begin
        probe_lock_region(LOCK_HALF, LOCK_LAST);
        packet(region_index(LOCKED, 1), word(LOCK_LAST + LOCK_SIZE));
        settle();
        probe_lock_region(LOCK_HALF, LOCK_LAST + LOCK_SIZE);
      end else begin
        probe_lock_region(LOCK_FIRST, LOCK_HALF - 1);
        packet(region_index(LOCKED, 0), word(LOCK_FIRST - LOCK_SIZE));
        settle();
        probe_lock_region(LOCK_FIRST - LOCK_SIZE, LOCK_HALF - 1);
      end
    end
    if (situation_count.exists(WRITE_THEN_LOCK) && situation_count[WRITE_THEN_LOCK] < 4)
      fail($sformatf("bench: only %0d of the 4 %s", situation_count[WRITE_THEN_LOCK], WRITE_THEN_LOCK));
    report_situations("write then lock", '{WRITE_THEN_LOCK});
    end_lock_case("a write followed in the next cycle by the locking write takes effect, and so does the lock");
  endtask

  // Writes to a locked region that are refused anyway keep their causes and wait for nothing,
  // while the machine-mode write after them is answered normally and ignored.
  task automatic lock_refusals();
    int count;
    begin_lock_case("refused");
    find_region_count();
    count = model.region_count == 0 ? 12 : model.region_count;
    set_region(LOCKED, LOCK_FIRST, LOCK_LAST, locked_attr());
    settle();
    for (int field = 0; field < 3; field++) begin
      packet(region_index(LOCKED, field), word(LOCK_HALF), PRIV_SUPERVISOR);
      packet(region_index(LOCKED, field), word(LOCK_HALF), PRIV_USER);
      packet(region_index(LOCKED, field), word(LOCK_HALF), PRIV_RESERVED);
      packet(region_index(LOCKED, field), word(LOCK_HALF), PRIV_MACHINE, PORT_FETCH);
      packet(region_index(count, field), word(LOCK_HALF), PRIV_MACHINE);
    end
    packet(region_index(LOCKED, 3), word(LOCK_HALF), PRIV_MACHINE);
    settle();
    packet(region_index(LOCKED, 0), word(LOCK_HALF), PRIV_MACHINE);
    settle();
    probe_lock_region(LOCK_HALF, LOCK_LAST);
    end_lock_case("refused writes to a locked region keep their causes, and the machine-mode write is ignored");
  endtask

  // A write that the lock ignores still sweeps the TLB and the walk cache: the lookups taken in the
  // cycle after it wait for the sweep and walk again from both levels, and the packet is answered
  // after the sweep. The locked region holds the frames of the pages, so a write that took effect
  // would refuse them.
  task automatic lock_sweep();
    bit [31:0] pages [8];
    bit [31:0] data [3] = '{word(LOCK_HALF), word(LOCK_FIRST + 34'h3FFF), 32'(region_attr(0, 0, 0, 1, 1))};
    begin_lock_case("sweep");
    set_region(0, TABLES, TABLES + AREA_SIZE - 1, region_attr(1, 0, 0, 0, 0));
    set_region(LOCKED, LOCK_FIRST, LOCK_LAST, region_attr(1, 1, 1, 1, 1));
    packet(REG_ROOT, root_value(TABLES), PRIV_SUPERVISOR);
    for (int i = 0; i < 8; i++) begin
      pages[i] = 32'h6C00_0000 + ((i / 4) << 22) + (i << 12);
      map_page(pages[i], LOCK_FIRST + (34'(i) << 12), LEAF_RWX | FLAG_U);
    end
    settle();
    for (int round = 0; round < 6; round++) begin
      stimulus fetch_behind = item_of(pages[below(4)] | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      stimulus load_behind = item_of(pages[4 + below(4)] | random_offset(), WORK_ASID, PRIV_USER, chance(50) ? OP_READ : OP_WRITE);
      stimulus lead = null;
      for (int i = 0; i < 8; i++)
        any_port(pages[i] | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      quiesce();

      // two hits ahead of the packet on the load/store port alone, then a lookup on each port behind
      // it, under different first-level pointers so that each walk must read both levels
      feed[PORT_LOAD_STORE].push_back(item_of(pages[below(8)] | random_offset(), WORK_ASID, PRIV_USER, OP_READ));
      lead = item_of(pages[below(8)] | random_offset(), WORK_ASID, PRIV_USER, OP_READ);
      lead.leads_packet = 1'b1;
      feed[PORT_LOAD_STORE].push_back(lead);
      feed[PORT_LOAD_STORE].push_back(region_write(LOCKED, round % 3, data[round % 3]));
      fetch_behind.after_packet = 1'b1;
      fetch_behind.packets_before = accepted_packets;
      fetch_behind.exact = 1'b1;
      fetch_behind.situation = LOCK_SWEEP;
      load_behind.after_packet = 1'b1;
      load_behind.packets_before = accepted_packets;
      load_behind.exact = 1'b1;
      load_behind.situation = LOCK_SWEEP;
      feed[PORT_FETCH].push_back(fetch_behind);
      feed[PORT_LOAD_STORE].push_back(load_behind);
      settle();
    end
    report_situations("sweep of an ignored write", '{LOCK_SWEEP});
    packet(REG_ROOT, root_value(TABLES, 1'b0), PRIV_SUPERVISOR);
    settle();
    probe_lock_region(LOCK_HALF, LOCK_FIRST + 34'h3FFF);
    end_lock_case("a write that a lock ignores still sweeps, holds the lookups behind it and is answered after the sweep");
  endtask

  task automatic test_lock();
    string names [$] = '{"base", "limit", "attr", "unlock", "reset", "neighbours", "lock-then-write",
                         "write-then-lock", "refused", "sweep"};
    bit known = 1'b0;
    void'($value$plusargs("lock_case=%s", lock_only));
    decoy_percent = 0;
    foreach (names[i])
      if (names[i] == lock_only)
        known = 1'b1;
    if (lock_only != "" && !known)
      fail($sformatf("bench: no lock case named %s", lock_only));
    foreach (names[i]) begin
      if (lock_only != "" && lock_only != names[i])
        continue;
      case (i)
        0, 1, 2: lock_single_write(i);
        3:       lock_attr_keeps_lock();
        4:       lock_until_reset();
        5:       lock_neighbours();
        6:       lock_then_write();
        7:       write_then_lock();
        8:       lock_refusals();
        default: lock_sweep();
      endcase
    end
  endtask
