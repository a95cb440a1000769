// AHB-Lite register file and the hclk half of the command handshake.
module mrc_regs
  import mrc_pkg::*;
(
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       test_en,

  // AHB-LITE SUBORDINATE
  input  logic                       hsel,
  input  logic [11:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic [31:0]                hrdata,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic                       irq,

  // COMMAND TO THE CORE
  output logic                       command_request,
  output logic [1:0]                 command_op,
  output logic [1:0]                 command_record,
  output logic [2:0]                 config_passes,
  output logic [2:0]                 config_step,
  output logic [15:0]                align_start,
  output logic [10:0]                align_pairs,
  output logic [31:0]                target,
  output logic [RECORDS*TAPS*16-1:0] coef_init,
  output logic [RECORDS*16-1:0]      record_length,
  output logic                       reset_ack,

  // FROM THE CORE, ALREADY SYNCHRONIZED
  input  logic                       done_sync,
  input  logic                       core_ok_sync,
  input  logic                       core_in_reset,

  // RESULTS, HELD BY THE CORE WHILE DONE IS UP
  input  logic [15:0]                result_length,
  input  logic                       result_overrun,
  input  logic                       result_capture_err,
  input  logic [4:0]                 result_offset0,
  input  logic [4:0]                 result_offset2,
  input  logic [RECORDS*TAPS*16-1:0] result_coef
);

  localparam logic [31:0] ID_VALUE = 32'h4D524301;
  localparam logic [1:0] OP_CAPTURE = 2'd1;
  localparam logic [1:0] OP_RUN = 2'd2;
  localparam int COEFS = RECORDS * TAPS;

  // REGISTER STATE

  logic             busy;
  logic             done_flag;
  logic             aborted;
  logic             refused;
  logic [2:0]       capture_err;
  logic [3:0]       irq_enable;
  logic [2:0]       passes;
  logic [2:0]       step;
  logic [15:0]      start;
  logic [10:0]      pairs;
  logic [31:0]      target_taps;
  logic [4:0]       offset0;
  logic [4:0]       offset2;
  logic [15:0]      length [RECORDS];
  logic [RECORDS-1:0] overrun;
  logic [15:0]      coef [COEFS];   // driven by the gated registers below
  logic             command_waiting;
  logic             core_ready;
  logic             response_ready;  // hreadyout
  logic             response_error;  // hresp

  // ADDRESS PHASE

  logic       take;
  logic       address_ok;
  logic       sel_id;
  logic       sel_cmd;
  logic       sel_status;
  logic       sel_irq_enable;
  logic       sel_config;
  logic       sel_align;
  logic       sel_target;
  logic       sel_offsets;
  logic       sel_length;
  logic       sel_coef;
  logic [1:0] coef_record;
  logic [3:0] coef_tap;
  logic       coef_in_range;
  logic       mapped;
  logic       read_only;
  logic       early_error;

  assign take = hsel & hready & htrans[1];
  assign address_ok = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign sel_id = (haddr[11:2] == 10'h000);
  assign sel_cmd = (haddr[11:2] == 10'h001);
  assign sel_status = (haddr[11:2] == 10'h002);
  assign sel_irq_enable = (haddr[11:2] == 10'h003);
  assign sel_config = (haddr[11:2] == 10'h004);
  assign sel_align = (haddr[11:2] == 10'h005);
  assign sel_target = (haddr[11:2] == 10'h006);
  assign sel_offsets = (haddr[11:2] == 10'h007);
  assign sel_length = (haddr[11:4] == 8'h02) & (haddr[3:2] != 2'd3);
  assign coef_record = haddr[7:6];
  assign coef_tap = haddr[5:2];
  assign coef_in_range = (coef_record != 2'd3) & (coef_tap < 4'(TAPS));
  assign sel_coef = (haddr[11:8] == 4'h1) & coef_in_range;
  assign mapped = sel_id | sel_cmd | sel_status | sel_irq_enable | sel_config | sel_align | sel_target | sel_offsets | sel_length | sel_coef;
  assign read_only = sel_id | sel_offsets | sel_length;
  assign early_error = ~address_ok | ~mapped | (hwrite & read_only) | (~hwrite & sel_cmd);

  // DATA PHASE REGISTERS

  logic       data_phase;
  logic       data_write;
  logic       data_cmd;
  logic       data_status;
  logic       data_irq_enable;
  logic       data_config;
  logic       data_align;
  logic       data_target;
  logic       data_coef;
  logic [9:0] data_word;
  logic [4:0] data_coef_index;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_cmd <= 1'b0;
      data_status <= 1'b0;
      data_irq_enable <= 1'b0;
      data_config <= 1'b0;
      data_align <= 1'b0;
      data_target <= 1'b0;
      data_coef <= 1'b0;
    end else if (hreadyout) begin
      data_phase <= take;
      data_write <= take & hwrite;
      data_cmd <= take & sel_cmd;
      data_status <= take & sel_status;
      data_irq_enable <= take & sel_irq_enable;
      data_config <= take & sel_config;
      data_align <= take & sel_align;
      data_target <= take & sel_target;
      data_coef <= take & sel_coef;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout & take) begin
      data_word <= haddr[11:2];
      data_coef_index <= 5'(coef_record) * 5'(TAPS) + 5'(coef_tap);
    end
  end

  // COMMAND CHECK
  // The refusal depends on hwdata, so a CMD write is checked in a wait state and its response follows
  // from a flop one cycle later.

  logic core_lost;
  logic op_valid;
  logic record_valid;
  logic run_empty;
  logic refuse;
  logic command_check;
  logic command_accept;
  logic command_refused;

  assign op_valid = hwdata[1] ^ hwdata[0];
  assign record_valid = (hwdata[1:0] != OP_CAPTURE) | (hwdata[5:4] != 2'd3);
  assign run_empty = (hwdata[1:0] == OP_RUN) & (length[1] == 16'd0);
  assign refuse = busy | ~core_ready | core_lost | ~op_valid | ~record_valid | run_empty;
  assign command_check = data_phase & data_write & data_cmd & ~response_ready & ~response_error;
  assign command_accept = command_check & ~refuse;
  assign command_refused = command_check & refuse;

  // RESPONSE
  // hreadyout and hresp are flops, so that no input reaches them in the same cycle. The response of a
  // transfer's first data-phase cycle is set when its address phase is taken, with busy as it will stand then.

  logic busy_next;
  logic config_select;
  logic address_error;
  logic write_ok;

  assign config_select = sel_config | sel_align | sel_target | sel_coef;
  assign address_error = early_error | (hwrite & config_select & busy_next);
  assign write_ok = data_phase & data_write & response_ready & ~response_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
    end else if (command_check) begin
      response_ready <= ~refuse;
      response_error <= refuse;
    end else if (~response_ready) begin
      response_ready <= 1'b1;
      response_error <= 1'b1;
    end else begin
      response_ready <= ~(take & (address_error | (hwrite & sel_cmd)));
      response_error <= take & address_error;
    end
  end

  assign hreadyout = response_ready;
  assign hresp = response_error;

  // HANDSHAKE
  // A new request waits for the previous done to fall, so one done is never taken twice.

  logic done_event;

  assign core_lost = ~core_ok_sync | core_in_reset;
  assign done_event = command_request & done_sync & ~core_lost;

  assign busy_next = ~core_lost & (command_accept | (busy & ~done_event));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command_waiting <= 1'b0;
      command_request <= 1'b0;
      busy <= 1'b0;
    end else begin
      busy <= busy_next;

      if (core_lost) begin
        command_waiting <= 1'b0;
        command_request <= 1'b0;
      end else begin
        if (command_accept) begin
          command_waiting <= 1'b1;
        end else if (command_waiting & ~done_sync) begin
          command_waiting <= 1'b0;
        end

        if (command_waiting & ~done_sync) begin
          command_request <= 1'b1;
        end else if (done_event) begin
          command_request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (command_accept) begin
      command_op <= hwdata[1:0];
      command_record <= hwdata[5:4];
    end
  end

  // CORE RESET ACKNOWLEDGE
  // The core holds core_ok low from its reset until this acknowledge has been seen. The reset pin also
  // reaches this domain directly, so a command is refused from the first cycles of a short pulse on.

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      reset_ack <= core_lost;
      core_ready <= core_ok_sync & ~reset_ack & ~core_lost;
    end
  end

  // STATUS

  logic       status_clear_write;
  logic [6:0] clear_bits;
  logic       capture_done_event;
  logic       run_done_event;

  assign status_clear_write = write_ok & data_status;
  assign clear_bits = status_clear_write ? hwdata[10:4] : 7'd0;
  assign capture_done_event = done_event & (command_op == OP_CAPTURE);
  assign run_done_event = done_event & (command_op == OP_RUN);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done_flag <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      capture_err <= 3'd0;
    end else begin
      done_flag <= (done_flag & ~clear_bits[0]) | done_event;
      aborted <= (aborted & ~clear_bits[1]) | (core_lost & busy);
      refused <= (refused & ~clear_bits[2]) | command_refused;
      for (int r = 0; r < RECORDS; r++) begin
        capture_err[r] <= (capture_err[r] & ~clear_bits[4 + r]) | (capture_done_event & result_capture_err & (command_record == 2'(r)));
      end
    end
  end

  // CONFIGURATION

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= 4'd0;
      passes <= 3'd3;
      step <= 3'd4;
      start <= 16'd0;
      pairs <= 11'd512;
      target_taps <= 32'h08101008;
    end else if (write_ok) begin
      if (data_irq_enable) begin
        irq_enable <= hwdata[3:0];
      end
      if (data_config) begin
        passes <= hwdata[2:0];
        step <= hwdata[10:8];
      end
      if (data_align) begin
        start <= hwdata[15:0];
        pairs <= hwdata[26:16];
      end
      if (data_target) begin
        target_taps <= hwdata;
      end
    end
  end

  // COEFFICIENTS
  // Each register has its own clock gate, which is open for reset, a write and the copy-back.

  for (genvar i = 0; i < COEFS; i++) begin : g_coef
    localparam logic [15:0] RESET_VALUE = (i == TAPS + CENTER) ? 16'h1000 : 16'h0000;

    logic        coef_load;
    logic        coef_clk;
    logic [15:0] coef_value;

    assign coef_load = ~hresetn | run_done_event | (write_ok & data_coef & (data_coef_index == 5'(i)));

    mrc_clock_gate u_coef_gate (
      .clk         (hclk),
      .enable      (coef_load),
      .test_enable (test_en),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (!hresetn) begin
        coef_value <= RESET_VALUE;
      end else if (run_done_event) begin
        coef_value <= result_coef[16 * i +: 16];
      end else begin
        coef_value <= hwdata[15:0];
      end
    end

    assign coef[i] = coef_value;
  end

  // RESULTS

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      offset0 <= 5'd0;
      offset2 <= 5'd0;
    end else if (run_done_event) begin
      offset0 <= result_offset0;
      offset2 <= result_offset2;
    end
  end

  always_ff @(posedge hclk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (!hresetn) begin
        length[r] <= 16'd0;
        overrun[r] <= 1'b0;
      end else if (capture_done_event & (command_record == 2'(r))) begin
        length[r] <= result_length;
        overrun[r] <= result_overrun;
      end
    end
  end

  // READ DATA

  logic [31:0] read_value;
  logic [15:0] coef_value;

  // Indices past the last coefficient read 0 rather than an unknown.
  always_comb begin
    coef_value = '0;
    for (int i = 0; i < COEFS; i++) begin
      if (data_coef_index == 5'(i)) begin
        coef_value = coef[i];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (data_word)
      10'h000: read_value = ID_VALUE;
      10'h002: read_value = {21'd0, capture_err, 1'b0, refused, aborted, done_flag, 2'd0, core_ready, busy};
      10'h003: read_value = {28'd0, irq_enable};
      10'h004: read_value = {21'd0, step, 5'd0, passes};
      10'h005: read_value = {5'd0, pairs, start};
      10'h006: read_value = target_taps;
      10'h007: read_value = {19'd0, offset2, 3'd0, offset0};
      10'h008: read_value = {15'd0, overrun[0], length[0]};
      10'h009: read_value = {15'd0, overrun[1], length[1]};
      10'h00A: read_value = {15'd0, overrun[2], length[2]};
      default: read_value = data_coef ? {{16{coef_value[15]}}, coef_value} : 32'd0;
    endcase
  end

  assign hrdata = (data_phase & ~data_write) ? read_value : 32'd0;

  // INTERRUPT

  assign irq = (irq_enable[0] & done_flag) | (irq_enable[1] & aborted) | (irq_enable[2] & refused) | (irq_enable[3] & (capture_err != 3'd0));

  // OUTPUTS TO THE CORE

  assign config_passes = passes;
  assign config_step = step;
  assign align_start = start;
  assign align_pairs = pairs;
  assign target = target_taps;

  always_comb begin
    for (int i = 0; i < COEFS; i++) begin
      coef_init[16 * i +: 16] = coef[i];
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_length[16 * r +: 16] = length[r];
    end
  end

endmodule
