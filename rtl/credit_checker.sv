// =============================================================================
// credit_checker.sv : per-VC credit counts, overrun and over-return checks
// =============================================================================

module credit_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  own_valid,
  input  logic [63:0] own_header,
  input  logic [1:0]  own_charge,
  input  logic [1:0]  return_valid,
  input  logic [63:0] return_header,
  input  logic [1:0]  return_charge,
  input  logic [63:0] limit,
  input  logic        reload,
  input  logic        flags_hold,
  input  logic        suspend_set,
  output logic [63:0] available,
  output logic        suspended,
  output logic [1:0]  overrun_event,
  output logic [1:0]  over_return_event
);

  // ===========================================================================
  // Input stage
  // ===========================================================================

  // Every input is registered together, so that packets, reloads, suspends
  // and flags_hold keep the order in which they were presented. The VC is
  // decoded here to keep it out of the counter loop. Slot 0 is in the low
  // byte of each decoded vector.
  logic [15:0] consume_decode;
  logic [15:0] return_decode;
  logic [15:0] consume_hit;
  logic [15:0] return_hit;
  logic [15:0] return_count;
  logic        reload_q;
  logic        suspend_set_q;
  logic        flags_hold_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    logic [6:0]  own;
    logic [6:0]  other;
    logic        consume;
    logic        credit_return;

    assign own           = own_header[32*slot +: 7];
    assign other         = return_header[32*slot +: 7];
    assign consume       = own_valid[slot] & own_charge[slot] & |own[3:1];
    assign credit_return = return_valid[slot] & return_charge[slot] & (other[3:0] == 4'd1);

    assign consume_decode[8*slot +: 8] = {8{consume}} & (8'd1 << own[6:4]);
    assign return_decode[8*slot +: 8]  = {8{credit_return}} & (8'd1 << other[6:4]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      consume_hit   <= '0;
      return_hit    <= '0;
      reload_q      <= 1'b0;
      suspend_set_q <= 1'b0;
      flags_hold_q  <= 1'b0;
    end else begin
      consume_hit   <= consume_decode;
      return_hit    <= return_decode;
      reload_q      <= reload;
      suspend_set_q <= suspend_set;
      flags_hold_q  <= flags_hold;
    end
  end

  always_ff @(posedge clk) begin
    return_count <= {return_header[55:48], return_header[23:16]};
  end

  // ===========================================================================
  // Counter update
  // ===========================================================================

  // Returns are applied before consumes, slot 0 before slot 1. Once the first
  // return clamps, the second can only clamp again, so every count is the
  // limit or the plain sum of the cycle. Each outcome is taken from the sign
  // of one multi-operand sum, which keeps the counter loop to a single carry
  // chain.
  logic       flags_on;
  logic [7:0] available_next [8];
  logic [7:0] overrun_first;
  logic [7:0] overrun_second;
  logic [7:0] over_return_first;
  logic [7:0] over_return_second;

  // A tap loss clears tap fail pending and sets the suspension at the same
  // edge, and suspended rises one cycle after suspend_set_q, so the flags look
  // at suspend_set_q as well to leave no cycle between the two.
  assign flags_on = ~suspended & ~suspend_set_q & ~flags_hold_q;

  for (genvar vc = 0; vc < 8; vc++) begin : g_vc
    logic [10:0] current;
    logic [10:0] vc_limit;
    logic        first_return;
    logic        second_return;
    logic [10:0] first_count;
    logic [10:0] second_count;
    logic        first_consume;
    logic        second_consume;
    logic [10:0] consumes;
    logic [10:0] first_margin;
    logic [10:0] margin;
    logic [10:0] sum;
    logic [10:0] limit_left;
    logic        first_clamp;
    logic        clamp;
    logic        returned_zero;
    logic        short;
    logic [7:0]  from_limit;
    logic [7:0]  from_sum;

    assign current  = 11'(available[8*vc +: 8]);
    assign vc_limit = 11'(limit[8*vc +: 8]);

    assign first_return   = return_hit[vc];
    assign second_return  = return_hit[8+vc];
    assign first_count    = first_return ? 11'(return_count[7:0]) : 11'd0;
    assign second_count   = second_return ? 11'(return_count[15:8]) : 11'd0;
    assign first_consume  = consume_hit[vc];
    assign second_consume = consume_hit[8+vc];
    assign consumes       = 11'(first_consume) + 11'(second_consume);

    // Sums
    assign first_margin = vc_limit - current - first_count;
    assign margin       = vc_limit - current - first_count - second_count;
    assign sum          = current + first_count + second_count - consumes;
    assign limit_left   = vc_limit - consumes;

    assign first_clamp = first_return & first_margin[10];
    assign clamp       = (first_return | second_return) & margin[10];

    // Consumes
    assign returned_zero = clamp ? vc_limit == 11'd0 : (current == 11'd0) & (first_count == 11'd0) & (second_count == 11'd0);
    assign short         = clamp ? limit_left[10] : sum[10];

    assign from_limit         = limit_left[10] ? 8'd0 : limit_left[7:0];
    assign from_sum           = sum[10] ? 8'd0 : sum[7:0];
    assign available_next[vc] = reload_q ? vc_limit[7:0] : (clamp ? from_limit : from_sum);

    // Events
    assign overrun_first[vc]      = first_consume & (second_consume ? returned_zero : short);
    assign overrun_second[vc]     = second_consume & short;
    assign over_return_first[vc]  = first_clamp;
    assign over_return_second[vc] = second_return & (first_clamp ? second_count != 11'd0 : clamp);
  end

  // ===========================================================================
  // State
  // ===========================================================================

  // A reload in the same cycle as packets acts after them, and a suspend in
  // the same cycle as a reload wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      available <= '0;
      suspended <= 1'b1;
    end else begin
      for (int vc = 0; vc < 8; vc++)
        available[8*vc +: 8] <= available_next[vc];
      suspended <= suspend_set_q | (suspended & ~reload_q);
    end
  end

  // ===========================================================================
  // Events
  // ===========================================================================

  // The per-VC terms and the flags are registered before the OR over the VCs,
  // which keeps the OR off the end of the carry chains. Every event is
  // therefore raised one cycle after the count update that caused it.
  logic       flags_on_q;
  logic [7:0] overrun_first_q;
  logic [7:0] overrun_second_q;
  logic [7:0] over_return_first_q;
  logic [7:0] over_return_second_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_on_q           <= 1'b0;
      overrun_first_q      <= '0;
      overrun_second_q     <= '0;
      over_return_first_q  <= '0;
      over_return_second_q <= '0;
      overrun_event        <= '0;
      over_return_event    <= '0;
    end else begin
      flags_on_q           <= flags_on;
      overrun_first_q      <= overrun_first;
      overrun_second_q     <= overrun_second;
      over_return_first_q  <= over_return_first;
      over_return_second_q <= over_return_second;
      overrun_event[0]     <= flags_on_q & |overrun_first_q;
      overrun_event[1]     <= flags_on_q & |overrun_second_q;
      over_return_event[0] <= flags_on_q & |over_return_first_q;
      over_return_event[1] <= flags_on_q & |over_return_second_q;
    end
  end

endmodule
