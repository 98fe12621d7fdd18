module scu_reset_x_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam real CLK_HALF = 0.4545;
  localparam real MGMT_HALF = 1.0;
  localparam real MGMT_PHASE = 0.37;
  // minimum reset length: 32 clk cycles, which is longer than 8 mgmt_clk cycles
  localparam real RESET_LENGTH = 32 * 2 * CLK_HALF;
  localparam int WINDOW = 600;
  localparam int REPORT_LIMIT = 8;

  localparam logic [63:0] REPORT_FLIT = {2'b10, 8'h02, 54'd0};
  localparam logic [63:0] READ_FLIT = {2'b01, 3'd0, 6'd21, 13'd0, 40'd0};

  logic        clk;
  logic        rst_n;
  logic        mgmt_clk;
  logic        mgmt_rst_n;
  logic        lk_valid;
  logic [63:0] lk_data;
  logic        lk_ready;
  logic        ex_valid;
  logic [63:0] ex_data;
  logic        ex_ready;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic        test_mode;

  scu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .lk_valid   (lk_valid),
    .lk_data    (lk_data),
    .lk_ready   (lk_ready),
    .ex_valid   (ex_valid),
    .ex_data    (ex_data),
    .ex_ready   (ex_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (test_mode)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #(MGMT_PHASE);
    forever #(MGMT_HALF) mgmt_clk = ~mgmt_clk;
  end

  // Each domain's control output is judged from the first fall of its own
  // reset on, and the scan outputs from the first fall of either. ex_data is
  // a data output and may be unknown while ex_valid is low.
  logic  core_judged = 1'b0;
  logic  mgmt_judged = 1'b0;
  int    unknown = 0;
  int    flits = 0;
  int    status_records = 0;
  int    replies = 0;
  string phase = "start";

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < REPORT_LIMIT)
        $display("%t %s: %s is %b", $realtime, phase, name, value);
      unknown++;
    end
  endtask

  always @(clk or mgmt_clk or lk_ready or ex_valid or scan_out) begin
    #0.01;
    if (core_judged)
      judge("lk_ready", lk_ready);
    if (mgmt_judged)
      judge("ex_valid", ex_valid);
    if (core_judged || mgmt_judged)
      judge("scan_out", ^scan_out);
    if (mgmt_judged && ex_valid === 1'b1)
      judge("ex_data while ex_valid", ^ex_data);
  end

  always @(posedge mgmt_clk) begin
    if (mgmt_judged && ex_valid === 1'b1 && ex_ready === 1'b1) begin
      flits++;
      if (ex_data[63:61] === 3'd3)
        status_records++;
      if (ex_data[63:61] === 3'd0 && ex_data[59:54] === 6'd21)
        replies++;
    end
  end

  always @(negedge rst_n) core_judged <= #0.01 1'b1;
  always @(negedge mgmt_rst_n) mgmt_judged <= #0.01 1'b1;

  task automatic send(logic [63:0] flit);
    @(negedge clk);
    lk_valid = 1'b1;
    lk_data = flit;
    do @(posedge clk); while (lk_ready !== 1'b1);
    @(negedge clk);
    lk_valid = 1'b0;
    lk_data = '0;
  endtask

  // After the release, wait for lk_ready, ask for a status record and a
  // read of counter 0, and run out the window.
  task automatic after_release(string name, logic traffic, output int ready_cycle);
    int cycle;
    phase = name;
    ready_cycle = -1;
    for (cycle = 0; cycle < WINDOW; cycle++) begin
      @(posedge clk);
      if (ready_cycle < 0 && lk_ready === 1'b1) begin
        ready_cycle = cycle + 1;
        if (traffic) begin
          send(REPORT_FLIT);
          send(READ_FLIT);
          cycle += 4;
        end
      end
    end
  endtask

  int ready_both;
  int ready_core;
  int ready_mgmt;
  int status_before;
  int replies_before;
  logic failed;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    lk_valid = 1'b0;
    lk_data = '0;
    ex_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    failed = 1'b0;

    // both resets, from an unknown start
    #(7.3);
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    after_release("both resets", 1'b1, ready_both);
    if (status_records != 1 || replies != 1) begin
      $display("both resets: %0d status records and %0d replies, expected 1 and 1", status_records, replies);
      failed = 1'b1;
    end

    // core reset alone
    #(0.213);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    status_before = status_records;
    replies_before = replies;
    after_release("core reset", 1'b1, ready_core);
    if (status_records != status_before + 1 || replies != replies_before + 1) begin
      $display("core reset: no status record or reply after the release");
      failed = 1'b1;
    end

    // management reset alone
    #(0.611);
    mgmt_rst_n = 1'b0;
    #(RESET_LENGTH);
    mgmt_rst_n = 1'b1;
    status_before = status_records;
    phase = "management reset";
    repeat (40) @(posedge clk);
    send(REPORT_FLIT);
    after_release("management reset", 1'b0, ready_mgmt);
    if (status_records != status_before + 1) begin
      $display("management reset: no status record after the release");
      failed = 1'b1;
    end

    if (ready_both < 0 || ready_core < 0) begin
      $display("lk_ready did not rise within %0d cycles of a core reset", WINDOW);
      failed = 1'b1;
    end
    $display("lk_ready rose %0d and %0d cycles after the releases, %0d export flits", ready_both, ready_core, flits);
    if (unknown || failed)
      $display("FAIL reset_x: %0d unknown samples of lk_ready, ex_valid, scan_out or ex_data while valid", unknown);
    else
      $display("PASS reset_x: no unknown control output in %0d clk cycles after each of three resets, %0d export flits", WINDOW, flits);
    $finish;
  end

  initial begin
    #(20000);
    $display("FAIL reset_x: watchdog");
    $finish;
  end
endmodule

// The kit's clock gate, behind the RTL's wrapper
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
