// Reset synchronizer
module rex_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_out
);

  logic stage1_q;
  logic stage2_q;
  logic copy_q;

  // Sample the pin in two stages. They carry no reset, because the pin is
  // asynchronous.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Copy the reset for the top's own logic. The copy releases one cycle
  // after the tile pins, together with each tile's own fan-out stage.
  always_ff @(posedge clk) begin
    copy_q <= ~stage2_q;
  end

  assign rst_n_out = stage2_q;
  assign rst_out = copy_q;

endmodule
