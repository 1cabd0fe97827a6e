// Timing phase of each lane's bin from the slope, the slice and the bin index.
module feq_phase #(parameter int LANES = 2) (
  input  logic clk, rst, scan_en,
  input  logic slope_valid,
  input  logic signed [15:0] slope_value,
  input  logic [5:0] slice,
  input  logic rotate_en,
  input  logic bin_start,
  input  logic bin_advance,
  output logic [8:0] phase [LANES]
);

  // SLOPE PORT REGISTER
  logic clk_slope;
  logic signed [15:0] slope;
  logic slope_loaded;

  feq_clock_gate u_gate_slope (
    .clk(clk),
    .enable(slope_valid | rst),
    .test_enable(scan_en),
    .gated_clk(clk_slope)
  );

  always_ff @(posedge clk_slope) begin
    if (rst)
      slope <= '0;
    else
      slope <= slope_value;
  end

  // START PHASE PIPELINE
  // A new slope or SLICE value is sampled in cycle s + 1, multiplied in s + 2 and lands in the
  // ready set at the end of s + 3, so a block starting in s + 4 is the first to take it.
  logic sample_load, product_load, ready_load;
  logic clk_sample, clk_product, clk_ready;
  logic signed [15:0] slope_sample;
  logic [5:0] slice_sample;
  logic signed [21:0] base_product;   // slope x signed SLICE
  logic signed [15:0] slope_product;
  logic [28:0] start_ready [LANES];
  logic [28:0] step_ready;

  assign sample_load = slope_loaded | (slice != slice_sample);

  always_ff @(posedge clk) begin
    if (rst) begin
      slope_loaded <= 1'b0;
      product_load <= 1'b0;
      ready_load <= 1'b0;
    end else begin
      slope_loaded <= slope_valid;
      product_load <= sample_load;
      ready_load <= product_load;
    end
  end

  feq_clock_gate u_gate_sample (
    .clk(clk),
    .enable(sample_load | rst),
    .test_enable(scan_en),
    .gated_clk(clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    slope_sample <= slope;
    if (rst)
      slice_sample <= '0;
    else
      slice_sample <= slice;
  end

  feq_clock_gate u_gate_product (
    .clk(clk),
    .enable(product_load | rst),
    .test_enable(scan_en),
    .gated_clk(clk_product)
  );

  always_ff @(posedge clk_product) begin
    base_product <= slope_sample * signed'(slice_sample);
    slope_product <= slope_sample;
  end

  feq_clock_gate u_gate_ready (
    .clk(clk),
    .enable(ready_load | rst),
    .test_enable(scan_en),
    .gated_clk(clk_ready)
  );

  // lane l starts at bin index {SLICE, l}
  always_ff @(posedge clk_ready) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst)
        start_ready[l] <= '0;
      else
        start_ready[l] <= {base_product, 7'b0} + 29'(l) * 29'(slope_product);
    end
    if (rst)
      step_ready <= '0;
    else
      step_ready <= 29'(LANES) * 29'(slope_product);
  end

  // PHASE ACCUMULATORS
  // A block taken with rotate_en low gets a zero start and step, so its phase stays 0.
  logic clk_step, clk_accumulate;
  logic [28:0] step_taken;
  logic [28:0] accumulator [LANES];

  feq_clock_gate u_gate_step (
    .clk(clk),
    .enable(bin_start | rst),
    .test_enable(scan_en),
    .gated_clk(clk_step)
  );

  always_ff @(posedge clk_step) begin
    if (rst | ~rotate_en)
      step_taken <= '0;
    else
      step_taken <= step_ready;
  end

  feq_clock_gate u_gate_accumulate (
    .clk(clk),
    .enable(bin_start | bin_advance | rst),
    .test_enable(scan_en),
    .gated_clk(clk_accumulate)
  );

  always_ff @(posedge clk_accumulate) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst | (bin_start & ~rotate_en))
        accumulator[l] <= '0;
      else if (bin_start)
        accumulator[l] <= start_ready[l];
      else
        accumulator[l] <= accumulator[l] + step_taken;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign phase[l] = accumulator[l][28:20];
  end

endmodule
