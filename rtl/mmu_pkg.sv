// Types and constants shared by the translation unit
package mmu_pkg;

  // request type fields
  localparam logic [1:0] PRIVILEGE_USER = 2'd0;
  localparam logic [1:0] PRIVILEGE_SUPERVISOR = 2'd1;
  localparam logic [1:0] PRIVILEGE_RESERVED = 2'd2;
  localparam logic [1:0] PRIVILEGE_MACHINE = 2'd3;

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_EXECUTE = 2'd2;
  localparam logic [1:0] OPERATION_CONFIG = 2'd3;

  // exception codes
  localparam logic [3:0] CAUSE_FETCH_ACCESS = 4'd1;
  localparam logic [3:0] CAUSE_LOAD_ACCESS = 4'd5;
  localparam logic [3:0] CAUSE_STORE_ACCESS = 4'd7;
  localparam logic [3:0] CAUSE_FETCH_PAGE = 4'd12;
  localparam logic [3:0] CAUSE_LOAD_PAGE = 4'd13;
  localparam logic [3:0] CAUSE_STORE_PAGE = 4'd15;

  // port 0 is fetch, port 1 load/store, also the walk slot and the AXI ID
  localparam logic PORT_FETCH = 1'b0;

  // in-flight buffer entries per port
  localparam int BUFFER_DEPTH = 5;

  typedef struct packed {
    logic [31:0] vaddr;
    logic [8:0]  asid;
    logic [1:0]  privilege;
    logic [1:0]  operation;
  } request_t;

  // TLB tag word, low 26 bits of the tag SRAM
  typedef struct packed {
    logic        valid;
    logic        identity;
    logic        machine;
    logic        global_page;
    logic        megapage;
    logic [8:0]  asid;
    logic [11:0] vpn_high;
  } tlb_tag_t;

  // TLB data word, low 31 bits of the data SRAM
  typedef struct packed {
    logic [21:0] ppn;
    logic        page_read;
    logic        page_write;
    logic        page_execute;
    logic        page_user;
    logic        region_read;
    logic        region_write;
    logic        region_execute;
    logic [1:0]  memory_type;
  } tlb_data_t;

  // walk cache word, low 34 bits of the walk cache SRAM
  typedef struct packed {
    logic        valid;
    logic [1:0]  vpn_high;
    logic [8:0]  asid;
    logic [21:0] ppn;
  } walk_entry_t;

  typedef struct packed {
    logic        fault;
    logic [3:0]  cause;
    logic [33:0] paddr;
    logic [7:0]  attr;
  } response_t;

  // response attribute bits
  localparam int ATTR_READ = 0;
  localparam int ATTR_WRITE = 1;
  localparam int ATTR_EXECUTE = 2;
  localparam int ATTR_MEMORY_TYPE = 3;
  localparam int ATTR_GLOBAL = 5;
  localparam int ATTR_MEGAPAGE = 6;
  localparam int ATTR_IDENTITY = 7;

  function automatic logic [3:0] access_cause(input logic [1:0] operation);
    logic [3:0] cause;
    case (operation)
      OPERATION_READ: cause = CAUSE_LOAD_ACCESS;
      OPERATION_EXECUTE: cause = CAUSE_FETCH_ACCESS;
      default: cause = CAUSE_STORE_ACCESS;
    endcase
    return cause;
  endfunction

  function automatic logic [3:0] page_cause(input logic [1:0] operation);
    logic [3:0] cause;
    case (operation)
      OPERATION_READ: cause = CAUSE_LOAD_PAGE;
      OPERATION_EXECUTE: cause = CAUSE_FETCH_PAGE;
      default: cause = CAUSE_STORE_PAGE;
    endcase
    return cause;
  endfunction

  // permission bit of one operation out of {execute, write, read}
  function automatic logic operation_allowed(input logic [2:0] permission, input logic [1:0] operation);
    logic allowed;
    case (operation)
      OPERATION_READ: allowed = permission[0];
      OPERATION_WRITE: allowed = permission[1];
      OPERATION_EXECUTE: allowed = permission[2];
      default: allowed = 1'b0;
    endcase
    return allowed;
  endfunction

  // page table permission of a leaf, MXR and SUM not supported
  function automatic logic page_allowed(input logic [2:0] permission, input logic user_page, input request_t request);
    logic user_match;
    user_match = (request.privilege == PRIVILEGE_USER) ? user_page : !user_page;
    return user_match && operation_allowed(permission, request.operation);
  endfunction

  function automatic logic [2:0] buffer_next(input logic [2:0] index);
    logic [2:0] next;
    next = (index == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : index + 3'd1;
    return next;
  endfunction

endpackage
