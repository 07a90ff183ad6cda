// Release side of the reorder buffer with descriptor reads, link following and the packet output port.
module buffer_reader
  import djr_pkg::*;
#(
  parameter int COUNT_W = 5,                      // pages of one packet
  parameter int DDATA_W = 28                      // descriptor {first page, length, tag}
) (
  input  logic                clk,
  input  logic                clk_port,
  input  logic                rst,

  // RELEASE RECORDS
  input  logic                rel_valid,
  output logic                rel_ready,
  input  logic [1:0]          rel_kind,
  input  logic [STREAM_W-1:0] rel_stream,
  input  logic [SEQ_W-1:0]    rel_seq,
  input  logic [DESC_W-1:0]   rel_desc,

  // DESCRIPTOR READ
  output logic                desc_rd_valid,
  output logic [DESC_W-1:0]   desc_rd_addr,
  input  logic                desc_rd_ready,
  input  logic                desc_rd_data_valid,
  input  logic [DDATA_W-1:0]  desc_rd_data,

  // BANK READ
  output logic                bank_rd_valid,
  output logic [WADDR_W-1:0]  bank_rd_addr,
  input  logic                bank_rd_ready,
  input  logic [WORD_W-1:0]   bank_rd_data,

  // LINKS AND CHAIN FREE
  output logic                link_rd_req,
  output logic [PAGE_W-1:0]   link_rd_page,
  input  logic [PAGE_W-1:0]   link_rd_next,
  input  logic                link_rd_done,
  output logic                free_valid,
  output logic [DESC_W-1:0]   free_desc,
  output logic [PAGE_W-1:0]   free_page,
  output logic [COUNT_W-1:0]  free_count,
  input  logic                free_ready,

  // PACKETS TO THE ENTROPY DECODER
  output logic [WORD_W-1:0]   m_pkt_tdata,
  output logic [15:0]         m_pkt_tkeep,
  output logic                m_pkt_tvalid,
  input  logic                m_pkt_tready,
  output logic                m_pkt_tlast,
  output logic [3:0]          m_pkt_tuser,

  output logic                busy,
  output logic                tag_error
);

  localparam int WORDS_W   = 7;                   // words of one packet
  localparam int OUT_DEPTH = 8;                   // covers the six-cycle credit loop
  localparam int PTR_W     = $clog2(OUT_DEPTH) + 1;
  localparam int TAG_W     = STREAM_W + 5;
  localparam int BANK_LAT  = 4;                   // bank read accept to data

  typedef enum logic [2:0] {
    RD_IDLE,
    RD_DESC,
    RD_WAIT,
    RD_WORDS,
    RD_LOSS,
    RD_FREE
  } rd_state_e;

  // OUTPUT FIFO POINTERS AND CREDIT
  // A credit is taken when an item is issued and comes back when the port
  // register takes it from the FIFO.
  logic [PTR_W-1:0] issue_count_q;
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] read_ptr_q;
  logic [PTR_W-1:0] outstanding;
  logic             credit_ok;
  logic             pipe_empty;
  logic             fifo_nonempty;

  assign outstanding   = issue_count_q - read_ptr_q;
  assign credit_ok     = ~outstanding[PTR_W-1];
  assign pipe_empty    = (issue_count_q == write_ptr_q);
  assign fifo_nonempty = (write_ptr_q != read_ptr_q);

  // RECORD
  rd_state_e           state_q;
  logic [1:0]          kind_q;
  logic [STREAM_W-1:0] stream_q;
  logic [SEQ_W-1:0]    seq_q;
  logic [DESC_W-1:0]   desc_q;
  logic                loss_then_free_q;

  // DESCRIPTOR FIELDS
  logic [PAGE_W-1:0]   stored_page;
  logic [LEN_W-1:0]    stored_length;
  logic [TAG_W-1:0]    stored_tag;
  logic                tag_match;
  logic [WORDS_W-1:0]  length_words;
  logic [COUNT_W-1:0]  length_pages;

  assign {stored_page, stored_length, stored_tag} = desc_rd_data;
  assign tag_match    = (stored_tag == {stream_q, seq_q[4:0]});
  assign length_words = stored_length[LEN_W-1:4] + WORDS_W'(|stored_length[3:0]);
  assign length_pages = COUNT_W'(stored_length[LEN_W-1:6]) + COUNT_W'(|stored_length[5:0]);

  // WORD ISSUE
  logic [PAGE_W-1:0]   page_q;
  logic [PAGE_W-1:0]   first_page_q;
  logic [1:0]          offset_q;
  logic [WORDS_W-1:0]  words_left_q;
  logic [3:0]          tail_keep_q;               // valid bytes minus one on the last word
  logic [COUNT_W-1:0]  free_count_q;
  logic                link_req_q;
  logic                link_ok_q;
  logic                need_link;
  logic                word_accept;
  logic                last_word_q;             // words_left_q is one
  logic                loss_write;

  // The last-word flag is kept beside the count, because the read request
  // reaches every bank and has no time for a compare.
  assign need_link     = (offset_q == 2'd3) & ~last_word_q;
  assign bank_rd_valid = (state_q == RD_WORDS) & credit_ok & (~need_link | link_ok_q | link_rd_done);
  assign bank_rd_addr  = {page_q, offset_q};
  assign word_accept   = bank_rd_valid & bank_rd_ready;

  // A loss beat waits until no read is in flight, so it cannot overtake one.
  assign loss_write = (state_q == RD_LOSS) & credit_ok & pipe_empty;

  assign rel_ready     = (state_q == RD_IDLE);
  assign desc_rd_valid = (state_q == RD_DESC);
  assign desc_rd_addr  = desc_q;
  assign link_rd_req   = link_req_q;
  assign link_rd_page  = page_q;
  assign free_valid    = (state_q == RD_FREE);
  assign free_desc     = desc_q;
  assign free_page     = first_page_q;
  assign free_count    = free_count_q;

  // STATE
  logic tag_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q          <= RD_IDLE;
      loss_then_free_q <= 1'b0;
      link_req_q       <= 1'b0;
      link_ok_q        <= 1'b0;
      tag_error_q      <= 1'b0;
    end else begin
      tag_error_q <= 1'b0;
      link_req_q  <= 1'b0;
      if (link_rd_done) begin
        link_ok_q <= 1'b1;
      end

      case (state_q)
        RD_IDLE: begin
          loss_then_free_q <= 1'b0;
          if (rel_valid && rel_kind == REL_LOSS) begin
            state_q <= RD_LOSS;
          end else if (rel_valid) begin
            state_q <= RD_DESC;
          end
        end
        RD_DESC: begin
          if (desc_rd_ready) begin
            state_q <= RD_WAIT;
          end
        end
        RD_WAIT: begin
          if (desc_rd_data_valid) begin
            if (!tag_match) begin
              tag_error_q <= 1'b1;
              if (kind_q == REL_RELEASE) begin
                loss_then_free_q <= 1'b1;
                state_q          <= RD_LOSS;
              end else begin
                state_q <= RD_FREE;
              end
            end else if (kind_q == REL_RELEASE) begin
              state_q    <= RD_WORDS;
              link_req_q <= (length_words > WORDS_W'(4));
              link_ok_q  <= 1'b0;
            end else begin
              state_q <= RD_FREE;
            end
          end
        end
        RD_WORDS: begin
          if (word_accept) begin
            if (last_word_q) begin
              state_q <= RD_FREE;
            end else if (offset_q == 2'd3) begin
              link_req_q <= (words_left_q > WORDS_W'(5));
              link_ok_q  <= 1'b0;
            end
          end
        end
        RD_LOSS: begin
          if (loss_write && loss_then_free_q) begin
            state_q <= RD_FREE;
          end else if (loss_write) begin
            state_q <= RD_IDLE;
          end
        end
        RD_FREE: begin
          if (free_ready) begin
            state_q <= RD_IDLE;
          end
        end
        default: begin
          state_q <= RD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RD_IDLE && rel_valid) begin
      kind_q   <= rel_kind;
      stream_q <= rel_stream;
      seq_q    <= rel_seq;
      desc_q   <= rel_desc;
    end
    if (state_q == RD_WAIT && desc_rd_data_valid) begin
      first_page_q <= stored_page;
      page_q       <= stored_page;
      offset_q     <= '0;
      words_left_q <= length_words;
      last_word_q  <= (length_words == WORDS_W'(1));
      tail_keep_q  <= stored_length[3:0] - 4'd1;
      // Pages are returned only on a matching tag, because the stored chain
      // of a mismatching descriptor cannot be trusted.
      free_count_q <= tag_match ? length_pages : '0;
    end
    if (word_accept) begin
      offset_q     <= offset_q + 2'd1;
      words_left_q <= words_left_q - WORDS_W'(1);
      last_word_q  <= (words_left_q == WORDS_W'(2));
      if (offset_q == 2'd3) begin
        page_q <= link_rd_next;
      end
    end
  end

  // READ SIDEBAND PIPELINE
  logic                pipe_valid_q [BANK_LAT];
  logic                pipe_last_q  [BANK_LAT];
  logic [3:0]          pipe_keep_q  [BANK_LAT];
  logic [STREAM_W-1:0] pipe_stream_q [BANK_LAT];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < BANK_LAT; s++) begin
        pipe_valid_q[s] <= 1'b0;
      end
    end else begin
      pipe_valid_q[0] <= word_accept;
      for (int s = 1; s < BANK_LAT; s++) begin
        pipe_valid_q[s] <= pipe_valid_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept) begin
      pipe_last_q[0]   <= last_word_q;
      pipe_keep_q[0]   <= last_word_q ? tail_keep_q : 4'd15;
      pipe_stream_q[0] <= stream_q;
    end
    for (int s = 1; s < BANK_LAT; s++) begin
      if (pipe_valid_q[s-1]) begin
        pipe_last_q[s]   <= pipe_last_q[s-1];
        pipe_keep_q[s]   <= pipe_keep_q[s-1];
        pipe_stream_q[s] <= pipe_stream_q[s-1];
      end
    end
  end

  // OUTPUT FIFO
  logic [WORD_W-1:0]   fifo_data_q [OUT_DEPTH];
  logic                fifo_last_q [OUT_DEPTH];
  logic [3:0]          fifo_keep_q [OUT_DEPTH];
  logic [3:0]          fifo_user_q [OUT_DEPTH];
  logic                fifo_write;
  logic [PTR_W-2:0]    write_slot;
  logic                pipe_out_valid;

  assign pipe_out_valid = pipe_valid_q[BANK_LAT-1];
  assign fifo_write     = pipe_out_valid | loss_write;
  assign write_slot     = write_ptr_q[PTR_W-2:0];

  always_ff @(posedge clk) begin
    if (pipe_out_valid) begin
      fifo_data_q[write_slot] <= bank_rd_data;
      fifo_last_q[write_slot] <= pipe_last_q[BANK_LAT-1];
      fifo_keep_q[write_slot] <= pipe_keep_q[BANK_LAT-1];
      fifo_user_q[write_slot] <= {pipe_stream_q[BANK_LAT-1], 1'b0};
    end else if (loss_write) begin
      fifo_data_q[write_slot] <= {{(WORD_W - SEQ_W - STREAM_W){1'b0}}, stream_q, seq_q};
      fifo_last_q[write_slot] <= 1'b1;
      fifo_keep_q[write_slot] <= 4'd15;
      fifo_user_q[write_slot] <= {stream_q, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_count_q <= '0;
      write_ptr_q   <= '0;
    end else begin
      if (word_accept || loss_write) begin
        issue_count_q <= issue_count_q + PTR_W'(1);
      end
      if (fifo_write) begin
        write_ptr_q <= write_ptr_q + PTR_W'(1);
      end
    end
  end

  // PACKET PORT REGISTERS
  // m_pkt_tready reaches only the load enable of these registers and the FIFO
  // read pointer, because it arrives late in the cycle from the decoder.
  logic             port_load;
  logic             pop;
  logic [PTR_W-2:0] read_slot;
  logic [15:0]      head_keep;

  assign port_load = m_pkt_tready | ~m_pkt_tvalid;
  assign pop       = port_load & fifo_nonempty;
  assign read_slot = read_ptr_q[PTR_W-2:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_keep[i] = (4'(i) <= fifo_keep_q[read_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q <= '0;
    end else if (pop) begin
      read_ptr_q <= read_ptr_q + PTR_W'(1);
    end
  end

  always_ff @(posedge clk_port) begin
    if (rst) begin
      m_pkt_tvalid <= 1'b0;
    end else if (port_load) begin
      m_pkt_tvalid <= fifo_nonempty;
    end
  end

  always_ff @(posedge clk_port) begin
    if (pop) begin
      m_pkt_tdata <= fifo_data_q[read_slot];
    end
  end

  // The sideband loads only from written entries, so it is never unknown.
  always_ff @(posedge clk_port) begin
    if (rst) begin
      m_pkt_tkeep <= '0;
      m_pkt_tlast <= 1'b0;
      m_pkt_tuser <= '0;
    end else if (pop) begin
      m_pkt_tkeep <= head_keep;
      m_pkt_tlast <= fifo_last_q[read_slot];
      m_pkt_tuser <= fifo_user_q[read_slot];
    end
  end

  assign tag_error = tag_error_q;
  assign busy      = (state_q != RD_IDLE) | (issue_count_q != read_ptr_q) | m_pkt_tvalid;

endmodule
