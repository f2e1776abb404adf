module xs_packer
  import xs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pk_start,
  input  logic               pk_parity,
  input  logic [1:0]         pk_region,
  input  logic [1:0]         pk_region_prev,
  input  logic               pk_vp_ok,
  input  logic [3:0]         pk_q,
  input  logic [4:0]         pk_r,
  input  logic               pk_blank,
  input  logic [4*BANDS-1:0] pk_trunc,
  input  logic [4*BANDS-1:0] pk_trunc_prev,
  input  logic [BANDS-1:0]   pk_modes,
  input  logic [2:0]         pk_raw,
  input  logic [41:0]        pk_lcnt,
  input  logic [47:0]        pk_ldat,
  input  logic [15:0]        pk_lprc,
  output logic               pk_done,
  output logic               busy,

  output logic               ps_start,
  output logic [1:0]         ps_region,
  output logic [1:0]         ps_region_prev,
  output logic [7:0]         ps_first_beat,
  output logic [7:0]         ps_last_beat,
  input  logic               ps_valid,
  output logic               ps_ready,
  input  logic [7:0]         ps_beat,
  input  logic [4:0]         ps_band,
  input  logic [3:0]         ps_real,
  input  logic               ps_last,
  input  logic [31:0]        ps_counts,
  input  logic [31:0]        ps_tops,

  output logic               rd0_valid,
  output logic [2:0]         rd0_bank,
  output logic [8:0]         rd0_addr,
  input  logic [63:0]        rd0_data,
  output logic               rd1_valid,
  output logic [2:0]         rd1_bank,
  output logic [8:0]         rd1_addr,
  input  logic [63:0]        rd1_data,

  output logic [31:0]        cs_data,
  output logic               cs_last,
  output logic               cs_valid,
  input  logic               cs_ready
);

  typedef enum logic [2:0] {
    IDLE,
    PRECINCT_HEADER,
    PACKET_HEADER,
    COUNT,
    COUNT_PAD,
    DATA,
    DATA_PAD,
    FLUSH
  } phase_t;

  phase_t     phase;
  logic [1:0] packet;

  // beat stream commands: counts then data of packets 0, 1 and 2
  logic [2:0] command;
  logic       command_launch;
  logic       stream_data;
  logic       beat_taken;
  logic       count_beat_ready;
  logic       data_beat_ready;

  assign stream_data = command[0];
  assign ps_ready = stream_data ? data_beat_ready : count_beat_ready;
  assign beat_taken = ps_valid && ps_ready;
  assign ps_region = pk_region;
  assign ps_region_prev = pk_region_prev;
  assign ps_first_beat = packet_first_beat(command[2:1]);
  assign ps_last_beat = packet_last_beat(command[2:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
      command_launch <= 1'b0;
      ps_start <= 1'b0;
    end else begin
      ps_start <= command_launch;
      if (pk_start && phase == IDLE) begin
        command <= '0;
        command_launch <= 1'b1;
      end else if (beat_taken && ps_last && command != 3'd5) begin
        command <= command + 3'd1;
        command_launch <= 1'b1;
      end else begin
        command_launch <= 1'b0;
      end
    end
  end

  // count subpackets
  logic        count_valid;
  logic        count_ready;
  logic [63:0] count_data;
  logic [6:0]  count_length;
  logic        count_end;

  xs_packer_count u_count (
    .clk(clk),
    .rst_n(rst_n),
    .trunc(pk_trunc),
    .trunc_prev(pk_trunc_prev),
    .modes(pk_modes),
    .raw(pk_raw),
    .beat_valid(ps_valid && !stream_data),
    .beat_ready(count_beat_ready),
    .beat_band(ps_band),
    .beat_real(ps_real),
    .beat_last(ps_last),
    .beat_counts(ps_counts),
    .beat_tops(ps_tops),
    .chunk_valid(count_valid),
    .chunk_ready(count_ready),
    .chunk_data(count_data),
    .chunk_length(count_length),
    .chunk_end(count_end)
  );

  // data subpackets
  logic        data_valid;
  logic        data_ready;
  logic [63:0] data_data;
  logic [6:0]  data_length;
  logic        data_end;

  xs_packer_data u_data (
    .clk(clk),
    .rst_n(rst_n),
    .parity(pk_parity),
    .trunc(pk_trunc),
    .beat_valid(ps_valid && stream_data),
    .beat_ready(data_beat_ready),
    .beat_index(ps_beat),
    .beat_band(ps_band),
    .beat_real(ps_real),
    .beat_last(ps_last),
    .beat_counts(ps_counts),
    .rd0_valid(rd0_valid),
    .rd0_bank(rd0_bank),
    .rd0_addr(rd0_addr),
    .rd0_data(rd0_data),
    .rd1_valid(rd1_valid),
    .rd1_bank(rd1_bank),
    .rd1_addr(rd1_addr),
    .rd1_data(rd1_data),
    .chunk_valid(data_valid),
    .chunk_ready(data_ready),
    .chunk_data(data_data),
    .chunk_length(data_length),
    .chunk_end(data_end)
  );

  // header fields
  logic [23:0] band_modes;
  logic [13:0] count_bytes;
  logic [15:0] data_bytes;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      band_modes[BANDS - 1 - b] = pk_modes[b];
    end
    count_bytes = pk_lcnt[14*packet +: 14];
    data_bytes = pk_ldat[16*packet +: 16];
  end

  // chunk register
  logic        chunk_valid;
  logic [63:0] chunk_data;
  logic [6:0]  chunk_length;
  logic        chunk_final;
  logic        chunk_accept;
  logic        chunk_load;

  logic [18:0] subpacket_bits;
  logic [18:0] precinct_bits;

  logic        source_valid;
  logic [63:0] source_data;
  logic [6:0]  source_length;
  logic        source_final;
  phase_t      phase_next;

  assign chunk_load = !chunk_valid || chunk_accept;
  assign count_ready = chunk_load && phase == COUNT;
  assign data_ready = chunk_load && phase == DATA;

  always_comb begin
    source_valid = 1'b0;
    source_data = '0;
    source_length = '0;
    source_final = 1'b0;
    phase_next = phase;

    case (phase)
      PRECINCT_HEADER: begin
        source_valid = 1'b1;
        source_data = {8'd0, pk_lprc, pk_blank ? 8'(BLANK_Q) : {4'd0, pk_q}, 3'd0, pk_r, band_modes};
        source_length = 7'd64;
        phase_next = PACKET_HEADER;
      end
      PACKET_HEADER: begin
        source_valid = 1'b1;
        source_data = {pk_raw[packet], 1'b0, count_bytes, data_bytes, 32'd0};
        source_length = 7'd32;
        phase_next = COUNT;
      end
      COUNT: begin
        source_valid = count_valid;
        source_data = count_data;
        source_length = count_length;
        if (count_valid && count_end) begin
          phase_next = COUNT_PAD;
        end
      end
      COUNT_PAD: begin
        source_valid = 1'b1;
        source_length = {4'd0, 3'd0 - subpacket_bits[2:0]};
        phase_next = DATA;
      end
      DATA: begin
        source_valid = data_valid;
        source_data = data_data;
        source_length = data_length;
        if (data_valid && data_end) begin
          phase_next = DATA_PAD;
        end
      end
      DATA_PAD: begin
        source_valid = 1'b1;
        if (packet == 2'd2) begin
          // the last pad also fills the word
          source_length = {2'd0, 5'd0 - precinct_bits[4:0]};
          source_final = 1'b1;
          phase_next = FLUSH;
        end else begin
          source_length = {4'd0, 3'd0 - subpacket_bits[2:0]};
          phase_next = PACKET_HEADER;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_data <= '0;
      chunk_length <= '0;
      chunk_final <= 1'b0;
    end else if (chunk_load) begin
      chunk_valid <= source_valid;
      chunk_data <= source_data;
      chunk_length <= source_length;
      chunk_final <= source_final;
    end
  end

  // phases
  logic source_taken;

  assign source_taken = chunk_load && source_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      packet <= '0;
      subpacket_bits <= '0;
      precinct_bits <= '0;
      busy <= 1'b0;
      pk_done <= 1'b0;
    end else begin
      pk_done <= phase == FLUSH && cs_valid && cs_ready && cs_last;

      if (phase == IDLE) begin
        if (pk_start) begin
          phase <= PRECINCT_HEADER;
          packet <= '0;
          subpacket_bits <= '0;
          precinct_bits <= '0;
          busy <= 1'b1;
        end
      end else if (phase == FLUSH) begin
        if (pk_done) begin
          phase <= IDLE;
          busy <= 1'b0;
        end
      end else if (source_taken) begin
        phase <= phase_next;
        precinct_bits <= precinct_bits + {12'd0, source_length};
        if (phase == COUNT_PAD || phase == DATA_PAD || phase == PACKET_HEADER) begin
          subpacket_bits <= '0;
        end else begin
          subpacket_bits <= subpacket_bits + {12'd0, source_length};
        end
        if (phase == DATA_PAD) begin
          packet <= packet + 2'd1;
        end
      end
    end
  end

  xs_packer_bits u_bits (
    .clk(clk),
    .rst_n(rst_n),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_length(chunk_length),
    .chunk_final(chunk_final),
    .chunk_accept(chunk_accept),
    .cs_data(cs_data),
    .cs_last(cs_last),
    .cs_valid(cs_valid),
    .cs_ready(cs_ready)
  );

  // subpacket and precinct lengths against the descriptor
  logic length_check;

  always_comb begin
    length_check = 1'b1;
    if (source_taken && phase == COUNT_PAD) begin
      length_check = subpacket_bits + {12'd0, source_length} == {2'd0, count_bytes, 3'd0};
    end
    if (source_taken && phase == DATA_PAD) begin
      length_check = subpacket_bits + {16'd0, 3'd0 - subpacket_bits[2:0]} == {data_bytes, 3'd0};
      if (packet == 2'd2) begin
        length_check = length_check &&
                       precinct_bits + {12'd0, source_length} == {pk_lprc, 3'd0};
      end
    end
  end

  assert property (@(posedge clk) !rst_n || length_check);

  // prediction is coded only where the descriptor allows it
  assert property (@(posedge clk) !rst_n || phase == IDLE || pk_vp_ok || pk_modes == '0);

endmodule
