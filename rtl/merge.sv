// Stream window merge: slot table, heads and the one-cycle test-and-set of each header.
module merge
  import djr_pkg::*;
#(
  parameter int NUM_STREAMS = 4
) (
  input  logic                                              clk,
  input  logic                                              rst,

  // HEADERS AND DECISIONS
  input  logic                                              hdr_valid_a,
  input  logic [STREAM_W-1:0]                               hdr_stream_a,
  input  logic [SEQ_W-1:0]                                  hdr_seq_a,
  output logic                                              hdr_ack_a,
  input  logic                                              hdr_valid_b,
  input  logic [STREAM_W-1:0]                               hdr_stream_b,
  input  logic [SEQ_W-1:0]                                  hdr_seq_b,
  output logic                                              hdr_ack_b,
  output logic                                              dec_valid,
  output logic                                              dec_path,
  output logic                                              dec_write,

  // COPY ENDS
  input  logic                                              end_valid,
  input  logic                                              end_path,
  input  logic                                              end_good,
  input  logic [DESC_W-1:0]                                 end_desc,
  output logic                                              end_resp_valid,
  output logic                                              end_resp_path,
  output logic                                              end_keep,
  output logic [1:0]                                        copy_abort,

  // TIME AND CONFIGURATION
  input  logic [DUE_W-1:0]                                  now_units,
  input  logic [NUM_STREAMS-1:0]                            cfg_enable,
  input  logic [NUM_STREAMS*DELAY_W-1:0]                    cfg_delay,

  // SLOT TABLE SEEN BY THE SCHEDULER
  output logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0][1:0]        slot_state,
  output logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0][DUE_W-1:0]  slot_due,
  output logic [NUM_STREAMS-1:0][NUM_SLOTS-1:0][DESC_W-1:0] slot_desc,
  output logic [NUM_STREAMS-1:0][SEQ_W-1:0]                 head,
  output logic [NUM_STREAMS-1:0]                            stream_active,
  output logic [NUM_STREAMS-1:0]                            stream_locked,
  output logic [NUM_STREAMS-1:0]                            stream_flushing,
  output logic [NUM_STREAMS-1:0]                            stream_judged,   // header in its judging cycle
  output logic [NUM_STREAMS-1:0]                            stream_reload,   // lock, relock or flush start
  output logic                                              judge_touch,     // header judged on this slot
  output logic [STREAM_W-1:0]                               judge_touch_stream,
  output logic [SLOT_W-1:0]                                 judge_touch_slot,
  output logic                                              end_touch,       // copy end on this slot
  output logic [STREAM_W-1:0]                               end_touch_stream,
  output logic [SLOT_W-1:0]                                 end_touch_slot,

  // SCHEDULER UPDATES
  input  logic                                              sched_clear,
  input  logic                                              sched_advance,
  input  logic [STREAM_W-1:0]                               sched_stream,
  input  logic [SLOT_W-1:0]                                 sched_index,
  input  logic [SEQ_W-1:0]                                  sched_head,

  // STATUS AND EVENTS
  output logic                                              busy,
  output logic [NUM_STREAMS-1:0]                            kept_event,
  output logic [NUM_STREAMS-1:0]                            duplicate_event,
  output logic [NUM_STREAMS-1:0]                            late_event,
  output logic [NUM_STREAMS-1:0]                            ahead_event,
  output logic                                              inactive_event
);

  localparam int NS       = NUM_STREAMS;
  localparam int COUNT_W  = SLOT_W + 1;
  localparam int RELOCK_W = SLOT_W;
  localparam logic [RELOCK_W-1:0] RELOCK_FULL = '1;  // 63 out-of-window headers

  // STREAM STATE
  logic [NS-1:0][SEQ_W-1:0]    head_q;
  logic [NS-1:0]               enable_q;
  logic [NS-1:0]               flushing_q;
  logic [NS-1:0]               locked_q;
  logic [NS-1:0][RELOCK_W-1:0] relock_q;
  logic [NS-1:0][COUNT_W-1:0]  count_q;          // slots not empty

  // SLOT TABLE
  logic [NS-1:0][NUM_SLOTS-1:0][1:0]        state_q;
  logic [NS-1:0][NUM_SLOTS-1:0][DUE_W-1:0]  due_q;
  logic [NS-1:0][NUM_SLOTS-1:0][DESC_W-1:0] desc_q;

  // COPIES IN FLIGHT, ONE PER PATH
  logic [1:0]                  flight_valid_q;
  logic [1:0]                  flight_aborted_q;
  logic [1:0][STREAM_W-1:0]    flight_stream_q;
  logic [1:0][SEQ_W-1:0]       flight_seq_q;

  // HEADER TAKE
  // Both valid: A first after reset, then the path that lost goes first.
  logic                        priority_b_q;
  logic                        take_a;
  logic                        take_b;
  logic [SEQ_W-1:0]            take_seq;

  assign take_a    = hdr_valid_a & (~hdr_valid_b | ~priority_b_q);
  assign take_b    = hdr_valid_b & (~hdr_valid_a | priority_b_q);
  assign hdr_ack_a = take_a;
  assign hdr_ack_b = take_b;
  assign take_seq  = take_b ? hdr_seq_b : hdr_seq_a;

  logic                        head_reload;            // lock or relock in the judging cycle
  logic                        judge_first;            // first copy written in the judging cycle
  logic                        end_keep_now;
  logic                        end_clear_now;
  logic [STREAM_W-1:0]         end_stream;
  logic [SLOT_W-1:0]           end_slot;
  logic                        judge_q;
  logic                        judge_path_q;
  logic [STREAM_W-1:0]         judge_stream_q;
  logic [SEQ_W-1:0]            judge_seq_q;
  logic [SEQ_W-1:SLOT_W]       judge_seq_high_less_q;  // upper sequence bits minus one
  logic [DELAY_W-1:0]          judge_delay_q;
  logic [SEQ_W-1:0]            judge_head_q;           // head of the judged stream
  logic [STREAM_W-1:0]         take_stream;
  logic [DELAY_W-1:0]          take_delay;
  logic [SEQ_W-1:0]            take_head;

  assign take_stream = take_b ? hdr_stream_b : hdr_stream_a;

  always_comb begin
    take_delay = '0;
    take_head  = '0;
    for (int k = 0; k < NS; k++) begin
      take_delay = take_delay | (cfg_delay[k*DELAY_W +: DELAY_W] & {DELAY_W{take_stream == STREAM_W'(k)}});
      take_head  = take_head | (head_q[k] & {SEQ_W{take_stream == STREAM_W'(k)}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_b_q <= 1'b0;
      judge_q      <= 1'b0;
    end else begin
      if (hdr_valid_a && hdr_valid_b) begin
        priority_b_q <= ~priority_b_q;
      end
      judge_q <= take_a | take_b;
    end
  end

  always_ff @(posedge clk) begin
    if (take_a || take_b) begin
      judge_path_q          <= take_b;
      judge_stream_q        <= take_stream;
      judge_seq_q           <= take_seq;
      judge_seq_high_less_q <= take_seq[SEQ_W-1:SLOT_W] - 1'b1;
      judge_delay_q         <= take_delay;
    end
  end

  // The head is taken into the judge register with the header, so the window
  // test starts from flip-flops. A head written in the take cycle is bypassed
  // (the scheduler never moves the head of the stream judged in that cycle).
  logic take_reloaded;
  logic take_advanced;

  assign take_reloaded = head_reload & (judge_stream_q == take_stream);
  assign take_advanced = sched_advance & (sched_stream == take_stream);

  always_ff @(posedge clk) begin
    if (take_a || take_b) begin
      if (take_reloaded) begin
        judge_head_q <= judge_seq_q;
      end else if (take_advanced) begin
        judge_head_q <= sched_head;
      end else begin
        judge_head_q <= take_head;
      end
    end
  end

  // SLOT STATE AT TAKE
  // The judged slot's state is read in the take cycle and corrected for the
  // writes of that cycle, so the judging cycle starts from a register.
  logic [1:0]  judge_state_q;
  logic [1:0]  take_state;
  logic        take_filled;
  logic        take_kept;
  logic        take_cleared;

  // Each path's slot is read from its own header register, and the take
  // picks one afterwards, so the arbitration is not ahead of the 64-way select.
  logic [1:0] slot_state_a;
  logic [1:0] slot_state_b;

  always_comb begin
    logic [NUM_SLOTS-1:0][1:0] row;

    slot_state_a = '0;
    slot_state_b = '0;
    for (int k = 0; k < NS; k++) begin
      row = state_q[k];
      for (int j = 0; j < NUM_SLOTS; j++) begin
        slot_state_a = slot_state_a | (row[j]
                     & {2{(hdr_stream_a == STREAM_W'(k)) & (hdr_seq_a[SLOT_W-1:0] == SLOT_W'(j))}});
        slot_state_b = slot_state_b | (row[j]
                     & {2{(hdr_stream_b == STREAM_W'(k)) & (hdr_seq_b[SLOT_W-1:0] == SLOT_W'(j))}});
      end
    end
  end

  assign take_state = take_b ? slot_state_b : slot_state_a;

  assign take_filled  = judge_first & (judge_stream_q == take_stream)
                      & (judge_seq_q[SLOT_W-1:0] == take_seq[SLOT_W-1:0]);
  assign take_kept    = end_keep_now & (end_stream == take_stream) & (end_slot == take_seq[SLOT_W-1:0]);
  assign take_cleared = (end_clear_now & (end_stream == take_stream) & (end_slot == take_seq[SLOT_W-1:0]))
                      | (sched_clear & (sched_stream == take_stream) & (sched_index == take_seq[SLOT_W-1:0]));

  always_ff @(posedge clk) begin
    if (take_a || take_b) begin
      if (take_filled) begin
        judge_state_q <= SLOT_FILLING;
      end else if (take_kept) begin
        judge_state_q <= SLOT_COMPLETE;
      end else if (take_cleared) begin
        judge_state_q <= SLOT_EMPTY;
      end else begin
        judge_state_q <= take_state;
      end
    end
  end

  // JUDGED STREAM AND SLOT
  logic [NS-1:0]        judge_stream_dec;
  logic [NUM_SLOTS-1:0] judge_slot_dec;
  logic                 judged_active;
  logic                 judged_locked;
  logic                 judged_relock_full;
  logic                 judged_count_zero;
  logic                 judged_count_one;

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      judge_stream_dec[k] = (judge_stream_q == STREAM_W'(k));
    end
    for (int j = 0; j < NUM_SLOTS; j++) begin
      judge_slot_dec[j] = (judge_seq_q[SLOT_W-1:0] == SLOT_W'(j));
    end
  end

  always_comb begin
    judged_active      = 1'b0;
    judged_locked      = 1'b0;
    judged_relock_full = 1'b0;
    judged_count_zero  = 1'b0;
    judged_count_one   = 1'b0;
    for (int k = 0; k < NS; k++) begin
      judged_active      = judged_active | (judge_stream_dec[k] & enable_q[k] & ~flushing_q[k]);
      judged_locked      = judged_locked | (judge_stream_dec[k] & locked_q[k]);
      judged_relock_full = judged_relock_full | (judge_stream_dec[k] & (relock_q[k] == RELOCK_FULL));
      judged_count_zero  = judged_count_zero | (judge_stream_dec[k] & (count_q[k] == COUNT_W'(0)));
      judged_count_one   = judged_count_one | (judge_stream_dec[k] & (count_q[k] == COUNT_W'(1)));
    end
  end

  // WINDOW TEST
  // offset = seq - head is below 64 when the upper ten bits match, or match
  // after a borrow from the lower six; the borrowed form is prepared at take.
  logic             high_equal;
  logic             high_borrow;
  logic             low_ahead;
  logic             in_window;
  logic [SEQ_W-1:0] behind;

  assign high_equal  = (judge_seq_q[SEQ_W-1:SLOT_W] == judge_head_q[SEQ_W-1:SLOT_W]);
  assign high_borrow = (judge_seq_high_less_q == judge_head_q[SEQ_W-1:SLOT_W]);
  assign low_ahead   = (judge_seq_q[SLOT_W-1:0] >= judge_head_q[SLOT_W-1:0]);
  assign in_window   = low_ahead ? high_equal : high_borrow;
  assign behind      = judge_head_q - judge_seq_q;

  // COPY END
  logic [1:0]          abort_now;               // aborted, or its stream flushing
  logic [1:0][NS-1:0]  flight_stream_dec;
  logic                flights_same;
  logic [NS-1:0]       end_stream_dec;
  logic [NUM_SLOTS-1:0] end_slot_dec;

  logic [1:0][SLOT_W-1:0] flight_slot;
  logic [NS-1:0]          stream_in_flight;

  for (genvar p = 0; p < 2; p++) begin : g_flight_dec
    for (genvar k = 0; k < NS; k++) begin : g_stream
      assign flight_stream_dec[p][k] = (flight_stream_q[p] == STREAM_W'(k));
    end
    assign flight_slot[p] = flight_seq_q[p][SLOT_W-1:0];
    assign abort_now[p]   = flight_aborted_q[p] | (|(flight_stream_dec[p] & flushing_q));
  end

  for (genvar k = 0; k < NS; k++) begin : g_stream_flight
    assign stream_in_flight[k] = (flight_valid_q[0] & flight_stream_dec[0][k])
                               | (flight_valid_q[1] & flight_stream_dec[1][k]);
  end

  assign flights_same   = flight_valid_q[0] & flight_valid_q[1]
                        & (flight_stream_q[0] == flight_stream_q[1])
                        & (flight_seq_q[0] == flight_seq_q[1]);

  // Each path's outcome is prepared from flip-flops and end_path picks one.
  logic [1:0] path_keep;
  logic [1:0] path_clear;
  logic [1:0] path_hits_judge;
  logic [1:0] path_in_judged;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      path_keep[p]       = flight_valid_q[p] & ~abort_now[p] & end_good;
      path_clear[p]      = flight_valid_q[p] & ~abort_now[p] & ~end_good
                         & ~(flights_same & ~abort_now[1-p]);
      path_in_judged[p]  = (flight_stream_q[p] == judge_stream_q);
      path_hits_judge[p] = path_in_judged[p] & (flight_slot[p] == judge_seq_q[SLOT_W-1:0]);
    end
  end

  assign end_keep_now   = end_valid & (end_path ? path_keep[1] : path_keep[0]);
  assign end_clear_now  = end_valid & (end_path ? path_clear[1] : path_clear[0]);
  assign end_stream     = flight_stream_q[end_path];
  assign end_slot       = flight_slot[end_path];
  assign end_stream_dec = flight_stream_dec[end_path];

  always_comb begin
    for (int j = 0; j < NUM_SLOTS; j++) begin
      end_slot_dec[j] = (end_slot == SLOT_W'(j));
    end
  end

  // END BYPASS INTO THE JUDGE
  logic end_hits_judge;
  logic hit_keep;
  logic hit_clear;
  logic judge_empty;
  logic judge_filling;
  logic judge_complete;

  assign end_hits_judge = end_path ? path_hits_judge[1] : path_hits_judge[0];
  assign hit_keep       = end_keep_now & end_hits_judge;
  assign hit_clear      = end_clear_now & end_hits_judge;
  assign judge_empty    = hit_clear | (~hit_keep & (judge_state_q == SLOT_EMPTY));
  assign judge_filling  = ~hit_keep & ~hit_clear & (judge_state_q == SLOT_FILLING);
  assign judge_complete = hit_keep | (~hit_clear & (judge_state_q == SLOT_COMPLETE));

  // OTHER COPY AND STREAM OCCUPANCY
  // A copy whose end is taken in this cycle no longer counts as in flight.
  logic       other_path;
  logic       other_live;
  logic [1:0] flight_in_judged;
  logic       judged_slots_empty;
  logic       holds_none;

  assign other_path = ~judge_path_q;
  assign other_live = flight_valid_q[other_path] & ~abort_now[other_path]
                    & (flight_stream_q[other_path] == judge_stream_q)
                    & (flight_seq_q[other_path] == judge_seq_q)
                    & ~(end_valid & (end_path == other_path));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      flight_in_judged[p] = flight_valid_q[p] & (flight_stream_q[p] == judge_stream_q)
                          & ~(end_valid & (end_path == 1'(p)));
    end
  end

  assign judged_slots_empty = judged_count_zero
                            | (judged_count_one & end_clear_now
                               & (end_path ? path_in_judged[1] : path_in_judged[0]));
  assign holds_none         = judged_slots_empty & ~(|flight_in_judged);

  // DECISION
  logic judge_locked_active;
  logic relock_ready;
  logic take_lock;
  logic take_relock;
  logic first_in_window;
  logic second_copy;
  logic judge_write;
  logic drop_duplicate;
  logic drop_outside;
  logic drop_inactive;

  assign judge_locked_active = judge_q & judged_active & judged_locked;
  assign relock_ready        = judged_relock_full & holds_none;
  assign take_lock           = judge_q & judged_active & ~judged_locked;
  assign take_relock         = judge_locked_active & ~in_window & relock_ready;
  assign first_in_window     = judge_locked_active & in_window & judge_empty;
  assign second_copy         = judge_locked_active & in_window & judge_filling & other_live;
  assign judge_first         = take_lock | take_relock | first_in_window;
  assign judge_write         = judge_first | second_copy;
  assign drop_duplicate      = judge_locked_active & in_window & judge_complete;
  assign drop_outside        = judge_locked_active & ~in_window & ~relock_ready;
  assign drop_inactive       = judge_q & ~judged_active;
  assign head_reload         = take_lock | take_relock;

  // DUE TIME OF A FIRST COPY
  // The due time lands in the slot one cycle after the judging cycle. Only
  // complete slots are searched for due times, and a copy cannot complete
  // before its decision is out, so the late write is never seen.
  logic                 due_pending_q;
  logic [STREAM_W-1:0]  due_stream_q;
  logic [SLOT_W-1:0]    due_slot_q;
  logic [DUE_W-1:0]     due_value_q;
  logic [NS-1:0]        due_stream_dec;
  logic [NUM_SLOTS-1:0] due_slot_dec;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_pending_q <= 1'b0;
    end else begin
      due_pending_q <= judge_first;
    end
  end

  always_ff @(posedge clk) begin
    if (judge_q) begin
      due_stream_q <= judge_stream_q;
      due_slot_q   <= judge_seq_q[SLOT_W-1:0];
      due_value_q  <= now_units + judge_delay_q;
    end
  end

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      due_stream_dec[k] = due_pending_q & (due_stream_q == STREAM_W'(k));
    end
    for (int j = 0; j < NUM_SLOTS; j++) begin
      due_slot_dec[j] = (due_slot_q == SLOT_W'(j));
    end
  end

  // SLOT TABLE UPDATE
  logic [NS-1:0]        sched_stream_dec;
  logic [NUM_SLOTS-1:0] sched_slot_dec;

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      sched_stream_dec[k] = (sched_stream == STREAM_W'(k));
    end
    for (int j = 0; j < NUM_SLOTS; j++) begin
      sched_slot_dec[j] = (sched_index == SLOT_W'(j));
    end
  end

  for (genvar k = 0; k < NS; k++) begin : g_stream
    logic judged_here;
    logic fill_here;
    logic keep_here;
    logic clear_here;
    logic sched_here;

    assign judged_here = judge_q & judge_stream_dec[k];
    assign fill_here   = judge_first & judge_stream_dec[k];
    assign keep_here   = end_keep_now & end_stream_dec[k];
    assign clear_here  = end_clear_now & end_stream_dec[k];
    assign sched_here  = sched_clear & sched_stream_dec[k];

    for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_slot
      logic fill;
      logic keep;
      logic clear;
      logic load_due;

      assign fill     = fill_here & judge_slot_dec[j];
      assign keep     = keep_here & end_slot_dec[j];
      assign clear    = (clear_here & end_slot_dec[j]) | (sched_here & sched_slot_dec[j]);
      assign load_due = due_stream_dec[k] & due_slot_dec[j];

      always_ff @(posedge clk) begin
        if (rst) begin
          state_q[k][j] <= SLOT_EMPTY;
        end else if (fill) begin
          state_q[k][j] <= SLOT_FILLING;
        end else if (keep) begin
          state_q[k][j] <= SLOT_COMPLETE;
        end else if (clear) begin
          state_q[k][j] <= SLOT_EMPTY;
        end
      end

      always_ff @(posedge clk) begin
        if (load_due) begin
          due_q[k][j] <= due_value_q;
        end
        if (keep) begin
          desc_q[k][j] <= end_desc;
        end
      end
    end

    // HEAD, LOCK AND RELOCK COUNT
    logic               flush_start;
    logic [COUNT_W-1:0] count_plus;
    logic [COUNT_W-1:0] count_minus;
    logic [COUNT_W-1:0] count_minus_two;
    logic [COUNT_W-1:0] count_kept;
    logic [COUNT_W-1:0] count_filled;

    assign flush_start     = enable_q[k] & ~cfg_enable[k];
    assign count_plus      = count_q[k] + 1'b1;
    assign count_minus     = count_q[k] - 1'b1;
    assign count_minus_two = count_q[k] - COUNT_W'(2);

    // Up to two slots empty and one fills per cycle; the fill is the late term.
    always_comb begin
      case ({clear_here, sched_here})
        2'b00: begin
          count_kept   = count_q[k];
          count_filled = count_plus;
        end
        2'b11: begin
          count_kept   = count_minus_two;
          count_filled = count_minus;
        end
        default: begin
          count_kept   = count_minus;
          count_filled = count_q[k];
        end
      endcase
    end

    // The head is reset because a flush walk steps it even on a stream that
    // never locked.
    always_ff @(posedge clk) begin
      if (rst) begin
        head_q[k] <= '0;
      end else if (head_reload && judge_stream_dec[k]) begin
        head_q[k] <= judge_seq_q;
      end else if (sched_advance && sched_stream_dec[k]) begin
        head_q[k] <= sched_head;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q[k]   <= 1'b0;
        flushing_q[k] <= 1'b0;
        locked_q[k]   <= 1'b0;
        relock_q[k]   <= '0;
        count_q[k]    <= '0;
      end else begin
        enable_q[k] <= cfg_enable[k];

        if (flush_start) begin
          flushing_q[k] <= 1'b1;
        end else if ((count_q[k] == COUNT_W'(0)) && !stream_in_flight[k]) begin
          flushing_q[k] <= 1'b0;
        end

        if (flush_start) begin
          locked_q[k] <= 1'b0;
        end else if (take_lock && judge_stream_dec[k]) begin
          locked_q[k] <= 1'b1;
        end

        if (flush_start) begin
          relock_q[k] <= '0;
        end else if (judged_here && judged_active) begin
          if (!drop_outside) begin
            relock_q[k] <= '0;
          end else if (relock_q[k] != RELOCK_FULL) begin
            relock_q[k] <= relock_q[k] + 1'b1;
          end
        end

        count_q[k] <= fill_here ? count_filled : count_kept;
      end
    end

    assign stream_reload[k] = flush_start
                            | (judged_here & judged_active & (~judged_locked | relock_ready));
  end

  // COPIES IN FLIGHT
  logic [1:0]                  flight_valid_next;
  logic [1:0]                  flight_aborted_next;
  logic [NS-1:0]               flushing_next;
  logic [1:0]                  abort_next;

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      flushing_next[k] = (enable_q[k] & ~cfg_enable[k])
                       | (flushing_q[k] & ~((count_q[k] == COUNT_W'(0))
                                            & ~stream_in_flight[k]));
    end
    for (int p = 0; p < 2; p++) begin
      flight_valid_next[p]   = flight_valid_q[p] & ~(end_valid & (end_path == 1'(p)));
      flight_aborted_next[p] = flight_aborted_q[p]
                             | (end_keep_now & (end_path != 1'(p)) & flights_same);
      abort_next[p]          = flight_valid_next[p]
                             & (flight_aborted_next[p] | (|(flight_stream_dec[p] & flushing_next)));
      if (judge_q && (judge_path_q == 1'(p))) begin
        flight_valid_next[p]   = judge_write;
        flight_aborted_next[p] = 1'b0;
        abort_next[p]          = judge_write & (|(judge_stream_dec & flushing_next));
      end
    end
  end

  logic [1:0] copy_abort_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid_q   <= '0;
      flight_aborted_q <= '0;
      copy_abort_q     <= '0;
    end else begin
      flight_valid_q   <= flight_valid_next;
      flight_aborted_q <= flight_aborted_next;
      copy_abort_q     <= abort_next;
    end
  end

  always_ff @(posedge clk) begin
    if (judge_q) begin
      flight_stream_q[judge_path_q] <= judge_stream_q;
      flight_seq_q[judge_path_q]    <= judge_seq_q;
    end
  end

  // A copy that is in flight and not aborted always has its slot filling.
  logic [NUM_SLOTS-1:0][1:0] end_row;

  assign end_row = state_q[end_stream];

  always @(posedge clk) begin
    if (!rst && end_keep_now) begin
      assert (end_row[end_slot] == SLOT_FILLING);
    end
  end

  // DECISION, RESPONSE AND EVENT REGISTERS
  logic                dec_valid_q;
  logic                dec_path_q;
  logic                dec_write_q;
  logic                end_resp_valid_q;
  logic                end_resp_path_q;
  logic                end_keep_q;
  logic [NS-1:0]       kept_q;
  logic [NS-1:0]       duplicate_q;
  logic [NS-1:0]       late_q;
  logic [NS-1:0]       ahead_q;
  logic                inactive_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid_q      <= 1'b0;
      end_resp_valid_q <= 1'b0;
      kept_q           <= '0;
      duplicate_q      <= '0;
      late_q           <= '0;
      ahead_q          <= '0;
      inactive_q       <= 1'b0;
    end else begin
      dec_valid_q      <= judge_q;
      end_resp_valid_q <= end_valid;
      kept_q           <= end_stream_dec & {NS{end_keep_now}};
      duplicate_q      <= judge_stream_dec & {NS{drop_duplicate}};
      late_q           <= judge_stream_dec & {NS{drop_outside & ~behind[SEQ_W-1]}};
      ahead_q          <= judge_stream_dec & {NS{drop_outside & behind[SEQ_W-1]}};
      inactive_q       <= drop_inactive;
    end
  end

  always_ff @(posedge clk) begin
    dec_path_q      <= judge_path_q;
    dec_write_q     <= judge_write;
    end_resp_path_q <= end_path;
    end_keep_q      <= end_keep_now;
  end

  assign dec_valid       = dec_valid_q;
  assign dec_path        = dec_path_q;
  assign dec_write       = dec_write_q;
  assign end_resp_valid  = end_resp_valid_q;
  assign end_resp_path   = end_resp_path_q;
  assign end_keep        = end_keep_q;
  assign copy_abort      = copy_abort_q;

  // SCHEDULER VIEW
  assign slot_state      = state_q;
  assign slot_due        = due_q;
  assign slot_desc       = desc_q;
  assign head            = head_q;
  assign stream_active   = enable_q & ~flushing_q;
  assign stream_locked   = locked_q;
  assign stream_flushing = flushing_q;
  assign stream_judged   = judge_stream_dec & {NS{judge_q}};
  assign judge_touch        = judge_q;
  assign judge_touch_stream = judge_stream_q;
  assign judge_touch_slot   = judge_seq_q[SLOT_W-1:0];
  assign end_touch          = end_valid;
  assign end_touch_stream   = end_stream;
  assign end_touch_slot     = end_slot;

  // STATUS
  logic [NS-1:0] stream_holds;

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      stream_holds[k] = (count_q[k] != COUNT_W'(0));
    end
  end

  assign busy            = (|flight_valid_q) | (|stream_holds) | (|flushing_q);
  assign kept_event      = kept_q;
  assign duplicate_event = duplicate_q;
  assign late_event      = late_q;
  assign ahead_event     = ahead_q;
  assign inactive_event  = inactive_q;

endmodule
