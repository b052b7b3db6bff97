// Four-state reset test: no control output is unknown once each reset has acted
module reset_x_tb;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         if_req_ready;
  wire         if_rsp_valid;
  wire  [33:0] if_rsp_paddr;
  wire  [7:0]  if_rsp_attr;
  wire         if_rsp_fault;
  wire  [3:0]  if_rsp_cause;
  wire         ls_req_ready;
  wire         ls_rsp_valid;
  wire  [33:0] ls_rsp_paddr;
  wire  [7:0]  ls_rsp_attr;
  wire         ls_rsp_fault;
  wire  [3:0]  ls_rsp_cause;
  wire         m_axi_arvalid;
  wire  [33:0] m_axi_araddr;
  wire  [0:0]  m_axi_arid;
  wire         m_axi_rready;
  wire         fault_irq;

  // Inputs are held idle but known; everything inside starts unknown
  mmu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .if_req_valid  (1'b0),
    .if_req_ready  (if_req_ready),
    .if_req_vaddr  (32'd0),
    .if_req_asid   (9'd0),
    .if_req_type   (4'd0),
    .if_rsp_valid  (if_rsp_valid),
    .if_rsp_paddr  (if_rsp_paddr),
    .if_rsp_attr   (if_rsp_attr),
    .if_rsp_fault  (if_rsp_fault),
    .if_rsp_cause  (if_rsp_cause),
    .ls_req_valid  (1'b0),
    .ls_req_ready  (ls_req_ready),
    .ls_req_vaddr  (32'd0),
    .ls_req_asid   (9'd0),
    .ls_req_type   (4'd0),
    .ls_rsp_valid  (ls_rsp_valid),
    .ls_rsp_paddr  (ls_rsp_paddr),
    .ls_rsp_attr   (ls_rsp_attr),
    .ls_rsp_fault  (ls_rsp_fault),
    .ls_rsp_cause  (ls_rsp_cause),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (32'd0),
    .m_axi_rid     (1'b0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .fault_irq     (fault_irq)
  );

  // 140 MHz and 100 MHz, out of phase
  always #3.571 clk = ~clk;

  initial begin
    #1.3;
    forever #5.0 axi_clk = ~axi_clk;
  end

  int errors = 0;

  // Control outputs of the clk domain: request and response handshakes and the interrupt
  task automatic check_core(string when);
    logic [8:0] controls;
    controls = {if_req_ready, if_rsp_valid, if_rsp_fault, ls_req_ready, ls_rsp_valid, ls_rsp_fault,
                fault_irq, ^if_rsp_cause, ^ls_rsp_cause};
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s at %0t: if_req_ready %b if_rsp_valid %b if_rsp_fault %b ls_req_ready %b ls_rsp_valid %b ls_rsp_fault %b fault_irq %b",
                 when, $time, if_req_ready, if_rsp_valid, if_rsp_fault, ls_req_ready, ls_rsp_valid, ls_rsp_fault, fault_irq);
      end
    end
  endtask

  // Control outputs of the axi_clk domain
  task automatic check_axi(string when);
    if ($isunknown({m_axi_arvalid, m_axi_rready})) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s at %0t: m_axi_arvalid %b m_axi_rready %b", when, $time, m_axi_arvalid, m_axi_rready);
      end
    end
  endtask

  initial begin
    // Both resets asserted from time zero: outputs settle within a few cycles
    repeat (8) @(posedge clk);
    check_core("in rst_n");
    @(posedge axi_clk);
    check_axi("in axi_rst_n");

    // Release, then every cycle through the initial sweep and after it
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (600) begin
      @(negedge clk);
      check_core("after release");
      check_axi("after release");
    end

    // Requests are taken once the sweep has ended
    if (if_req_ready !== 1'b1 || ls_req_ready !== 1'b1) begin
      errors++;
      $display("FAIL ready is %b/%b 600 cycles after reset, expected 1/1", if_req_ready, ls_req_ready);
    end

    // Each reset again alone
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    check_core("in rst_n alone");
    check_axi("in rst_n alone");
    rst_n = 1'b1;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge axi_clk);
    check_core("in axi_rst_n alone");
    check_axi("in axi_rst_n alone");
    axi_rst_n = 1'b1;
    repeat (600) begin
      @(negedge clk);
      check_core("after both single resets");
      check_axi("after both single resets");
    end

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d checks saw an unknown control output", errors);
    end
    $finish;
  end

endmodule
