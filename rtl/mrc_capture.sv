// Capture of one record from the receive lanes into the record store.
module mrc_capture (
  // CORE SIDE
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  input  logic [1:0]   record,
  input  logic         abort,
  output logic         done,
  output logic [15:0]  length,
  output logic         overrun,
  output logic         error,
  output logic         idle,
  output logic         rx_gate_request,

  // RECORD WRITE PORT
  output logic         write_valid,
  output logic [1:0]   write_record,
  output logic [10:0]  write_word,
  output logic [127:0] write_data,

  // RX SIDE
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [11:0]  rx_data,
  input  logic         rx_frame,
  output logic         rx_idle
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_FLUSH,
    S_ARMED,
    S_REPORT
  } state_t;

  state_t state;

  logic [25:0] rx_entry;
  logic        flush_busy;
  logic        writer_reset;
  logic        entry_valid;
  logic [25:0] entry;
  logic        entry_pop;
  logic        flush;
  logic        arm;
  logic        packer_start;
  logic        packer_stop;
  logic        packer_finished;
  logic [15:0] packer_length;
  logic        packer_overrun;

  // RX SIDE

  mrc_rx_ddr u_rx_ddr (
    .clk      (rx_clk),
    .rx_data  (rx_data),
    .rx_frame (rx_frame),
    .entry    (rx_entry)
  );

  // CROSSING

  mrc_async_fifo u_fifo (
    .test_en         (test_en),
    .wr_clk          (rx_clk),
    .wr_rst          (rx_rst),
    .wr_entry        (rx_entry),
    .wr_idle         (rx_idle),
    .rd_clk          (clk),
    .rd_rst          (rst),
    .rd_arm          (arm),
    .rd_flush        (flush),
    .rd_flush_busy   (flush_busy),
    .rd_writer_reset (writer_reset),
    .rd_valid        (entry_valid),
    .rd_entry        (entry),
    .rd_pop          (entry_pop)
  );

  // PACKER

  mrc_packer u_packer (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .start       (packer_start),
    .stop        (packer_stop),
    .abort       (abort),
    .finished    (packer_finished),
    .length      (packer_length),
    .overrun     (packer_overrun),
    .entry_valid (entry_valid),
    .entry       (entry),
    .entry_pop   (entry_pop),
    .write_valid (write_valid),
    .write_word  (write_word),
    .write_data  (write_data)
  );

  // COMMAND
  // Every capture starts with a flush, so no entry from before the arm reaches the record. An rx reset
  // at any point of the capture ends it with an error and the samples stored so far.

  assign flush = (state == S_IDLE) & start & ~abort;
  assign packer_start = (state == S_FLUSH) & ~flush_busy & ~writer_reset & ~abort;
  assign packer_stop = (state == S_ARMED) & writer_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      arm <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;

      if (abort) begin
        state <= S_IDLE;
        arm <= 1'b0;
      end else begin
        case (state)
          S_IDLE: begin
            if (start) begin
              state <= S_FLUSH;
              error <= 1'b0;
            end
          end

          // The flush request reaches the FIFO with the start, so its busy flag is up from here on.
          S_FLUSH: begin
            if (writer_reset) begin
              state <= S_REPORT;
              error <= 1'b1;
            end else if (packer_start) begin
              state <= S_ARMED;
              arm <= 1'b1;
            end
          end

          S_ARMED: begin
            if (writer_reset) begin
              error <= 1'b1;
            end
            if (packer_finished) begin
              state <= S_REPORT;
              arm <= 1'b0;
            end
          end

          S_REPORT: begin
            state <= S_IDLE;
            done <= 1'b1;
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      length <= 16'd0;
      overrun <= 1'b0;
    end else if (packer_finished) begin
      length <= packer_length;
      overrun <= packer_overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_record <= record;
    end
  end

  // GATE REQUESTS

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_gate_request <= 1'b0;
      idle <= 1'b0;
    end else begin
      rx_gate_request <= (state != S_IDLE) | start | flush_busy;
      idle <= (state == S_IDLE) & ~start & ~flush_busy;
    end
  end

endmodule
