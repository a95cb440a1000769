// Three-record equalizer that produces two samples per step.
module mrc_equalizer
  import mrc_pkg::*;
(
  input  logic                           clk,
  input  logic                           clear,
  input  logic                           test_en,
  input  logic                           advance,
  input  logic [1:0]                     step_kind,
  input  logic                           step_first,
  input  logic                           step_last,
  input  logic [RECORDS-1:0][1:0][5:0]   samples,         // [r][0] is x'_r[2m-C], [r][1] is x'_r[2m-C+1]
  input  logic [RECORDS*TAPS*10-1:0]     coef_lane0,
  input  logic [RECORDS*TAPS*10-1:0]     coef_lane1,
  output logic signed [7:0]              y_next0,
  output logic signed [7:0]              y_next1,
  output logic [RECORDS-1:0][TAPS:0][5:0] update_samples, // [r][i] is x'_r[2n-C+i] of the pair in the update stage
  output logic signed [7:0]              y0,
  output logic signed [7:0]              y1,
  output logic [1:0]                     out_kind,
  output logic                           out_first,
  output logic                           out_last
);

  // Steps from the tagged step to the y registers.
  localparam int EQ_LATENCY = 3;

  // Steps from the tagged step to the update stage in the adaptation.
  localparam int UPDATE_LAG = 3;

  localparam int WINDOW = TAPS + 2 + 2 * UPDATE_LAG;
  localparam int RECORD_SUM_BITS = $clog2(TAPS * 16384 + 1) + 1;
  localparam int TOTAL_SUM_BITS = $clog2(RECORDS * TAPS * 16384 + 33) + 1;
  localparam int ROUNDED_BITS = TOTAL_SUM_BITS - 6;

  logic gclk;

  logic signed [5:0] window [RECORDS][WINDOW];   // [r][0] is the newest sample
  logic signed [RECORD_SUM_BITS-1:0] record_sum0 [RECORDS];
  logic signed [RECORD_SUM_BITS-1:0] record_sum1 [RECORDS];
  logic signed [RECORD_SUM_BITS-1:0] record_sum0_next [RECORDS];
  logic signed [RECORD_SUM_BITS-1:0] record_sum1_next [RECORDS];
  logic signed [TOTAL_SUM_BITS-1:0] total_sum0;
  logic signed [TOTAL_SUM_BITS-1:0] total_sum1;
  logic signed [ROUNDED_BITS-1:0] rounded0;
  logic signed [ROUNDED_BITS-1:0] rounded1;

  logic [1:0] kind [EQ_LATENCY];
  logic first [EQ_LATENCY];
  logic last [EQ_LATENCY];

  function automatic logic signed [7:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return -8'sd128;
    return value[7:0];
  endfunction

  mrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | clear),
    .test_enable (test_en),
    .gclk        (gclk)
  );

  // SAMPLE WINDOW

  always_ff @(posedge gclk) begin
    for (int r = 0; r < RECORDS; r++) begin
      window[r][0] <= samples[r][1];
      window[r][1] <= samples[r][0];
      for (int i = 2; i < WINDOW; i++)
        window[r][i] <= window[r][i-2];
    end
  end

  // Sample x'[2n-C+i] of the pair in the update stage sits UPDATE_LAG pairs deeper than for the products.
  always_comb begin
    for (int r = 0; r < RECORDS; r++)
      for (int i = 0; i <= TAPS; i++)
        update_samples[r][i] = window[r][TAPS + 1 + 2 * UPDATE_LAG - i];
  end

  // PRODUCTS AND RECORD SUMS

  // Lane 0 takes window[TAPS+1-j] for tap j and lane 1 one sample later. Each record sum is one
  // expression so that synthesis builds a single carry-save tree over its products.
  always_comb begin
    logic signed [15:0] product0;
    logic signed [15:0] product1;
    for (int r = 0; r < RECORDS; r++) begin
      record_sum0_next[r] = '0;
      record_sum1_next[r] = '0;
      for (int j = 0; j < TAPS; j++) begin
        product0 = $signed(coef_lane0[10 * (r * TAPS + j) +: 10]) * window[r][TAPS + 1 - j];
        product1 = $signed(coef_lane1[10 * (r * TAPS + j) +: 10]) * window[r][TAPS - j];
        record_sum0_next[r] = record_sum0_next[r] + RECORD_SUM_BITS'(product0);
        record_sum1_next[r] = record_sum1_next[r] + RECORD_SUM_BITS'(product1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    record_sum0 <= record_sum0_next;
    record_sum1 <= record_sum1_next;
  end

  // TOTAL AND ROUNDING

  always_comb begin
    total_sum0 = TOTAL_SUM_BITS'(32);
    total_sum1 = TOTAL_SUM_BITS'(32);
    for (int r = 0; r < RECORDS; r++) begin
      total_sum0 = total_sum0 + TOTAL_SUM_BITS'(record_sum0[r]);
      total_sum1 = total_sum1 + TOTAL_SUM_BITS'(record_sum1[r]);
    end
  end

  always_ff @(posedge gclk) begin
    rounded0 <= total_sum0[TOTAL_SUM_BITS-1:6];
    rounded1 <= total_sum1[TOTAL_SUM_BITS-1:6];
  end

  // SATURATION AND OUTPUT

  assign y_next0 = saturate(rounded0);
  assign y_next1 = saturate(rounded1);

  always_ff @(posedge gclk) begin
    y0 <= y_next0;
    y1 <= y_next1;
  end

  // STEP TAGS

  always_ff @(posedge gclk) begin
    if (clear) begin
      for (int s = 0; s < EQ_LATENCY; s++) begin
        kind[s] <= '0;
        first[s] <= 1'b0;
        last[s] <= 1'b0;
      end
      out_kind <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      kind[0] <= step_kind;
      first[0] <= step_first;
      last[0] <= step_last;
      for (int s = 1; s < EQ_LATENCY; s++) begin
        kind[s] <= kind[s-1];
        first[s] <= first[s-1];
        last[s] <= last[s-1];
      end
      out_kind <= kind[EQ_LATENCY-1];
      out_first <= first[EQ_LATENCY-1];
      out_last <= last[EQ_LATENCY-1];
    end
  end

endmodule
