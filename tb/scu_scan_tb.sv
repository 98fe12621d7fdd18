module scu_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD = 5.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES + 1];
  logic [CHAINS-1:0] compared [MAX_CYCLES + 1];
  int                mismatches [CHAINS];
  int                checked [CHAINS];
  int                cycles;
  string             path;

`ifdef SCAN_TOP
  // both clocks shift at 100 MHz, reset synchronizers bypassed
  scu dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .mgmt_clk   (clk),
    .mgmt_rst_n (1'b1),
    .lk_valid   (1'b0),
    .lk_data    (64'd0),
    .lk_ready   (),
    .ex_valid   (),
    .ex_data    (),
    .ex_ready   (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (1'b1)
  );
`else
  scu_bank dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .src_valid  (1'b0),
    .src_op     (50'd0),
    .dst_valid  (1'b0),
    .dst_op     (50'd0),
    .src_credit (),
    .dst_credit (),
    .rec_valid  (),
    .rec_data   (),
    .rec_credit (1'b0),
    .idle       (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +cycles missing or out of range");
      $finish;
    end
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "+stimulus missing");
    $readmemh(path, stimulus, 0, cycles - 1);
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "+expected missing");
    $readmemh(path, expected, 0, cycles);
    if (!$value$plusargs("compared=%s", path)) $fatal(1, "+compared missing");
    $readmemh(path, compared, 0, cycles);

    // input set on the falling edge, output read before the next input
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      scan_in = stimulus[edge_count];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compared[edge_count + 1][chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[edge_count + 1][chain]) begin
            if (mismatches[chain] < 4)
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count + 1,
                       scan_out[chain], expected[edge_count + 1][chain]);
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d mismatches %0d", chain, mismatches[chain]);
      $display("chain %0d compared %0d", chain, checked[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
