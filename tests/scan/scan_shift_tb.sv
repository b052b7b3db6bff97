// Scan shift test: a pattern flushed through every chain of the stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int AXI_CHAIN = 7;
  localparam int EXTRA_CYCLES = 64;

  logic             clk = 1'b0;
  logic             axi_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             axi_rst_n = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mmu dut (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .rst_n     (rst_n),
    .axi_rst_n (axi_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clocks at 25 MHz, the interconnect clock a quarter period behind
  always #20 clk = ~clk;

  initial begin
    #10;
    forever #20 axi_clk = ~axi_clk;
  end

  // Chain record
  int    length [CHAINS];
  int    longest;
  int    stitched;
  int    flops;
  string chain_clock [CHAINS];

  initial begin
    string path;
    string clock_name;
    string first;
    string last;
    int    record;
    int    chain;
    int    count;
    int    found;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain record given (+chains=FILE)");
    end
    record = $fopen(path, "r");
    if (record == 0) begin
      $fatal(1, "cannot open the chain record %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
    end
    found = 0;
    while ($fscanf(record, "%d %s %d %s %s", chain, clock_name, count, first, last) == 5) begin
      if (chain < 0 || chain >= CHAINS || count < 1) begin
        $fatal(1, "bad line in the chain record: chain %0d, length %0d", chain, count);
      end
      length[chain] = count;
      chain_clock[chain] = clock_name;
      found++;
    end
    $fclose(record);
    if (found != CHAINS) begin
      $fatal(1, "the chain record lists %0d chains, not %0d", found, CHAINS);
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no flop count given (+flops=N)");
    end
    longest = 0;
    stitched = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $fatal(1, "chain %0d is missing from the record", index);
      end
      if ((index == AXI_CHAIN) != (chain_clock[index] == "axi_clk")) begin
        $fatal(1, "chain %0d is clocked by %s", index, chain_clock[index]);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
      stitched += length[index];
    end
    if (stitched != flops) begin
      $fatal(1, "the chains hold %0d flops, the netlist %0d", stitched, flops);
    end
  end

  // One chain: flush zeros, then a random pattern that starts with a one. Before its
  // own length has passed the chain must still show the zeros, and after that every
  // pattern bit must come out in order.
  int errors [CHAINS];

  task automatic shift_chain(int chain);
    logic pattern [$];
    logic expected;
    int   cycles;

    errors[chain] = 0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      scan_in[chain] = 1'b0;
      wait_edge(chain, 1'b1);
      wait_edge(chain, 1'b0);
    end

    cycles = length[chain] + EXTRA_CYCLES;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern.push_back((cycle == 0) ? 1'b1 : 1'($urandom));
      scan_in[chain] = pattern[cycle];
      wait_edge(chain, 1'b1);
      wait_edge(chain, 1'b0);
      expected = (cycle >= length[chain] - 1) ? pattern[cycle - length[chain] + 1] : 1'b0;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 5) begin
          $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
        errors[chain]++;
      end
    end
  endtask

  task automatic wait_edge(int chain, logic rising);
    if (chain == AXI_CHAIN) begin
      if (rising) @(posedge axi_clk);
      else @(negedge axi_clk);
    end else begin
      if (rising) @(posedge clk);
      else @(negedge clk);
    end
  endtask

  // Test
  initial begin
    int failed;

    #1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("FAIL chain %0d (%s, %0d flops): %0d wrong bits", chain, chain_clock[chain], length[chain], errors[chain]);
        failed++;
      end else begin
        $display("pass chain %0d (%s, %0d flops)", chain, chain_clock[chain], length[chain]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
