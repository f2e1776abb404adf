module xs_count_store
  import xs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // gated branches, on the load terms below
  output logic               hold_load,
  input  logic               hold_clk,
  output logic               fan_load,
  input  logic               fan_clk,
  output logic               skid_load,
  input  logic               skid_clk,

  input  logic               wr_valid,
  input  logic [1:0]         wr_region,
  input  logic [6:0]         wr_word,
  input  logic [63:0]        wr_data,

  input  logic               ls_start,
  input  logic [1:0]         ls_region,
  input  logic [1:0]         ls_region_prev,

  input  logic               ps_start,
  input  logic [1:0]         ps_region,
  input  logic [1:0]         ps_region_prev,
  input  logic [7:0]         ps_first_beat,
  input  logic [7:0]         ps_last_beat,
  output logic               ps_valid,
  input  logic               ps_ready,
  output logic [7:0]         ps_beat,
  output logic [4:0]         ps_band,
  output logic [3:0]         ps_real,
  output logic               ps_last,
  output logic [31:0]        ps_counts,
  output logic [31:0]        ps_tops,

  input  logic [4*BANDS-1:0] act_gain,
  input  logic [5*BANDS-1:0] act_prio,
  input  logic [4*BANDS-1:0] prev_trunc,
  output logic               lb_valid,
  output logic [4:0]         lb_band,
  output logic [3:0]         lb_real,
  output logic               lb_first_band,
  output logic               lb_last_band,
  output logic               lb_last_packet,
  output logic               lb_last,
  output logic [31:0]        lb_counts,
  output logic [31:0]        lb_tops,
  output logic [3:0]         lb_gain,
  output logic [4:0]         lb_prio,
  output logic [3:0]         lb_tprev
);

  localparam int SKID_DEPTH = 4;

  function automatic logic [4:0] beat_band(input logic [7:0] beat);
    logic [4:0] band;
    band = 5'd0;
    for (int b = 1; b < BANDS; b++) begin
      if (beat >= band_first_beat(5'(b))) begin
        band = 5'(b);
      end
    end
    return band;
  endfunction

  // stream commands
  logic       start;
  logic       start_lanes;
  logic [1:0] start_region;
  logic [1:0] start_region_prev;
  logic [7:0] start_first_beat;
  logic [7:0] start_last_beat;

  always_comb begin
    start = ls_start || ps_start;
    start_lanes = ls_start;
    if (ls_start) begin
      start_region = ls_region;
      start_region_prev = ls_region_prev;
      start_first_beat = 8'd0;
      start_last_beat = 8'(BEATS - 1);
    end else begin
      start_region = ps_region;
      start_region_prev = ps_region_prev;
      start_first_beat = ps_first_beat;
      start_last_beat = ps_last_beat;
    end
  end

  // read engine
  logic       stream_active;
  logic       stream_lanes;
  logic       stream_gap;
  logic       stream_first;
  logic       stream_first_odd;
  logic       stream_last_even;
  logic [6:0] stream_word;
  logic [6:0] stream_last_word;
  logic       counts_in_b;
  logic       counts_high;
  logic       tops_high;
  logic [2:0] reserved;

  logic       pop;
  logic       read_issue;
  logic [1:0] read_beats;

  // a packer read is issued only while the skid buffer has room for both beats of the word; the beat
  // that leaves in this cycle is not counted, so the packer's ready stays off the macro address path
  always_comb begin
    pop = ps_valid && ps_ready;
    read_issue = stream_active && !stream_gap && (stream_lanes || reserved <= 3'd2);
    read_beats = 2'd2 - 2'(stream_first && stream_first_odd)
               - 2'(stream_word == stream_last_word && stream_last_even);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_lanes <= 1'b0;
      stream_gap <= 1'b0;
      stream_first <= 1'b0;
      reserved <= 3'd0;
    end else if (start) begin
      assert (start_region[0] != start_region_prev[0]);
      stream_active <= 1'b1;
      stream_lanes <= start_lanes;
      stream_gap <= 1'b0;
      stream_first <= 1'b1;
      reserved <= 3'd0;
    end else begin
      stream_gap <= read_issue;
      if (read_issue) begin
        stream_first <= 1'b0;
        if (stream_word == stream_last_word) begin
          stream_active <= 1'b0;
        end
      end
      reserved <= reserved - 3'(pop) + ((read_issue && !stream_lanes) ? 3'(read_beats) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stream_word <= start_first_beat[7:1];
      stream_last_word <= start_last_beat[7:1];
      stream_first_odd <= start_first_beat[0];
      stream_last_even <= !start_last_beat[0];
      counts_in_b <= start_region[0];
      counts_high <= start_region[1];
      tops_high <= start_region_prev[1];
    end else if (read_issue) begin
      stream_word <= stream_word + 7'd1;
    end
  end

  // count tables
  logic [7:0]       counts_address;
  logic [7:0]       tops_address;
  logic [1:0]       table_enable;
  logic [1:0]       table_write;
  logic [1:0][7:0]  table_address;
  logic [1:0][63:0] table_wdata;
  logic [1:0][63:0] table_rdata;
  logic [1:0]       hold_valid;
  logic [1:0][7:0]  hold_address;
  logic [1:0][63:0] hold_data;

  assign counts_address = {counts_high, stream_word};
  assign tops_address = {tops_high, stream_word};
  assign hold_load = wr_valid && read_issue;

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic write_here;
    logic read_address_counts;

    assign write_here = wr_valid && (wr_region[0] == 1'(t));
    assign read_address_counts = counts_in_b == 1'(t);

    // a write that meets a read waits one cycle, and reads never come back to back
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[t] <= 1'b0;
      end else begin
        assert (!(hold_valid[t] && (read_issue || write_here)));
        hold_valid[t] <= write_here && read_issue;
      end
    end

    // one gate serves both tables, so each keeps its own load term
    always_ff @(posedge hold_clk) begin
      if (write_here && read_issue) begin
        hold_address[t] <= {wr_region[1], wr_word};
        hold_data[t] <= wr_data;
      end
    end

    always_comb begin
      table_write[t] = !read_issue && (hold_valid[t] || write_here);
      table_enable[t] = read_issue || table_write[t];
      if (read_issue) begin
        table_address[t] = read_address_counts ? counts_address : tops_address;
      end else if (hold_valid[t]) begin
        table_address[t] = hold_address[t];
      end else begin
        table_address[t] = {wr_region[1], wr_word};
      end
      table_wdata[t] = hold_valid[t] ? hold_data[t] : wr_data;
    end

    xs_sram_256x64 u_table (
      .clk(clk),
      .enable(table_enable[t]),
      .write(table_write[t]),
      .addr(table_address[t]),
      .wdata(table_wdata[t]),
      .rdata(table_rdata[t])
    );
  end

  // read capture
  // the macro output stays valid until its next read, so the capture flops
  // load every cycle and carry no enable in front of them.
  logic [1:0][63:0] capture;

  always_ff @(posedge clk) begin
    capture <= table_rdata;
  end

  logic read_sent;
  logic read_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_sent <= read_issue && !start;
      read_captured <= read_sent && !start;
    end
  end

  // beat selection
  logic       high_pending;
  logic [7:0] beat;
  logic [4:0] band;
  logic [7:0] last_beat;

  logic        emit;
  logic [63:0] word_counts;
  logic [63:0] word_tops;
  logic [31:0] beat_counts;
  logic [31:0] beat_tops;
  logic        beat_first_band;
  logic        beat_last_band;
  logic        beat_last_packet;
  logic        beat_last;
  logic [3:0]  beat_real;
  logic [7:0]  band_first;
  logic [7:0]  band_last;
  logic [3:0]  band_real;

  xs_band_table u_band_table (
    .band(band),
    .first_beat(band_first),
    .last_beat(band_last),
    .last_real(band_real)
  );

  always_comb begin
    emit = read_captured || high_pending;
    word_counts = counts_in_b ? capture[1] : capture[0];
    word_tops = counts_in_b ? capture[0] : capture[1];
    beat_counts = beat[0] ? word_counts[63:32] : word_counts[31:0];
    beat_tops = beat[0] ? word_tops[63:32] : word_tops[31:0];
    beat_first_band = beat == band_first;
    beat_last_band = beat == band_last;
    beat_last_packet = beat_last_band && (band == 5'd7 || band == 5'd15 || band == 5'd23);
    beat_last = beat == last_beat;
    beat_real = beat_last_band ? band_real : 4'd8;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else if (start) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= read_captured && !beat[0] && !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= start_first_beat;
      band <= beat_band(start_first_beat);
      last_beat <= start_last_beat;
    end else if (emit) begin
      beat <= beat + 8'd1;
      if (beat_last_band) begin
        band <= band + 5'd1;
      end
    end
  end

  // lane fan-out, first stage with the band lookups
  logic        fan_valid;
  logic [4:0]  fan_band;
  logic [3:0]  fan_real;
  logic        fan_first_band;
  logic        fan_last_band;
  logic        fan_last_packet;
  logic        fan_last;
  logic [31:0] fan_counts;
  logic [31:0] fan_tops;
  logic [3:0]  fan_gain;
  logic [4:0]  fan_prio;
  logic [3:0]  fan_tprev;

  assign fan_load = emit && stream_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_valid <= 1'b0;
    end else begin
      fan_valid <= fan_load && !start;
    end
  end

  // the long lane wires toggle only while the lanes stream
  always_ff @(posedge fan_clk) begin
    fan_band <= band;
    fan_real <= beat_real;
    fan_first_band <= beat_first_band;
    fan_last_band <= beat_last_band;
    fan_last_packet <= beat_last_packet;
    fan_last <= beat_last;
    fan_counts <= beat_counts;
    fan_tops <= beat_tops;
    fan_gain <= act_gain[4*band +: 4];
    fan_prio <= act_prio[5*band +: 5];
    fan_tprev <= prev_trunc[4*band +: 4];
  end

  // lane fan-out, second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_valid <= 1'b0;
    end else begin
      lb_valid <= fan_valid;
    end
  end

  always_ff @(posedge clk) begin
    lb_band <= fan_band;
    lb_real <= fan_real;
    lb_first_band <= fan_first_band;
    lb_last_band <= fan_last_band;
    lb_last_packet <= fan_last_packet;
    lb_last <= fan_last;
    lb_counts <= fan_counts;
    lb_tops <= fan_tops;
    lb_gain <= fan_gain;
    lb_prio <= fan_prio;
    lb_tprev <= fan_tprev;
  end

  // packer skid buffer, head in entry 0
  typedef struct packed {
    logic [7:0]  beat;
    logic [4:0]  band;
    logic [3:0]  groups;
    logic        last;
    logic [31:0] counts;
    logic [31:0] tops;
  } skid_entry_t;

  // a ring, so that the packer's ready moves only the read pointer and never the 82-bit entries
  logic                         push;
  skid_entry_t                  arriving;
  skid_entry_t [SKID_DEPTH-1:0] skid;
  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic [2:0]                   occupancy;
  skid_entry_t                  head;

  always_comb begin
    push = emit && !stream_lanes;
    arriving.beat = beat;
    arriving.band = band;
    arriving.groups = beat_real;
    arriving.last = beat_last;
    arriving.counts = beat_counts;
    arriving.tops = beat_tops;
    head = skid[read_pointer];
  end

  assign skid_load = push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else if (start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      assert (!(push && occupancy == 3'(SKID_DEPTH) && !pop));
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge skid_clk) begin
    skid[write_pointer] <= arriving;
  end

  assign ps_valid = occupancy != 3'd0;
  assign ps_beat = head.beat;
  assign ps_band = head.band;
  assign ps_real = head.groups;
  assign ps_last = head.last;
  assign ps_counts = head.counts;
  assign ps_tops = head.tops;

endmodule
