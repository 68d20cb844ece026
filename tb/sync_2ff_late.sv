// Simulation model of sync_2ff for the regression. A change at the input is
// taken one cycle late at random, as a first stage that goes metastable and
// settles to the old value would take it, so that both sides of a crossing
// see each other's changes in either of two cycles.
module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;
  int unsigned late_percent = 50;
  bit late_again = 0;
  int unsigned draw_state;

  // one draw sequence an instance, from the run's seed and the instance name
  initial begin
    string name;
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_late_percent=%d", late_percent));
    late_again = $test$plusargs("sync_late_again");
    name = $sformatf("%m");
    draw_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    foreach (name[i]) draw_state = (draw_state ^ name[i]) * 32'h0100_0193;
    if (draw_state == 0) draw_state = 1;
  end

  function automatic bit draw_late();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return (draw_state % 100) < late_percent;
  endfunction

  // A change that was taken late is taken at the next edge for certain.
  // +sync_late_again lifts that bound, which no real synchronizer gives, to
  // show that the testbench sees a link whose skew exceeds one cycle.
  logic held = 1'b0;
  int changes = 0;
  int late_changes = 0;

  always_ff @(posedge clk) begin
    if (data_in !== first_stage && !held) changes++;
    if ((!held || late_again) && data_in !== first_stage && data_in !== 1'bx && first_stage !== 1'bx && draw_late()) begin
      first_stage <= first_stage;
      held <= 1'b1;
      late_changes++;
    end else begin
      first_stage <= data_in;
      held <= 1'b0;
    end
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

  final $display("SYNC LATE %m: %0d of %0d changes taken a cycle late", late_changes, changes);

endmodule
