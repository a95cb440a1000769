// Eight-entry capture FIFO from the rx clock to the core clock, with a flush handshake.
module mrc_async_fifo (
  input  logic        test_en,

  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic [25:0] wr_entry,
  output logic        wr_idle,

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_arm,
  input  logic        rd_flush,
  output logic        rd_flush_busy,
  output logic        rd_writer_reset,
  output logic        rd_valid,
  output logic [25:0] rd_entry,
  input  logic        rd_pop
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [DEPTH-1:0][25:0] storage;
  logic [3:0]             write_pointer;
  logic [3:0]             write_gray;
  logic [3:0]             read_pointer;
  logic [3:0]             read_gray;
  logic                   arm_request;
  logic                   flush_request;
  logic                   flush_ack;

  // WRITE SIDE SYNCHRONIZERS

  logic [3:0] read_gray_at_writer;
  logic       arm_at_writer;
  logic       flush_at_writer;

  mrc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (read_gray),
    .q   (read_gray_at_writer)
  );

  mrc_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   ({arm_request, flush_request}),
    .q   ({arm_at_writer, flush_at_writer})
  );

  // WRITE SIDE

  logic full;
  logic write;
  logic clear_write;

  assign full = ((write_pointer ^ from_gray(read_gray_at_writer)) == 4'b1000);
  assign write = arm_at_writer & ~flush_at_writer & ~flush_ack & ~full;
  assign clear_write = flush_at_writer & ~flush_ack;

  // Each entry loads through a clock gate of its own.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    mrc_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (write & (write_pointer[2:0] == 3'(i))),
      .test_enable (test_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[i] <= wr_entry;
    end
  end

  // The write pointer has no reset. An rx reset would make it jump while the core may still be reading
  // under the old value, so it holds, and the flush that follows every reset clears it.
  always_ff @(posedge wr_clk) begin
    if (clear_write) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      flush_ack <= 1'b0;
      wr_idle <= 1'b1;
    end else begin
      flush_ack <= flush_at_writer;
      wr_idle <= ~arm_at_writer & ~flush_at_writer & ~flush_ack;
    end
  end

  // READ SIDE SYNCHRONIZERS

  logic [3:0] write_gray_at_reader;
  logic       ack_at_reader;

  mrc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (write_gray),
    .q   (write_gray_at_reader)
  );

  mrc_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   ({flush_ack, wr_rst}),
    .q   ({ack_at_reader, rd_writer_reset})
  );

  // FLUSH HANDSHAKE
  // The core asks, the rx side clears its write pointer and acknowledges, and the core clears its read
  // pointer. A core reset and an rx reset each queue a flush of their own.

  typedef enum logic [1:0] {
    F_IDLE,
    F_REQUEST,
    F_RELEASE
  } flush_state_t;

  flush_state_t flush_state;
  logic         flush_pending;
  logic         writer_reset_seen;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      flush_state <= F_IDLE;
      flush_pending <= 1'b1;
      flush_request <= 1'b0;
      writer_reset_seen <= 1'b0;
    end else begin
      writer_reset_seen <= rd_writer_reset;

      case (flush_state)
        F_IDLE: begin
          if (flush_pending & ~ack_at_reader) begin
            flush_state <= F_REQUEST;
            flush_request <= 1'b1;
          end
        end

        F_REQUEST: begin
          if (ack_at_reader) begin
            flush_state <= F_RELEASE;
            flush_request <= 1'b0;
          end
        end

        F_RELEASE: begin
          if (~ack_at_reader) begin
            flush_state <= F_IDLE;
          end
        end

        default: begin
          flush_state <= F_IDLE;
        end
      endcase

      if (rd_flush | (rd_writer_reset & ~writer_reset_seen)) begin
        flush_pending <= 1'b1;
      end else if ((flush_state == F_IDLE) & ~ack_at_reader) begin
        flush_pending <= 1'b0;
      end
    end
  end

  assign rd_flush_busy = flush_pending | (flush_state != F_IDLE);

  // READ SIDE
  // The entry is read under the synchronized write pointer, so it has been stable for two core cycles.

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if ((flush_state == F_REQUEST) & ack_at_reader) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (rd_pop & rd_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      arm_request <= 1'b0;
    end else begin
      arm_request <= rd_arm & ~rd_flush_busy;
    end
  end

  assign rd_valid = (write_gray_at_reader != read_gray) & ~rd_flush_busy & arm_request;
  assign rd_entry = storage[read_pointer[2:0]];

endmodule
