// bound into xs_coder and xs_clock_gate by scripts/gate_duty.sh; reads the units' own load terms by name, so it
// builds on the free-running RTL and on the gated one alike

module gate_duty_count (
  input logic clk,
  input logic rst_n,
  input logic term
);

  longint cycles = 0;
  longint high = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles <= cycles + 1;
      if (term === 1'b1) begin
        high <= high + 1;
      end
    end
  end

  function automatic real duty();
    return cycles == 0 ? 0.0 : real'(high) / real'(cycles);
  endfunction

endmodule

module gate_duty (
  input logic clk,
  input logic pclk,
  input logic core_rst_n,
  input logic apb_rst_n,
  input logic prc_done,
  input logic packer_done,
  input logic err_order,
  input logic err_overrun,
  input logic grp_wr_valid
);

  // search controller
  int search_flops;
  initial search_flops = $bits(u_search.state) + $bits(u_search.packer_busy) + $bits(u_search.queue_valid)
    + $bits(u_search.queue_index) + $bits(u_search.queue_row0) + $bits(u_search.parity_busy) + $bits(u_search.index)
    + $bits(u_search.index_prev) + $bits(u_search.vp_ok) + $bits(u_search.act_rate) + $bits(u_search.act_gain)
    + $bits(u_search.act_prio) + $bits(u_search.pend_take) + $bits(u_search.set_loaded) + $bits(u_search.credit)
    + $bits(u_search.level) + $bits(u_search.budget) + $bits(u_search.pass_number) + $bits(u_search.base_q)
    + $bits(u_search.base_r) + $bits(u_search.used) + $bits(u_search.h_none) + $bits(u_search.pk_q)
    + $bits(u_search.pk_r) + $bits(u_search.pk_lprc) + $bits(u_search.pk_raw) + $bits(u_search.pk_lcnt)
    + $bits(u_search.pk_ldat) + $bits(u_search.pk_modes) + $bits(u_search.lane_q) + $bits(u_search.lane_r)
    + $bits(u_search.prev_trunc) + $bits(u_search.pk_trunc) + $bits(u_search.setting)
    + $bits(u_search.lanes_active) + $bits(u_search.pass_start) + $bits(u_search.ls_start)
    + $bits(u_search.pk_start) + $bits(u_search.packed_count) + $bits(u_search.packed_lprc)
    + $bits(u_search.packed_setting) + $bits(u_search.order_errors) + $bits(u_search.overruns)
    + $bits(u_search.loads);

  logic search_running;
  logic search_events;

  assign search_running = u_search.search_begin || u_search.state != 3'd0 || u_search.pk_start;
  assign search_events = prc_done || packer_done || err_order || err_overrun;

  gate_duty_count u_search_busy (.clk(clk), .rst_n(core_rst_n), .term(u_search.state != 3'd0));
  gate_duty_count u_search_enable (.clk(clk), .rst_n(core_rst_n), .term(search_running || search_events));

  // coefficient store
  int coef_hold_flops;
  initial coef_hold_flops = $bits(u_coef_store.g_bank[0].hold_addr) + $bits(u_coef_store.g_bank[0].hold_data);
  int coef_capture_flops;
  initial coef_capture_flops = $bits(u_coef_store.g_bank[0].capture);
  int coef_port_flops;
  initial coef_port_flops = $bits(u_coef_store.rd0_data);

  logic [7:0] coef_write;
  logic [7:0] coef_read;

  for (genvar j = 0; j < 8; j++) begin : g_coef_bank
    assign coef_write[j] = u_coef_store.g_bank[j].write_new;
    assign coef_read[j] = u_coef_store.g_bank[j].read;
    gate_duty_count u_hold (.clk(clk), .rst_n(core_rst_n), .term(coef_write[j]));
  end

  gate_duty_count u_coef_hold (.clk(clk), .rst_n(core_rst_n), .term(grp_wr_valid));
  gate_duty_count u_coef_read (.clk(clk), .rst_n(core_rst_n), .term(|coef_read));
  gate_duty_count u_coef_port0 (.clk(clk), .rst_n(core_rst_n), .term(u_coef_store.valid0[1]));
  gate_duty_count u_coef_port1 (.clk(clk), .rst_n(core_rst_n), .term(u_coef_store.valid1[1]));
  gate_duty_count u_coef_ports (.clk(clk), .rst_n(core_rst_n),
                                .term(u_coef_store.valid0[1] || u_coef_store.valid1[1]));

  // count store
  int count_hold_flops;
  initial count_hold_flops = $bits(u_count_store.hold_address) + $bits(u_count_store.hold_data);
  int count_capture_flops;
  initial count_capture_flops = $bits(u_count_store.capture);
  int fan_flops;
  initial fan_flops = $bits(u_count_store.fan_band) + $bits(u_count_store.fan_real)
    + $bits(u_count_store.fan_first_band) + $bits(u_count_store.fan_last_band)
    + $bits(u_count_store.fan_last_packet) + $bits(u_count_store.fan_last) + $bits(u_count_store.fan_counts)
    + $bits(u_count_store.fan_tops) + $bits(u_count_store.fan_gain) + $bits(u_count_store.fan_prio)
    + $bits(u_count_store.fan_tprev);
  int skid_flops;
  initial skid_flops = $bits(u_count_store.skid);

  logic [1:0] count_hold;

  assign count_hold[0] = u_count_store.g_table[0].write_here && u_count_store.read_issue;
  assign count_hold[1] = u_count_store.g_table[1].write_here && u_count_store.read_issue;

  gate_duty_count u_count_hold (.clk(clk), .rst_n(core_rst_n), .term(|count_hold));
  gate_duty_count u_count_read (.clk(clk), .rst_n(core_rst_n), .term(u_count_store.read_issue));
  gate_duty_count u_count_fan (.clk(clk), .rst_n(core_rst_n), .term(u_count_store.fan_load));
  gate_duty_count u_count_lane (.clk(clk), .rst_n(core_rst_n), .term(u_count_store.fan_valid));
  gate_duty_count u_count_skid (.clk(clk), .rst_n(core_rst_n), .term(u_count_store.push));

  // configuration synchronizer
  gate_duty_count u_config_pending (.clk(clk), .rst_n(core_rst_n), .term(u_config_sync.capture));
  gate_duty_count u_config_status (.clk(clk), .rst_n(core_rst_n), .term(u_config_sync.snapshot));

  // register file, on pclk
  gate_duty_count u_regs_committed (.clk(pclk), .rst_n(apb_rst_n), .term(u_regs.copy));
  gate_duty_count u_regs_status (.clk(pclk), .rst_n(apb_rst_n),
                                 .term(u_regs.status_request_sync && !u_regs.sts_ack));
  gate_duty_count u_regs_staging (.clk(pclk), .rst_n(apb_rst_n), .term(u_regs.write_access));

  // table
  function automatic string verdict(int flops, real duty, string rule);
    if (rule != "") return rule;
    if (flops < 64) return "no gate: under 64 flops";
    if (duty > 0.5) return "no gate: duty above one half";
    return "gate";
  endfunction

  task automatic row(string unit, string group, int flops, string term, real duty, string rule);
    $display("DUTY | %-14s | %-26s | %5d | %-44s | %6.2f%% | %s", unit, group, flops, term, 100.0 * duty,
             verdict(flops, duty, rule));
  endtask

  final begin
    $display("DUTY clk cycles after reset: %0d", u_search_busy.cycles);
    $display("DUTY | %-14s | %-26s | %5s | %-44s | %7s | %s", "unit", "group", "flops", "enable term", "duty",
             "decision");
    row("search", "every register", search_flops,
        "begin, not IDLE, pk_start, prc/pk_done, errors", u_search_enable.duty(), "");
    row("search", "every register", search_flops, "state not IDLE alone", u_search_busy.duty(),
        "no gate: misses the IDLE events");
    row("coef store", "write holding, 8 banks", 8 * coef_hold_flops, "grp_wr_valid", u_coef_hold.duty(), "");
    for (int j = 0; j < 8; j++) begin
      row("coef store", $sformatf("write holding, bank %0d", j), coef_hold_flops,
          $sformatf("g_bank[%0d].write_new", j), g_coef_bank_duty(j), "");
    end
    row("coef store", "read capture, 8 banks", 8 * coef_capture_flops, "a bank read", u_coef_read.duty(),
        "no gate: SRAM read capture");
    row("coef store", "read port 0 output", coef_port_flops, "valid0[1]", u_coef_port0.duty(), "");
    row("coef store", "read port 1 output", coef_port_flops, "valid1[1]", u_coef_port1.duty(), "");
    row("coef store", "read port outputs", 2 * coef_port_flops, "valid0[1] or valid1[1]", u_coef_ports.duty(),
        "no gate: one gate per port");
    row("count store", "write holding, 2 tables", count_hold_flops, "write_here and read_issue",
        u_count_hold.duty(), "");
    row("count store", "read capture, 2 tables", count_capture_flops, "read_issue", u_count_read.duty(),
        "no gate: SRAM read capture");
    row("count store", "lane port, first stage", fan_flops, "fan_load", u_count_fan.duty(), "");
    row("count store", "lane port, second stage", fan_flops, "fan_valid (loads every cycle)",
        u_count_lane.duty(), "no gate: no load term of its own");
    row("count store", "packer port skid ring", skid_flops, "push", u_count_skid.duty(), "");
    row("config sync", "pending set", $bits(u_config_sync.pend_set), "capture", u_config_pending.duty(), "");
    row("config sync", "status word", $bits(u_config_sync.sts_data), "snapshot", u_config_status.duty(), "");
    row("regs (pclk)", "committed set", $bits(u_regs.committed_set), "copy", u_regs_committed.duty(),
        "no gate: pclk has no gates");
    row("regs (pclk)", "status capture", $bits(u_regs.status_capture), "status_request_sync and not sts_ack",
        u_regs_status.duty(), "no gate: pclk has no gates");
    row("regs (pclk)", "staging set", $bits(u_regs.staging_set), "write_access", u_regs_staging.duty(),
        "no gate: pclk has no gates");
  end

  function automatic real g_coef_bank_duty(int j);
    case (j)
      0: return g_coef_bank[0].u_hold.duty();
      1: return g_coef_bank[1].u_hold.duty();
      2: return g_coef_bank[2].u_hold.duty();
      3: return g_coef_bank[3].u_hold.duty();
      4: return g_coef_bank[4].u_hold.duty();
      5: return g_coef_bank[5].u_hold.duty();
      6: return g_coef_bank[6].u_hold.duty();
      default: return g_coef_bank[7].u_hold.duty();
    endcase
  endfunction

endmodule

// every clock gate of the design, present ones included
module gate_enable_duty (
  input logic clk,
  input logic enable
);

  gate_duty_count u_count (.clk(clk), .rst_n(xs_coder.core_rst_n), .term(enable));

  final begin
    $display("ENABLE | %-40s | %6.2f%%", $sformatf("%m"), 100.0 * u_count.duty());
  end

endmodule

bind xs_coder gate_duty u_gate_duty (
  .clk(clk), .pclk(pclk), .core_rst_n(core_rst_n), .apb_rst_n(apb_rst_n), .prc_done(prc_done),
  .packer_done(packer_done), .err_order(err_order), .err_overrun(err_overrun), .grp_wr_valid(grp_wr_valid)
);
bind xs_clock_gate gate_enable_duty u_gate_enable_duty (.clk(clk), .enable(enable));
