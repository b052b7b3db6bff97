// Page-table walker with one walk slot per port. A miss waits for the other
// slot's walk of the same page, replays at once when a fill may have landed
// after its SRAM read, or starts a walk. The walk reads the walk cache and then
// region-checked descriptors through the AXI bridge, and checks the final page
// with its first and last byte, plus the access address when no single region
// decides for all of it. It fills the TLB when it can and always answers its
// own request.
module mmu_walker
  import mmu_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // configuration
  input  logic [21:0]      root_ppn,
  input  logic [8:0]       current_asid,
  input  logic             walk_cache_enable,

  // misses
  input  logic             miss_event,
  input  logic             miss_port,
  input  logic [3:0]       miss_empty,
  input  request_t         miss_request,
  input  logic             miss_identity,
  input  logic             miss_machine,
  input  logic [3:0]       recent_fill_valid,
  input  logic [3:0][7:0]  recent_fill_set,

  // answers
  output logic [1:0]       answer_valid,
  output response_t [1:0]  answer,
  output logic [1:0][31:0] answer_vaddr,
  output logic [1:0]       resume,

  // TLB fill
  output logic [1:0]       fill_request,
  input  logic [1:0]       fill_grant,
  output tlb_tag_t [1:0]   fill_tag,
  output tlb_data_t [1:0]  fill_data,
  output logic [1:0][3:0]  fill_empty,
  output logic [1:0][7:0]  fill_set,
  input  logic [1:0]       tlb_fill_way,

  // walk cache
  output logic             cache_lookup_valid,
  output logic             cache_lookup_owner,
  output logic [7:0]       cache_lookup_index,
  output logic [1:0]       cache_lookup_vpn_high,
  output logic [8:0]       cache_lookup_asid,
  output logic             cache_fill_valid,
  output logic [7:0]       cache_fill_index,
  output logic             cache_fill_way,
  output walk_entry_t      cache_fill_entry,
  input  logic             cache_result_valid,
  input  logic             cache_result_owner,
  input  logic             cache_result_hit,
  input  logic [21:0]      cache_result_ppn,
  input  logic             cache_result_victim,

  // region unit
  output logic             check_valid,
  output logic [33:0]      check_address,
  output logic [1:0]       check_privilege,
  output logic [1:0]       check_operation,
  input  logic             result_valid,
  input  logic [NUM_REGIONS-1:0] result_above_base,
  input  logic [NUM_REGIONS-1:0] result_below_limit,
  input  logic [2:0]       result_permission,
  input  logic [1:0]       result_mtype,
  input  logic             result_allow,

  // AXI bridge
  output logic             request_valid,
  input  logic             request_ready,
  output logic [33:0]      request_address,
  output logic             request_id,
  input  logic             response_valid,
  input  logic             response_id,
  input  logic [31:0]      response_data,
  input  logic             response_error,
  input  logic             axi_side_in_reset,

  output logic             busy
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_CACHE_READ,
    WALK_CACHE_WAIT,
    WALK_FETCH_CHECK,
    WALK_FETCH_CHECK_WAIT,
    WALK_FETCH_SEND,
    WALK_FETCH_WAIT,
    WALK_DESCRIPTOR,
    WALK_CACHE_FILL,
    WALK_PAGE_FIRST,
    WALK_PAGE_LAST,
    WALK_PAGE_WAIT,
    WALK_ACCESS_CHECK,
    WALK_ACCESS_WAIT,
    WALK_FILL,
    WALK_ANSWER
  } walk_state_t;

  // region check kinds
  typedef enum logic [1:0] {
    CHECK_FETCH,
    CHECK_FIRST,
    CHECK_LAST,
    CHECK_ACCESS
  } check_kind_t;

  // descriptor bits
  localparam int PTE_VALID = 0;
  localparam int PTE_READ = 1;
  localparam int PTE_WRITE = 2;
  localparam int PTE_EXECUTE = 3;
  localparam int PTE_USER = 4;
  localparam int PTE_GLOBAL = 5;
  localparam int PTE_ACCESSED = 6;
  localparam int PTE_DIRTY = 7;

  typedef struct packed {
    request_t         request;
    logic             identity;
    logic             machine;
    logic [3:0]       empty_ways;
    logic             cache_victim;
    logic             second_level;
    logic             megapage;
    logic [21:0]      page_number;
    logic [7:0]       pte;
    logic             page_denied;
    logic             fault;
    logic [3:0]       fault_cause;
    logic [NUM_REGIONS-1:0] first_above;
    logic [NUM_REGIONS-1:0] first_below;
    logic [2:0]       region_permission;
    logic [1:0]       memory_type;
    logic             region_allow;
  } slot_t;

  walk_state_t [1:0] state;
  slot_t [1:0]       slot;
  logic [1:0]        waiting;
  logic [1:0]        start;
  logic [1:0]        release_now;
  logic [1:0]        cache_want;
  logic [1:0]        cache_grant;
  logic [1:0]        check_want;
  logic [1:0]        check_grant;
  logic [1:0]        fetch_want;
  logic [1:0]        fetch_grant;
  logic [1:0][33:0]  descriptor_address;
  logic [1:0][33:0]  slot_check_address;
  check_kind_t [1:0] slot_check_kind;
  logic              check_owner;
  check_kind_t       check_kind;
  logic              check_ahead_valid;
  logic              check_ahead_owner;
  check_kind_t       check_ahead_kind;
  logic              check_result_valid;
  logic              check_result_owner;
  check_kind_t       check_result_kind;

  // miss decision
  logic       same_page;
  logic       recent_fill;
  logic       wait_other;
  logic [1:0] slot_same_page;

  // both slots compared at once, the missing port picks the other one
  for (genvar index = 0; index < 2; index++) begin : page_compare
    assign slot_same_page[index] = state[index] != WALK_IDLE
                                && slot[index].request.vaddr[31:12] == miss_request.vaddr[31:12]
                                && slot[index].identity == miss_identity
                                && (miss_identity ? slot[index].machine == miss_machine
                                                  : slot[index].request.asid == miss_request.asid);
  end

  assign same_page = miss_port ? slot_same_page[0] : slot_same_page[1];

  always_comb begin
    recent_fill = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (recent_fill_valid[entry] && recent_fill_set[entry] == miss_request.vaddr[19:12]) begin
        recent_fill = 1'b1;
      end
    end
  end

  // a walk of the same page that answers now has written or claimed its fill
  assign wait_other = miss_event && same_page && !answer_valid[!miss_port];

  always_comb begin
    start = 2'b00;
    release_now = 2'b00;
    if (miss_event && !wait_other) begin
      if (same_page || recent_fill) begin
        release_now[miss_port] = 1'b1;
      end else begin
        start[miss_port] = 1'b1;
      end
    end
  end

  // shared resources, fetch slot first
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      cache_want[index] = state[index] == WALK_CACHE_READ || state[index] == WALK_CACHE_FILL;
      check_want[index] = state[index] == WALK_FETCH_CHECK || state[index] == WALK_PAGE_FIRST
                       || state[index] == WALK_PAGE_LAST || state[index] == WALK_ACCESS_CHECK;
      fetch_want[index] = state[index] == WALK_FETCH_SEND && !axi_side_in_reset;
    end
  end

  assign cache_grant = {cache_want[1] && !cache_want[0], cache_want[0]};
  assign check_grant = {check_want[1] && !check_want[0], check_want[0]};
  assign fetch_grant = {fetch_want[1] && !fetch_want[0], fetch_want[0]};

  // walk cache access
  logic cache_slot;

  assign cache_slot = cache_grant[1];
  assign cache_lookup_valid = cache_grant != 2'b00 && state[cache_slot] == WALK_CACHE_READ;
  assign cache_fill_valid = cache_grant != 2'b00 && state[cache_slot] == WALK_CACHE_FILL;
  assign cache_lookup_owner = cache_slot;
  assign cache_lookup_index = slot[cache_slot].request.vaddr[29:22];
  assign cache_lookup_vpn_high = slot[cache_slot].request.vaddr[31:30];
  assign cache_lookup_asid = slot[cache_slot].request.asid;
  assign cache_fill_index = slot[cache_slot].request.vaddr[29:22];
  assign cache_fill_way = slot[cache_slot].cache_victim;
  assign cache_fill_entry.valid = 1'b1;
  assign cache_fill_entry.vpn_high = slot[cache_slot].request.vaddr[31:30];
  assign cache_fill_entry.asid = slot[cache_slot].request.asid;
  assign cache_fill_entry.ppn = slot[cache_slot].page_number;

  // region check, result two cycles later
  assign check_owner = check_grant[1];
  assign check_valid = check_grant != 2'b00;
  assign check_address = slot_check_address[check_owner];
  assign check_kind = slot_check_kind[check_owner];
  assign check_privilege = check_kind == CHECK_FETCH ? PRIVILEGE_SUPERVISOR : slot[check_owner].request.privilege;
  assign check_operation = check_kind == CHECK_FETCH ? OPERATION_READ : slot[check_owner].request.operation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ahead_valid <= 1'b0;
      check_result_valid <= 1'b0;
    end else begin
      check_ahead_valid <= check_valid;
      check_result_valid <= check_ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_ahead_owner <= check_owner;
    check_ahead_kind <= check_kind;
    check_result_owner <= check_ahead_owner;
    check_result_kind <= check_ahead_kind;
  end

  // descriptor read
  logic fetch_slot;

  assign fetch_slot = fetch_grant[1];
  assign request_valid = fetch_grant != 2'b00;
  assign request_address = descriptor_address[fetch_slot];
  assign request_id = fetch_slot;

  // walk slots
  for (genvar index = 0; index < 2; index++) begin : walk_slot
    walk_state_t state_next;
    slot_t       slot_next;
    slot_t       slot_register;
    logic        slot_clock;
    logic        check_here;
    logic        cache_here;
    logic        response_here;
    logic        fill_here;
    logic        descriptor_wait;
    logic        pte_leaf;
    logic        pte_invalid;
    logic [NUM_REGIONS-1:0] overlap;
    logic [NUM_REGIONS-1:0] contain;
    logic [NUM_REGIONS-1:0] lowest_overlap;
    logic        fillable;
    logic        leaf_ok;
    logic        write_dirty;
    request_t    request;

    assign request = slot[index].request;
    assign check_here = check_result_valid && result_valid && check_result_owner == index[0];
    assign cache_here = cache_result_valid && cache_result_owner == index[0];
    assign response_here = response_valid && response_id == index[0];
    assign fill_here = recent_fill_valid[1] && recent_fill_set[1] == request.vaddr[19:12];

    assign descriptor_address[index] = {slot[index].page_number,
                                        slot[index].second_level ? request.vaddr[21:12] : request.vaddr[31:22],
                                        2'b00};

    always_comb begin
      case (state[index])
        WALK_PAGE_FIRST: begin
          slot_check_address[index] = {slot[index].page_number, 12'h000};
          slot_check_kind[index] = CHECK_FIRST;
        end
        WALK_PAGE_LAST: begin
          slot_check_address[index] = {slot[index].page_number, 12'hfff};
          slot_check_kind[index] = CHECK_LAST;
        end
        WALK_ACCESS_CHECK: begin
          slot_check_address[index] = {slot[index].page_number, request.vaddr[11:0]};
          slot_check_kind[index] = CHECK_ACCESS;
        end
        default: begin
          slot_check_address[index] = descriptor_address[index];
          slot_check_kind[index] = CHECK_FETCH;
        end
      endcase
    end

    // descriptor decode
    // Sv32 reserves D, A and U in a pointer, so a pointer with any of them set ends the walk with a page fault.
    assign pte_invalid = !slot[index].pte[PTE_VALID]
                      || (slot[index].pte[PTE_WRITE] && !slot[index].pte[PTE_READ])
                      || (!pte_leaf && (slot[index].pte[PTE_DIRTY] || slot[index].pte[PTE_ACCESSED] || slot[index].pte[PTE_USER]));
    assign pte_leaf = slot[index].pte[PTE_READ] || slot[index].pte[PTE_EXECUTE];
    assign write_dirty = request.operation != OPERATION_WRITE || slot[index].pte[PTE_DIRTY];
    assign leaf_ok = page_allowed({slot[index].pte[PTE_EXECUTE], slot[index].pte[PTE_WRITE], slot[index].pte[PTE_READ]},
                                  slot[index].pte[PTE_USER], request)
                  && write_dirty;

    // page check from the first and last byte
    assign overlap = slot[index].first_below & result_above_base;
    assign contain = slot[index].first_above & result_below_limit;
    assign lowest_overlap = overlap & (~overlap + 1'b1);
    assign fillable = overlap == '0 || (lowest_overlap & contain) != '0;

    always_comb begin
      state_next = state[index];
      slot_next = slot[index];

      // a fill of the other walk takes one of the ways this one saw empty
      if (fill_here) begin
        slot_next.empty_ways[tlb_fill_way] = 1'b0;
      end

      // first byte result may arrive while the last is still waiting for its grant
      if (check_here && check_result_kind == CHECK_FIRST) begin
        slot_next.first_above = result_above_base;
        slot_next.first_below = result_below_limit;
        slot_next.region_permission = result_permission;
        slot_next.memory_type = result_mtype;
        slot_next.region_allow = result_allow;
      end

      case (state[index])
        WALK_IDLE: begin
          if (start[index]) begin
            slot_next = '0;
            slot_next.request = miss_request;
            slot_next.identity = miss_identity;
            slot_next.machine = miss_machine;
            slot_next.empty_ways = miss_empty;
            slot_next.page_number = {2'b00, miss_request.vaddr[31:12]};
            if (miss_identity) begin
              state_next = WALK_PAGE_FIRST;
            end else if (miss_request.asid != current_asid) begin
              slot_next.fault = 1'b1;
              slot_next.fault_cause = page_cause(miss_request.operation);
              state_next = WALK_ANSWER;
            end else if (walk_cache_enable) begin
              state_next = WALK_CACHE_READ;
            end else begin
              slot_next.page_number = root_ppn;
              state_next = WALK_FETCH_CHECK;
            end
          end
        end

        WALK_CACHE_READ: begin
          if (cache_grant[index]) begin
            state_next = WALK_CACHE_WAIT;
          end
        end

        WALK_CACHE_WAIT: begin
          if (cache_here) begin
            slot_next.second_level = cache_result_hit;
            slot_next.page_number = cache_result_hit ? cache_result_ppn : root_ppn;
            slot_next.cache_victim = cache_result_victim;
            state_next = WALK_FETCH_CHECK;
          end
        end

        WALK_FETCH_CHECK: begin
          if (check_grant[index]) begin
            state_next = WALK_FETCH_CHECK_WAIT;
          end
        end

        WALK_FETCH_CHECK_WAIT: begin
          if (check_here) begin
            if (result_allow) begin
              state_next = WALK_FETCH_SEND;
            end else begin
              slot_next.fault = 1'b1;
              slot_next.fault_cause = access_cause(request.operation);
              state_next = WALK_ANSWER;
            end
          end
        end

        WALK_FETCH_SEND: begin
          if (axi_side_in_reset) begin
            slot_next.fault = 1'b1;
            slot_next.fault_cause = access_cause(request.operation);
            state_next = WALK_ANSWER;
          end else if (fetch_grant[index] && request_ready) begin
            state_next = WALK_FETCH_WAIT;
          end
        end

        WALK_FETCH_WAIT: begin
          if (axi_side_in_reset || (response_here && response_error)) begin
            slot_next.fault = 1'b1;
            slot_next.fault_cause = access_cause(request.operation);
            state_next = WALK_ANSWER;
          end else if (response_here) begin
            slot_next.page_number = response_data[31:10];
            slot_next.pte = response_data[7:0];
            state_next = WALK_DESCRIPTOR;
          end
        end

        WALK_DESCRIPTOR: begin
          if (pte_invalid) begin
            slot_next.fault = 1'b1;
            slot_next.fault_cause = page_cause(request.operation);
            state_next = WALK_ANSWER;
          end else if (!pte_leaf) begin
            if (slot[index].second_level) begin
              slot_next.fault = 1'b1;
              slot_next.fault_cause = page_cause(request.operation);
              state_next = WALK_ANSWER;
            end else begin
              slot_next.second_level = 1'b1;
              state_next = walk_cache_enable ? WALK_CACHE_FILL : WALK_FETCH_CHECK;
            end
          end else if ((!slot[index].second_level && slot[index].page_number[9:0] != 10'd0)
                       || !slot[index].pte[PTE_ACCESSED]) begin
            slot_next.fault = 1'b1;
            slot_next.fault_cause = page_cause(request.operation);
            state_next = WALK_ANSWER;
          end else begin
            if (!slot[index].second_level) begin
              slot_next.megapage = 1'b1;
              slot_next.page_number = {slot[index].page_number[21:10], request.vaddr[21:12]};
            end
            slot_next.page_denied = !leaf_ok;
            state_next = WALK_PAGE_FIRST;
          end
        end

        WALK_CACHE_FILL: begin
          if (cache_grant[index]) begin
            state_next = WALK_FETCH_CHECK;
          end
        end

        WALK_PAGE_FIRST: begin
          if (check_grant[index]) begin
            state_next = WALK_PAGE_LAST;
          end
        end

        WALK_PAGE_LAST: begin
          if (check_grant[index]) begin
            state_next = WALK_PAGE_WAIT;
          end
        end

        WALK_PAGE_WAIT: begin
          if (check_here && check_result_kind == CHECK_LAST) begin
            state_next = fillable ? WALK_FILL : WALK_ACCESS_CHECK;
          end
        end

        WALK_ACCESS_CHECK: begin
          if (check_grant[index]) begin
            state_next = WALK_ACCESS_WAIT;
          end
        end

        WALK_ACCESS_WAIT: begin
          if (check_here) begin
            slot_next.region_permission = result_permission;
            slot_next.memory_type = result_mtype;
            slot_next.region_allow = result_allow;
            state_next = WALK_ANSWER;
          end
        end

        WALK_FILL: begin
          if (fill_grant[index]) begin
            state_next = WALK_ANSWER;
          end
        end

        default: begin
          state_next = WALK_IDLE;
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[index] <= WALK_IDLE;
      end else begin
        state[index] <= state_next;
      end
    end

    // Slot registers clock only during a walk and stay put after it, because
    // the fill write reads them in the cycle after the answer. While the slot
    // waits for its descriptor nothing but these events can change it, so the
    // gate also stays shut for the rest of that wait.
    assign descriptor_wait = state[index] == WALK_FETCH_WAIT && !response_here && !axi_side_in_reset
                          && !fill_here && !check_here;

    mmu_clock_gate slot_gate (
      .clk        (clk),
      .enable     (start[index] || (state[index] != WALK_IDLE && !descriptor_wait)),
      .test_enable(test_enable),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_register <= slot_next;
    end

    assign slot[index] = slot_register;

    // wait for the other slot's walk of the same page
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[index] <= 1'b0;
      end else if (wait_other && miss_port == index[0]) begin
        waiting[index] <= 1'b1;
      end else if (answer_valid[1 - index]) begin
        waiting[index] <= 1'b0;
      end
    end

    assign resume[index] = answer_valid[index] || release_now[index]
                        || (waiting[index] && answer_valid[1 - index]);

    // answer
    logic page_read;
    logic page_write;
    logic page_execute;

    assign page_read = slot[index].identity || slot[index].pte[PTE_READ];
    assign page_write = slot[index].identity || (slot[index].pte[PTE_WRITE] && slot[index].pte[PTE_DIRTY]);
    assign page_execute = slot[index].identity || slot[index].pte[PTE_EXECUTE];

    assign answer_valid[index] = state[index] == WALK_ANSWER;
    assign answer_vaddr[index] = request.vaddr;

    always_comb begin
      answer[index] = '0;
      if (slot[index].fault) begin
        answer[index].fault = 1'b1;
        answer[index].cause = slot[index].fault_cause;
      end else if (slot[index].page_denied) begin
        answer[index].fault = 1'b1;
        answer[index].cause = page_cause(request.operation);
      end else if (!slot[index].region_allow) begin
        answer[index].fault = 1'b1;
        answer[index].cause = access_cause(request.operation);
      end else begin
        answer[index].paddr = {slot[index].page_number, request.vaddr[11:0]};
        answer[index].attr[ATTR_READ] = page_read && slot[index].region_permission[0];
        answer[index].attr[ATTR_WRITE] = page_write && slot[index].region_permission[1];
        answer[index].attr[ATTR_EXECUTE] = page_execute && slot[index].region_permission[2];
        answer[index].attr[ATTR_MEMORY_TYPE +: 2] = slot[index].memory_type;
        answer[index].attr[ATTR_GLOBAL] = !slot[index].identity && slot[index].pte[PTE_GLOBAL];
        answer[index].attr[ATTR_MEGAPAGE] = slot[index].megapage;
        answer[index].attr[ATTR_IDENTITY] = slot[index].identity;
      end
    end

    // TLB fill
    assign fill_request[index] = state[index] == WALK_FILL;
    assign fill_empty[index] = slot[index].empty_ways;
    assign fill_set[index] = request.vaddr[19:12];

    always_comb begin
      fill_tag[index] = '0;
      fill_tag[index].valid = 1'b1;
      fill_tag[index].identity = slot[index].identity;
      fill_tag[index].machine = slot[index].machine;
      fill_tag[index].global_page = !slot[index].identity && slot[index].pte[PTE_GLOBAL];
      fill_tag[index].megapage = slot[index].megapage;
      fill_tag[index].asid = slot[index].identity ? 9'd0 : request.asid;
      fill_tag[index].vpn_high = request.vaddr[31:20];
    end

    always_comb begin
      fill_data[index].ppn = slot[index].page_number;
      fill_data[index].page_read = page_read;
      fill_data[index].page_write = page_write;
      fill_data[index].page_execute = page_execute;
      fill_data[index].page_user = !slot[index].identity && slot[index].pte[PTE_USER];
      fill_data[index].region_read = slot[index].region_permission[0];
      fill_data[index].region_write = slot[index].region_permission[1];
      fill_data[index].region_execute = slot[index].region_permission[2];
      fill_data[index].memory_type = slot[index].memory_type;
    end
  end

  assign busy = state[0] != WALK_IDLE || state[1] != WALK_IDLE || waiting != 2'b00;

endmodule
