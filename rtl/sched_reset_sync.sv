module sched_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // no asynchronous clear, so assertion and release both land on a clock edge
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  // scan mode takes the reset straight from the pin
  assign rst = scan_mode ? !rst_n_in : !sync_q;

endmodule
