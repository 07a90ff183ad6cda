// Packet control: window merge and playout scheduler on one slot table.
module packet_control
  import djr_pkg::*;
#(
  parameter int NUM_STREAMS = 4
) (
  input  logic                           clk,
  input  logic                           rst,

  // HEADERS AND DECISIONS
  input  logic                           hdr_valid_a,
  input  logic [STREAM_W-1:0]            hdr_stream_a,
  input  logic [SEQ_W-1:0]               hdr_seq_a,
  output logic                           hdr_ack_a,
  input  logic                           hdr_valid_b,
  input  logic [STREAM_W-1:0]            hdr_stream_b,
  input  logic [SEQ_W-1:0]               hdr_seq_b,
  output logic                           hdr_ack_b,
  output logic                           dec_valid,
  output logic                           dec_path,
  output logic                           dec_write,

  // COPY ENDS
  input  logic                           end_valid,
  input  logic                           end_path,
  input  logic                           end_good,
  input  logic [DESC_W-1:0]              end_desc,
  output logic                           end_resp_valid,
  output logic                           end_resp_path,
  output logic                           end_keep,
  output logic [1:0]                     copy_abort,

  // TIME, CONFIGURATION AND POOL LEVEL
  input  logic [DUE_W-1:0]               now_units,
  input  logic [NUM_STREAMS-1:0]         cfg_enable,
  input  logic [NUM_STREAMS*DELAY_W-1:0] cfg_delay,
  input  logic                           pool_low,

  // RELEASE RECORDS
  output logic                           rel_valid,
  input  logic                           rel_ready,
  output logic [1:0]                     rel_kind,
  output logic [STREAM_W-1:0]            rel_stream,
  output logic [SEQ_W-1:0]               rel_seq,
  output logic [DESC_W-1:0]              rel_desc,

  // STATUS AND EVENTS
  output logic [NUM_STREAMS-1:0]         st_flushing,
  output logic [NUM_STREAMS-1:0]         st_locked,
  output logic                           busy,
  output logic [NUM_STREAMS*6-1:0]       stream_events,
  output logic                           inactive_event
);

  localparam int NS = NUM_STREAMS;

  logic [NS-1:0][NUM_SLOTS-1:0][1:0]        slot_state;
  logic [NS-1:0][NUM_SLOTS-1:0][DUE_W-1:0]  slot_due;
  logic [NS-1:0][NUM_SLOTS-1:0][DESC_W-1:0] slot_desc;
  logic [NS-1:0][SEQ_W-1:0]                 head;
  logic [NS-1:0]                            stream_active;
  logic [NS-1:0]                            stream_locked;
  logic [NS-1:0]                            stream_flushing;
  logic [NS-1:0]                            stream_judged;
  logic [NS-1:0]                            stream_reload;
  logic                                     judge_touch;
  logic [STREAM_W-1:0]                      judge_touch_stream;
  logic [SLOT_W-1:0]                        judge_touch_slot;
  logic                                     end_touch;
  logic [STREAM_W-1:0]                      end_touch_stream;
  logic [SLOT_W-1:0]                        end_touch_slot;
  logic                                     sched_clear;
  logic                                     sched_advance;
  logic [STREAM_W-1:0]                      sched_stream;
  logic [SLOT_W-1:0]                        sched_index;
  logic [SEQ_W-1:0]                         sched_head;
  logic                                     merge_busy;
  logic                                     scheduler_busy;
  logic [NS-1:0]                            released;
  logic [NS-1:0]                            lost;
  logic [NS-1:0]                            kept;
  logic [NS-1:0]                            duplicate;
  logic [NS-1:0]                            late;
  logic [NS-1:0]                            ahead;

  // MERGE
  merge #(.NUM_STREAMS(NS)) u_merge (
    .clk             (clk),
    .rst             (rst),
    .hdr_valid_a     (hdr_valid_a),
    .hdr_stream_a    (hdr_stream_a),
    .hdr_seq_a       (hdr_seq_a),
    .hdr_ack_a       (hdr_ack_a),
    .hdr_valid_b     (hdr_valid_b),
    .hdr_stream_b    (hdr_stream_b),
    .hdr_seq_b       (hdr_seq_b),
    .hdr_ack_b       (hdr_ack_b),
    .dec_valid       (dec_valid),
    .dec_path        (dec_path),
    .dec_write       (dec_write),
    .end_valid       (end_valid),
    .end_path        (end_path),
    .end_good        (end_good),
    .end_desc        (end_desc),
    .end_resp_valid  (end_resp_valid),
    .end_resp_path   (end_resp_path),
    .end_keep        (end_keep),
    .copy_abort      (copy_abort),
    .now_units       (now_units),
    .cfg_enable      (cfg_enable),
    .cfg_delay       (cfg_delay),
    .slot_state      (slot_state),
    .slot_due        (slot_due),
    .slot_desc       (slot_desc),
    .head            (head),
    .stream_active   (stream_active),
    .stream_locked   (stream_locked),
    .stream_flushing (stream_flushing),
    .stream_judged   (stream_judged),
    .stream_reload   (stream_reload),
    .judge_touch        (judge_touch),
    .judge_touch_stream (judge_touch_stream),
    .judge_touch_slot   (judge_touch_slot),
    .end_touch          (end_touch),
    .end_touch_stream   (end_touch_stream),
    .end_touch_slot     (end_touch_slot),
    .sched_clear     (sched_clear),
    .sched_advance   (sched_advance),
    .sched_stream    (sched_stream),
    .sched_index     (sched_index),
    .sched_head      (sched_head),
    .busy            (merge_busy),
    .kept_event      (kept),
    .duplicate_event (duplicate),
    .late_event      (late),
    .ahead_event     (ahead),
    .inactive_event  (inactive_event)
  );

  // PLAYOUT
  playout_scheduler #(.NUM_STREAMS(NS)) u_playout_scheduler (
    .clk             (clk),
    .rst             (rst),
    .slot_state      (slot_state),
    .slot_due        (slot_due),
    .slot_desc       (slot_desc),
    .head            (head),
    .stream_active   (stream_active),
    .stream_locked   (stream_locked),
    .stream_flushing (stream_flushing),
    .stream_judged   (stream_judged),
    .stream_reload   (stream_reload),
    .judge_touch        (judge_touch),
    .judge_touch_stream (judge_touch_stream),
    .judge_touch_slot   (judge_touch_slot),
    .end_touch          (end_touch),
    .end_touch_stream   (end_touch_stream),
    .end_touch_slot     (end_touch_slot),
    .now_units       (now_units),
    .pool_low        (pool_low),
    .sched_clear     (sched_clear),
    .sched_advance   (sched_advance),
    .sched_stream    (sched_stream),
    .sched_index     (sched_index),
    .sched_head      (sched_head),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_kind        (rel_kind),
    .rel_stream      (rel_stream),
    .rel_seq         (rel_seq),
    .rel_desc        (rel_desc),
    .busy            (scheduler_busy),
    .released_event  (released),
    .lost_event      (lost)
  );

  // STATUS AND EVENTS
  for (genvar s = 0; s < NS; s++) begin : g_events
    assign stream_events[6*s +: 6] = {ahead[s], late[s], duplicate[s], kept[s], lost[s], released[s]};
  end

  assign st_flushing = stream_flushing;
  assign st_locked   = stream_locked;
  assign busy        = merge_busy | scheduler_busy;

endmodule
