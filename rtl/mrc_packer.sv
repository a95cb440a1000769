// Frame detection and packing of captured samples into record words.
module mrc_packer
  import mrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // CONTROL
  input  logic         start,
  input  logic         stop,
  input  logic         abort,
  output logic         finished,
  output logic [15:0]  length,
  output logic         overrun,

  // FIFO
  input  logic         entry_valid,
  input  logic [25:0]  entry,
  output logic         entry_pop,

  // RECORD WRITE PORT
  output logic         write_valid,
  output logic [10:0]  write_word,
  output logic [127:0] write_data
);

  localparam int SLOTS = WORD_SAMPLES + 3;    // a word and the most that one entry can carry past it

  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT_LOW,
    S_WAIT_HIGH,
    S_CAPTURE,
    S_FINISH
  } state_t;

  state_t state;

  // ENTRY REGISTER

  logic        framing;
  logic [25:0] entry_held;
  logic        entry_loaded;

  assign framing = (state == S_WAIT_LOW) | (state == S_WAIT_HIGH) | (state == S_CAPTURE);
  assign entry_pop = framing & entry_valid & ~stop & ~abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_loaded <= 1'b0;
    end else begin
      entry_loaded <= entry_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      entry_held <= entry;
    end
  end

  // FRAME RULES
  // The two edges of an entry go through the rules in order. A record starts at a frame bit of 1 that
  // follows a 0 seen after the start, and ends at the first 0 or when it holds MAX_SAMPLES.

  state_t      edge_state;
  logic [1:0]  store_edge;
  logic        frame_end;
  logic        limit_end;
  logic [15:0] stored;

  always_comb begin
    edge_state = state;
    store_edge = 2'b00;
    frame_end = 1'b0;
    limit_end = 1'b0;
    stored = length;

    if (entry_loaded & framing & ~stop & ~abort) begin
      for (int e = 0; e < 2; e++) begin
        if (~frame_end & ~limit_end) begin
          case (edge_state)
            S_WAIT_LOW: begin
              if (~entry_held[13*e+12]) begin
                edge_state = S_WAIT_HIGH;
              end
            end

            S_WAIT_HIGH: begin
              if (entry_held[13*e+12]) begin
                edge_state = S_CAPTURE;
                store_edge[e] = 1'b1;
              end
            end

            S_CAPTURE: begin
              if (entry_held[13*e+12]) begin
                store_edge[e] = 1'b1;
              end else begin
                frame_end = 1'b1;
              end
            end

            default: begin
            end
          endcase

          if (store_edge[e]) begin
            stored = stored + 16'd2;
            if (stored == 16'(MAX_SAMPLES)) begin
              limit_end = 1'b1;
            end
          end
        end
      end
    end
  end

  // NEW SAMPLES
  // Captured samples enter the top of a shift register, oldest first. In the finish state zeros are
  // shifted in until the last real sample has left in a word.

  logic [3:0][5:0] incoming;
  logic [2:0]      incoming_count;
  logic [4:0]      real_count;      // stored samples not yet written
  logic [4:0]      slot_count;      // samples in the shift register, padding included
  logic [4:0]      stored_count;

  assign stored_count = {2'b00, store_edge[1] & store_edge[0], store_edge[1] ^ store_edge[0], 1'b0};

  always_comb begin
    incoming = '0;
    incoming_count = 3'd0;
    case (store_edge)
      2'b01: begin
        incoming[1:0] = {entry_held[11:6], entry_held[5:0]};
        incoming_count = 3'd2;
      end

      2'b10: begin
        incoming[1:0] = {entry_held[24:19], entry_held[18:13]};
        incoming_count = 3'd2;
      end

      2'b11: begin
        incoming = {entry_held[24:19], entry_held[18:13], entry_held[11:6], entry_held[5:0]};
        incoming_count = 3'd4;
      end

      default: begin
      end
    endcase

    if ((state == S_FINISH) & (real_count != 5'd0)) begin
      incoming_count = 3'd4;
    end
  end

  // SHIFT REGISTER AND WORD OUTPUT
  // The oldest sample sits in slot SLOTS - slot_count. A word leaves as soon as 21 samples are in.

  logic [SLOTS-1:0][5:0]        slots;
  logic [1:0]                   word_offset;
  logic [WORD_SAMPLES-1:0][5:0] word_samples;

  assign write_valid = (slot_count >= 5'(WORD_SAMPLES));
  assign word_offset = 2'(5'(SLOTS) - slot_count);
  assign word_samples = slots[word_offset +: WORD_SAMPLES];
  assign write_data = {2'b00, word_samples};

  logic slot_clk;

  mrc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (incoming_count != 3'd0),
    .test_enable (test_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (incoming_count[2]) begin
      slots <= {incoming, slots[SLOTS-1:4]};
    end else begin
      slots <= {incoming[1:0], slots[SLOTS-1:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start | abort) begin
      slot_count <= 5'd0;
      real_count <= 5'd0;
      write_word <= 11'd0;
    end else begin
      slot_count <= slot_count + 5'(incoming_count) - (write_valid ? 5'(WORD_SAMPLES) : 5'd0);

      if (write_valid & (real_count > 5'(WORD_SAMPLES))) begin
        real_count <= real_count - 5'(WORD_SAMPLES) + stored_count;
      end else if (write_valid) begin
        real_count <= stored_count;
      end else begin
        real_count <= real_count + stored_count;
      end

      if (write_valid) begin
        write_word <= write_word + 1'b1;
      end
    end
  end

  // STATE

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;

      if (abort) begin
        state <= S_IDLE;
      end else if (start) begin
        state <= S_WAIT_LOW;
      end else if (framing & stop) begin
        state <= S_FINISH;
      end else if (framing) begin
        state <= (frame_end | limit_end) ? S_FINISH : edge_state;
      end else if ((state == S_FINISH) & (real_count == 5'd0)) begin
        state <= S_IDLE;
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      length <= 16'd0;
      overrun <= 1'b0;
    end else if (framing & ~stop & ~abort) begin
      length <= stored;
      overrun <= limit_end;
    end
  end

endmodule
