// One record in seven record macros, behind one bus register and a registered read mux.
module mrc_record_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         request,
  input  logic         write,
  input  logic [10:0]  word,
  input  logic [127:0] write_data,
  output logic         read_valid,
  output logic [127:0] read_data
);

  localparam int MACROS = 7;

  // MACRO BUS
  // One register drives each bus net for all seven macros, so hold repair pads a net once.

  logic [MACROS-1:0] macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [127:0]      macro_wdata;
  logic [MACROS-1:0] macro_select;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_select[m] = (word[10:8] == 3'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
    end else begin
      macro_ce <= request ? macro_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      macro_we <= write;
      macro_addr <= word[7:0];
    end
  end

  // The wide registers load through clock gates of their own, which saves a feedback mux per bit.
  logic write_clk;

  mrc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (request & write),
    .test_enable (test_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_wdata <= write_data;
  end

  // MACROS

  logic [MACROS-1:0][127:0] macro_rdata;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mrc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // READ PIPELINE
  // The select follows the access by one stage, because the bus register may carry a write by then.

  logic              read_issued;
  logic              read_at_macro;
  logic [MACROS-1:0] select_at_macro;
  logic [127:0]      read_mux;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_at_macro <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= request & ~write;
      read_at_macro <= read_issued;
      read_valid <= read_at_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      select_at_macro <= macro_ce;
    end
  end

  always_comb begin
    read_mux = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_mux = read_mux | ({128{select_at_macro[m]}} & macro_rdata[m]);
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
    read_data <= read_mux;
  end

endmodule
