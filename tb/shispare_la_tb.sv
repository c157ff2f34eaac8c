// =============================================================================
// shispare_la_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module shispare_la_tb;
  import shispare_la_model_pkg::*;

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

  realtime period_a     = 0.8889;
  realtime period_b     = 1.3333;
  realtime period_trace = 1.0;
  realtime period_apb   = 10.0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_a = value;
  end

  initial begin
    clk_a = 0;
    #0.2;
    forever begin
      #(period_a / 2) clk_a = 1;
      #(period_a - period_a / 2) clk_a = 0;
    end
  end

  initial begin
    clk_b = 0;
    #0.3;
    forever begin
      #(period_b / 2) clk_b = 1;
      #(period_b - period_b / 2) clk_b = 0;
    end
  end

  initial begin
    trace_clk = 0;
    #0.05;
    forever begin
      #(period_trace / 2) trace_clk = 1;
      #(period_trace / 2) trace_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #0.7;
    forever begin
      #(period_apb / 2) apb_clk = 1;
      #(period_apb / 2) apb_clk = 0;
    end
  end

  // Scan stays idle
  initial begin
    scan_clk  = 0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = '0;
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  slice_model model;
  slice_model guesses[8];
  bit         guessing;
  longint     guess_start;
  flit_stream stream[2];
  prng        rng;

  string  test_name;
  int     errors;
  string  first_error;
  longint lane_cycle;
  bit     lanes_on_b;
  bit     model_blind;

  bit [7:0] next_seq[2];
  flit_t    sent[2][256];

  lane_queues lanes;

  bit [63:0] observed[2][$];
  int        checked_packets[2];
  int        checked_events[2];
  int        ready_mode[2];
  longint    trace_cycle;
  longint    trace_reset_cycle;
  longint    core_reset_trace_cycle;
  int        trace_rst_n_low;
  int        core_rst_n_low;
  prng       ready_rng;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 40)
      $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #400us;
    fail("watchdog: the test did not finish in 400 us");
    finish();
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  initial begin
    up_lane_data    = '0;
    up_lane_valid   = '0;
    down_lane_data  = '0;
    down_lane_valid = '0;
    lane_cycle      = 0;
    lanes_on_b      = 0;
    model_blind     = 0;
    guessing        = 0;
    lanes           = new();
  end

  // Lanes change a little after the selected PLL clock edge, as a PHY on core_clk would drive them.
  initial begin
    #1;
    forever begin
      bit [127:0] up_data;
      bit [3:0]   up_valid;
      bit [127:0] down_data;
      bit [3:0]   down_valid;
      if (lanes_on_b)
        @(posedge clk_b);
      else
        @(posedge clk_a);
      #0.1;
      lanes.pop(UP, up_data, up_valid);
      lanes.pop(DOWN, down_data, down_valid);
      up_lane_data    = up_data;
      up_lane_valid   = up_valid;
      down_lane_data  = down_data;
      down_lane_valid = down_valid;
      if (!model_blind && model != null)
        model.cycle(up_data, up_valid, down_data, down_valid);
      if (guessing)
        for (int h = 0; h < 8; h++)
          if (lane_cycle >= guess_start + h)
            guesses[h].cycle(up_data, up_valid, down_data, down_valid);
      lane_cycle++;
    end
  end

  task automatic wait_lanes();
    while (lanes.size(UP) > 0 || lanes.size(DOWN) > 0)
      @(posedge clk_a);
    repeat (4)
      @(posedge clk_a);
  endtask

  task automatic core_cycles(int count);
    longint stop;
    stop = lane_cycle + count;
    while (lane_cycle < stop)
      @(posedge clk_a);
  endtask

  // ===========================================================================
  // Flits
  // ===========================================================================

  function automatic flit_t new_flit(int d, bit ack_valid = 0, bit [7:0] ack_seq = 0);
    flit_t flit;
    flit = stream[d].build(FLIT_NEW, next_seq[d], ack_valid, ack_seq);
    sent[d][next_seq[d]] = flit;
    next_seq[d]++;
    return flit;
  endfunction

  function automatic flit_t idle_flit(int d, bit ack_valid = 0, bit [7:0] ack_seq = 0);
    return stream[d].build(FLIT_IDLE, 8'd0, ack_valid, ack_seq);
  endfunction

  function automatic flit_t replay_flit(int d, bit [7:0] seq, bit ack_valid = 0, bit [7:0] ack_seq = 0);
    return restamp(sent[d][seq], FLIT_REPLAY, ack_valid, ack_seq);
  endfunction

  // One payload bit flipped after the CRC was computed
  function automatic flit_t damaged(flit_t flit, int bit_number = 300);
    flit[bit_number] = ~flit[bit_number];
    return flit;
  endfunction

  // A good flit with one payload bit changed
  function automatic flit_t altered(flit_t flit, int bit_number = 500);
    flit[bit_number] = ~flit[bit_number];
    return seal(flit);
  endfunction

  // A new flit of the stream with a chosen sequence number
  function automatic flit_t numbered_flit(int d, bit [7:0] seq);
    next_seq[d] = seq;
    return new_flit(d);
  endfunction

  // Random payload dwords, header and CRC left to the caller
  function automatic flit_t random_payload();
    flit_t flit;
    flit = '0;
    for (int i = 1; i < 31; i++)
      flit[32*i +: 32] = rng.next();
    return flit;
  endfunction

  function automatic flit_t finished(flit_t flit, int flit_type, bit [7:0] seq, bit [4:0] offset);
    flit[31:0] = flit_header(flit_type, seq, 0, 8'd0, offset);
    return seal(flit);
  endfunction

  function automatic bit [63:0] packet_record(bit replay, int entry, bit [7:0] seq, bit [4:0] offset,
                                              dword_t payload, dword_t header);
    return {2'b00, replay, entry[3:0], seq, offset, payload[11:0], header};
  endfunction

  // ===========================================================================
  // Trace ports
  // ===========================================================================

  // The ports hold whatever the flops start with until the power-on reset has reached them, so
  // nothing is judged or taken before then.
  bit ports_reset;

  initial begin
    ports_reset      = 0;
    trace_up_ready   = 1;
    trace_down_ready = 1;
    ready_mode[UP]   = READY_HIGH;
    ready_mode[DOWN] = READY_HIGH;
    trace_cycle      = 0;
    trace_reset_cycle = -1000;
    core_reset_trace_cycle = -1000;
    trace_rst_n_low = 0;
    core_rst_n_low = 0;
    checked_packets[UP] = 0;
    checked_packets[DOWN] = 0;
    checked_events[UP] = 0;
    checked_events[DOWN] = 0;
    ready_rng = new(32'h0BAD_CAFE);
  end

  function automatic bit next_ready(int d, bit now);
    case (ready_mode[d])
      READY_LOW:    return 0;
      READY_HIGH:   return 1;
      READY_TOGGLE: return !now;
      default:      return ready_rng.chance(50);
    endcase
  endfunction

  // Ready is driven just after the rising edge and acts in that same cycle.
  always @(posedge trace_clk) begin
    trace_cycle++;
    trace_rst_n_low = trace_rst_n ? 0 : trace_rst_n_low + 1;
    core_rst_n_low  = core_rst_n ? 0 : core_rst_n_low + 1;
    if (!trace_rst_n)
      trace_reset_cycle = trace_cycle;
    if (!core_rst_n)
      core_reset_trace_cycle = trace_cycle;
    #0.1;
    trace_up_ready   = next_ready(UP, trace_up_ready);
    trace_down_ready = next_ready(DOWN, trace_down_ready);
  end

  // Port values are sampled at the falling edge, ahead of the rising edge that transfers them.
  bit        held_valid[2];
  bit [63:0] held_data[2];
  bit        shown[2];
  bit        idle_known[2];

  always @(negedge trace_clk) begin
    if (trace_rst_n_low >= 4)
      ports_reset = 1;
    if (ports_reset) begin
      check_port(UP, trace_up_valid, trace_up_ready, trace_up_data);
      check_port(DOWN, trace_down_valid, trace_down_ready, trace_down_data);
    end
  end

  function automatic void check_port(int d, logic valid, logic ready, logic [63:0] data);
    string name;
    name = (d == UP) ? "trace_up" : "trace_down";
    if (trace_cycle > 20 && $isunknown(valid))
      fail($sformatf("%s_valid is unknown", name));

    // No record while either side is in reset
    if (trace_rst_n_low >= 4 && valid)
      fail($sformatf("%s_valid high while trace_rst_n is asserted", name));
    if (core_rst_n_low >= 6 && valid)
      fail($sformatf("%s_valid high while core_rst_n is asserted", name));
    if (trace_rst_n && trace_cycle - trace_reset_cycle <= 2 && valid)
      fail($sformatf("%s_valid high in the first cycles after trace reset", name));

    // Valid and data hold until taken
    if (held_valid[d] && trace_rst_n && core_rst_n && trace_cycle - trace_reset_cycle > 2 &&
        trace_cycle - core_reset_trace_cycle > 6) begin
      if (!valid)
        fail($sformatf("%s_valid fell before the record was taken", name));
      else if (data != held_data[d])
        fail($sformatf("%s_data changed from %016h to %016h before it was taken", name, held_data[d], data));
    end

    // Data is zero from reset to the first record and holds while valid is low
    if (!trace_rst_n || !core_rst_n)
      shown[d] = 0;
    if (trace_cycle > 20 && $isunknown(data))
      fail($sformatf("%s_data is unknown", name));
    if (!valid && trace_rst_n && core_rst_n && trace_cycle - trace_reset_cycle > 2 &&
        trace_cycle - core_reset_trace_cycle > 6) begin
      if (!shown[d] && data != '0)
        fail($sformatf("%s_data is %016h before the first record after reset", name, data));
      else if (shown[d] && idle_known[d] && data != held_data[d])
        fail($sformatf("%s_data changed from %016h to %016h while valid is low", name, held_data[d], data));
    end
    if (valid)
      shown[d] = 1;
    idle_known[d] = trace_cycle > 20;

    held_valid[d] = valid && !ready;
    held_data[d]  = data;
    if (valid && ready)
      observed[d].push_back(data);
  endfunction

  // ===========================================================================
  // APB
  // ===========================================================================

  initial begin
    apb_addr   = '0;
    apb_sel    = 0;
    apb_enable = 0;
    apb_write  = 0;
    apb_wdata  = '0;
  end

  bit apb_busy;

  // One process performs every transfer, so that the bench calls stay small.
  bit        request_write;
  bit [11:0] request_address;
  bit [31:0] request_wdata;
  bit [31:0] response_rdata;
  bit        response_error;
  int        response_waits;

  localparam int EXPECT_NOTHING = 0;
  localparam int EXPECT_DONE    = 1;
  localparam int EXPECT_SLVERR  = 2;
  localparam int EXPECT_VALUE   = 3;

  int        request_expect;
  bit [31:0] request_value;
  bit [31:0] request_care;
  string     request_what;

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error, output int waits, input int expect_kind = EXPECT_NOTHING,
                            input bit [31:0] value = 0, input bit [31:0] care = 0, input string what = "");
    while (apb_busy)
      @(posedge apb_clk);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_expect  = expect_kind;
    request_value   = value;
    request_care    = care;
    request_what    = what;
    apb_busy = 1;
    wait (apb_busy == 0);
    rdata = response_rdata;
    error = response_error;
    waits = response_waits;
  endtask

  initial begin
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    int        waits;
    #0.5;
    forever begin
      wait (apb_busy == 1);
      write   = request_write;
      address = request_address;
      wdata   = request_wdata;
      apb_transfer(write, address, wdata, rdata, error, waits);
      judge_access(write, address, wdata, rdata, error, waits);
      response_rdata = rdata;
      response_error = error;
      response_waits = waits;
      apb_busy = 0;
    end
  end

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, output int waits);
    @(posedge apb_clk);
    #1;
    apb_sel    = 1;
    apb_enable = 0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = write ? wdata : 32'hDEAD_BEEF;
    @(posedge apb_clk);
    #1;
    apb_enable = 1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_ready === 1'b1)
        break;
      if (apb_ready !== 1'b0)
        fail($sformatf("apb_ready unknown in an access to 0x%03h", address));
      waits++;
      if (waits > 60) begin
        fail($sformatf("APB access to 0x%03h did not complete in 60 cycles", address));
        break;
      end
    end
    rdata = apb_rdata;
    error = apb_slverr;
    if (apb_slverr === 1'b1 && apb_rdata !== 32'd0)
      fail($sformatf("apb_rdata is 0x%08h with PSLVERR at 0x%03h, not 0", apb_rdata, address));
    if ($isunknown(apb_slverr))
      fail($sformatf("apb_slverr unknown at the end of an access to 0x%03h", address));
    if (!write && !error && $isunknown(apb_rdata))
      fail($sformatf("apb_rdata unknown in a read of 0x%03h", address));
    @(posedge apb_clk);
    #1;
    apb_sel    = 0;
    apb_enable = 0;
    apb_write  = 0;
  endtask

  function automatic bit is_core_register(bit [11:0] address);
    return address >= 12'h100 && address < 12'h400;
  endfunction

  function automatic void judge_access(bit write, bit [11:0] address, bit [31:0] wdata, bit [31:0] rdata,
                                       bit error, int waits);
    string what;
    what = request_what;
    case (request_expect)
      EXPECT_DONE, EXPECT_VALUE: begin
        if (error)
          fail($sformatf("%s %s of 0x%03h ended with PSLVERR", what, write ? "write" : "read", address));
        if (!is_core_register(address) && waits != 0)
          fail($sformatf("APB-domain register 0x%03h took %0d wait states, not zero", address, waits));
        if (is_core_register(address) && waits == 0)
          fail($sformatf("core register 0x%03h completed with no wait state", address));
        if (request_expect == EXPECT_VALUE && (rdata & request_care) != (request_value & request_care))
          fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, rdata,
                         request_value, request_care));
      end
      EXPECT_SLVERR: begin
        if (!error)
          fail($sformatf("%s: %s of 0x%03h gave no PSLVERR", what, write ? "write" : "read", address));
        if (waits != 0)
          fail($sformatf("%s: PSLVERR of 0x%03h came after %0d wait states, not zero", what, address, waits));
      end
      default: ;
    endcase
  endfunction

  // Register access that must succeed, with the wait states the register map gives
  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit to_model = 1);
    bit [31:0] unused;
    bit        error;
    int        waits;
    apb_access(1, address, data, unused, error, waits, EXPECT_DONE);
    if (to_model)
      model_write(address, data);
  endtask

  function automatic void model_write(bit [11:0] address, bit [31:0] data);
    model.reg_write(address, data);
    if (guessing)
      foreach (guesses[h])
        guesses[h].reg_write(address, data);
  endfunction

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    int waits;
    apb_access(0, address, 0, data, error, waits, EXPECT_DONE);
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, string what, bit [31:0] care = 32'hFFFF_FFFF);
    bit [31:0] data;
    bit        error;
    int        waits;
    apb_access(0, address, 0, data, error, waits, EXPECT_VALUE, expected, care, what);
  endtask

  task automatic expect_slverr(bit [11:0] address, bit write, string what);
    bit [31:0] data;
    bit        error;
    int        waits;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, waits, EXPECT_SLVERR, 0, 0, what);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_on();
    core_rst_n  = 0;
    trace_rst_n = 0;
    apb_rst_n   = 0;
    repeat (12)
      @(posedge apb_clk);
    #3;
    core_rst_n  = 1;
    trace_rst_n = 1;
    apb_rst_n   = 1;
    repeat (4)
      @(posedge apb_clk);
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  task automatic set_filter(int d, int entry, bit [63:0] match, bit [63:0] mask);
    bit [11:0] base;
    base = (d == UP ? 12'h200 : 12'h300) + 12'(16 * entry);
    reg_write(base + 12'h0, match[31:0]);
    reg_write(base + 12'h4, match[63:32]);
    reg_write(base + 12'h8, mask[31:0]);
    reg_write(base + 12'hC, mask[63:32]);
  endtask

  task automatic set_limits(int d, int value);
    for (int v = 0; v < 8; v++)
      reg_write((d == UP ? 12'h140 : 12'h160) + 12'(4 * v), value);
  endtask

  // A share of the packets: data type 3, VC 5, credit returns, and payload bit 0 set
  task automatic usual_filters();
    for (int d = 0; d < 2; d++) begin
      set_filter(d, 0, 64'h3, 64'hF);
      set_filter(d, 1, 64'h50, 64'h70);
      set_filter(d, 2, 64'h1, 64'hF);
      set_filter(d, 3, 64'h1_0000_0000, 64'h3_0000_0000);
      reg_write(d == UP ? 12'h1C0 : 12'h1C4, 32'hB);
    end
  endtask

  task automatic all_filters();
    for (int d = 0; d < 2; d++) begin
      set_filter(d, 2, 64'h0, 64'h0);
      reg_write(d == UP ? 12'h1C0 : 12'h1C4, 32'h04);
    end
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Lanes idle, pipeline empty, trace drained, counters synchronized
  task automatic settle_body();
    int quiet;
    wait_lanes();
    core_cycles(80);
    quiet = 0;
    while (quiet < 40) begin
      @(posedge trace_clk);
      if ((trace_up_valid && ready_mode[UP] != READY_LOW) || (trace_down_valid && ready_mode[DOWN] != READY_LOW))
        quiet = 0;
      else
        quiet++;
    end
    repeat (6)
      @(posedge apb_clk);
    model.settle();
  endtask

  function automatic string direction_name(int d);
    return (d == UP) ? "up" : "down";
  endfunction

  // Packet records and event records are compared as two streams, since their order is free.
  function automatic void check_records_body(string tag, slice_model reference);
    for (int d = 0; d < 2; d++) begin
      bit [63:0] packets[$];
      bit [63:0] events[$];
      foreach (observed[d][i]) begin
        if (observed[d][i][63:62] == 2'b00)
          packets.push_back(observed[d][i]);
        else if (observed[d][i][63:62] == 2'b01)
          events.push_back(observed[d][i]);
        else
          fail($sformatf("%s: %s record %016h has an unknown tag", tag, direction_name(d), observed[d][i]));
      end
      if (packets.size() != reference.side[d].packet_records.size())
        fail($sformatf("%s: %s packet records %0d, expected %0d", tag, direction_name(d), packets.size(),
                       reference.side[d].packet_records.size()));
      foreach (packets[i])
        if (i < reference.side[d].packet_records.size() && packets[i] != reference.side[d].packet_records[i]) begin
          fail($sformatf("%s: %s packet record %0d is %016h, expected %016h", tag, direction_name(d), i, packets[i],
                         reference.side[d].packet_records[i]));
          break;
        end
      if (events.size() != reference.side[d].event_records.size())
        fail($sformatf("%s: %s event records %0d, expected %0d", tag, direction_name(d), events.size(),
                       reference.side[d].event_records.size()));
      foreach (events[i])
        if (i < reference.side[d].event_records.size() && events[i] != reference.side[d].event_records[i]) begin
          fail($sformatf("%s: %s event record %0d is %016h, expected %016h", tag, direction_name(d), i, events[i],
                         reference.side[d].event_records[i]));
          break;
        end
    end
  endfunction

  string counter_names[16] = '{"good flits", "CRC failures", "lane errors", "alignment losses", "sequence errors",
                               "replay flits", "replay mismatches", "acks out of window", "tap losses",
                               "window overruns", "packets", "malformed packets", "credit overruns",
                               "credit over-returns", "records written", "records dropped"};

  task automatic read_counters_body(output bit [31:0] counts[2][16]);
    for (int d = 0; d < 2; d++)
      for (int k = 0; k < 16; k++)
        reg_read((d == UP ? 12'h400 : 12'h440) + 12'(4 * k), counts[d][k]);
  endtask

  task automatic check_counters_body(string tag, slice_model reference, bit skip_records);
    bit [31:0] counts[2][16];
    read_counters_body(counts);
    for (int d = 0; d < 2; d++)
      for (int k = 0; k < 16; k++) begin
        if (skip_records && k >= CNT_WRITTEN)
          continue;
        if (counts[d][k] != reference.side[d].count[k][31:0])
          fail($sformatf("%s: %s counter %0d (%s) is %0d, expected %0d", tag, direction_name(d), k, counter_names[k],
                         counts[d][k], reference.side[d].count[k]));
      end
  endtask

  task automatic check_state_body(string tag, slice_model reference);
    expect_read(12'h104, reference.reg_value(12'h104), {tag, " STATUS"}, 32'hFF);
    for (int d = 0; d < 2; d++) begin
      bit [11:0] address;
      address = (d == UP) ? 12'h10C : 12'h110;
      if (reference.side[d].pointers_known)
        expect_read(address, reference.reg_value(address), {tag, " ", direction_name(d), " SEQ"}, 32'h01FF_FFFF);
      else
        expect_read(address, reference.reg_value(address), {tag, " ", direction_name(d), " SEQ"}, 32'h0100_0000);
      for (int v = 0; v < 8; v++) begin
        address = (d == UP ? 12'h180 : 12'h1A0) + 12'(4 * v);
        expect_read(address, reference.reg_value(address), $sformatf("%s %s credit available VC %0d", tag,
                    direction_name(d), v), 32'hFF);
      end
    end
  endtask

  // Checks worked out by hand from the specification, beside the model
  function automatic void expect_change(string tag, bit [31:0] counts_before[2][16], bit [31:0] counts_after[2][16],
                                        int d, int k, int change);
    if (counts_after[d][k] - counts_before[d][k] != 32'(change))
      fail($sformatf("%s: %s counter %0d (%s) rose by %0d, expected %0d", tag, direction_name(d), k, counter_names[k],
                     counts_after[d][k] - counts_before[d][k], change));
  endfunction

  function automatic void expect_packets(string tag, int d, int from, bit [63:0] expected[$]);
    bit [63:0] seen[$];
    for (int i = from; i < observed[d].size(); i++)
      if (observed[d][i][63:62] == 2'b00)
        seen.push_back(observed[d][i]);
    if (seen.size() != expected.size())
      fail($sformatf("%s: %s gave %0d packet records, expected %0d", tag, direction_name(d), seen.size(),
                     expected.size()));
    foreach (expected[i])
      if (i < seen.size() && seen[i] != expected[i])
        fail($sformatf("%s: %s packet record %0d is %016h, expected %016h", tag, direction_name(d), i, seen[i],
                       expected[i]));
  endfunction

  function automatic bit [11:0] seq_register(int d);
    return (d == UP) ? 12'h10C : 12'h110;
  endfunction

  function automatic bit [11:0] available_register(int d, int vc);
    return (d == UP ? 12'h180 : 12'h1A0) + 12'(4 * vc);
  endfunction

  // ===========================================================================
  // Check and traffic services
  // ===========================================================================

  // Each long step runs in a process of its own and the tests only ask for it, which keeps the
  // generated code small.
  localparam int SERVICE_SETTLE         = 0;
  localparam int SERVICE_RECORDS        = 1;
  localparam int SERVICE_COUNTERS       = 2;
  localparam int SERVICE_STATE          = 3;
  localparam int SERVICE_ALL            = 4;
  localparam int SERVICE_READ_COUNTERS  = 5;

  bit         service_busy;
  int         service_command;
  string      service_tag;
  slice_model service_model;
  bit         service_skip;
  bit [31:0]  counter_values[2][16];

  task automatic call_service(int command, string tag, slice_model reference, bit skip);
    while (service_busy)
      @(posedge apb_clk);
    service_command = command;
    service_tag     = tag;
    service_model   = (reference == null) ? model : reference;
    service_skip    = skip;
    service_busy    = 1;
    wait (service_busy == 0);
  endtask

  initial begin
    service_busy = 0;
    forever begin
      wait (service_busy == 1);
      case (service_command)
        SERVICE_SETTLE:   settle_body();
        SERVICE_RECORDS:  check_records_body(service_tag, service_model);
        SERVICE_COUNTERS: check_counters_body(service_tag, service_model, service_skip);
        SERVICE_STATE:    check_state_body(service_tag, service_model);
        SERVICE_ALL: begin
          settle_body();
          check_records_body(service_tag, service_model);
          check_counters_body(service_tag, service_model, 0);
          check_state_body(service_tag, service_model);
        end
        default:          read_counters_body(counter_values);
      endcase
      service_busy = 0;
    end
  end

  task automatic settle();
    call_service(SERVICE_SETTLE, "", null, 0);
  endtask

  task automatic check_records(string tag, slice_model reference = null);
    call_service(SERVICE_RECORDS, tag, reference, 0);
  endtask

  task automatic check_counters(string tag, slice_model reference = null, bit skip_records = 0);
    call_service(SERVICE_COUNTERS, tag, reference, skip_records);
  endtask

  task automatic check_state(string tag, slice_model reference = null);
    call_service(SERVICE_STATE, tag, reference, 0);
  endtask

  task automatic check_all(string tag);
    call_service(SERVICE_ALL, tag, null, 0);
  endtask

  task automatic read_counters(output bit [31:0] counts[2][16]);
    call_service(SERVICE_READ_COUNTERS, "", null, 0);
    counts = counter_values;
  endtask

  // Traffic
  bit traffic_busy;
  int traffic_flits;
  bit traffic_acks;
  bit traffic_credits;

  task automatic lockstep_traffic(int flits, bit with_acks = 1, bit with_credits = 1);
    while (traffic_busy)
      @(posedge clk_a);
    traffic_flits   = flits;
    traffic_acks    = with_acks;
    traffic_credits = with_credits;
    traffic_busy    = 1;
    wait (traffic_busy == 0);
  endtask

  initial begin
    traffic_busy = 0;
    forever begin
      wait (traffic_busy == 1);
      lockstep_body(traffic_flits, traffic_acks, traffic_credits);
      traffic_busy = 0;
    end
  end

  // Directed cases, in two processes of their own for the same reason. Every case but the reset
  // overlap starts from a core reset.
  localparam int CASE_CREDIT_PAIRS           = 0;
  localparam int CASE_ACK_AFTER_RESET        = 1;
  localparam int CASE_FAILURE_BEFORE_SYNC    = 2;
  localparam int CASE_REPLAY_BEHIND_ADOPTION = 3;
  localparam int CASE_COPY_THEN_LOSS         = 4;
  localparam int CASE_REPLAY_AFTER_LOSS      = 5;
  localparam int CASE_HEADER_AT_END          = 6;
  localparam int CASE_LOST_REPLAY            = 7;
  localparam int CASE_OVERLAP                = 8;

  bit tracker_case_busy;
  bit stream_case_busy;
  int case_number;
  int case_argument;

  task automatic run_case(int number, int argument = 0);
    case_number   = number;
    case_argument = argument;
    if (number < CASE_HEADER_AT_END) begin
      tracker_case_busy = 1;
      wait (tracker_case_busy == 0);
    end else begin
      stream_case_busy = 1;
      wait (stream_case_busy == 0);
    end
  endtask

  initial begin
    tracker_case_busy = 0;
    forever begin
      wait (tracker_case_busy == 1);
      restart_core(case_number == CASE_CREDIT_PAIRS ? 1 : 255);
      case (case_number)
        CASE_CREDIT_PAIRS:           credit_pairs();
        CASE_ACK_AFTER_RESET:        case_ack_after_reset(case_argument);
        CASE_FAILURE_BEFORE_SYNC:    case_failure_before_sync(case_argument);
        CASE_REPLAY_BEHIND_ADOPTION: case_replay_behind_adoption(case_argument);
        CASE_COPY_THEN_LOSS:         case_copy_then_loss(case_argument);
        default:                     case_replay_after_loss(case_argument);
      endcase
      tracker_case_busy = 0;
    end
  end

  initial begin
    stream_case_busy = 0;
    forever begin
      wait (stream_case_busy == 1);
      case (case_number)
        CASE_HEADER_AT_END: begin
          restart_core();
          case_header_at_end(case_argument);
        end
        CASE_LOST_REPLAY: begin
          restart_core();
          case_lost_replay(case_argument);
        end
        default: overlapped_resets(case_argument);
      endcase
      stream_case_busy = 0;
    end
  end

  // ===========================================================================
  // Common set-up
  // ===========================================================================

  // The entry count is a parameter of the design, so it is found from the first unmapped entry.
  int filter_entries;

  task automatic find_filter_entries();
    bit [31:0] value;
    bit        error;
    int        waits;
    filter_entries = 12;
    for (int e = 4; e <= 12; e++) begin
      apb_access(0, 12'h200 + 12'(16 * e), 0, value, error, waits);
      if (error) begin
        filter_entries = e;
        break;
      end
    end
    $display("filter entries: %0d", filter_entries);
  endtask

  task automatic start(bit [31:0] seed);
    filter_entries = 8;
    model = new();
    stream[UP]   = new(seed ^ 32'h0000_1111);
    stream[DOWN] = new(seed ^ 32'h2222_0000);
    rng = new(seed ^ 32'h5A5A_0F0F);
    next_seq[UP]   = 0;
    next_seq[DOWN] = 0;
    power_on();
    // Wait for the rate mux to enable the clk_a branch.
    repeat (4)
      @(posedge apb_clk);
    find_filter_entries();
    model.side[UP].entries   = filter_entries;
    model.side[DOWN].entries = filter_entries;
  endtask

  task automatic standard_setup(bit [31:0] control = 32'hF, int limit = 255);
    reg_write(12'h100, control);
    usual_filters();
    set_limits(UP, limit);
    set_limits(DOWN, limit);
    reg_write(12'h108, 32'h3);
  endtask

  // Both directions in step, each acking the other lagging by four, with credits returned four flits late
  int returned_base[2][8];
  int sent_history[2][$][8];

  task automatic lockstep_body(int flits, bit with_acks, bit with_credits);
    for (int k = 0; k < flits; k++) begin
      flit_t flit[2];
      for (int d = 0; d < 2; d++) begin
        int other;
        int snapshot[8];
        other = 1 - d;
        if (with_credits && sent_history[other].size() >= 4) begin
          snapshot = sent_history[other][sent_history[other].size() - 4];
          for (int v = 0; v < 8; v++)
            if (snapshot[v] > returned_base[d][v]) begin
              stream[d].owe(v, snapshot[v] - returned_base[d][v]);
              returned_base[d][v] = snapshot[v];
            end
        end
        flit[d] = new_flit(d, with_acks && next_seq[1 - d] >= 4, next_seq[1 - d] - 8'd4);
      end
      for (int d = 0; d < 2; d++)
        sent_history[d].push_back(stream[d].data_sent);
      lanes.push_flit(UP, flit[UP]);
      lanes.push_flit(DOWN, flit[DOWN]);
      while (lanes.size(UP) > 64)
        @(posedge clk_a);
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    bit [31:0] good_start[2];
    bit [31:0] good_end[2];
    longint    cycle_start[2];
    longint    cycle_end[2];
    real       worst;

    start(32'h0001);
    stream[UP].pad_percent   = 5;
    stream[DOWN].pad_percent = 5;
    standard_setup();

    fork
      lockstep_traffic(320);
      begin
        core_cycles(600);
        for (int d = 0; d < 2; d++) begin
          reg_read(d == UP ? 12'h400 : 12'h440, good_start[d]);
          cycle_start[d] = lane_cycle;
        end
        core_cycles(1600);
        for (int d = 0; d < 2; d++) begin
          reg_read(d == UP ? 12'h400 : 12'h440, good_end[d]);
          cycle_end[d] = lane_cycle;
        end
      end
    join
    check_all("workload");

    // Throughput over the steady window
    worst = 0.0;
    for (int d = 0; d < 2; d++) begin
      real ratio;
      if (good_end[d] == good_start[d]) begin
        fail($sformatf("no %s flit completed in the throughput window", direction_name(d)));
        continue;
      end
      ratio = real'(cycle_end[d] - cycle_start[d]) / real'(good_end[d] - good_start[d]);
      if (ratio > worst)
        worst = ratio;
    end
    // One flit of counter resolution in about 200 is 0.04 cycles, so one decimal is printed.
    $display("FIGURE cycles_per_flit %0.1f", worst);
    if (worst > 8.1)
      fail($sformatf("%0.3f core cycles per flit, above one flit in 8 cycles", worst));
  endtask

  // ---------------------------------------------------------------------------
  // replay
  // ---------------------------------------------------------------------------

  task automatic send_up(flit_t flit, int gap = 0);
    lanes.push_flit(UP, flit);
    lanes.push_gap(UP, gap);
    lanes.even_up();
  endtask

  task automatic send_down(flit_t flit, int gap = 0);
    lanes.push_flit(DOWN, flit);
    lanes.push_gap(DOWN, gap);
    lanes.even_up();
  endtask

  task automatic send(int d, flit_t flit, int gap = 0);
    lanes.push_flit(d, flit);
    lanes.push_gap(d, gap);
    lanes.even_up();
  endtask

  task automatic test_replay();
    flit_t flit;

    start(32'h0002);
    standard_setup();

    // Originals
    for (int k = 0; k < 10; k++)
      send_up(new_flit(UP));
    lanes.push_gap(UP, 48);
    lanes.even_up();

    // Clean replay
    for (int s = 5; s <= 7; s++)
      send_up(replay_flit(UP, 8'(s), 1, 8'(s)));
    lanes.push_gap(UP, 48);
    lanes.even_up();

    // One flipped payload bit
    send_up(altered(replay_flit(UP, 8'd6)), 48);

    // Credit return inside a replayed flit
    wait_lanes();
    reg_write(12'h168, 32'd20);
    reg_write(12'h108, 32'h2);
    stream[DOWN].data_vc      = 2;
    stream[DOWN].fixed_length = 8;
    send_down(new_flit(DOWN), 48);
    send_down(new_flit(DOWN), 48);
    stream[UP].owe(2, 4);
    stream[UP].credit_percent = 100;
    send_up(new_flit(UP), 48);
    stream[UP].credit_percent = 30;
    send_up(replay_flit(UP, 8'd10), 48);
    check_all("replay credit");

    // Two replays after a tap CRC failure
    send_up(damaged(new_flit(UP)), 48);
    send_up(new_flit(UP));
    send_up(new_flit(UP), 48);
    for (int s = 11; s <= 13; s++)
      send_up(replay_flit(UP, 8'(s)));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    send_up(replay_flit(UP, 8'd12), 48);
    send_up(new_flit(UP));
    send_up(new_flit(UP), 48);
    check_all("second replay");

    // Replay after the ack retired it
    send_down(idle_flit(DOWN, 1, 8'd15), 48);
    send_up(replay_flit(UP, 8'd14), 48);

    // Header at dword 30 replayed with its payload flit, then that payload flit lost at the tap
    stream[UP].header_at_end = 1;
    send_up(new_flit(UP));
    stream[UP].header_at_end = 0;
    stream[UP].fixed_length = 21;
    send_up(new_flit(UP), 48);
    send_up(replay_flit(UP, 8'd16));
    send_up(replay_flit(UP, 8'd17), 48);
    send_up(replay_flit(UP, 8'd16));
    send_up(damaged(replay_flit(UP, 8'd17)), 48);
    send_up(new_flit(UP));
    send_up(new_flit(UP), 48);
    stream[UP].fixed_length = 0;
    check_all("replay");

    for (int d = 0; d < 2; d++) begin
      run_case(CASE_HEADER_AT_END, d);
      run_case(CASE_LOST_REPLAY, d);
    end
  endtask

  // A header at dword 30 of flit 0x10 completed by flit 0x11, then 0x11 replayed
  task automatic case_header_at_end(int d);
    string     tag;
    int        from;
    flit_t     first;
    flit_t     second;
    dword_t    header;
    dword_t    payload;
    bit [63:0] expected[$];
    tag = {direction_name(d), " header at dword 30"};
    header = packet_header(2, 0, 2, 0, 8'h5A);
    first  = random_payload();
    first[32*30 +: 32] = header;
    first  = finished(first, FLIT_NEW, 8'h10, 5'd30);
    second = random_payload();
    payload = get_dword(second, 1);
    second[32*2 +: 32] &= 32'hFFFF_FFF0;
    second = finished(second, FLIT_NEW, 8'h11, 5'd0);

    from = observed[d].size();
    send(d, first);
    send(d, second, 48);
    send(d, restamp(second, FLIT_REPLAY, 0, 8'd0), 48);
    check_all(tag);
    expected = '{packet_record(0, 2, 8'h10, 5'd30, payload, header),
                 packet_record(1, 2, 8'h10, 5'd30, payload, header)};
    expect_packets(tag, d, from, expected);
    expect_read(available_register(d, 0), 32'd254, {tag, " VC 0 available"}, 32'hFF);
  endtask

  // Flit 20 ends inside a packet and 21 with a header at dword 30. After a replay of 20 the
  // replay of 21 is lost at the tap, and new flit 22 completes the packet of 21.
  task automatic case_lost_replay(int d);
    string     tag;
    int        from;
    flit_t     flit[3];
    dword_t    header[4];
    bit [63:0] expected[$];
    tag = {direction_name(d), " lost replay"};
    header[0] = packet_header(2, 1, 40, 0, 8'hA5);
    header[1] = packet_header(3, 2, 19, 0, 8'hA5);
    header[2] = packet_header(4, 3, 2, 0, 8'hA5);
    header[3] = packet_header(5, 4, 3, 0, 8'hA5);
    foreach (flit[i])
      flit[i] = random_payload();
    flit[0][32*1 +: 32]  = header[0];
    flit[1][32*11 +: 32] = header[1];
    flit[1][32*30 +: 32] = header[2];
    flit[2][32*2 +: 32]  = header[3];
    flit[2][32*5 +: 32] &= 32'hFFFF_FFF0;
    flit[0] = finished(flit[0], FLIT_NEW, 8'd20, 5'd1);
    flit[1] = finished(flit[1], FLIT_NEW, 8'd21, 5'd11);
    flit[2] = finished(flit[2], FLIT_NEW, 8'd22, 5'd2);

    from = observed[d].size();
    send(d, flit[0]);
    send(d, flit[1], 48);
    send(d, restamp(flit[0], FLIT_REPLAY, 0, 8'd0));
    send(d, damaged(restamp(flit[1], FLIT_REPLAY, 0, 8'd0)), 48);
    send(d, flit[2], 48);
    check_all(tag);
    expected = '{packet_record(0, 2, 8'd20, 5'd1, get_dword(flit[0], 2), header[0]),
                 packet_record(0, 2, 8'd21, 5'd11, get_dword(flit[1], 12), header[1]),
                 packet_record(1, 2, 8'd20, 5'd1, get_dword(flit[0], 2), header[0]),
                 packet_record(0, 2, 8'd21, 5'd30, get_dword(flit[2], 1), header[2]),
                 packet_record(0, 2, 8'd22, 5'd2, get_dword(flit[2], 3), header[3])};
    expect_packets(tag, d, from, expected);
    for (int v = 0; v < 8; v++)
      expect_read(available_register(d, v), (v >= 1 && v <= 4) ? 32'd254 : 32'd255,
                  $sformatf("%s VC %0d available", tag, v), 32'hFF);
  endtask

  // ---------------------------------------------------------------------------
  // taploss
  // ---------------------------------------------------------------------------

  task automatic test_taploss();
    start(32'h0003);
    standard_setup();
    reg_write(12'h16C, 32'd8);
    reg_write(12'h108, 32'h2);

    // CRC failure and replay before the first adoption, with the aligner locked on idle flits
    send_up(idle_flit(UP));
    send_up(idle_flit(UP));
    send_up(damaged(idle_flit(UP)), 48);
    sent[UP][8'd40] = stream[UP].build(FLIT_NEW, 8'd40, 0, 0);
    send_up(replay_flit(UP, 8'd40), 48);

    lockstep_traffic(6, 0, 0);
    lanes.push_gap(UP, 48);
    lanes.even_up();

    // Tap-only CRC error: the receiver took flit 6, so its ack comes and no replay
    stream[UP].owe(3, 5);
    stream[UP].credit_percent = 100;
    send_up(damaged(new_flit(UP)));
    stream[UP].credit_percent = 30;
    send_up(new_flit(UP));
    send_up(new_flit(UP), 48);
    send_down(idle_flit(DOWN, 1, 8'd6), 48);
    send_up(new_flit(UP));
    send_up(new_flit(UP), 48);
    send_up(replay_flit(UP, 8'd5), 48);
    check_all("tap loss");

    // Credit checkers stay suspended, so consuming past zero flags nothing
    stream[DOWN].data_vc      = 3;
    stream[DOWN].fixed_length = 4;
    for (int k = 0; k < 4; k++)
      send_down(new_flit(DOWN));
    lanes.push_gap(DOWN, 48);
    lanes.even_up();
    check_all("suspended");

    // Ordinary retry
    send_up(damaged(new_flit(UP)));
    send_up(new_flit(UP));
    send_up(new_flit(UP), 48);
    for (int s = 11; s <= 13; s++)
      send_up(replay_flit(UP, 8'(s)));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    send_down(idle_flit(DOWN, 1, 8'd13), 48);
    send_up(new_flit(UP), 48);
    check_all("retry");

    // First good copy, then an ack of a flit the tap dropped
    send_up(damaged(new_flit(UP)));
    send_up(new_flit(UP), 48);
    send_up(replay_flit(UP, 8'd15), 48);
    send_down(idle_flit(DOWN, 1, 8'd16), 48);
    send_up(new_flit(UP));
    send_up(new_flit(UP), 48);
    check_all("copy then ack");

    // Reload, then one packet past the limit on each direction
    reg_write(12'h100, 32'h3);
    reg_write(12'h108, 32'h3);
    check_all("reload");
    for (int k = 0; k < 4; k++)
      send_down(new_flit(DOWN));
    lanes.push_gap(DOWN, 48);
    lanes.even_up();
    check_all("taploss");

    // Core reset while both trackers hold a tap failure
    lanes.push_flit(UP, damaged(new_flit(UP)));
    lanes.push_flit(DOWN, damaged(new_flit(DOWN)));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();
    check_state("tap failures pending");
    expect_read(12'h104, 32'h30, "STATUS with both tap failures pending", 32'h30);
    run_case(CASE_CREDIT_PAIRS);

    // Tracker cases from reset, each direction in turn
    for (int d = 0; d < 2; d++)
      for (int number = CASE_ACK_AFTER_RESET; number <= CASE_REPLAY_AFTER_LOSS; number++)
        run_case(number, d);
  endtask

  // Two packets of one beat on one VC, with one credit and then with none
  task automatic credit_pairs();
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];

    // A flit of padding first, so that no packet of the stream is left open
    reg_write(12'h100, 32'h0);
    for (int d = 0; d < 2; d++) begin
      stream[d].pad_percent    = 100;
      stream[d].credit_percent = 0;
      stream[d].data_vc        = -1;
      stream[d].fixed_length   = 0;
      lanes.push_flit(d, new_flit(d));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();
    read_counters(counts_before);

    // Fifteen packets of two dwords in each flit, all on the flit's VC
    for (int d = 0; d < 2; d++) begin
      stream[d].pad_percent  = 0;
      stream[d].fixed_length = 2;
    end
    for (int v = 0; v < 8; v++) begin
      stream[UP].data_vc   = v;
      stream[DOWN].data_vc = 7 - v;
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all("credit pairs");
    read_counters(counts_after);
    for (int d = 0; d < 2; d++) begin
      expect_change("credit pairs", counts_before, counts_after, d, CNT_PACKETS, 120);
      expect_change("credit pairs", counts_before, counts_after, d, CNT_CREDIT_OVER, 112);
      for (int v = 0; v < 8; v++)
        expect_read(available_register(d, v), 32'h0, "credit pairs available", 32'hFF);
    end

    // Returns past the limit, two of them in one beat, and returns meeting consumes on one VC
    counts_before = counts_after;
    for (int v = 0; v < 8; v++) begin
      for (int d = 0; d < 2; d++) begin
        stream[d].credit_percent = 50;
        stream[d].data_vc        = v;
        stream[d].owe(v, 60);
      end
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all("credit returns");
    read_counters(counts_after);
    for (int d = 0; d < 2; d++)
      if (counts_after[d][CNT_OVER_RETURN] == counts_before[d][CNT_OVER_RETURN])
        fail($sformatf("credit returns: no over-return on %s", direction_name(d)));

    // Credit returns stay off from here on, since every case starts from reset.
    for (int d = 0; d < 2; d++) begin
      stream[d].fixed_length   = 0;
      stream[d].data_vc        = -1;
      stream[d].pad_percent    = 10;
      stream[d].credit_percent = 0;
    end
  endtask

  // Ack 0 straight after reset
  task automatic case_ack_after_reset(int d);
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    int        other;
    other = 1 - d;
    tag   = {direction_name(d), " ack before sync"};
    read_counters(counts_before);
    send(other, idle_flit(other, 1, 8'd0), 48);
    check_all(tag);
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_ACK_WINDOW, 0);
    expect_read(12'h104, 32'h0, {tag, " STATUS"}, 32'h14 << d);
  endtask

  // CRC failure, replay 0 and ack 0 before sync
  task automatic case_failure_before_sync(int d);
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    int        other;
    flit_t     zero;
    other = 1 - d;
    tag   = {direction_name(d), " failure before sync"};
    zero = numbered_flit(d, 8'd0);
    read_counters(counts_before);
    send(d, idle_flit(d));
    send(d, idle_flit(d));
    send(d, damaged(zero));
    send(d, replay_flit(d, 8'd0), 48);
    send(other, idle_flit(other, 1, 8'd0), 48);
    check_all(tag);
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_CRC, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_REPLAY, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_TAP_LOSS, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_ACK_WINDOW, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_SEQ, 0);
    expect_read(12'h104, 32'h0, {tag, " STATUS"}, 32'h14 << d);
  endtask

  // A replay behind the adopted flit, dropped without an event
  task automatic case_replay_behind_adoption(int d);
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    flit_t     zero;
    flit_t     one;
    tag  = {direction_name(d), " replay behind adoption"};
    zero = numbered_flit(d, 8'd0);
    one  = numbered_flit(d, 8'd1);
    read_counters(counts_before);
    send(d, idle_flit(d));
    send(d, idle_flit(d));
    send(d, damaged(zero));
    send(d, replay_flit(d, 8'd0), 48);
    send(d, one, 48);
    send(d, replay_flit(d, 8'd0), 48);
    check_all(tag);
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_CRC, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_REPLAY, 2);
    expect_change(tag, counts_before, counts_after, d, CNT_SEQ, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_MISMATCH, 0);
    expect_read(12'h104, 32'h04 << d, {tag, " STATUS"}, 32'h14 << d);
    expect_read(seq_register(d), 32'h0001_0102, {tag, " SEQ"}, 32'h01FF_FFFF);
  endtask

  // The tap loses flit 1 and drops flit 2. The ack of 0 retires 0, the first copy of 1 is stored,
  // and the ack of 2 shows the loss.
  task automatic case_copy_then_loss(int d);
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    int        other;
    flit_t     flit[5];
    other = 1 - d;
    tag   = {direction_name(d), " first copy then loss"};
    for (int s = 0; s < 5; s++)
      flit[s] = numbered_flit(d, 8'(s));
    read_counters(counts_before);
    send(d, idle_flit(d));
    send(d, flit[0]);
    send(d, damaged(flit[1]));
    send(d, flit[2], 48);
    send(other, idle_flit(other, 1, 8'd0), 48);
    send(d, replay_flit(d, 8'd1), 48);
    send(other, idle_flit(other, 1, 8'd2), 48);
    send(d, flit[3]);
    send(d, flit[4], 48);
    check_all(tag);
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_TAP_LOSS, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_ACK_WINDOW, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_SEQ, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_REPLAY, 1);
    expect_read(12'h104, 32'h04 << d, {tag, " STATUS"}, 32'h14 << d);
    expect_read(seq_register(d), 32'h0004_0305, {tag, " SEQ"}, 32'h01FF_FFFF);
  endtask

  // A tap loss clears the slots, so a changed replay of 0 is not compared
  task automatic case_replay_after_loss(int d);
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    int        other;
    int        from;
    flit_t     zero;
    flit_t     one;
    bit [63:0] none[$];
    other = 1 - d;
    tag   = {direction_name(d), " replay after loss"};
    zero = numbered_flit(d, 8'd0);
    one  = numbered_flit(d, 8'd1);
    read_counters(counts_before);
    send(d, idle_flit(d));
    send(d, zero);
    send(d, damaged(one), 48);
    send(other, idle_flit(other, 1, 8'd1), 48);
    send(d, one, 48);
    settle();
    from = observed[d].size();
    send(d, altered(replay_flit(d, 8'd0)), 48);
    check_all(tag);
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_TAP_LOSS, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_MISMATCH, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_SEQ, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_REPLAY, 1);
    expect_packets(tag, d, from, none);
    expect_read(seq_register(d), 32'h0001_0102, {tag, " SEQ"}, 32'h01FF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // window
  // ---------------------------------------------------------------------------

  task automatic test_window();
    start(32'h0004);
    standard_setup();

    // Acks before sync, and behind the window just after the adoption
    send_down(idle_flit(DOWN, 1, 8'd77), 48);
    send_up(new_flit(UP), 48);
    send_down(idle_flit(DOWN, 1, 8'd250), 48);
    send_down(idle_flit(DOWN, 1, 8'd0), 48);
    send_down(idle_flit(DOWN, 1, 8'd0), 48);

    for (int k = 0; k < 128; k++)
      send_up(new_flit(UP));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all("window full");

    // Overrun by one, then a stale ack
    send_up(new_flit(UP), 48);
    send_down(idle_flit(DOWN, 1, 8'd200), 48);
    check_all("stale ack");

    // A good ack, a replay of the slot's new lap, and a replay of the overwritten lap
    send_down(idle_flit(DOWN, 1, 8'd100), 48);
    send_up(replay_flit(UP, 8'd128), 48);
    send_up(replay_flit(UP, 8'd0), 48);
    check_all("window");
  endtask

  // ---------------------------------------------------------------------------
  // trace
  // ---------------------------------------------------------------------------

  task automatic test_trace();
    int     written;
    int     earlier;
    int     first;
    longint written_start;
    longint dropped_start;

    start(32'h0005);
    reg_write(12'h100, 32'h3);
    all_filters();
    set_limits(UP, 255);
    set_limits(DOWN, 255);
    reg_write(12'h108, 32'h3);
    for (int d = 0; d < 2; d++) begin
      stream[d].short_percent = 0;
      stream[d].min_length    = 6;
      stream[d].pad_percent   = 0;
    end

    // Ready held high, toggling, random
    lockstep_traffic(20);
    check_all("ready high");
    ready_mode[UP]   = READY_TOGGLE;
    ready_mode[DOWN] = READY_TOGGLE;
    lockstep_traffic(20);
    check_all("ready toggling");
    ready_mode[UP]   = READY_RANDOM;
    ready_mode[DOWN] = READY_RANDOM;
    lockstep_traffic(20);
    check_all("ready random");
    ready_mode[UP]   = READY_HIGH;
    ready_mode[DOWN] = READY_HIGH;

    // Up FIFO full, then two drops a cycle
    ready_mode[UP] = READY_LOW;
    earlier        = observed[UP].size();
    first         = model.side[UP].candidate_total;
    written_start = model.side[UP].count[CNT_WRITTEN];
    dropped_start = model.side[UP].count[CNT_DROPPED];
    for (int k = 0; k < 40; k++)
      send_up(new_flit(UP));
    stream[UP].fixed_length = 2;
    for (int k = 0; k < 6; k++)
      send_up(new_flit(UP));
    stream[UP].fixed_length = 0;
    lanes.push_gap(UP, 48);
    lanes.even_up();
    wait_lanes();
    core_cycles(200);
    ready_mode[UP] = READY_HIGH;
    settle();

    // The port gives the first records in order, and every later one is dropped.
    written = observed[UP].size() - earlier;
    if (written != 136)
      fail($sformatf("up direction took %0d records with trace ready low before dropping, expected 136", written));
    foreach (model.side[UP].dropped_candidates[i])
      if (model.side[UP].dropped_candidates[i] >= first && model.side[UP].dropped_candidates[i] < first + written)
        fail("bench: the staging queue dropped a record earlier the FIFO was full");
    for (int i = 0; i < written; i++)
      if (observed[UP][earlier + i] != model.side[UP].all_records[earlier + i]) begin
        fail($sformatf("record %0d after the FIFO filled is %016h, expected %016h", i, observed[UP][earlier + i],
                       model.side[UP].all_records[earlier + i]));
        break;
      end
    model.side[UP].count[CNT_WRITTEN] = written_start + written;
    model.side[UP].count[CNT_DROPPED] = dropped_start + (model.side[UP].candidate_total - first) - written;
    while (model.side[UP].all_records.size() > earlier + written)
      void'(model.side[UP].all_records.pop_back());
    model.side[UP].packet_records = model.side[UP].all_records;
    check_counters("trace full");
    check_records("trace");
  endtask

  // ---------------------------------------------------------------------------
  // alignment
  // ---------------------------------------------------------------------------

  task automatic core_reset_quiet();
    wait_lanes();
    core_cycles(40);
    model.core_reset();
    core_rst_n = 0;
    repeat (11)
      @(posedge apb_clk);
    #3;
    core_rst_n = 1;
    repeat (4)
      @(posedge apb_clk);
  endtask

  // Core reset with the lanes idle, the reset values, and the configuration again
  task automatic restart_core(int limit = 255);
    settle();
    core_reset_quiet();
    expect_read(12'h104, 32'hC0, "STATUS after core reset");
    expect_read(12'h10C, 32'h01FF_0000, "UP_SEQ after core reset");
    expect_read(12'h110, 32'h01FF_0000, "DOWN_SEQ after core reset");
    expect_read(12'h100, 32'h0, "CONTROL after core reset");
    reg_write(12'h100, 32'hF);
    all_filters();
    set_limits(UP, limit);
    set_limits(DOWN, limit);
    reg_write(12'h108, 32'h3);
  endtask

  task automatic check_alignment(string tag);
    bit [31:0] value;
    settle();
    for (int d = 0; d < 2; d++) begin
      if (!model.side[d].locked)
        fail($sformatf("%s: the model did not relock %s within 16 flits", tag, direction_name(d)));
      for (int k = CNT_GOOD; k <= CNT_SEQ; k++) begin
        reg_read((d == UP ? 12'h400 : 12'h440) + 12'(4 * k), value);
        if (value != model.side[d].count[k][31:0])
          fail($sformatf("%s: %s counter %0d (%s) is %0d, expected %0d", tag, direction_name(d), k, counter_names[k],
                         value, model.side[d].count[k]));
      end
    end
    expect_read(12'h104, model.reg_value(12'h104), {tag, " STATUS"}, 32'hFF);
  endtask

  task automatic test_alignment();
    flit_t     flit;
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];

    start(32'h0006);
    reg_write(12'h100, 32'h0);

    // Each beat offset after a core reset
    for (int offset = 0; offset < 8; offset++) begin
      core_reset_quiet();
      lanes.push_flit(UP, new_flit(UP), offset, 7);
      lanes.push_flit(DOWN, new_flit(DOWN), (offset + 3) % 8, 7);
      lanes.even_up();
      for (int k = 0; k < 16; k++) begin
        lanes.push_flit(UP, new_flit(UP));
        lanes.push_flit(DOWN, new_flit(DOWN));
      end
      check_alignment($sformatf("offset %0d", offset));
    end

    // Dropped beat on up, lane error on down
    flit = new_flit(UP);
    lanes.push_flit(UP, flit, 0, 2);
    lanes.push_flit(UP, flit, 4, 7);
    flit = new_flit(DOWN);
    lanes.push_flit(DOWN, flit, 0, 2);
    lanes.push_beat(DOWN, flit[128*3 +: 128], 4'h7);
    lanes.push_flit(DOWN, flit, 4, 7);
    lanes.even_up();
    for (int k = 0; k < 16; k++) begin
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
    end
    check_alignment("dropped beat");

    // Two adjacent bad flits keep lock
    for (int k = 0; k < 2; k++) begin
      lanes.push_flit(UP, damaged(idle_flit(UP)));
      lanes.push_flit(DOWN, damaged(idle_flit(DOWN)));
    end
    for (int k = 0; k < 4; k++) begin
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
    end
    check_alignment("burst");

    // A beat with some lanes invalid is dropped, so the same beat sent whole completes the flit.
    read_counters(counts_before);
    for (int pattern = 1; pattern < 15; pattern++) begin
      for (int d = 0; d < 2; d++) begin
        flit = new_flit(d);
        lanes.push_flit(d, flit, 0, 2);
        lanes.push_beat(d, flit[128*3 +: 128], 4'(d == UP ? pattern : 15 - pattern));
        lanes.push_flit(d, flit, 3, 7);
      end
    end
    for (int k = 0; k < 2; k++) begin
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
    end
    check_alignment("lane errors");
    read_counters(counts_after);
    for (int d = 0; d < 2; d++) begin
      expect_change("lane errors", counts_before, counts_after, d, CNT_LANE, 14);
      expect_change("lane errors", counts_before, counts_after, d, CNT_GOOD, 16);
      expect_change("lane errors", counts_before, counts_after, d, CNT_CRC, 0);
    end
    check_counters("alignment");
    check_state("alignment");
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  task automatic switch_rate(bit to_b);
    bit [31:0] value;
    int        tries;
    wait_lanes();
    reg_write(12'h004, {31'd0, to_b});
    tries = 0;
    do begin
      reg_read(12'h008, value);
      tries++;
    end while (value[1:0] != (to_b ? 2'b10 : 2'b01) && tries < 40);
    if (value[1:0] != (to_b ? 2'b10 : 2'b01))
      fail($sformatf("RATE_STATUS is 0x%0h after switching to mode %s", value, to_b ? "B" : "A"));
    lanes_on_b = to_b;
    repeat (2)
      @(posedge apb_clk);
  endtask

  // Records seen after a trace reset: the model's records in order, some of them missing, and every
  // record after the last gap present. Each dropped record is one of the missing ones.
  function automatic void check_records_with_gap(string tag, bit [31:0] dropped[2]);
    for (int d = 0; d < 2; d++) begin
      int total;
      int j;
      int missing;
      int last_gap;
      total    = model.side[d].all_records.size();
      j        = 0;
      missing  = 0;
      last_gap = -1;
      foreach (observed[d][i]) begin
        int from;
        from = j;
        while (j < total && model.side[d].all_records[j] != observed[d][i])
          j++;
        if (j == total) begin
          fail($sformatf("%s: %s record %0d (%016h) is not the model's next record, or is repeated", tag,
                         direction_name(d), i, observed[d][i]));
          break;
        end
        if (j > from) begin
          missing += j - from;
          last_gap = j;
        end
        j++;
      end
      if (j < total)
        fail($sformatf("%s: %s records %0d to %0d are missing at the end", tag, direction_name(d), j, total - 1));
      if (missing == 0 || last_gap < 0 || total - last_gap < 10)
        fail($sformatf("%s: %s lost %0d records, and %0d follow the last gap", tag, direction_name(d), missing,
                       total - last_gap));
      if (dropped[d] - model.side[d].count[CNT_DROPPED][31:0] > missing)
        fail($sformatf("%s: %s dropped %0d records but only %0d are missing", tag, direction_name(d),
                       dropped[d] - model.side[d].count[CNT_DROPPED][31:0], missing));
      observed[d] = model.side[d].all_records;
    end
  endfunction

  task automatic test_resets();
    longint    early[2][16];
    longint    late[2][16];
    bit [31:0] counts[2][16];
    bit [31:0] value;
    bit        error;
    int        waits;
    int        earlier[2];
    int        match;

    start(32'h0007);
    switch_rate(1);
    standard_setup();
    lockstep_traffic(10);
    check_all("mode B");

    // APB reset alone, mid-traffic
    fork
      lockstep_traffic(50);
      begin
        core_cycles(150);
        for (int d = 0; d < 2; d++) begin
          model.side[d].settle_records();
          early[d] = model.side[d].count;
        end
        core_cycles(40);
        @(posedge apb_clk);
        #2;
        apb_rst_n = 0;

        // Outputs low once the reset has passed its synchronizer
        for (int i = 0; i < 11; i++) begin
          @(negedge apb_clk);
          if (i >= 3 && (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== 32'd0))
            fail("apb_ready, apb_slverr or apb_rdata not low during the APB reset");
        end
        @(posedge apb_clk);
        #2;
        apb_rst_n = 1;

        // The first access waits for the slave to leave reset.
        apb_access(0, 12'h000, 0, value, error, waits);
        if (error || waits > 4 || value != 32'h534C_4101)
          fail($sformatf("ID read right after the APB reset gave 0x%08h, error %0d, %0d waits", value, error, waits));
        expect_read(12'h004, 32'h1, "RATE after the APB reset");
        expect_read(12'h100, 32'hF, "CONTROL after the APB reset");
        repeat (10)
          @(posedge apb_clk);
        for (int d = 0; d < 2; d++) begin
          model.side[d].settle_records();
          late[d] = model.side[d].count;
        end
      end
    join
    settle();
    check_records("APB reset");
    read_counters(counts);
    for (int d = 0; d < 2; d++)
      for (int k = 0; k < 16; k++) begin
        longint low;
        longint high;
        low  = model.side[d].count[k] - late[d][k];
        high = model.side[d].count[k] - early[d][k];
        if (counts[d][k] < low || counts[d][k] > high)
          fail($sformatf("APB reset: %s counter %0d (%s) is %0d, expected %0d to %0d", direction_name(d), k,
                         counter_names[k], counts[d][k], low, high));
      end
    reg_write(12'h00C, 32'h1);
    check_state("APB reset");

    // Trace reset alone, mid-traffic
    fork
      lockstep_traffic(40);
      begin
        core_cycles(150);
        @(posedge trace_clk);
        #0.2;
        trace_rst_n = 0;
        repeat (110)
          @(posedge trace_clk);
        #0.2;
        trace_rst_n = 1;
        expect_read(12'h100, 32'hF, "CONTROL right after the trace reset");
      end
    join
    settle();
    read_counters(counts);
    check_records_with_gap("trace reset", '{counts[UP][CNT_DROPPED], counts[DOWN][CNT_DROPPED]});
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < CNT_WRITTEN; k++)
        if (counts[d][k] != model.side[d].count[k][31:0])
          fail($sformatf("trace reset: %s counter %0d (%s) is %0d, expected %0d", direction_name(d), k,
                         counter_names[k], counts[d][k], model.side[d].count[k]));
      if (counts[d][CNT_WRITTEN] + counts[d][CNT_DROPPED] !=
          model.side[d].count[CNT_WRITTEN] + model.side[d].count[CNT_DROPPED])
        fail($sformatf("trace reset: %s records written %0d and dropped %0d, expected %0d in all", direction_name(d),
                       counts[d][CNT_WRITTEN], counts[d][CNT_DROPPED],
                       model.side[d].count[CNT_WRITTEN] + model.side[d].count[CNT_DROPPED]));
    end
    reg_write(12'h00C, 32'h1);

    // Core reset alone, mid-traffic; acks stop so that the first flits after it are plain
    fork
      begin
        lockstep_traffic(20, 1, 1);
        lockstep_traffic(40, 0, 0);
      end
      begin
        core_cycles(200);
        @(posedge clk_b);
        #0.3;
        core_rst_n = 0;
        model.settle();
        model_blind = 1;
        for (int d = 0; d < 2; d++)
          earlier[d] = observed[d].size();
        repeat (4)
          @(posedge apb_clk);
        expect_slverr(12'h100, 0, "core access in core reset");
        #2;
        reg_write(12'h00C, 32'h1, 0);
        repeat (4)
          @(posedge apb_clk);
        @(posedge clk_b);
        #0.3;
        core_rst_n = 1;
        for (int h = 0; h < 8; h++) begin
          guesses[h] = new(filter_entries);
          guesses[h].rate = 1;
        end
        guess_start = lane_cycle;
        guessing = 1;

        // First APB cycle after the reset: refused at once, or served
        apb_access(0, 12'h100, 0, value, error, waits);
        if (error && waits != 0)
          fail($sformatf("core access right after core reset: PSLVERR after %0d wait states", waits));
        if (!error && value != 32'h0)
          fail($sformatf("CONTROL right after core reset is 0x%08h, expected 0", value));
      end
    join
    settle();
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < earlier[d]; i++)
        if (i >= model.side[d].all_records.size() || observed[d][i] != model.side[d].all_records[i]) begin
          fail($sformatf("core reset: %s record %0d earlier the reset is %016h, not the model's", direction_name(d), i,
                         observed[d][i]));
          break;
        end

    // Set up again and run on, then find the start beat that explains the counts
    reg_write(12'h100, 32'hF);
    usual_filters();
    set_limits(UP, 255);
    set_limits(DOWN, 255);
    reg_write(12'h108, 32'h3);
    lockstep_traffic(20, 0, 0);
    settle();
    foreach (guesses[h])
      guesses[h].settle();
    read_counters(counts);
    match = -1;
    for (int h = 0; h < 8 && match < 0; h++) begin
      bit same;
      same = 1;
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < 16; k++)
          if (counts[d][k] != guesses[h].side[d].count[k][31:0])
            same = 0;
      if (same)
        match = h;
    end
    if (match < 0) begin
      fail("core reset: no start beat after the reset explains the event counters");
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < 16; k++)
          $display("  %s counter %2d: %0d, guesses %0d %0d %0d %0d %0d %0d %0d %0d", direction_name(d), k,
                   counts[d][k], guesses[0].side[d].count[k], guesses[1].side[d].count[k],
                   guesses[2].side[d].count[k], guesses[3].side[d].count[k], guesses[4].side[d].count[k],
                   guesses[5].side[d].count[k], guesses[6].side[d].count[k], guesses[7].side[d].count[k]);
    end else begin
      for (int d = 0; d < 2; d++) begin
        bit [63:0] after[$];
        for (int i = earlier[d]; i < observed[d].size(); i++)
          after.push_back(observed[d][i]);
        observed[d] = after;
      end
      check_records("core reset", guesses[match]);
      check_state("core reset", guesses[match]);
    end

    // The start beat found, that guess becomes the model.
    model       = guesses[match < 0 ? 0 : match];
    guessing    = 0;
    model_blind = 0;
    run_case(CASE_OVERLAP, 0);
    run_case(CASE_OVERLAP, 1);
  endtask

  // Core reset and APB reset overlapping by 1 ns in mode B. RATE is reset only when one apb_clk edge
  // samples both pins low, so the overlap is placed clear of the edges or around one.
  task automatic overlapped_resets(bit around_edge);
    bit [31:0] value;
    bit [31:0] counts[2][16];
    bit        rate;
    int        tries;
    string     tag;
    tag  = around_edge ? "overlap around an apb_clk edge" : "overlap between apb_clk edges";
    rate = !around_edge;
    settle();
    expect_read(12'h004, 32'h1, {tag, ": RATE before"});

    model.core_reset();
    core_rst_n = 0;
    repeat (12)
      @(posedge apb_clk);
    #(around_edge ? 9.5 : 4.0);
    apb_rst_n = 0;
    #1.0;
    core_rst_n = 1;
    model.counter_clear();
    repeat (12)
      @(posedge apb_clk);
    #2;
    apb_rst_n = 1;
    repeat (4)
      @(posedge apb_clk);

    expect_read(12'h004, {31'd0, rate}, {tag, ": RATE"});
    tries = 0;
    do begin
      reg_read(12'h008, value);
      tries++;
    end while (value[1:0] != (rate ? 2'b10 : 2'b01) && tries < 40);
    repeat (20)
      @(posedge apb_clk);
    expect_read(12'h008, rate ? 32'h2 : 32'h1, {tag, ": RATE_STATUS"}, 32'h3);
    lanes_on_b = rate;
    model.rate = rate;

    // Returns owed from before the reset would be over-returns now, so none are sent.
    standard_setup();
    stream[UP].credit_percent   = 0;
    stream[DOWN].credit_percent = 0;
    lockstep_traffic(20, 1, 0);
    stream[UP].credit_percent   = 30;
    stream[DOWN].credit_percent = 30;
    check_all(tag);
    read_counters(counts);
    for (int d = 0; d < 2; d++) begin
      if (counts[d][CNT_GOOD] != 20)
        fail($sformatf("%s: %s counted %0d good flits, expected 20", tag, direction_name(d), counts[d][CNT_GOOD]));
      for (int k = CNT_CRC; k <= CNT_MISMATCH; k++)
        if (k != CNT_REPLAY && counts[d][k] != 0)
          fail($sformatf("%s: %s counter %0d (%s) is %0d, expected 0", tag, direction_name(d), k, counter_names[k],
                         counts[d][k]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // apb
  // ---------------------------------------------------------------------------

  task automatic test_apb();
    bit [31:0] value;
    bit        error;
    int        waits;
    bit [11:0] unmapped[$] = '{12'h010, 12'h0FC, 12'h114, 12'h13C, 12'h1C8, 12'h1FC, 12'h280, 12'h2F0, 12'h380,
                               12'h3F4, 12'h480, 12'h4FC, 12'h800, 12'hFFC};

    start(32'h0008);

    // Reset values
    expect_read(12'h000, 32'h534C_4101, "ID");
    expect_read(12'h004, 32'h0, "RATE");
    expect_read(12'h008, 32'h1, "RATE_STATUS", 32'h3);
    expect_read(12'h00C, 32'h0, "COUNTER_CLEAR");
    for (int k = 0; k < 32; k++)
      expect_read(12'h400 + 12'(4 * k), 32'h0, "counter reset value");
    expect_read(12'h100, 32'h0, "CONTROL reset value");
    check_state("reset");
    expect_read(12'h108, 32'h0, "CREDIT_RELOAD");
    for (int v = 0; v < 16; v++)
      expect_read(12'h140 + 12'(4 * v), 32'h0, "credit limit reset value");
    expect_read(12'h1C0, 32'h0, "UP_FILTER_ENABLE reset value");
    expect_read(12'h1C4, 32'h0, "DOWN_FILTER_ENABLE reset value");
    for (int e = 0; e < filter_entries; e++)
      for (int f = 0; f < 4; f++) begin
        expect_read(12'h200 + 12'(16 * e + 4 * f), 32'h0, "up filter reset value");
        expect_read(12'h300 + 12'(16 * e + 4 * f), 32'h0, "down filter reset value");
      end

    // Write and read back
    reg_write(12'h100, 32'hFFFF_FFF5);
    expect_read(12'h100, 32'h5, "CONTROL");
    reg_write(12'h100, 32'h0000_000A);
    expect_read(12'h100, 32'hA, "CONTROL");
    for (int v = 0; v < 16; v++)
      reg_write(12'h140 + 12'(4 * v), 32'hFFFF_FF00 | 32'(17 * v + 3));
    for (int v = 0; v < 16; v++)
      expect_read(12'h140 + 12'(4 * v), 32'((17 * v + 3) % 256), "credit limit");
    reg_write(12'h1C0, 32'hFFFF_FF96);
    reg_write(12'h1C4, 32'h0000_0069);
    expect_read(12'h1C0, 32'h96 & ~(32'hFFFF_FFFF << filter_entries), "UP_FILTER_ENABLE");
    expect_read(12'h1C4, 32'h69 & ~(32'hFFFF_FFFF << filter_entries), "DOWN_FILTER_ENABLE");
    for (int e = 0; e < filter_entries; e++)
      for (int f = 0; f < 4; f++) begin
        reg_write(12'h200 + 12'(16 * e + 4 * f), {8'hA0 + 8'(e), 8'h10 + 8'(f), 16'h1234 ^ 16'(e * 97)});
        reg_write(12'h300 + 12'(16 * e + 4 * f), {8'hB0 + 8'(e), 8'h20 + 8'(f), 16'h4321 ^ 16'(f * 89)});
      end
    for (int e = 0; e < filter_entries; e++)
      for (int f = 0; f < 4; f++) begin
        expect_read(12'h200 + 12'(16 * e + 4 * f), {8'hA0 + 8'(e), 8'h10 + 8'(f), 16'h1234 ^ 16'(e * 97)}, "up filter");
        expect_read(12'h300 + 12'(16 * e + 4 * f), {8'hB0 + 8'(e), 8'h20 + 8'(f), 16'h4321 ^ 16'(f * 89)}, "down filter");
      end

    // Read-only and write-only registers
    reg_write(12'h000, 32'h0, 0);
    expect_read(12'h000, 32'h534C_4101, "ID after a write");
    reg_write(12'h008, 32'h3, 0);
    expect_read(12'h008, 32'h1, "RATE_STATUS after a write", 32'h3);
    reg_write(12'h400, 32'h55, 0);
    reg_write(12'h104, 32'hFF, 0);
    reg_write(12'h10C, 32'hFFFF_FFFF, 0);
    reg_write(12'h180, 32'hFF, 0);
    reg_write(12'h1A4, 32'hFF, 0);
    check_state("after writes to read-only registers");
    reg_write(12'h108, 32'h1);
    expect_read(12'h108, 32'h0, "CREDIT_RELOAD after a write");
    check_state("after reload");
    expect_read(12'h400, 32'h0, "counter after a write");

    // Unmapped addresses
    unmapped.push_back(12'h200 + 12'(16 * filter_entries));
    unmapped.push_back(12'h30C + 12'(16 * filter_entries));
    foreach (unmapped[i]) begin
      expect_slverr(unmapped[i], 0, "unmapped");
      expect_slverr(unmapped[i], 1, "unmapped");
    end

    // Filters: the lowest matching entry is reported
    reg_write(12'h100, 32'hF);
    set_limits(UP, 255);
    set_limits(DOWN, 255);
    reg_write(12'h108, 32'h3);
    // Overlapping entries; the last one matches every packet.
    for (int d = 0; d < 2; d++) begin
      set_filter(d, 0, 64'h0000_0000_0000_0002, 64'h0000_0000_0000_000F);
      set_filter(d, 1, 64'h0000_0001_0000_0000, 64'h0000_0001_0000_0000);
      set_filter(d, 2, 64'h0000_0000_0000_0004, 64'h0000_0000_0000_000C);
      for (int e = 3; e < filter_entries - 1; e++)
        set_filter(d, e, 64'h8000_0000_0000_0000 >> e, 64'h8000_0000_0000_0000 >> e);
      set_filter(d, filter_entries - 1, 64'h0, 64'h0);
    end
    reg_write(12'h1C0, 32'hFFF);
    reg_write(12'h1C4, 32'hFFA);
    lockstep_traffic(12);
    check_all("filters");
    reg_write(12'h1C0, 32'h5);
    reg_write(12'h1C4, 32'h0);
    lockstep_traffic(8);
    check_all("filters again");

    // Counter clear
    reg_write(12'h00C, 32'h1);
    check_counters("counter clear");

    // Core access during a core reset, and one the core reset cuts short
    core_reset_quiet();
    core_rst_n = 0;
    repeat (4)
      @(posedge apb_clk);
    expect_slverr(12'h100, 0, "core read in core reset");
    expect_slverr(12'h140, 1, "core write in core reset");
    expect_read(12'h000, 32'h534C_4101, "ID in core reset");
    repeat (4)
      @(posedge apb_clk);
    #3;
    core_rst_n = 1;
    repeat (6)
      @(posedge apb_clk);
    expect_read(12'h100, 32'h0, "CONTROL after core reset");

    fork
      apb_access(0, 12'h104, 0, value, error, waits);
      begin
        @(posedge apb_clk);
        #1;
        core_rst_n = 0;
      end
    join
    model.core_reset();
    if (!error)
      fail("a core access that the core reset cut short ended without PSLVERR");
    repeat (10)
      @(posedge apb_clk);
    #3;
    core_rst_n = 1;
    repeat (6)
      @(posedge apb_clk);
    check_state("apb");
    check_counters("apb");
  endtask

  // ---------------------------------------------------------------------------
  // rate
  // ---------------------------------------------------------------------------

  task automatic test_rate();
    start(32'h0009);
    standard_setup();
    expect_read(12'h008, 32'h1, "RATE_STATUS in mode A", 32'h3);
    lockstep_traffic(20);
    check_all("mode A");

    switch_rate(1);
    expect_read(12'h004, 32'h1, "RATE in mode B");
    lockstep_traffic(20);
    check_all("mode B");

    switch_rate(0);
    expect_read(12'h004, 32'h0, "RATE back in mode A");
    lockstep_traffic(20);
    check_all("rate");
  endtask

  initial begin
    errors = 0;
    apb_busy = 0;
    held_valid[UP] = 0;
    held_valid[DOWN] = 0;
    core_rst_n  = 0;
    trace_rst_n = 0;
    apb_rst_n   = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk_a period %0.4f ns", test_name, period_a);
    case (test_name)
      "workload":  test_workload();
      "replay":    test_replay();
      "taploss":   test_taploss();
      "window":    test_window();
      "trace":     test_trace();
      "alignment": test_alignment();
      "resets":    test_resets();
      "apb":       test_apb();
      "rate":      test_rate();
      default:     fail({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
