// Double data rate capture of the receive lanes on the gated rx clock.
module mrc_rx_ddr (
  input  logic        clk,
  input  logic [11:0] rx_data,
  input  logic        rx_frame,
  output logic [25:0] entry
);

  // CAPTURE FLOPS
  // The flow finds these flops by their names, rise_capture and fall_capture, and builds each lane's
  // delay from the pin out of the cell types on the rx clock path, so that data and clock track across
  // corners. Nothing else may load the lane inputs.

  logic [12:0] rise_capture;
  logic [12:0] fall_capture;

  always_ff @(posedge clk) begin
    rise_capture <= {rx_frame, rx_data};
  end

  always_ff @(negedge clk) begin
    fall_capture <= {rx_frame, rx_data};
  end

  // At each rising edge the entry holds the previous rising edge and the falling edge after it.
  assign entry = {fall_capture, rise_capture};

endmodule
