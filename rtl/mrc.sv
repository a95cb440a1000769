// Crowthorne-MRC multi-read combining engine.
module mrc
  import mrc_pkg::*;
(
  // RECEIVE
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [11:0] rx_data,
  input  logic        rx_frame,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // CORE AND DECODER LINK
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dec_ready,
  output logic        dec_valid,
  output logic [15:0] dec_sample,
  output logic [1:0]  dec_decision,
  output logic        dec_first,
  output logic        dec_last,

  // TEST
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COEF_BITS = RECORDS * TAPS * 16;
  localparam int IDLE_CYCLES = 16;

  // Chains are stitched by the flow.
  assign scan_out = 16'd0;

  // CLOCK MUXES AND ROOT GATES

  logic core_free_clk;
  logic core_gclk;
  logic core_gate_enable;
  logic rx_free_clk;
  logic rx_gclk;
  logic rx_gate_enable;
  logic host_clk;

  mrc_clock_mux u_core_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (core_free_clk)
  );

  mrc_clock_mux u_rx_mux (
    .clk_func    (rx_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (rx_free_clk)
  );

  mrc_clock_mux u_host_mux (
    .clk_func    (hclk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (host_clk)
  );

  mrc_clock_gate u_core_gate (
    .clk         (core_free_clk),
    .enable      (core_gate_enable),
    .test_enable (test_mode),
    .gclk        (core_gclk)
  );

  mrc_clock_gate u_rx_gate (
    .clk         (rx_free_clk),
    .enable      (rx_gate_enable),
    .test_enable (test_mode),
    .gclk        (rx_gclk)
  );

  // RESETS
  // Each synchronizer output passes two plain flops on the ungated clock, so every register of the domain
  // enters reset on the same edge. The root gate enable is taken from the first flop, one cycle ahead, so
  // the gate is already open on that edge.

  logic core_rst_n_sync;
  logic core_reset_early;
  logic core_rst;
  logic rx_rst_n_sync;
  logic rx_reset_early;
  logic rx_rst;

  mrc_reset_sync u_core_reset_sync (
    .clk       (core_free_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge core_free_clk) begin
    core_reset_early <= ~core_rst_n_sync;
    core_rst <= core_reset_early;
  end

  mrc_reset_sync u_rx_reset_sync (
    .clk       (rx_free_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_sync)
  );

  always_ff @(posedge rx_free_clk) begin
    rx_reset_early <= ~rx_rst_n_sync;
    rx_rst <= rx_reset_early;
  end

  // The register file sees the core reset pin through its own synchronizer, so it refuses commands
  // during and right after even a short pulse, before the core's handshake has crossed. One flop follows
  // it here, not two, because this is a status level and not the reset of a domain.
  logic core_rst_n_host;
  logic core_reset_host;

  mrc_reset_sync u_core_reset_host_sync (
    .clk       (host_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_host)
  );

  always_ff @(posedge host_clk) begin
    core_reset_host <= ~core_rst_n_host;
  end

  // HCLK TO CORE

  logic                  command_request;
  logic [1:0]            command_op;
  logic [1:0]            command_record;
  logic [2:0]            config_passes;
  logic [2:0]            config_step;
  logic [15:0]           align_start;
  logic [10:0]           align_pairs;
  logic [31:0]           config_target;
  logic [COEF_BITS-1:0]  coef_init;
  logic [RECORDS*16-1:0] config_length;
  logic                  reset_ack;
  logic                  host_reset_hclk;
  logic                  request_core;
  logic                  reset_ack_core;
  logic                  host_reset_core;

  // The AHB reset is registered on hclk before it crosses, because the pin arrives late in the cycle and
  // would leave no time for the crossing bound. The flop needs no reset, since its input already is the
  // reset level, which it shows after one hclk edge.
  always_ff @(posedge host_clk) begin
    host_reset_hclk <= ~hresetn;
  end

  // The synchronizers toward the core run on the ungated clock and have no reset, so they always show the
  // present level of the other side, also right after a reset of either side.
  mrc_sync #(
    .WIDTH (3)
  ) u_host_to_core_sync (
    .clk (core_free_clk),
    .rst (1'b0),
    .d   ({command_request, reset_ack, host_reset_hclk}),
    .q   ({request_core, reset_ack_core, host_reset_core})
  );

  // CORE TO HCLK

  logic                 done;
  logic                 core_ok;
  logic                 done_host;
  logic                 core_ok_host;
  logic [15:0]          result_length;
  logic                 result_overrun;
  logic                 result_capture_err;
  logic [4:0]           result_offset0;
  logic [4:0]           result_offset2;
  logic [COEF_BITS-1:0] coef_acc;

  mrc_sync #(
    .WIDTH (2)
  ) u_core_to_host_sync (
    .clk (host_clk),
    .rst (1'b0),
    .d   ({done, core_ok}),
    .q   ({done_host, core_ok_host})
  );

  // RX AND CORE RESETS ACROSS

  logic rx_reset_core;
  logic core_reset_rx;
  logic rx_gate_request;
  logic rx_gate_request_rx;

  mrc_sync u_rx_reset_to_core_sync (
    .clk (core_free_clk),
    .rst (1'b0),
    .d   (rx_rst),
    .q   (rx_reset_core)
  );

  mrc_sync #(
    .WIDTH (2)
  ) u_core_to_rx_sync (
    .clk (rx_free_clk),
    .rst (1'b0),
    .d   ({core_rst, rx_gate_request}),
    .q   ({core_reset_rx, rx_gate_request_rx})
  );

  // CORE ROOT GATE CONTROL
  // The gate closes only after the engine has been idle for 16 cycles in a row.

  logic       core_idle;
  logic       sequencer_idle;
  logic       capture_idle;
  logic       core_wake;
  logic [4:0] core_idle_count;

  assign core_idle = sequencer_idle & capture_idle;
  assign core_wake = core_reset_early | core_rst | request_core | rx_reset_core | ~core_idle;

  always_ff @(posedge core_free_clk) begin
    if (core_wake) begin
      core_idle_count <= 5'd0;
      core_gate_enable <= 1'b1;
    end else if (core_idle_count != 5'(IDLE_CYCLES)) begin
      core_idle_count <= core_idle_count + 1'b1;
      core_gate_enable <= 1'b1;
    end else begin
      core_gate_enable <= 1'b0;
    end
  end

  // RX ROOT GATE CONTROL

  logic rx_idle;

  always_ff @(posedge rx_free_clk) begin
    rx_gate_enable <= rx_reset_early | rx_rst | core_reset_rx | rx_gate_request_rx | ~rx_idle;
  end

  // REGISTER FILE

  mrc_regs u_regs (
    .hclk               (host_clk),
    .hresetn            (hresetn),
    .test_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .command_request    (command_request),
    .command_op         (command_op),
    .command_record     (command_record),
    .config_passes      (config_passes),
    .config_step        (config_step),
    .align_start        (align_start),
    .align_pairs        (align_pairs),
    .target             (config_target),
    .coef_init          (coef_init),
    .record_length      (config_length),
    .reset_ack          (reset_ack),
    .done_sync          (done_host),
    .core_ok_sync       (core_ok_host),
    .core_in_reset      (core_reset_host),
    .result_length      (result_length),
    .result_overrun     (result_overrun),
    .result_capture_err (result_capture_err),
    .result_offset0     (result_offset0),
    .result_offset2     (result_offset2),
    .result_coef        (coef_acc)
  );

  // SEQUENCER

  logic                        clear;
  logic [31:0]                 target;
  logic [2:0]                  step_shift;
  logic [RECORDS*16-1:0]       record_length;
  logic                        coef_load;
  logic                        capture_start;
  logic [1:0]                  capture_record;
  logic                        capture_abort;
  logic                        capture_done;
  logic [15:0]                 capture_length;
  logic                        capture_overrun;
  logic                        capture_error;
  logic                        align_go;
  logic [10:0]                 align_window;
  logic                        align_done;
  logic signed [4:0]           align_offset0;
  logic signed [4:0]           align_offset2;
  logic [RECORDS-1:0]          align_pop;
  logic                        reader_start;
  logic [RECORDS*18-1:0]       reader_index;
  logic [RECORDS-1:0]          reader_ready;
  logic [RECORDS-1:0]          reader_pop;
  logic                        decision_start;
  logic [17:0]                 decision_index;
  logic                        decision_ready;
  logic                        decision_pop;
  logic                        write_start;
  logic                        write_flush;
  logic                        write_idle;
  logic                        advance_equalizer;
  logic                        advance_adapt;
  logic                        advance_viterbi;
  logic                        moved;
  logic [1:0]                  step_kind;
  logic                        step_first;
  logic                        step_last;
  logic                        step_adapt;
  logic                        step_pass_start;
  logic                        fifo_pop;
  logic                        fifo_empty;
  logic                        pass_complete;
  logic                        output_flush;

  mrc_sequencer u_sequencer (
    .clk                (core_gclk),
    .rst                (core_rst),
    .test_en            (scan_en),
    .command_request    (request_core),
    .reset_ack          (reset_ack_core),
    .host_reset         (host_reset_core),
    .command_op         (command_op),
    .command_record     (command_record),
    .config_passes      (config_passes),
    .config_step        (config_step),
    .align_start        (align_start),
    .align_pairs        (align_pairs),
    .config_target      (config_target),
    .config_length      (config_length),
    .done               (done),
    .core_ok            (core_ok),
    .idle               (sequencer_idle),
    .result_length      (result_length),
    .result_overrun     (result_overrun),
    .result_capture_err (result_capture_err),
    .result_offset0     (result_offset0),
    .result_offset2     (result_offset2),
    .target             (target),
    .step_shift         (step_shift),
    .record_length      (record_length),
    .coef_load          (coef_load),
    .capture_start      (capture_start),
    .capture_record     (capture_record),
    .capture_abort      (capture_abort),
    .capture_done       (capture_done),
    .capture_length     (capture_length),
    .capture_overrun    (capture_overrun),
    .capture_error      (capture_error),
    .align_go           (align_go),
    .align_window       (align_window),
    .align_done         (align_done),
    .align_offset0      (align_offset0),
    .align_offset2      (align_offset2),
    .align_pop          (align_pop),
    .reader_start       (reader_start),
    .reader_index       (reader_index),
    .reader_ready       (reader_ready),
    .reader_pop         (reader_pop),
    .decision_start     (decision_start),
    .decision_index     (decision_index),
    .decision_ready     (decision_ready),
    .decision_pop       (decision_pop),
    .write_start        (write_start),
    .write_flush        (write_flush),
    .write_idle         (write_idle),
    .clear              (clear),
    .advance_equalizer  (advance_equalizer),
    .advance_adapt      (advance_adapt),
    .advance_viterbi    (advance_viterbi),
    .moved              (moved),
    .step_kind          (step_kind),
    .step_first         (step_first),
    .step_last          (step_last),
    .step_adapt         (step_adapt),
    .step_pass_start    (step_pass_start),
    .fifo_pop           (fifo_pop),
    .fifo_empty         (fifo_empty),
    .dec_valid          (dec_valid),
    .pass_complete      (pass_complete),
    .output_flush       (output_flush)
  );

  // CAPTURE

  logic         capture_write_valid;
  logic [1:0]   capture_write_record;
  logic [10:0]  capture_write_word;
  logic [127:0] capture_write_data;

  mrc_capture u_capture (
    .clk             (core_gclk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .start           (capture_start),
    .record          (capture_record),
    .abort           (capture_abort),
    .done            (capture_done),
    .length          (capture_length),
    .overrun         (capture_overrun),
    .error           (capture_error),
    .idle            (capture_idle),
    .rx_gate_request (rx_gate_request),
    .write_valid     (capture_write_valid),
    .write_record    (capture_write_record),
    .write_word      (capture_write_word),
    .write_data      (capture_write_data),
    .rx_clk          (rx_gclk),
    .rx_rst          (rx_rst),
    .rx_data         (rx_data),
    .rx_frame        (rx_frame),
    .rx_idle         (rx_idle)
  );

  // RECORD STORE AND READERS

  logic [RECORDS-1:0]             read_request;
  logic [RECORDS-1:0][10:0]       read_word;
  logic [RECORDS-1:0]             read_grant;
  logic [RECORDS-1:0]             read_valid;
  logic [RECORDS-1:0][127:0]      read_data;
  logic [RECORDS-1:0][1:0][5:0]   samples;

  mrc_record_store u_record_store (
    .clk           (core_gclk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .write_valid   (capture_write_valid),
    .write_record  (capture_write_record),
    .write_word    (capture_write_word),
    .write_data    (capture_write_data),
    .read_request  (read_request),
    .read_word     (read_word),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  for (genvar r = 0; r < RECORDS; r++) begin : g_reader
    mrc_record_reader u_reader (
      .clk         (core_gclk),
      .rst         (clear),
      .test_en     (scan_en),
      .start       (reader_start),
      .start_index (reader_index[18 * r +: 18]),
      .length      (record_length[16 * r +: 16]),
      .pop         (reader_pop[r]),
      .ready       (reader_ready[r]),
      .sample0     (samples[r][0]),
      .sample1     (samples[r][1]),
      .mem_request (read_request[r]),
      .mem_word    (read_word[r]),
      .mem_grant   (read_grant[r]),
      .mem_valid   (read_valid[r]),
      .mem_data    (read_data[r])
    );
  end

  // DECISION STORE

  logic [1:0] decision_bits;
  logic       decision_write;
  logic [1:0] detected_bits;
  logic       detected_first;
  logic       detected_last;
  logic       detected_valid;

  assign decision_write = moved & detected_valid;
  assign pass_complete = decision_write & detected_last;

  mrc_decision_store u_decision_store (
    .clk            (core_gclk),
    .rst            (clear),
    .test_en        (scan_en),
    .rd_start       (decision_start),
    .rd_start_index (decision_index),
    .rd_pop         (decision_pop),
    .rd_ready       (decision_ready),
    .rd_bits        (decision_bits),
    .wr_start       (write_start),
    .wr_valid       (decision_write),
    .wr_bits        (detected_bits),
    .wr_flush       (write_flush),
    .wr_idle        (write_idle)
  );

  // ALIGNER

  mrc_aligner u_aligner (
    .clk     (core_gclk),
    .rst     (clear),
    .test_en (scan_en),
    .start   (align_go),
    .pairs   (align_window),
    .done    (align_done),
    .offset0 (align_offset0),
    .offset2 (align_offset2),
    .ready   (reader_ready),
    .samples (samples),
    .pop     (align_pop)
  );

  // EQUALIZER AND ADAPTATION

  logic [RECORDS*TAPS*10-1:0]      coef_lane0;
  logic [RECORDS*TAPS*10-1:0]      coef_lane1;
  logic signed [7:0]               y_next0;
  logic signed [7:0]               y_next1;
  logic [RECORDS-1:0][TAPS:0][5:0] update_samples;
  logic signed [7:0]               y0;
  logic signed [7:0]               y1;
  logic [1:0]                      equalized_kind;
  logic                            equalized_first;
  logic                            equalized_last;
  logic [175:0]                    expected;

  mrc_equalizer u_equalizer (
    .clk            (core_gclk),
    .clear          (clear),
    .test_en        (scan_en),
    .advance        (advance_equalizer),
    .step_kind      (step_kind),
    .step_first     (step_first),
    .step_last      (step_last),
    .samples        (samples),
    .coef_lane0     (coef_lane0),
    .coef_lane1     (coef_lane1),
    .y_next0        (y_next0),
    .y_next1        (y_next1),
    .update_samples (update_samples),
    .y0             (y0),
    .y1             (y1),
    .out_kind       (equalized_kind),
    .out_first      (equalized_first),
    .out_last       (equalized_last)
  );

  mrc_adapt u_adapt (
    .clk            (core_gclk),
    .clear          (clear),
    .test_en        (scan_en),
    .advance        (advance_adapt),
    .step_kind      (step_kind),
    .step_adapt     (step_adapt),
    .decision       (decision_bits),
    .expected       (expected),
    .step_shift     (step_shift),
    .coef_load      (coef_load),
    .coef_init      (coef_init),
    .y_next0        (y_next0),
    .y_next1        (y_next1),
    .update_samples (update_samples),
    .coef_lane0     (coef_lane0),
    .coef_lane1     (coef_lane1),
    .coef_acc       (coef_acc)
  );

  // DETECTOR

  mrc_viterbi u_viterbi (
    .clk             (core_gclk),
    .clear           (clear),
    .test_en         (scan_en),
    .advance         (advance_viterbi),
    .step_kind       (step_kind),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_pass_start (step_pass_start),
    .in_kind         (equalized_kind),
    .in_first        (equalized_first),
    .in_last         (equalized_last),
    .y0              (y0),
    .y1              (y1),
    .target          (target),
    .expected        (expected),
    .out_valid       (detected_valid),
    .out_bits        (detected_bits),
    .out_first       (detected_first),
    .out_last        (detected_last)
  );

  // OUTPUT FIFO

  localparam logic [1:0] KIND_DATA = 2'd2;

  logic sample_write;

  assign sample_write = moved & (equalized_kind == KIND_DATA);

  mrc_output u_output (
    .clk            (core_gclk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .flush          (output_flush),
    .sample_write   (sample_write),
    .sample_pair    ({y1, y0}),
    .decision_write (decision_write),
    .decision_bits  (detected_bits),
    .decision_first (detected_first),
    .decision_last  (detected_last),
    .pop            (fifo_pop),
    .empty          (fifo_empty),
    .dec_ready      (dec_ready),
    .dec_valid      (dec_valid),
    .dec_sample     (dec_sample),
    .dec_decision   (dec_decision),
    .dec_first      (dec_first),
    .dec_last       (dec_last)
  );

endmodule
