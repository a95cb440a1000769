// Reset synchronizer with asynchronous assertion and a two-stage synchronous release.
module mrc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_meta;
  logic release_stable;

  // These two flops are the only ones in the design with an asynchronous reset, and they stay out of the
  // scan chains because the kit's scan flops have no reset pin.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_stable <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_stable <= release_meta;
    end
  end

  // In test mode the reset pin drives the domain directly, so the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : release_stable;

endmodule
