// =============================================================================
// rate_clock_mux.sv : glitch-free core_clk select of clk_a, clk_b, scan_clk
// =============================================================================

module rate_clock_mux (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,
  input  logic       rate_select,
  output logic       core_clk,
  output logic [1:0] branch_enabled
);

  // ---------------------------------------------------------------------------
  // Power-on term
  // ---------------------------------------------------------------------------

  // Each branch holds its power-on select for 63 cycles after its synchronizer
  // releases (56 ns on clk_a, 84 ns on clk_b). That outlasts the four apb_clk
  // periods the RATE register needs to return to clk_a, so neither branch
  // leaves its power-on select while RATE still shows the old rate.
  logic power_on_n;

  assign power_on_n = core_rst_n || apb_rst_n;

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

  // u_gate_a and u_join are the same NAND2xp5 in LVT with the clock on pin B,
  // so on every clk_a edge the rise-fall difference of one offsets that of
  // the other. Resize both or neither, and keep the clock on pin B of each.
  logic gate_enable_a;
  logic gate_enable_b;
  logic branch_clk_b;
  logic gated_a_n;
  logic gated_b_n;

  assign gate_enable_a = enable_a && !test_mode;
  assign gate_enable_b = enable_b || test_mode;

  // scan_clk enters branch B ahead of its gate, which test_mode holds open,
  // to keep the scan path out of the clk_a pair. Branch A stays shut.
  test_clock_mux u_test_clock_b (
    .functional_clk (clk_b),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (branch_clk_b)
  );

  NAND2xp5_ASAP7_75t_L u_gate_a (
    .A (gate_enable_a),
    .B (clk_a),
    .Y (gated_a_n)
  );

  NAND2x1_ASAP7_75t_SL u_gate_b (
    .A (gate_enable_b),
    .B (branch_clk_b),
    .Y (gated_b_n)
  );

  NAND2xp5_ASAP7_75t_L u_join (
    .A (gated_b_n),
    .B (gated_a_n),
    .Y (core_clk)
  );

endmodule
