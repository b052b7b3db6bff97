// Configuration: moves an accepted packet from the load/store holding register
// into its own, waits until every older request has responded and no walk
// runs, then writes the register and answers. Region writes and invalidates
// answer only after a sweep has cleared all 256 sets of the TLB and the walk
// cache, and the same sweep runs once after reset. The fault record and its
// interrupt live here.
module mmu_config
  import mmu_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // load/store holding register
  input  logic             hold_valid,
  input  request_t         hold_request,
  output logic             packet_waiting,
  output logic             hold_drop,

  // pipeline state
  input  logic [1:0][2:0]  occupancy,
  input  logic             walker_busy,
  input  logic             claims_busy,
  input  logic             pipeline_busy,
  output logic             config_busy,

  // sweep
  output logic             sweep_active,
  output logic [7:0]       sweep_index,

  // registers
  output logic             root_mode,
  output logic [21:0]      root_ppn,
  output logic [8:0]       current_asid,
  output logic             walk_cache_enable,

  // region writes
  output logic             region_write,
  output logic [4:0]       region_number,
  output logic [1:0]       region_field,
  output logic [31:0]      region_data,

  // answer to the packet
  output logic             answer_valid,
  output response_t        answer,

  // fault record
  input  logic [1:0]       fault_event,
  input  logic [1:0][3:0]  fault_cause,
  input  logic [1:0][31:0] fault_vaddr,
  output logic             fault_irq
);

  typedef enum logic [1:0] {
    CONFIG_SWEEP,
    CONFIG_IDLE,
    CONFIG_WAIT,
    CONFIG_EXECUTE
  } config_state_t;

  // register indices
  localparam logic [8:0] INDEX_ROOT = 9'h000;
  localparam logic [8:0] INDEX_INVALIDATE = 9'h002;
  localparam logic [8:0] INDEX_FAULT = 9'h003;

  config_state_t state;
  logic          sweep_answer;
  logic [8:0]    index;
  logic          global_register;
  logic          region_register;
  logic          packet_clock;
  logic          packet_region;
  logic [4:0]    packet_number;
  logic [1:0]    packet_field;
  logic [31:0]   packet_data;
  logic          write_root;
  logic          write_invalidate;
  logic          read_fault;
  logic          drained;
  logic          execute;
  logic          sweep_last;
  logic          record_valid;
  logic          record_port;
  logic [3:0]    record_cause;
  logic [31:0]   record_vaddr;
  logic          record_load;
  logic          record_clear;
  logic          record_clock;
  logic          root_clock;

  // packet decode
  assign index = hold_request.asid;
  assign global_register = index[8:2] == 7'd0 && index[1:0] != 2'b01;
  assign region_register = index[8] && index[7:2] < 6'(NUM_REGIONS) && index[1:0] != 2'b11;

  always_comb begin
    packet_waiting = 1'b0;
    if (hold_valid && hold_request.operation == OPERATION_CONFIG) begin
      if (global_register) begin
        packet_waiting = hold_request.privilege == PRIVILEGE_SUPERVISOR
                      || hold_request.privilege == PRIVILEGE_MACHINE;
      end else if (region_register) begin
        packet_waiting = hold_request.privilege == PRIVILEGE_MACHINE;
      end
    end
  end

  // Take the packet, so that the holding register is free for the request
  // behind it. A fetch request taken with the packet has issued by now or
  // waits in the in-flight buffer, and either way counts as older.
  assign hold_drop = packet_waiting && state == CONFIG_IDLE;

  mmu_clock_gate packet_gate (
    .clk        (clk),
    .enable     (hold_drop),
    .test_enable(test_enable),
    .gated_clk  (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet_region <= region_register;
    packet_number <= index[6:2];
    packet_field <= index[1:0];
    packet_data <= hold_request.vaddr;
  end

  assign write_root = execute && !packet_region && packet_field == INDEX_ROOT[1:0];
  assign write_invalidate = !packet_region && packet_field == INDEX_INVALIDATE[1:0];
  assign read_fault = execute && !packet_region && packet_field == INDEX_FAULT[1:0];

  assign drained = occupancy[0] == 3'd0 && occupancy[1] == 3'd0
                && !walker_busy && !claims_busy && !pipeline_busy;

  // sequence
  assign execute = state == CONFIG_EXECUTE;
  assign sweep_active = state == CONFIG_SWEEP;
  assign sweep_last = sweep_index == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CONFIG_SWEEP;
      sweep_answer <= 1'b0;
      sweep_index <= 8'd0;
    end else begin
      case (state)
        CONFIG_IDLE: begin
          if (hold_drop) begin
            state <= CONFIG_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (drained) begin
            state <= CONFIG_EXECUTE;
          end
        end
        CONFIG_EXECUTE: begin
          if (packet_region || write_invalidate) begin
            state <= CONFIG_SWEEP;
            sweep_answer <= 1'b1;
          end else begin
            state <= CONFIG_IDLE;
          end
        end
        default: begin
          sweep_index <= sweep_index + 8'd1;
          if (sweep_last) begin
            state <= CONFIG_IDLE;
            sweep_answer <= 1'b0;
          end
        end
      endcase
    end
  end

  assign config_busy = state != CONFIG_IDLE;

  // answer
  assign answer_valid = (execute && !packet_region && !write_invalidate)
                     || (sweep_active && sweep_last && sweep_answer);

  always_comb begin
    answer = '0;
    if (read_fault && record_valid) begin
      answer.paddr = {2'b00, record_vaddr};
      answer.attr = {record_cause, 2'b00, record_port, 1'b1};
    end
  end

  // region writes
  assign region_write = execute && packet_region;
  assign region_number = packet_number;
  assign region_field = packet_field;
  assign region_data = packet_data;

  // Root, mode and ASID change in one write, so that no walk ever pairs
  // one address space's ASID with another's root.
  mmu_clock_gate root_gate (
    .clk        (clk),
    .enable     (write_root),
    .test_enable(test_enable),
    .gated_clk  (root_clock)
  );

  always_ff @(posedge root_clock or negedge rst_n) begin
    if (!rst_n) begin
      root_mode <= 1'b0;
      current_asid <= 9'd0;
      root_ppn <= 22'd0;
    end else begin
      root_mode <= packet_data[31];
      current_asid <= packet_data[30:22];
      root_ppn <= packet_data[21:0];
    end
  end

  // Pointers cached under the old root must not serve walks after a root
  // write, so the walk cache rests until the next sweep has cleared it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_cache_enable <= 1'b1;
    end else if (write_root) begin
      walk_cache_enable <= 1'b0;
    end else if (sweep_active) begin
      walk_cache_enable <= 1'b1;
    end
  end

  // fault record, a fault in the cycle of the clear is kept
  assign record_clear = read_fault;
  assign record_load = fault_event != 2'b00 && (!record_valid || record_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      fault_irq <= 1'b0;
    end else begin
      record_valid <= record_load || (record_valid && !record_clear);
      fault_irq <= record_valid;
    end
  end

  mmu_clock_gate record_gate (
    .clk        (clk),
    .enable     (record_load),
    .test_enable(test_enable),
    .gated_clk  (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_port <= !fault_event[0];
    record_cause <= fault_event[0] ? fault_cause[0] : fault_cause[1];
    record_vaddr <= fault_event[0] ? fault_vaddr[0] : fault_vaddr[1];
  end

endmodule
