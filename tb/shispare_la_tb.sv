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

  // +max_errors=N prints more than the first 40 errors.
  int error_print_limit = 40;

  initial begin
    int value;
    if ($value$plusargs("max_errors=%d", value))
      error_print_limit = value;
  end

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= error_print_limit)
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

  // String arguments, so that the shorter text is not padded to the longer one
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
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
  localparam int CASE_CARRY_OFFSET           = 9;
  localparam int CASE_CARRY_TRAFFIC          = 10;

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
        CASE_CARRY_OFFSET: begin
          restart_core();
          case_carry_offset(case_argument);
        end
        CASE_CARRY_TRAFFIC: begin
          restart_core();
          carry_traffic();
        end
        default: overlapped_resets();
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

    // Wrong offsets inside a packet
    run_case(CASE_CARRY_TRAFFIC);
    for (int d = 0; d < 2; d++)
      run_case(CASE_CARRY_OFFSET, d);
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

    // Event records alone, so that every credit event record is compared
    // and the staging queue never meets two candidates in one cycle
    reg_write(12'h100, 32'hC);

    // A flit of padding first, so that no packet of the stream is left open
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

    // Both credit codes reached the port
    for (int d = 0; d < 2; d++) begin
      int credit_records[2];
      credit_records = '{0, 0};
      foreach (observed[d][i])
        if (observed[d][i][63:62] == 2'b01 && observed[d][i][61:58] inside {4'd9, 4'd10})
          credit_records[observed[d][i][61:58] - 4'd9]++;
      $display("credit pairs: %s event records, %0d overrun and %0d over-return", direction_name(d),
               credit_records[0], credit_records[1]);
      if (credit_records[0] == 0 || credit_records[1] == 0)
        fail($sformatf("credit returns: %s gave %0d overrun and %0d over-return records, expected some of each",
                       direction_name(d), credit_records[0], credit_records[1]));
    end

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

    // Each beat offset after a core reset, locked 9 flits after the partial one
    for (int offset = 0; offset < 8; offset++) begin
      core_reset_quiet();
      lanes.push_flit(UP, new_flit(UP), offset, 7);
      lanes.push_flit(DOWN, new_flit(DOWN), (offset + 3) % 8, 7);
      lanes.even_up();
      for (int k = 0; k < 16; k++) begin
        lanes.push_flit(UP, new_flit(UP));
        lanes.push_flit(DOWN, new_flit(DOWN));
        if (k == 8) begin
          settle();
          expect_read(12'h104, 32'h3, $sformatf("offset %0d: STATUS 9 flits after the first beat", offset), 32'h3);
        end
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
      if (k == 10) begin
        settle();
        expect_read(12'h104, 32'h3, "dropped beat: STATUS 11 flits after it", 32'h3);
      end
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

    // Extra beat while locked: lock returns within 5 flits from it.
    for (int d = 0; d < 2; d++) begin
      flit = new_flit(d);
      lanes.push_flit(d, flit, 0, 3);
      lanes.push_flit(d, flit, 3, 7);
    end
    lanes.even_up();
    for (int k = 0; k < 8; k++) begin
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
      if (k == 3) begin
        settle();
        expect_read(12'h104, 32'h3, "extra beat: STATUS 5 flits from it", 32'h3);
      end
    end
    check_alignment("extra beat");

    // A beat dropped or added while searching after the first pass also needs three failures before
    // the first slip, so the bounds stay 11 and 5 flits.
    core_reset_quiet();
    for (int d = 0; d < 2; d++)
      lanes.push_flit(d, new_flit(d));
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
      if (k == 10) begin
        settle();
        expect_read(12'h104, 32'h3, "dropped beat after a pass: STATUS 11 flits after it", 32'h3);
      end
    end
    check_alignment("dropped beat after a pass");

    core_reset_quiet();
    for (int d = 0; d < 2; d++) begin
      lanes.push_flit(d, new_flit(d));
      flit = new_flit(d);
      lanes.push_flit(d, flit, 0, 3);
      lanes.push_flit(d, flit, 3, 7);
    end
    lanes.even_up();
    for (int k = 0; k < 8; k++) begin
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
      if (k == 3) begin
        settle();
        expect_read(12'h104, 32'h3, "extra beat after a pass: STATUS 5 flits from it", 32'h3);
      end
    end
    check_alignment("extra beat after a pass");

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
  // search_error
  // ---------------------------------------------------------------------------

  // Flit s passes, and s+1 is corrupted on the wire ahead of the tap and the receiver. The link
  // replays s+1 and goes on with s+2, and the other direction acks two flits behind, as the
  // receiver saw them.
  task automatic case_error_after_pass(int d);
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    int        other;
    flit_t     flit[10];
    bit [7:0]  first;
    other = 1 - d;
    tag   = {direction_name(d), " error after the first pass"};
    restart_core();
    read_counters(counts_before);
    first = next_seq[d];
    for (int k = 0; k < 10; k++)
      flit[k] = new_flit(d);

    for (int slot = 0; slot < 13; slot++) begin
      int seen;
      seen = slot - 2;
      if (slot == 0)
        lanes.push_flit(d, flit[0]);
      else if (slot == 1)
        lanes.push_flit(d, damaged(flit[1]));
      else if (slot == 2)
        lanes.push_flit(d, replay_flit(d, first + 8'd1));
      else if (slot < 11)
        lanes.push_flit(d, flit[slot - 1]);
      lanes.push_flit(other, new_flit(other, seen >= 0, (seen <= 1) ? first : first + 8'(seen - 1)));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all(tag);
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_CRC, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_TAP_LOSS, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_REPLAY, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_MISMATCH, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_SEQ, 0);
    expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 0);
    if (counts_after[d][CNT_PACKETS] == counts_before[d][CNT_PACKETS])
      fail($sformatf("%s: no %s packet was extracted", tag, direction_name(d)));
    expect_read(12'h104, 32'h0F, {tag, " STATUS"}, 32'hFF);
    expect_read(seq_register(d), 32'(first + 8'd10), {tag, " expected"}, 32'hFF);

    // A clean replay of the first good copy matches it, and a changed one does not.
    counts_before = counts_after;
    send(d, replay_flit(d, first + 8'd1), 48);
    send(d, altered(replay_flit(d, first + 8'd1)), 48);
    send(d, replay_flit(d, first + 8'd5), 48);
    check_all({tag, ", replays"});
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_REPLAY, 3);
    expect_change(tag, counts_before, counts_after, d, CNT_MISMATCH, 1);
  endtask

  // Pass, failure, pass: one pass counted and no lock. A failure straight after the second pass
  // is kept as well, and two more passes lock.
  task automatic case_pass_after_kept();
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    tag = "pass after a kept failure";
    restart_core();
    read_counters(counts_before);
    for (int d = 0; d < 2; d++) begin
      lanes.push_flit(d, idle_flit(d));
      lanes.push_flit(d, damaged(idle_flit(d)));
      lanes.push_flit(d, idle_flit(d));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();
    expect_read(12'h104, 32'h0, {tag, ": STATUS after pass, failure, pass"}, 32'h3);

    for (int d = 0; d < 2; d++) begin
      lanes.push_flit(d, damaged(idle_flit(d)));
      lanes.push_flit(d, idle_flit(d));
      lanes.push_flit(d, idle_flit(d));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all(tag);
    read_counters(counts_after);
    expect_read(12'h104, 32'h3, {tag, ": STATUS after two more passes"}, 32'h3);
    for (int d = 0; d < 2; d++) begin
      expect_change(tag, counts_before, counts_after, d, CNT_CRC, 2);
      expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 0);
    end
  endtask

  // Pass, then two failures in a row: while searching after a pass, both keep the boundary, as
  // they would while locked, and the next two passes lock. Pass, then three failures in a row: the
  // third slips, so the search walks the boundary round with 7 more failures and locks on the
  // tenth flit after them.
  task automatic case_second_failure();
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    tag = "two failures after a pass";
    restart_core();
    read_counters(counts_before);
    for (int d = 0; d < 2; d++) begin
      lanes.push_flit(d, idle_flit(d));
      lanes.push_flit(d, damaged(idle_flit(d)));
      lanes.push_flit(d, damaged(idle_flit(d)));
      lanes.push_flit(d, idle_flit(d));
      lanes.push_flit(d, idle_flit(d));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all(tag);
    read_counters(counts_after);
    expect_read(12'h104, 32'h3, {tag, ": STATUS after two more passes"}, 32'h3);
    for (int d = 0; d < 2; d++) begin
      expect_change(tag, counts_before, counts_after, d, CNT_CRC, 2);
      expect_change(tag, counts_before, counts_after, d, CNT_GOOD, 3);
      expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 0);
    end

    tag = "third failure after a pass";
    restart_core();
    read_counters(counts_before);
    for (int d = 0; d < 2; d++) begin
      lanes.push_flit(d, idle_flit(d));
      for (int k = 0; k < 3; k++)
        lanes.push_flit(d, damaged(idle_flit(d)));
      for (int k = 0; k < 9; k++)
        lanes.push_flit(d, idle_flit(d));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();
    expect_read(12'h104, 32'h0, {tag, ": STATUS 9 flits after the third failure"}, 32'h3);
    for (int d = 0; d < 2; d++)
      lanes.push_flit(d, idle_flit(d));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all(tag);
    read_counters(counts_after);
    expect_read(12'h104, 32'h3, {tag, ": STATUS 10 flits after the third failure"}, 32'h3);
    for (int d = 0; d < 2; d++) begin
      expect_change(tag, counts_before, counts_after, d, CNT_CRC, 10);
      expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 0);
    end
  endtask

  // Both directions at once, with no idle flit: new flit s passes and the tracker adopts it, the
  // aligner searching with one pass. New flits s+1 and s+2 are corrupted on the wire ahead of the
  // tap and the receiver, so both fail at both. The link replays s+1 and s+2 and goes on with s+3,
  // and each direction acks the other two flits behind, as its receiver saw them. The search rides
  // through both failures, as lock would: two CRC failures, the replays are the first good copies
  // and every later new flit is stored in order, with no tap loss and no credit suspension.
  task automatic case_burst_after_pass();
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    bit [7:0]  first[2];
    int        packets_before[2];
    tag = "burst over the two flits after the first pass";
    restart_core();
    read_counters(counts_before);
    for (int d = 0; d < 2; d++) begin
      first[d] = next_seq[d];
      packets_before[d] = model.side[d].packet_records.size();
    end

    // Slots 0 to 13 carry s, s+1 (bad), s+2 (bad), the replays of s+1 and s+2, then s+3 to s+11.
    for (int slot = 0; slot < 14; slot++)
      for (int d = 0; d < 2; d++) begin
        int       other;
        int       seen;
        bit       ack_valid;
        bit [7:0] ack_seq;
        flit_t    flit;
        other     = 1 - d;
        seen      = slot - 2;
        ack_valid = seen >= 0;
        ack_seq   = (seen <= 2) ? first[other] : first[other] + 8'(seen - 2);
        // The new flit is built before it is damaged, so that the stream is advanced once.
        if (slot == 3 || slot == 4) begin
          flit = replay_flit(d, first[d] + 8'(slot - 2), ack_valid, ack_seq);
        end else begin
          flit = new_flit(d, ack_valid, ack_seq);
          if (slot == 1 || slot == 2)
            flit = damaged(flit);
        end
        lanes.push_flit(d, flit);
      end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all(tag);
    read_counters(counts_after);
    for (int d = 0; d < 2; d++) begin
      expect_change(tag, counts_before, counts_after, d, CNT_CRC, 2);
      expect_change(tag, counts_before, counts_after, d, CNT_GOOD, 12);
      expect_change(tag, counts_before, counts_after, d, CNT_TAP_LOSS, 0);
      expect_change(tag, counts_before, counts_after, d, CNT_REPLAY, 2);
      expect_change(tag, counts_before, counts_after, d, CNT_MISMATCH, 0);
      expect_change(tag, counts_before, counts_after, d, CNT_SEQ, 0);
      expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 0);
      if (counts_after[d][CNT_PACKETS] == counts_before[d][CNT_PACKETS])
        fail($sformatf("%s: no %s packet was extracted", tag, direction_name(d)));
      if (model.side[d].packet_records.size() == packets_before[d])
        fail($sformatf("%s: the model traced no %s packet", tag, direction_name(d)));
      expect_read(seq_register(d), 32'(first[d] + 8'd12), {tag, " ", direction_name(d), " expected"}, 32'hFF);
    end
    expect_read(12'h104, 32'h0F, {tag, " STATUS"}, 32'hFF);

    // Clean replays of s+1 and s+2 match the stored copies, and a changed one does not.
    counts_before = counts_after;
    for (int d = 0; d < 2; d++) begin
      send(d, replay_flit(d, first[d] + 8'd1), 48);
      send(d, replay_flit(d, first[d] + 8'd2), 48);
      send(d, altered(replay_flit(d, first[d] + 8'd2)), 48);
    end
    check_all({tag, ", replays"});
    read_counters(counts_after);
    for (int d = 0; d < 2; d++) begin
      expect_change({tag, ", replays"}, counts_before, counts_after, d, CNT_CRC, 0);
      expect_change({tag, ", replays"}, counts_before, counts_after, d, CNT_REPLAY, 3);
      expect_change({tag, ", replays"}, counts_before, counts_after, d, CNT_MISMATCH, 1);
    end
  endtask

  // Lock must return within 9 flits of the first beat taken after reset, 11 after a beat dropped
  // while locked and 5 after an extra beat. Each step sends exactly that many flits.
  task automatic case_relock_bounds();
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    flit_t     flit;
    string     tag;

    for (int offset = 0; offset < 8; offset++) begin
      int first_beat[2];
      tag = $sformatf("relock from beat %0d", offset);
      first_beat[UP]   = offset;
      first_beat[DOWN] = (offset + 3) % 8;
      read_counters(counts_before);
      core_reset_quiet();
      for (int d = 0; d < 2; d++)
        lanes.push_flit(d, new_flit(d), first_beat[d], 7);
      lanes.even_up();
      for (int k = 0; k < 9; k++) begin
        lanes.push_flit(UP, new_flit(UP));
        lanes.push_flit(DOWN, new_flit(DOWN));
      end
      settle();
      expect_read(12'h104, 32'h3, {tag, ": STATUS"}, 32'h3);
      read_counters(counts_after);
      for (int d = 0; d < 2; d++)
        expect_change(tag, counts_before, counts_after, d, CNT_CRC, (8 - first_beat[d]) % 8);
    end

    // Beat 3 lost while locked: on up it never arrives, on down it comes with a lane invalid.
    tag = "relock after a dropped beat";
    read_counters(counts_before);
    flit = new_flit(UP);
    lanes.push_flit(UP, flit, 0, 2);
    lanes.push_flit(UP, flit, 4, 7);
    flit = new_flit(DOWN);
    lanes.push_flit(DOWN, flit, 0, 2);
    lanes.push_beat(DOWN, flit[128*3 +: 128], 4'hB);
    lanes.push_flit(DOWN, flit, 4, 7);
    lanes.even_up();
    for (int k = 0; k < 11; k++) begin
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
    end
    settle();
    expect_read(12'h104, 32'h3, {tag, ": STATUS"}, 32'h3);
    read_counters(counts_after);
    for (int d = 0; d < 2; d++) begin
      expect_change(tag, counts_before, counts_after, d, CNT_CRC, 9);
      expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 1);
    end

    // Beat 3 repeated while locked
    tag = "relock after an extra beat";
    read_counters(counts_before);
    for (int d = 0; d < 2; d++) begin
      flit = new_flit(d);
      lanes.push_flit(d, flit, 0, 3);
      lanes.push_flit(d, flit, 3, 7);
    end
    for (int k = 0; k < 4; k++) begin
      lanes.push_flit(UP, new_flit(UP));
      lanes.push_flit(DOWN, new_flit(DOWN));
    end
    settle();
    expect_read(12'h104, 32'h3, {tag, ": STATUS"}, 32'h3);
    read_counters(counts_after);
    for (int d = 0; d < 2; d++) begin
      expect_change(tag, counts_before, counts_after, d, CNT_CRC, 3);
      expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 1);
    end
    check_counters("relock bounds");
    check_state("relock bounds");
  endtask

  task automatic test_search_error();
    start(32'h000A);
    for (int d = 0; d < 2; d++)
      case_error_after_pass(d);
    case_burst_after_pass();
    case_pass_after_kept();
    case_second_failure();
    case_relock_bounds();
  endtask

  // ---------------------------------------------------------------------------
  // credit_gap
  // ---------------------------------------------------------------------------

  // A new flit with at most one packet of two dwords, whose first payload dword is in the given
  // beat, followed by a pad. With a zero header the flit holds no packet.
  function automatic flit_t single_packet_flit(int d, dword_t header, int beat, bit ack_valid = 0,
                                               bit [7:0] ack_seq = 0);
    flit_t    flit;
    bit [4:0] offset;
    flit   = random_payload();
    offset = 0;
    if (header != 0) begin
      offset = (beat == 0) ? 5'd1 : 5'(4 * beat - 1);
      flit[32*offset +: 32] = header;
      flit[32*(offset + 2) +: 32] &= 32'hFFFF_FFF0;
    end
    flit[31:0] = flit_header(FLIT_NEW, next_seq[d], ack_valid, ack_seq, offset);
    flit = seal(flit);
    sent[d][next_seq[d]] = flit;
    next_seq[d]++;
    return flit;
  endfunction

  bit [31:0] gap_counts[2][16];

  // Each count is judged against the last one read, so that one miss is reported once.
  task automatic expect_gap_count(string tag, int d, int k);
    bit [31:0] value;
    reg_read((d == UP ? 12'h400 : 12'h440) + 12'(4 * k), value);
    if (value != gap_counts[d][k]) begin
      fail($sformatf("%s: %s counter %0d (%s) is %0d, expected %0d", tag, direction_name(d), k, counter_names[k],
                     value, gap_counts[d][k]));
      gap_counts[d][k] = value;
    end
  endtask

  // Flit n of the failing direction is corrupted at the tap alone. The other direction sends a
  // packet on VC 2, whose limit is 0, and then flit m with the ack of n, which counts the tap loss.
  // delta is the drain time of the packet's first payload dword less that of beat 0 of flit m. The
  // failing direction goes on with idle flits level with the other direction's, or its lanes stay
  // idle, because a flit of its own that completes with flit m holds the ack back by one cycle.
  task automatic credit_gap_case(int failing, bit over_return, bit busy, int delta);
    string    tag;
    int       other;
    int       beat;
    int       gap;
    int       from[2];
    dword_t   header;
    bit [7:0] lost;
    bit [7:0] acked;
    other = 1 - failing;
    tag = $sformatf("%s tap failure, %s lanes, %s at %0d cycles from the ack flit", direction_name(failing),
                    choose(busy, "busy", "idle"), choose(over_return, "over-return", "overrun"), delta);

    // Both trackers synced and locked, both checkers reloaded
    acked = next_seq[other];
    lanes.push_flit(failing, single_packet_flit(failing, 0, 0));
    lanes.push_flit(other, single_packet_flit(other, 0, 0));
    lanes.push_flit(failing, single_packet_flit(failing, 0, 0, 1, acked));
    lanes.push_flit(other, single_packet_flit(other, 0, 0));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();
    reg_write(12'h108, 32'h3);
    for (int d = 0; d < 2; d++)
      from[d] = observed[d].size();

    // Beat 3 and a longer gap reach the earliest offsets.
    if (delta >= 0) begin
      beat = delta;
      gap  = 0;
    end else if (delta >= -8) begin
      beat = 8 + delta;
      gap  = 0;
    end else begin
      beat = 3;
      gap  = -5 - delta;
    end
    header = over_return ? packet_header(1, 2, 2, 5, 8'h3C) : packet_header(2, 2, 2, 0, 8'h3C);

    lost = next_seq[failing];
    lanes.push_flit(failing, damaged(single_packet_flit(failing, 0, 0)));
    for (int k = 0; k < 5; k++)
      if (busy)
        lanes.push_flit(failing, idle_flit(failing));
    lanes.push_flit(other, single_packet_flit(other, 0, 0));
    lanes.push_flit(other, single_packet_flit(other, 0, 0));
    lanes.push_flit(other, single_packet_flit(other, (delta < 0) ? header : 32'd0, beat));
    lanes.push_gap(other, gap);
    lanes.push_flit(other, single_packet_flit(other, (delta >= 0) ? header : 32'd0, beat, 1, lost));
    for (int k = 0; k < 2; k++)
      lanes.push_flit(other, single_packet_flit(other, 0, 0));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();

    gap_counts[failing][CNT_TAP_LOSS]++;
    for (int d = 0; d < 2; d++) begin
      expect_gap_count(tag, d, CNT_CREDIT_OVER);
      expect_gap_count(tag, d, CNT_OVER_RETURN);
      expect_gap_count(tag, d, CNT_TAP_LOSS);
      for (int i = from[d]; i < observed[d].size(); i++)
        if (observed[d][i][63:62] == 2'b01 && observed[d][i][61:58] inside {4'd9, 4'd10})
          fail($sformatf("%s: %s event record %016h", tag, direction_name(d), observed[d][i]));
    end
    expect_read(12'h104, 32'hC0, {tag, ": STATUS"}, 32'hF0);
  endtask

  task automatic test_credit_gap();
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    int        from[2];

    start(32'h000B);
    reg_write(12'h100, 32'hF);
    all_filters();
    set_limits(UP, 255);
    set_limits(DOWN, 255);
    reg_write(12'h148, 32'd0);
    reg_write(12'h168, 32'd0);
    read_counters(gap_counts);

    // Packet from 12 cycles ahead of the ack flit's beat 0 to 3 cycles after it
    for (int failing = 0; failing < 2; failing++)
      for (int over_return = 0; over_return < 2; over_return++) begin
        for (int busy = 1; busy >= 0; busy--)
          for (int delta = -12; delta <= 3; delta++)
            credit_gap_case(failing, over_return[0], busy[0], delta);
        check_all($sformatf("credit gap, %s tap failures, %s", direction_name(failing),
                            choose(over_return[0], "over-returns", "overruns")));
      end

    // With nothing pending after a reload, each checker raises one overrun and one over-return.
    for (int d = 0; d < 2; d++) begin
      lanes.push_flit(d, single_packet_flit(d, 0, 0));
      lanes.push_flit(d, single_packet_flit(d, 0, 0));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();
    reg_write(12'h108, 32'h3);
    read_counters(counts_before);
    for (int d = 0; d < 2; d++)
      from[d] = observed[d].size();
    for (int d = 0; d < 2; d++)
      lanes.push_flit(d, single_packet_flit(d, packet_header(2, 2, 2, 0, 8'h5A), 3));
    for (int d = 0; d < 2; d++)
      lanes.push_flit(d, single_packet_flit(d, packet_header(1, 2, 2, 5, 8'h5A), 3));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all("credit events");
    read_counters(counts_after);
    for (int d = 0; d < 2; d++) begin
      int codes[2];
      expect_change("credit events", counts_before, counts_after, d, CNT_CREDIT_OVER, 1);
      expect_change("credit events", counts_before, counts_after, d, CNT_OVER_RETURN, 1);
      codes = '{0, 0};
      for (int i = from[d]; i < observed[d].size(); i++)
        if (observed[d][i][63:62] == 2'b01 && observed[d][i][61:58] inside {4'd9, 4'd10})
          codes[observed[d][i][61:58] - 4'd9]++;
      if (codes[0] != 1 || codes[1] != 1)
        fail($sformatf("credit events: %s gave %0d overrun and %0d over-return records, expected one of each",
                       direction_name(d), codes[0], codes[1]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // align_record
  // ---------------------------------------------------------------------------

  // Three bad flits lose lock. The search then slips once per failure, so 7 more failures bring
  // the boundary round, and every failure and the loss each give one record.
  task automatic case_align_record(int d, bit synced);
    bit [31:0] counts_before[2][16];
    bit [31:0] counts_after[2][16];
    string     tag;
    string     codes;
    int        other;
    int        from[2];
    bit [7:0]  expected;
    other = 1 - d;
    tag   = $sformatf("%s alignment loss, tracker %s", direction_name(d), choose(synced, "synced", "not synced"));
    restart_core();

    for (int k = 0; k < 3; k++) begin
      lanes.push_flit(d, synced ? new_flit(d) : idle_flit(d));
      lanes.push_flit(other, idle_flit(other));
    end
    lanes.push_gap(UP, 48);
    lanes.even_up();
    settle();
    expected = synced ? next_seq[d] : 8'd0;
    read_counters(counts_before);
    for (int i = 0; i < 2; i++)
      from[i] = observed[i].size();

    for (int k = 0; k < 15; k++) begin
      lanes.push_flit(d, (k < 3) ? damaged(idle_flit(d)) : idle_flit(d));
      lanes.push_flit(other, idle_flit(other));
    end
    if (synced)
      lanes.push_flit(d, new_flit(d));
    lanes.push_gap(UP, 48);
    lanes.even_up();
    check_all(tag);
    read_counters(counts_after);
    expect_change(tag, counts_before, counts_after, d, CNT_ALIGN, 1);
    expect_change(tag, counts_before, counts_after, d, CNT_CRC, 10);
    expect_read(12'h104, 32'h3, {tag, ": STATUS"}, 32'h3);

    codes = "";
    for (int i = from[d]; i < observed[d].size(); i++)
      if (observed[d][i][63:62] == 2'b01) begin
        codes = {codes, $sformatf("%0d", observed[d][i][61:58])};
        if (observed[d][i][57:50] != expected)
          fail($sformatf("%s: record %016h carries expected %02h, not %02h", tag, observed[d][i],
                         observed[d][i][57:50], expected));
      end
    if (codes != "22232222222")
      fail($sformatf("%s: event record codes %s, expected 22232222222", tag, codes));
    for (int i = from[other]; i < observed[other].size(); i++)
      if (observed[other][i][63:62] == 2'b01)
        fail($sformatf("%s: %s event record %016h", tag, direction_name(other), observed[other][i]));
  endtask

  task automatic test_align_record();
    start(32'h000C);
    for (int synced = 0; synced < 2; synced++)
      for (int d = 0; d < 2; d++) begin
        case_align_record(d, synced[0]);
        if (d == UP && !synced)
          expect_read(12'h40C, 32'd1, "UP_COUNTER[3] after one alignment loss");
      end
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
    run_case(CASE_OVERLAP);
  endtask

  // Traffic for the reset pairs: lockstep flits with acks, topped up as the lanes drain, and held
  // back while paused.
  bit pair_traffic_on;
  bit pair_traffic_paused;
  int pair_flits;

  initial begin
    pair_traffic_on     = 0;
    pair_traffic_paused = 0;
    pair_flits          = 0;
    forever begin
      wait (pair_traffic_on == 1);
      while (pair_traffic_on) begin
        if (!pair_traffic_paused && lanes.size(UP) < 12) begin
          lockstep_body(1, 1, 0);
          pair_flits++;
        end else begin
          @(posedge clk_b);
        end
      end
    end
  end

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  function automatic void core_pin_low();
    core_rst_n  = 0;
    model_blind = 1;
    model.core_reset();
  endfunction

  realtime overlaps[10]      = '{1.0, 1.5, 2.0, 2.5, 3.0, 4.0, 5.5, 8.0, 12.0, 20.0};
  realtime overlap_phases[4] = '{0.6, 3.3, 6.1, 9.4};
  int      power_on_pairs;
  int      plain_pairs;
  int      pair_rate_writes;
  int      pair_rate_writes_lost;

  // One core reset pulse and one APB reset pulse of 120 ns, the second falling at the given phase
  // after an apb_clk edge and the first rising the overlap later. Traffic at the mode B rate runs
  // through both pulses, with a gap around the core release so that the first beat taken after it
  // is beat 0 of a flit. A write edge above 0 repeats a pair that took the power-on, with a RATE = 1
  // write whose setup phase is sampled at that apb_clk edge after the APB release.
  task automatic reset_pair(bit apb_first, realtime overlap, realtime phase, output bit took_power_on,
                            input int write_edge = 0);
    string     tag;
    realtime   start_edge;
    realtime   write_setup;
    bit        write_error;
    int        write_waits;
    bit        write_kept;
    realtime   second_fall;
    realtime   core_rise;
    realtime   apb_rise;
    realtime   last_rise;
    int        predicted;
    int        reads;
    bit        rate_zero_seen;
    bit        clk_a_seen;
    bit        taken;
    bit [31:0] value;
    bit        error;
    int        waits;
    bit [31:0] counts[2][16];
    longint    early[2][16];
    longint    late[2][16];
    int        errors_before;
    tag = $sformatf("%s reset first, %0.1f ns overlap, apb_clk phase %0.1f ns%s", choose(apb_first, "APB", "core"),
                    overlap, phase, choose(write_edge > 0, $sformatf(", RATE write at edge %0d", write_edge), ""));
    errors_before = errors;

    // A power-on is taken exactly when one apb_clk edge samples both pins low, so the outcome is
    // predicted only where no edge lies within 0.3 ns of either end of the overlap.
    if (phase + 0.3 <= 10.0 && phase + overlap - 0.3 >= 10.0)
      predicted = 1;
    else if (phase + overlap + 0.3 >= 10.0)
      predicted = -1;
    else
      predicted = 0;

    pair_flits          = 0;
    pair_traffic_paused = 0;
    pair_traffic_on     = 1;
    @(posedge apb_clk);
    start_edge  = $realtime;
    second_fall = start_edge + 120.0 + phase;
    core_rise   = apb_first ? second_fall + 120.0 : second_fall + overlap;
    apb_rise    = apb_first ? second_fall + overlap : second_fall + 120.0;
    last_rise   = (core_rise > apb_rise) ? core_rise : apb_rise;
    rate_zero_seen = 0;
    clk_a_seen     = 0;
    reads          = 0;

    fork
      // Pins
      begin
        #1.0;
        if (apb_first)
          apb_rst_n = 0;
        else
          core_pin_low();
        wait_until(second_fall);
        if (apb_first)
          core_pin_low();
        else
          apb_rst_n = 0;
        wait_until(apb_first ? apb_rise : core_rise);
        if (apb_first) begin
          apb_rst_n = 1;
        end else begin
          core_rst_n  = 1;
          model_blind = 0;
        end
        wait_until(apb_first ? core_rise : apb_rise);
        if (apb_first) begin
          core_rst_n  = 1;
          model_blind = 0;
        end else begin
          apb_rst_n = 1;
        end
      end

      // Lanes idle from before the core release to 6 clk_b cycles after it
      begin
        wait_until(core_rise - 45.0);
        pair_traffic_paused = 1;
        wait_until(core_rise);
        repeat (6)
          @(posedge clk_b);
        pair_flits = 0;
        pair_traffic_paused = 0;
        wait (pair_flits >= 16);
        pair_traffic_on = 0;
      end

      // Model counts around the point where the APB side starts counting again
      begin
        if (apb_first) begin
          wait_until(core_rise);
          for (int d = 0; d < 2; d++) begin
            early[d] = model.side[d].count;
            late[d]  = model.side[d].count;
          end
        end else begin
          wait_until(apb_rise - 40.0);
          for (int d = 0; d < 2; d++)
            early[d] = model.side[d].count;
          wait_until(apb_rise + 50.0);
          for (int d = 0; d < 2; d++)
            late[d] = model.side[d].count;
        end
      end

      // RATE and RATE_STATUS from the APB release until 200 ns after the last release. The first
      // access waits for the slave to leave reset.
      begin
        if (write_edge > 0) begin
          // No release falls on an apb_clk edge. The request goes in 15 ns before the edge that
          // samples the setup phase, because a transfer drives it 1 ns after the next edge.
          write_setup = start_edge + 10.0 * ($floor((apb_rise - start_edge) / 10.0) + write_edge);
          wait_until(write_setup - 15.0);
          apb_access(1, 12'h004, 32'h1, value, write_error, write_waits);
        end else begin
          wait_until(apb_rise);
        end
        while ($realtime < last_rise + 200.0) begin
          apb_access(0, 12'h008, 0, value, error, waits);
          if (!error && value[0])
            clk_a_seen = 1;
          apb_access(0, 12'h004, 0, value, error, waits);
          if (!error && !value[0])
            rate_zero_seen = 1;
          reads++;
        end
      end
    join
    settle();

    reg_read(12'h004, value);
    write_kept = 0;
    if (write_edge == 0) begin
      taken = !value[0];
      if (taken)
        power_on_pairs++;
      else
        plain_pairs++;
      if (predicted >= 0 && taken != predicted[0])
        fail($sformatf("%s: power-on %s, expected %s", tag, choose(taken, "taken", "not taken"),
                       choose(predicted[0], "taken", "not taken")));
    end else begin
      // The first run of this pair took the power-on, so RATE at 1 shows the write kept.
      taken      = 1;
      write_kept = value[0];
      pair_rate_writes++;
      if (write_error)
        fail($sformatf("%s: PSLVERR on the RATE write after %0d wait states", tag, write_waits));
      if (!write_kept) begin
        pair_rate_writes_lost++;
        fail($sformatf("%s: the RATE write completed after %0d wait states but RATE reads 0", tag, write_waits));
      end
    end
    took_power_on = taken;

    if (!taken) begin
      // core_clk stayed on clk_b, and the core took every flit after its release in order.
      if (clk_a_seen || rate_zero_seen)
        fail($sformatf("%s: RATE is 1 but %0d reads after the APB release showed%s%s", tag, reads,
                       choose(clk_a_seen, " the clk_a branch enabled", ""), choose(rate_zero_seen, " RATE 0", "")));
      expect_read(12'h008, 32'h2, {tag, ": RATE_STATUS"}, 32'h3);
      expect_read(12'h104, model.reg_value(12'h104), {tag, ": STATUS"}, 32'hFF);
      expect_read(12'h10C, model.reg_value(12'h10C), {tag, ": UP_SEQ"}, 32'h01FF_FFFF);
      expect_read(12'h110, model.reg_value(12'h110), {tag, ": DOWN_SEQ"}, 32'h01FF_FFFF);
      read_counters(counts);
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < 16; k++)
          if (counts[d][k] < model.side[d].count[k] - late[d][k] || counts[d][k] > model.side[d].count[k] - early[d][k])
            fail($sformatf("%s: %s counter %0d (%s) is %0d, expected %0d to %0d", tag, direction_name(d), k,
                           counter_names[k], counts[d][k], model.side[d].count[k] - late[d][k],
                           model.side[d].count[k] - early[d][k]));
      reg_write(12'h00C, 32'h1);
    end else if (write_kept) begin
      // Power-on taken and RATE written back to 1: core_clk returns to clk_b, so the core is restarted
      // under mode B traffic.
      reads = 0;
      do begin
        reg_read(12'h008, value);
        reads++;
      end while (value[1:0] != 2'b10 && reads < 40);
      if (value[1:0] != 2'b10)
        fail($sformatf("%s: RATE is 1 after the write but RATE_STATUS is 0x%0h", tag, value));
      model.power_on();
      model_write(12'h004, 32'h1);
      core_reset_quiet();
      reg_write(12'h00C, 32'h1);
      lockstep_traffic(12, 1, 0);
      settle();
      check_state({tag, ", mode B"});
      check_counters({tag, ", mode B"});
    end else begin
      // Power-on taken: core_clk runs from clk_a, so the core is restarted under mode A traffic.
      reads = 0;
      do begin
        reg_read(12'h008, value);
        reads++;
      end while (value[1:0] != 2'b01 && reads < 40);
      if (value[1:0] != 2'b01)
        fail($sformatf("%s: RATE is 0 but RATE_STATUS is 0x%0h", tag, value));
      lanes_on_b = 0;
      model.power_on();
      core_reset_quiet();
      reg_write(12'h00C, 32'h1);
      lockstep_traffic(12, 1, 0);
      settle();
      check_state({tag, ", mode A"});
      check_counters({tag, ", mode A"});
      switch_rate(1);
    end
    $display("reset pair, %s: power-on %s, %0d errors", tag, choose(taken, "taken", "not taken"),
             errors - errors_before);
  endtask

  // Overlaps of 1 to 20 ns in both orders of the pins, at four phases of apb_clk, then every pair
  // that took the power-on again with a RATE write in one of the first 4 apb_clk cycles after the
  // APB release. In APB-first pairs that release ends the power-on term, which can outlast it by
  // one apb_clk cycle.
  task automatic overlapped_resets();
    bit took_power_on[2][10][4];
    int write_edge;
    settle();
    expect_read(12'h004, 32'h1, "RATE before the reset pairs");
    reg_write(12'h100, 32'h0);
    reg_write(12'h00C, 32'h1);

    // No credit returns, since the checkers stay suspended from the core reset on
    stream[UP].credit_percent   = 0;
    stream[DOWN].credit_percent = 0;
    power_on_pairs = 0;
    plain_pairs    = 0;
    for (int order = 0; order < 2; order++)
      foreach (overlaps[i])
        foreach (overlap_phases[j])
          reset_pair(order[0], overlaps[i], overlap_phases[j], took_power_on[order][i][j]);
    $display("reset pairs: %0d took the power-on, %0d did not", power_on_pairs, plain_pairs);

    // RATE writes, the setup edge stepping through 1 to 4 in each order
    pair_rate_writes      = 0;
    pair_rate_writes_lost = 0;
    for (int order = 0; order < 2; order++) begin
      bit unused;
      write_edge = 1;
      foreach (overlaps[i])
        foreach (overlap_phases[j])
          if (took_power_on[order][i][j]) begin
            reset_pair(order[0], overlaps[i], overlap_phases[j], unused, write_edge);
            write_edge = write_edge % 4 + 1;
          end
    end
    $display("reset pairs with a RATE write: %0d, writes lost %0d", pair_rate_writes, pair_rate_writes_lost);
    $display("FIGURE reset_pair_rate_writes_lost %0d", pair_rate_writes_lost);
    check_all("reset pairs");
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
    power_on_writes();
  endtask

  // Both reset pins low together for 150 ns with every clock running, then released together, APB
  // first or core first, and a RATE = 1 write whose setup phase is sampled at apb_clk edge 1 to 6
  // after the first release (3.6 ns after it, then every 10 ns). power_on_rst is registered from
  // apb_rst and the core reset as seen in apb_clk, so it ends one apb_clk cycle after apb_rst, and
  // some of these writes fall in that cycle. A write that completes must be kept: RATE reads 1 and
  // RATE_STATUS reaches 0x2 after the branch hold (specification, section 12.3). An access that
  // cannot be performed yet waits with apb_ready low (section 13.3).
  localparam int POWER_ON_EDGES = 6;

  realtime apb_first_leads[6]  = '{5.0, 10.0, 15.0, 20.0, 25.0, 30.0};
  realtime core_first_leads[3] = '{5.0, 15.0, 30.0};
  int      power_on_write_count;
  int      power_on_writes_lost;

  task automatic power_on_write(int order, realtime lead, int edge_number, output int waits);
    string     tag;
    realtime   fall;
    realtime   release_time;
    bit [31:0] value;
    bit        error;
    int        reads;
    tag = $sformatf("power-on write, %s, setup at apb_clk edge %0d", choose(order == 0, "pins released together",
                    $sformatf("%s released %0.1f ns first", choose(order == 1, "apb_rst_n", "core_rst_n"), lead)),
                    edge_number);

    // The pins fall 6.4 ns after an apb_clk edge, so that the first release comes 3.6 ns before one.
    @(posedge apb_clk);
    #6.4;
    fall = $realtime;
    release_time = fall + 150.0;
    core_rst_n = 0;
    apb_rst_n  = 0;
    model.power_on();
    fork
      begin
        wait_until(release_time);
        if (order == 2)
          core_rst_n = 1;
        else
          apb_rst_n = 1;
        if (order != 0)
          wait_until(release_time + lead);
        if (order == 2)
          apb_rst_n = 1;
        else
          core_rst_n = 1;
      end
      begin
        // The transfer drives its setup phase 1 ns after the edge that follows the request.
        wait_until(release_time + 3.6 + 10.0 * (edge_number - 2) - 5.0);
        apb_access(1, 12'h004, 32'h1, value, error, waits);
      end
    join
    power_on_write_count++;
    if (error)
      fail($sformatf("%s: PSLVERR after %0d wait states", tag, waits));
    model_write(12'h004, 32'h1);

    // RATE and RATE_STATUS once both pins are released
    wait_until(release_time + lead + 1.0);
    reg_read(12'h004, value);
    if (value != 32'h1) begin
      power_on_writes_lost++;
      fail($sformatf("%s: the write completed after %0d wait states but RATE reads 0x%0h", tag, waits, value));
    end
    reads = 0;
    do begin
      reg_read(12'h008, value);
      reads++;
    end while (value[1:0] != 2'b10 && reads < 40);
    if (value[1:0] != 2'b10)
      fail($sformatf("%s: RATE_STATUS is 0x%0h after %0d reads, not 0x2", tag, value, reads));
  endtask

  task automatic power_on_writes();
    string text;
    int    waits;
    power_on_write_count = 0;
    power_on_writes_lost = 0;
    wait_lanes();
    for (int order = 0; order < 3; order++) begin
      int leads;
      leads = (order == 0) ? 1 : (order == 1) ? 6 : 3;
      for (int i = 0; i < leads; i++) begin
        realtime lead;
        lead = (order == 0) ? 0.0 : (order == 1) ? apb_first_leads[i] : core_first_leads[i];
        text = "";
        for (int edge_number = 1; edge_number <= POWER_ON_EDGES; edge_number++) begin
          power_on_write(order, lead, edge_number, waits);
          text = {text, $sformatf(" %0d", waits)};
        end
        $display("power-on write wait states: %s lead_ns %0.1f edges_1_to_%0d%s",
                 choose(order == 0, "together", choose(order == 1, "apb_first", "core_first")), lead, POWER_ON_EDGES,
                 text);
      end
    end
    $display("power-on writes: %0d, lost %0d", power_on_write_count, power_on_writes_lost);
    $display("FIGURE power_on_writes_lost %0d", power_on_writes_lost);
    settle();
    check_state("power-on writes");
    check_counters("power-on writes");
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

  // ---------------------------------------------------------------------------
  // Offsets inside a packet
  // ---------------------------------------------------------------------------

  // New flits of one direction, then replays of those that began inside a packet with a wrong
  // offset, and two new flits after them
  task automatic carry_replays(int d, int flits);
    bit [7:0] misled[$];
    for (int k = 0; k < flits; k++) begin
      int       earlier;
      bit [7:0] seq;
      earlier = stream[d].wrong_offsets;
      seq = next_seq[d];
      send(d, new_flit(d));
      if (stream[d].wrong_offsets != earlier)
        misled.push_back(seq);
    end
    lanes.push_gap(d, 48);
    lanes.even_up();
    if (misled.size() == 0)
      fail($sformatf("no %s flit of %0d began inside a packet with a wrong offset", direction_name(d), flits));

    foreach (misled[i])
      send(d, replay_flit(d, misled[i]));
    lanes.push_gap(d, 48);
    lanes.even_up();
    send(d, new_flit(d));
    send(d, new_flit(d), 48);
  endtask

  // Flit 0x30 holds a 40-dword packet that ends at dword 10 of 0x31, written with offset 0.
  // 0x31 ends with a header at dword 30, and 0x32 gives offset 1, which is that header's payload.
  // 0x33 begins with 16 dwords of a packet from 0x32 and gives offset 9, inside them. Dwords 5
  // of 0x31, 1 of 0x32 and 9 of 0x33 look like headers. Then 0x31 and 0x33 are replayed.
  task automatic case_carry_offset(int d);
    string     tag;
    int        from;
    flit_t     flit[4];
    dword_t    header[5];
    bit [63:0] expected[$];
    tag = {direction_name(d), " carried packet"};
    header[0] = packet_header(2, 1, 40, 0, 8'h3C);
    header[1] = packet_header(3, 2, 19, 0, 8'h3C);
    header[2] = packet_header(4, 3, 2, 0, 8'h3C);
    header[3] = packet_header(5, 4, 45, 0, 8'h3C);
    header[4] = packet_header(6, 5, 3, 0, 8'h3C);
    foreach (flit[i])
      flit[i] = random_payload();
    flit[0][32*1 +: 32]  = header[0];
    flit[1][32*5 +: 32]  = packet_header(7, 6, 2, 0, 8'hC3);
    flit[1][32*11 +: 32] = header[1];
    flit[1][32*30 +: 32] = header[2];
    flit[2][32*1 +: 32]  = packet_header(8, 6, 2, 0, 8'hC3);
    flit[2][32*2 +: 32]  = header[3];
    flit[3][32*9 +: 32]  = packet_header(9, 6, 2, 0, 8'hC3);
    flit[3][32*17 +: 32] = header[4];
    flit[3][32*20 +: 32] &= 32'hFFFF_FFF0;
    flit[0] = finished(flit[0], FLIT_NEW, 8'h30, 5'd1);
    flit[1] = finished(flit[1], FLIT_NEW, 8'h31, 5'd0);
    flit[2] = finished(flit[2], FLIT_NEW, 8'h32, 5'd1);
    flit[3] = finished(flit[3], FLIT_NEW, 8'h33, 5'd9);

    from = observed[d].size();
    foreach (flit[i])
      send(d, flit[i]);
    lanes.push_gap(d, 48);
    lanes.even_up();
    send(d, restamp(flit[1], FLIT_REPLAY, 0, 8'd0), 48);
    send(d, restamp(flit[3], FLIT_REPLAY, 0, 8'd0), 48);
    check_all(tag);
    expected = '{packet_record(0, 2, 8'h30, 5'd1, get_dword(flit[0], 2), header[0]),
                 packet_record(0, 2, 8'h31, 5'd11, get_dword(flit[1], 12), header[1]),
                 packet_record(0, 2, 8'h31, 5'd30, get_dword(flit[2], 1), header[2]),
                 packet_record(0, 2, 8'h32, 5'd2, get_dword(flit[2], 3), header[3]),
                 packet_record(0, 2, 8'h33, 5'd17, get_dword(flit[3], 18), header[4]),
                 packet_record(1, 2, 8'h31, 5'd11, get_dword(flit[1], 12), header[1]),
                 packet_record(1, 2, 8'h33, 5'd17, get_dword(flit[3], 18), header[4])};
    expect_packets(tag, d, from, expected);
    for (int v = 0; v < 8; v++)
      expect_read(available_register(d, v), (v >= 1 && v <= 5) ? 32'd254 : 32'd255,
                  $sformatf("%s VC %0d available", tag, v), 32'hFF);
  endtask

  // Random traffic after a core reset. The credits owed and the packet left open by the runs before
  // it are dropped, so that every flit from the first on is in step with the model.
  task automatic carry_traffic();
    for (int d = 0; d < 2; d++) begin
      stream[d].carry.delete();
      foreach (stream[d].credit_owed[v])
        stream[d].credit_owed[v] = 0;
      stream[d].fixed_length         = 0;
      stream[d].data_vc              = -1;
      stream[d].max_length           = 63;
      stream[d].wrong_offset_percent = 50;
      sent_history[d].delete();
      returned_base[d] = stream[1 - d].data_sent;
    end

    // Both directions in step
    lockstep_traffic(40);
    check_all("carry offset traffic");

    // Replays restore the in-packet state from the checkpoint
    for (int d = 0; d < 2; d++)
      carry_replays(d, 8);
    check_all("carry offset replay");

    // 63-dword packets, each over three flits
    for (int d = 0; d < 2; d++) begin
      stream[d].fixed_length         = 63;
      stream[d].wrong_offset_percent = 100;
    end
    lockstep_traffic(12);
    for (int d = 0; d < 2; d++)
      carry_replays(d, 6);
    check_all("carry offset long packets");
    $display("flits with a wrong offset: up %0d, down %0d", stream[UP].wrong_offsets, stream[DOWN].wrong_offsets);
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
      "workload":     test_workload();
      "replay":       test_replay();
      "taploss":      test_taploss();
      "window":       test_window();
      "trace":        test_trace();
      "alignment":    test_alignment();
      "resets":       test_resets();
      "apb":          test_apb();
      "rate":         test_rate();
      "search_error": test_search_error();
      "credit_gap":   test_credit_gap();
      "align_record": test_align_record();
      default:        fail({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
