// Reference model of the MMU as seen at its ports, used by the testbench to predict every response
package mmu_ref_pkg;

  // request type
  localparam bit [1:0] PRIV_USER       = 2'd0;
  localparam bit [1:0] PRIV_SUPERVISOR = 2'd1;
  localparam bit [1:0] PRIV_RESERVED   = 2'd2;
  localparam bit [1:0] PRIV_MACHINE    = 2'd3;
  localparam bit [1:0] OP_READ         = 2'd0;
  localparam bit [1:0] OP_WRITE        = 2'd1;
  localparam bit [1:0] OP_EXECUTE      = 2'd2;
  localparam bit [1:0] OP_CONFIG       = 2'd3;

  localparam int PORT_FETCH      = 0;
  localparam int PORT_LOAD_STORE = 1;

  // configuration registers
  localparam bit [8:0] REG_ROOT       = 9'h000;
  localparam bit [8:0] REG_INVALIDATE = 9'h002;
  localparam bit [8:0] REG_FAULT      = 9'h003;
  localparam bit [8:0] REG_REGION     = 9'h100;

  // page table entry bits
  localparam int PTE_V = 0;
  localparam int PTE_R = 1;
  localparam int PTE_W = 2;
  localparam int PTE_X = 3;
  localparam int PTE_U = 4;
  localparam int PTE_G = 5;
  localparam int PTE_A = 6;
  localparam int PTE_D = 7;

  // region attribute bits
  localparam int REGION_R = 0;
  localparam int REGION_W = 1;
  localparam int REGION_X = 2;
  localparam int REGION_L = 3;

  // response attribute bits
  localparam int ATTR_GLOBAL   = 5;
  localparam int ATTR_MEGAPAGE = 6;
  localparam int ATTR_IDENTITY = 7;

  localparam int SWEEP_CYCLES = 256;

  // fault causes
  localparam bit [3:0] CAUSE_FETCH_ACCESS = 4'd1;
  localparam bit [3:0] CAUSE_LOAD_ACCESS  = 4'd5;
  localparam bit [3:0] CAUSE_STORE_ACCESS = 4'd7;
  localparam bit [3:0] CAUSE_FETCH_PAGE   = 4'd12;
  localparam bit [3:0] CAUSE_LOAD_PAGE    = 4'd13;
  localparam bit [3:0] CAUSE_STORE_PAGE   = 4'd15;

  localparam int WALK_DONE         = 0;
  localparam int WALK_PAGE_FAULT   = 1;
  localparam int WALK_ACCESS_FAULT = 2;

  localparam int PACKET_REFUSED  = 0;
  localparam int PACKET_ACCEPTED = 1;
  localparam int PACKET_UNKNOWN  = 2;

  typedef struct packed {
    logic        fault;
    logic [3:0]  cause;
    logic [33:0] paddr;
    logic [7:0]  attr;
  } response_t;

  // An outcome matches a response on the bits of care.
  typedef struct packed {
    response_t value;
    response_t care;
  } outcome_t;

  function automatic bit [3:0] access_cause(bit [1:0] op);
    case (op)
      OP_READ:    return CAUSE_LOAD_ACCESS;
      OP_EXECUTE: return CAUSE_FETCH_ACCESS;
      default:    return CAUSE_STORE_ACCESS;
    endcase
  endfunction

  function automatic bit [3:0] page_cause(bit [1:0] op);
    case (op)
      OP_READ:    return CAUSE_LOAD_PAGE;
      OP_EXECUTE: return CAUSE_FETCH_PAGE;
      default:    return CAUSE_STORE_PAGE;
    endcase
  endfunction

  function automatic outcome_t exact_outcome(response_t value);
    outcome_t outcome;
    outcome.value = value;
    outcome.care = '1;
    return outcome;
  endfunction

  function automatic outcome_t fault_outcome(bit [3:0] cause);
    response_t value;
    value = '0;
    value.fault = 1'b1;
    value.cause = cause;
    return exact_outcome(value);
  endfunction

  function automatic outcome_t success_outcome(bit [33:0] paddr, bit [7:0] attr);
    response_t value;
    value = '0;
    value.paddr = paddr;
    value.attr = attr;
    return exact_outcome(value);
  endfunction

  function automatic bit outcome_matches(outcome_t outcome, response_t seen);
    return ((seen ^ outcome.value) & outcome.care) == '0;
  endfunction

  function automatic string show_response(response_t response);
    return $sformatf("fault %0d cause %0d paddr %h attr %b", response.fault, response.cause, response.paddr, response.attr);
  endfunction

  function automatic string show_outcome(outcome_t outcome);
    if (outcome.care == '1)
      return show_response(outcome.value);
    return $sformatf("%s (care %h)", show_response(outcome.value), outcome.care);
  endfunction

  function automatic string show_kind(bit [3:0] kind);
    string privilege;
    string operation;
    case (kind[3:2])
      PRIV_USER:       privilege = "U";
      PRIV_SUPERVISOR: privilege = "S";
      PRIV_RESERVED:   privilege = "priv2";
      default:         privilege = "M";
    endcase
    case (kind[1:0])
      OP_READ:    operation = "read";
      OP_WRITE:   operation = "write";
      OP_EXECUTE: operation = "execute";
      default:    operation = "config";
    endcase
    return {privilege, " ", operation};
  endfunction

  class walk_result;
    int        ending;
    bit [33:0] reads[$];
    bit [31:0] leaf;
    bit        megapage;
  endclass

  // What the bench knows of one TLB entry: surely held, or perhaps held.
  class tlb_entry;
    bit        sure;
    bit        identity;
    bit        global_page;
    bit [31:0] leaf;
    bit        megapage;
    bit [8:0]  asid;
    bit [19:0] vpn;
    longint    filled;
  endclass

  class fault_note;
    int        port;
    bit [31:0] vaddr;
    bit [3:0]  cause;
  endclass

  class prediction;
    outcome_t  outcomes[$];
    int        specified;          // outcomes below this index are the specified answer, the rest only allowed
    bit        translated;
    bit        walks;              // the answer may need descriptor reads
    bit        hit;                // surely answered from the TLB
    bit [33:0] reads[$];           // descriptor reads of a walk that starts from empty caches
    bit        keyed;
    bit [31:0] key;
    bit        reached_leaf;
    bit        fillable;
    bit        surely_fillable;
    bit        identity;
    bit [31:0] leaf;
    bit        megapage;
    bit [19:0] vpn;
    bit [8:0]  asid;
    bit        packet;
    int        decision;
    bit [8:0]  index;
    bit [31:0] data;
    bit        sweeps;
    bit        reads_fault_record;
    bit        ignored;            // a region write that a lock ignores
    bit        other_space;
    int        sweeps_seen;
    string     what;

    function new();
      specified = 0;
      translated = 0;
      walks = 0;
      hit = 0;
      keyed = 0;
      key = '0;
      reached_leaf = 0;
      fillable = 0;
      surely_fillable = 0;
      identity = 0;
      leaf = '0;
      megapage = 0;
      vpn = '0;
      asid = '0;
      packet = 0;
      decision = PACKET_REFUSED;
      index = '0;
      data = '0;
      sweeps = 0;
      reads_fault_record = 0;
      ignored = 0;
      other_space = 0;
      sweeps_seen = 0;
      what = "";
    endfunction

    function void add(outcome_t outcome);
      foreach (outcomes[i])
        if (outcomes[i] == outcome)
          return;
      outcomes.push_back(outcome);
    endfunction

    // Close the specified answer: what is added later is only allowed.
    function void close();
      specified = outcomes.size();
    endfunction
  endclass

  class mmu_ref_model;
    int          region_count;     // 0 while the bench has not found it
    bit [31:0]   region_base[64];
    bit [31:0]   region_limit[64];
    bit [7:0]    region_attr[64];
    bit [31:0]   root;
    bit [8:0]    asid;

    bit [31:0]   memory[bit [31:0]];
    bit          error_word[bit [31:0]];
    int unsigned error_one_in;
    bit [31:0]   error_salt;
    bit          touched[bit [31:0]];

    tlb_entry    entries[bit [31:0]];
    bit          crowded[256];
    int          sweep_count;
    longint      fill_margin;

    bit          record_held;
    fault_note   record[$];

    function new();
      region_count = 0;
      error_one_in = 0;
      error_salt = '0;
      fill_margin = 16;
      sweep_count = 0;
      reset_state();
    endfunction

    // Registers, caches and the fault record after rst_n
    function void reset_state();
      for (int r = 0; r < 64; r++) begin
        region_base[r] = '1;
        region_limit[r] = '0;
        region_attr[r] = '0;
      end
      root = '0;
      asid = '0;
      forget_entries();
      record_held = 0;
      record.delete();
    endfunction

    function void forget_entries();
      entries.delete();
      touched.delete();
      for (int s = 0; s < 256; s++)
        crowded[s] = 1'b0;
      sweep_count++;
    endfunction

    // memory
    function bit [31:0] read_word(bit [33:0] address);
      bit [31:0] word = address[33:2];
      if (memory.exists(word))
        return memory[word];
      return '0;
    endfunction

    function void write_word(bit [33:0] address, bit [31:0] data);
      memory[address[33:2]] = data;
    endfunction

    function bit was_read(bit [33:0] address);
      return touched.exists(address[33:2]);
    endfunction

    function bit bus_error_at(bit [33:0] address);
      bit [31:0] word = address[33:2];
      bit [31:0] hash;
      if (error_word.exists(word))
        return 1'b1;
      if (error_one_in == 0)
        return 1'b0;
      hash = (word ^ error_salt) * 32'h9E37_79B1;
      hash = hash ^ (hash >> 15);
      return (hash % error_one_in) == 0;
    endfunction

    // regions
    function int region_of(bit [33:0] pa);
      for (int r = 0; r < 64; r++)
        if (region_base[r] <= pa[33:2] && pa[33:2] <= region_limit[r])
          return r;
      return -1;
    endfunction

    function bit region_allows(bit [33:0] pa, bit [1:0] privilege, bit [1:0] op);
      int r = region_of(pa);
      if (r < 0)
        return privilege == PRIV_MACHINE;
      if (privilege != PRIV_MACHINE || region_attr[r][REGION_L])
        return region_attr[r][op];
      return 1'b1;
    endfunction

    function bit descriptor_allowed(bit [33:0] pa);
      return region_allows(pa, PRIV_SUPERVISOR, OP_READ);
    endfunction

    // The lowest-numbered region overlapping the page must hold all of it. A page may only be held
    // then, so the bench counts on it being held only when no empty region (BASE above LIMIT) has
    // its BASE and LIMIT on either side of the page as well.
    function bit page_fillable(bit [33:0] pa, bit surely = 1'b0);
      bit [31:0] first = {pa[33:12], 10'h000};
      bit [31:0] last = {pa[33:12], 10'h3FF};
      for (int r = 0; r < 64; r++) begin
        if ((surely || region_base[r] <= region_limit[r]) && region_base[r] <= last && region_limit[r] >= first)
          return region_base[r] <= first && region_limit[r] >= last;
      end
      return 1'b1;
    endfunction

    // page table walk
    function walk_result walk(bit [31:0] vaddr);
      walk_result result = new;
      bit [33:0] address;
      bit [31:0] pte;
      result.ending = WALK_DONE;
      result.megapage = 1'b0;
      result.leaf = '0;

      address = {root[21:0], 12'h000} + {22'h0, vaddr[31:22], 2'b00};
      if (!descriptor_allowed(address)) begin
        result.ending = WALK_ACCESS_FAULT;
        return result;
      end
      result.reads.push_back(address);
      touched[address[33:2]] = 1'b1;
      if (bus_error_at(address)) begin
        result.ending = WALK_ACCESS_FAULT;
        return result;
      end
      pte = read_word(address);
      if (!pte[PTE_V] || (pte[PTE_W] && !pte[PTE_R])) begin
        result.ending = WALK_PAGE_FAULT;
        return result;
      end
      if (pte[PTE_R] || pte[PTE_X]) begin
        if (pte[19:10] != '0) begin
          result.ending = WALK_PAGE_FAULT;
          return result;
        end
        result.leaf = pte;
        result.megapage = 1'b1;
        return result;
      end
      if (pte[PTE_D] || pte[PTE_A] || pte[PTE_U]) begin
        result.ending = WALK_PAGE_FAULT;
        return result;
      end

      address = {pte[31:10], 12'h000} + {22'h0, vaddr[21:12], 2'b00};
      if (!descriptor_allowed(address)) begin
        result.ending = WALK_ACCESS_FAULT;
        return result;
      end
      result.reads.push_back(address);
      touched[address[33:2]] = 1'b1;
      if (bus_error_at(address)) begin
        result.ending = WALK_ACCESS_FAULT;
        return result;
      end
      pte = read_word(address);
      if (!pte[PTE_V] || (pte[PTE_W] && !pte[PTE_R]) || (!pte[PTE_R] && !pte[PTE_X])) begin
        result.ending = WALK_PAGE_FAULT;
        return result;
      end
      result.leaf = pte;
      return result;
    endfunction

    function bit leaf_allows(bit [31:0] leaf, bit [1:0] privilege, bit [1:0] op);
      bit permitted;
      case (op)
        OP_READ:    permitted = leaf[PTE_R];
        OP_WRITE:   permitted = leaf[PTE_W] && leaf[PTE_D];
        default:    permitted = leaf[PTE_X];
      endcase
      if (privilege == PRIV_USER ? !leaf[PTE_U] : leaf[PTE_U])
        return 1'b0;
      return permitted && leaf[PTE_A];
    endfunction

    function bit [33:0] leaf_address(bit [31:0] leaf, bit megapage, bit [31:0] vaddr);
      if (megapage)
        return {leaf[31:20], vaddr[21:0]};
      return {leaf[31:10], vaddr[11:0]};
    endfunction

    // Region check of the final address, and the attributes of an allowed access.
    // A machine-mode access that no region binds reports R, W and X all set, whatever the region's own bits.
    function void add_final(prediction p, bit [33:0] pa, bit [1:0] privilege, bit [1:0] op,
                            bit [2:0] page_permission, bit global_page, bit megapage, bit identity);
      int r = region_of(pa);
      bit [7:0] attr;
      if (!region_allows(pa, privilege, op)) begin
        p.add(fault_outcome(access_cause(op)));
        return;
      end
      attr = '0;
      attr[4:3] = r >= 0 ? region_attr[r][5:4] : 2'b00;
      attr[ATTR_GLOBAL] = global_page;
      attr[ATTR_MEGAPAGE] = megapage;
      attr[ATTR_IDENTITY] = identity;
      if (r >= 0 && (privilege != PRIV_MACHINE || region_attr[r][REGION_L]))
        attr[2:0] = page_permission & region_attr[r][2:0];
      else
        attr[2:0] = page_permission;
      p.add(success_outcome(pa, attr));
    endfunction

    function void add_leaf(prediction p, bit [31:0] leaf, bit megapage, bit [31:0] vaddr, bit [1:0] privilege, bit [1:0] op);
      bit [2:0] permission;
      if (!leaf_allows(leaf, privilege, op)) begin
        p.add(fault_outcome(page_cause(op)));
        return;
      end
      permission = {leaf[PTE_X], leaf[PTE_W] & leaf[PTE_D], leaf[PTE_R]};
      add_final(p, leaf_address(leaf, megapage, vaddr), privilege, op, permission, leaf[PTE_G], megapage, 1'b0);
    endfunction

    // TLB knowledge
    function bit [31:0] entry_key(bit [1:0] kind, bit [8:0] entry_asid, bit [19:0] vpn);
      return {kind, 1'b0, entry_asid, vpn};
    endfunction

    function bit surely_held(bit [31:0] key, longint now);
      if (!entries.exists(key))
        return 1'b0;
      return entries[key].sure && entries[key].filled + fill_margin <= now;
    endfunction

    function prediction predict(bit [31:0] vaddr, bit [8:0] request_asid, bit [3:0] kind, longint now);
      prediction p = new;
      bit [1:0] privilege = kind[3:2];
      bit [1:0] op = kind[1:0];
      walk_result result = null;
      bit [33:0] pa = '0;
      p.vpn = vaddr[31:12];
      p.asid = request_asid;
      p.sweeps_seen = sweep_count;
      p.what = show_kind(kind);

      if (privilege == PRIV_RESERVED) begin
        p.add(fault_outcome(access_cause(op)));
        p.close();
        p.what = {p.what, ", reserved privilege"};
        return p;
      end

      if (privilege == PRIV_MACHINE || !root[31]) begin
        pa = {2'b00, vaddr};
        p.identity = 1'b1;
        p.keyed = 1'b1;
        p.key = entry_key(privilege == PRIV_MACHINE ? 2'd2 : 2'd1, request_asid, vaddr[31:12]);
        p.fillable = page_fillable(pa);
        p.surely_fillable = page_fillable(pa, 1'b1);
        p.reached_leaf = 1'b1;
        p.hit = surely_held(p.key, now);
        add_final(p, pa, privilege, op, 3'b111, 1'b0, 1'b0, 1'b1);
        p.close();
        p.what = $sformatf("%s, identity, region %0d%s", p.what, region_of(pa), p.fillable ? "" : ", page split by a region edge");
        return p;
      end

      p.translated = 1'b1;
      p.keyed = 1'b1;
      p.key = entry_key(2'd0, request_asid, vaddr[31:12]);

      if (request_asid != asid) begin
        p.what = {p.what, ", other address space"};
        p.other_space = 1'b1;
        if (entries.exists(p.key) && entries[p.key].sure) begin
          p.hit = surely_held(p.key, now);
          add_leaf(p, entries[p.key].leaf, entries[p.key].megapage, vaddr, privilege, op);
          p.close();
          return p;
        end
        p.add(fault_outcome(page_cause(op)));
        p.close();
        if (entries.exists(p.key))
          add_leaf(p, entries[p.key].leaf, entries[p.key].megapage, vaddr, privilege, op);
        foreach (entries[key])
          if (!entries[key].identity && entries[key].global_page && entries[key].vpn == vaddr[31:12])
            add_leaf(p, entries[key].leaf, entries[key].megapage, vaddr, privilege, op);
        p.keyed = 1'b0;
        return p;
      end

      p.walks = 1'b1;
      p.hit = surely_held(p.key, now);
      result = walk(vaddr);
      // A cached translation is answered until a sweep, even after the tables or the root change.
      if (entries.exists(p.key)) begin
        tlb_entry entry = entries[p.key];
        p.reads = result.reads;
        p.reached_leaf = 1'b1;
        p.leaf = entry.leaf;
        p.megapage = entry.megapage;
        p.fillable = 1'b1;
        p.surely_fillable = entry.sure;
        add_leaf(p, entry.leaf, entry.megapage, vaddr, privilege, op);
        p.what = $sformatf("%s, cached leaf %h%s", p.what, entry.leaf, entry.sure ? "" : " (perhaps)");
        if (entry.sure) begin
          p.close();
          return p;
        end
      end
      p.reads = result.reads;
      case (result.ending)
        WALK_ACCESS_FAULT: begin
          p.add(fault_outcome(access_cause(op)));
          p.what = {p.what, ", descriptor refused or bus error"};
        end
        WALK_PAGE_FAULT: begin
          p.add(fault_outcome(page_cause(op)));
          p.what = {p.what, ", invalid descriptor"};
        end
        default: begin
          p.reached_leaf = 1'b1;
          p.leaf = result.leaf;
          p.megapage = result.megapage;
          p.fillable = page_fillable(leaf_address(result.leaf, result.megapage, vaddr));
          p.surely_fillable = page_fillable(leaf_address(result.leaf, result.megapage, vaddr), 1'b1);
          add_leaf(p, result.leaf, result.megapage, vaddr, privilege, op);
          p.what = $sformatf("%s, leaf %h%s", p.what, result.leaf, result.megapage ? " (megapage)" : "");
        end
      endcase
      p.close();
      return p;
    endfunction

    // After a response: a successful access to a fillable page leaves its entry surely held,
    // a refused one that reached a leaf perhaps. Once a set has seen more than four entries since
    // the last sweep, none of its entries is sure, since the replacement order is not specified.
    // An answer to a request taken before a sweep leaves nothing, because the sweep follows it.
    function tlb_entry note_answer(prediction p, response_t seen, bit specified, longint now);
      tlb_entry entry = null;
      int in_set = 0;
      if (!p.keyed || !specified || !p.reached_leaf || !p.fillable || p.sweeps_seen != sweep_count)
        return null;

      // An entry of the same page for another address space or privilege class may give way to
      // this one, whether it was filled now or earlier.
      foreach (entries[key])
        if (key != p.key && entries[key].vpn == p.vpn)
          entries[key].sure = 1'b0;

      if (entries.exists(p.key)) begin
        if (!seen.fault && !entries[p.key].sure && !crowded[p.vpn[7:0]] && p.surely_fillable) begin
          entries[p.key].sure = 1'b1;
          entries[p.key].filled = now;
        end
        return entries[p.key];
      end
      entry = new;
      entry.sure = !seen.fault && !crowded[p.vpn[7:0]] && p.surely_fillable;
      entry.identity = p.identity;
      entry.global_page = !p.identity && p.leaf[PTE_G];
      entry.leaf = p.leaf;
      entry.megapage = p.megapage;
      entry.asid = p.asid;
      entry.vpn = p.vpn;
      entry.filled = now;
      entries[p.key] = entry;
      in_set = 0;
      foreach (entries[key])
        if (entries[key].vpn[7:0] == p.vpn[7:0])
          in_set++;
      if (in_set > 4)
        crowded[p.vpn[7:0]] = 1'b1;
      if (in_set > 4)
        foreach (entries[key])
          if (entries[key].vpn[7:0] == p.vpn[7:0])
            entries[key].sure = 1'b0;
      return entry;
    endfunction

    // configuration packets
    function int packet_decision(int port, bit [8:0] index, bit [1:0] privilege);
      int r;
      if (port == PORT_FETCH || privilege == PRIV_RESERVED || privilege == PRIV_USER)
        return PACKET_REFUSED;
      if (index == REG_ROOT || index == REG_INVALIDATE || index == REG_FAULT)
        return PACKET_ACCEPTED;
      if (index < REG_REGION || index[1:0] == 2'd3 || privilege != PRIV_MACHINE)
        return PACKET_REFUSED;
      r = (index - REG_REGION) >> 2;
      if (region_count != 0)
        return r < region_count ? PACKET_ACCEPTED : PACKET_REFUSED;
      if (r < 12)
        return PACKET_ACCEPTED;
      return r < 24 ? PACKET_UNKNOWN : PACKET_REFUSED;
    endfunction

    function prediction predict_packet(int port, bit [8:0] index, bit [31:0] data, bit [1:0] privilege);
      prediction p = new;
      p.packet = 1'b1;
      p.index = index;
      p.data = data;
      p.decision = packet_decision(port, index, privilege);
      p.what = $sformatf("configuration packet %h at %s", index, show_kind({privilege, OP_CONFIG}));
      if (p.decision != PACKET_ACCEPTED) begin
        p.add(fault_outcome(port == PORT_FETCH ? CAUSE_FETCH_ACCESS : CAUSE_STORE_ACCESS));
        // Cause 7 (reserved privilege) and cause 1 (fetch port) both fit this case.
        if (port == PORT_FETCH && privilege == PRIV_RESERVED)
          p.add(fault_outcome(CAUSE_STORE_ACCESS));
      end
      if (p.decision != PACKET_REFUSED) begin
        p.add(success_outcome('0, '0));
        p.sweeps = index == REG_INVALIDATE || index >= REG_REGION;
        p.reads_fault_record = index == REG_FAULT;
      end
      p.close();
      if (p.decision == PACKET_ACCEPTED && index >= REG_REGION)
        p.ignored = region_locked((index - REG_REGION) >> 2);
      if (p.ignored)
        p.what = {p.what, ", region locked"};
      if (p.decision == PACKET_ACCEPTED)
        apply_packet(index, data);
      return p;
    endfunction

    function bit region_locked(int r);
      return region_attr[r][REGION_L];
    endfunction

    function void apply_packet(bit [8:0] index, bit [31:0] data);
      int r;
      case (index)
        REG_ROOT: begin
          root = data;
          asid = data[30:22];
        end
        REG_INVALIDATE: forget_entries();
        REG_FAULT:      ;
        default: begin
          r = (index - REG_REGION) >> 2;
          // A locked region keeps its registers until rst_n, and the write still sweeps.
          if (!region_locked(r))
            case (index[1:0])
              2'd0:    region_base[r] = data;
              2'd1:    region_limit[r] = data;
              default: region_attr[r] = data[7:0];
            endcase
          forget_entries();
        end
      endcase
    endfunction

    // fault record
    function void note_faults(fault_note notes[$]);
      if (record_held || notes.size() == 0)
        return;
      record_held = 1'b1;
      record = notes;
    endfunction

    // The answer to a FAULT packet, which clears the record. The address bits above 31, attribute
    // bits 3:2, and all but attribute bit 0 when no record is held have no defined value and are not compared.
    function void add_fault_answer(prediction p);
      outcome_t outcome;
      p.outcomes.delete();
      outcome.value = '0;
      outcome.care = '0;
      outcome.care.fault = 1'b1;
      outcome.care.cause = '1;
      outcome.care.attr[0] = 1'b1;
      if (!record_held)
        p.add(outcome);
      foreach (record[i]) begin
        outcome.care.paddr[31:0] = '1;
        outcome.care.attr[1] = 1'b1;
        outcome.care.attr[7:4] = '1;
        outcome.value.paddr[31:0] = record[i].vaddr;
        outcome.value.attr[0] = 1'b1;
        outcome.value.attr[1] = record[i].port == PORT_LOAD_STORE;
        outcome.value.attr[7:4] = record[i].cause;
        p.add(outcome);
      end
      p.close();
      record_held = 1'b0;
      record.delete();
    endfunction
  endclass

endpackage
