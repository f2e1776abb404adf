module b0_regs_tb;

  import xs_pkg::*;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [31:0] NO_FIT = 32'h0000_0400;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [11:0]         apb_addr = '0;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [31:0]         apb_wdata = '0;
  logic [3:0]          apb_strb = '0;
  logic [2:0]          apb_prot = '0;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  logic                cfg_req;
  logic                cfg_ack = 1'b0;
  logic                cfg_need = 1'b0;
  logic [CFG_BITS-1:0] cfg_data;
  logic                sts_req = 1'b0;
  logic                sts_ack;
  logic [STS_BITS-1:0] sts_data = '0;
  logic                all_fit = 1'b1;

  int failures = 0;

  xs_regs dut (.*);

  always #10 clk = !clk;

  // one transfer, setup phase from the next falling edge; returns at the edge that ends the access phase
  task automatic transfer(input logic write, input logic [31:0] data, input logic [3:0] strobes,
                          output logic [31:0] read_data);
    @(negedge clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = CONTROL;
    apb_wdata = data;
    apb_strb = strobes;
    @(negedge clk);
    apb_enable = 1'b1;
    @(posedge clk);
    read_data = apb_rdata;
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic expect_bit(input logic value, input string what);
    logic [31:0] data;
    transfer(1'b0, '0, '0, data);
    if (data[10] !== value) begin
      $display("FAIL %s: NO_FIT reads %b, expected %b", what, data[10], value);
      failures++;
    end else begin
      $display("PASS %s", what);
    end
  endtask

  task automatic clear();
    logic [31:0] data;
    transfer(1'b1, NO_FIT, 4'b0010, data);
  endtask

  // the level falls just after a rising edge, and the set lands on the third edge after it; the clear's
  // access phase ends on edge offset + 2
  task automatic clear_against_set(input int offset, input logic value, input string what);
    @(posedge clk);
    #1 all_fit = 1'b0;
    repeat (offset) @(negedge clk);
    clear();
    repeat (4) @(posedge clk);
    expect_bit(value, what);
    all_fit = 1'b1;
    repeat (4) @(posedge clk);
    clear();
  endtask

  initial begin
    logic [31:0] data;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_bit(1'b0, "clear after reset");

    // latency: the read data is taken at the end of the setup phase, so a read whose setup phase ends on the
    // third edge after the fall misses the set, and one that ends on the fourth sees it
    @(posedge clk);
    #1 all_fit = 1'b0;
    repeat (2) @(negedge clk);
    transfer(1'b0, '0, '0, data);
    if (data[10] !== 1'b0) begin
      $display("FAIL latency: a read set up on the third edge sees the set");
      failures++;
    end
    @(posedge clk);
    #1 all_fit = 1'b1;
    repeat (6) @(posedge clk);
    clear();
    @(posedge clk);
    #1 all_fit = 1'b0;
    repeat (3) @(negedge clk);
    transfer(1'b0, '0, '0, data);
    if (data[10] !== 1'b1) begin
      $display("FAIL latency: a read set up on the fourth edge misses the set");
      failures++;
    end else begin
      $display("PASS latency");
    end

    // held, and a clear needs byte 1's strobe
    all_fit = 1'b1;
    repeat (6) @(posedge clk);
    expect_bit(1'b1, "held after the level rises");
    transfer(1'b1, NO_FIT, 4'b1101, data);
    expect_bit(1'b1, "write without strobe 1");
    transfer(1'b1, 32'hFFFF_FBFF, 4'b1111, data);
    expect_bit(1'b1, "write of 0 to bit 10");
    clear();
    expect_bit(1'b0, "write one to clear");

    // clear one edge before the set, in the same edge, and one edge after
    clear_against_set(0, 1'b1, "clear one cycle before the set");
    clear_against_set(1, 1'b1, "clear in the cycle of the set");
    clear_against_set(2, 1'b0, "clear one cycle after the set");

    // reset with the level low, both in flight and settled: no set after release
    @(posedge clk);
    #1 all_fit = 1'b0;
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    expect_bit(1'b0, "reset with the level in flight");
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    expect_bit(1'b0, "reset with the level low");

    // a rise, as the clk reset makes, sets nothing; the next fall does
    all_fit = 1'b1;
    repeat (6) @(posedge clk);
    expect_bit(1'b0, "rise of the level");
    all_fit = 1'b0;
    repeat (6) @(posedge clk);
    expect_bit(1'b1, "fall after the reset");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
