module xs_coef_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [2:0]  wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd0_valid,
  input  logic [2:0]  rd0_bank,
  input  logic [8:0]  rd0_addr,
  output logic [63:0] rd0_data,

  input  logic        rd1_valid,
  input  logic [2:0]  rd1_bank,
  input  logic [8:0]  rd1_addr,
  output logic [63:0] rd1_data
);

  logic [63:0] captured [8];

  // banks c and c+4 share channel c of the floorplan
  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic        hit0;
    logic        hit1;
    logic        read;
    logic        write_new;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic        hold_valid;
    logic [8:0]  hold_addr;
    logic [63:0] hold_data;
    logic [63:0] capture;

    // a read takes the bank, a write waits one cycle in the holding register
    always_comb begin
      hit0 = rd0_valid && rd0_bank == 3'(j);
      hit1 = rd1_valid && rd1_bank == 3'(j);
      read = hit0 || hit1;
      write_new = wr_valid && wr_bank == 3'(j);
      write = !read && (hold_valid || write_new);
      if (read) begin
        address = hit0 ? rd0_addr : rd1_addr;
      end else begin
        address = hold_valid ? hold_addr : wr_addr;
      end
      write_data = hold_valid ? hold_data : wr_data;
    end

    xs_sram_512x64 u_sram (
      .clk(clk),
      .enable(read || write),
      .write(write),
      .addr(address),
      .wdata(write_data),
      .rdata(read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
      end else begin
        hold_valid <= write_new && (read || hold_valid);
      end
    end

    always_ff @(posedge clk) begin
      if (write_new) begin
        hold_addr <= wr_addr;
        hold_data <= wr_data;
      end
    end

    // capture every edge with no gate in front, since the macro holds its last read word
    always_ff @(posedge clk) begin
      capture <= read_data;
    end

    assign captured[j] = capture;
  end

  // port selection one edge after the capture, as an and-or over one-hot selects
  // banks c and c + 4 are combined first, in their channel, and the four channel results then; the channel
  // results are kept so that synthesis puts no bank of one channel in a gate with a bank of another (in run R2
  // such gates put the capture wires across the bank row, where the banks' supply vias leave no Metal5)
  logic [7:0] bank0_sampled;
  logic [7:0] bank0_captured;
  logic [7:0] bank1_sampled;
  logic [7:0] bank1_captured;
  logic [1:0] valid0;
  logic [1:0] valid1;
  logic [63:0] selected0;
  logic [63:0] selected1;
  (* keep *) logic [3:0][63:0] channel0;
  (* keep *) logic [3:0][63:0] channel1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= '0;
      valid1 <= '0;
    end else begin
      valid0 <= {valid0[0], rd0_valid};
      valid1 <= {valid1[0], rd1_valid};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel0[c] = (captured[c] & {64{bank0_captured[c]}}) | (captured[c + 4] & {64{bank0_captured[c + 4]}});
      channel1[c] = (captured[c] & {64{bank1_captured[c]}}) | (captured[c + 4] & {64{bank1_captured[c + 4]}});
    end
    selected0 = channel0[0] | channel0[1] | channel0[2] | channel0[3];
    selected1 = channel1[0] | channel1[1] | channel1[2] | channel1[3];
  end

  always_ff @(posedge clk) begin
    bank0_sampled <= 8'(1) << rd0_bank;
    bank0_captured <= bank0_sampled;
    bank1_sampled <= 8'(1) << rd1_bank;
    bank1_captured <= bank1_sampled;
    if (valid0[1]) begin
      rd0_data <= selected0;
    end
    if (valid1[1]) begin
      rd1_data <= selected1;
    end
  end

endmodule
