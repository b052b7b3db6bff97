// Response stage: checks a hit against the page and region permissions and
// loads the response register of its port, which the walker's and the
// configuration answers also load. A port is held from its miss until its walk
// answers, so no two of them meet on one port. The miss itself is handed to the
// walker one cycle later.
module mmu_respond
  import mmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [1:0]      held,

  // compare stage
  input  logic            stage_valid,
  input  logic            stage_port,
  input  request_t        stage_request,
  input  logic            stage_identity,
  input  logic            stage_machine,
  input  logic            stage_immediate,
  input  logic            hit,
  input  tlb_tag_t        hit_tag,
  input  tlb_data_t       hit_data,
  input  logic [3:0]      empty_ways,

  // other answers
  input  logic [1:0]      answer_valid,
  input  response_t [1:0] answer,
  input  logic [1:0][31:0] answer_vaddr,
  input  logic            config_answer_valid,
  input  response_t       config_answer,

  // response registers
  output logic [1:0]      response_valid,
  output response_t [1:0] response,

  // buffer and walker
  output logic [1:0]      pop,
  output logic [1:0]      miss,
  output logic            miss_event,
  output logic            miss_port,
  output logic [3:0]      miss_empty,
  output request_t        miss_request,
  output logic            miss_identity,
  output logic            miss_machine,

  // fault record
  output logic [1:0]      fault_event,
  output logic [1:0][3:0] fault_cause,
  output logic [1:0][31:0] fault_vaddr
);

  logic      live;
  logic      page_ok;
  logic      region_ok;
  logic      lookup_fault;
  logic      lookup_respond;
  logic      refused_packet;
  response_t lookup_response;
  logic [2:0] page_permission;
  logic [2:0] region_permission;
  logic      miss_clock;

  // lookups behind a miss of their own port are dropped and replayed later
  assign live = stage_valid && !held[stage_port];

  // permission check of the hit
  assign page_permission = {hit_data.page_execute, hit_data.page_write, hit_data.page_read};
  assign region_permission = {hit_data.region_execute, hit_data.region_write, hit_data.region_read};
  assign page_ok = stage_identity || page_allowed(page_permission, hit_data.page_user, stage_request);
  assign region_ok = operation_allowed(region_permission, stage_request.operation);

  always_comb begin
    lookup_response = '0;
    if (stage_immediate) begin
      lookup_response.fault = 1'b1;
      lookup_response.cause = access_cause(stage_request.operation);
      if (stage_port == PORT_FETCH && stage_request.operation == OPERATION_CONFIG) begin
        lookup_response.cause = CAUSE_FETCH_ACCESS;
      end
    end else if (!page_ok) begin
      lookup_response.fault = 1'b1;
      lookup_response.cause = page_cause(stage_request.operation);
    end else if (!region_ok) begin
      lookup_response.fault = 1'b1;
      lookup_response.cause = access_cause(stage_request.operation);
    end else begin
      lookup_response.paddr = {hit_data.ppn, stage_request.vaddr[11:0]};
      lookup_response.attr[ATTR_READ] = hit_data.page_read && hit_data.region_read;
      lookup_response.attr[ATTR_WRITE] = hit_data.page_write && hit_data.region_write;
      lookup_response.attr[ATTR_EXECUTE] = hit_data.page_execute && hit_data.region_execute;
      lookup_response.attr[ATTR_MEMORY_TYPE +: 2] = hit_data.memory_type;
      lookup_response.attr[ATTR_GLOBAL] = hit_tag.global_page;
      lookup_response.attr[ATTR_MEGAPAGE] = hit_tag.megapage;
      lookup_response.attr[ATTR_IDENTITY] = hit_tag.identity;
    end
  end

  assign lookup_respond = live && (stage_immediate || hit);
  assign lookup_fault = lookup_response.fault;
  assign refused_packet = stage_immediate && stage_request.operation == OPERATION_CONFIG;

  // response registers, zero outside a response
  for (genvar port = 0; port < 2; port++) begin : response_register
    logic      from_lookup;
    logic      from_config;
    logic      next_valid;
    response_t next_response;

    assign from_lookup = lookup_respond && stage_port == port;
    if (port == 1) begin : config_source
      assign from_config = config_answer_valid;
    end else begin : no_config_source
      assign from_config = 1'b0;
    end

    assign next_valid = from_lookup || answer_valid[port] || from_config;

    always_comb begin
      if (from_lookup) begin
        next_response = lookup_response;
      end else if (answer_valid[port]) begin
        next_response = answer[port];
      end else if (from_config) begin
        next_response = config_answer;
      end else begin
        next_response = '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        response_valid[port] <= 1'b0;
      end else begin
        response_valid[port] <= next_valid;
      end
    end

    // The register is zero whenever its valid is low, so it only needs a clock
    // when a response may load it and in the cycle after one, which clears it.
    // The stage's own valid stands in for the hit, which comes too late for the gate.
    logic response_clock;

    mmu_clock_gate response_gate (
      .clk        (clk),
      .enable     ((stage_valid && stage_port == port) || answer_valid[port] || from_config
                   || response_valid[port]),
      .test_enable(test_enable),
      .gated_clk  (response_clock)
    );

    always_ff @(posedge response_clock or negedge rst_n) begin
      if (!rst_n) begin
        response[port] <= '0;
      end else begin
        response[port] <= next_response;
      end
    end

    assign pop[port] = from_lookup || answer_valid[port];
    assign miss[port] = live && !stage_immediate && !hit && stage_port == port;

    // faults for the record, refused packets aside
    assign fault_event[port] = (from_lookup && lookup_fault && !refused_packet)
                            || (answer_valid[port] && answer[port].fault);
    // selected by the early walker answer rather than the late hit
    assign fault_cause[port] = answer_valid[port] ? answer[port].cause : lookup_response.cause;
    assign fault_vaddr[port] = answer_valid[port] ? answer_vaddr[port] : stage_request.vaddr;
  end

  // miss handed to the walker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_event <= 1'b0;
      miss_port <= 1'b0;
      miss_empty <= 4'd0;
    end else begin
      miss_event <= miss != 2'b00;
      miss_port <= miss[1];
      miss_empty <= empty_ways;
    end
  end

  // the request of the compare stage, kept for the walker whenever one is there
  mmu_clock_gate miss_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(test_enable),
    .gated_clk  (miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_request <= stage_request;
    miss_identity <= stage_identity;
    miss_machine <= stage_machine;
  end

endmodule
