`timescale 1ns / 1ps

module reset_x_tb;

  localparam int CLK_HIGH_PS = 4166;
  localparam int CLK_LOW_PS = 4167;
  localparam int PCLK_HALF_PS = 10000;

  // reset held for the minimum low time of each reset, 2 cycles of its own clock
  localparam int CORE_RESET_PS = 2 * (CLK_HIGH_PS + CLK_LOW_PS);
  localparam int APB_RESET_PS = 2 * 2 * PCLK_HALF_PS;

  localparam int SETTLE_CYCLES = 4;
  localparam int CLK_WINDOW = 200;
  localparam int PCLK_WINDOW = 100;
  localparam int READ_START = 40;
  localparam int REPORT_LIMIT = 10;

  localparam logic [31:0] ID_VALUE = 32'h5853_0100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] coef_data = '0;
  logic [4:0]  coef_band = '0;
  logic [9:0]  coef_line = '0;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [31:0] cs_data;
  logic        cs_last;
  logic        cs_valid;
  logic        cs_ready = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [3:0]  apb_strb = '0;
  logic [2:0]  apb_prot = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  xs_coder dut (
    .clk(clk),
    .rst_n(rst_n),
    .coef_data(coef_data),
    .coef_band(coef_band),
    .coef_line(coef_line),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .cs_data(cs_data),
    .cs_last(cs_last),
    .cs_valid(cs_valid),
    .cs_ready(cs_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_prot(apb_prot),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CLK_HIGH_PS * 1ps) clk = 1'b1;
      #(CLK_LOW_PS * 1ps) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(PCLK_HALF_PS * 1ps) pclk = 1'b1;
      #(PCLK_HALF_PS * 1ps) pclk = 1'b0;
    end
  end

  // resets
  initial begin
    #(CORE_RESET_PS * 1ps) rst_n = 1'b1;
  end

  initial begin
    #(APB_RESET_PS * 1ps) presetn = 1'b1;
  end

  // checks at both edges of each clock
  int clk_cycles = 0;
  int pclk_cycles = 0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknown_samples = 0;
  int reads = 0;
  int read_errors = 0;

  task automatic report_unknown(input string name, input logic value);
    unknown_samples = unknown_samples + 1;
    if (unknown_samples <= REPORT_LIMIT) begin
      $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(clk) begin
    if (rst_n && clk) begin
      clk_cycles = clk_cycles + 1;
    end
    if (clk_cycles > SETTLE_CYCLES && clk_cycles <= SETTLE_CYCLES + CLK_WINDOW) begin
      clk_samples = clk_samples + 1;
      if ($isunknown(coef_ready)) report_unknown("coef_ready", coef_ready);
      if ($isunknown(cs_valid)) report_unknown("cs_valid", cs_valid);
      if ($isunknown(cs_last)) report_unknown("cs_last", cs_last);
    end
  end

  always @(pclk) begin
    if (presetn && pclk) begin
      pclk_cycles = pclk_cycles + 1;
    end
    if (pclk_cycles > SETTLE_CYCLES && pclk_cycles <= SETTLE_CYCLES + PCLK_WINDOW) begin
      pclk_samples = pclk_samples + 1;
      if ($isunknown(apb_ready)) report_unknown("apb_ready", apb_ready);
      if ($isunknown(apb_slverr)) report_unknown("apb_slverr", apb_slverr);
    end
  end

  // apb reads, driven at the falling edge
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge pclk);
    apb_addr = address;
    apb_write = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_ready !== 1'b1 && pclk_cycles < SETTLE_CYCLES + PCLK_WINDOW);
    data = apb_rdata;
    error = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    reads = reads + 1;
    if ($isunknown(data) || error !== 1'b0 || data !== expected) begin
      read_errors = read_errors + 1;
      $display("READ 0x%03h = %h slverr %b, expected %h slverr 0", address, data, error, expected);
    end else begin
      $display("READ 0x%03h = %h slverr %b", address, data, error);
    end
  endtask

  initial begin
    wait (pclk_cycles == READ_START);
    check_read(12'h000, ID_VALUE);
    check_read(12'h010, 32'd0);
    check_read(12'h018, 32'd0);
  end

  initial begin
    wait (clk_cycles > SETTLE_CYCLES + CLK_WINDOW && pclk_cycles > SETTLE_CYCLES + PCLK_WINDOW);
    $display("checked %0d clk edges (%0d cycles) and %0d pclk edges (%0d cycles) from cycle %0d after release",
             clk_samples, CLK_WINDOW, pclk_samples, PCLK_WINDOW, SETTLE_CYCLES + 1);
    if (unknown_samples == 0 && reads == 3 && read_errors == 0 && clk_samples > 0 && pclk_samples > 0) begin
      $display("PASS reset x: coef_ready, cs_valid, cs_last, apb_ready and apb_slverr known, 3 reads known");
      $finish;
    end
    $display("FAIL reset x: %0d unknown samples, %0d of 3 reads done, %0d bad", unknown_samples, reads, read_errors);
    $fatal(1, "reset x check failed");
  end

endmodule
