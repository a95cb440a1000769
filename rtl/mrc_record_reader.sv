// Sample pair stream from one record, from any start index, with zeros outside the record.
module mrc_record_reader
  import mrc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  // STREAM
  input  logic               start,
  input  logic signed [17:0] start_index,
  input  logic [15:0]        length,
  input  logic               pop,
  output logic               ready,
  output logic signed [5:0]  sample0,
  output logic signed [5:0]  sample1,

  // BANK PORT
  output logic               mem_request,
  output logic [10:0]        mem_word,
  input  logic               mem_grant,
  input  logic               mem_valid,
  input  logic [127:0]       mem_data
);

  localparam int STORE_WORDS = MAX_SAMPLES / WORD_SAMPLES;
  localparam int QUOTIENT_BITS = 14;

  // The start index is biased to a positive dividend. The bias is a multiple of the word size, and it
  // is taken off the quotient after the division.
  localparam int BIAS_WORDS = 6242;
  localparam logic [18:0] BIAS = 19'(BIAS_WORDS * WORD_SAMPLES);

  typedef enum logic [1:0] {
    S_IDLE,
    S_DIVIDE,
    S_PLACE,
    S_STREAM
  } state_t;

  state_t state;

  // START AND DIVISION

  logic [18:0]               remainder;
  logic [3:0]                divide_step;
  logic [18:0]               divisor;
  logic [19:0]               trial;
  logic                      quotient_bit;
  logic signed [13:0]        fetch_word;      // word number of the next fetch, the quotient while dividing
  logic signed [19:0]        samples_left;    // record samples from the first of that word on
  logic [4:0]                offset;          // first sample of the next pair within the current word

  assign divisor = 19'(WORD_SAMPLES) << divide_step;
  assign trial = {1'b0, remainder} - {1'b0, divisor};
  assign quotient_bit = ~trial[19];

  // FETCH COUNT

  logic                      fetch_beyond;
  logic [4:0]                fetch_count;

  assign fetch_beyond = (samples_left <= 20'sd0);

  always_comb begin
    if (fetch_word < 14'sd0 || fetch_beyond || fetch_word >= 14'(STORE_WORDS)) begin
      fetch_count = 5'd0;
    end else if (samples_left >= 20'(WORD_SAMPLES)) begin
      fetch_count = 5'(WORD_SAMPLES);
    end else begin
      fetch_count = samples_left[4:0];
    end
  end

  // WORD BUFFER
  // The current word sits here, and the next one is the bank's read register, which only this reader
  // loads. A count gives the samples of each word that lie inside the record.

  logic [WORD_SAMPLES-1:0][5:0] current_codes;
  logic [WORD_SAMPLES-1:0][5:0] next_codes;
  logic [4:0]                current_count;
  logic                      current_valid;
  logic [4:0]                next_count;
  logic                      next_valid;
  logic [4:0]                pending_count;
  logic                      in_flight;
  logic                      discard;
  logic                      primed;

  assign next_codes = mem_data[6*WORD_SAMPLES-1:0];

  logic can_pop;
  logic crossing;
  logic shift;
  logic fetch;
  logic arrival;

  assign can_pop = current_valid & (next_valid | (offset <= 5'd19));
  // Ready is held low in the start cycle, so that a pop decided on the old stream's ready is never issued.
  assign ready = primed & ~start & current_valid & (next_valid | (offset <= 5'd17));
  assign crossing = (offset >= 5'(WORD_SAMPLES - 2));
  assign shift = (state == S_STREAM) & ((pop & can_pop & crossing) | (~current_valid & next_valid));
  assign fetch = (state == S_STREAM) & ~next_valid & ~in_flight & ~mem_request;
  assign arrival = mem_valid & in_flight & ~discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      mem_request <= 1'b0;
      in_flight <= 1'b0;
      discard <= 1'b0;
      primed <= 1'b0;
    end else begin
      // A read already granted still returns after a restart, and it is dropped.
      if (mem_request & mem_grant) begin
        in_flight <= 1'b1;
      end else if (mem_valid) begin
        in_flight <= 1'b0;
      end

      if (start) begin
        discard <= (in_flight & ~mem_valid) | (mem_request & mem_grant);
      end else if (mem_valid) begin
        discard <= 1'b0;
      end

      // Ready first rises with both words in, so that the first pops at full rate find the next word.
      if (start) begin
        primed <= 1'b0;
      end else if ((state == S_STREAM) & current_valid & next_valid) begin
        primed <= 1'b1;
      end

      if (start) begin
        state <= S_DIVIDE;
        current_valid <= 1'b0;
        next_valid <= 1'b0;
        mem_request <= 1'b0;
      end else begin
        case (state)
          S_DIVIDE: begin
            if (divide_step == 4'd0) begin
              state <= S_PLACE;
            end
          end

          S_PLACE: begin
            state <= S_STREAM;
          end

          S_STREAM: begin
            if (shift) begin
              current_valid <= next_valid;
            end

            if (fetch & (fetch_count == 5'd0)) begin
              next_valid <= 1'b1;
            end else if (arrival) begin
              next_valid <= 1'b1;
            end else if (shift) begin
              next_valid <= 1'b0;
            end

            if (fetch & (fetch_count != 5'd0)) begin
              mem_request <= 1'b1;
            end else if (mem_grant) begin
              mem_request <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // DIVIDER AND FETCH POINTER
  // Restoring division by the word size, one quotient bit per cycle, then the word and offset are placed.

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 19'(start_index) + BIAS;
      divide_step <= 4'(QUOTIENT_BITS - 1);
      fetch_word <= '0;
      samples_left <= $signed({4'b0000, length}) - 20'(start_index);
    end else if (state == S_DIVIDE) begin
      if (quotient_bit) begin
        remainder <= trial[18:0];
      end
      divide_step <= divide_step - 1'b1;
      fetch_word <= {fetch_word[12:0], quotient_bit};
    end else if (state == S_PLACE) begin
      fetch_word <= fetch_word - 14'(BIAS_WORDS);
      samples_left <= samples_left + 20'(remainder[4:0]);
    end else if (fetch & ~fetch_beyond) begin
      fetch_word <= fetch_word + 1'b1;
      samples_left <= samples_left - 20'(WORD_SAMPLES);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      mem_word <= fetch_word[10:0];
      pending_count <= fetch_count;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_PLACE) begin
      offset <= remainder[4:0];
    end else if (pop & can_pop & (state == S_STREAM)) begin
      offset <= crossing ? offset - 5'(WORD_SAMPLES - 2) : offset + 5'd2;
    end
  end

  // CURRENT WORD

  logic word_clk;

  mrc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    current_codes <= next_codes;
    current_count <= next_count;
  end

  // NEXT WORD COUNT

  always_ff @(posedge clk) begin
    if (fetch & (fetch_count == 5'd0)) begin
      next_count <= 5'd0;
    end else if (arrival) begin
      next_count <= pending_count;
    end
  end

  // SAMPLE SELECTOR
  // A code becomes a sample by inverting its top bit, which is the same as subtracting 32.

  logic [5:0] first_code;
  logic [5:0] second_code;
  logic       first_inside;
  logic       second_inside;
  logic signed [5:0] first_sample;
  logic signed [5:0] second_sample;

  always_comb begin
    first_code = '0;
    second_code = '0;
    first_inside = 1'b0;
    second_inside = 1'b0;
    for (int i = 0; i < WORD_SAMPLES; i++) begin
      if (offset == 5'(i)) begin
        first_code = current_codes[i];
        first_inside = (5'(i) < current_count);
        if (i == WORD_SAMPLES - 1) begin
          second_code = next_codes[0];
          second_inside = (next_count != 5'd0);
        end else begin
          second_code = current_codes[i + 1];
          second_inside = (5'(i + 1) < current_count);
        end
      end
    end
  end

  assign first_sample = first_inside ? {~first_code[5], first_code[4:0]} : 6'sd0;
  assign second_sample = second_inside ? {~second_code[5], second_code[4:0]} : 6'sd0;

  // OUTPUT PAIR
  // The pair register moves only on a pop, so it sits behind its own clock gate.

  logic pair_clk;

  mrc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    sample0 <= first_sample;
    sample1 <= second_sample;
  end

endmodule
