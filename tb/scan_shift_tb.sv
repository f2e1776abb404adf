`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD_PS = 20000;
  localparam int MARGIN = 256;
  localparam int DEPTH = 8192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic        presetn = 1'b1;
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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  int length [CHAINS];
  logic invert [CHAINS];
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] shifted [DEPTH];
  logic [CHAINS-1:0] observed [DEPTH];
  int cycles;
  int passed;

  // one xorshift generator for each chain, from its own seed
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic read_lengths();
    int value;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "no +invert%0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
    if (cycles >= DEPTH) begin
      $fatal(1, "chains longer than %0d flops", DEPTH - MARGIN);
    end
  endtask

  // scan_out is sampled and scan_in changed while both clocks are low, so bit n - length leaves at cycle n
  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int n = 0; n < cycles; n++) begin
      observed[n] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        shifted[n][chain] = state[chain][0];
      end
      scan_in = shifted[n];
      #(HALF_PERIOD_PS * 1ps);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD_PS * 1ps);
      clk = 1'b0;
      pclk = 1'b0;
    end
  endtask

  // smallest delay at which every later bit of scan_out equals the shifted bit, or -1
  function automatic int measured_delay(input int chain);
    logic equal;
    for (int delay = 1; delay + MARGIN <= cycles; delay++) begin
      equal = 1'b1;
      for (int n = delay; n < cycles && equal; n++) begin
        equal = observed[n][chain] === (shifted[n - delay][chain] ^ invert[chain]);
      end
      if (equal) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic check(input int chain);
    int unknown;
    int mismatch;
    int delay;
    logic bit_out;
    if (length[chain] <= 0) begin
      $display("FAIL chain %0d: not traced", chain);
      return;
    end
    unknown = -1;
    mismatch = -1;
    // Icarus gives $isunknown of a bit of an array word as 1, so the bit is taken out first
    for (int n = cycles - 1; n >= length[chain]; n--) begin
      bit_out = observed[n][chain];
      if ($isunknown(bit_out)) begin
        unknown = n;
      end
      if (bit_out !== (shifted[n - length[chain]][chain] ^ invert[chain])) begin
        mismatch = n;
      end
    end
    delay = measured_delay(chain);
    if (unknown >= 0) begin
      $display("FAIL chain %0d: scan_out[%0d] unknown at cycle %0d, %0d cycles after the chain is full",
               chain, chain, unknown, unknown - length[chain]);
    end else if (mismatch >= 0) begin
      $display("FAIL chain %0d: first mismatch at cycle %0d (bit %0d in, traced length %0d), measured delay %0d",
               chain, mismatch, mismatch - length[chain], length[chain], delay);
    end else if (delay != length[chain]) begin
      $display("FAIL chain %0d: measured delay %0d, traced length %0d", chain, delay, length[chain]);
    end else begin
      $display("PASS chain %0d: length %0d, %0d bits compared", chain, delay, cycles - delay);
      passed = passed + 1;
    end
  endtask

  initial begin
    read_lengths();
    shift();
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain);
    end
    $display("%0d of %0d chains pass after %0d shift cycles", passed, CHAINS, cycles);
    if (passed != CHAINS) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
