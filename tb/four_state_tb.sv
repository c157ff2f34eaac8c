// =============================================================================
// four_state_tb.sv : no unknown top output after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_A     = 0.8889;
  localparam real PERIOD_B     = 1.3333;
  localparam real PERIOD_TRACE = 1.0;
  localparam real PERIOD_APB   = 10.0;
  localparam real POWER_ON_LOW = 100.0;
  localparam int  CORE_EDGES   = 3;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  FLITS        = 24;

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
  // Clocks and inputs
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

  initial begin
    apb_clk = 0;
    #0.7;
    forever begin
      #(PERIOD_APB / 2) apb_clk = 1;
      #(PERIOD_APB / 2) apb_clk = 0;
    end
  end

  // Every input has a level from time zero.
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
  // Output checks
  // ===========================================================================

  localparam int OUTPUTS = 9;

  bit     checking = 0;
  int     checked_cycles = 0;
  int     unknown[OUTPUTS];
  real    first_unknown[OUTPUTS];
  string  output_name[OUTPUTS];
  int     records_up = 0;
  int     records_down = 0;

  initial begin
    output_name[0] = "trace_up_valid";
    output_name[1] = "trace_down_valid";
    output_name[2] = "apb_ready";
    output_name[3] = "apb_slverr";
    output_name[4] = "scan_out";
    output_name[5] = "apb_rdata";
    output_name[6] = "trace_up_data";
    output_name[7] = "trace_down_data";
    output_name[8] = "trace data while valid";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i]       = 0;
      first_unknown[i] = 0.0;
    end
  end

  function automatic void seen(int index, logic unknown_now);
    if (unknown_now) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  // trace_clk is the fastest clock at the outputs, so every output is sampled
  // once in each of its cycles, 50 ps ahead of the rising edge.
  always @(negedge trace_clk) begin
    #(PERIOD_TRACE / 2 - 0.05);
    if (checking) begin
      checked_cycles++;
      seen(0, $isunknown(trace_up_valid));
      seen(1, $isunknown(trace_down_valid));
      seen(2, $isunknown(apb_ready));
      seen(3, $isunknown(apb_slverr));
      seen(4, $isunknown(scan_out));
      seen(5, $isunknown(apb_rdata));
      seen(6, $isunknown(trace_up_data));
      seen(7, $isunknown(trace_down_data));
      seen(8, (trace_up_valid === 1'b1 && $isunknown(trace_up_data)) ||
              (trace_down_valid === 1'b1 && $isunknown(trace_down_data)));
      if (trace_up_valid === 1'b1 && trace_up_ready)
        records_up++;
      if (trace_down_valid === 1'b1 && trace_down_ready)
        records_down++;
    end
  end

  // Ready follows a fixed pattern once traffic starts.
  bit [15:0] ready_pattern = 16'hB5A3;

  always @(posedge trace_clk) begin
    #0.1;
    if (checked_cycles > IDLE_CYCLES) begin
      ready_pattern    = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13]};
      trace_up_ready   = ready_pattern[0];
      trace_down_ready = ready_pattern[3];
    end
  end

  // ===========================================================================
  // core_clk at power-on
  // ===========================================================================

  // core_clk starts only once the power-on register in apb_clk has reached the
  // clk_a branch. The core reset synchronizer needs CORE_EDGES of its edges
  // before the pins rise. Only a rise from a known 0 counts, because a clock
  // that toggles between 0 and X still clocks every flop in simulation.
  bit      released        = 0;
  logic    core_clk_was    = 1'bx;
  realtime core_clk_first  = -1.0;
  realtime core_clk_rise   = -1.0;
  int      core_clk_rises  = 0;
  int      core_clk_faults = 0;

  always @(dut.core_clk) begin
    if (!released) begin
      if ($isunknown(dut.core_clk)) begin
        if (core_clk_rises > 0)
          core_clk_faults++;
      end else if (dut.core_clk && core_clk_was === 1'b0) begin
        if (core_clk_rises == 0)
          core_clk_first = $realtime;
        else if ($realtime - core_clk_rise < PERIOD_A - 0.001 || $realtime - core_clk_rise > PERIOD_A + 0.001)
          core_clk_faults++;
        core_clk_rise = $realtime;
        core_clk_rises++;
      end
      core_clk_was = dut.core_clk;
    end
  end

  // ===========================================================================
  // APB
  // ===========================================================================

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata);
    int waits;
    @(posedge apb_clk);
    #1;
    apb_sel    = 1;
    apb_enable = 0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = wdata;
    @(posedge apb_clk);
    #1;
    apb_enable = 1;
    waits = 0;
    while (apb_ready !== 1'b1 && waits < 60) begin
      @(posedge apb_clk);
      #1;
      waits++;
    end
    @(posedge apb_clk);
    #1;
    apb_sel    = 0;
    apb_enable = 0;
    apb_write  = 0;
  endtask

  // ===========================================================================
  // Flits
  // ===========================================================================

  function automatic bit [31:0] crc32(bit [1023:0] flit);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 124; i++) begin
      crc = crc ^ {24'd0, flit[8 * i +: 8]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // A new flit of seven 4-dword data packets from dword 1, then padding
  function automatic bit [1023:0] new_flit(bit [7:0] seq, bit [31:0] seed);
    bit [1023:0] flit;
    flit = '0;
    for (int d = 1; d < 31; d++)
      flit[32 * d +: 32] = seed * (d + 7) ^ {seq, 24'h5A5A5A};
    for (int p = 0; p < 7; p++)
      flit[32 * (1 + 4 * p) +: 32] = {8'h00, 8'h00, 2'b00, 6'd4, 1'b0, 3'(p), 4'd2 + 4'(p)};
    flit[32 * 29 +: 32] = 32'h0;
    flit[31:0]  = {8'h00, 8'h00, seq, 5'd1, 1'b0, 2'd1};
    flit[32 * 31 +: 32] = crc32(flit);
    return flit;
  endfunction

  bit [131:0] up_lanes[$];
  bit [131:0] down_lanes[$];

  initial begin
    bit [131:0] item;
    forever begin
      @(negedge clk_a);
      item = (up_lanes.size() > 0) ? up_lanes.pop_front() : 132'd0;
      up_lane_valid = item[131:128];
      up_lane_data  = item[127:0];
      item = (down_lanes.size() > 0) ? down_lanes.pop_front() : 132'd0;
      down_lane_valid = item[131:128];
      down_lane_data  = item[127:0];
    end
  end

  function automatic bit [127:0] lanes_of(bit [127:0] beat);
    bit [127:0] lanes;
    for (int i = 0; i < 16; i++)
      lanes[32 * (i % 4) + 8 * (i / 4) +: 8] = beat[8 * i +: 8];
    return lanes;
  endfunction

  task automatic push_flit(bit down, bit [1023:0] flit);
    for (int b = 0; b < 8; b++)
      if (down)
        down_lanes.push_back({4'hF, lanes_of(flit[128 * b +: 128])});
      else
        up_lanes.push_back({4'hF, lanes_of(flit[128 * b +: 128])});
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS  %s", what);
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endfunction

  initial begin
    // Resets asserted together for the shortest power-on. Every clock runs
    // from 0.7 ns, and the release stays clear of their edges.
    #(POWER_ON_LOW + 1.0);
    released    = 1;
    core_rst_n  = 1;
    trace_rst_n = 1;
    apb_rst_n   = 1;
    if (core_clk_rises > 0)
      $display("FIGURE power_on_core_clk_ns %0.3f", core_clk_first);
    check(core_clk_rises >= CORE_EDGES && core_clk_faults == 0,
          $sformatf("core_clk ran from clk_a before the resets were released: %0d rises, %0d unknown or off period",
                    core_clk_rises, core_clk_faults));
    repeat (3)
      @(posedge apb_clk);
    checking = 1;

    // Idle
    while (checked_cycles < IDLE_CYCLES)
      @(posedge trace_clk);

    // Traffic with every packet selected and ready toggling
    apb_access(1, 12'h100, 32'hF);
    apb_access(1, 12'h1C0, 32'h1);
    apb_access(1, 12'h1C4, 32'h1);
    apb_access(0, 12'h000, 32'h0);
    apb_access(0, 12'h104, 32'h0);
    apb_access(0, 12'hFF0, 32'h0);
    for (int k = 0; k < FLITS; k++) begin
      push_flit(0, new_flit(8'(k), 32'h1234_0000 + k));
      push_flit(1, new_flit(8'(k + 100), 32'h4321_0000 + k));
    end
    while (up_lanes.size() > 0)
      @(posedge clk_a);
    apb_access(0, 12'h400, 32'h0);
    apb_access(0, 12'h10C, 32'h0);
    repeat (400)
      @(posedge trace_clk);
    checking = 0;

    $display("INFO  %0d trace_clk cycles checked, %0d up and %0d down records taken", checked_cycles, records_up,
             records_down);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        check(1, $sformatf("%s known in every cycle after reset", output_name[i]));
      else
        check(0, $sformatf("%s unknown in %0d cycles after reset, first at %0.3f ns", output_name[i], unknown[i],
                           first_unknown[i]));
    end
    check(records_up > 0 && records_down > 0, "traffic reached both trace ports");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
