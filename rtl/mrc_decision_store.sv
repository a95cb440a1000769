// Decision store, read as a stream of bit pairs and rewritten in place behind the reads.
module mrc_decision_store (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  // READ STREAM
  input  logic               rd_start,
  input  logic signed [17:0] rd_start_index,
  input  logic               rd_pop,
  output logic               rd_ready,
  output logic [1:0]         rd_bits,

  // WRITE STREAM
  input  logic               wr_start,
  input  logic               wr_valid,
  input  logic [1:0]         wr_bits,
  input  logic               wr_flush,
  output logic               wr_idle
);

  localparam int MACROS = 3;
  localparam int STORE_WORDS = MACROS * 256;

  // ACCESS SLOTS
  // Reads and writes take turns on the macro bus, one cycle each.

  logic write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // WRITE SIDE
  // The write stream is registered on entry, which keeps its fanout off the detector's output paths.

  logic        write_start;
  logic        write_valid;
  logic [1:0]  write_bits;
  logic        write_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_start <= 1'b0;
      write_valid <= 1'b0;
      write_flush <= 1'b0;
    end else begin
      write_start <= wr_start;
      write_valid <= wr_valid;
      write_flush <= wr_flush;
    end
  end

  always_ff @(posedge clk) begin
    write_bits <= wr_bits;
  end

  logic [4:0]  write_pair;
  logic [9:0]  write_word;
  logic [63:0] collect;
  logic [63:0] merged;
  logic        complete;
  logic        flush_request;
  logic        flush_emit;
  logic        write_pending;
  logic [9:0]  write_address;
  logic        write_issue;

  assign merged = collect | (write_valid ? (64'(write_bits) << {write_pair, 1'b0}) : 64'd0);
  assign complete = write_valid & (write_pair == 5'd31);

  // A flush waits for a write still in its slot, because the data register also holds that write.
  assign flush_emit = flush_request & ~write_pending & (write_pair != 5'd0);
  assign write_issue = write_slot & write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (write_flush) begin
        flush_request <= 1'b1;
      end else if (~write_pending) begin
        flush_request <= 1'b0;
      end

      if (complete | flush_emit) begin
        write_pending <= 1'b1;
      end else if (write_issue) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_pair <= 5'd0;
      write_word <= 10'd0;
    end else if (complete | flush_emit) begin
      write_pair <= 5'd0;
      write_word <= write_word + 1'b1;
    end else if (write_valid) begin
      write_pair <= write_pair + 1'b1;
    end
  end

  logic collect_clk;

  mrc_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (write_start | write_valid | flush_emit),
    .test_enable (test_en),
    .gclk        (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (write_start | complete | flush_emit) begin
      collect <= 64'd0;
    end else begin
      collect <= merged;
    end
  end

  // READ SIDE

  typedef enum logic [1:0] {
    S_IDLE,
    S_STREAM
  } state_t;

  state_t read_state;

  logic signed [12:0] fetch_word;
  logic               fetch_zero;
  logic [5:0]         offset;
  logic [63:0]        current_bits;
  logic               current_zero;
  logic               current_valid;
  logic [63:0]        next_bits;      // the read register after the macro mux
  logic               next_zero;
  logic               next_valid;
  logic               read_pending;
  logic [9:0]         read_address;
  logic               read_issue;
  logic               in_flight;
  logic               discard;
  logic               arrival;
  logic               can_pop;
  logic               crossing;
  logic               shift;
  logic               fetch;

  assign fetch_zero = (fetch_word < 13'sd0) | (fetch_word >= 13'(STORE_WORDS));
  assign can_pop = current_valid & (next_valid | (offset <= 6'd62));
  assign rd_ready = (read_state == S_STREAM) & ~rd_start & current_valid & (next_valid | (offset <= 6'd60));
  assign crossing = (offset >= 6'd62);
  assign shift = (read_state == S_STREAM) & ((rd_pop & can_pop & crossing) | (~current_valid & next_valid));
  assign fetch = (read_state == S_STREAM) & ~next_valid & ~in_flight & ~read_pending;
  assign read_issue = ~write_slot & read_pending;

  logic read_at_macro;
  logic read_returned;

  assign arrival = read_returned & in_flight & ~discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= S_IDLE;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      read_pending <= 1'b0;
      in_flight <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (read_issue) begin
        in_flight <= 1'b1;
      end else if (read_returned) begin
        in_flight <= 1'b0;
      end

      if (rd_start) begin
        discard <= (in_flight & ~read_returned) | read_issue;
      end else if (read_returned) begin
        discard <= 1'b0;
      end

      if (rd_start) begin
        read_state <= S_STREAM;
        current_valid <= 1'b0;
        next_valid <= 1'b0;
        read_pending <= 1'b0;
      end else if (read_state == S_STREAM) begin
        if (shift) begin
          current_valid <= next_valid;
        end

        if (fetch & fetch_zero) begin
          next_valid <= 1'b1;
        end else if (arrival) begin
          next_valid <= 1'b1;
        end else if (shift) begin
          next_valid <= 1'b0;
        end

        if (fetch & ~fetch_zero) begin
          read_pending <= 1'b1;
        end else if (read_issue) begin
          read_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      fetch_word <= 13'(rd_start_index >>> 6);
    end else if (fetch) begin
      fetch_word <= fetch_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_address <= fetch_word[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      offset <= rd_start_index[5:0];
    end else if (rd_pop & can_pop & (read_state == S_STREAM)) begin
      offset <= offset + 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch & fetch_zero) begin
      next_zero <= 1'b1;
    end else if (arrival) begin
      next_zero <= 1'b0;
    end
  end

  logic word_clk;

  mrc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    current_bits <= next_bits;
    current_zero <= next_zero;
  end

  // PAIR SELECTOR

  logic first_bit;
  logic second_bit;

  always_comb begin
    first_bit = current_bits[offset] & ~current_zero;
    if (crossing & offset[0]) begin
      second_bit = next_bits[0] & ~next_zero;
    end else begin
      second_bit = current_bits[offset + 1'b1] & ~current_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pop) begin
      rd_bits <= {second_bit, first_bit};
    end
  end

  // MACRO BUS

  logic [MACROS-1:0] macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [63:0]       macro_wdata;
  logic [9:0]        access_address;

  assign access_address = write_issue ? write_address : read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        macro_ce[m] <= (write_issue | read_issue) & (access_address[9:8] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue | read_issue) begin
      macro_we <= write_issue;
      macro_addr <= access_address[7:0];
    end
  end

  // The write data register is loaded when a word is complete and holds it until its slot.
  logic emit_clk;

  mrc_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (complete | flush_emit),
    .test_enable (test_en),
    .gclk        (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    macro_wdata <= merged;
    write_address <= write_word;
  end

  logic [MACROS-1:0][63:0] macro_rdata;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mrc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // READ PIPELINE

  logic              read_at_bus;
  logic [MACROS-1:0] select_at_macro;
  logic [63:0]       read_mux;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at_bus <= 1'b0;
      read_at_macro <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_at_bus <= read_issue;
      read_at_macro <= read_at_bus;
      read_returned <= read_at_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (read_at_bus) begin
      select_at_macro <= macro_ce;
    end
  end

  always_comb begin
    read_mux = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_mux = read_mux | ({64{select_at_macro[m]}} & macro_rdata[m]);
    end
  end

  logic read_clk;

  mrc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_at_macro),
    .test_enable (test_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    next_bits <= read_mux;
  end

  assign wr_idle = ~write_pending & ~flush_request & ~write_flush;

endmodule
