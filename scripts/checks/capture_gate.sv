module capture_gate;
  int edges = 0;
  int stray = 0;

  // the gate's latch is transparent while the clock is low, so the enable
  // that an edge passes on is the one seen as the edge arrives
  always @(posedge bsf_tb.dut.u_ingress.clk_capture) begin
    edges++;
    if (bsf_tb.dut.u_ingress.capture_enable === 1'b0 && bsf_tb.dut.u_ingress.test_enable === 1'b0)
      stray++;
  end

  final begin
    $display("FIGURE capture_edges %0d", edges);
    $display("FIGURE capture_stray_edges %0d", stray);
  end
endmodule
