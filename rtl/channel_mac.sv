// Channel multiply-accumulate

module channel_mac
  import fce_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         core_restart_n,
  input  logic                         spectrum_valid,
  input  logic                         spectrum_first,
  input  logic                         spectrum_commit,
  input  logic [WIDE_WIDTH-1:0]        spectrum_i,
  input  logic [WIDE_WIDTH-1:0]        spectrum_q,
  output logic                         frame_commit,
  output logic                         read_request,
  output logic [9:0]                   read_word,
  input  logic [63:0]                  coefficient,
  output logic                         y_valid,
  output logic signed [WIDE_WIDTH-1:0] y_i,
  output logic signed [WIDE_WIDTH-1:0] y_q
);

  localparam int PRODUCT_WIDTH = WIDE_WIDTH + COEF_WIDTH + 1;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 2;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1 << (COEF_FRACTION - 1));
  localparam logic signed [WIDE_WIDTH-1:0] MAXIMUM = {1'b0, {(WIDE_WIDTH - 1){1'b1}}};
  localparam logic signed [WIDE_WIDTH-1:0] MINIMUM = {1'b1, {(WIDE_WIDTH - 1){1'b0}}};

  // spectrum input register
  logic                         input_valid;
  logic                         input_first;
  logic                         input_commit;
  logic signed [WIDE_WIDTH-1:0] input_i;
  logic signed [WIDE_WIDTH-1:0] input_q;

  always_ff @(posedge clk) begin
    if (!core_restart_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_commit <= 1'b0;
    end else begin
      input_valid <= spectrum_valid;
      input_first <= spectrum_valid & spectrum_first;
      input_commit <= spectrum_valid & spectrum_first & spectrum_commit;
    end
  end

  always_ff @(posedge clk) begin
    input_i <= spectrum_i;
    input_q <= spectrum_q;
  end

  // count samples from the first of a frame
  logic        started;
  logic        accept;
  logic [10:0] sample_count;
  logic [10:0] sample_index;

  assign accept = input_valid & (started | input_first);
  assign sample_index = input_first ? 11'd0 : sample_count;

  always_ff @(posedge clk) begin
    if (!core_restart_n) begin
      started <= 1'b0;
      sample_count <= '0;
    end else if (accept) begin
      started <= 1'b1;
      sample_count <= sample_index + 11'd1;
    end
  end

  assign frame_commit = accept & input_commit;

  // Read one coefficient word for every two samples. The address leaves the
  // input register for the memories in the same cycle, because the read and
  // the three multiplier stages fill the MAC_LATENCY budget.
  assign read_request = accept & ~sample_index[0];
  assign read_word = sample_index[10:1];

  // wait for the coefficient read
  logic                         delay_valid [1:2];
  logic [1:0]                   delay_stream [1:2];
  logic signed [WIDE_WIDTH-1:0] delay_i [1:2];
  logic signed [WIDE_WIDTH-1:0] delay_q [1:2];

  always_ff @(posedge clk) begin
    if (!core_restart_n) begin
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
    end else begin
      delay_valid[1] <= accept;
      delay_valid[2] <= delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    delay_stream[1] <= sample_index[1:0];
    delay_stream[2] <= delay_stream[1];
    delay_i[1] <= input_i;
    delay_i[2] <= delay_i[1];
    delay_q[1] <= input_q;
    delay_q[2] <= delay_q[1];
  end

  // pick this stream's half of the word
  logic [31:0] stream_coefficient;

  assign stream_coefficient = delay_stream[2][0] ? coefficient[63:32] : coefficient[31:0];

  // multiply exactly in three stages
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;

  complex_multiplier #(
    .WIDTH (WIDE_WIDTH)
  ) u_multiplier (
    .clk       (clk),
    .x_i       (delay_i[2]),
    .x_q       (delay_q[2]),
    .w_i       (stream_coefficient[15:0]),
    .w_q       (stream_coefficient[31:16]),
    .product_i (product_i),
    .product_q (product_q)
  );

  logic       product_valid [3:5];
  logic [1:0] product_stream [3:5];

  always_ff @(posedge clk) begin
    if (!core_restart_n) begin
      product_valid[3] <= 1'b0;
      product_valid[4] <= 1'b0;
      product_valid[5] <= 1'b0;
    end else begin
      product_valid[3] <= delay_valid[2];
      product_valid[4] <= product_valid[3];
      product_valid[5] <= product_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    product_stream[3] <= delay_stream[2];
    product_stream[4] <= product_stream[3];
    product_stream[5] <= product_stream[4];
  end

  // accumulate four streams, starting from the rounding half
  logic                        sum_valid;
  logic [1:0]                  sum_stream;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] sum_base_i;
  logic signed [SUM_WIDTH-1:0] sum_base_q;
  logic                        sum_clk;

  assign sum_base_i = (product_stream[5] == 2'd0) ? HALF : sum_i;
  assign sum_base_q = (product_stream[5] == 2'd0) ? HALF : sum_q;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid[5] | ~core_restart_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= sum_base_i + SUM_WIDTH'(product_i);
    sum_q <= sum_base_q + SUM_WIDTH'(product_q);
    sum_stream <= product_stream[5];
  end

  always_ff @(posedge clk) begin
    if (!core_restart_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid[5];
  end

  // The accumulator must hold every accepted sample's product exactly
  // MAC_LATENCY cycles after the sample is in the input register. The
  // history below feeds only these checks, so synthesis removes it.
  logic [MAC_LATENCY-1:0] running;
  logic [MAC_LATENCY-1:0] accepted;
  logic [MAC_LATENCY-1:0][1:0] accepted_stream;

  always_ff @(posedge clk) begin
    running <= {running[MAC_LATENCY-2:0], core_restart_n};
    accepted <= {accepted[MAC_LATENCY-2:0], accept};
    accepted_stream <= {accepted_stream[MAC_LATENCY-2:0], sample_index[1:0]};
  end

  // Judge nothing before the first restart, because a gate-level run starts
  // every flop at random and only a restart clears the valid bits. The flag
  // feeds only the checks, so synthesis removes it with its start value.
  bit restart_seen;

  initial restart_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_restart_n)
      restart_seen <= 1'b1;
  end

  mac_latency_taken: assert property (
    @(posedge clk) disable iff (!core_restart_n || !restart_seen)
    !sum_valid || (accepted[MAC_LATENCY-1] && sum_stream == accepted_stream[MAC_LATENCY-1])
  );

  mac_latency_kept: assert property (
    @(posedge clk) disable iff (!core_restart_n || !restart_seen)
    !(accepted[MAC_LATENCY-1] && (&running)) || sum_valid
  );

  // round once after the fourth stream
  logic signed [SUM_WIDTH-COEF_FRACTION-1:0] sum_shifted_i;
  logic signed [SUM_WIDTH-COEF_FRACTION-1:0] sum_shifted_q;
  logic                         y_clk;

  assign sum_shifted_i = sum_i[SUM_WIDTH-1:COEF_FRACTION];
  assign sum_shifted_q = sum_q[SUM_WIDTH-1:COEF_FRACTION];

  function automatic logic signed [WIDE_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-COEF_FRACTION-1:0] value);
    if (value > (SUM_WIDTH - COEF_FRACTION)'(MAXIMUM))
      saturate = MAXIMUM;
    else if (value < (SUM_WIDTH - COEF_FRACTION)'(MINIMUM))
      saturate = MINIMUM;
    else
      saturate = value[WIDE_WIDTH-1:0];
  endfunction

  clock_gate u_y_gate (
    .clk       (clk),
    .enable    ((sum_valid & (sum_stream == 2'd3)) | ~core_restart_n),
    .scan_en   (scan_en),
    .gated_clk (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_i <= saturate(sum_shifted_i);
    y_q <= saturate(sum_shifted_q);
  end

  always_ff @(posedge clk) begin
    if (!core_restart_n)
      y_valid <= 1'b0;
    else
      y_valid <= sum_valid & (sum_stream == 2'd3);
  end

endmodule
