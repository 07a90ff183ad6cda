// Two write contexts that store packet copies from the ingress FIFOs in the reorder banks.
module buffer_writer
  import djr_pkg::*;
#(
  parameter int COUNT_W = 5,                      // pages of one packet
  parameter int DDATA_W = 28                      // descriptor {first page, length, tag}
) (
  input  logic                   clk,
  input  logic                   rst,

  // INGRESS FIFOS
  input  logic                   fifo_a_valid,
  input  logic [FIFO_W-1:0]      fifo_a_data,
  output logic                   fifo_a_ready,
  input  logic                   fifo_a_peer_rst,
  input  logic                   fifo_b_valid,
  input  logic [FIFO_W-1:0]      fifo_b_data,
  output logic                   fifo_b_ready,
  input  logic                   fifo_b_peer_rst,

  // HEADERS, DECISIONS AND COPY ENDS
  output logic                   hdr_valid_a,
  output logic [STREAM_W-1:0]    hdr_stream_a,
  output logic [SEQ_W-1:0]       hdr_seq_a,
  input  logic                   hdr_ack_a,
  output logic                   hdr_valid_b,
  output logic [STREAM_W-1:0]    hdr_stream_b,
  output logic [SEQ_W-1:0]       hdr_seq_b,
  input  logic                   hdr_ack_b,
  input  logic                   dec_valid,
  input  logic                   dec_path,
  input  logic                   dec_write,
  output logic                   end_valid,
  output logic                   end_path,
  output logic                   end_good,
  output logic [DESC_W-1:0]      end_desc,
  input  logic                   end_resp_valid,
  input  logic                   end_resp_path,
  input  logic                   end_keep,
  input  logic [1:0]             copy_abort,

  // PAGE POOL
  input  logic [1:0]             page_valid,
  input  logic [1:0][PAGE_W-1:0] page_index,
  output logic [1:0]             page_take,
  input  logic                   page_empty,
  input  logic [1:0]             desc_valid,
  input  logic [1:0][DESC_W-1:0] desc_index,
  output logic [1:0]             desc_take,
  input  logic                   desc_empty,
  output logic                   link_wr_en,
  output logic [PAGE_W-1:0]      link_wr_page,
  output logic [PAGE_W-1:0]      link_wr_next,
  output logic                   free_valid,
  output logic [DESC_W-1:0]      free_desc,
  output logic [PAGE_W-1:0]      free_page,
  output logic [COUNT_W-1:0]     free_count,
  input  logic                   free_ready,

  // BANK AND DESCRIPTOR WRITES
  output logic                   bank_wr_valid,
  output logic [WADDR_W-1:0]     bank_wr_addr,
  output logic [WORD_W-1:0]      bank_wr_data,
  output logic                   desc_wr_valid,
  output logic [DESC_W-1:0]      desc_wr_addr,
  output logic [DDATA_W-1:0]     desc_wr_data,

  output logic                   busy,
  output logic [2:0]             events           // copy error, page exhausted, descriptor exhausted
);

  localparam int WORDS_W = 7;                     // words of one copy

  typedef enum logic [2:0] {
    CTX_IDLE,
    CTX_HEADER,
    CTX_DECIDE,
    CTX_ALLOC,
    CTX_WRITE,
    CTX_DISCARD,
    CTX_DONE
  } ctx_state_e;

  // PATH ARRAYS
  logic [1:0]                fifo_valid;
  logic [1:0][FIFO_W-1:0]    fifo_data;
  logic [1:0]                fifo_ready;
  logic [1:0]                peer_rst;
  logic [1:0]                hdr_valid;
  logic [1:0][STREAM_W-1:0]  hdr_stream;
  logic [1:0][SEQ_W-1:0]     hdr_seq;
  logic [1:0]                hdr_ack;

  assign fifo_valid   = {fifo_b_valid, fifo_a_valid};
  assign fifo_data    = {fifo_b_data, fifo_a_data};
  assign peer_rst     = {fifo_b_peer_rst, fifo_a_peer_rst};
  assign hdr_ack      = {hdr_ack_b, hdr_ack_a};
  assign fifo_a_ready = fifo_ready[0];
  assign fifo_b_ready = fifo_ready[1];
  assign hdr_valid_a  = hdr_valid[0];
  assign hdr_stream_a = hdr_stream[0];
  assign hdr_seq_a    = hdr_seq[0];
  assign hdr_valid_b  = hdr_valid[1];
  assign hdr_stream_b = hdr_stream[1];
  assign hdr_seq_b    = hdr_seq[1];

  // CONTEXT REQUESTS AND GRANTS
  logic [1:0]                 want_write;
  logic [1:0]                 write_grant;
  logic [1:0][WADDR_W-1:0]    write_addr;
  logic [1:0]                 want_link;
  logic [1:0][PAGE_W-1:0]     link_page;
  logic [1:0]                 want_desc;
  logic [1:0]                 desc_grant;
  logic [1:0][DESC_W-1:0]     ctx_desc;
  logic [1:0][DDATA_W-1:0]    ctx_desc_data;
  logic [1:0]                 want_end;
  logic [1:0]                 end_grant;
  logic [1:0]                 ctx_end_good;
  logic [1:0][2:0]            ctx_cause;
  logic [1:0]                 want_free;
  logic [1:0]                 free_grant;
  logic [1:0][PAGE_W-1:0]     ctx_first_page;
  logic [1:0][COUNT_W-1:0]    ctx_pages;
  logic [1:0]                 ctx_busy;
  logic                       write_turn_q;       // 1 = B first on a tie

  // Word writes alternate on a tie because both links stream continuously.
  // Descriptor writes, ends and frees are one-shot per copy, so A simply goes first.
  assign write_grant[0] = want_write[0] & (~want_write[1] | ~write_turn_q);
  assign write_grant[1] = want_write[1] & (~want_write[0] | write_turn_q);
  assign desc_grant[0]  = want_desc[0];
  assign desc_grant[1]  = want_desc[1] & ~want_desc[0];
  assign end_grant[0]   = want_end[0];
  assign end_grant[1]   = want_end[1] & ~want_end[0];
  assign free_grant[0]  = want_free[0] & free_ready;
  assign free_grant[1]  = want_free[1] & ~want_free[0] & free_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_turn_q <= 1'b0;
    end else if (write_grant[0]) begin
      write_turn_q <= 1'b1;
    end else if (write_grant[1]) begin
      write_turn_q <= 1'b0;
    end
  end

  // WRITE CONTEXTS
  for (genvar x = 0; x < 2; x++) begin : g_context
    ctx_state_e          state_q;
    logic [STREAM_W-1:0] stream_q;
    logic [SEQ_W-1:0]    seq_q;
    logic                gone_q;                  // FIFO cleared under the header
    logic [DESC_W-1:0]   desc_q;
    logic [PAGE_W-1:0]   first_page_q;
    logic [PAGE_W-1:0]   page_q;
    logic [COUNT_W-1:0]  pages_q;
    logic [WORDS_W-1:0]  words_q;
    logic [LEN_W-1:0]    length_q;
    logic                owns_q;                  // holds a descriptor and pages
    logic                end_at_eop_q;
    logic                desc_pending_q;
    logic                end_pending_q;
    logic                end_good_q;
    logic                resp_wait_q;
    logic                free_pending_q;
    logic [2:0]          cause_q;

    // HEAD WORD
    logic       head_valid;
    logic       head_sop;
    logic       head_eop;
    logic       head_err;
    logic [3:0] head_last;
    logic       aborted;
    logic       lost;
    logic       decided;
    logic       new_page;
    logic       word_usable;
    logic       error_end;
    logic       out_of_pages;
    logic       alloc_ok;
    logic       page_short;
    logic       desc_short;
    logic       alloc_short;
    logic       pop;

    assign head_valid = fifo_valid[x] & ~peer_rst[x];
    assign head_sop   = fifo_data[x][FW_SOP];
    assign head_eop   = fifo_data[x][FW_EOP];
    assign head_err   = fifo_data[x][FW_ERR];
    assign head_last  = fifo_data[x][FW_LAST_LSB +: 4];
    assign aborted    = copy_abort[x];
    assign lost       = gone_q | peer_rst[x];
    assign decided    = dec_valid & (dec_path == 1'(x));

    // A new page is taken with word 4, 8, and so on of the copy.
    assign new_page     = (words_q[1:0] == 2'd0) & (words_q != '0);
    assign word_usable  = (state_q == CTX_WRITE) & head_valid & ~aborted;
    assign error_end    = word_usable & head_eop & head_err;
    assign want_write[x] = word_usable & ~(head_eop & head_err) & (~new_page | page_valid[x]);
    assign out_of_pages = word_usable & ~(head_eop & head_err) & new_page & ~page_valid[x] & page_empty;
    assign write_addr[x] = {(new_page ? page_index[x] : page_q), words_q[1:0]};
    assign want_link[x]  = new_page;
    assign link_page[x]  = page_q;

    // First page and descriptor
    assign page_short  = ~page_valid[x] & page_empty;
    assign desc_short  = ~desc_valid[x] & desc_empty;
    assign alloc_ok    = (state_q == CTX_ALLOC) & ~peer_rst[x] & ~aborted & page_valid[x] & desc_valid[x];
    assign alloc_short = (state_q == CTX_ALLOC) & ~peer_rst[x] & ~aborted & (page_short | desc_short);

    assign page_take[x] = alloc_ok | (write_grant[x] & new_page);
    assign desc_take[x] = alloc_ok;

    always_comb begin
      case (state_q)
        CTX_IDLE:    pop = head_valid & ~head_sop;
        CTX_WRITE:   pop = write_grant[x] | error_end;
        CTX_DISCARD: pop = head_valid;
        default:     pop = 1'b0;
      endcase
    end

    assign fifo_ready[x] = pop;

    // STATE
    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= CTX_IDLE;
      end else begin
        case (state_q)
          CTX_IDLE: begin
            if (head_valid && head_sop) begin
              state_q <= CTX_HEADER;
            end
          end
          CTX_HEADER: begin
            if (hdr_ack[x]) begin
              state_q <= CTX_DECIDE;
            end
          end
          CTX_DECIDE: begin
            if (decided) begin
              if (lost) begin
                state_q <= CTX_DONE;
              end else if (dec_write) begin
                state_q <= CTX_ALLOC;
              end else begin
                state_q <= CTX_DISCARD;
              end
            end
          end
          CTX_ALLOC: begin
            if (peer_rst[x]) begin
              state_q <= CTX_DONE;
            end else if (aborted || alloc_short) begin
              state_q <= CTX_DISCARD;
            end else if (alloc_ok) begin
              state_q <= CTX_WRITE;
            end
          end
          CTX_WRITE: begin
            if (peer_rst[x] || error_end || (write_grant[x] && head_eop)) begin
              state_q <= CTX_DONE;
            end else if (aborted || out_of_pages) begin
              state_q <= CTX_DISCARD;
            end
          end
          CTX_DISCARD: begin
            if (peer_rst[x] || (head_valid && head_eop)) begin
              state_q <= CTX_DONE;
            end
          end
          CTX_DONE: begin
            if (!desc_pending_q && !end_pending_q && !resp_wait_q && !free_pending_q) begin
              state_q <= CTX_IDLE;
            end
          end
          default: begin
            state_q <= CTX_IDLE;
          end
        endcase
      end
    end

    // END HANDSHAKE
    // An aborted copy is drained to its eop before its end goes out. Every
    // other error end goes out at once while the rest of the copy is drained.
    always_ff @(posedge clk) begin
      if (rst) begin
        owns_q         <= 1'b0;
        end_at_eop_q   <= 1'b0;
        desc_pending_q <= 1'b0;
        end_pending_q  <= 1'b0;
        end_good_q     <= 1'b0;
        resp_wait_q    <= 1'b0;
        free_pending_q <= 1'b0;
        cause_q        <= '0;
      end else begin
        case (state_q)
          CTX_IDLE: begin
            end_at_eop_q <= 1'b0;
          end
          CTX_DECIDE: begin
            if (decided && dec_write && lost) begin
              end_pending_q <= 1'b1;
              end_good_q    <= 1'b0;
              cause_q       <= 3'b001;
            end
          end
          CTX_ALLOC: begin
            if (peer_rst[x]) begin
              end_pending_q <= 1'b1;
              end_good_q    <= 1'b0;
              cause_q       <= 3'b001;
            end else if (aborted) begin
              end_at_eop_q <= 1'b1;
            end else if (alloc_ok) begin
              owns_q <= 1'b1;
            end else if (alloc_short) begin
              end_pending_q <= 1'b1;
              end_good_q    <= 1'b0;
              cause_q       <= {desc_short, page_short, 1'b0};
            end
          end
          CTX_WRITE: begin
            if (peer_rst[x] || error_end) begin
              end_pending_q <= 1'b1;
              end_good_q    <= 1'b0;
              cause_q       <= 3'b001;
            end else if (aborted) begin
              end_at_eop_q <= 1'b1;
            end else if (write_grant[x] && head_eop) begin
              desc_pending_q <= 1'b1;
            end else if (out_of_pages) begin
              end_pending_q <= 1'b1;
              end_good_q    <= 1'b0;
              cause_q       <= 3'b010;
            end
          end
          CTX_DISCARD: begin
            if (end_at_eop_q && (peer_rst[x] || (head_valid && head_eop))) begin
              end_pending_q <= 1'b1;
              end_good_q    <= 1'b0;
              cause_q       <= '0;
            end
          end
          default: begin
          end
        endcase

        if (desc_grant[x]) begin
          desc_pending_q <= 1'b0;
          end_pending_q  <= 1'b1;
          end_good_q     <= 1'b1;
          cause_q        <= '0;
        end

        if (end_grant[x]) begin
          end_pending_q <= 1'b0;
          resp_wait_q   <= 1'b1;
        end

        if (resp_wait_q && end_resp_valid && end_resp_path == 1'(x)) begin
          resp_wait_q <= 1'b0;
          if (end_keep) begin
            owns_q <= 1'b0;
          end else if (owns_q) begin
            free_pending_q <= 1'b1;
          end
        end

        if (free_grant[x]) begin
          free_pending_q <= 1'b0;
          owns_q         <= 1'b0;
        end
      end
    end

    // COPY REGISTERS
    always_ff @(posedge clk) begin
      if (state_q == CTX_IDLE && head_valid && head_sop) begin
        stream_q <= fifo_data[x][FW_STR_LSB +: STREAM_W];
        seq_q    <= {fifo_data[x][23:16], fifo_data[x][31:24]};
      end
      if (alloc_ok) begin
        desc_q       <= desc_index[x];
        first_page_q <= page_index[x];
        page_q       <= page_index[x];
        pages_q      <= COUNT_W'(1);
        words_q      <= '0;
      end
      if (write_grant[x]) begin
        words_q <= words_q + WORDS_W'(1);
        if (new_page) begin
          page_q  <= page_index[x];
          pages_q <= pages_q + COUNT_W'(1);
        end
        if (head_eop) begin
          length_q <= {words_q, head_last} + LEN_W'(1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        gone_q <= 1'b0;
      end else if (state_q == CTX_IDLE) begin
        gone_q <= 1'b0;
      end else if ((state_q == CTX_HEADER || state_q == CTX_DECIDE) && peer_rst[x]) begin
        gone_q <= 1'b1;
      end
    end

    // CONTEXT OUTPUTS
    assign hdr_valid[x]      = (state_q == CTX_HEADER);
    assign hdr_stream[x]     = stream_q;
    assign hdr_seq[x]        = seq_q;
    assign want_desc[x]      = desc_pending_q;
    assign ctx_desc[x]       = desc_q;
    assign ctx_desc_data[x]  = {first_page_q, length_q, stream_q, seq_q[4:0]};
    assign want_end[x]       = end_pending_q;
    assign ctx_end_good[x]   = end_good_q;
    assign ctx_cause[x]      = cause_q;
    assign want_free[x]      = free_pending_q;
    assign ctx_first_page[x] = first_page_q;
    assign ctx_pages[x]      = pages_q;
    assign ctx_busy[x]       = (state_q != CTX_IDLE);
  end

  // BANK WRITE REGISTER
  // The word is registered here before it crosses to the bank row, so the
  // late grant stays off the long wires and off the read conflict check.
  logic               bank_wr_valid_q;
  logic [WADDR_W-1:0] bank_wr_addr_q;
  logic [WORD_W-1:0]  bank_wr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_valid_q <= 1'b0;
    end else begin
      bank_wr_valid_q <= |write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|write_grant) begin
      bank_wr_addr_q <= write_grant[1] ? write_addr[1] : write_addr[0];
      bank_wr_data_q <= write_grant[1] ? fifo_data[1][WORD_W-1:0] : fifo_data[0][WORD_W-1:0];
    end
  end

  assign bank_wr_valid = bank_wr_valid_q;
  assign bank_wr_addr  = bank_wr_addr_q;
  assign bank_wr_data  = bank_wr_data_q;

  // LINK WRITE
  assign link_wr_en    = |(write_grant & want_link);
  assign link_wr_page  = write_grant[1] ? link_page[1] : link_page[0];
  assign link_wr_next  = write_grant[1] ? page_index[1] : page_index[0];

  // DESCRIPTOR WRITE PORT
  assign desc_wr_valid = |desc_grant;
  assign desc_wr_addr  = desc_grant[1] ? ctx_desc[1] : ctx_desc[0];
  assign desc_wr_data  = desc_grant[1] ? ctx_desc_data[1] : ctx_desc_data[0];

  // COPY ENDS
  assign end_valid = |end_grant;
  assign end_path  = end_grant[1];
  assign end_good  = end_grant[1] ? ctx_end_good[1] : ctx_end_good[0];
  assign end_desc  = end_grant[1] ? ctx_desc[1] : ctx_desc[0];

  // CHAIN FREE REQUEST
  assign free_valid = |want_free;
  assign free_desc  = want_free[0] ? ctx_desc[0] : ctx_desc[1];
  assign free_page  = want_free[0] ? ctx_first_page[0] : ctx_first_page[1];
  assign free_count = want_free[0] ? ctx_pages[0] : ctx_pages[1];

  // EVENTS
  // Causes leave with the end event, so two contexts never pulse one bit together.
  logic [2:0] events_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= end_grant[1] ? ctx_cause[1] : (end_grant[0] ? ctx_cause[0] : 3'b000);
    end
  end

  assign events = events_q;
  assign busy   = |ctx_busy;

endmodule
