// Sv32 translation and region protection unit
module mmu
  import mmu_pkg::*;
#(
  parameter int NUM_REGIONS = 24
) (
  // clocks, resets and scan
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // fetch port
  input  logic        if_req_valid,
  output logic        if_req_ready,
  input  logic [31:0] if_req_vaddr,
  input  logic [8:0]  if_req_asid,
  input  logic [3:0]  if_req_type,
  output logic        if_rsp_valid,
  output logic [33:0] if_rsp_paddr,
  output logic [7:0]  if_rsp_attr,
  output logic        if_rsp_fault,
  output logic [3:0]  if_rsp_cause,

  // load/store port
  input  logic        ls_req_valid,
  output logic        ls_req_ready,
  input  logic [31:0] ls_req_vaddr,
  input  logic [8:0]  ls_req_asid,
  input  logic [3:0]  ls_req_type,
  output logic        ls_rsp_valid,
  output logic [33:0] ls_rsp_paddr,
  output logic [7:0]  ls_rsp_attr,
  output logic        ls_rsp_fault,
  output logic [3:0]  ls_rsp_cause,

  // descriptor reads
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [33:0] m_axi_araddr,
  output logic [0:0]  m_axi_arid,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [31:0] m_axi_rdata,
  input  logic [0:0]  m_axi_rid,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,

  output logic        fault_irq
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic axi_core_rst_n;

  mmu_reset_sync core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  mmu_reset_sync axi_reset (
    .clk      (axi_clk),
    .rst_n_in (axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_core_rst_n)
  );

  // ports
  request_t [1:0]  core_request;
  logic [1:0]      core_valid;
  logic [1:0]      ready;
  logic [1:0]      offered;
  logic [1:0]      hold_valid;
  request_t [1:0]  hold_request;
  logic [1:0]      hold_push;
  logic [1:0]      hold_deferred;
  logic [1:0]      hold_drop;
  logic [1:0][2:0] occupancy;
  logic [1:0]      pop;
  logic [1:0]      miss;
  logic [1:0]      resume;
  logic [1:0]      held;
  logic [1:0]      replay_pending;
  logic [1:0][2:0] replay_index;
  logic [1:0]      replay_claim;
  logic [1:0][2:0] read_index;
  request_t [1:0]  read_request;

  assign core_valid = {ls_req_valid, if_req_valid};
  assign core_request[0] = '{vaddr: if_req_vaddr, asid: if_req_asid, privilege: if_req_type[3:2], operation: if_req_type[1:0]};
  assign core_request[1] = '{vaddr: ls_req_vaddr, asid: ls_req_asid, privilege: ls_req_type[3:2], operation: ls_req_type[1:0]};
  assign if_req_ready = ready[0];
  assign ls_req_ready = ready[1];
  assign hold_drop[0] = 1'b0;

  for (genvar port = 0; port < 2; port++) begin : request_port
    mmu_port port_unit (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en),
      .request_valid (core_valid[port]),
      .request       (core_request[port]),
      .ready         (ready[port]),
      .offered       (offered[port]),
      .hold_valid    (hold_valid[port]),
      .hold_request  (hold_request[port]),
      .hold_push     (hold_push[port]),
      .hold_deferred (hold_deferred[port]),
      .hold_drop     (hold_drop[port]),
      .occupancy     (occupancy[port]),
      .pop           (pop[port]),
      .miss          (miss[port]),
      .resume        (resume[port]),
      .held          (held[port]),
      .replay_pending(replay_pending[port]),
      .replay_index  (replay_index[port]),
      .replay_claim  (replay_claim[port]),
      .read_index    (read_index[port]),
      .read_request  (read_request[port])
    );
  end

  // configuration
  logic            packet_waiting;
  logic            config_busy;
  logic            sweep_active;
  logic [7:0]      sweep_index;
  logic            root_mode;
  logic [21:0]     root_ppn;
  logic [8:0]      current_asid;
  logic            walk_cache_enable;
  logic            region_write;
  logic [4:0]      region_number;
  logic [1:0]      region_field;
  logic [31:0]     region_data;
  logic            config_answer_valid;
  response_t       config_answer;
  logic [1:0]      fault_event;
  logic [1:0][3:0] fault_cause;
  logic [1:0][31:0] fault_vaddr;
  logic            walker_busy;
  logic            claims_busy;
  logic            pipeline_busy;

  mmu_config #(
    .NUM_REGIONS(NUM_REGIONS)
  ) config_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .hold_valid      (hold_valid[1]),
    .hold_request    (hold_request[1]),
    .packet_waiting  (packet_waiting),
    .hold_drop       (hold_drop[1]),
    .occupancy       (occupancy),
    .walker_busy     (walker_busy),
    .claims_busy     (claims_busy),
    .pipeline_busy   (pipeline_busy),
    .config_busy     (config_busy),
    .sweep_active    (sweep_active),
    .sweep_index     (sweep_index),
    .root_mode       (root_mode),
    .root_ppn        (root_ppn),
    .current_asid    (current_asid),
    .walk_cache_enable(walk_cache_enable),
    .region_write    (region_write),
    .region_number   (region_number),
    .region_field    (region_field),
    .region_data     (region_data),
    .answer_valid    (config_answer_valid),
    .answer          (config_answer),
    .fault_event     (fault_event),
    .fault_cause     (fault_cause),
    .fault_vaddr     (fault_vaddr),
    .fault_irq       (fault_irq)
  );

  // slot arbitration
  logic [1:0]      fill_request;
  logic [1:0]      fill_grant;
  tlb_tag_t [1:0]  fill_tag;
  tlb_data_t [1:0] fill_data;
  logic [1:0][3:0] fill_empty;
  logic [1:0][7:0] fill_set;
  logic [3:0]      recent_fill_valid;
  logic [3:0][7:0] recent_fill_set;
  logic            access_read;
  logic            access_fill;
  logic            access_sweep;
  logic [7:0]      access_index;
  logic [3:0]      access_empty;
  tlb_tag_t        access_tag;
  tlb_data_t       access_data;
  logic            lookup_valid;
  logic            lookup_port;
  request_t        lookup_request;
  logic            lookup_identity;
  logic            lookup_machine;
  logic            lookup_immediate;

  mmu_arbiter arbiter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .ready            (ready),
    .offered          (offered),
    .hold_valid       (hold_valid),
    .hold_request     (hold_request),
    .hold_push        (hold_push),
    .hold_deferred    (hold_deferred),
    .occupancy        (occupancy),
    .held             (held),
    .resume           (resume),
    .replay_pending   (replay_pending),
    .replay_index     (replay_index),
    .replay_claim     (replay_claim),
    .read_index       (read_index),
    .read_request     (read_request),
    .packet_waiting   (packet_waiting),
    .config_busy      (config_busy),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .root_mode        (root_mode),
    .fill_request     (fill_request),
    .fill_grant       (fill_grant),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .fill_empty       (fill_empty),
    .fill_set         (fill_set),
    .recent_fill_valid(recent_fill_valid),
    .recent_fill_set  (recent_fill_set),
    .access_read      (access_read),
    .access_fill      (access_fill),
    .access_sweep     (access_sweep),
    .access_index     (access_index),
    .access_empty     (access_empty),
    .access_tag       (access_tag),
    .access_data      (access_data),
    .lookup_valid     (lookup_valid),
    .lookup_port      (lookup_port),
    .lookup_request   (lookup_request),
    .lookup_identity  (lookup_identity),
    .lookup_machine   (lookup_machine),
    .lookup_immediate (lookup_immediate),
    .claims_busy      (claims_busy)
  );

  // TLB
  logic      stage_valid;
  logic      stage_port;
  request_t  stage_request;
  logic      stage_identity;
  logic      stage_machine;
  logic      stage_immediate;
  logic      hit;
  tlb_tag_t  hit_tag;
  tlb_data_t hit_data;
  logic [3:0] empty_ways;
  logic [1:0] tlb_fill_way;

  mmu_tlb tlb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .held            (held),
    .access_read     (access_read),
    .access_fill     (access_fill),
    .access_sweep    (access_sweep),
    .access_index    (access_index),
    .access_empty    (access_empty),
    .access_tag      (access_tag),
    .access_data     (access_data),
    .lookup_valid    (lookup_valid),
    .lookup_port     (lookup_port),
    .lookup_request  (lookup_request),
    .lookup_identity (lookup_identity),
    .lookup_machine  (lookup_machine),
    .lookup_immediate(lookup_immediate),
    .stage_valid     (stage_valid),
    .stage_port      (stage_port),
    .stage_request   (stage_request),
    .stage_identity  (stage_identity),
    .stage_machine   (stage_machine),
    .stage_immediate (stage_immediate),
    .hit             (hit),
    .hit_tag         (hit_tag),
    .hit_data        (hit_data),
    .empty_ways      (empty_ways),
    .fill_way        (tlb_fill_way),
    .pipeline_busy   (pipeline_busy)
  );

  // responses
  logic [1:0]       answer_valid;
  response_t [1:0]  answer;
  logic [1:0][31:0] answer_vaddr;
  logic [1:0]       response_valid;
  response_t [1:0]  response;
  logic             miss_event;
  logic             miss_port;
  logic [3:0]       miss_empty;
  request_t         miss_request;
  logic             miss_identity;
  logic             miss_machine;

  mmu_respond respond (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .held               (held),
    .stage_valid        (stage_valid),
    .stage_port         (stage_port),
    .stage_request      (stage_request),
    .stage_identity     (stage_identity),
    .stage_machine      (stage_machine),
    .stage_immediate    (stage_immediate),
    .hit                (hit),
    .hit_tag            (hit_tag),
    .hit_data           (hit_data),
    .empty_ways         (empty_ways),
    .answer_valid       (answer_valid),
    .answer             (answer),
    .answer_vaddr       (answer_vaddr),
    .config_answer_valid(config_answer_valid),
    .config_answer      (config_answer),
    .response_valid     (response_valid),
    .response           (response),
    .pop                (pop),
    .miss               (miss),
    .miss_event         (miss_event),
    .miss_port          (miss_port),
    .miss_empty         (miss_empty),
    .miss_request       (miss_request),
    .miss_identity      (miss_identity),
    .miss_machine       (miss_machine),
    .fault_event        (fault_event),
    .fault_cause        (fault_cause),
    .fault_vaddr        (fault_vaddr)
  );

  assign if_rsp_valid = response_valid[0];
  assign if_rsp_paddr = response[0].paddr;
  assign if_rsp_attr = response[0].attr;
  assign if_rsp_fault = response[0].fault;
  assign if_rsp_cause = response[0].cause;
  assign ls_rsp_valid = response_valid[1];
  assign ls_rsp_paddr = response[1].paddr;
  assign ls_rsp_attr = response[1].attr;
  assign ls_rsp_fault = response[1].fault;
  assign ls_rsp_cause = response[1].cause;

  // walker
  logic             cache_lookup_valid;
  logic             cache_lookup_owner;
  logic [7:0]       cache_lookup_index;
  logic [1:0]       cache_lookup_vpn_high;
  logic [8:0]       cache_lookup_asid;
  logic             cache_fill_valid;
  logic [7:0]       cache_fill_index;
  logic             cache_fill_way;
  walk_entry_t      cache_fill_entry;
  logic             cache_result_valid;
  logic             cache_result_owner;
  logic             cache_result_hit;
  logic [21:0]      cache_result_ppn;
  logic             cache_result_victim;
  logic             check_valid;
  logic [33:0]      check_address;
  logic [1:0]       check_privilege;
  logic [1:0]       check_operation;
  logic             result_valid;
  logic [NUM_REGIONS-1:0] result_above_base;
  logic [NUM_REGIONS-1:0] result_below_limit;
  logic [2:0]       result_permission;
  logic [1:0]       result_mtype;
  logic             result_allow;
  logic             descriptor_valid;
  logic             descriptor_ready;
  logic [33:0]      descriptor_address;
  logic             descriptor_id;
  logic             descriptor_response_valid;
  logic             descriptor_response_id;
  logic [31:0]      descriptor_data;
  logic             descriptor_error;
  logic             axi_side_in_reset;

  mmu_walker #(
    .NUM_REGIONS(NUM_REGIONS)
  ) walker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .root_ppn             (root_ppn),
    .current_asid         (current_asid),
    .walk_cache_enable    (walk_cache_enable),
    .miss_event           (miss_event),
    .miss_port            (miss_port),
    .miss_empty           (miss_empty),
    .miss_request         (miss_request),
    .miss_identity        (miss_identity),
    .miss_machine         (miss_machine),
    .recent_fill_valid    (recent_fill_valid),
    .recent_fill_set      (recent_fill_set),
    .answer_valid         (answer_valid),
    .answer               (answer),
    .answer_vaddr         (answer_vaddr),
    .resume               (resume),
    .fill_request         (fill_request),
    .fill_grant           (fill_grant),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .fill_empty           (fill_empty),
    .tlb_fill_way         (tlb_fill_way),
    .fill_set             (fill_set),
    .cache_lookup_valid   (cache_lookup_valid),
    .cache_lookup_owner   (cache_lookup_owner),
    .cache_lookup_index   (cache_lookup_index),
    .cache_lookup_vpn_high(cache_lookup_vpn_high),
    .cache_lookup_asid    (cache_lookup_asid),
    .cache_fill_valid     (cache_fill_valid),
    .cache_fill_index     (cache_fill_index),
    .cache_fill_way       (cache_fill_way),
    .cache_fill_entry     (cache_fill_entry),
    .cache_result_valid   (cache_result_valid),
    .cache_result_owner   (cache_result_owner),
    .cache_result_hit     (cache_result_hit),
    .cache_result_ppn     (cache_result_ppn),
    .cache_result_victim  (cache_result_victim),
    .check_valid          (check_valid),
    .check_address        (check_address),
    .check_privilege      (check_privilege),
    .check_operation      (check_operation),
    .result_valid         (result_valid),
    .result_above_base    (result_above_base),
    .result_below_limit   (result_below_limit),
    .result_permission    (result_permission),
    .result_mtype         (result_mtype),
    .result_allow         (result_allow),
    .request_valid        (descriptor_valid),
    .request_ready        (descriptor_ready),
    .request_address      (descriptor_address),
    .request_id           (descriptor_id),
    .response_valid       (descriptor_response_valid),
    .response_id          (descriptor_response_id),
    .response_data        (descriptor_data),
    .response_error       (descriptor_error),
    .axi_side_in_reset    (axi_side_in_reset),
    .busy                 (walker_busy)
  );

  mmu_walk_cache walk_cache (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .lookup_valid   (cache_lookup_valid),
    .lookup_owner   (cache_lookup_owner),
    .lookup_index   (cache_lookup_index),
    .lookup_vpn_high(cache_lookup_vpn_high),
    .lookup_asid    (cache_lookup_asid),
    .fill_valid     (cache_fill_valid),
    .fill_index     (cache_fill_index),
    .fill_way       (cache_fill_way),
    .fill_entry     (cache_fill_entry),
    .sweep_valid    (sweep_active),
    .sweep_index    (sweep_index),
    .result_valid   (cache_result_valid),
    .result_owner   (cache_result_owner),
    .result_hit     (cache_result_hit),
    .result_ppn     (cache_result_ppn),
    .result_victim  (cache_result_victim)
  );

  mmu_region #(
    .NUM_REGIONS(NUM_REGIONS)
  ) region_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .config_valid      (region_write),
    .config_region     (region_number),
    .config_field      (region_field),
    .config_data       (region_data),
    .check_valid       (check_valid),
    .check_address     (check_address),
    .check_privilege   (check_privilege),
    .check_operation   (check_operation),
    .result_valid      (result_valid),
    .result_above_base (result_above_base),
    .result_below_limit(result_below_limit),
    .result_permission (result_permission),
    .result_mtype      (result_mtype),
    .result_allow      (result_allow)
  );

  mmu_axi_bridge axi_bridge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_core_rst_n),
    .test_mode        (test_mode),
    .test_enable      (scan_en),
    .request_valid    (descriptor_valid),
    .request_ready    (descriptor_ready),
    .request_address  (descriptor_address),
    .request_id       (descriptor_id),
    .response_valid   (descriptor_response_valid),
    .response_id      (descriptor_response_id),
    .response_data    (descriptor_data),
    .response_error   (descriptor_error),
    .axi_side_in_reset(axi_side_in_reset),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arid       (m_axi_arid),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast)
  );

endmodule
