`timescale 1ns/1ps

module onager_dte_window_tb;

  parameter int WINDOW_BYTES = 48;

  onager_dte_tb bench ();

  // Sign-off builds the bench at the design's default window, so other sizes are set from here.
  defparam bench.dut.WINDOW_BYTES = WINDOW_BYTES;

  // the size asked for on the command line must be the one built
  int requested;

  initial begin
    if (!$value$plusargs("window_bytes=%d", requested)) requested = -1;
    if (requested != bench.dut.WINDOW_BYTES) begin
      $display("BENCH FAIL the design is built with a window of %0d bytes, +window_bytes asks for %0d",
               bench.dut.WINDOW_BYTES, requested);
      $fatal(1, "BENCH FAIL");
    end
    $display("window %0d bytes", bench.dut.WINDOW_BYTES);
  end

endmodule
