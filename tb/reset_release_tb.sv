// =============================================================================
// reset_release_tb.sv : reset pin phase sweep at every synchronizer
// =============================================================================

`timescale 1ns/1fs

module reset_release_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real PERIOD_A     = 0.8889;
  localparam real PERIOD_B     = 1.3333;
  localparam real PERIOD_TRACE = 1.0;
  localparam real PERIOD_APB   = 10.0;
  localparam real LOW_TIME     = 100.0;
  localparam real STALL_NS     = 5000.0;
  localparam int  SYNCS        = 9;
  localparam int  MOST_EDGES   = 3;
  localparam int  BRANCH_SYNC  = 7;
  localparam int  HOLD_CYCLES  = 63;
  localparam real PIN_DELAY    = 1.0;

  // The power-on register follows the pins through a two-flop synchronizer
  // and its own flop, all on apb_clk.
  localparam int     POWER_ON_LEAST = 3;
  localparam int     POWER_ON_MOST  = 4;
  localparam longint APB_FS         = 64'd10000000;

  localparam int  CORE_PIN     = 0;
  localparam int  TRACE_PIN    = 1;
  localparam int  APB_PIN      = 2;
  localparam int  POWER_ON     = 3;

  localparam bit [31:0] CONTROL_VALUE = 32'h3;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [127:0] up_lane_data;
  logic [3:0]   up_lane_valid;
  logic [127:0] down_lane_data;
  logic [3:0]   down_lane_valid;
  logic         clk_a;
  logic         clk_b;
  logic         core_rst_n;
  logic [63:0]  trace_up_data;
  logic         trace_up_valid;
  logic         trace_up_ready;
  logic [63:0]  trace_down_data;
  logic         trace_down_valid;
  logic         trace_down_ready;
  logic         trace_clk;
  logic         trace_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  shispare_la dut (
    .up_lane_data     (up_lane_data),
    .up_lane_valid    (up_lane_valid),
    .down_lane_data   (down_lane_data),
    .down_lane_valid  (down_lane_valid),
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .core_rst_n       (core_rst_n),
    .trace_up_data    (trace_up_data),
    .trace_up_valid   (trace_up_valid),
    .trace_up_ready   (trace_up_ready),
    .trace_down_data  (trace_down_data),
    .trace_down_valid (trace_down_valid),
    .trace_down_ready (trace_down_ready),
    .trace_clk        (trace_clk),
    .trace_rst_n      (trace_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Clocks and idle inputs
  // ===========================================================================

  initial begin
    clk_a = 0;
    #0.2;
    forever begin
      #(PERIOD_A / 2) clk_a = 1;
      #(PERIOD_A / 2) clk_a = 0;
    end
  end

  initial begin
    clk_b = 0;
    #0.3;
    forever begin
      #(PERIOD_B / 2) clk_b = 1;
      #(PERIOD_B / 2) clk_b = 0;
    end
  end

  initial begin
    trace_clk = 0;
    #0.05;
    forever begin
      #(PERIOD_TRACE / 2) trace_clk = 1;
      #(PERIOD_TRACE / 2) trace_clk = 0;
    end
  end

  // apb_clk is asynchronous to clk_a and clk_b. The power-on sweep moves its
  // phase against them by stretching one low phase while the resets are held,
  // which never shortens an apb_clk period.
  real apb_stretch = 0.0;

  initial begin
    apb_clk = 0;
    #0.7;
    forever begin
      #(PERIOD_APB / 2 + apb_stretch);
      apb_stretch = 0.0;
      apb_clk     = 1;
      #(PERIOD_APB / 2) apb_clk = 0;
    end
  end

  initial begin
    up_lane_data     = '0;
    up_lane_valid    = '0;
    down_lane_data   = '0;
    down_lane_valid  = '0;
    core_rst_n       = 0;
    trace_rst_n      = 0;
    apb_rst_n        = 0;
    trace_up_ready   = 1;
    trace_down_ready = 1;
    apb_addr         = '0;
    apb_sel          = 0;
    apb_enable       = 0;
    apb_write        = 0;
    apb_wdata        = '0;
    scan_clk         = 0;
    scan_en          = 0;
    test_mode        = 0;
    scan_in          = '0;
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int passed = 0;
  int failed = 0;
  int errors = 0;

  function automatic void note_error(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS  %s", what);
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
    $fflush;
  endfunction

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  wire [SYNCS-1:0] sync_clk;
  wire [SYNCS-1:0] sync_reset_n;
  wire [SYNCS-1:0] sync_rst;

`define RESET_SYNC(index, path) \
  assign sync_clk[index]     = dut.path.clk; \
  assign sync_reset_n[index] = dut.path.reset_n; \
  assign sync_rst[index]     = dut.path.rst;

  `RESET_SYNC(0, u_core_reset_core)
  `RESET_SYNC(1, u_core_reset_trace)
  `RESET_SYNC(2, u_core_reset_apb)
  `RESET_SYNC(3, u_trace_reset_trace)
  `RESET_SYNC(4, u_trace_reset_core)
  `RESET_SYNC(5, u_apb_reset_apb)
  `RESET_SYNC(6, u_apb_reset_core)
  `RESET_SYNC(7, u_rate_mux.u_power_on_sync_a)
  `RESET_SYNC(8, u_rate_mux.u_power_on_sync_b)

`undef RESET_SYNC

  // The two rate mux synchronizers take the power-on register, not a pin.
  wire power_on_pins = !core_rst_n && !apb_rst_n;
  wire power_on_term = dut.power_on_rst;

  function automatic string sync_name(int g);
    case (g)
      0:       return "u_core_reset_core";
      1:       return "u_core_reset_trace";
      2:       return "u_core_reset_apb";
      3:       return "u_trace_reset_trace";
      4:       return "u_trace_reset_core";
      5:       return "u_apb_reset_apb";
      6:       return "u_apb_reset_core";
      7:       return "u_rate_mux.u_power_on_sync_a";
      default: return "u_rate_mux.u_power_on_sync_b";
    endcase
  endfunction

  function automatic string clock_name(int g);
    case (g)
      0, 4, 6: return "core_clk";
      1, 3:    return "trace_clk";
      2, 5:    return "apb_clk";
      7:       return "clk_a";
      default: return "clk_b";
    endcase
  endfunction

  // Period in femtoseconds, for the sweep and the random offsets
  function automatic longint period_fs(int g);
    case (g)
      0, 4, 6, 7: return 64'd888900;
      1, 3:       return 64'd1000000;
      2, 5:       return 64'd10000000;
      default:    return 64'd1333300;
    endcase
  endfunction

  function automatic int pin_of(int g);
    case (g)
      0, 1, 2: return CORE_PIN;
      3, 4:    return TRACE_PIN;
      5, 6:    return APB_PIN;
      default: return POWER_ON;
    endcase
  endfunction

  function automatic string pin_name(int pin);
    case (pin)
      CORE_PIN:  return "core_rst_n";
      TRACE_PIN: return "trace_rst_n";
      APB_PIN:   return "apb_rst_n";
      default:   return "core_rst_n with apb_rst_n (power-on)";
    endcase
  endfunction

  // ===========================================================================
  // Synchronizer watch
  // ===========================================================================

  // Edges are counted from the change of reset_n, and a rising edge in the
  // same time step as the change counts as the first. That edge may or may not
  // sample the new level, as in the sampling window of a real flop, so a
  // release after two edges and one after three are both correct. reset_n is
  // a pin for the first seven synchronizers and the power-on register for the
  // two in the rate mux.
  bit armed = 0;

  int release_edges[SYNCS][MOST_EDGES + 2];
  int assert_edges[SYNCS][MOST_EDGES + 2];
  int releases[SYNCS];
  int assertions[SYNCS];
  int sync_errors[SYNCS];

  initial begin
    for (int g = 0; g < SYNCS; g++) begin
      releases[g]    = 0;
      assertions[g]  = 0;
      sync_errors[g] = 0;
      for (int e = 0; e < MOST_EDGES + 2; e++) begin
        release_edges[g][e] = 0;
        assert_edges[g][e]  = 0;
      end
    end
  end

  function automatic void sync_error(int g, string text);
    sync_errors[g]++;
    note_error($sformatf("%s: %s", sync_name(g), text));
  endfunction

  for (genvar g = 0; g < SYNCS; g++) begin : watch
    realtime last_rise  = -1.0;
    realtime changed_at = 0.0;
    int      edges      = 0;
    bit      pending    = 0;
    bit      releasing  = 0;

    always @(posedge sync_clk[g]) begin
      last_rise = $realtime;
      if (armed) begin
        if ($isunknown(sync_rst[g]))
          sync_error(g, "rst unknown at a clock edge");
        if (pending) begin
          edges++;
          if (edges > MOST_EDGES) begin
            sync_error(g, $sformatf("rst still %s %0d edges after reset_n changed at %0.3f ns",
                                    releasing ? "asserted" : "released", edges, changed_at));
            pending = 0;
          end
        end
      end
    end

    always @(sync_reset_n[g]) begin
      if (armed) begin
        if ($isunknown(sync_reset_n[g]))
          sync_error(g, "reset_n unknown");
        if (pending)
          sync_error(g, $sformatf("reset_n changed again %0d edges after its change at %0.3f ns, before rst followed",
                                  edges, changed_at));
        if (g >= BRANCH_SYNC && sync_reset_n[g] !== !power_on_term)
          sync_error(g, $sformatf("reset_n went %b with the power-on register at %b", sync_reset_n[g],
                                  power_on_term));
        pending    = 1;
        releasing  = sync_reset_n[g];
        changed_at = $realtime;
        edges      = (last_rise == $realtime) ? 1 : 0;
      end
    end

    always @(sync_rst[g]) begin
      if (armed) begin
        if ($isunknown(sync_rst[g])) begin
          sync_error(g, "rst unknown");
        end else if (!pending) begin
          sync_error(g, $sformatf("rst changed to %0b with no reset_n change pending", sync_rst[g]));
        end else if (last_rise != $realtime) begin
          sync_error(g, $sformatf("rst changed to %0b %0.1f ps after the last clock edge", sync_rst[g],
                                  ($realtime - last_rise) * 1000.0));
          pending = 0;
        end else if (sync_rst[g] == releasing) begin
          sync_error(g, $sformatf("rst changed to %0b after reset_n went %0b", sync_rst[g], releasing));
          pending = 0;
        end else begin
          if (releasing) begin
            releases[g]++;
            release_edges[g][edges]++;
            if (edges < 2)
              sync_error(g, $sformatf("rst released after %0d edge(s), reset_n released at %0.3f ns", edges,
                                      changed_at));
          end else begin
            assertions[g]++;
            assert_edges[g][edges]++;
            if (edges < 1)
              sync_error(g, $sformatf("rst asserted with no clock edge, reset_n asserted at %0.3f ns", changed_at));
          end
          pending = 0;
        end
      end
    end
  end

  // ===========================================================================
  // Power-on register
  // ===========================================================================

  function automatic longint to_fs(realtime time_ns);
    return longint'(time_ns * 1.0e6);
  endfunction

  // Both pins low is the power-on request. The register must follow it on an
  // apb_clk edge, 3 or 4 edges later, and must never move for one pin alone.
  realtime apb_rise          = -1.0;
  realtime power_on_pins_at  = 0.0;
  realtime power_on_moved_at = -1.0;
  int      power_on_edges    = 0;
  bit      power_on_pending  = 0;
  int      power_on_errors   = 0;
  int      power_on_rises[POWER_ON_MOST + 1];
  int      power_on_falls[POWER_ON_MOST + 1];

  // Phase of the last register change after the last rise of clk_a and clk_b
  realtime branch_rise[2];
  longint  power_on_phase[2];

  initial begin
    branch_rise[0] = 0.0;
    branch_rise[1] = 0.0;
    for (int e = 0; e <= POWER_ON_MOST; e++) begin
      power_on_rises[e] = 0;
      power_on_falls[e] = 0;
    end
  end

  always @(posedge clk_a)
    branch_rise[0] = $realtime;

  always @(posedge clk_b)
    branch_rise[1] = $realtime;

  function automatic void power_on_error(string text);
    power_on_errors++;
    note_error({"power-on register: ", text});
  endfunction

  always @(posedge apb_clk) begin
    apb_rise = $realtime;
    if (armed) begin
      if ($isunknown(power_on_term))
        power_on_error("unknown at an apb_clk edge");
      if (power_on_pending) begin
        power_on_edges++;
        if (power_on_edges > POWER_ON_MOST) begin
          power_on_error($sformatf("still %0b %0d apb_clk edges after the pins moved at %0.3f ns", power_on_term,
                                   power_on_edges, power_on_pins_at));
          power_on_pending = 0;
        end
      end
    end
  end

  always @(power_on_pins) begin
    if (armed) begin
      if (power_on_pending)
        power_on_error($sformatf("pins moved again %0d apb_clk edges after %0.3f ns, before the register followed",
                                 power_on_edges, power_on_pins_at));
      power_on_pending = 1;
      power_on_pins_at = $realtime;
      power_on_edges   = (apb_rise == $realtime) ? 1 : 0;
    end
  end

  always @(power_on_term) begin
    if (armed) begin
      if ($isunknown(power_on_term)) begin
        power_on_error("unknown");
      end else if (!power_on_pending) begin
        power_on_error($sformatf("changed to %0b with both pins unchanged", power_on_term));
      end else if (apb_rise != $realtime) begin
        power_on_error($sformatf("changed to %0b %0.1f ps after the last apb_clk edge", power_on_term,
                                 ($realtime - apb_rise) * 1000.0));
        power_on_pending = 0;
      end else if (power_on_term != power_on_pins) begin
        power_on_error($sformatf("changed to %0b while the pins ask for %0b", power_on_term, power_on_pins));
        power_on_pending = 0;
      end else begin
        if (power_on_edges < POWER_ON_LEAST)
          power_on_error($sformatf("changed to %0b %0d apb_clk edge(s) after the pins moved at %0.3f ns",
                                   power_on_term, power_on_edges, power_on_pins_at));
        else if (power_on_term)
          power_on_rises[power_on_edges]++;
        else
          power_on_falls[power_on_edges]++;
        power_on_moved_at = $realtime;
        power_on_phase[0] = (to_fs($realtime) - to_fs(branch_rise[0])) % period_fs(BRANCH_SYNC);
        power_on_phase[1] = (to_fs($realtime) - to_fs(branch_rise[1])) % period_fs(BRANCH_SYNC + 1);
        power_on_pending  = 0;
      end
    end
  end

  // ===========================================================================
  // Power-on hold in each branch
  // ===========================================================================

  // Each branch keeps the clk_a select for HOLD_CYCLES of its own edges after
  // its synchronizer releases, so that it never acts on a rate that RATE held
  // before the power-on.
  wire [1:0] branch_holding = {dut.u_rate_mux.holding_b, dut.u_rate_mux.holding_a};

  int holds[2];
  int hold_errors[2];

  initial begin
    holds[0]       = 0;
    holds[1]       = 0;
    hold_errors[0] = 0;
    hold_errors[1] = 0;
  end

  function automatic void hold_error(int b, string text);
    hold_errors[b]++;
    note_error($sformatf("%s branch hold: %s", b == 0 ? "clk_a" : "clk_b", text));
  endfunction

  for (genvar b = 0; b < 2; b++) begin : hold_watch
    longint edges         = 0;
    longint released_edge = -1;

    always @(posedge sync_clk[BRANCH_SYNC + b])
      edges++;

    always @(sync_rst[BRANCH_SYNC + b]) begin
      if (armed) begin
        if (sync_rst[BRANCH_SYNC + b] === 1'b0) begin
          released_edge = edges;
          if (branch_holding[b] !== 1'b1)
            hold_error(b, $sformatf("holding is %b when the synchronizer releases", branch_holding[b]));
        end else begin
          released_edge = -1;
        end
      end
    end

    always @(branch_holding[b]) begin
      if (armed) begin
        if ($isunknown(branch_holding[b])) begin
          hold_error(b, "holding unknown");
        end else if (!branch_holding[b]) begin
          if (released_edge < 0)
            hold_error(b, "hold ended with no release of the synchronizer before it");
          else if (edges - released_edge != HOLD_CYCLES)
            hold_error(b, $sformatf("hold ended %0d edges after the release", edges - released_edge));
          else
            holds[b]++;
          released_edge = -1;
        end
      end
    end
  end

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  longint core_edges = 0;

  always @(posedge dut.core_clk)
    core_edges++;

  // No lanes are driven, so no record is ever formed and trace valid stays low.
  int valid_errors = 0;

  always @(posedge trace_clk) begin
    if (armed && (trace_up_valid !== 1'b0 || trace_down_valid !== 1'b0)) begin
      valid_errors++;
      note_error($sformatf("trace valid up %b down %b with no traffic", trace_up_valid, trace_down_valid));
    end
  end

  // ===========================================================================
  // APB
  // ===========================================================================

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output int waits);
    @(posedge apb_clk);
    #1;
    apb_sel    = 1;
    apb_enable = 0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = write ? wdata : 32'h0;
    @(posedge apb_clk);
    #1;
    apb_enable = 1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      #(PERIOD_APB / 2 - 1.0);
      if (apb_ready === 1'b1)
        break;
      if (apb_ready !== 1'b0)
        note_error($sformatf("apb_ready unknown in an access to 0x%03h", address));
      waits++;
      if (waits > 60) begin
        note_error($sformatf("APB access to 0x%03h did not complete in 60 cycles", address));
        break;
      end
    end
    rdata = apb_rdata;
    error = (apb_slverr !== 1'b0);
    @(posedge apb_clk);
    #1;
    apb_sel    = 0;
    apb_enable = 0;
    apb_write  = 0;
  endtask

  int register_errors = 0;

  task automatic expect_read(bit [11:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    bit        error;
    int        waits;
    apb_access(0, address, 0, data, error, waits);
    if (error || data !== value) begin
      register_errors++;
      note_error($sformatf("%s: 0x%03h reads 0x%08h%s, expected 0x%08h", what, address, data,
                           error ? " with PSLVERR" : "", value));
    end
  endtask

  task automatic write_control();
    bit [31:0] unused;
    bit        error;
    int        waits;
    apb_access(1, 12'h100, CONTROL_VALUE, unused, error, waits);
    if (error) begin
      register_errors++;
      note_error("write of CONTROL ended with PSLVERR");
    end
  endtask

  // ===========================================================================
  // One reset cycle of a pin
  // ===========================================================================

  bit [31:0] random_state = 32'h5EED_0001;

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic drive_pin(int pin, bit level);
    case (pin)
      CORE_PIN:  core_rst_n = level;
      TRACE_PIN: trace_rst_n = level;
      APB_PIN:   apb_rst_n = level;
      default: begin
        core_rst_n = level;
        apb_rst_n  = level;
      end
    endcase
  endtask

  // For the two rate mux synchronizers the phase is that of the power-on
  // register against clk_a or clk_b. The pins move PIN_DELAY after an apb_clk
  // edge, and the low phase that follows is stretched so that the register,
  // POWER_ON_LEAST apb_clk edges later, moves at the wanted phase.
  longint power_on_target = 0;

  task automatic at_phase(int g, real offset);
    longint period;
    longint change;
    if (g >= BRANCH_SYNC) begin
      period          = period_fs(g);
      power_on_target = longint'(offset * 1.0e6) % period;
      @(posedge apb_clk);
      change      = to_fs($realtime) + POWER_ON_LEAST * APB_FS - to_fs(branch_rise[g - BRANCH_SYNC]);
      apb_stretch = real'((power_on_target - change % period + period) % period) / 1.0e6;
      #(PIN_DELAY);
      return;
    end
    case (g)
      0:       @(posedge sync_clk[0]);
      1:       @(posedge sync_clk[1]);
      2:       @(posedge sync_clk[2]);
      3:       @(posedge sync_clk[3]);
      4:       @(posedge sync_clk[4]);
      5:       @(posedge sync_clk[5]);
      6:       @(posedge sync_clk[6]);
      7:       @(posedge sync_clk[7]);
      default: @(posedge sync_clk[8]);
    endcase
    if (offset > 0.0)
      #(offset);
  endtask

  int power_on_phase_hits   = 0;
  int power_on_phase_misses = 0;

  function automatic void check_power_on_phase(int g, realtime since, string what);
    int b;
    b = g - BRANCH_SYNC;
    if (sync_reset_n[BRANCH_SYNC] !== !power_on_term || sync_reset_n[BRANCH_SYNC + 1] !== !power_on_term)
      sync_error(g, $sformatf("reset_n %b in clk_a and %b in clk_b with the power-on register at %b",
                              sync_reset_n[BRANCH_SYNC], sync_reset_n[BRANCH_SYNC + 1], power_on_term));
    if (power_on_moved_at < since || power_on_phase[b] != power_on_target) begin
      power_on_phase_misses++;
      note_error($sformatf("power-on register %s %0.3f ps after a %s rise, %0.3f ps wanted", what,
                           power_on_phase[b] / 1000.0, clock_name(g), power_on_target / 1000.0));
    end else begin
      power_on_phase_hits++;
    end
  endfunction

  int apb_low_errors      = 0;
  int early_slverr_errors = 0;
  int clock_errors        = 0;
  bit control_set         = 0;

  task automatic reset_cycle(int g, real offset);
    int        pin;
    realtime   asserted_at;
    realtime   released_at;
    longint    edges_before;
    int        expected_edges;
    bit [31:0] data;
    bit        error;
    int        waits;

    pin = pin_of(g);
    if (!control_set) begin
      write_control();
      control_set = 1;
    end

    // Assert at the phase under test
    at_phase(g, offset);
    asserted_at  = $realtime;
    edges_before = core_edges;
    drive_pin(pin, 0);

    // Ports in reset. The apb_clk synchronizers assert within three of its
    // edges, so the checks start 40 ns after the pin.
    #40.0;
    if (pin == POWER_ON)
      check_power_on_phase(g, asserted_at, "rose");
    if (pin == APB_PIN || pin == POWER_ON) begin
      repeat (4) begin
        @(negedge apb_clk);
        if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== 32'd0) begin
          apb_low_errors++;
          note_error($sformatf("%s low: apb_ready %b, apb_slverr %b, apb_rdata 0x%08h", pin_name(pin), apb_ready,
                               apb_slverr, apb_rdata));
        end
      end
    end else if (pin == CORE_PIN) begin
      apb_access(0, 12'h100, 0, data, error, waits);
      if (!error || waits != 0 || data !== 32'd0) begin
        early_slverr_errors++;
        note_error($sformatf("CONTROL read in the core reset: PSLVERR %b after %0d wait states, data 0x%08h", error,
                             waits, data));
      end
    end else begin
      expect_read(12'h100, CONTROL_VALUE, "CONTROL in the trace reset");
    end

    // Release at the same phase after the shortest low time
    while ($realtime - asserted_at < LOW_TIME)
      @(posedge apb_clk);
    at_phase(g, offset);
    drive_pin(pin, 1);

    // A reset of any pin keeps core_clk running from clk_a in mode A.
    expected_edges = int'(($realtime - asserted_at) / PERIOD_A) - 2;
    if (core_edges - edges_before < expected_edges) begin
      clock_errors++;
      note_error($sformatf("%s low for %0.1f ns: %0d core_clk edges, at least %0d expected", pin_name(pin),
                           $realtime - asserted_at, core_edges - edges_before, expected_edges));
    end

    // Registers after the release
    released_at = $realtime;
    repeat (5)
      @(posedge apb_clk);
    if (pin == POWER_ON)
      check_power_on_phase(g, released_at, "fell");
    expect_read(12'h004, 32'h0, "RATE after the release");
    expect_read(12'h008, 32'h1, "RATE_STATUS after the release");
    if (pin == CORE_PIN || pin == POWER_ON) begin
      expect_read(12'h100, 32'h0, "CONTROL after a core reset");
      control_set = 0;
    end else begin
      expect_read(12'h100, CONTROL_VALUE, "CONTROL kept through a single-domain reset");
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int steps;
  int random_count;
  int seed;
  int cycles = 0;

  // Edge counts as edges:occurrences
  function automatic string histogram(int g, bit released);
    string text;
    int    count;
    text = "";
    for (int e = 0; e <= MOST_EDGES; e++) begin
      count = released ? release_edges[g][e] : assert_edges[g][e];
      if (count > 0)
        text = {text, $sformatf(" %0d:%0d", e, count)};
    end
    return text;
  endfunction

  function automatic string power_on_histogram(bit released);
    string text;
    int    count;
    text = "";
    for (int e = 0; e <= POWER_ON_MOST; e++) begin
      count = released ? power_on_falls[e] : power_on_rises[e];
      if (count > 0)
        text = {text, $sformatf(" %0d:%0d", e, count)};
    end
    return text;
  endfunction

  function automatic int histogram_total(bit released);
    int total;
    total = 0;
    for (int e = 0; e <= POWER_ON_MOST; e++)
      total += released ? power_on_falls[e] : power_on_rises[e];
    return total;
  endfunction

  task automatic finish_run();
    int expected_cycles;
    int power_on_cycles;

    expected_cycles = steps + random_count;
    power_on_cycles = 2 * expected_cycles;
    for (int g = 0; g < SYNCS; g++) begin
      $display("FIGURE %s release_edges%s assert_edges%s", sync_name(g), histogram(g, 1),
               histogram(g, 0));
      check(sync_errors[g] == 0 && releases[g] >= expected_cycles && assertions[g] >= expected_cycles,
            $sformatf("%s on %s: %0d releases and %0d assertions, %0d late, early, glitched or unknown",
                      sync_name(g), clock_name(g), releases[g], assertions[g], sync_errors[g]));
    end

    // Power-on register and the branch holds
    $display("FIGURE power_on_rst fall_apb_edges%s rise_apb_edges%s", power_on_histogram(1), power_on_histogram(0));
    check(power_on_errors == 0 && histogram_total(0) >= power_on_cycles && histogram_total(1) >= power_on_cycles,
          $sformatf("power-on register on apb_clk: %0d rises and %0d falls, %0d to %0d edges after both pins, %0d %s",
                    histogram_total(0), histogram_total(1), POWER_ON_LEAST, POWER_ON_MOST, power_on_errors,
                    "late, early, glitched, unknown or moved by one pin"));
    check(power_on_phase_misses == 0 && power_on_phase_hits == 2 * power_on_cycles,
          $sformatf("power-on register moved at the swept phase of clk_a or clk_b in %0d of %0d changes",
                    power_on_phase_hits, 2 * power_on_cycles));
    for (int b = 0; b < 2; b++)
      check(hold_errors[b] == 0 && holds[b] == releases[BRANCH_SYNC + b] && holds[b] >= expected_cycles,
            $sformatf("%s branch kept the power-on select for %0d of its cycles after %0d of %0d releases",
                      b == 0 ? "clk_a" : "clk_b", HOLD_CYCLES, holds[b], releases[BRANCH_SYNC + b]));
    check(clock_errors == 0, "core_clk ran from clk_a through every reset");
    check(valid_errors == 0, "trace_up_valid and trace_down_valid low and known throughout");
    check(apb_low_errors == 0, "apb_ready, apb_slverr and apb_rdata low while the APB reset is asserted");
    check(early_slverr_errors == 0, "core-register access in the core reset ends at once with PSLVERR");
    check(register_errors == 0, "RATE, RATE_STATUS and CONTROL after every release");
    $display("INFO  %0d reset cycles, %0d errors", cycles, errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // A stopped clock or a hung access ends the run here.
  realtime progress_at = 0.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime - progress_at > STALL_NS) begin
        check(0, $sformatf("reset cycle %0d finished within %0.0f ns", cycles + 1, STALL_NS));
        finish_run();
      end
    end
  end

  initial begin
    if (!$value$plusargs("steps=%d", steps))
      steps = 32;
    if (!$value$plusargs("random=%d", random_count))
      random_count = 16;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ 32'(seed);
    $display("INFO  %0d phase steps and %0d random offsets per synchronizer, seed %0d", steps, random_count, seed);

    // Power-on with every pin low for the shortest time allowed
    #(LOW_TIME);
    for (int g = 0; g < SYNCS; g++)
      if (sync_rst[g] !== 1'b1)
        note_error($sformatf("%s: rst is %b after %0.0f ns with the pin low", sync_name(g), sync_rst[g],
                             LOW_TIME));
    check(errors == 0, "every synchronized reset asserted at power-on");
    armed = 1;
    @(posedge apb_clk);
    #3.3;
    core_rst_n  = 1;
    trace_rst_n = 1;
    apb_rst_n   = 1;
    repeat (10)
      @(posedge apb_clk);
    progress_at = $realtime;

    // Phase sweep and random offsets against each synchronizer clock
    for (int g = 0; g < SYNCS; g++) begin
      for (int k = 0; k < steps; k++) begin
        reset_cycle(g, real'(period_fs(g)) * k / steps / 1.0e6);
        cycles++;
        progress_at = $realtime;
      end
      for (int r = 0; r < random_count; r++) begin
        reset_cycle(g, real'(next_random() % period_fs(g)) / 1.0e6);
        cycles++;
        progress_at = $realtime;
      end
    end

    repeat (4)
      @(posedge apb_clk);
    finish_run();
  end

endmodule
