module xs_config_sync
  import xs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // gated branches, on capture and snapshot
  output logic                pend_load,
  input  logic                pend_clk,
  output logic                status_load,
  input  logic                status_clk,

  input  logic                cfg_req,
  input  logic [CFG_BITS-1:0] cfg_data,
  output logic                cfg_ack,
  output logic                cfg_need,

  output logic                pend_valid,
  output logic [CFG_BITS-1:0] pend_set,
  input  logic                pend_take,

  input  logic [STS_BITS-1:0] status,
  output logic                sts_req,
  input  logic                sts_ack,
  output logic [STS_BITS-1:0] sts_data
);

  // pclk may act on a request it sampled just before the drop up to two pclk periods (40 ns) later,
  // so a new snapshot waits six clk cycles (50 ns) after sts_req falls or the reset releases
  localparam int SETTLE = 5;

  // synchronizers
  logic request_sync;
  logic status_ack_sync;

  xs_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(request_sync)
  );

  xs_sync u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sts_ack),
    .q(status_ack_sync)
  );

  // configuration capture
  logic capture;

  assign capture = request_sync && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_need <= 1'b1;
      pend_valid <= 1'b0;
    end else begin
      if (capture) begin
        cfg_ack <= 1'b1;
      end else if (!request_sync) begin
        cfg_ack <= 1'b0;
      end

      if (capture) begin
        cfg_need <= 1'b0;
      end

      if (capture) begin
        pend_valid <= 1'b1;
      end else if (pend_take) begin
        pend_valid <= 1'b0;
      end
    end
  end

  assign pend_load = capture;

  always_ff @(posedge pend_clk) begin
    pend_set <= cfg_data;
  end

  // status snapshot loop
  logic [2:0] quiet;
  logic       snapshot;

  assign snapshot = !sts_req && !status_ack_sync && quiet == 3'(SETTLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_req <= 1'b0;
      quiet <= '0;
    end else begin
      if (snapshot) begin
        sts_req <= 1'b1;
      end else if (status_ack_sync) begin
        sts_req <= 1'b0;
      end

      if (sts_req) begin
        quiet <= '0;
      end else if (quiet != 3'(SETTLE)) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  assign status_load = snapshot;

  always_ff @(posedge status_clk) begin
    sts_data <= status;
  end

endmodule
