module capture_free #(
  parameter int GATES = 1
) (
  input [GATES-1:0] clock_in,
  input [GATES-1:0] clock_out,
  input [GATES-1:0] enable
);

  // edges into and out of each gate, by the bit as the testbench expects it (0 clear, 1 set),
  // counted only once the bit has settled
  int quiet_in [GATES][2];
  int quiet_out [GATES][2];
  int low_in [GATES][2];
  int low_out [GATES][2];

  initial begin
    for (int gate = 0; gate < GATES; gate++)
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        quiet_in[gate][bit_value] = 0;
        quiet_out[gate][bit_value] = 0;
        low_in[gate][bit_value] = 0;
        low_out[gate][bit_value] = 0;
      end
  end

  // The latch passes the enable that stands as the edge arrives. Registers change it only
  // after the edge, so it is read at the edge itself, as the capture gate check does.
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge clock_in[gate])
      if (bsf_tb.capture_free_settled) begin
        if (bsf_tb.ingress_quiet)
          quiet_in[gate][bsf_tb.capture_free_expected]++;
        if (enable[gate] === 1'b0)
          low_in[gate][bsf_tb.capture_free_expected]++;
      end

    always @(posedge clock_out[gate])
      if (bsf_tb.capture_free_settled) begin
        if (bsf_tb.ingress_quiet)
          quiet_out[gate][bsf_tb.capture_free_expected]++;
        if (enable[gate] === 1'b0)
          low_out[gate][bsf_tb.capture_free_expected]++;
      end
  end

  // With the bit clear no edge passes with the enable low, and with it set every edge passes.
  // +capture_states=free leaves out the bit clear, and +capture_low_edges asks for edges with
  // the enable low and the bit set, which a netlist whose enable pin takes the bit never shows.
  final begin
    string states;
    string missing;
    int failed;
    int sums [8];
    if (!$value$plusargs("capture_states=%s", states))
      states = "both";
    failed = 0;
    sums = '{default: 0};
    for (int gate = 0; gate < GATES; gate++) begin
      if (quiet_out[gate][0] != 0 || low_out[gate][0] != 0)
        $display("capture gate %0d: %0d edges passed in quiet cycles and %0d with the enable low, bit clear",
                 gate, quiet_out[gate][0], low_out[gate][0]);
      if (quiet_out[gate][1] != quiet_in[gate][1] || low_out[gate][1] != low_in[gate][1])
        $display("capture gate %0d: %0d of %0d edges passed in quiet cycles and %0d of %0d with the enable low, bit set",
                 gate, quiet_out[gate][1], quiet_in[gate][1], low_out[gate][1], low_in[gate][1]);
      if (quiet_out[gate][0] != 0 || low_out[gate][0] != 0
          || quiet_out[gate][1] != quiet_in[gate][1] || low_out[gate][1] != low_in[gate][1])
        failed++;
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        sums[4 * bit_value] += quiet_in[gate][bit_value];
        sums[4 * bit_value + 1] += quiet_out[gate][bit_value];
        sums[4 * bit_value + 2] += low_in[gate][bit_value];
        sums[4 * bit_value + 3] += low_out[gate][bit_value];
      end
    end

    missing = "";
    if (states != "free" && sums[0] == 0)
      missing = {missing, ", no quiet cycle with the bit clear"};
    if (sums[4] == 0)
      missing = {missing, ", no quiet cycle with the bit set"};
    if ($test$plusargs("capture_low_edges") && sums[6] == 0)
      missing = {missing, ", no edge with the enable low and the bit set"};

    $display("FIGURE capture_gates %0d", GATES);
    $display("FIGURE capture_gates_failed %0d", failed);
    $display("FIGURE capture_clear_quiet_edges %0d %0d", sums[0], sums[1]);
    $display("FIGURE capture_clear_low_edges %0d %0d", sums[2], sums[3]);
    $display("FIGURE capture_free_quiet_edges %0d %0d", sums[4], sums[5]);
    $display("FIGURE capture_free_low_edges %0d %0d", sums[6], sums[7]);
    $display("capture free: %s, %0d gates, %0d failed; bit clear: %0d of %0d quiet edges and %0d of %0d with the enable low passed; bit set: %0d of %0d and %0d of %0d%s",
             failed == 0 && missing == "" ? "PASS" : "FAIL", GATES, failed, sums[1], sums[0], sums[3], sums[2],
             sums[5], sums[4], sums[7], sums[6], missing);
  end

endmodule
