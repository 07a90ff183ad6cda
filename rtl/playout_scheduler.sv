// Playout scheduler: round-robin stream visits, due search and release records.
module playout_scheduler
  import djr_pkg::*;
#(
  parameter int NUM_STREAMS = 4,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                                              clk,
  input  logic                                              rst,

  // SLOT TABLE
  input  logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0][1:0]        slot_state,
  input  logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0][DUE_W-1:0]  slot_due,
  input  logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0][DESC_W-1:0] slot_desc,
  input  logic [NUM_STREAMS-1:0][SEQ_W-1:0]                 head,
  input  logic [NUM_STREAMS-1:0]                            stream_active,
  input  logic [NUM_STREAMS-1:0]                            stream_locked,
  input  logic [NUM_STREAMS-1:0]                            stream_flushing,
  input  logic [NUM_STREAMS-1:0]                            stream_judged,
  input  logic [NUM_STREAMS-1:0]                            stream_reload,
  input  logic                                              judge_touch,
  input  logic [STREAM_W-1:0]                               judge_touch_stream,
  input  logic [SLOT_W-1:0]                                 judge_touch_slot,
  input  logic                                              end_touch,
  input  logic [STREAM_W-1:0]                               end_touch_stream,
  input  logic [SLOT_W-1:0]                                 end_touch_slot,
  input  logic [DUE_W-1:0]                                  now_units,
  input  logic                                              pool_low,

  // SLOT AND HEAD UPDATES
  output logic                                              sched_clear,
  output logic                                              sched_advance,
  output logic [STREAM_W-1:0]                               sched_stream,
  output logic [SLOT_W-1:0]                                 sched_index,
  output logic [SEQ_W-1:0]                                  sched_head,

  // RELEASE RECORDS
  output logic                                              rel_valid,
  input  logic                                              rel_ready,
  output logic [1:0]                                        rel_kind,
  output logic [STREAM_W-1:0]                               rel_stream,
  output logic [SEQ_W-1:0]                                  rel_seq,
  output logic [DESC_W-1:0]                                 rel_desc,

  // STATUS AND EVENTS
  output logic                                              busy,
  output logic [NUM_STREAMS-1:0]                            released_event,
  output logic [NUM_STREAMS-1:0]                            lost_event
);

  localparam int NS       = NUM_STREAMS;
  localparam int QPTR_W   = $clog2(QUEUE_DEPTH);
  localparam int QCOUNT_W = QPTR_W + 1;
  localparam int RECORD_W = 2 + STREAM_W + SEQ_W + DESC_W;

  typedef enum logic [1:0] {
    VISIT_SELECT,
    VISIT_SEARCH,
    VISIT_ACT
  } visit_phase_e;

  visit_phase_e         phase_q;
  logic [STREAM_W-1:0]  visit_stream_q;
  logic [NS-1:0]        visit_dec_q;            // one-hot copy of the visited stream
  logic                 visit_flush_q;          // flush walk instead of playout
  logic                 visit_stale_q;          // head reloaded or flush started since select
  logic [STREAM_W-1:0]  last_stream_q;

  // ROUND-ROBIN SELECT
  logic [NS-1:0]       eligible;
  logic                pick_found;
  logic [STREAM_W-1:0] pick;
  logic [NS-1:0]       pick_dec;

  assign eligible = (stream_active & stream_locked) | stream_flushing;

  always_comb begin
    int candidate;

    pick_found = 1'b0;
    pick       = '0;
    for (int step = NS; step >= 1; step--) begin
      candidate = int'(last_stream_q) + step;
      if (candidate >= NS) begin
        candidate = candidate - NS;
      end
      if (eligible[candidate]) begin
        pick_found = 1'b1;
        pick       = STREAM_W'(candidate);
      end
    end
    for (int k = 0; k < NS; k++) begin
      pick_dec[k] = (pick == STREAM_W'(k));
    end
  end

  // DUE SEARCH
  // One cycle selects the visited stream's slots, subtracts 64 due times
  // from now and reduces them to a single "some complete slot is due" bit.
  // The head slot is copied in the same cycle. A write to that slot in this
  // cycle makes the copy stale, so the act cycle waits for a fresh one.
  logic [NUM_SLOTS-1:0][1:0]        row_state;
  logic [NUM_SLOTS-1:0][DUE_W-1:0]  row_due;
  logic [NUM_SLOTS-1:0][DESC_W-1:0] row_desc;
  logic [SEQ_W-1:0]                 visit_head;
  logic [NUM_SLOTS-1:0]             head_dec;
  logic [NUM_SLOTS-1:0]             due_bit;
  logic [1:0]                       head_state;
  logic                             visit_reload;
  logic                             head_touched;

  // The stream select of the slot rows drives about 1,300 loads, so it is
  // held in one copy per group of 8 slots to keep its buffer tree shallow.
  // Each copy is an instance of its own, because synthesis merges equal
  // registers within a module.
  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS      = NUM_SLOTS / GROUP_SLOTS;

  logic [GROUPS-1:0][NS-1:0] row_select;
  logic                      select_load;

  assign select_load = (phase_q == VISIT_SELECT) & pick_found;

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    copy_reg #(.WIDTH(NS)) u_copy (
      .clk  (clk),
      .load (select_load),
      .d    (pick_dec),
      .q    (row_select[g])
    );
  end

  for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_row
    logic [NS-1:0]             select;
    logic [NS-1:0][1:0]        state_term;
    logic [NS-1:0][DUE_W-1:0]  due_term;
    logic [NS-1:0][DESC_W-1:0] desc_term;

    assign select = row_select[j / GROUP_SLOTS];

    for (genvar k = 0; k < NS; k++) begin : g_stream
      assign state_term[k] = slot_state[k][j] & {2{select[k]}};
      assign due_term[k]   = slot_due[k][j] & {DUE_W{select[k]}};
      assign desc_term[k]  = slot_desc[k][j] & {DESC_W{select[k]}};
    end

    always_comb begin
      row_state[j] = '0;
      row_due[j]   = '0;
      row_desc[j]  = '0;
      for (int k = 0; k < NS; k++) begin
        row_state[j] = row_state[j] | state_term[k];
        row_due[j]   = row_due[j] | due_term[k];
        row_desc[j]  = row_desc[j] | desc_term[k];
      end
    end
  end

  always_comb begin
    visit_head   = '0;
    visit_reload = 1'b0;
    for (int k = 0; k < NS; k++) begin
      visit_head   = visit_head | (head[k] & {SEQ_W{visit_dec_q[k]}});
      visit_reload = visit_reload | (visit_dec_q[k] & stream_reload[k]);
    end
  end

  // A slot is due while bit 11 of (now - due) is 0. The subtract is split in
  // two 6-bit halves, so that the borrow chain is half as long. The time is
  // registered here first because it comes from the always-on branch and fans
  // out to 64 compares; a due bit one cycle late is harmless.
  localparam int HALF_W = DUE_W / 2;

  logic [DUE_W-1:0] now_q;

  always_ff @(posedge clk) begin
    now_q <= now_units;
  end

  for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_due
    logic [HALF_W-1:0] high_age;
    logic              low_borrow;
    logic              age_sign;

    assign high_age    = now_q[DUE_W-1:HALF_W] - row_due[j][DUE_W-1:HALF_W];
    assign low_borrow  = (now_q[HALF_W-1:0] < row_due[j][HALF_W-1:0]);
    assign age_sign    = high_age[HALF_W-1] ^ (low_borrow & (high_age[HALF_W-2:0] == '0));
    assign due_bit[j]  = (row_state[j] == SLOT_COMPLETE) & ~age_sign;
    assign head_dec[j] = (visit_head[SLOT_W-1:0] == SLOT_W'(j));
  end

  always_comb begin
    head_state = '0;
    for (int j = 0; j < NUM_SLOTS; j++) begin
      head_state = head_state | (row_state[j] & {2{head_dec[j]}});
    end
  end

  assign head_touched = (judge_touch & (judge_touch_stream == visit_stream_q)
                         & (judge_touch_slot == visit_head[SLOT_W-1:0]))
                      | (end_touch & (end_touch_stream == visit_stream_q)
                         & (end_touch_slot == visit_head[SLOT_W-1:0]));

  logic              any_due_q;
  logic              act_touched_q;
  logic [1:0]        act_state_q;
  logic [SEQ_W-1:0]  act_seq_q;                 // head, also the flush walk position

  logic act_wait;

  always_ff @(posedge clk) begin
    if (phase_q == VISIT_SEARCH) begin
      any_due_q <= |due_bit;
      act_seq_q <= visit_head;
    end
  end

  // While the act cycle waits, the head slot copy is refreshed every cycle
  // and the due result is kept.
  always_ff @(posedge clk) begin
    if ((phase_q == VISIT_SEARCH) || act_wait) begin
      act_touched_q <= head_touched;
      act_state_q   <= head_state;
    end
  end

  // ACT
  // A flushing stream is unlocked and its head is free, so the flush walk
  // steps the head through the 64 slots and clears each one on its way.
  // The descriptor is read now: a complete slot's descriptor never changes.
  logic [DESC_W-1:0] act_desc;

  always_comb begin
    act_desc = '0;
    for (int j = 0; j < NUM_SLOTS; j++) begin
      act_desc = act_desc | (row_desc[j] & {DESC_W{act_seq_q[SLOT_W-1:0] == SLOT_W'(j)}});
    end
  end

  logic visit_active;
  logic visit_flushing;
  logic visit_judged;
  logic queue_full;
  logic act_go;
  logic release_go;
  logic loss_go;
  logic walk_go;
  logic discard_go;
  logic push;
  logic [1:0] push_kind;

  assign visit_active   = |(visit_dec_q & stream_active & stream_locked);
  assign visit_flushing = |(visit_dec_q & stream_flushing);
  assign visit_judged   = |(visit_dec_q & stream_judged);

  logic [QCOUNT_W-1:0] queue_count_q;

  // The head of a stream whose header is judged in this cycle is never moved.
  // The act cycle then waits, as it does for a full queue or a head slot
  // written in the previous cycle, and acts in the next free cycle.
  assign queue_full = (queue_count_q == QCOUNT_W'(QUEUE_DEPTH));
  assign act_wait   = (phase_q == VISIT_ACT) & ~visit_stale_q & (act_touched_q | visit_judged | queue_full);
  assign act_go     = (phase_q == VISIT_ACT) & ~visit_stale_q & ~act_touched_q & ~visit_judged & ~queue_full;
  assign release_go = act_go & ~visit_flush_q & visit_active & (act_state_q == SLOT_COMPLETE)
                    & (any_due_q | pool_low);
  assign loss_go    = act_go & ~visit_flush_q & visit_active & (act_state_q == SLOT_EMPTY) & any_due_q;
  assign walk_go    = act_go & visit_flush_q & visit_flushing;
  assign discard_go = walk_go & (act_state_q == SLOT_COMPLETE);
  assign push       = release_go | loss_go | discard_go;

  always_comb begin
    if (release_go) begin
      push_kind = REL_RELEASE;
    end else if (loss_go) begin
      push_kind = REL_LOSS;
    end else begin
      push_kind = REL_DISCARD;
    end
  end

  assign sched_clear   = release_go | (walk_go & (act_state_q != SLOT_EMPTY));
  assign sched_advance = release_go | loss_go | walk_go;
  assign sched_stream  = visit_stream_q;
  assign sched_index   = act_seq_q[SLOT_W-1:0];
  assign sched_head    = act_seq_q + 1'b1;

  // VISIT SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q        <= VISIT_SELECT;
      visit_stream_q <= '0;
      visit_dec_q    <= '0;
      visit_flush_q  <= 1'b0;
      visit_stale_q  <= 1'b0;
      last_stream_q  <= STREAM_W'(NS - 1);
    end else begin
      case (phase_q)
        VISIT_SELECT: begin
          if (pick_found) begin
            phase_q        <= VISIT_SEARCH;
            visit_stream_q <= pick;
            visit_dec_q    <= pick_dec;
            visit_flush_q  <= |(pick_dec & stream_flushing);
            visit_stale_q  <= |(pick_dec & stream_reload);
            last_stream_q  <= pick;
          end
        end
        VISIT_SEARCH: begin
          phase_q       <= VISIT_ACT;
          visit_stale_q <= visit_stale_q | visit_reload;
        end
        default: begin
          if (!act_wait) begin
            phase_q <= VISIT_SELECT;
          end
          visit_stale_q <= visit_stale_q | visit_reload;
        end
      endcase
    end
  end

  // RELEASE QUEUE
  logic [QUEUE_DEPTH-1:0][RECORD_W-1:0] queue_q;
  logic [QPTR_W-1:0]                    write_ptr_q;
  logic [QPTR_W-1:0]                    read_ptr_q;
  logic                                 pop;
  logic [RECORD_W-1:0]                  head_record;

  assign pop = (queue_count_q != '0) & rel_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q   <= '0;
      read_ptr_q    <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      queue_count_q <= queue_count_q + QCOUNT_W'(push) - QCOUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_ptr_q] <= {push_kind, visit_stream_q, act_seq_q, act_desc};
    end
  end

  assign head_record = queue_q[read_ptr_q];
  assign rel_valid   = (queue_count_q != '0);
  assign rel_kind    = head_record[RECORD_W-1 -: 2];
  assign rel_stream  = head_record[SEQ_W+DESC_W +: STREAM_W];
  assign rel_seq     = head_record[DESC_W +: SEQ_W];
  assign rel_desc    = head_record[DESC_W-1:0];

  // EVENTS
  logic [NS-1:0] released_q;
  logic [NS-1:0] lost_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      released_q <= '0;
      lost_q     <= '0;
    end else begin
      released_q <= visit_dec_q & {NS{release_go}};
      lost_q     <= visit_dec_q & {NS{loss_go}};
    end
  end

  assign busy           = (queue_count_q != '0);
  assign released_event = released_q;
  assign lost_event     = lost_q;

endmodule
