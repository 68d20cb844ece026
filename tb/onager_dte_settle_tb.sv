`timescale 1ns/1ps

module onager_dte_settle_tb;

  onager_dte_tb bench ();

  bit armed;
  int core_settles;
  int fabric_settles;

  // Registers start unknown in four states and as zeros or at random in two, so nothing is
  // injected before the link is up after the power-up reset, and both simulators inject at the
  // same edges.
  initial begin
    wait (bench.core_rst_n === 1'b0 && bench.hresetn === 1'b0);
    wait (bench.core_rst_n === 1'b1 && bench.hresetn === 1'b1);
    wait (bench.dut.u_register_block.u_link_control.link_up === 1'b1
          && bench.dut.u_ahb_registers.u_link_control.link_up === 1'b1);
    armed = 1;
  end

  // A reset request that rises is held at the first stage of the other side's synchronizer
  // through one rising edge, as a stage that goes metastable and settles to the old value.
  // The toggle that the same reset clears then crosses a cycle ahead of the request.

  // fabric reset request at the core side
  always @(posedge bench.dut.u_register_block.u_link_control.u_peer_request_sync.data_in) begin
    if (armed && bench.dut.u_register_block.u_link_control.u_peer_request_sync.first_stage === 1'b0) begin
      force bench.dut.u_register_block.u_link_control.u_peer_request_sync.first_stage = 1'b0;
      @(posedge bench.dut.u_register_block.u_link_control.u_peer_request_sync.clk);
      @(negedge bench.dut.u_register_block.u_link_control.u_peer_request_sync.clk);
      release bench.dut.u_register_block.u_link_control.u_peer_request_sync.first_stage;
      core_settles++;
    end
  end

  // core reset request at the AHB side
  always @(posedge bench.dut.u_ahb_registers.u_link_control.u_peer_request_sync.data_in) begin
    if (armed && bench.dut.u_ahb_registers.u_link_control.u_peer_request_sync.first_stage === 1'b0) begin
      force bench.dut.u_ahb_registers.u_link_control.u_peer_request_sync.first_stage = 1'b0;
      @(posedge bench.dut.u_ahb_registers.u_link_control.u_peer_request_sync.clk);
      @(negedge bench.dut.u_ahb_registers.u_link_control.u_peer_request_sync.clk);
      release bench.dut.u_ahb_registers.u_link_control.u_peer_request_sync.first_stage;
      fabric_settles++;
    end
  end

  final $display("SETTLE LATE: %0d fabric reset requests at the core side, %0d core reset requests at the AHB side",
                 core_settles, fabric_settles);

endmodule
