// =============================================================================
// rate_clock_mux.sv : glitch-free core_clk select of clk_a, clk_b, scan_clk
// =============================================================================

module rate_clock_mux (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       power_on,
  input  logic       rate_select,
  output logic       core_clk,
  output logic [1:0] branch_enabled
);

  // ---------------------------------------------------------------------------
  // Power-on term
  // ---------------------------------------------------------------------------

  // power_on is the power-on term, registered in apb_clk, where it also
  // resets RATE, so both branches and RATE act on one and the same term. It
  // is high for at least one apb_clk period, which each branch's synchronizer
  // sees. Each branch holds its power-on select for 63 cycles after its
  // synchronizer releases (56 ns on clk_a, 84 ns on clk_b). That outlasts the
  // cycles that RATE, already 0, takes to reach the branch through its
  // synchronizer, so neither branch leaves its power-on select while it still
  // sees the old rate.
  logic power_on_n;

  assign power_on_n = !power_on;

  logic       power_on_a;
  logic       power_on_b;
  logic [5:0] hold_a;
  logic [5:0] hold_b;
  logic       holding_a;
  logic       holding_b;

  reset_sync u_power_on_sync_a (
    .clk     (clk_a),
    .reset_n (power_on_n),
    .rst     (power_on_a)
  );

  reset_sync u_power_on_sync_b (
    .clk     (clk_b),
    .reset_n (power_on_n),
    .rst     (power_on_b)
  );

  always_ff @(posedge clk_a) begin
    if (power_on_a) begin
      hold_a <= '0;
    end else if (holding_a) begin
      hold_a <= hold_a + 6'd1;
    end
  end

  always_ff @(posedge clk_b) begin
    if (power_on_b) begin
      hold_b <= '0;
    end else if (holding_b) begin
      hold_b <= hold_b + 6'd1;
    end
  end

  assign holding_a = !(&hold_a);
  assign holding_b = !(&hold_b);

  // ---------------------------------------------------------------------------
  // Branch enables
  // ---------------------------------------------------------------------------

  logic select_seen_a;
  logic select_seen_b;
  logic enable_a;
  logic enable_b;
  logic enable_a_seen;
  logic enable_b_seen;

  bit_sync u_select_sync_a (
    .clk (clk_a),
    .d   (rate_select),
    .q   (select_seen_a)
  );

  bit_sync u_enable_b_sync_a (
    .clk (clk_a),
    .d   (enable_b),
    .q   (enable_b_seen)
  );

  bit_sync u_select_sync_b (
    .clk (clk_b),
    .d   (rate_select),
    .q   (select_seen_b)
  );

  bit_sync u_enable_a_sync_b (
    .clk (clk_b),
    .d   (enable_a),
    .q   (enable_a_seen)
  );

  // A branch turns on only after the other branch's enable, seen in its own
  // clock, is low. The enables are launched on the falling edge, so they
  // change only while their clock is low at the gate.
  always_ff @(negedge clk_a) begin
    enable_a <= (!select_seen_a || holding_a) && !enable_b_seen;
  end

  always_ff @(negedge clk_b) begin
    enable_b <= select_seen_b && !holding_b && !enable_a_seen;
  end

  assign branch_enabled = {enable_b, enable_a};

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Each branch has one NAND3 gate ahead of the NAND3 join, so clk_a, clk_b
  // and scan_clk pass the same two stages. u_gate_a and u_join are the same
  // cell with the clock on pin C, so on every clk_a edge the rise-fall
  // difference of one offsets that of the other. Resize both or neither.
  // Each enable drives pins A and B of its gate, which keeps the gate a
  // two-input AND for the clock gating checks.
  logic gate_enable_a;
  logic gate_enable_b;
  logic gated_a_n;
  logic gated_b_n;
  logic gated_scan_n;

  assign gate_enable_a = enable_a && !test_mode;
  assign gate_enable_b = enable_b && !test_mode;

  NAND3x2_ASAP7_75t_SL u_gate_a (
    .A (gate_enable_a),
    .B (gate_enable_a),
    .C (clk_a),
    .Y (gated_a_n)
  );

  NAND3x2_ASAP7_75t_SL u_gate_b (
    .A (gate_enable_b),
    .B (gate_enable_b),
    .C (clk_b),
    .Y (gated_b_n)
  );

  // scan_clk has a branch of its own, open only in test mode, so that no
  // test clock mux lies on the clk_b path.
  NAND3x2_ASAP7_75t_SL u_gate_scan (
    .A (test_mode),
    .B (test_mode),
    .C (scan_clk),
    .Y (gated_scan_n)
  );

  NAND3x2_ASAP7_75t_SL u_join (
    .A (gated_scan_n),
    .B (gated_b_n),
    .C (gated_a_n),
    .Y (core_clk)
  );

endmodule
