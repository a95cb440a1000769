// Eight-state radix-4 Viterbi detector with register-exchange survivors.
module mrc_viterbi
  import mrc_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         test_en,
  input  logic         advance,

  // The detector follows the tag that travels with y, so the step bus is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   step_kind,
  input  logic         step_first,
  input  logic         step_last,
  input  logic         step_pass_start,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]   in_kind,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   y0,
  input  logic [7:0]   y1,

  input  logic [31:0]  target,
  output logic [175:0] expected,

  output logic         out_valid,
  output logic [1:0]   out_bits,        // bit 0 is b_2n, bit 1 is b_2n+1
  output logic         out_first,
  output logic         out_last
);

  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // The newest pair of a survivor is the state itself, so it is not stored. Of the pair before
  // it only the earlier bit is stored (bit 0), because the later one is the state's low bit.
  localparam int STORED_PAIRS = SURVIVOR_PAIRS - 1;
  localparam int SURVIVOR_BITS = 2 * STORED_PAIRS - 1;

  // Steps from y at the input to its decision at the output. The last decisions of a pass
  // therefore leave only when three more steps of any kind follow its last flush step.
  localparam int LATENCY = 3 + STORED_PAIRS;

  // CLOCK GATE

  logic gate_enable;
  logic gclk;

  assign gate_enable = advance | clear;

  mrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_en),
    .gclk        (gclk)
  );

  // EXPECTED VALUES

  function automatic logic [9:0] extend(input logic [7:0] tap);
    return {{2{tap[7]}}, tap};
  endfunction

  // Half sums +-g0 +-g1 and +-g2 +-g3, index {b_k, b_k-1} and {b_k-2, b_k-3}
  logic [9:0] upper_sum [4];
  logic [9:0] lower_sum [4];

  // Each half sum is a single adder, -a - b being written as ~a + ~b + 2.
  always_comb begin
    upper_sum[0] = ~extend(target[7:0]) + ~extend(target[15:8]) + 10'd2;
    upper_sum[1] = extend(target[15:8]) - extend(target[7:0]);
    upper_sum[2] = extend(target[7:0]) - extend(target[15:8]);
    upper_sum[3] = extend(target[7:0]) + extend(target[15:8]);
    lower_sum[0] = ~extend(target[23:16]) + ~extend(target[31:24]) + 10'd2;
    lower_sum[1] = extend(target[31:24]) - extend(target[23:16]);
    lower_sum[2] = extend(target[23:16]) - extend(target[31:24]);
    lower_sum[3] = extend(target[23:16]) + extend(target[31:24]);
  end

  logic [15:0][10:0] expected_value;    // index {b_k, b_k-1, b_k-2, b_k-3}

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      expected_value[i] <= {upper_sum[i / 4][9], upper_sum[i / 4]}
                         + {lower_sum[i % 4][9], lower_sum[i % 4]};
    end
  end

  assign expected = expected_value;

  // INPUT STAGE

  logic [1:0] kind_1;
  logic       first_1;
  logic       last_1;
  logic [7:0] sample_1 [2];

  always_ff @(posedge gclk) begin
    if (clear) begin
      kind_1 <= 2'd0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      kind_1 <= in_kind;
      first_1 <= in_first & (in_kind == KIND_DATA);
      last_1 <= in_last & (in_kind == KIND_DATA);
    end
  end

  always_ff @(posedge gclk) begin
    sample_1[0] <= y0;
    sample_1[1] <= y1;
  end

  // SAMPLE METRICS

  // Quarter squares of min(|d|, 31), indexed by the low six bits of d in -32 .. 31
  function automatic logic [63:0][7:0] quarter_square_table();
    logic [63:0][7:0] table_value;
    int magnitude;
    for (int code = 0; code < 64; code++) begin
      magnitude = (code < 32) ? code : 64 - code;
      if (magnitude > 31) magnitude = 31;
      table_value[code] = 8'(magnitude * magnitude / 4);
    end
    return table_value;
  endfunction

  localparam logic [63:0][7:0] QUARTER_SQUARE = quarter_square_table();

  // With z = y + 32 and w = z - E, the difference d = y - E lies in -32 .. 31 exactly when
  // w lies in 0 .. 63. Only the low six bits of w are subtracted. Above them, w is in range
  // when E >>> 6 equals z >>> 6, or one less than that where the low subtraction borrows.
  logic [8:0] offset_sample [2];        // z
  logic [4:0] sample_high [2];          // z >>> 6
  logic [4:0] sample_high_less [2];     // (z >>> 6) - 1

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      offset_sample[k] = {sample_1[k][7], sample_1[k]} + 9'd32;
      sample_high[k] = {{2{offset_sample[k][8]}}, offset_sample[k][8:6]};
      sample_high_less[k] = sample_high[k] - 5'd1;
    end
  end

  function automatic logic [7:0] sample_metric(
    input logic [5:0]  low,
    input logic [4:0]  high,
    input logic [4:0]  high_less,
    input logic [10:0] level
  );
    logic [6:0] low_difference;
    logic       in_range;
    low_difference = {1'b0, low} - {1'b0, level[5:0]};
    in_range = low_difference[6] ? (level[10:6] == high_less) : (level[10:6] == high);
    return in_range ? QUARTER_SQUARE[{~low_difference[5], low_difference[4:0]}] : 8'd240;
  endfunction

  logic [15:0][7:0] metric [2];         // per sample, index {b_k, b_k-1, b_k-2, b_k-3}

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 16; i++) begin
        metric[k][i] = sample_metric(offset_sample[k][5:0], sample_high[k], sample_high_less[k],
                                     expected_value[i]);
      end
    end
  end

  // BRANCH METRICS

  // Transition t = 4*s' + c uses history {b_2n .. b_2n-3} = t[3:0] for y[2n]
  // and {b_2n+1 .. b_2n-2} = t[4:1] for y[2n+1].
  logic [1:0]       kind_2;
  logic             first_2;
  logic             last_2;
  logic [31:0][8:0] branch_2;

  always_ff @(posedge gclk) begin
    if (clear) begin
      kind_2 <= 2'd0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      kind_2 <= kind_1;
      first_2 <= first_1;
      last_2 <= last_1;
    end
  end

  // Flush steps carry no samples, so their branch metrics are forced to zero.
  always_ff @(posedge gclk) begin
    for (int t = 0; t < 32; t++) begin
      branch_2[t] <= (kind_1 == KIND_FLUSH) ? 9'd0
                                            : {1'b0, metric[0][t % 16]} + {1'b0, metric[1][t / 2]};
    end
  end

  // ADD COMPARE SELECT

  function automatic logic is_less(input logic [11:0] left, input logic [11:0] right);
    logic [11:0] difference;
    difference = left - right;
    return difference[11];
  endfunction

  logic                     moving;
  logic [11:0]              path_metric [8];
  logic [11:0]              next_metric [8];
  logic [SURVIVOR_BITS-1:0] survivor [8];
  logic [SURVIVOR_BITS-1:0] next_survivor [8];
  logic                     pair_less_1_0 [4];
  logic                     pair_less_3_2 [4];

  assign moving = (kind_2 == KIND_DATA) || (kind_2 == KIND_FLUSH);

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int GROUP = 4 * (s % 2);

    logic [11:0]              candidate [4];
    logic [SURVIVOR_BITS-1:0] extended [4];
    logic                     less_1_0;
    logic                     less_2_0;
    logic                     less_3_0;
    logic                     less_2_1;
    logic                     less_3_1;
    logic                     less_3_2;
    logic [3:0]               select;

    // Candidate c comes from state 4*b_2n-1 + c, so c holds b_2n-2 and b_2n-3.
    always_comb begin
      for (int c = 0; c < 4; c++) begin
        candidate[c] = path_metric[GROUP + c] + {3'd0, branch_2[4 * s + c]};
        extended[c] = {survivor[GROUP + c][SURVIVOR_BITS-3:1], 1'(c % 2), survivor[GROUP + c][0],
                       1'(c / 2)};
      end
    end

    // Candidates 0 and 1 (and 2 and 3) share the metric of y[2n+1], and that metric is all that
    // differs between states s and s + 4. Their comparisons are made once, in the lower state.
    if (s < 4) begin : g_pair_compare
      assign pair_less_1_0[s] = is_less(candidate[1], candidate[0]);
      assign pair_less_3_2[s] = is_less(candidate[3], candidate[2]);
    end

    assign less_1_0 = pair_less_1_0[s % 4];
    assign less_2_0 = is_less(candidate[2], candidate[0]);
    assign less_3_0 = is_less(candidate[3], candidate[0]);
    assign less_2_1 = is_less(candidate[2], candidate[1]);
    assign less_3_1 = is_less(candidate[3], candidate[1]);
    assign less_3_2 = pair_less_3_2[s % 4];

    // Least candidate, ties to the lowest c
    assign select[0] = !less_1_0 && !less_2_0 && !less_3_0;
    assign select[1] = less_1_0 && !less_2_1 && !less_3_1;
    assign select[2] = less_2_0 && less_2_1 && !less_3_2;
    assign select[3] = less_3_0 && less_3_1 && less_3_2;

    always_comb begin
      next_metric[s] = '0;
      next_survivor[s] = '0;
      for (int c = 0; c < 4; c++) begin
        next_metric[s] = next_metric[s] | ({12{select[c]}} & candidate[c]);
        next_survivor[s] = next_survivor[s] | ({SURVIVOR_BITS{select[c]}} & extended[c]);
      end
    end

    // Path metrics restart from zero for the first data pair of a pass. They are cleared while
    // that pair is in the input stage, which keeps the clear out of the add-compare-select path.
    always_ff @(posedge gclk) begin
      if (first_1) begin
        path_metric[s] <= '0;
      end else if (moving) begin
        path_metric[s] <= next_metric[s];
      end
    end

    // Survivors are not cleared at a pass start. Only pairs of the pass's own data steps are
    // emitted, and each of those is written during the pass.
    always_ff @(posedge gclk) begin
      if (moving) begin
        survivor[s] <= next_survivor[s];
      end
    end
  end

  // DECISION OUTPUT

  // Tags of the last trellis steps, newest at bit 0
  logic [STORED_PAIRS-1:0] line_valid;
  logic [STORED_PAIRS-1:0] line_first;
  logic [STORED_PAIRS-1:0] line_last;
  logic                    decision_valid;

  // Lead steps and bubbles hold the survivors, so a decision is only valid after a trellis step.
  always_ff @(posedge gclk) begin
    if (clear) begin
      line_valid <= '0;
      line_first <= '0;
      line_last <= '0;
      decision_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (moving) begin
      line_valid <= {line_valid[STORED_PAIRS-2:0], kind_2 == KIND_DATA};
      line_first <= {line_first[STORED_PAIRS-2:0], first_2};
      line_last <= {line_last[STORED_PAIRS-2:0], last_2};
      decision_valid <= line_valid[STORED_PAIRS-1];
      out_first <= line_first[STORED_PAIRS-1];
      out_last <= line_last[STORED_PAIRS-1];
    end else begin
      decision_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end
  end

  // The outputs hold through a stall, so a decision is new only in the cycle after an advancing edge.
  assign out_valid = decision_valid;
  assign out_bits = survivor[0][SURVIVOR_BITS-1 -: 2];

endmodule
