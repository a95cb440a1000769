// Output FIFO that joins equalized samples with their decisions for the decoder link.
module mrc_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        flush,

  // PIPELINE SIDE
  input  logic        sample_write,
  input  logic [15:0] sample_pair,
  input  logic        decision_write,
  input  logic [1:0]  decision_bits,
  input  logic        decision_first,
  input  logic        decision_last,
  output logic        pop,
  output logic        empty,

  // DECODER LINK
  input  logic        dec_ready,
  output logic        dec_valid,
  output logic [15:0] dec_sample,
  output logic [1:0]  dec_decision,
  output logic        dec_first,
  output logic        dec_last
);

  localparam int ENTRIES = 32;
  localparam int POINTER_BITS = $clog2(ENTRIES) + 1;

  logic [15:0] sample_entry [ENTRIES];
  logic [3:0]  decision_entry [ENTRIES];   // {last, first, bits}

  logic [POINTER_BITS-1:0] sample_pointer;
  logic [POINTER_BITS-1:0] decision_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // ENTRY WRITES
  // Samples always reach an entry before its decisions, so the decision pointer marks complete entries.
  // Each entry half has its own clock gate in place of a load enable on every bit.

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        sample_load;
    logic        decision_load;
    logic        sample_clk;
    logic        decision_clk;
    logic [15:0] sample_value;
    logic [3:0]  decision_value;

    assign sample_load = sample_write & ~flush & (sample_pointer[POINTER_BITS-2:0] == 5'(e));
    assign decision_load = decision_write & ~flush & (decision_pointer[POINTER_BITS-2:0] == 5'(e));

    mrc_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_load),
      .test_enable (test_en),
      .gclk        (sample_clk)
    );

    mrc_clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (decision_load),
      .test_enable (test_en),
      .gclk        (decision_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_value <= sample_pair;
    end

    always_ff @(posedge decision_clk) begin
      decision_value <= {decision_last, decision_first, decision_bits};
    end

    assign sample_entry[e] = sample_value;
    assign decision_entry[e] = decision_value;
  end

  // POINTERS
  // An abort drops every entry but leaves an offered beat on the link.

  logic head_complete;

  assign head_complete = (decision_pointer != read_pointer);
  assign pop = head_complete & (~dec_valid | dec_ready) & ~flush;
  assign empty = (sample_pointer == read_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_pointer <= '0;
      decision_pointer <= '0;
      read_pointer <= '0;
    end else if (flush) begin
      sample_pointer <= read_pointer;
      decision_pointer <= read_pointer;
    end else begin
      if (sample_write) begin
        sample_pointer <= sample_pointer + 1'b1;
      end
      if (decision_write) begin
        decision_pointer <= decision_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // BEAT REGISTER

  logic [3:0] head_decision;

  assign head_decision = decision_entry[read_pointer[POINTER_BITS-2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else if (pop) begin
      dec_valid <= 1'b1;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_sample <= 16'd0;
      dec_decision <= 2'd0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
    end else if (pop) begin
      dec_sample <= sample_entry[read_pointer[POINTER_BITS-2:0]];
      dec_decision <= head_decision[1:0];
      dec_first <= head_decision[2];
      dec_last <= head_decision[3];
    end
  end

endmodule
