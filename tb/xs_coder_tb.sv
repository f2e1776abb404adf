module xs_coder_tb;

  localparam int PROGRAM_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int LAST_DEPTH = 256;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int POLL_LIMIT = 1000;
  localparam int PCLK_PERIOD_PS = 20000;
  localparam int READY_ALLOWANCE = 400;

  localparam logic [3:0] OP_SEND = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_ALIGN = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;
  localparam logic [3:0] OP_EXPECT = 4'd5;
  localparam logic [3:0] OP_DRAIN = 4'd6;
  localparam logic [3:0] OP_CORE_RESET = 4'd7;
  localparam logic [3:0] OP_APB_RESET = 4'd8;
  localparam logic [3:0] OP_READY_LOW = 4'd9;
  localparam logic [3:0] OP_PCLK_WAIT = 4'd10;
  localparam logic [3:0] OP_POLL = 4'd11;
  localparam logic [3:0] OP_END = 4'd15;

  // unused opcode, so a program without END stops at the first word past its end
  localparam logic [127:0] FILLER = {4'd14, 124'd0};

  // every bench variable has a declared start value, because gate-level runs fill the others at random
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

  // run settings
  string       test_name = "";
  string       program_path = "";
  int          seed = 1;
  real         period_ns = 8.333;
  int          clk_period_ps = 8333;
  int          clk_high_ps = 4166;
  int          clk_low_ps = 4167;
  int          clk_start_ps = 2000;
  int          pclk_start_ps = 3000;
  logic [31:0] random_state = 32'd1;

  // program
  logic [127:0] program_words [PROGRAM_DEPTH];
  int           program_counter = 0;
  int           align_mark = 0;

  // expected output
  logic [32:0] expected_words [EXPECT_DEPTH];
  int          expected_origin [EXPECT_DEPTH];
  int          expected_head = 0;
  int          expected_tail = 0;

  // precincts awaiting their last word
  int last_send_cycles [LAST_DEPTH];
  int last_head = 0;
  int last_tail = 0;

  // coefficient driver
  logic        send_pending = 1'b0;
  logic [63:0] send_data = '0;
  logic [4:0]  send_band = '0;
  logic [9:0]  send_line = '0;
  logic        send_last = 1'b0;
  logic        coef_marked_last = 1'b0;

  // packetizer ready
  int   ready_hold = 0;
  int   ready_request = 0;
  logic ready_request_valid = 1'b0;
  logic ready_beyond_allowance = 1'b0;
  logic ready_hold_long = 1'b0;
  int   long_hold_end = 0;

  // apb master
  logic        apb_pending = 1'b0;
  logic [1:0]  apb_phase = 2'd0;
  logic        apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  logic [3:0]  apb_request_strb = '0;
  logic [31:0] apb_result_data = '0;
  logic        apb_result_error = 1'b0;

  // clk side state
  int          cycle = 0;
  int          pclk_cycle = 0;
  realtime     core_reset_at = 0.0;
  realtime     apb_reset_at = 0.0;
  logic        started = 1'b0;
  int          edges_since_release = 0;
  logic        output_stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  logic        stalled_last = 1'b0;
  logic        output_offered = 1'b0;
  logic        awaiting_first_word = 1'b1;
  int          previous_last_cycle = 0;
  int          words_received = 0;

  // figures
  int turnaround_start = 0;
  int turnaround_cycles = 0;
  int search_cycles = 0;
  int input_stall_cycles = 0;

  logic run_over = 1'b0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic finish_run(input logic passed, input string reason);
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    $display("FIGURE turnaround_cycles %0d", turnaround_cycles);
    $display("FIGURE search_cycles %0d", search_cycles);
    $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("%s", reason);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    finish_run(1'b0, $sformatf("at %0t, clk cycle %0d, program word %0d: %s", $realtime, cycle, program_counter, reason));
  endtask

  // clocks
  task automatic run_clk();
    #(clk_start_ps * 1ps);
    forever begin
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  endtask

  task automatic run_pclk();
    #(pclk_start_ps * 1ps);
    forever begin
      pclk = 1'b1;
      #((PCLK_PERIOD_PS / 2) * 1ps);
      pclk = 1'b0;
      #((PCLK_PERIOD_PS / 2) * 1ps);
    end
  endtask

  // clk side drive
  always @(negedge clk) begin
    coef_valid = send_pending;
    if (send_pending) begin
      coef_data = send_data;
      coef_band = send_band;
      coef_line = send_line;
      coef_marked_last = send_last;
    end

    if (ready_request_valid) begin
      ready_hold = ready_request;
      ready_hold_long = ready_request > READY_ALLOWANCE;
      ready_request_valid = 1'b0;
    end
    cs_ready = ready_hold == 0;
  end

  // clk side checks
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog, no END after %0d clk cycles", WATCHDOG_CYCLES));
    end

    if (started) begin
      if (!rst_n && $realtime > core_reset_at) begin
        if (coef_ready) begin
          fail("coef_ready high while rst_n is low");
        end
        if (cs_valid) begin
          fail("cs_valid high while rst_n is low");
        end
      end

      // coefficient input
      if (!rst_n) begin
        edges_since_release = 0;
      end else if (edges_since_release < 4) begin
        edges_since_release = edges_since_release + 1;
      end
      // coef_ready rises at the third edge after release, so the first cycle counted is the one sampled at the fourth
      if (rst_n && edges_since_release > 3 && coef_valid && !coef_ready) begin
        input_stall_cycles = input_stall_cycles + 1;
      end
      if (coef_valid && coef_ready) begin
        if (coef_marked_last) begin
          if (last_tail - last_head >= LAST_DEPTH) begin
            fail("too many precincts waiting for their last word");
          end
          last_send_cycles[last_tail % LAST_DEPTH] = cycle;
          last_tail = last_tail + 1;
        end
        send_pending = 1'b0;
      end

      // codestream hold
      if (rst_n && output_stalled) begin
        if (!cs_valid || cs_data != stalled_data || cs_last != stalled_last) begin
          fail($sformatf("cs word %0d changed while cs_ready was low: held last=%0b data=%08h, now valid=%0b last=%0b data=%08h",
                         words_received, stalled_last, stalled_data, cs_valid, cs_last, cs_data));
        end
      end
      output_stalled = rst_n && cs_valid && !cs_ready;
      stalled_data = cs_data;
      stalled_last = cs_last;
      output_offered = rst_n && cs_valid;

      // search figure
      if (rst_n && cs_valid && awaiting_first_word) begin
        awaiting_first_word = 1'b0;
        if (last_head != last_tail && previous_last_cycle <= last_send_cycles[last_head % LAST_DEPTH]) begin
          if (cycle - last_send_cycles[last_head % LAST_DEPTH] > search_cycles) begin
            search_cycles = cycle - last_send_cycles[last_head % LAST_DEPTH];
          end
        end
      end

      // codestream words
      if (rst_n && cs_valid && cs_ready) begin
        if (expected_head == expected_tail) begin
          fail($sformatf("cs word %0d unexpected: got last=%0b data=%08h", words_received, cs_last, cs_data));
        end else if ({cs_last, cs_data} != expected_words[expected_head % EXPECT_DEPTH]) begin
          fail($sformatf("cs word %0d (EXPECT at program word %0d): expected last=%0b data=%08h, got last=%0b data=%08h",
                         words_received, expected_origin[expected_head % EXPECT_DEPTH],
                         expected_words[expected_head % EXPECT_DEPTH][32], expected_words[expected_head % EXPECT_DEPTH][31:0],
                         cs_last, cs_data));
        end
        expected_head = expected_head + 1;
        words_received = words_received + 1;

        // a precinct whose predecessor's last word came after its own last coefficient has waited for it,
        // which only a run that holds cs_ready low beyond the allowance may cause. In such a run a turnaround
        // counts from the latest of the last coefficient, the predecessor's last word and the end of the hold
        if (cs_last) begin
          awaiting_first_word = 1'b1;
          if (last_head != last_tail) begin
            turnaround_start = last_send_cycles[last_head % LAST_DEPTH];
            if (previous_last_cycle > turnaround_start && !ready_beyond_allowance) begin
              fail($sformatf("precinct %0d waited for its predecessor: last coefficient at cycle %0d, predecessor's last word at %0d",
                             last_head + 1, turnaround_start, previous_last_cycle));
            end
            if (ready_beyond_allowance && previous_last_cycle > turnaround_start) begin
              turnaround_start = previous_last_cycle;
            end
            if (ready_beyond_allowance && long_hold_end > turnaround_start) begin
              turnaround_start = long_hold_end;
            end
            $display("precinct %0d turnaround %0d cycles", last_head + 1, cycle - turnaround_start);
            if (cycle - turnaround_start > turnaround_cycles) begin
              turnaround_cycles = cycle - turnaround_start;
            end
            last_head = last_head + 1;
          end
          previous_last_cycle = cycle;
        end
      end

      if (ready_hold > 0) begin
        ready_hold = ready_hold - 1;
        if (ready_hold == 0 && ready_hold_long) begin
          long_hold_end = cycle;
        end
      end
    end
  end

  // apb drive
  always @(negedge pclk) begin
    case (apb_phase)
      2'd0: begin
        if (apb_pending) begin
          apb_sel = 1'b1;
          apb_enable = 1'b0;
          apb_write = apb_request_write;
          apb_addr = apb_request_addr;
          apb_wdata = apb_request_data;
          apb_strb = apb_request_strb;
          apb_phase = 2'd1;
        end else begin
          apb_sel = 1'b0;
          apb_enable = 1'b0;
        end
      end
      2'd1: begin
        apb_enable = 1'b1;
        apb_phase = 2'd2;
      end
      default: begin
      end
    endcase
  end

  // apb checks
  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;

    if (started && !presetn && $realtime > apb_reset_at && apb_ready) begin
      fail("apb_ready high while presetn is low");
    end

    if (apb_phase == 2'd2 && apb_ready) begin
      apb_result_data = apb_rdata;
      apb_result_error = apb_slverr;
      apb_phase = 2'd0;
      apb_pending = 1'b0;
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    apb_request_write = write;
    apb_request_addr = address;
    apb_request_data = write ? data : 32'd0;
    apb_request_strb = write ? strobes : 4'd0;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  task automatic wait_cycles(input int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_pclk_cycles(input int count);
    int target;
    target = pclk_cycle + count;
    wait (pclk_cycle >= target);
  endtask

  task automatic drop_clk_side_state();
    expected_head = expected_tail;
    last_head = last_tail;
    awaiting_first_word = 1'b1;
    previous_last_cycle = 0;
    output_stalled = 1'b0;
  endtask

  // program interpreter
  task automatic run_program();
    logic [127:0] word;
    int           limit;
    int           reads;
    int           delay_ps;
    int           hold_ps;

    align_mark = cycle;
    while (!run_over) begin
      if (program_counter >= PROGRAM_DEPTH) begin
        fail("program runs past the end of program memory");
        break;
      end
      word = program_words[program_counter];

      case (word[127:124])
        OP_SEND: begin
          send_data = word[63:0];
          send_band = word[68:64];
          send_line = word[78:69];
          send_last = word[79];
          send_pending = 1'b1;
          wait (!send_pending);
        end

        OP_IDLE: begin
          wait_cycles(word[31:0]);
        end

        OP_ALIGN: begin
          limit = align_mark + int'(word[31:0]);
          wait (cycle >= limit);
          align_mark = cycle;
        end

        OP_WRITE: begin
          apb_transfer(1'b1, word[43:32], word[31:0], word[47:44]);
        end

        OP_READ: begin
          apb_transfer(1'b0, word[43:32], 32'd0, 4'd0);
          if (apb_result_data != word[31:0] || apb_result_error != word[64]) begin
            fail($sformatf("READ %03h: expected data=%08h slverr=%0b, got data=%08h slverr=%0b",
                           word[43:32], word[31:0], word[64], apb_result_data, apb_result_error));
          end
        end

        OP_EXPECT: begin
          if (expected_tail - expected_head >= EXPECT_DEPTH) begin
            fail("too many expected words outstanding");
          end
          expected_words[expected_tail % EXPECT_DEPTH] = word[32:0];
          expected_origin[expected_tail % EXPECT_DEPTH] = program_counter;
          expected_tail = expected_tail + 1;
        end

        OP_DRAIN: begin
          limit = cycle + DRAIN_LIMIT;
          wait (expected_head == expected_tail || cycle >= limit);
          if (expected_head != expected_tail) begin
            fail($sformatf("DRAIN: %0d expected words not received after %0d cycles", expected_tail - expected_head, DRAIN_LIMIT));
          end
          wait_cycles(word[31:0]);
        end

        OP_CORE_RESET: begin
          delay_ps = int'(word[47:32]);
          hold_ps = int'(word[31:0]) * clk_period_ps;
          @(negedge clk);
          if (delay_ps != 0) begin
            #(delay_ps * 1ps);
          end
          rst_n = 1'b0;
          core_reset_at = $realtime;
          drop_clk_side_state();
          #(hold_ps * 1ps);
          rst_n = 1'b1;
        end

        OP_APB_RESET: begin
          delay_ps = int'(word[47:32]);
          hold_ps = int'(word[31:0]) * PCLK_PERIOD_PS;
          @(negedge pclk);
          if (delay_ps != 0) begin
            #(delay_ps * 1ps);
          end
          presetn = 1'b0;
          apb_reset_at = $realtime;
          #(hold_ps * 1ps);
          presetn = 1'b1;
        end

        // takes effect at the next falling edge and runs on while the program goes on
        OP_READY_LOW: begin
          ready_request = word[31:0];
          ready_request_valid = 1'b1;
          if (ready_request > READY_ALLOWANCE) begin
            ready_beyond_allowance = 1'b1;
          end
        end

        OP_PCLK_WAIT: begin
          wait_pclk_cycles(word[31:0]);
        end

        OP_POLL: begin
          reads = 0;
          while (!run_over) begin
            if (reads == POLL_LIMIT) begin
              fail($sformatf("POLL %03h: data masked by %08h not %08h after %0d reads, last data=%08h",
                             word[43:32], word[95:64], word[31:0], POLL_LIMIT, apb_result_data));
              break;
            end
            apb_transfer(1'b0, word[43:32], 32'd0, 4'd0);
            reads = reads + 1;
            if ((apb_result_data & word[95:64]) == word[31:0]) begin
              break;
            end
          end
        end

        OP_END: begin
          if (expected_head != expected_tail) begin
            fail($sformatf("END: %0d expected words not received", expected_tail - expected_head));
          end else begin
            wait_cycles(1);
            if (output_offered) begin
              fail("END: a codestream word is offered beyond the expected ones");
            end else begin
              finish_run(1'b1, "");
            end
          end
        end

        default: begin
          fail($sformatf("unknown operation %0d", word[127:124]));
        end
      endcase

      program_counter = program_counter + 1;
    end
  endtask

  initial begin
    int fd;
    int phase;

    // settings
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    random_state = seed ^ 32'h2545f491;
    if (random_state == 32'd0) begin
      random_state = 32'd1;
    end
    // clock phases from the seed, first pclk edge kept off the clk edges
    clk_start_ps = 2000 + int'(next_random() % clk_period_ps);
    pclk_start_ps = 2000 + int'(next_random() % PCLK_PERIOD_PS);
    phase = (pclk_start_ps - clk_start_ps + 10 * clk_period_ps) % clk_period_ps;
    if (phase < 300 || phase > clk_period_ps - 300) begin
      pclk_start_ps = pclk_start_ps + 1000;
    end

    // program
    program_path = {"tests/cases/", test_name, ".hex"};
    fd = 0;
    if (test_name != "") begin
      fd = $fopen(program_path, "r");
    end
    if (fd == 0) begin
      finish_run(1'b0, test_name == "" ? "no +test=NAME given" : {"cannot open ", program_path});
    end else begin
      $fclose(fd);
      for (int i = 0; i < PROGRAM_DEPTH; i++) begin
        program_words[i] = FILLER;
      end
      $readmemh(program_path, program_words);

      fork
        run_clk();
        run_pclk();
      join_none

      // hold both resets high for three pclk cycles first, so that the reset synchronizers fill with ones and
      // their outputs fall on assertion also from a random start; nothing is checked before the assertion
      repeat (3) @(posedge pclk);
      @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
      core_reset_at = $realtime;
      apb_reset_at = $realtime;
      started = 1'b1;
      fork
        begin
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (4) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join

      run_program();
    end
  end

endmodule
