// =============================================================================
// slc_counter_wrap_tb.sv  Crossing counter carried into bit 27
// =============================================================================

`timescale 1ns/1ps

module slc_counter_wrap_tb;

  parameter int MATCH_SEGMENTS = 11;
  parameter int CARRY_BIT      = 27;

  // The half period is a whole number of picoseconds, so that a stream of
  // any length can be timed by one delay and still ends in the right cycle.
  localparam real CORE_HALF_PERIOD = 4.158;
  localparam real CORE_PERIOD      = 2 * CORE_HALF_PERIOD;
  localparam real HCLK_PERIOD      = 20.0;
  localparam real DRIVE_DELAY      = 1.0;
  localparam real RESET_START      = 1.0;
  localparam real CORE_RESET_NS    = 120.0;
  localparam real BUS_RESET_NS     = 160.0;
  localparam int  SETTLE_CYCLES    = 8;
  localparam int  WAIT_LIMIT       = 200;

  localparam logic [15:0] CROSSING_ADDR    = 16'h0030;
  localparam logic [15:0] ERROR_COUNT_ADDR = 16'h0034;
  localparam logic [15:0] BW_DROP_ADDR     = 16'h0038;

  localparam int FIRST_CROSSINGS = 3;
  localparam int LAST_CROSSINGS  = 5;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         bw_strobe;
  logic [11:0]  bw_bcid;
  logic [143:0] bw_frame;
  logic         sw_strobe;
  logic [11:0]  sw_bcid;
  logic [335:0] sw_frame;
  wire          cand_strobe;
  wire  [11:0]  cand_bcid;
  wire          cand_error;
  wire  [75:0]  cand_frame;
  logic         ahb_sel;
  logic [15:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  wire          ahb_ready;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [31:0]  ahb_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  slc #(
    .MATCH_SEGMENTS (MATCH_SEGMENTS)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bw_strobe    (bw_strobe),
    .bw_bcid      (bw_bcid),
    .bw_frame     (bw_frame),
    .sw_strobe    (sw_strobe),
    .sw_bcid      (sw_bcid),
    .sw_frame     (sw_frame),
    .cand_strobe  (cand_strobe),
    .cand_bcid    (cand_bcid),
    .cand_error   (cand_error),
    .cand_frame   (cand_frame),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    #2.0;
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
      #(CORE_HALF_PERIOD);
    end
  end

  // hclk runs only around the counter reads. Its edges would add about a
  // quarter to the run time while crossings stream and the bus is idle.
  logic bus_clock_on;

  initial begin
    hclk = 1'b0;
    forever begin
      wait (bus_clock_on);
      #(HCLK_PERIOD / 2);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
    end
  end

  initial begin
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #(RESET_START);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    #(BUS_RESET_NS - CORE_RESET_NS);
    hresetn = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  logic data_phase;

  assign ahb_ready = data_phase ? ahb_readyout : 1'b1;

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata, output logic resp);
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = 1'b0;
    ahb_size = 3'd2;

    @(posedge hclk);
    #(DRIVE_DELAY);
    data_phase = 1'b1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;

    waits = 0;
    @(negedge hclk);
    while (ahb_readyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    rdata = ahb_rdata;
    resp = ahb_resp;
    @(posedge hclk);
    #(DRIVE_DELAY);
    data_phase = 1'b0;
    if (waits >= WAIT_LIMIT)
      resp = 1'bx;
  endtask

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  // The big-wheel strobe is held at 1, so a crossing is accepted in every
  // third cycle and the two cycles between drop a strobe each. With no
  // small-wheel strobe every crossing is an error crossing.
  longint crossings;
  longint drops;

  task automatic stream(input int count);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    bw_strobe = 1'b1;
    #(CORE_PERIOD * (3.0 * (count - 1) + 1.0));
    bw_strobe = 1'b0;
    crossings += count;
    drops += 2 * (count - 1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Counter reads
  // ---------------------------------------------------------------------------
  int reads;
  int mismatches;

  task automatic check_counter(input string name, input logic [15:0] address, input longint expected);
    logic [31:0] value;
    logic        resp;
    ahb_read(address, value, resp);
    reads++;
    if (resp !== 1'b0 || value !== 32'(expected)) begin
      mismatches++;
      $display("%-15s 0x%h  expected 0x%h  resp %b  after %0d crossings  MISMATCH",
               name, value, 32'(expected), resp, crossings);
    end else begin
      $display("%-15s 0x%h  after %0d crossings", name, value, crossings);
    end
  endtask

  task automatic check_counters();
    bus_clock_on = 1'b1;
    check_counter("CROSSING_COUNT", CROSSING_ADDR, crossings);
    check_counter("ERROR_COUNT", ERROR_COUNT_ADDR, crossings);
    check_counter("BW_DROP_COUNT", BW_DROP_ADDR, drops);
    @(posedge hclk);
    bus_clock_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    bw_strobe = 1'b0;
    bw_bcid = '0;
    bw_frame = '0;
    sw_strobe = 1'b0;
    sw_bcid = '0;
    sw_frame = '0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    data_phase = 1'b0;
    bus_clock_on = 1'b1;
    crossings = 0;
    drops = 0;
    reads = 0;
    mismatches = 0;

    #(RESET_START + BUS_RESET_NS);
    repeat (4) @(posedge hclk);

    stream(FIRST_CROSSINGS);
    check_counters();

    // One short of the carry into CARRY_BIT, then across it
    stream(int'((64'd1 << CARRY_BIT) - 1 - FIRST_CROSSINGS));
    check_counters();
    stream(1);
    check_counters();
    stream(LAST_CROSSINGS);
    check_counters();

    $display("counter-wrap: %0d crossings, %0d counter reads, %0d mismatches", crossings, reads, mismatches);
    if (mismatches == 0 && crossings == (64'd1 << CARRY_BIT) + LAST_CROSSINGS)
      $display("COUNTER-WRAP PASS");
    else
      $display("COUNTER-WRAP FAIL");
    $finish;
  end

endmodule
