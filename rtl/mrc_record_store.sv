// Record store of three banks, written by the capture and read by one reader per record.
module mrc_record_store
  import mrc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,

  // CAPTURE WRITE PORT
  input  logic                        write_valid,
  input  logic [1:0]                  write_record,
  input  logic [10:0]                 write_word,
  input  logic [127:0]                write_data,

  // READ PORTS
  input  logic [RECORDS-1:0]          read_request,
  input  logic [RECORDS-1:0][10:0]    read_word,
  output logic [RECORDS-1:0]          read_grant,
  output logic [RECORDS-1:0]          read_valid,
  output logic [RECORDS-1:0][127:0]   read_data
);

  for (genvar r = 0; r < RECORDS; r++) begin : g_bank
    logic bank_write;

    // A capture write takes the cycle, and the reader keeps its request for the next one.
    assign bank_write = write_valid & (write_record == 2'(r));
    assign read_grant[r] = read_request[r] & ~bank_write;

    mrc_record_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .test_en    (test_en),
      .request    (bank_write | read_request[r]),
      .write      (bank_write),
      .word       (bank_write ? write_word : read_word[r]),
      .write_data (write_data),
      .read_valid (read_valid[r]),
      .read_data  (read_data[r])
    );
  end

endmodule
