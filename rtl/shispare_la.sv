// =============================================================================
// shispare_la.sv : two-rate flit link analyzer slice, top level
// =============================================================================

module shispare_la #(
  parameter int FILTER_ENTRIES = 4
) (
  // West lanes and PLL clocks
  input  logic [127:0] up_lane_data,
  input  logic [3:0]   up_lane_valid,
  input  logic [127:0] down_lane_data,
  input  logic [3:0]   down_lane_valid,
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         core_rst_n,

  // East trace ports
  output logic [63:0]  trace_up_data,
  output logic         trace_up_valid,
  input  logic         trace_up_ready,
  output logic [63:0]  trace_down_data,
  output logic         trace_down_valid,
  input  logic         trace_down_ready,
  input  logic         trace_clk,
  input  logic         trace_rst_n,

  // South APB3
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // South scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic       core_clk;
  logic       trace_clock;
  logic       apb_clock;
  logic       rate_select;
  logic       power_on_rst;
  logic [1:0] branch_enabled;

  rate_clock_mux u_rate_mux (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .power_on       (power_on_rst),
    .rate_select    (rate_select),
    .core_clk       (core_clk),
    .branch_enabled (branch_enabled)
  );

  test_clock_mux u_trace_clock_mux (
    .functional_clk (trace_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (trace_clock)
  );

  test_clock_mux u_apb_clock_mux (
    .functional_clk (apb_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (apb_clock)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic core_rst_trace;
  logic core_rst_apb;
  logic trace_rst;
  logic trace_rst_core;
  logic apb_rst;
  logic apb_rst_core;

  reset_sync u_core_reset_core (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .rst     (core_rst)
  );

  reset_sync u_core_reset_trace (
    .clk     (trace_clock),
    .reset_n (core_rst_n),
    .rst     (core_rst_trace)
  );

  reset_sync u_core_reset_apb (
    .clk     (apb_clock),
    .reset_n (core_rst_n),
    .rst     (core_rst_apb)
  );

  reset_sync u_trace_reset_trace (
    .clk     (trace_clock),
    .reset_n (trace_rst_n),
    .rst     (trace_rst)
  );

  reset_sync u_trace_reset_core (
    .clk     (core_clk),
    .reset_n (trace_rst_n),
    .rst     (trace_rst_core)
  );

  reset_sync u_apb_reset_apb (
    .clk     (apb_clock),
    .reset_n (apb_rst_n),
    .rst     (apb_rst)
  );

  reset_sync u_apb_reset_core (
    .clk     (core_clk),
    .reset_n (apb_rst_n),
    .rst     (apb_rst_core)
  );

  // ---------------------------------------------------------------------------
  // Control registers and the APB crossing
  // ---------------------------------------------------------------------------

  logic                        bridge_request;
  logic                        bridge_write;
  logic [11:0]                 bridge_addr;
  logic [31:0]                 bridge_wdata;
  logic                        bridge_done;
  logic [31:0]                 bridge_rdata;
  logic                        bridge_error;
  logic                        counter_clear;
  logic [4:0]                  counter_index;
  logic [31:0]                 counter_value;

  // The power-on term is formed here alone: the APB reset and the core reset
  // both asserted as seen in apb_clk. The register resets RATE and is the
  // term that the rate mux synchronizes into clk_a and clk_b, so two resets
  // that overlap by any amount take the power-on in both places or in
  // neither. The rate register survives a reset of one domain alone.
  // The term ends one apb_clk cycle after apb_rst, so apb_slave is held in
  // reset until it ends, to avoid a RATE write that completes and is lost.
  logic apb_slave_rst;

  always_ff @(posedge apb_clock) begin
    power_on_rst <= apb_rst & core_rst_apb;
  end

  assign apb_slave_rst = apb_rst | power_on_rst;

  apb_slave #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_apb (
    .clk            (apb_clock),
    .rst            (apb_slave_rst),
    .power_on_rst   (power_on_rst),
    .core_in_reset  (core_rst_apb),
    .paddr          (apb_addr),
    .psel           (apb_sel),
    .penable        (apb_enable),
    .pwrite         (apb_write),
    .pwdata         (apb_wdata),
    .prdata         (apb_rdata),
    .pready         (apb_ready),
    .pslverr        (apb_slverr),
    .rate_select    (rate_select),
    .branch_enabled (branch_enabled),
    .counter_clear  (counter_clear),
    .counter_index  (counter_index),
    .counter_value  (counter_value),
    .bridge_request (bridge_request),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error)
  );

  logic        core_access;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic        core_error;

  apb_core_bridge u_bridge (
    .apb_clk        (apb_clock),
    .apb_side_rst   (apb_rst | core_rst_apb),
    .core_clk       (core_clk),
    .core_side_rst  (core_rst | apb_rst_core),
    .bridge_request (bridge_request),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .core_access    (core_access),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_rdata     (core_rdata),
    .core_error     (core_error)
  );

  logic [1:0]                  trace_enable;
  logic [1:0]                  event_enable;
  logic [1:0]                  credit_reload;
  logic [63:0]                 up_limit;
  logic [63:0]                 down_limit;
  logic [FILTER_ENTRIES-1:0]   up_filter_enable;
  logic [FILTER_ENTRIES-1:0]   down_filter_enable;
  logic [FILTER_ENTRIES*64-1:0] up_match;
  logic [FILTER_ENTRIES*64-1:0] up_mask;
  logic [FILTER_ENTRIES*64-1:0] down_match;
  logic [FILTER_ENTRIES*64-1:0] down_mask;

  logic [1:0]  locked;
  logic [1:0]  synced;
  logic [1:0]  tap_fail_pending;
  logic [1:0]  credit_suspended;
  logic [1:0]  window_empty;
  logic [7:0]  up_expected;
  logic [7:0]  up_oldest;
  logic [7:0]  up_newest;
  logic [7:0]  down_expected;
  logic [7:0]  down_oldest;
  logic [7:0]  down_newest;
  logic [63:0] up_available;
  logic [63:0] down_available;

  core_registers #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_registers (
    .clk                (core_clk),
    .rst                (core_rst),
    .access             (core_access),
    .write              (core_write),
    .addr               (core_addr),
    .wdata              (core_wdata),
    .rdata              (core_rdata),
    .error              (core_error),
    .trace_enable       (trace_enable),
    .event_enable       (event_enable),
    .credit_reload      (credit_reload),
    .up_limit           (up_limit),
    .down_limit         (down_limit),
    .up_filter_enable   (up_filter_enable),
    .down_filter_enable (down_filter_enable),
    .up_match           (up_match),
    .up_mask            (up_mask),
    .down_match         (down_match),
    .down_mask          (down_mask),
    .locked             (locked),
    .synced             (synced),
    .tap_fail_pending   (tap_fail_pending),
    .credit_suspended   (credit_suspended),
    .window_empty       (window_empty),
    .up_expected        (up_expected),
    .up_oldest          (up_oldest),
    .up_newest          (up_newest),
    .down_expected      (down_expected),
    .down_oldest        (down_oldest),
    .down_newest        (down_newest),
    .up_available       (up_available),
    .down_available     (down_available)
  );

  // ---------------------------------------------------------------------------
  // Up and down pipelines
  // ---------------------------------------------------------------------------

  logic        up_ack_valid;
  logic [7:0]  up_ack_seq;
  logic        down_ack_valid;
  logic [7:0]  down_ack_seq;
  logic [1:0]  up_pkt_valid;
  logic [63:0] up_pkt_header;
  logic [1:0]  up_pkt_charge;
  logic [1:0]  down_pkt_valid;
  logic [63:0] down_pkt_header;
  logic [1:0]  down_pkt_charge;
  logic [1:0]  tap_loss_event;
  logic        flags_hold;
  logic        suspend_set;
  logic [1:0]  fifo_write;
  logic [63:0] up_fifo_data;
  logic [63:0] down_fifo_data;
  logic [1:0]  fifo_full;
  logic [21:0] up_events;
  logic [21:0] down_events;

  // Either direction's lost flit may hold credits of both
  assign flags_hold  = |tap_fail_pending;
  assign suspend_set = |tap_loss_event;

  link_direction #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_up (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .lane_data        (up_lane_data),
    .lane_valid       (up_lane_valid),
    .ack_valid        (down_ack_valid),
    .ack_seq          (down_ack_seq),
    .hdr_ack_valid    (up_ack_valid),
    .hdr_ack_seq      (up_ack_seq),
    .pkt_valid        (up_pkt_valid),
    .pkt_header       (up_pkt_header),
    .pkt_charge       (up_pkt_charge),
    .return_valid     (down_pkt_valid),
    .return_header    (down_pkt_header),
    .return_charge    (down_pkt_charge),
    .flags_hold       (flags_hold),
    .suspend_set      (suspend_set),
    .tap_fail_pending (tap_fail_pending[0]),
    .tap_loss_event   (tap_loss_event[0]),
    .trace_enable     (trace_enable[0]),
    .event_enable     (event_enable[0]),
    .credit_reload    (credit_reload[0]),
    .credit_limit     (up_limit),
    .filter_enable    (up_filter_enable),
    .filter_match     (up_match),
    .filter_mask      (up_mask),
    .locked           (locked[0]),
    .synced           (synced[0]),
    .window_empty     (window_empty[0]),
    .expected         (up_expected),
    .oldest           (up_oldest),
    .newest           (up_newest),
    .credit_available (up_available),
    .credit_suspended (credit_suspended[0]),
    .fifo_write       (fifo_write[0]),
    .fifo_data        (up_fifo_data),
    .fifo_full        (fifo_full[0]),
    .event_pulse      (up_events)
  );

  link_direction #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_down (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .lane_data        (down_lane_data),
    .lane_valid       (down_lane_valid),
    .ack_valid        (up_ack_valid),
    .ack_seq          (up_ack_seq),
    .hdr_ack_valid    (down_ack_valid),
    .hdr_ack_seq      (down_ack_seq),
    .pkt_valid        (down_pkt_valid),
    .pkt_header       (down_pkt_header),
    .pkt_charge       (down_pkt_charge),
    .return_valid     (up_pkt_valid),
    .return_header    (up_pkt_header),
    .return_charge    (up_pkt_charge),
    .flags_hold       (flags_hold),
    .suspend_set      (suspend_set),
    .tap_fail_pending (tap_fail_pending[1]),
    .tap_loss_event   (tap_loss_event[1]),
    .trace_enable     (trace_enable[1]),
    .event_enable     (event_enable[1]),
    .credit_reload    (credit_reload[1]),
    .credit_limit     (down_limit),
    .filter_enable    (down_filter_enable),
    .filter_match     (down_match),
    .filter_mask      (down_mask),
    .locked           (locked[1]),
    .synced           (synced[1]),
    .window_empty     (window_empty[1]),
    .expected         (down_expected),
    .oldest           (down_oldest),
    .newest           (down_newest),
    .credit_available (down_available),
    .credit_suspended (credit_suspended[1]),
    .fifo_write       (fifo_write[1]),
    .fifo_data        (down_fifo_data),
    .fifo_full        (fifo_full[1]),
    .event_pulse      (down_events)
  );

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  event_counters #(
    .SOURCES (44)
  ) u_counters (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .event_pulse  ({down_events, up_events}),
    .apb_clk      (apb_clock),
    .apb_rst      (apb_rst),
    .core_rst_apb (core_rst_apb),
    .clear        (counter_clear),
    .index        (counter_index),
    .value        (counter_value)
  );

  // ---------------------------------------------------------------------------
  // Trace FIFOs and east ports
  // ---------------------------------------------------------------------------

  trace_fifo u_up_fifo (
    .write_clk   (core_clk),
    .write_rst   (core_rst | trace_rst_core),
    .write_valid (fifo_write[0]),
    .write_data  (up_fifo_data),
    .write_full  (fifo_full[0]),
    .read_clk    (trace_clock),
    .read_rst    (trace_rst | core_rst_trace),
    .port_valid  (trace_up_valid),
    .port_data   (trace_up_data),
    .port_ready  (trace_up_ready)
  );

  trace_fifo u_down_fifo (
    .write_clk   (core_clk),
    .write_rst   (core_rst | trace_rst_core),
    .write_valid (fifo_write[1]),
    .write_data  (down_fifo_data),
    .write_full  (fifo_full[1]),
    .read_clk    (trace_clock),
    .read_rst    (trace_rst | core_rst_trace),
    .port_valid  (trace_down_valid),
    .port_data   (trace_down_data),
    .port_ready  (trace_down_ready)
  );

  // Chains are stitched in the layout; the ports stand here so the RTL and layout agree.
  assign scan_out = 8'h00;

endmodule
