// Two-flop synchronizer for a level or a Gray-coded bus.
module mrc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;    // first stage, may go metastable
  logic [WIDTH-1:0] sync_stable;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= '0;
      sync_stable <= '0;
    end else begin
      sync_meta <= d;
      sync_stable <= sync_meta;
    end
  end

  assign q = sync_stable;

endmodule
