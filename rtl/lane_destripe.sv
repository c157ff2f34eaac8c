// =============================================================================
// lane_destripe.sv : lane input registers, beat assembly, flit alignment
// =============================================================================

module lane_destripe (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] lane_data,
  input  logic [3:0]   lane_valid,
  input  logic         verdict_valid,
  input  logic         verdict_pass,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_index,
  output logic         locked,
  output logic         lane_error_event,
  output logic         align_loss_event
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [127:0] lane_data_reg;
  logic [3:0]   lane_valid_reg;

  always_ff @(posedge clk) begin
    lane_data_reg <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lane_valid_reg <= '0;
    else
      lane_valid_reg <= lane_valid;
  end

  // ---------------------------------------------------------------------------
  // Byte reorder
  // ---------------------------------------------------------------------------
  // Beat byte i is byte i/4 of lane i%4.
  always_comb begin
    for (int i = 0; i < 16; i++)
      beat_data[8*i +: 8] = lane_data_reg[32*(i%4) + 8*(i/4) +: 8];
  end

  // ---------------------------------------------------------------------------
  // Lane check and slip
  // ---------------------------------------------------------------------------
  logic       all_valid;
  logic       failure;
  logic       slip;
  logic       slip_pending;
  logic       discard;
  logic [1:0] streak;

  assign all_valid        = &lane_valid_reg;
  assign lane_error_event = |lane_valid_reg && !all_valid;

  // While locked, streak counts failures in a row, so the third is streak == 2
  // on a failing verdict. While searching, streak is 0 with no pass to count,
  // 1 after a pass, and 2 or 3 after one or two failures in a row that
  // followed a pass. A CRC pass on a wrong boundary is practically
  // impossible, so after a pass the search rides through two failures in a
  // row, as lock does, and a link error burst costs only its flits.
  assign failure          = verdict_valid && !verdict_pass;
  assign align_loss_event = failure && locked && streak[1];
  assign slip             = failure && (locked ? streak[1] : streak[1] == streak[0]);

  // A slip decided in this cycle removes the beat presented in this cycle. With
  // no beat present it waits for the next one.
  assign discard    = slip || slip_pending;
  assign beat_valid = all_valid && !discard;

  always_ff @(posedge clk) begin
    if (rst)
      slip_pending <= 1'b0;
    else
      slip_pending <= discard && !all_valid;
  end

  // ---------------------------------------------------------------------------
  // Beat counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      beat_index <= '0;
    else if (beat_valid)
      beat_index <= beat_index + 3'd1;
  end

  // ---------------------------------------------------------------------------
  // Alignment state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      streak <= '0;
    end else if (verdict_valid) begin
      if (!locked) begin
        locked <= verdict_pass && streak == 2'd1;
        if (verdict_pass)
          streak <= streak == 2'd1 ? 2'd0 : 2'd1;
        else
          streak <= streak == 2'd0 || streak == 2'd3 ? 2'd0 : streak + 2'd1;
      end else if (verdict_pass) begin
        streak <= '0;
      end else begin
        locked <= !streak[1];
        streak <= streak[1] ? 2'd0 : streak + 2'd1;
      end
    end
  end

endmodule
