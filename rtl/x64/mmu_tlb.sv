// Combined TLB of the wide-memory derivative: 4 ways of 256 sets, each way one
// 256x64 SRAM with the tag in bits 31:0 and the data in bits 63:32, so that each
// half's read pins lie over its own capture flops. The pipeline is the base's, and
// each way's capture registers have a clock gate of their own, so that the tree can
// part each SRAM from the rest of the block together with its capture flops.
module mmu_tlb
  import mmu_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      test_enable,
  input  logic [1:0] held,

  // access in the slot cycle
  input  logic      access_read,
  input  logic      access_fill,
  input  logic      access_sweep,
  input  logic [7:0] access_index,
  input  logic [3:0] access_empty,
  input  tlb_tag_t  access_tag,
  input  tlb_data_t access_data,

  // lookup entering the pipeline
  input  logic      lookup_valid,
  input  logic      lookup_port,
  input  request_t  lookup_request,
  input  logic      lookup_identity,
  input  logic      lookup_machine,
  input  logic      lookup_immediate,

  // compare stage
  output logic      stage_valid,
  output logic      stage_port,
  output request_t  stage_request,
  output logic      stage_identity,
  output logic      stage_machine,
  output logic      stage_immediate,
  output logic      hit,
  output tlb_tag_t  hit_tag,
  output tlb_data_t hit_data,
  output logic [3:0] empty_ways,
  output logic [1:0] fill_way,

  output logic      pipeline_busy
);

  typedef struct packed {
    logic       port;
    request_t   request;
    logic       identity;
    logic       machine;
    logic       immediate;
  } stage_t;

  stage_t     capture_stage;
  stage_t     compare_stage;
  logic       capture_valid;
  logic       capture_read;
  logic       compare_valid;
  logic       capture_clock;
  logic       compare_clock;
  logic [1:0] replace_way;
  logic [3:0] way_hit;
  tlb_tag_t [3:0]  way_tag;
  tlb_data_t [3:0] way_data;

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_read <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      capture_valid <= lookup_valid;
      capture_read <= access_read;
      compare_valid <= capture_valid && !held[capture_stage.port];
    end
  end

  // stage registers
  mmu_clock_gate capture_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(test_enable),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_stage.port <= lookup_port;
    capture_stage.request <= lookup_request;
    capture_stage.identity <= lookup_identity;
    capture_stage.machine <= lookup_machine;
    capture_stage.immediate <= lookup_immediate;
  end

  mmu_clock_gate compare_gate (
    .clk        (clk),
    .enable     (capture_valid),
    .test_enable(test_enable),
    .gated_clk  (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_stage <= capture_stage;
  end

  // Ways that may hold a valid entry. A sweep skips a way that no fill has
  // written since the last sweep ended, because every word of it is zero
  // already: in the workload four in five sweep writes fell on such ways, and
  // a 256x64 write costs twice a 256x32 one. Fills never share a cycle with
  // a sweep, and a sweep always runs from set 0 to set 255.
  logic [3:0] way_occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_occupied <= 4'b1111;
    end else begin
      for (int way = 0; way < 4; way++) begin
        if (access_fill && !access_sweep && fill_way == 2'(way)) begin
          way_occupied[way] <= 1'b1;
        end else if (access_sweep && access_index == 8'hff) begin
          way_occupied[way] <= 1'b0;
        end
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : tlb_way
    logic        way_fill;
    logic        way_sweep;
    logic        dout_clock;
    logic [63:0] way_read;

    assign way_fill = access_fill && fill_way == 2'(way);
    assign way_sweep = access_sweep && way_occupied[way];

    // A fill writes tag and data together; a sweep clears the whole word,
    // since the data half is never read behind an invalid tag
    mmu_sram_256x64 way_ram (
      .clk       (clk),
      .enable    (access_read || way_sweep || way_fill),
      .write     (way_sweep || access_fill),
      .address   (access_index),
      .write_data(access_sweep ? 64'd0 : {32'(access_data), 32'(access_tag)}),
      .read_data (way_read)
    );

    // read data capture, nothing but the SRAM outputs in this cycle
    mmu_clock_gate dout_gate (
      .clk        (clk),
      .enable     (capture_read),
      .test_enable(test_enable),
      .gated_clk  (dout_clock)
    );

    always_ff @(posedge dout_clock) begin
      way_tag[way] <= tlb_tag_t'(way_read[$bits(tlb_tag_t)-1:0]);
      way_data[way] <= tlb_data_t'(way_read[32 +: $bits(tlb_data_t)]);
    end

    // tag compare
    logic vpn_match;
    logic asid_match;
    logic kind_match;

    assign vpn_match = way_tag[way].vpn_high == compare_stage.request.vaddr[31:20];
    assign asid_match = way_tag[way].global_page || way_tag[way].asid == compare_stage.request.asid;
    assign kind_match = compare_stage.identity
                      ? way_tag[way].machine == compare_stage.machine
                      : asid_match;
    assign way_hit[way] = way_tag[way].valid && vpn_match
                       && way_tag[way].identity == compare_stage.identity && kind_match;
    assign empty_ways[way] = !way_tag[way].valid;
  end

  // way select
  always_comb begin
    hit_tag = '0;
    hit_data = '0;
    for (int way = 0; way < 4; way++) begin
      hit_tag = hit_tag | (way_hit[way] ? way_tag[way] : '0);
      hit_data = hit_data | (way_hit[way] ? way_data[way] : '0);
    end
  end

  assign hit = way_hit != 4'b0000;

  // fill way, one that the walk has seen empty, else round robin
  always_comb begin
    fill_way = replace_way;
    for (int way = 3; way >= 0; way--) begin
      if (access_empty[way]) begin
        fill_way = 2'(way);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_way <= 2'd0;
    end else if (access_fill) begin
      replace_way <= replace_way + 2'd1;
    end
  end

  assign stage_valid = compare_valid;
  assign stage_port = compare_stage.port;
  assign stage_request = compare_stage.request;
  assign stage_identity = compare_stage.identity;
  assign stage_machine = compare_stage.machine;
  assign stage_immediate = compare_stage.immediate;

  assign pipeline_busy = capture_valid || compare_valid;

endmodule
