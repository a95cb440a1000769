// Command handling, alignment and pass sequencing of the core.
module mrc_sequencer
  import mrc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,

  // COMMAND HANDSHAKE
  input  logic                         command_request,
  input  logic                         reset_ack,
  input  logic                         host_reset,
  input  logic [1:0]                   command_op,
  input  logic [1:0]                   command_record,
  input  logic [2:0]                   config_passes,
  input  logic [2:0]                   config_step,
  input  logic [15:0]                  align_start,
  input  logic [10:0]                  align_pairs,
  input  logic [31:0]                  config_target,
  input  logic [RECORDS*16-1:0]        config_length,
  output logic                         done,
  output logic                         core_ok,
  output logic                         idle,

  // RESULTS
  output logic [15:0]                  result_length,
  output logic                         result_overrun,
  output logic                         result_capture_err,
  output logic [4:0]                   result_offset0,
  output logic [4:0]                   result_offset2,

  // RUN SETTINGS
  output logic [31:0]                  target,
  output logic [2:0]                   step_shift,
  output logic [RECORDS*16-1:0]        record_length,
  output logic                         coef_load,

  // CAPTURE
  output logic                         capture_start,
  output logic [1:0]                   capture_record,
  output logic                         capture_abort,
  input  logic                         capture_done,
  input  logic [15:0]                  capture_length,
  input  logic                         capture_overrun,
  input  logic                         capture_error,

  // ALIGNER
  output logic                         align_go,
  output logic [10:0]                  align_window,
  input  logic                         align_done,
  input  logic [4:0]                   align_offset0,
  input  logic [4:0]                   align_offset2,
  input  logic [RECORDS-1:0]           align_pop,

  // READERS
  output logic                         reader_start,
  output logic [RECORDS*18-1:0]        reader_index,
  input  logic [RECORDS-1:0]           reader_ready,
  output logic [RECORDS-1:0]           reader_pop,
  output logic                         decision_start,
  output logic [17:0]                  decision_index,
  input  logic                         decision_ready,
  output logic                         decision_pop,

  // DECISION WRITE-BACK
  output logic                         write_start,
  output logic                         write_flush,
  input  logic                         write_idle,

  // STEP BUS
  output logic                         clear,
  output logic                         advance_equalizer,
  output logic                         advance_adapt,
  output logic                         advance_viterbi,
  output logic                         moved,
  output logic [1:0]                   step_kind,
  output logic                         step_first,
  output logic                         step_last,
  output logic                         step_adapt,
  output logic                         step_pass_start,

  // OUTPUT FIFO
  input  logic                         fifo_pop,
  input  logic                         fifo_empty,
  input  logic                         dec_valid,
  input  logic                         pass_complete,
  output logic                         output_flush
);

  localparam logic [1:0] OP_CAPTURE = 2'd1;
  localparam logic [1:0] OP_RUN = 2'd2;

  localparam logic [1:0] KIND_DRAIN = 2'd0;
  localparam logic [1:0] KIND_LEAD = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  localparam int ABORT_CYCLES = 3;
  localparam int FIFO_ENTRIES = 32;
  localparam logic signed [17:0] ALIGN_REACH = 18'sd8;
  localparam logic signed [17:0] CENTER_INDEX = 18'(CENTER);

  typedef enum logic [3:0] {
    S_IDLE,
    S_CAPTURE,
    S_LOAD,
    S_ALIGN,
    S_ALIGN_WAIT,
    S_PASS_START,
    S_PASS_FILL,
    S_PRIME,
    S_STEP,
    S_PASS_END,
    S_PASS_WAIT,
    S_FINISH,
    S_DONE,
    S_ABORT
  } state_t;

  state_t state;

  // CONFIGURATION COPY

  logic        accept;
  logic        request_low_seen;
  logic [2:0]  last_pass;
  logic [15:0] window_start;
  logic [10:0] window_pairs;
  logic [14:0] pass_pairs;

  assign accept = (state == S_IDLE) & command_request & request_low_seen & core_ok & ~done & ~host_reset;

  logic copy_clk;

  // The copy registers load only at accept, so they sit behind one clock gate.
  mrc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    capture_record <= command_record;
    last_pass <= config_passes;
    step_shift <= config_step;
    window_start <= align_start;
    window_pairs <= align_pairs;
    target <= config_target;
    record_length <= config_length;
    pass_pairs <= config_length[31:17];
  end

  assign align_window = window_pairs;

  // HANDSHAKE STATE
  // After any reset or abort a request is taken only once it has been seen low, so a dropped command never runs.

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ok <= 1'b0;
      request_low_seen <= 1'b0;
    end else begin
      if (reset_ack) begin
        core_ok <= 1'b1;
      end

      if (accept | (state == S_ABORT)) begin
        request_low_seen <= 1'b0;
      end else if (~command_request) begin
        request_low_seen <= 1'b1;
      end
    end
  end

  // PASS STEPS

  logic [1:0]  phase;
  logic [14:0] phase_count;
  logic        phase_end;
  logic        first_pending;
  logic        pass_start_pending;
  logic        complete_seen;
  logic [2:0]  pass_index;
  logic [5:0]  fifo_used;
  logic        sources_ready;
  logic        fifo_space;
  logic        issue;
  logic        prime;
  logic        drain_more;

  assign phase_end = (phase_count == 15'd0);
  assign sources_ready = (&reader_ready) & decision_ready;
  assign fifo_space = (fifo_used < 6'(FIFO_ENTRIES));
  assign drain_more = ~complete_seen & ~pass_complete;

  always_comb begin
    issue = 1'b0;
    if ((state == S_STEP) & ~host_reset) begin
      case (phase)
        KIND_DRAIN: issue = drain_more;
        KIND_DATA: issue = sources_ready & fifo_space;
        default: issue = sources_ready;
      endcase
    end
  end

  // The readers register a pair on its pop, so one pop ahead of the first step puts pair m at their
  // outputs while step m advances the datapath.
  assign prime = (state == S_PRIME) & sources_ready & ~host_reset;

  always_ff @(posedge clk) begin
    if (state == S_PASS_START) begin
      phase <= KIND_LEAD;
      phase_count <= 15'(LEAD_STEPS - 1);
      first_pending <= 1'b1;
      pass_start_pending <= 1'b1;
    end else if (issue) begin
      pass_start_pending <= 1'b0;
      if (phase == KIND_DATA) begin
        first_pending <= 1'b0;
      end

      if (~phase_end) begin
        phase_count <= phase_count - 1'b1;
      end else begin
        case (phase)
          KIND_LEAD: begin
            phase <= KIND_DATA;
            phase_count <= pass_pairs - 1'b1;
          end
          KIND_DATA: begin
            phase <= KIND_FLUSH;
            phase_count <= 15'(FLUSH_STEPS - 1);
          end
          KIND_FLUSH: begin
            phase <= KIND_DRAIN;
          end
          default: begin
            phase <= KIND_DRAIN;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_seen <= 1'b0;
    end else if (state == S_PASS_START) begin
      complete_seen <= 1'b0;
    end else if (pass_complete) begin
      complete_seen <= 1'b1;
    end
  end

  // STEP BUS REGISTERS
  // Each unit gets its own copy of the advance flop to keep the enable fanout local.

  (* keep = "true" *) logic advance_equalizer_copy;
  (* keep = "true" *) logic advance_adapt_copy;
  (* keep = "true" *) logic advance_viterbi_copy;
  (* keep = "true" *) logic [RECORDS-1:0] reader_pop_copy;
  (* keep = "true" *) logic decision_pop_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_equalizer_copy <= 1'b0;
      advance_adapt_copy <= 1'b0;
      advance_viterbi_copy <= 1'b0;
      reader_pop_copy <= '0;
      decision_pop_copy <= 1'b0;
      moved <= 1'b0;
    end else begin
      advance_equalizer_copy <= issue;
      advance_adapt_copy <= issue;
      advance_viterbi_copy <= issue;
      reader_pop_copy <= {RECORDS{prime | (issue & (phase != KIND_DRAIN))}};
      decision_pop_copy <= prime | (issue & (phase != KIND_DRAIN));
      moved <= advance_viterbi_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_kind <= KIND_DRAIN;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_adapt <= 1'b0;
      step_pass_start <= 1'b0;
    end else if (issue) begin
      step_kind <= phase;
      step_first <= (phase == KIND_DATA) & first_pending;
      step_last <= (phase == KIND_DATA) & phase_end;
      step_adapt <= (pass_index != 3'd0);
      step_pass_start <= pass_start_pending;
    end
  end

  assign advance_equalizer = advance_equalizer_copy;
  assign advance_adapt = advance_adapt_copy;
  assign advance_viterbi = advance_viterbi_copy;
  assign reader_pop = (state == S_ALIGN_WAIT) ? align_pop : reader_pop_copy;
  assign decision_pop = decision_pop_copy;

  // FIFO RESERVATION
  // An entry is reserved when a data pair is issued and freed when its beat moves to the link register.

  always_ff @(posedge clk) begin
    if (rst | (state == S_ABORT)) begin
      fifo_used <= 6'd0;
    end else begin
      fifo_used <= fifo_used + 6'(issue & (phase == KIND_DATA)) - 6'(fifo_pop);
    end
  end

  // STATE MACHINE

  logic [1:0] abort_count;
  logic [1:0] write_settle;
  logic       abort_now;

  assign abort_now = host_reset & (state != S_IDLE) & (state != S_DONE) & (state != S_ABORT);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      pass_index <= 3'd0;
      abort_count <= 2'd0;
      write_settle <= 2'd0;
      done <= 1'b0;
    end else if (abort_now) begin
      state <= S_ABORT;
      abort_count <= 2'(ABORT_CYCLES - 1);
    end else begin
      write_settle <= 2'd0;
      case (state)
        S_IDLE: begin
          if (accept) begin
            state <= (command_op == OP_CAPTURE) ? S_CAPTURE : S_LOAD;
          end
        end

        S_CAPTURE: begin
          if (capture_done) begin
            state <= S_DONE;
            done <= 1'b1;
          end
        end

        S_LOAD: begin
          pass_index <= 3'd0;
          state <= S_ALIGN;
        end

        S_ALIGN: begin
          state <= (window_pairs == 11'd0) ? S_PASS_START : S_ALIGN_WAIT;
        end

        S_ALIGN_WAIT: begin
          if (align_done) begin
            state <= S_PASS_START;
          end
        end

        S_PASS_START: begin
          state <= S_PASS_FILL;
        end

        // The start reaches the readers here, so their ready is current from the next cycle on.
        S_PASS_FILL: begin
          state <= S_PRIME;
        end

        S_PRIME: begin
          if (prime) begin
            state <= S_STEP;
          end
        end

        S_STEP: begin
          if ((phase == KIND_DRAIN) & complete_seen) begin
            state <= S_PASS_END;
          end
        end

        S_PASS_END: begin
          state <= S_PASS_WAIT;
        end

        S_PASS_WAIT: begin
          write_settle <= write_settle + {1'b0, ~&write_settle};
          if ((&write_settle) & write_idle) begin
            if (pass_index == last_pass) begin
              state <= S_FINISH;
            end else begin
              pass_index <= pass_index + 1'b1;
              state <= S_PASS_START;
            end
          end
        end

        S_FINISH: begin
          if ((fifo_used == 6'd0) & fifo_empty & ~dec_valid & write_idle) begin
            state <= S_DONE;
            done <= 1'b1;
          end
        end

        S_DONE: begin
          if (~command_request) begin
            state <= S_IDLE;
            done <= 1'b0;
          end
        end

        S_ABORT: begin
          abort_count <= abort_count - 1'b1;
          if (abort_count == 2'd0) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // CLEAR
  // The units open their clock gates for clear, so every pipeline register sees it for at least two edges.

  logic abort_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_clear <= 1'b0;
    end else begin
      abort_clear <= abort_now | ((state == S_ABORT) & (abort_count != 2'd0));
    end
  end

  assign clear = rst | abort_clear;
  assign output_flush = abort_clear | (state == S_ABORT);

  // UNIT CONTROL

  logic signed [17:0] start_index;
  logic signed [17:0] offset0_index;
  logic signed [17:0] offset2_index;

  assign start_index = $signed({2'b00, window_start});
  assign offset0_index = 18'(signed'(result_offset0)) - CENTER_INDEX;
  assign offset2_index = 18'(signed'(result_offset2)) - CENTER_INDEX;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_load <= 1'b0;
      capture_start <= 1'b0;
      capture_abort <= 1'b0;
      align_go <= 1'b0;
      reader_start <= 1'b0;
      decision_start <= 1'b0;
      write_start <= 1'b0;
      write_flush <= 1'b0;
    end else begin
      coef_load <= accept & (command_op == OP_RUN);
      capture_start <= accept & (command_op == OP_CAPTURE);
      capture_abort <= abort_now & (state == S_CAPTURE);
      align_go <= (state == S_ALIGN) & (window_pairs != 11'd0);
      reader_start <= ((state == S_ALIGN) & (window_pairs != 11'd0)) | (state == S_PASS_START);
      decision_start <= (state == S_PASS_START);
      write_start <= (state == S_PASS_START);
      write_flush <= (state == S_PASS_END);
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_ALIGN) begin
      reader_index <= {start_index - ALIGN_REACH, start_index, start_index - ALIGN_REACH};
    end else if (state == S_PASS_START) begin
      reader_index <= {offset2_index, -CENTER_INDEX, offset0_index};
    end
  end

  assign decision_index = -CENTER_INDEX;

  // RESULTS
  // They stay still from done until the request falls, which is when the register file copies them.

  always_ff @(posedge clk) begin
    if ((state == S_CAPTURE) & capture_done) begin
      result_length <= capture_length;
      result_overrun <= capture_overrun;
      result_capture_err <= capture_error;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_ALIGN) & (window_pairs == 11'd0)) begin
      result_offset0 <= 5'd0;
      result_offset2 <= 5'd0;
    end else if ((state == S_ALIGN_WAIT) & align_done) begin
      result_offset0 <= align_offset0;
      result_offset2 <= align_offset2;
    end
  end

  // IDLE
  // The root gate may close only when nothing is left in flight and every handshake is at rest.

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= (state == S_IDLE) & ~done & ~command_request & core_ok & ~reset_ack & (fifo_used == 6'd0) & fifo_empty & ~dec_valid & write_idle;
    end
  end

endmodule
