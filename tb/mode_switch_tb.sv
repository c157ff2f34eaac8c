// =============================================================================
// mode_switch_tb.sv : rate switch A to B to A, core_clk phases
// =============================================================================

`timescale 1ns/1fs

module mode_switch_tb;
`ifndef NETLIST
  import shispare_la_model_pkg::*;
`else
  localparam int UP   = 0;
  localparam int DOWN = 1;
`endif

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int  FLITS_PER_MODE  = 1000;
  localparam real PERIOD_A        = 0.8889;
  localparam real PERIOD_B        = 1.3333;
  localparam real PERIOD_TRACE    = 1.0;
  localparam real PERIOD_APB      = 10.0;
  localparam real SHORTEST_PHASE  = 0.4444;
  localparam int  WINDOW_MARGIN   = 8;
  localparam int  RESET_OFFSET    = 2000;
  localparam int  RESET_SETTLED   = 2300;
  localparam real RUN_LIMIT_NS    = 250000.0;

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
  // Clocks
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

  initial begin
    scan_clk         = 0;
    scan_en          = 0;
    test_mode        = 0;
    scan_in          = '0;
    trace_up_ready   = 1;
    trace_down_ready = 1;
    apb_addr         = '0;
    apb_sel          = 0;
    apb_enable       = 0;
    apb_write        = 0;
    apb_wdata        = '0;
    core_rst_n       = 0;
    trace_rst_n      = 0;
    apb_rst_n        = 0;
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int passed = 0;
  int failed = 0;
  int errors = 0;

  function automatic void note_error(string text);
    errors++;
    if (errors <= 20)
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
  // Phases at the rate mux output
  // ===========================================================================

`ifdef NETLIST
  wire mux_output = dut.\u_rate_mux.u_join .Y;
`else
  wire mux_output = dut.u_rate_mux.u_join.Y;
`endif

  real     shortest_high    = 1.0e9;
  real     shortest_low     = 1.0e9;
  realtime shortest_high_at = 0.0;
  realtime shortest_low_at  = 0.0;
  realtime last_edge        = -1.0;
  realtime last_rise        = -1.0;
  int      short_phases     = 0;
  int      unknown_levels   = 0;
  bit      powered          = 0;

  // Segments of the run
  localparam int POWER_ON = 0;
  localparam int STEADY_A = 1;
  localparam int SWITCH_1 = 2;
  localparam int STEADY_B = 3;
  localparam int SWITCH_2 = 4;
  localparam int SEGMENTS = 5;

  int      segment_highs[SEGMENTS];
  int      segment_lows[SEGMENTS];
  int      segment_shorts[SEGMENTS];
  real     segment_shortest_high[SEGMENTS];
  real     segment_shortest_low[SEGMENTS];
  real     segment_longest_low[SEGMENTS];
  real     segment_high_sum[SEGMENTS];
  realtime window_opened[SEGMENTS];
  realtime window_closed[SEGMENTS];

  // A switch window runs from the RATE write until WINDOW_MARGIN periods of
  // the new clock after RATE_STATUS shows the new branch alone, and a phase
  // that overlaps it in any part is counted in it. The power-on window opens
  // at time 0 and closes the same way after the first RATE_STATUS read.
  bit window_open     = 1;
  int window_segment  = POWER_ON;
  int steady_segment  = STEADY_A;
  bit phase_in_window = 1;

  function automatic string segment_name(int segment);
    case (segment)
      POWER_ON: return "power_on";
      STEADY_A: return "steady_a";
      SWITCH_1: return "switch1";
      STEADY_B: return "steady_b";
      default:  return "switch2";
    endcase
  endfunction

  function automatic void open_window(int segment);
    window_segment         = segment;
    window_open            = 1;
    phase_in_window        = 1;
    window_opened[segment] = $realtime;
  endfunction

  function automatic void close_window(int next_steady);
    window_open                   = 0;
    steady_segment                = next_steady;
    window_closed[window_segment] = $realtime;
  endfunction

  function automatic void record_phase(int segment, bit high, real phase);
    if (high) begin
      if (segment_highs[segment] == 0 || phase < segment_shortest_high[segment])
        segment_shortest_high[segment] = phase;
      segment_high_sum[segment] += phase;
      segment_highs[segment]++;
    end else begin
      if (segment_lows[segment] == 0 || phase < segment_shortest_low[segment])
        segment_shortest_low[segment] = phase;
      if (phase > segment_longest_low[segment])
        segment_longest_low[segment] = phase;
      segment_lows[segment]++;
    end
    if (phase < SHORTEST_PHASE)
      segment_shorts[segment]++;
  endfunction

  // Periods seen while the APB reset is watched
  bit  watching       = 0;
  int  watched_rises  = 0;
  real watched_short  = 1.0e9;
  real watched_long   = 0.0;

  always @(mux_output) begin
    real phase;
    int  segment;
    if (mux_output !== 1'b0 && mux_output !== 1'b1) begin
      if (powered)
        unknown_levels++;
      last_edge = -1.0;
      last_rise = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        phase   = $realtime - last_edge;
        segment = phase_in_window ? window_segment : steady_segment;
        record_phase(segment, mux_output == 1'b0, phase);
        if (mux_output == 1'b0 && phase < shortest_high) begin
          shortest_high    = phase;
          shortest_high_at = $realtime;
        end
        if (mux_output == 1'b1 && phase < shortest_low) begin
          shortest_low    = phase;
          shortest_low_at = $realtime;
        end
        if (phase < SHORTEST_PHASE) begin
          short_phases++;
          if (short_phases <= 10 && mux_output == 1'b0)
            $display("SHORT %0.3f ns: core_clk high phase of %0.1f ps in %s", $realtime, phase * 1000.0,
                     segment_name(segment));
          else if (short_phases <= 10)
            $display("SHORT %0.3f ns: core_clk low phase of %0.1f ps in %s", $realtime, phase * 1000.0,
                     segment_name(segment));
        end
      end
      last_edge       = $realtime;
      phase_in_window = window_open;
      if (mux_output == 1'b1) begin
        if (watching && last_rise >= 0.0) begin
          watched_rises++;
          if ($realtime - last_rise < watched_short)
            watched_short = $realtime - last_rise;
          if ($realtime - last_rise > watched_long)
            watched_long = $realtime - last_rise;
        end
        last_rise = $realtime;
      end
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  bit [131:0] up_lanes[$];
  bit [131:0] down_lanes[$];
  bit         lanes_on_b = 0;
  longint     lane_cycle = 0;
  event       lane_tick;

`ifndef NETLIST
  slice_model model;
  flit_stream stream[2];
`endif

  // Lanes change at the falling edge of the selected PLL clock, half a period
  // ahead of the edge that samples them.
  initial begin
    bit [131:0] up_item;
    bit [131:0] down_item;
    up_lane_data    = '0;
    up_lane_valid   = '0;
    down_lane_data  = '0;
    down_lane_valid = '0;
    forever begin
      if (lanes_on_b)
        @(negedge clk_b);
      else
        @(negedge clk_a);
      up_item   = '0;
      down_item = '0;
      if (up_lanes.size() > 0)
        up_item = up_lanes.pop_front();
      if (down_lanes.size() > 0)
        down_item = down_lanes.pop_front();
      up_lane_data    = up_item[127:0];
      up_lane_valid   = up_item[131:128];
      down_lane_data  = down_item[127:0];
      down_lane_valid = down_item[131:128];
`ifndef NETLIST
      if (model != null)
        model.cycle(up_item[127:0], up_item[131:128], down_item[127:0], down_item[131:128]);
`endif
      lane_cycle++;
      ->lane_tick;
    end
  end

  // Beat byte i travels as byte i/4 of lane i mod 4.
  function automatic bit [127:0] lanes_of(bit [127:0] beat);
    bit [127:0] lanes;
    for (int i = 0; i < 16; i++)
      lanes[32 * (i % 4) + 8 * (i / 4) +: 8] = beat[8 * i +: 8];
    return lanes;
  endfunction

  task automatic push_pair(bit [1023:0] up_flit, bit [1023:0] down_flit);
    for (int b = 0; b < 8; b++) begin
      up_lanes.push_back({4'hF, lanes_of(up_flit[128 * b +: 128])});
      down_lanes.push_back({4'hF, lanes_of(down_flit[128 * b +: 128])});
    end
  endtask

  // ===========================================================================
  // Trace ports
  // ===========================================================================

  bit [63:0] seen_up[$];
  bit [63:0] seen_down[$];

  // Sampled 50 ps ahead of the rising edge that transfers the record
  always @(negedge trace_clk) begin
    #(PERIOD_TRACE / 2 - 0.05);
    if (powered && ($isunknown(trace_up_valid) || $isunknown(trace_down_valid)))
      note_error("trace valid is unknown");
    if (trace_up_valid === 1'b1 && trace_up_ready) begin
      if ($isunknown(trace_up_data))
        note_error("trace_up_data is unknown while valid");
      seen_up.push_back(trace_up_data);
    end
    if (trace_down_valid === 1'b1 && trace_down_ready) begin
      if ($isunknown(trace_down_data))
        note_error("trace_down_data is unknown while valid");
      seen_down.push_back(trace_down_data);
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

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    int        waits;
    apb_access(1, address, data, unused, error, waits);
    if (error)
      note_error($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
`ifndef NETLIST
    model.reg_write(address, data);
`endif
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    int waits;
    apb_access(0, address, 0, data, error, waits);
    if (error)
      note_error($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      note_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value,
                           mask));
  endtask

  // ===========================================================================
  // Vectors
  // ===========================================================================

  // The RTL run writes every flit and the model's expectations to this file,
  // and the netlist run, where the model does not compile, reads them back.
  int    vector_file = 0;
  string vector_path;

  bit [63:0] expect_packets_up[$];
  bit [63:0] expect_packets_down[$];
  bit [63:0] expect_events_up[$];
  bit [63:0] expect_events_down[$];
  longint    counter_low[0:31];
  longint    counter_high[0:31];
  bit [11:0] register_address[$];
  bit [31:0] register_value[$];
  bit [31:0] register_mask[$];

`ifndef NETLIST

  // Generation from the model's flit streams
  bit [7:0] next_seq[2];
  int       returned_base[2][8];
  int       sent_history[2][$][8];
  longint   reset_early[2][16];
  longint   reset_late[2][16];
  bit       reset_in_segment = 0;
  int       credit_percent;

  // Both directions in step, each acking the other four flits behind and
  // returning the credits it was sent four flits earlier.
  task automatic next_pair(output bit [1023:0] up_flit, output bit [1023:0] down_flit);
    flit_t flit[2];
    for (int d = 0; d < 2; d++) begin
      int other;
      int snapshot[8];
      other = 1 - d;
      if (sent_history[other].size() >= 4) begin
        snapshot = sent_history[other][sent_history[other].size() - 4];
        for (int v = 0; v < 8; v++)
          if (snapshot[v] > returned_base[d][v]) begin
            stream[d].owe(v, snapshot[v] - returned_base[d][v]);
            returned_base[d][v] = snapshot[v];
          end
      end
      flit[d] = stream[d].build(FLIT_NEW, next_seq[d], next_seq[other] >= 4, next_seq[other] - 8'd4);
      next_seq[d]++;
    end
    for (int d = 0; d < 2; d++)
      sent_history[d].push_back(stream[d].data_sent);
    up_flit   = flit[UP];
    down_flit = flit[DOWN];
    if (vector_file != 0)
      $fdisplay(vector_file, "F %h %h", up_flit, down_flit);
  endtask

  function automatic void expect_register(bit [11:0] address, bit [31:0] mask);
    register_address.push_back(address);
    register_value.push_back(model.reg_value(address));
    register_mask.push_back(mask);
  endfunction

  // The model's view after the traffic so far
  task automatic load_expectations();
    model.settle();
    for (int i = expect_packets_up.size(); i < model.side[UP].packet_records.size(); i++) begin
      expect_packets_up.push_back(model.side[UP].packet_records[i]);
      if (vector_file != 0)
        $fdisplay(vector_file, "P 0 %h", model.side[UP].packet_records[i]);
    end
    for (int i = expect_packets_down.size(); i < model.side[DOWN].packet_records.size(); i++) begin
      expect_packets_down.push_back(model.side[DOWN].packet_records[i]);
      if (vector_file != 0)
        $fdisplay(vector_file, "P 1 %h", model.side[DOWN].packet_records[i]);
    end
    for (int i = expect_events_up.size(); i < model.side[UP].event_records.size(); i++) begin
      expect_events_up.push_back(model.side[UP].event_records[i]);
      if (vector_file != 0)
        $fdisplay(vector_file, "E 0 %h", model.side[UP].event_records[i]);
    end
    for (int i = expect_events_down.size(); i < model.side[DOWN].event_records.size(); i++) begin
      expect_events_down.push_back(model.side[DOWN].event_records[i]);
      if (vector_file != 0)
        $fdisplay(vector_file, "E 1 %h", model.side[DOWN].event_records[i]);
    end

    // The APB reset clears the counts, and events during it are lost, so that
    // segment's counts lie between the events after the release and those
    // after the assertion.
    for (int d = 0; d < 2; d++)
      for (int k = 0; k < 16; k++) begin
        counter_low[16 * d + k]  = model.side[d].count[k];
        counter_high[16 * d + k] = model.side[d].count[k];
        if (reset_in_segment) begin
          counter_low[16 * d + k]  = model.side[d].count[k] - reset_late[d][k];
          counter_high[16 * d + k] = model.side[d].count[k] - reset_early[d][k];
        end
        if (vector_file != 0)
          $fdisplay(vector_file, "C %0d %0d %0d", 16 * d + k, counter_low[16 * d + k], counter_high[16 * d + k]);
      end

    register_address.delete();
    register_value.delete();
    register_mask.delete();
    expect_register(12'h004, 32'h0000_0001);
    expect_register(12'h008, 32'h0000_0003);
    expect_register(12'h100, 32'h0000_000F);
    expect_register(12'h104, 32'h0000_00FF);
    expect_register(12'h10C, 32'h01FF_FFFF);
    expect_register(12'h110, 32'h01FF_FFFF);
    for (int v = 0; v < 16; v++)
      expect_register(12'h180 + 12'(4 * v), 32'h0000_00FF);
    if (vector_file != 0) begin
      foreach (register_address[i])
        $fdisplay(vector_file, "S %h %h %h", register_address[i], register_value[i], register_mask[i]);
      $fdisplay(vector_file, "X");
    end
  endtask

`else

  // Replay from the vector file
  task automatic read_line(output string line);
    int code;
    line = "";
    if (vector_file == 0 || $feof(vector_file)) begin
      note_error("the vector file ended early");
      return;
    end
    code = $fgets(line, vector_file);
  endtask

  task automatic next_pair(output bit [1023:0] up_flit, output bit [1023:0] down_flit);
    string line;
    up_flit   = '0;
    down_flit = '0;
    read_line(line);
    if ($sscanf(line, "F %h %h", up_flit, down_flit) != 2)
      note_error({"expected a flit line in the vector file, found: ", line});
  endtask

  task automatic load_expectations();
    string     line;
    int        direction;
    int        index;
    bit [63:0] record;
    longint    low;
    longint    high;
    bit [11:0] address;
    bit [31:0] value;
    bit [31:0] mask;
    register_address.delete();
    register_value.delete();
    register_mask.delete();
    forever begin
      read_line(line);
      if (line.len() == 0 || line.substr(0, 0) == "X")
        break;
      if ($sscanf(line, "P %d %h", direction, record) == 2) begin
        if (direction == UP)
          expect_packets_up.push_back(record);
        else
          expect_packets_down.push_back(record);
      end else if ($sscanf(line, "E %d %h", direction, record) == 2) begin
        if (direction == UP)
          expect_events_up.push_back(record);
        else
          expect_events_down.push_back(record);
      end else if ($sscanf(line, "C %d %d %d", index, low, high) == 3) begin
        counter_low[index]  = low;
        counter_high[index] = high;
      end else if ($sscanf(line, "S %h %h %h", address, value, mask) == 3) begin
        register_address.push_back(address);
        register_value.push_back(value);
        register_mask.push_back(mask);
      end else begin
        note_error({"unreadable line in the vector file: ", line});
        break;
      end
    end
  endtask

`endif

  // ===========================================================================
  // Steps
  // ===========================================================================

  task automatic run_traffic(int pairs);
    bit [1023:0] up_flit;
    bit [1023:0] down_flit;
    for (int k = 0; k < pairs; k++) begin
      next_pair(up_flit, down_flit);
      push_pair(up_flit, down_flit);
      while (up_lanes.size() > 64)
        @(lane_tick);
    end
  endtask

  // Lanes idle, pipelines drained, trace ports quiet, counters synchronized
  task automatic settle();
    int quiet;
    while (up_lanes.size() > 0 || down_lanes.size() > 0)
      @(lane_tick);
    repeat (120)
      @(lane_tick);
    quiet = 0;
    while (quiet < 40) begin
      @(posedge trace_clk);
      if (trace_up_valid === 1'b1 || trace_down_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
    repeat (6)
      @(posedge apb_clk);
  endtask

  // Queues are copied here rather than passed, because Icarus crashes on the
  // size of a queue that is an argument of an automatic task.
  bit [63:0] seen[$];
  bit [63:0] packets[$];
  bit [63:0] events[$];

  task compare_records(int direction);
    string side;
    int    packet_count;
    int    event_count;
    int    packet_wrong;
    int    event_wrong;
    if (direction == UP) begin
      side    = "up";
      seen    = seen_up;
      packets = expect_packets_up;
      events  = expect_events_up;
    end else begin
      side    = "down";
      seen    = seen_down;
      packets = expect_packets_down;
      events  = expect_events_down;
    end
    packet_count = 0;
    event_count  = 0;
    packet_wrong = 0;
    event_wrong  = 0;
    for (int i = 0; i < seen.size(); i++) begin
      bit [63:0] record;
      record = seen[i];
      if (record[63:62] == 2'b00) begin
        if (packet_count >= packets.size() || record !== packets[packet_count]) begin
          packet_wrong++;
          if (packet_wrong == 1)
            note_error($sformatf("%s packet record %0d is %016h, expected %016h", side, packet_count, record,
                                 packet_count < packets.size() ? packets[packet_count] : 64'h0));
        end
        packet_count++;
      end else begin
        if (event_count >= events.size() || record !== events[event_count]) begin
          event_wrong++;
          if (event_wrong == 1)
            note_error($sformatf("%s record %016h is no expected event record", side, record));
        end
        event_count++;
      end
    end
    if (packet_count != packets.size())
      note_error($sformatf("%s: %0d packet records seen, %0d expected", side, packet_count, packets.size()));
    if (event_count != events.size())
      note_error($sformatf("%s: %0d event records seen, %0d expected", side, event_count, events.size()));
  endtask

  task automatic check_traffic(string tag);
    bit [31:0] value;
    int        earlier;
    earlier = errors;
    settle();
    load_expectations();
    compare_records(UP);
    compare_records(DOWN);
    for (int i = 0; i < 32; i++) begin
      reg_read(12'h400 + 12'(4 * i), value);
      if (value < counter_low[i] || value > counter_high[i])
        note_error($sformatf("%s counter %0d is %0d, expected %0d to %0d", i < 16 ? "up" : "down", i % 16, value,
                             counter_low[i], counter_high[i]));
    end
    foreach (register_address[i])
      expect_read(register_address[i], register_value[i], register_mask[i], "state");
    $display("INFO  %s: %0d up and %0d down records, %0d data errors", tag, seen_up.size(), seen_down.size(),
             errors - earlier);
    check(errors == earlier && seen_up.size() > 0 && seen_down.size() > 0,
          $sformatf("%s: %0d flits each way, records, counters and state as the model", tag, FLITS_PER_MODE));
  endtask

  task automatic clear_counters();
    reg_write(12'h00C, 32'h1);
    repeat (2)
      @(posedge apb_clk);
  endtask

  task automatic switch_rate(bit to_b, string tag);
    bit [31:0] value;
    bit [1:0]  wanted;
    int        reads;
    int        segment;
    realtime   started;
    real       new_period;
    settle();
    wanted     = to_b ? 2'b10 : 2'b01;
    new_period = to_b ? PERIOD_B : PERIOD_A;
    segment    = to_b ? SWITCH_1 : SWITCH_2;
    started    = $realtime;
    open_window(segment);
    reg_write(12'h004, {31'd0, to_b});
    reads = 0;
    do begin
      reg_read(12'h008, value);
      reads++;
    end while (value[1:0] != wanted && reads < 40);
    lanes_on_b = to_b;
    check(value[1:0] == wanted, $sformatf("%s: RATE_STATUS shows the %s branch alone after %0.1f ns", tag,
                                          to_b ? "clk_b" : "clk_a", $realtime - started));
    #(WINDOW_MARGIN * new_period);
    close_window(to_b ? STEADY_B : STEADY_A);

    // The incoming branch waits for two of its own edges after the outgoing
    // one is off, so core_clk rests low for more than one new period.
    check(segment_longest_low[segment] > new_period,
          $sformatf("%s: core_clk low for %0.1f ps during the changeover, more than one new period", tag,
                    segment_longest_low[segment] * 1000.0));
  endtask

  // An APB reset alone in mid-traffic must neither stop nor switch core_clk.
  task automatic apb_reset_in_traffic(longint start);
    int low_outputs;
    int kept_errors;
    while (lane_cycle < start + RESET_OFFSET)
      @(lane_tick);
`ifndef NETLIST
    model.settle();
    for (int d = 0; d < 2; d++)
      reset_early[d] = model.side[d].count;
`endif
    @(posedge apb_clk);
    #2;
    watched_rises = 0;
    watched_short = 1.0e9;
    watched_long  = 0.0;
    watching      = 1;
    apb_rst_n     = 0;
    low_outputs   = 0;
    repeat (12) begin
      @(negedge apb_clk);
      if (apb_ready === 1'b0 && apb_slverr === 1'b0 && apb_rdata === 32'd0)
        low_outputs++;
    end
    @(posedge apb_clk);
    #2;
    apb_rst_n = 1;
    repeat (20)
      @(posedge apb_clk);
    watching = 0;
    $display("INFO  APB reset: %0d core_clk periods watched, %0.1f to %0.1f ps", watched_rises,
             watched_short * 1000.0, watched_long * 1000.0);
    check(watched_rises > 200 && watched_short > 0.98 * PERIOD_B && watched_long < 1.02 * PERIOD_B,
          "APB reset in mode B: core_clk kept running from clk_b");

    kept_errors = errors;
    expect_read(12'h004, 32'h1, 32'h1, "RATE after the APB reset");
    expect_read(12'h008, 32'h2, 32'h3, "RATE_STATUS after the APB reset");
    expect_read(12'h100, 32'hF, 32'hF, "CONTROL after the APB reset");
    check(errors == kept_errors && low_outputs == 12, "APB reset in mode B: APB outputs low, RATE and CONTROL kept");

    while (lane_cycle < start + RESET_SETTLED)
      @(lane_tick);
`ifndef NETLIST
    model.settle();
    for (int d = 0; d < 2; d++)
      reset_late[d] = model.side[d].count;
    reset_in_segment = 1;
`endif
  endtask

  // ===========================================================================
  // Set-up
  // ===========================================================================

  task automatic power_on();
    repeat (12)
      @(posedge apb_clk);
    #3;
    core_rst_n  = 1;
    trace_rst_n = 1;
    apb_rst_n   = 1;
    repeat (8)
      @(posedge apb_clk);
    powered = 1;
  endtask

  // Entries 0 to 2 select data type 3, VC 5 and credit returns.
  task automatic configure();
    reg_write(12'h100, 32'hF);
    for (int d = 0; d < 2; d++) begin
      bit [11:0] base;
      base = (d == UP) ? 12'h200 : 12'h300;
      reg_write(base + 12'h00, 32'h03);
      reg_write(base + 12'h08, 32'h0F);
      reg_write(base + 12'h10, 32'h50);
      reg_write(base + 12'h18, 32'h70);
      reg_write(base + 12'h20, 32'h01);
      reg_write(base + 12'h28, 32'h0F);
      reg_write((d == UP) ? 12'h1C0 : 12'h1C4, 32'h7);
      for (int v = 0; v < 8; v++)
        reg_write(((d == UP) ? 12'h140 : 12'h160) + 12'(4 * v), 32'd255);
    end
    reg_write(12'h108, 32'h3);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string corner;
  real   held_low[2];
  real   distortion_mean[2];
  real   distortion_worst[2];

  // Rounded to 1 fs, so that a distortion of zero does not print as -0.000
  function automatic real picoseconds(real nanoseconds);
    return $floor(nanoseconds * 1.0e6 + 0.5) / 1000.0;
  endfunction

  function automatic string phase_text(int count, real phase);
    if (count == 0)
      return "none";
    return $sformatf("%0.2f", phase * 1000.0);
  endfunction

  function automatic string segment_fields(int segment);
    return $sformatf(" %s_high_ps %s %s_low_ps %s", segment_name(segment),
                     phase_text(segment_highs[segment], segment_shortest_high[segment]), segment_name(segment),
                     phase_text(segment_lows[segment], segment_shortest_low[segment]));
  endfunction

  function automatic string held_fields(int n);
    return $sformatf(" switch%0d_held_low_ns %0.3f switch%0d_held_low_clk_a %0.2f switch%0d_held_low_clk_b %0.2f",
                     n + 1, held_low[n], n + 1, held_low[n] / PERIOD_A, n + 1, held_low[n] / PERIOD_B);
  endfunction

  task automatic finish_run();
    string summary;

    $display("FIGURE shortest_high_phase_ps %0.2f at %0.3f ns", shortest_high * 1000.0, shortest_high_at);
    $display("FIGURE shortest_low_phase_ps %0.2f at %0.3f ns", shortest_low * 1000.0, shortest_low_at);
    $display("FIGURE data_errors %0d", errors);

    // Phases by segment
    for (int s = 0; s < SEGMENTS; s++) begin
      if (s == STEADY_A || s == STEADY_B)
        $display("INFO  %s: %0d high and %0d low phases, %0d under %0.1f ps", segment_name(s), segment_highs[s],
                 segment_lows[s], segment_shorts[s], SHORTEST_PHASE * 1000.0);
      else
        $display("INFO  %s: %0d high and %0d low phases, %0d under %0.1f ps, window %0.3f to %0.3f ns",
                 segment_name(s), segment_highs[s], segment_lows[s], segment_shorts[s], SHORTEST_PHASE * 1000.0,
                 window_opened[s], window_closed[s]);
      $display("FIGURE %s_shortest_high_ps %s", segment_name(s), phase_text(segment_highs[s],
                                                                            segment_shortest_high[s]));
      $display("FIGURE %s_shortest_low_ps %s", segment_name(s), phase_text(segment_lows[s], segment_shortest_low[s]));
    end

    // Time held low at each switch
    for (int n = 0; n < 2; n++) begin
      held_low[n] = segment_longest_low[n == 0 ? SWITCH_1 : SWITCH_2];
      $display("FIGURE switch%0d_held_low_ns %0.3f", n + 1, held_low[n]);
      $display("FIGURE switch%0d_held_low_clk_a_cycles %0.2f", n + 1, held_low[n] / PERIOD_A);
      $display("FIGURE switch%0d_held_low_clk_b_cycles %0.2f", n + 1, held_low[n] / PERIOD_B);
    end

    // Duty-cycle distortion is taken against half the period driven on the
    // PLL pin (444.45 ps and 666.65 ps), not against the limit, so that it
    // shows the port buffer and rate mux alone.
    for (int m = 0; m < 2; m++) begin
      int  s;
      real half;
      real mean_high;
      s         = (m == 0) ? STEADY_A : STEADY_B;
      half      = (m == 0) ? PERIOD_A / 2 : PERIOD_B / 2;
      mean_high = (segment_highs[s] > 0) ? segment_high_sum[s] / segment_highs[s] : half;
      distortion_mean[m]  = mean_high - half;
      distortion_worst[m] = (segment_highs[s] > 0) ? segment_shortest_high[s] - half : 0.0;
      $display("FIGURE %s_mean_high_ps %0.3f", segment_name(s), picoseconds(mean_high));
      $display("FIGURE %s_duty_distortion_mean_ps %0.3f", segment_name(s), picoseconds(distortion_mean[m]));
      $display("FIGURE %s_duty_distortion_worst_ps %0.3f", segment_name(s), picoseconds(distortion_worst[m]));
    end

    check(shortest_high >= SHORTEST_PHASE && unknown_levels == 0,
          $sformatf("shortest core_clk high phase %0.2f ps, at least %0.1f ps", shortest_high * 1000.0,
                    SHORTEST_PHASE * 1000.0));
    check(shortest_low >= SHORTEST_PHASE && unknown_levels == 0,
          $sformatf("shortest core_clk low phase %0.2f ps, at least %0.1f ps", shortest_low * 1000.0,
                    SHORTEST_PHASE * 1000.0));
    if (unknown_levels > 0)
      $display("INFO  core_clk was unknown %0d times after power-on", unknown_levels);

    // Summary line
    summary = $sformatf("SWITCH %s errors %0d", corner, errors);
    summary = {summary, segment_fields(STEADY_A), segment_fields(STEADY_B)};
    summary = {summary, segment_fields(SWITCH_1), held_fields(0)};
    summary = {summary, segment_fields(SWITCH_2), held_fields(1)};
    summary = {summary, $sformatf(" duty_a_mean_ps %0.3f duty_a_worst_ps %0.3f", picoseconds(distortion_mean[0]),
                                  picoseconds(distortion_worst[0]))};
    summary = {summary, $sformatf(" checks %0d/%0d %s", passed, passed + failed, failed == 0 ? "PASS" : "FAIL")};
    $display("%s", summary);

    $display("%0d passed, %0d failed", passed, failed);
    if (vector_file != 0)
      $fclose(vector_file);
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    check(0, "run finished within its time limit");
    finish_run();
  end

  // The APB reset runs beside the traffic in a process of its own.
  bit     reset_requested = 0;
  longint reset_start     = 0;

  initial begin
    forever begin
      wait (reset_requested == 1);
      apb_reset_in_traffic(reset_start);
      reset_requested = 0;
    end
  end

  initial begin
`ifndef NETLIST
    if (!$value$plusargs("corner=%s", corner))
      corner = "RTL";
    model        = new();
    stream[UP]   = new(32'h5157_0001);
    stream[DOWN] = new(32'h5157_0002);

    // By default every credit owed is returned at the next packet start, so
    // that no VC runs dry over 3,000 flits and the run carries no credit
    // event. +credit_percent=N returns credits at N% of packet starts
    // instead, which runs VCs dry and raises overruns.
    if (!$value$plusargs("credit_percent=%d", credit_percent))
      credit_percent = 100;
    stream[UP].credit_percent   = credit_percent;
    stream[DOWN].credit_percent = credit_percent;
    $display("INFO  credit returns at %0d%% of packet starts", credit_percent);
    next_seq[UP]   = 0;
    next_seq[DOWN] = 0;
    foreach (returned_base[d, v])
      returned_base[d][v] = 0;
    if ($value$plusargs("vectors=%s", vector_path))
      vector_file = $fopen(vector_path, "w");
`else
    if (!$value$plusargs("corner=%s", corner))
      corner = "netlist";
    if ($value$plusargs("vectors=%s", vector_path))
      vector_file = $fopen(vector_path, "r");
    if (vector_file == 0) begin
      check(0, "vector file of the RTL run opened");
      finish_run();
    end
`endif

    // Power-on in mode A
    power_on();
    expect_read(12'h004, 32'h0, 32'h1, "RATE after power-on");
    expect_read(12'h008, 32'h1, 32'h3, "RATE_STATUS after power-on");
    check(errors == 0, "power-on: RATE 0 and the clk_a branch alone enabled");
    #(WINDOW_MARGIN * PERIOD_A);
    close_window(STEADY_A);
    configure();

    // Mode A
    clear_counters();
    run_traffic(FLITS_PER_MODE);
    check_traffic("mode A");

    // Mode B, with an APB reset in mid-traffic
    switch_rate(1, "switch A to B");
    clear_counters();
    reset_start     = lane_cycle;
    reset_requested = 1;
    run_traffic(FLITS_PER_MODE);
    wait (reset_requested == 0);
    check_traffic("mode B");
`ifndef NETLIST
    reset_in_segment = 0;
`endif

    // Mode A again
    switch_rate(0, "switch B to A");
    clear_counters();
    run_traffic(FLITS_PER_MODE);
    check_traffic("mode A again");

    finish_run();
  end

endmodule

`ifdef NETLIST

// =============================================================================
// Netlist-only models
// =============================================================================

// The macros keep the clock-to-output delay of their Liberty views, 218 ps
// unless the netlist sets it from the SDF, because a read that changed at the
// clock edge would race the capture flops.
module fakeram_256x128 #(
  parameter real READ_DELAY_PS = 218.0
) (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];
  logic [127:0] read_word;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      read_word <= memory[addr_in];
    end
  end

  assign #(READ_DELAY_PS / 1000.0) rd_out = read_word;

endmodule

module fakeram7_128x64 #(
  parameter real READ_DELAY_PS = 218.0
) (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];
  logic [63:0] read_word;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      read_word <= memory[addr_in];
    end
  end

  assign #(READ_DELAY_PS / 1000.0) rd_out = read_word;

endmodule

module fakeregfile_128x64 #(
  parameter real READ_DELAY_PS = 218.0
) (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [0:127];
  logic [63:0] read_word;

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      read_word <= memory[raddr_in];
  end

  assign #(READ_DELAY_PS / 1000.0) rdata_out = read_word;

endmodule

`endif
