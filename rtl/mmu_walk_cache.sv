// Walk cache: 2 ways of 256 sets of first-level pointer entries, indexed by
// VPN[1] bits 7:0 and tagged by VPN[1] bits 9:8 and the ASID. A lookup reads
// both ways in its request cycle, captures the read data in the next one and
// gives the result from the capture flops in the cycle after that.
module mmu_walk_cache
  import mmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // lookup
  input  logic        lookup_valid,
  input  logic        lookup_owner,
  input  logic [7:0]  lookup_index,
  input  logic [1:0]  lookup_vpn_high,
  input  logic [8:0]  lookup_asid,

  // pointer fill
  input  logic        fill_valid,
  input  logic [7:0]  fill_index,
  input  logic        fill_way,
  input  walk_entry_t fill_entry,

  // sweep
  input  logic        sweep_valid,
  input  logic [7:0]  sweep_index,

  // result, two cycles after the lookup
  output logic        result_valid,
  output logic        result_owner,
  output logic        result_hit,
  output logic [21:0] result_ppn,
  output logic        result_victim
);

  logic        read_valid;
  logic        read_owner;
  logic [1:0]  read_vpn_high;
  logic [8:0]  read_asid;
  logic [1:0]  compare_vpn_high;
  logic [8:0]  compare_asid;
  logic        tag_clock;
  logic        compare_clock;
  logic        replace_way;
  logic [7:0]  address;
  logic [1:0]  way_hit;
  walk_entry_t [1:0] way_entry;

  always_comb begin
    if (sweep_valid) begin
      address = sweep_index;
    end else if (fill_valid) begin
      address = fill_index;
    end else begin
      address = lookup_index;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : walk_way
    logic [47:0] read_data;
    logic        way_fill;

    assign way_fill = fill_valid && fill_way == way[0];

    mmu_sram_256x48 ram (
      .clk       (clk),
      .enable    (lookup_valid || sweep_valid || way_fill),
      .write     (sweep_valid || fill_valid),
      .address   (address),
      .write_data(sweep_valid ? 48'd0 : 48'(fill_entry)),
      .read_data (read_data)
    );

    // capture only
    always_ff @(posedge compare_clock) begin
      way_entry[way] <= walk_entry_t'(read_data[$bits(walk_entry_t)-1:0]);
    end

    assign way_hit[way] = way_entry[way].valid
                       && way_entry[way].vpn_high == compare_vpn_high
                       && way_entry[way].asid == compare_asid;
  end

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      result_valid <= read_valid;
    end
  end

  // tag pipeline
  mmu_clock_gate tag_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(test_enable),
    .gated_clk  (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    read_owner <= lookup_owner;
    read_vpn_high <= lookup_vpn_high;
    read_asid <= lookup_asid;
  end

  mmu_clock_gate compare_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_enable),
    .gated_clk  (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    result_owner <= read_owner;
    compare_vpn_high <= read_vpn_high;
    compare_asid <= read_asid;
  end

  // result, way 0 first
  assign result_hit = way_hit != 2'b00;
  assign result_ppn = way_hit[0] ? way_entry[0].ppn : way_entry[1].ppn;

  always_comb begin
    if (!way_entry[0].valid) begin
      result_victim = 1'b0;
    end else if (!way_entry[1].valid) begin
      result_victim = 1'b1;
    end else begin
      result_victim = replace_way;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_way <= 1'b0;
    end else if (fill_valid) begin
      replace_way <= !replace_way;
    end
  end

endmodule
