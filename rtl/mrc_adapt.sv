// Sign-error LMS adaptation of the equalizer coefficients.
module mrc_adapt
  import mrc_pkg::*;
(
  input  logic                            clk,
  input  logic                            clear,
  input  logic                            test_en,
  input  logic                            advance,
  input  logic [1:0]                      step_kind,
  input  logic                            step_adapt,
  input  logic [1:0]                      decision,        // [0] is b[2m-C], [1] is b[2m-C+1]
  input  logic [175:0]                    expected,        // entry i at [11*i +: 11], i = {b_k, b_k-1, b_k-2, b_k-3}
  input  logic [2:0]                      step_shift,
  input  logic                            coef_load,
  input  logic [RECORDS*TAPS*16-1:0]      coef_init,
  input  logic signed [7:0]               y_next0,
  input  logic signed [7:0]               y_next1,
  input  logic [RECORDS-1:0][TAPS:0][5:0] update_samples,
  output logic [RECORDS*TAPS*10-1:0]      coef_lane0,
  output logic [RECORDS*TAPS*10-1:0]      coef_lane1,
  output logic [RECORDS*TAPS*16-1:0]      coef_acc
);

  localparam logic [1:0] KIND_DATA = 2'd2;

  // Steps from the tagged step of pair n to its sign, delta and accumulator registers. The equalizer
  // holds y_next of pair n one step before SIGN_STEP and its update samples from SIGN_STEP on.
  localparam int SIGN_STEP = 3;
  localparam int DELTA_STEP = SIGN_STEP + 1;
  localparam int ACCUMULATE_STEP = DELTA_STEP + 1;

  // Decisions run C samples ahead of the pair tags. When the sign of pair n is formed the history
  // holds b[2n-3] at the bottom up to the newest decision, b[2n+C+2*SIGN_STEP-1], at the top.
  localparam int HISTORY_BITS = CENTER + 2 * SIGN_STEP + 3;
  localparam int DECISION_2N = 3;

  logic gclk;

  logic [SIGN_STEP-1:0] update_tag;
  logic [2:0] shift;
  logic [HISTORY_BITS-1:0] history;
  logic [3:0] index0;
  logic [3:0] index1;
  logic signed [10:0] reference0;
  logic signed [10:0] reference1;
  logic error_up0;                                    // y above the reference, sgn(e) = +1
  logic error_down0;                                  // y below the reference, sgn(e) = -1
  logic error_up1;
  logic error_down1;
  logic signed [7:0] delta [RECORDS][TAPS];
  logic signed [15:0] accumulator [RECORDS][TAPS];
  logic signed [15:0] accumulator_next [RECORDS][TAPS];

  (* keep *) logic [9:0] copy0 [RECORDS][TAPS];
  (* keep *) logic [9:0] copy1 [RECORDS][TAPS];

  // Rounded and shifted update of one coefficient. For a negative u the bias is h - 1, which rounds the
  // magnitude half away from zero exactly like shifting |u| + h and restoring the sign.
  function automatic logic signed [7:0] update_delta(
    input logic               up0,
    input logic               down0,
    input logic               up1,
    input logic               down1,
    input logic signed [5:0]  sample0,
    input logic signed [5:0]  sample1,
    input logic [2:0]         amount
  );
    logic signed [7:0] term0;
    logic signed [7:0] term1;
    logic signed [7:0] update;
    logic signed [8:0] bias;
    logic signed [8:0] biased;
    term0 = up0 ? -8'(sample0) : (down0 ? 8'(sample0) : 8'sd0);
    term1 = up1 ? -8'(sample1) : (down1 ? 8'(sample1) : 8'sd0);
    update = term0 + term1;
    if (amount == 3'd0)
      bias = 9'sd0;
    else
      bias = (9'sd1 <<< (amount - 3'd1)) - 9'(update < 0);
    biased = 9'(update) + bias;
    return 8'(biased >>> amount);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 32767)
      return 16'sh7fff;
    if (value < -32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  // The coefficient load must reach the registers outside advancing steps too.
  mrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | clear | coef_load),
    .test_enable (test_en),
    .gclk        (gclk)
  );

  // UPDATE TAGS

  // A coefficient load edge without advance moves this pipeline one step. The load comes at run start
  // with the pipeline empty, so the step only moves zeros.
  always_ff @(posedge gclk) begin
    if (clear)
      update_tag <= '0;
    else
      update_tag <= {update_tag[SIGN_STEP-2:0], advance && step_kind == KIND_DATA && step_adapt};
  end

  // DECISION HISTORY

  always_ff @(posedge gclk)
    history <= {decision, history[HISTORY_BITS-1:2]};

  // REFERENCE AND ERROR SIGN

  assign index0 = history[DECISION_2N -: 4];
  assign index1 = history[DECISION_2N + 1 -: 4];
  assign reference0 = expected[11 * index0 +: 11];
  assign reference1 = expected[11 * index1 +: 11];

  always_ff @(posedge gclk) begin
    if (clear) begin
      error_up0 <= 1'b0;
      error_down0 <= 1'b0;
      error_up1 <= 1'b0;
      error_down1 <= 1'b0;
    end else begin
      error_up0 <= update_tag[SIGN_STEP-1] && 11'(y_next0) > reference0;
      error_down0 <= update_tag[SIGN_STEP-1] && 11'(y_next0) < reference0;
      error_up1 <= update_tag[SIGN_STEP-1] && 11'(y_next1) > reference1;
      error_down1 <= update_tag[SIGN_STEP-1] && 11'(y_next1) < reference1;
    end
  end

  // UPDATE DELTAS

  // The step size is static over a run, so a local copy can drive the wide fanout into the rounding
  // logic from a register beside it. It is cleared with the pipeline, because the deltas formed on the
  // first coefficient load edge after reset would otherwise come from a copy that was never loaded.
  always_ff @(posedge gclk)
    if (clear)
      shift <= 3'd0;
    else
      shift <= step_shift;

  always_ff @(posedge gclk) begin
    for (int r = 0; r < RECORDS; r++)
      for (int j = 0; j < TAPS; j++)
        delta[r][j] <= update_delta(error_up0, error_down0, error_up1, error_down1,
                                    update_samples[r][j], update_samples[r][j+1], shift);
  end

  // ACCUMULATORS AND LANE COPIES

  // Clear leaves the accumulators alone, and an update already past the sign stage still lands after
  // it. Every run starts with a coefficient load, so neither reaches a result.
  always_comb begin
    for (int r = 0; r < RECORDS; r++)
      for (int j = 0; j < TAPS; j++)
        if (coef_load)
          accumulator_next[r][j] = coef_init[16 * (r * TAPS + j) +: 16];
        else
          accumulator_next[r][j] = saturate(17'(accumulator[r][j]) + 17'(delta[r][j]));
  end

  // The lane copies load the same value as the accumulators, so pair n+LOOP_DELAY is the first to see
  // the update of pair n. The keep attribute stops synthesis from joining them with the accumulators.
  always_ff @(posedge gclk) begin
    for (int r = 0; r < RECORDS; r++)
      for (int j = 0; j < TAPS; j++) begin
        accumulator[r][j] <= accumulator_next[r][j];
        copy0[r][j] <= accumulator_next[r][j][15:6];
        copy1[r][j] <= accumulator_next[r][j][15:6];
      end
  end

  always_comb begin
    for (int r = 0; r < RECORDS; r++)
      for (int j = 0; j < TAPS; j++) begin
        coef_acc[16 * (r * TAPS + j) +: 16] = accumulator[r][j];
        coef_lane0[10 * (r * TAPS + j) +: 10] = copy0[r][j];
        coef_lane1[10 * (r * TAPS + j) +: 10] = copy1[r][j];
      end
  end

  // CHECKS

  always_ff @(posedge gclk)
    if (coef_load && !clear)
      assert (update_tag == '0 && !(error_up0 | error_down0 | error_up1 | error_down1))
        else $error("coefficient load with an update in flight");

  if (ACCUMULATE_STEP != LOOP_DELAY) begin : loop_delay_check
    $fatal(1, "adaptation loop is %0d steps, LOOP_DELAY is %0d", ACCUMULATE_STEP, LOOP_DELAY);
  end

endmodule
