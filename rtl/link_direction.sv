// =============================================================================
// link_direction.sv : one direction's pipeline, lanes to trace records
// =============================================================================

module link_direction #(
  parameter int FILTER_ENTRIES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [127:0]                lane_data,
  input  logic [3:0]                  lane_valid,

  input  logic                        ack_valid,
  input  logic [7:0]                  ack_seq,
  output logic                        hdr_ack_valid,
  output logic [7:0]                  hdr_ack_seq,

  output logic [1:0]                  pkt_valid,
  output logic [63:0]                 pkt_header,
  output logic [1:0]                  pkt_charge,
  input  logic [1:0]                  return_valid,
  input  logic [63:0]                 return_header,
  input  logic [1:0]                  return_charge,
  input  logic                        flags_hold,
  input  logic                        suspend_set,
  output logic                        tap_fail_pending,
  output logic                        tap_loss_event,

  input  logic                        trace_enable,
  input  logic                        event_enable,
  input  logic                        credit_reload,
  input  logic [63:0]                 credit_limit,
  input  logic [FILTER_ENTRIES-1:0]   filter_enable,
  input  logic [FILTER_ENTRIES*64-1:0] filter_match,
  input  logic [FILTER_ENTRIES*64-1:0] filter_mask,

  output logic                        locked,
  output logic                        synced,
  output logic                        window_empty,
  output logic [7:0]                  expected,
  output logic [7:0]                  oldest,
  output logic [7:0]                  newest,
  output logic [63:0]                 credit_available,
  output logic                        credit_suspended,

  output logic                        fifo_write,
  output logic [63:0]                 fifo_data,
  input  logic                        fifo_full,

  output logic [21:0]                 event_pulse
);

  // ---------------------------------------------------------------------------
  // Lane destripe, CRC and hold buffer
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [2:0]   beat_index;
  logic         verdict_valid;
  logic         verdict_pass;
  logic         lane_error_event;
  logic         align_loss_event;

  lane_destripe u_destripe (
    .clk              (clk),
    .rst              (rst),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .verdict_valid    (verdict_valid),
    .verdict_pass     (verdict_pass),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .locked           (locked),
    .lane_error_event (lane_error_event),
    .align_loss_event (align_loss_event)
  );

  flit_crc u_crc (
    .clk           (clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .verdict_valid (verdict_valid),
    .verdict_pass  (verdict_pass)
  );

  logic         drain_valid;
  logic [127:0] drain_data;
  logic [2:0]   drain_index;

  flit_hold_buffer u_hold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .verdict_valid (verdict_valid),
    .verdict_pass  (verdict_pass),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_index   (drain_index)
  );

  logic crc_fail;
  logic good_flit;

  assign crc_fail  = verdict_valid & ~verdict_pass;
  assign good_flit = verdict_valid & verdict_pass;

  // ---------------------------------------------------------------------------
  // Replay tracker with its shadow banks
  // ---------------------------------------------------------------------------

  logic         x_valid;
  logic [127:0] x_data;
  logic [2:0]   x_index;
  logic         x_extract;
  logic         x_replay;
  logic         x_charge;
  logic         x_restore;
  logic         x_resync;
  logic [7:0]   x_seq;
  logic         seq_error_event;
  logic         replay_flit_event;
  logic         replay_mismatch_event;
  logic         ack_out_of_window_event;
  logic         window_overrun_event;

  replay_tracker u_tracker (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .drain_valid             (drain_valid),
    .drain_data              (drain_data),
    .drain_index             (drain_index),
    .crc_fail                (crc_fail),
    .ack_valid               (ack_valid),
    .ack_seq                 (ack_seq),
    .hdr_ack_valid           (hdr_ack_valid),
    .hdr_ack_seq             (hdr_ack_seq),
    .x_valid                 (x_valid),
    .x_data                  (x_data),
    .x_index                 (x_index),
    .x_extract               (x_extract),
    .x_replay                (x_replay),
    .x_charge                (x_charge),
    .x_restore               (x_restore),
    .x_resync                (x_resync),
    .x_seq                   (x_seq),
    .synced                  (synced),
    .tap_fail_pending        (tap_fail_pending),
    .window_empty            (window_empty),
    .expected                (expected),
    .oldest                  (oldest),
    .newest                  (newest),
    .seq_error_event         (seq_error_event),
    .replay_flit_event       (replay_flit_event),
    .replay_mismatch_event   (replay_mismatch_event),
    .ack_out_of_window_event (ack_out_of_window_event),
    .tap_loss_event          (tap_loss_event),
    .window_overrun_event    (window_overrun_event)
  );

  // ---------------------------------------------------------------------------
  // Packet extractor with its checkpoint memory
  // ---------------------------------------------------------------------------

  logic [63:0] pkt_payload;
  logic [15:0] pkt_seq;
  logic [9:0]  pkt_offset;
  logic [1:0]  pkt_replay;
  logic [1:0]  malformed_event;

  packet_extractor u_extractor (
    .clk             (clk),
    .rst             (rst),
    .x_valid         (x_valid),
    .x_data          (x_data),
    .x_index         (x_index),
    .x_extract       (x_extract),
    .x_replay        (x_replay),
    .x_charge        (x_charge),
    .x_restore       (x_restore),
    .x_resync        (x_resync),
    .x_seq           (x_seq),
    .pkt_valid       (pkt_valid),
    .pkt_header      (pkt_header),
    .pkt_payload     (pkt_payload),
    .pkt_seq         (pkt_seq),
    .pkt_offset      (pkt_offset),
    .pkt_replay      (pkt_replay),
    .pkt_charge      (pkt_charge),
    .malformed_event (malformed_event)
  );

  // ---------------------------------------------------------------------------
  // Credit checker
  // ---------------------------------------------------------------------------

  logic [1:0] overrun_event;
  logic [1:0] over_return_event;

  credit_checker u_credit (
    .clk               (clk),
    .rst               (rst),
    .own_valid         (pkt_valid),
    .own_header        (pkt_header),
    .own_charge        (pkt_charge),
    .return_valid      (return_valid),
    .return_header     (return_header),
    .return_charge     (return_charge),
    .limit             (credit_limit),
    .reload            (credit_reload),
    .flags_hold        (flags_hold),
    .suspend_set       (suspend_set),
    .available         (credit_available),
    .suspended         (credit_suspended),
    .overrun_event     (overrun_event),
    .over_return_event (over_return_event)
  );

  // ---------------------------------------------------------------------------
  // Trace filter and record writer
  // ---------------------------------------------------------------------------

  logic [1:0]  sel_valid;
  logic [63:0] sel_header;
  logic [63:0] sel_payload;
  logic [15:0] sel_seq;
  logic [9:0]  sel_offset;
  logic [1:0]  sel_replay;
  logic [7:0]  sel_entry;

  trace_filter #(
    .ENTRIES (FILTER_ENTRIES)
  ) u_filter (
    .clk         (clk),
    .rst         (rst),
    .pkt_valid   (pkt_valid),
    .pkt_header  (pkt_header),
    .pkt_payload (pkt_payload),
    .pkt_seq     (pkt_seq),
    .pkt_offset  (pkt_offset),
    .pkt_replay  (pkt_replay),
    .match       (filter_match),
    .mask        (filter_mask),
    .enable      (filter_enable),
    .sel_valid   (sel_valid),
    .sel_header  (sel_header),
    .sel_payload (sel_payload),
    .sel_seq     (sel_seq),
    .sel_offset  (sel_offset),
    .sel_replay  (sel_replay),
    .sel_entry   (sel_entry)
  );

  logic [11:1] error_event;
  logic        record_written_event;
  logic [2:0]  record_drop_event;
  logic        align_loss_record;

  // An alignment loss is raised on the failing verdict that also gives a CRC
  // failure, and the lower code takes the cycle. Its record is therefore
  // formed one cycle later, which no CRC failure can share, because verdicts
  // are at least eight cycles apart.
  always_ff @(posedge clk) begin
    if (rst)
      align_loss_record <= 1'b0;
    else
      align_loss_record <= align_loss_event;
  end

  assign error_event[1]  = lane_error_event;
  assign error_event[2]  = crc_fail;
  assign error_event[3]  = align_loss_record;
  assign error_event[4]  = seq_error_event;
  assign error_event[5]  = replay_mismatch_event;
  assign error_event[6]  = ack_out_of_window_event;
  assign error_event[7]  = tap_loss_event;
  assign error_event[8]  = window_overrun_event;
  assign error_event[9]  = |overrun_event;
  assign error_event[10] = |over_return_event;
  assign error_event[11] = |malformed_event;

  trace_record_writer u_writer (
    .clk                  (clk),
    .rst                  (rst),
    .trace_enable         (trace_enable),
    .event_enable         (event_enable),
    .sel_valid            (sel_valid),
    .sel_header           (sel_header),
    .sel_payload          (sel_payload),
    .sel_seq              (sel_seq),
    .sel_offset           (sel_offset),
    .sel_replay           (sel_replay),
    .sel_entry            (sel_entry),
    .error_event          (error_event),
    .expected             (expected),
    .fifo_write           (fifo_write),
    .fifo_data            (fifo_data),
    .fifo_full            (fifo_full),
    .record_written_event (record_written_event),
    .record_drop_event    (record_drop_event)
  );

  // ---------------------------------------------------------------------------
  // Event sources, numbered as the event counters expect
  // ---------------------------------------------------------------------------

  assign event_pulse[0]     = good_flit;
  assign event_pulse[1]     = crc_fail;
  assign event_pulse[2]     = lane_error_event;
  assign event_pulse[3]     = align_loss_event;
  assign event_pulse[4]     = seq_error_event;
  assign event_pulse[5]     = replay_flit_event;
  assign event_pulse[6]     = replay_mismatch_event;
  assign event_pulse[7]     = ack_out_of_window_event;
  assign event_pulse[8]     = tap_loss_event;
  assign event_pulse[9]     = window_overrun_event;
  assign event_pulse[11:10] = pkt_valid;
  assign event_pulse[13:12] = malformed_event;
  assign event_pulse[15:14] = overrun_event;
  assign event_pulse[17:16] = over_return_event;
  assign event_pulse[18]    = record_written_event;
  assign event_pulse[21:19] = record_drop_event;

endmodule
