// Offset search for the two outer records against the center record by the sum of absolute differences.
module mrc_aligner
  import mrc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,

  // CONTROL
  input  logic                            start,
  input  logic [10:0]                     pairs,
  output logic                            done,
  output logic signed [4:0]               offset0,
  output logic signed [4:0]               offset2,

  // READERS
  input  logic [RECORDS-1:0]              ready,
  input  logic [RECORDS-1:0][1:0][5:0]    samples,   // [r][0] is the earlier sample of the pair
  output logic [RECORDS-1:0]              pop
);

  localparam int REACH = 8;                  // offsets run from -REACH to +REACH
  localparam int OFFSETS = 2 * REACH + 1;
  localparam int WINDOW = 2 * REACH + 2;     // outer samples seen by one center pair
  localparam int SAD_BITS = 18;              // 4094 samples of at most 63

  typedef enum logic [2:0] {
    S_IDLE,
    S_STREAM,
    S_DRAIN,
    S_SEARCH,
    S_DONE
  } state_t;

  state_t state;

  // POP SCHEDULE
  // The outer readers start 8 samples early and run 8 pairs ahead, so that the outer window covers
  // offsets -8 to +8 of the center pair that is popped with them.

  logic [11:0] pops_left;
  logic [3:0]  lead_left;
  logic        issue;
  logic        outer_popped;
  logic        center_popped;
  logic        center_loaded;
  logic [1:0]  drain_count;
  logic [4:0]  search_step;

  assign issue = (state == S_STREAM) & (pops_left != 12'd0) & (&ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      pop <= '0;
      outer_popped <= 1'b0;
      center_popped <= 1'b0;
      center_loaded <= 1'b0;
      done <= 1'b0;
    end else begin
      pop[0] <= issue;
      pop[1] <= issue & (lead_left == 4'd0);
      pop[2] <= issue;
      outer_popped <= pop[0];
      center_popped <= pop[1];
      center_loaded <= center_popped;
      done <= 1'b0;

      // A start restarts the search from any state.
      if (start) begin
        state <= (pairs == 11'd0) ? S_DONE : S_STREAM;
      end else begin
        case (state)
          S_STREAM: begin
            if (issue & (pops_left == 12'd1)) begin
              state <= S_DRAIN;
            end
          end

          S_DRAIN: begin
            if (drain_count == 2'd0) begin
              state <= S_SEARCH;
            end
          end

          S_SEARCH: begin
            if (search_step == 5'(OFFSETS - 1)) begin
              state <= S_DONE;
            end
          end

          S_DONE: begin
            done <= 1'b1;
            state <= S_IDLE;
          end

          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pops_left <= 12'(pairs) + 12'(REACH);
      lead_left <= 4'(REACH);
    end else if (issue) begin
      pops_left <= pops_left - 1'b1;
      if (lead_left != 4'd0) begin
        lead_left <= lead_left - 1'b1;
      end
    end
  end

  // Three cycles cover the pop, the window load and the last accumulation.
  always_ff @(posedge clk) begin
    if (state == S_STREAM) begin
      drain_count <= 2'd2;
    end else if (drain_count != 2'd0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // SLIDING WINDOW
  // The outer records pass through a one-line window register in the manner of the line and window
  // buffers of "Rapid Prototyping of an FPGA-Based Video Processing System", sections 3.3.1 and 3.3.3.

  logic [WINDOW-1:0][5:0]        window0;
  logic [WINDOW-1:0][5:0]        window2;
  logic signed [5:0]             center_first;
  logic signed [5:0]             center_second;

  logic window_clk;

  mrc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (outer_popped),
    .test_enable (test_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window0 <= {samples[0][1], samples[0][0], window0[WINDOW-1:2]};
    window2 <= {samples[2][1], samples[2][0], window2[WINDOW-1:2]};
  end

  always_ff @(posedge clk) begin
    if (center_popped) begin
      center_first <= samples[1][0];
      center_second <= samples[1][1];
    end
  end

  // SUMS OF ABSOLUTE DIFFERENCES
  // Entry i of each sum is offset i - 8. The window holds samples k - 8 to k + 9 of center pair k, k + 1.

  // Each magnitude is added as its ones' complement plus the sign bit, so that the negation folds into
  // the accumulating adder.
  function automatic logic [SAD_BITS-1:0] add_distance(input logic [SAD_BITS-1:0] sum,
                                                       input logic signed [5:0] outer_first,
                                                       input logic signed [5:0] outer_second,
                                                       input logic signed [5:0] reference_first,
                                                       input logic signed [5:0] reference_second);
    logic signed [6:0] first_difference;
    logic signed [6:0] second_difference;
    logic [5:0]        first_ones;
    logic [5:0]        second_ones;
    first_difference = 7'(outer_first) - 7'(reference_first);
    second_difference = 7'(outer_second) - 7'(reference_second);
    first_ones = first_difference[5:0] ^ {6{first_difference[6]}};
    second_ones = second_difference[5:0] ^ {6{second_difference[6]}};
    return sum + SAD_BITS'(first_ones) + SAD_BITS'(second_ones) + SAD_BITS'(first_difference[6])
           + SAD_BITS'(second_difference[6]);
  endfunction

  logic [OFFSETS-1:0][SAD_BITS-1:0] sad0;
  logic [OFFSETS-1:0][SAD_BITS-1:0] sad2;

  logic sum_clk;

  mrc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (start | center_loaded),
    .test_enable (test_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (start) begin
      sad0 <= '0;
      sad2 <= '0;
    end else begin
      for (int i = 0; i < OFFSETS; i++) begin
        sad0[i] <= add_distance(sad0[i], window0[i], window0[i + 1], center_first, center_second);
        sad2[i] <= add_distance(sad2[i], window2[i], window2[i + 1], center_first, center_second);
      end
    end
  end

  // SEARCH
  // Offsets are visited in the order 0, -1, +1, -2, +2 and so on, and only a strictly smaller sum
  // replaces the best, so a tie goes to the smaller magnitude and then to the negative offset.

  logic signed [4:0]   search_offset;
  logic [4:0]          search_index;
  logic [SAD_BITS-1:0] candidate0;
  logic [SAD_BITS-1:0] candidate2;
  logic [SAD_BITS-1:0] best0;
  logic [SAD_BITS-1:0] best2;

  always_comb begin
    if (search_step[0]) begin
      search_offset = -5'(search_step[4:1] + 1'b1);
    end else begin
      search_offset = 5'(search_step[4:1]);
    end
  end

  assign search_index = 5'(search_offset + 5'sd8);

  always_comb begin
    candidate0 = '0;
    candidate2 = '0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (search_index == 5'(i)) begin
        candidate0 = candidate0 | sad0[i];
        candidate2 = candidate2 | sad2[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != S_SEARCH) begin
      search_step <= 5'd0;
    end else begin
      search_step <= search_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset0 <= 5'sd0;
      offset2 <= 5'sd0;
    end else if (state == S_SEARCH) begin
      if ((search_step == 5'd0) || (candidate0 < best0)) begin
        best0 <= candidate0;
        offset0 <= search_offset;
      end
      if ((search_step == 5'd0) || (candidate2 < best2)) begin
        best2 <= candidate2;
        offset2 <= search_offset;
      end
    end
  end

endmodule
