module xs_coder
  import xs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] coef_data,
  input  logic [4:0]  coef_band,
  input  logic [9:0]  coef_line,
  input  logic        coef_valid,
  output logic        coef_ready,

  output logic [31:0] cs_data,
  output logic        cs_last,
  output logic        cs_valid,
  input  logic        cs_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  xs_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  xs_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // gated branches
  logic input_busy;
  logic input_clk;
  logic lanes_active;
  logic [LANES-1:0] lane_clk;
  logic packer_busy;
  logic packer_start;
  logic packer_clk;

  xs_clock_gate u_input_gate (
    .clk(clk),
    .enable(coef_valid | input_busy),
    .test_enable(scan_en),
    .gclk(input_clk)
  );

  xs_clock_gate u_packer_gate (
    .clk(clk),
    .enable(packer_start | packer_busy),
    .test_enable(scan_en),
    .gclk(packer_clk)
  );

  // input unit
  logic        grp_wr_valid;
  logic [2:0]  grp_wr_bank;
  logic [8:0]  grp_wr_addr;
  logic [63:0] grp_wr_data;
  logic        cnt_wr_valid;
  logic [1:0]  cnt_wr_region;
  logic [6:0]  cnt_wr_word;
  logic [63:0] cnt_wr_data;
  logic        prc_done;
  logic [1:0]  prc_index;
  logic        prc_row0;
  logic [1:0]  parity_busy;
  logic        err_order;
  logic        err_overrun;

  xs_input u_input (
    .clk(input_clk),
    .rst_n(core_rst_n),
    .coef_data(coef_data),
    .coef_band(coef_band),
    .coef_line(coef_line),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .grp_wr_valid(grp_wr_valid),
    .grp_wr_bank(grp_wr_bank),
    .grp_wr_addr(grp_wr_addr),
    .grp_wr_data(grp_wr_data),
    .cnt_wr_valid(cnt_wr_valid),
    .cnt_wr_region(cnt_wr_region),
    .cnt_wr_word(cnt_wr_word),
    .cnt_wr_data(cnt_wr_data),
    .prc_done(prc_done),
    .prc_index(prc_index),
    .prc_row0(prc_row0),
    .parity_busy(parity_busy),
    .err_order(err_order),
    .err_overrun(err_overrun),
    .busy(input_busy)
  );

  // gate enables low while their unit is idle
  logic input_quiet;

  assign input_quiet = !coef_valid && coef_ready && !grp_wr_valid && !cnt_wr_valid
                     && !prc_done && !err_order && !err_overrun;

  // the input unit settles within four cycles of its last visible activity
  input_idle: assert property (@(posedge clk) !core_rst_n || !input_busy
                   || !(input_quiet && $past(input_quiet, 1) && $past(input_quiet, 2)
                        && $past(input_quiet, 3) && $past(input_quiet, 4)));

  // coefficient store
  logic        rd0_valid;
  logic [2:0]  rd0_bank;
  logic [8:0]  rd0_addr;
  logic [63:0] rd0_data;
  logic        rd1_valid;
  logic [2:0]  rd1_bank;
  logic [8:0]  rd1_addr;
  logic [63:0] rd1_data;

  xs_coef_store u_coef_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(grp_wr_valid),
    .wr_bank(grp_wr_bank),
    .wr_addr(grp_wr_addr),
    .wr_data(grp_wr_data),
    .rd0_valid(rd0_valid),
    .rd0_bank(rd0_bank),
    .rd0_addr(rd0_addr),
    .rd0_data(rd0_data),
    .rd1_valid(rd1_valid),
    .rd1_bank(rd1_bank),
    .rd1_addr(rd1_addr),
    .rd1_data(rd1_data)
  );

  // count store and beat stream
  logic                   ls_start;
  logic [1:0]             ls_region;
  logic [1:0]             ls_region_prev;
  logic                   ps_start;
  logic [1:0]             ps_region;
  logic [1:0]             ps_region_prev;
  logic [7:0]             ps_first_beat;
  logic [7:0]             ps_last_beat;
  logic                   ps_valid;
  logic                   ps_ready;
  logic [7:0]             ps_beat;
  logic [4:0]             ps_band;
  logic [3:0]             ps_real;
  logic                   ps_last;
  logic [31:0]            ps_counts;
  logic [31:0]            ps_tops;
  logic [4*BANDS-1:0]     act_gain;
  logic [5*BANDS-1:0]     act_prio;
  logic [4*BANDS-1:0]     prev_trunc;
  logic                   lb_valid;
  logic [4:0]             lb_band;
  logic [3:0]             lb_real;
  logic                   lb_first_band;
  logic                   lb_last_band;
  logic                   lb_last_packet;
  logic                   lb_last;
  logic [31:0]            lb_counts;
  logic [31:0]            lb_tops;
  logic [3:0]             lb_gain;
  logic [4:0]             lb_prio;
  logic [3:0]             lb_tprev;
  logic                   count_hold_load;
  logic                   count_hold_clk;
  logic                   count_fan_load;
  logic                   count_fan_clk;
  logic                   count_skid_load;
  logic                   count_skid_clk;

  // the count tables, their read capture and the second lane stage stay on the free clock
  xs_clock_gate u_count_hold_gate (
    .clk(clk),
    .enable(count_hold_load),
    .test_enable(scan_en),
    .gclk(count_hold_clk)
  );

  xs_clock_gate u_count_fan_gate (
    .clk(clk),
    .enable(count_fan_load),
    .test_enable(scan_en),
    .gclk(count_fan_clk)
  );

  xs_clock_gate u_count_skid_gate (
    .clk(clk),
    .enable(count_skid_load),
    .test_enable(scan_en),
    .gclk(count_skid_clk)
  );

  xs_count_store u_count_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_load(count_hold_load),
    .hold_clk(count_hold_clk),
    .fan_load(count_fan_load),
    .fan_clk(count_fan_clk),
    .skid_load(count_skid_load),
    .skid_clk(count_skid_clk),
    .wr_valid(cnt_wr_valid),
    .wr_region(cnt_wr_region),
    .wr_word(cnt_wr_word),
    .wr_data(cnt_wr_data),
    .ls_start(ls_start),
    .ls_region(ls_region),
    .ls_region_prev(ls_region_prev),
    .ps_start(ps_start),
    .ps_region(ps_region),
    .ps_region_prev(ps_region_prev),
    .ps_first_beat(ps_first_beat),
    .ps_last_beat(ps_last_beat),
    .ps_valid(ps_valid),
    .ps_ready(ps_ready),
    .ps_beat(ps_beat),
    .ps_band(ps_band),
    .ps_real(ps_real),
    .ps_last(ps_last),
    .ps_counts(ps_counts),
    .ps_tops(ps_tops),
    .act_gain(act_gain),
    .act_prio(act_prio),
    .prev_trunc(prev_trunc),
    .lb_valid(lb_valid),
    .lb_band(lb_band),
    .lb_real(lb_real),
    .lb_first_band(lb_first_band),
    .lb_last_band(lb_last_band),
    .lb_last_packet(lb_last_packet),
    .lb_last(lb_last),
    .lb_counts(lb_counts),
    .lb_tops(lb_tops),
    .lb_gain(lb_gain),
    .lb_prio(lb_prio),
    .lb_tprev(lb_tprev)
  );

  // candidate lanes
  logic                   pass_start;
  logic [4*LANES-1:0]     lane_q;
  logic [5*LANES-1:0]     lane_r;
  logic                   vp_ok;
  logic [15:0]            budget;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_fit;
  logic [16*LANES-1:0]    res_total;
  logic [3*LANES-1:0]     res_raw;
  logic [42*LANES-1:0]    res_lcnt;
  logic [48*LANES-1:0]    res_ldat;
  logic [24*LANES-1:0]    res_modes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xs_clock_gate u_gate (
      .clk(clk),
      .enable(lanes_active),
      .test_enable(scan_en),
      .gclk(lane_clk[lane])
    );

    xs_lane u_lane (
      .clk(lane_clk[lane]),
      .rst_n(core_rst_n),
      .pass_start(pass_start),
      .set_q(lane_q[4*lane +: 4]),
      .set_r(lane_r[5*lane +: 5]),
      .vp_ok(vp_ok),
      .budget(budget),
      .lb_valid(lb_valid),
      .lb_band(lb_band),
      .lb_real(lb_real),
      .lb_first_band(lb_first_band),
      .lb_last_band(lb_last_band),
      .lb_last_packet(lb_last_packet),
      .lb_last(lb_last),
      .lb_counts(lb_counts),
      .lb_tops(lb_tops),
      .lb_gain(lb_gain),
      .lb_prio(lb_prio),
      .lb_tprev(lb_tprev),
      .res_valid(res_valid[lane]),
      .res_fit(res_fit[lane]),
      .res_total(res_total[16*lane +: 16]),
      .res_raw(res_raw[3*lane +: 3]),
      .res_lcnt(res_lcnt[42*lane +: 42]),
      .res_ldat(res_ldat[48*lane +: 48]),
      .res_modes(res_modes[24*lane +: 24])
    );
  end

  // configuration and status crossings
  logic                   cfg_req;
  logic                   cfg_ack;
  logic                   cfg_need;
  logic [CFG_BITS-1:0]    cfg_data;
  logic                   pend_valid;
  logic [CFG_BITS-1:0]    pend_set;
  logic                   pend_take;
  logic                   sts_req;
  logic                   sts_ack;
  logic [STS_BITS-1:0]    sts_data;
  logic [STS_BITS-1:0]    status;
  logic                   config_pend_load;
  logic                   config_pend_clk;
  logic                   config_status_load;
  logic                   config_status_clk;

  // synchronizers, handshake and snapshot loop stay on the free clock, and both enables come from clk flops
  xs_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_pend_load),
    .test_enable(scan_en),
    .gclk(config_pend_clk)
  );

  xs_clock_gate u_config_status_gate (
    .clk(clk),
    .enable(config_status_load),
    .test_enable(scan_en),
    .gclk(config_status_clk)
  );

  xs_config_sync u_config_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .pend_load(config_pend_load),
    .pend_clk(config_pend_clk),
    .status_load(config_status_load),
    .status_clk(config_status_clk),
    .cfg_req(cfg_req),
    .cfg_data(cfg_data),
    .cfg_ack(cfg_ack),
    .cfg_need(cfg_need),
    .pend_valid(pend_valid),
    .pend_set(pend_set),
    .pend_take(pend_take),
    .status(status),
    .sts_req(sts_req),
    .sts_ack(sts_ack),
    .sts_data(sts_data)
  );

  // the pending set loads once a transfer, in the cycle before its acknowledge rises
  config_pend_idle: assert property (@(posedge clk) !core_rst_n || !$past(config_pend_load)
                                     || (cfg_ack && !$past(cfg_ack)));

  // the status word loads once a snapshot, in the cycle before its request rises
  config_status_idle: assert property (@(posedge clk) !core_rst_n || !$past(config_status_load)
                                       || (sts_req && !$past(sts_req)));

  // search controller
  logic                   pk_parity;
  logic [1:0]             pk_region;
  logic [1:0]             pk_region_prev;
  logic                   pk_vp_ok;
  logic [3:0]             pk_q;
  logic [4:0]             pk_r;
  logic                   pk_blank;
  logic [4*BANDS-1:0]     pk_trunc;
  logic [4*BANDS-1:0]     pk_trunc_prev;
  logic [BANDS-1:0]       pk_modes;
  logic [2:0]             pk_raw;
  logic [41:0]            pk_lcnt;
  logic [47:0]            pk_ldat;
  logic [15:0]            pk_lprc;
  logic                   packer_done;
  logic                   search_active;
  logic                   search_clk;

  // the controller takes prc_done, pk_done and the error pulses while in IDLE, so each opens the gate
  xs_clock_gate u_search_gate (
    .clk(clk),
    .enable(search_active | prc_done | packer_done | err_order | err_overrun),
    .test_enable(scan_en),
    .gclk(search_clk)
  );

  xs_search u_search (
    .clk(search_clk),
    .rst_n(core_rst_n),
    .active(search_active),
    .prc_done(prc_done),
    .prc_index(prc_index),
    .prc_row0(prc_row0),
    .err_order(err_order),
    .err_overrun(err_overrun),
    .parity_busy(parity_busy),
    .pend_valid(pend_valid),
    .pend_set(pend_set),
    .pend_take(pend_take),
    .act_gain(act_gain),
    .act_prio(act_prio),
    .prev_trunc(prev_trunc),
    .ls_start(ls_start),
    .ls_region(ls_region),
    .ls_region_prev(ls_region_prev),
    .lanes_active(lanes_active),
    .pass_start(pass_start),
    .lane_q(lane_q),
    .lane_r(lane_r),
    .vp_ok(vp_ok),
    .budget(budget),
    .res_valid(res_valid),
    .res_fit(res_fit),
    .res_total(res_total),
    .res_raw(res_raw),
    .res_lcnt(res_lcnt),
    .res_ldat(res_ldat),
    .res_modes(res_modes),
    .pk_start(packer_start),
    .pk_parity(pk_parity),
    .pk_region(pk_region),
    .pk_region_prev(pk_region_prev),
    .pk_vp_ok(pk_vp_ok),
    .pk_q(pk_q),
    .pk_r(pk_r),
    .pk_blank(pk_blank),
    .pk_trunc(pk_trunc),
    .pk_trunc_prev(pk_trunc_prev),
    .pk_modes(pk_modes),
    .pk_raw(pk_raw),
    .pk_lcnt(pk_lcnt),
    .pk_ldat(pk_ldat),
    .pk_lprc(pk_lprc),
    .pk_done(packer_done),
    .status(status)
  );

  // packer
  xs_packer u_packer (
    .clk(packer_clk),
    .rst_n(core_rst_n),
    .pk_start(packer_start),
    .pk_parity(pk_parity),
    .pk_region(pk_region),
    .pk_region_prev(pk_region_prev),
    .pk_vp_ok(pk_vp_ok),
    .pk_q(pk_q),
    .pk_r(pk_r),
    .pk_blank(pk_blank),
    .pk_trunc(pk_trunc),
    .pk_trunc_prev(pk_trunc_prev),
    .pk_modes(pk_modes),
    .pk_raw(pk_raw),
    .pk_lcnt(pk_lcnt),
    .pk_ldat(pk_ldat),
    .pk_lprc(pk_lprc),
    .pk_done(packer_done),
    .busy(packer_busy),
    .ps_start(ps_start),
    .ps_region(ps_region),
    .ps_region_prev(ps_region_prev),
    .ps_first_beat(ps_first_beat),
    .ps_last_beat(ps_last_beat),
    .ps_valid(ps_valid),
    .ps_ready(ps_ready),
    .ps_beat(ps_beat),
    .ps_band(ps_band),
    .ps_real(ps_real),
    .ps_last(ps_last),
    .ps_counts(ps_counts),
    .ps_tops(ps_tops),
    .rd0_valid(rd0_valid),
    .rd0_bank(rd0_bank),
    .rd0_addr(rd0_addr),
    .rd0_data(rd0_data),
    .rd1_valid(rd1_valid),
    .rd1_bank(rd1_bank),
    .rd1_addr(rd1_addr),
    .rd1_data(rd1_data),
    .cs_data(cs_data),
    .cs_last(cs_last),
    .cs_valid(cs_valid),
    .cs_ready(cs_ready)
  );

  // the packer is idle from the cycle after it finishes a precinct until its next start
  packer_idle_done: assert property (@(posedge clk) !core_rst_n || !$past(packer_done) || !packer_busy);
  packer_idle_start: assert property (@(posedge clk) !core_rst_n || $past(packer_busy) || $past(packer_start)
                                      || !packer_busy);

  // the search controller is idle from the cycle after it starts the packer until its next search
  search_idle: assert property (@(posedge clk) !core_rst_n || !$past(packer_start) || !search_active);

  // the count store's holding registers load only on a count write, the lane stage only while the lanes run,
  // and the skid ring only while the packer runs
  count_hold_idle: assert property (@(posedge clk) !core_rst_n || !count_hold_load || cnt_wr_valid);
  count_fan_idle: assert property (@(posedge clk) !core_rst_n || !count_fan_load || lanes_active);
  count_skid_idle: assert property (@(posedge clk) !core_rst_n || !count_skid_load || packer_busy);

  // register file
  xs_regs u_regs (
    .clk(pclk),
    .rst_n(apb_rst_n),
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
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_need(cfg_need),
    .cfg_data(cfg_data),
    .sts_req(sts_req),
    .sts_ack(sts_ack),
    .sts_data(sts_data)
  );

endmodule
