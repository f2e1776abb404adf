module xs_packer_count
  import xs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [4*BANDS-1:0] trunc,
  input  logic [4*BANDS-1:0] trunc_prev,
  input  logic [BANDS-1:0]   modes,
  input  logic [2:0]         raw,

  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [4:0]         beat_band,
  input  logic [3:0]         beat_real,
  input  logic               beat_last,
  input  logic [31:0]        beat_counts,
  input  logic [31:0]        beat_tops,

  output logic               chunk_valid,
  input  logic               chunk_ready,
  output logic [63:0]        chunk_data,
  output logic [6:0]         chunk_length,
  output logic               chunk_end
);

  localparam int ENTRY_BITS = 79;

  // band settings of the arriving beat
  logic [1:0] beat_packet;
  logic [3:0] band_trunc;
  logic [3:0] band_trunc_prev;
  logic       band_predict;
  logic       band_raw;

  always_comb begin
    if (beat_band >= 5'd16) begin
      beat_packet = 2'd2;
    end else if (beat_band >= 5'd8) begin
      beat_packet = 2'd1;
    end else begin
      beat_packet = 2'd0;
    end
    band_trunc = trunc[4*beat_band +: 4];
    band_trunc_prev = trunc_prev[4*beat_band +: 4];
    band_predict = modes[beat_band];
    band_raw = raw[beat_packet];
  end

  // beat queue
  logic                  queue_empty;
  logic                  queue_full;
  logic                  queue_pop;
  logic [ENTRY_BITS-1:0] queue_head;

  assign beat_ready = !queue_full;

  xs_packer_queue #(
    .WIDTH(ENTRY_BITS),
    .INDEX_BITS(1)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .push(beat_valid && !queue_full),
    .push_data({beat_counts, beat_tops, beat_real, beat_last, band_trunc, band_trunc_prev,
                band_predict, band_raw}),
    .pop(queue_pop),
    .head(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  logic [31:0] head_counts;
  logic [31:0] head_tops;
  logic [3:0]  head_real;
  logic        head_last;
  logic [3:0]  head_trunc;
  logic [3:0]  head_trunc_prev;
  logic        head_predict;
  logic        head_raw;

  assign {head_counts, head_tops, head_real, head_last, head_trunc, head_trunc_prev,
          head_predict, head_raw} = queue_head;

  // code values of each slot
  logic [39:0] values;
  logic [31:0] raw_bits;
  logic        flag;

  always_comb begin
    logic [3:0] count;
    logic [3:0] count_prev;
    logic       above;
    logic       prev_larger;
    logic [3:0] bound;
    logic       bound_above;
    logic [4:0] from_count;
    logic [4:0] from_trunc;
    logic [4:0] difference;
    logic [4:0] doubled;
    logic [4:0] significance;
    logic [4:0] prediction;
    logic       same;

    values = '0;
    raw_bits = '0;
    flag = 1'b0;
    for (int j = 0; j < 8; j++) begin
      count = head_counts[4*j +: 4];
      count_prev = head_tops[4*j +: 4];

      above = count > head_trunc;
      significance = above ? {1'b0, count - head_trunc} : 5'd0;

      // prediction: the level (the larger of count and truncation) less the top (the larger of the bound and the
      // truncation), selected from differences taken side by side rather than after the two maxima
      prev_larger = count_prev > head_trunc_prev;
      bound = prev_larger ? count_prev : head_trunc_prev;
      bound_above = prev_larger ? count_prev > head_trunc : head_trunc_prev > head_trunc;
      from_count = prev_larger ? {1'b0, count} - {1'b0, count_prev} : {1'b0, count} - {1'b0, head_trunc_prev};
      from_trunc = prev_larger ? {1'b0, head_trunc} - {1'b0, count_prev}
                               : {1'b0, head_trunc} - {1'b0, head_trunc_prev};
      if (above) begin
        difference = bound_above ? from_count : {1'b0, count} - {1'b0, head_trunc};
      end else begin
        difference = bound_above ? from_trunc : 5'd0;
      end
      doubled = {difference[3:0], 1'b0};
      prediction = difference[4] ? ~doubled : doubled;

      values[5*j +: 5] = head_predict ? prediction : significance;

      // a value is zero exactly when the count is at most the truncation (significance) or the level equals the
      // top (prediction), so the flag compares those directly instead of testing the value
      same = above ? count == bound : !bound_above;
      if (4'(j) < head_real) begin
        raw_bits[28 - 4*j +: 4] = count;
        flag = flag | (head_predict ? !same : above);
      end
    end
  end

  // beat under coding
  logic        code_valid;
  logic [39:0] code_values;
  logic [31:0] code_raw_bits;
  logic        code_flag;
  logic        code_raw;
  logic [3:0]  code_real;
  logic        code_last;
  logic [1:0]  pair_index;

  // pair sequencer
  logic        pair_full;
  logic        emit;
  logic        emit_done;
  logic        code_take;
  logic [2:0]  first_slot;
  logic [2:0]  second_slot;
  logic        second_real;
  logic [4:0]  value_first;
  logic [4:0]  value_second;
  logic [5:0]  split;
  logic [6:0]  stop;
  logic [6:0]  length;

  always_comb begin
    first_slot = {pair_index, 1'b0};
    second_slot = {pair_index, 1'b1};
    second_real = {1'b0, second_slot} < code_real;
    value_first = code_values[5*first_slot +: 5];
    value_second = second_real ? code_values[5*second_slot +: 5] : 5'd0;

    split = {1'b0, value_first} + {5'd0, pair_index == 2'd0};
    stop = {1'b0, split} + {2'd0, value_second} + 7'd1;

    if (code_raw) begin
      length = {1'b0, code_real, 2'b00};
      emit_done = 1'b1;
    end else if (!code_flag) begin
      split = '0;
      stop = '0;
      length = 7'd1;
      emit_done = 1'b1;
    end else begin
      length = second_real ? stop + 7'd1 : {1'b0, split} + 7'd1;
      emit_done = {1'b0, second_slot} + 4'd1 >= code_real;
    end

    emit = code_valid && !pair_full;
    code_take = !code_valid || (emit && emit_done);
  end

  assign queue_pop = code_take && !queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      pair_index <= '0;
    end else begin
      if (code_take) begin
        code_valid <= !queue_empty;
        pair_index <= '0;
      end else if (emit) begin
        pair_index <= pair_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      code_values <= values;
      code_raw_bits <= raw_bits;
      code_flag <= flag;
      code_raw <= head_raw;
      code_real <= head_real;
      code_last <= head_last;
    end
  end

  // registered pair codes
  logic        pair_empty;
  logic        pair_raw;
  logic [31:0] pair_bits;
  logic [5:0]  pair_split;
  logic [6:0]  pair_stop;
  logic [6:0]  pair_length;
  logic        pair_end;

  xs_packer_queue #(
    .WIDTH(54),
    .INDEX_BITS(1)
  ) u_pairs (
    .clk(clk),
    .rst_n(rst_n),
    .push(emit),
    .push_data({code_raw, code_raw_bits, split, stop, length, code_last && emit_done}),
    .pop(chunk_ready && !pair_empty),
    .head({pair_raw, pair_bits, pair_split, pair_stop, pair_length, pair_end}),
    .empty(pair_empty),
    .full(pair_full)
  );

  // unary pair: ones before the split, a zero, ones up to the stop
  always_comb begin
    if (pair_raw) begin
      chunk_data = {pair_bits, 32'd0};
    end else begin
      for (int p = 0; p < 64; p++) begin
        chunk_data[63 - p] = (7'(p) < {1'b0, pair_split}) ||
                             (7'(p) > {1'b0, pair_split} && 7'(p) < pair_stop);
      end
    end
  end

  assign chunk_valid = !pair_empty;
  assign chunk_length = pair_length;
  assign chunk_end = pair_end;

endmodule
