// Reset synchronizer: active-low pin in, active-high synchronous reset out.
module ocsi_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // The flops have no asynchronous reset, so the pin is sampled like any
  // other asynchronous input. The reset is asserted two or three edges after
  // the pin falls and lasts at least one cycle less than the pin is low.
  logic stage_1;  // may go metastable
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= ~rst_n_in;
    stage_2 <= stage_1;
  end

  assign rst = stage_2;

endmodule
