module xs_search
  import xs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                active,

  input  logic                prc_done,
  input  logic [1:0]          prc_index,
  input  logic                prc_row0,
  input  logic                err_order,
  input  logic                err_overrun,
  output logic [1:0]          parity_busy,

  input  logic                pend_valid,
  input  logic [CFG_BITS-1:0] pend_set,
  output logic                pend_take,
  output logic [4*BANDS-1:0]  act_gain,
  output logic [5*BANDS-1:0]  act_prio,
  output logic [4*BANDS-1:0]  prev_trunc,

  output logic                ls_start,
  output logic [1:0]          ls_region,
  output logic [1:0]          ls_region_prev,

  output logic                lanes_active,
  output logic                pass_start,
  output logic [4*LANES-1:0]  lane_q,
  output logic [5*LANES-1:0]  lane_r,
  output logic                vp_ok,
  output logic [15:0]         budget,
  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES-1:0]    res_fit,
  input  logic [16*LANES-1:0] res_total,
  input  logic [3*LANES-1:0]  res_raw,
  input  logic [42*LANES-1:0] res_lcnt,
  input  logic [48*LANES-1:0] res_ldat,
  input  logic [24*LANES-1:0] res_modes,

  output logic                pk_start,
  output logic                pk_parity,
  output logic [1:0]          pk_region,
  output logic [1:0]          pk_region_prev,
  output logic                pk_vp_ok,
  output logic [3:0]          pk_q,
  output logic [4:0]          pk_r,
  output logic                pk_blank,
  output logic [4*BANDS-1:0]  pk_trunc,
  output logic [4*BANDS-1:0]  pk_trunc_prev,
  output logic [BANDS-1:0]    pk_modes,
  output logic [2:0]          pk_raw,
  output logic [41:0]         pk_lcnt,
  output logic [47:0]         pk_ldat,
  output logic [15:0]         pk_lprc,
  input  logic                pk_done,

  output logic [STS_BITS-1:0] status
);

  localparam logic [12:0] CREDIT_RESET = 13'(CREDIT_PER_RATE * RATE_RESET);
  localparam logic [15:0] BUDGET_FLOOR = 16'(CREDIT_PER_RATE * RATE_MIN);

  // pass strides
  // pass 1 ends on the last setting, so the run below lane 0 can be one
  // longer than the others. Pass 2 spreads its lanes over the longest run.
  localparam int FIRST_STRIDE = SETTINGS / LANES;
  localparam int FIRST_SETTING = LAST_SETTING - (LANES - 1) * FIRST_STRIDE;
  localparam int LONGEST_RUN = (FIRST_SETTING > FIRST_STRIDE - 1) ? FIRST_SETTING : FIRST_STRIDE - 1;
  localparam int SECOND_STRIDE = (LONGEST_RUN + LANES + 1) / (LANES + 1);
  localparam int CARRIES = (25 + LANES * SECOND_STRIDE - 1) / 25;

  // pass 3 must find at most one setting for each lane in any run pass 2 leaves
  if (SECOND_STRIDE - 1 > LANES || LONGEST_RUN - LANES * SECOND_STRIDE > LANES) begin : g_lanes_check
    $error("xs_search: %0d lanes leave settings that three search passes do not reach", LANES);
  end

  typedef enum logic [2:0] {
    IDLE,
    CREDIT,
    BUDGET,
    LAUNCH,
    RUN,
    SETUP,
    FINISH
  } state_t;

  // one-hot as before the gate: reading state for the gate's enable stops synthesis recoding it by itself, and
  // B0's patch takes the credit and no-fit conditions from single state flops
  (* fsm_encoding = "auto" *) state_t state;
  logic   packer_busy;
  logic   packing_done;
  logic   search_begin;

  // a stale pk_done from the stopped packer clock counts only while packing
  assign packing_done = pk_done && packer_busy;

  // precinct queue
  logic [1:0] queue_valid;
  logic [1:0] queue_index [2];
  logic [1:0] queue_row0;
  logic [1:0] queue_shifted;

  assign search_begin = (state == IDLE) && queue_valid[0] && !packer_busy;
  assign queue_shifted = search_begin ? {1'b0, queue_valid[1]} : queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      assert (!(prc_done && queue_shifted[1]));
      queue_valid <= queue_shifted;
      if (prc_done) begin
        queue_valid[queue_shifted[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_begin) begin
      queue_index[0] <= queue_index[1];
      queue_row0[0] <= queue_row0[1];
    end
    if (prc_done) begin
      queue_index[queue_shifted[0]] <= prc_index;
      queue_row0[queue_shifted[0]] <= prc_row0;
    end
  end

  // parity held from arrival's end until packed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_busy <= 2'b00;
    end else begin
      if (packing_done) begin
        parity_busy[pk_parity] <= 1'b0;
      end
      if (prc_done) begin
        parity_busy[prc_index[0]] <= 1'b1;
      end
    end
  end

  // precinct under search
  logic [1:0] index;
  logic [1:0] index_prev;
  logic       h_none;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 2'd0;
      index_prev <= 2'd3;
      vp_ok <= 1'b0;
    end else if (search_begin) begin
      index <= queue_index[0];
      index_prev <= queue_index[0] - 2'd1;
      vp_ok <= !queue_row0[0] && !h_none;
    end
  end

  assign ls_region = index;
  assign ls_region_prev = index_prev;
  assign pk_parity = index[0];
  assign pk_region = index;
  assign pk_region_prev = index_prev;
  assign pk_vp_ok = vp_ok;

  // the last search found no fit, so its precinct goes out blank and the
  // next one is coded without prediction. h_none holds from the end of a
  // search until the next one starts, which is after packing.
  assign pk_blank = h_none;

  // active configuration
  logic       set_load;
  logic       set_loaded;
  logic [7:0] act_rate;

  assign set_load = search_begin && queue_row0[0] && pend_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_rate <= 8'(RATE_RESET);
      act_gain <= '0;
      for (int b = 0; b < BANDS; b++) begin
        act_prio[5*b +: 5] <= 5'(b);
      end
      pend_take <= 1'b0;
      set_loaded <= 1'b0;
    end else begin
      pend_take <= set_load;
      set_loaded <= set_load;
      if (set_load) begin
        act_rate <= pend_set[CFG_RATE +: 8];
        act_gain <= pend_set[CFG_GAIN +: 4*BANDS];
        act_prio <= pend_set[CFG_PRIO +: 5*BANDS];
      end
    end
  end

  // rate credit
  // the credit keeps its own register, fed from the active rate alone, so
  // that a later change can take a reservation off at its input.
  logic [12:0] credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_RESET;
    end else if (set_loaded) begin
      credit <= 13'(act_rate) * 13'(CREDIT_PER_RATE);
    end
  end

  // buffer model
  logic [12:0] level;
  logic [13:0] budget_sum;

  assign budget_sum = 14'(level) + 14'(credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 13'd0;
      budget <= 16'(CREDIT_RESET);
    end else begin
      assert (budget >= BUDGET_FLOOR);
      assert (16'(credit) >= BUDGET_FLOOR);
      if (search_begin && queue_row0[0]) begin
        level <= 13'd0;
      end else if (state == FINISH) begin
        level <= (budget >= pk_lprc) ? 13'(budget - pk_lprc) : 13'd0;
      end
      if (state == BUDGET) begin
        budget <= (budget_sum > 14'(BUDGET_CAP)) ? 16'(BUDGET_CAP) : 16'(budget_sum);
      end
    end
  end

  // pass evaluation
  logic [1:0]       pass_number;
  logic [3:0]       base_q;
  logic [4:0]       base_r;
  logic [LANES-1:0] used;

  logic             results;
  logic             found;
  logic             last_pass;
  logic [LANES-1:0] fitting;
  logic [LANES-1:0] chosen;
  logic [LANES-1:0] step;

  always_comb begin
    results = (state == RUN) && (&res_valid);
    fitting = res_fit & used;
    found = |fitting;
    chosen = fitting & (~fitting + LANES'(1));
    last_pass = (pass_number == 2'(PASSES)) || (pass_number == 2'd1 && !found);
    // used lanes form a prefix, so the highest one is where the run ends
    step = found ? (chosen >> 1) : (used & ~(used >> 1));
  end

  // one-hot selections from the lanes
  logic [3:0]  take_q;
  logic [4:0]  take_r;
  logic [15:0] take_total;
  logic [2:0]  take_raw;
  logic [41:0] take_lcnt;
  logic [47:0] take_ldat;
  logic [23:0] take_modes;
  logic [3:0]  step_q;
  logic [4:0]  step_r;

  always_comb begin
    take_q = '0;
    take_r = '0;
    take_total = '0;
    take_raw = '0;
    take_lcnt = '0;
    take_ldat = '0;
    take_modes = '0;
    step_q = '0;
    step_r = '0;
    for (int j = 0; j < LANES; j++) begin
      take_q |= lane_q[4*j +: 4] & {4{chosen[j]}};
      take_r |= lane_r[5*j +: 5] & {5{chosen[j]}};
      take_total |= res_total[16*j +: 16] & {16{chosen[j]}};
      take_raw |= res_raw[3*j +: 3] & {3{chosen[j]}};
      take_lcnt |= res_lcnt[42*j +: 42] & {42{chosen[j]}};
      take_ldat |= res_ldat[48*j +: 48] & {48{chosen[j]}};
      take_modes |= res_modes[24*j +: 24] & {24{chosen[j]}};
      step_q |= lane_q[4*j +: 4] & {4{step[j]}};
      step_r |= lane_r[5*j +: 5] & {5{step[j]}};
    end
  end

  // the base is kept as a quantization and a residue of 0 to 25, one above
  // the setting of a lane, and is normalised only in the lane settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_number <= 2'd1;
      h_none <= 1'b1;
      base_q <= 4'd0;
      base_r <= 5'd0;
    end else if (search_begin) begin
      pass_number <= 2'd1;
      h_none <= 1'b1;
      base_q <= 4'd0;
      base_r <= 5'd0;
    end else if (results) begin
      pass_number <= pass_number + 2'd1;
      if (found) begin
        h_none <= 1'b0;
      end
      if (|step) begin
        base_q <= step_q;
        base_r <= 5'd25 - step_r;
      end
    end
  end

  // settings of the chosen lane, held for the packer, or the blank
  // precinct's lengths after a first pass without a fit
  always_ff @(posedge clk) begin
    if (results && found) begin
      pk_q <= take_q;
      pk_r <= take_r;
      pk_lprc <= take_total;
      pk_raw <= take_raw;
      pk_lcnt <= take_lcnt;
      pk_ldat <= take_ldat;
      pk_modes <= take_modes;
    end else if (results && h_none) begin
      pk_r <= 5'd0;
      pk_lprc <= 16'(BLANK_LPRC);
      pk_raw <= 3'd0;
      pk_lcnt <= BLANK_LCNT;
      pk_ldat <= 48'd0;
      pk_modes <= '0;
    end
  end

  // lane settings
  logic [3:0] next_q [LANES];
  logic [4:0] next_r [LANES];

  always_comb begin
    logic [6:0] offset;
    logic [6:0] residue;
    logic [4:0] carry;
    logic [4:0] quantization;
    for (int j = 0; j < LANES; j++) begin
      offset = (pass_number == 2'd2) ? 7'(SECOND_STRIDE * j + SECOND_STRIDE - 1) : 7'(j);
      residue = 7'(base_r) + offset;
      carry = '0;
      for (int c = 1; c <= CARRIES; c++) begin
        if (residue >= 7'(25 * c)) begin
          carry = 5'(c);
        end
      end
      quantization = 5'(base_q) + carry;
      next_q[j] = quantization[3:0];
      next_r[j] = 5'(7'd24 + 7'd25 * 7'(carry) - residue);
      // settings above the last one are never used, so they stay at it
      if (quantization[4]) begin
        next_q[j] = 4'd15;
        next_r[j] = 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (search_begin) begin
        lane_q[4*j +: 4] <= 4'((FIRST_SETTING + FIRST_STRIDE * j) / 25);
        lane_r[5*j +: 5] <= 5'(24 - (FIRST_SETTING + FIRST_STRIDE * j) % 25);
      end else if (state == SETUP) begin
        lane_q[4*j +: 4] <= next_q[j];
        lane_r[5*j +: 5] <= next_r[j];
      end
    end
  end

  // a lane is used when its setting is below h
  always_ff @(posedge clk) begin
    if (state == LAUNCH) begin
      for (int j = 0; j < LANES; j++) begin
        used[j] <= h_none || (lane_q[4*j +: 4] < pk_q)
                || (lane_q[4*j +: 4] == pk_q && lane_r[5*j +: 5] > pk_r);
      end
    end
  end

  // final setting
  logic [8:0] setting;

  always_ff @(posedge clk) begin
    if (search_begin) begin
      prev_trunc <= pk_trunc;
    end
    if (state == FINISH) begin
      for (int b = 0; b < BANDS; b++) begin
        pk_trunc[4*b +: 4] <= h_none ? 4'd15 : truncation(pk_q, pk_r, act_gain[4*b +: 4], act_prio[5*b +: 5]);
      end
      setting <= h_none ? 9'(BLANK_SETTING) : 9'(pk_q) * 9'd25 + 9'd24 - 9'(pk_r);
    end
  end

  assign pk_trunc_prev = prev_trunc;

  // gate terms of the controller itself, with pk_start, which must still fall in IDLE
  assign active = search_begin || state != IDLE || pk_start;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lanes_active <= 1'b0;
      pass_start <= 1'b0;
      ls_start <= 1'b0;
      pk_start <= 1'b0;
      packer_busy <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      ls_start <= 1'b0;
      pk_start <= 1'b0;
      if (packing_done) begin
        packer_busy <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (search_begin) begin
            state <= CREDIT;
          end
        end
        CREDIT: begin
          lanes_active <= 1'b1;
          state <= BUDGET;
        end
        BUDGET: begin
          pass_start <= 1'b1;
          state <= LAUNCH;
        end
        LAUNCH: begin
          ls_start <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          if (results) begin
            if (last_pass) begin
              lanes_active <= 1'b0;
              state <= FINISH;
            end else begin
              state <= SETUP;
            end
          end
        end
        SETUP: begin
          pass_start <= 1'b1;
          state <= LAUNCH;
        end
        FINISH: begin
          pk_start <= 1'b1;
          packer_busy <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // status counts
  logic [15:0] packed_count;
  logic [15:0] packed_lprc;
  logic [8:0]  packed_setting;
  logic [7:0]  order_errors;
  logic [7:0]  overruns;
  logic [7:0]  loads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_count <= '0;
      packed_lprc <= '0;
      packed_setting <= '0;
      order_errors <= '0;
      overruns <= '0;
      loads <= '0;
    end else begin
      if (packing_done) begin
        packed_count <= packed_count + 16'd1;
        packed_lprc <= pk_lprc;
        packed_setting <= setting;
      end
      if (err_order) begin
        order_errors <= order_errors + 8'd1;
      end
      if (err_overrun) begin
        overruns <= overruns + 8'd1;
      end
      if (set_load) begin
        loads <= loads + 8'd1;
      end
    end
  end

  assign status = {loads, overruns, order_errors, packed_setting, packed_lprc, packed_count};

endmodule
