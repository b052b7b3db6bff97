// Region protection unit. Each region holds a base, a limit and its attributes in
// flops behind its own clock gate. A checked address is registered and compared with
// every base and limit at once, and the lowest-numbered region that holds it gives the
// permission and memory type. The result is registered two cycles after the request.
module mmu_region #(
  parameter int NUM_REGIONS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   config_valid,
  input  logic [4:0]             config_region,
  input  logic [1:0]             config_field,
  input  logic [31:0]            config_data,

  input  logic                   check_valid,
  input  logic [33:0]            check_address,
  input  logic [1:0]             check_privilege,
  input  logic [1:0]             check_operation,

  output logic                   result_valid,
  output logic [NUM_REGIONS-1:0] result_above_base,
  output logic [NUM_REGIONS-1:0] result_below_limit,
  output logic [2:0]             result_permission,
  output logic [1:0]             result_mtype,
  output logic                   result_allow
);

  localparam logic [1:0] FIELD_BASE = 2'd0;
  localparam logic [1:0] FIELD_LIMIT = 2'd1;
  localparam logic [1:0] FIELD_ATTR = 2'd2;
  localparam logic [1:0] PRIVILEGE_MACHINE = 2'd3;

  // Magnitude compare as a balanced tree of greater and equal terms. Synthesis builds
  // a plain >= as a ripple chain wherever it sees slack, the placed fan-out of the
  // address then takes that slack, and a timing ECO cannot restructure it.
  function automatic logic greater_equal(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = left & ~right;
    equal = ~(left ^ right);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int low = 0; low < 32; low = low + 2 * span) begin
        greater[low] = greater[low + span] | (equal[low + span] & greater[low]);
        equal[low] = equal[low + span] & equal[low];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // Address stage
  logic        address_clk;
  logic        stage_valid;
  logic [31:0] address;
  logic [1:0]  privilege;
  logic [1:0]  operation;

  mmu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= check_valid;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      privilege <= '0;
      operation <= '0;
    end else begin
      address <= check_address[33:2];
      privilege <= check_privilege;
      operation <= check_operation;
    end
  end

  // Region registers, comparators and decision
  // The privilege and operation settle in the address stage, so the permission of
  // every region is ready before the pick and only a one-hot select follows it.
  logic                   machine;
  logic [2:0]             operation_mask;
  logic [NUM_REGIONS-1:0] above_base;
  logic [NUM_REGIONS-1:0] below_limit;
  logic [2:0]             region_permission [NUM_REGIONS];
  logic [NUM_REGIONS-1:0] region_allow;
  logic [1:0]             region_mtype [NUM_REGIONS];

  assign machine = privilege == PRIVILEGE_MACHINE;
  assign operation_mask = (operation == 2'd3) ? 3'b000 : 3'(1 << operation);

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_region
    logic        write_enable;
    logic        region_clk;
    logic [31:0] base_inverted;
    logic [31:0] limit;
    logic [5:0]  attributes;

    // A locked region ignores writes to its registers until reset
    assign write_enable = config_valid & (config_region == 5'(region)) & ~attributes[3];

    mmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (region_clk)
    );

    // BASE is kept inverted so that every region flop resets to zero, because the
    // library has no plain flop with an asynchronous set. Attribute bits 7:6 have no
    // effect and are not kept.
    always_ff @(posedge region_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_inverted <= '0;
        limit <= '0;
        attributes <= '0;
      end else begin
        if (config_field == FIELD_BASE) begin
          base_inverted <= ~config_data;
        end
        if (config_field == FIELD_LIMIT) begin
          limit <= config_data;
        end
        if (config_field == FIELD_ATTR) begin
          attributes <= config_data[5:0];
        end
      end
    end

    assign above_base[region] = greater_equal(address, ~base_inverted);
    assign below_limit[region] = greater_equal(limit, address);
    assign region_permission[region] = (machine & ~attributes[3]) ? 3'b111 : attributes[2:0];
    assign region_allow[region] = |(region_permission[region] & operation_mask);
    assign region_mtype[region] = attributes[5:4];
  end

  // Lowest-numbered match
  // Each bit looks at all lower matches through its own reduction rather than a
  // carried chain, which keeps the pick at logarithmic depth.
  logic [NUM_REGIONS-1:0] match;
  logic [NUM_REGIONS-1:0] lowest_match;

  assign match = above_base & below_limit;

  always_comb begin
    for (int region = 0; region < NUM_REGIONS; region++) begin
      lowest_match[region] = match[region] & ~|(match & NUM_REGIONS'((1 << region) - 1));
    end
  end

  // One-hot select
  logic [2:0] selected_permission;
  logic [1:0] selected_mtype;
  logic       selected_allow;
  logic       hit;

  always_comb begin
    selected_permission = '0;
    selected_mtype = '0;
    selected_allow = 1'b0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      selected_permission = selected_permission | ({3{lowest_match[region]}} & region_permission[region]);
      selected_mtype = selected_mtype | ({2{lowest_match[region]}} & region_mtype[region]);
      selected_allow = selected_allow | (lowest_match[region] & region_allow[region]);
    end
  end

  assign hit = |match;

  // Result stage
  logic result_clk;

  mmu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_above_base <= '0;
      result_below_limit <= '0;
      result_permission <= '0;
      result_mtype <= '0;
      result_allow <= 1'b0;
    end else begin
      result_above_base <= above_base;
      result_below_limit <= below_limit;
      result_permission <= selected_permission | {3{~hit & machine}};
      result_mtype <= selected_mtype;
      result_allow <= selected_allow | (~hit & machine & |operation_mask);
    end
  end

endmodule
