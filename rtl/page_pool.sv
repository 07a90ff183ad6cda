// Page and descriptor pools of the reorder buffer with the next-page links and the chain-free engine.
module page_pool
  import djr_pkg::*;
#(
  parameter int COUNT_W = 5                       // pages of one packet
) (
  input  logic                   clk,
  input  logic                   rst,

  // PREFETCHED PAGE AND DESCRIPTOR PER WRITE CONTEXT
  output logic [1:0]             page_valid,
  output logic [1:0][PAGE_W-1:0] page_index,
  input  logic [1:0]             page_take,
  output logic                   page_empty,      // no page left to prefetch
  output logic [1:0]             desc_valid,
  output logic [1:0][DESC_W-1:0] desc_index,
  input  logic [1:0]             desc_take,
  output logic                   desc_empty,

  // NEXT-PAGE LINKS
  input  logic                   link_wr_en,
  input  logic [PAGE_W-1:0]      link_wr_page,
  input  logic [PAGE_W-1:0]      link_wr_next,
  input  logic                   link_rd_req,
  input  logic [PAGE_W-1:0]      link_rd_page,
  output logic [PAGE_W-1:0]      link_rd_next,
  output logic                   link_rd_done,    // three cycles after the request

  // CHAIN FREE REQUESTS
  input  logic                   wr_free_valid,
  input  logic [DESC_W-1:0]      wr_free_desc,
  input  logic [PAGE_W-1:0]      wr_free_page,
  input  logic [COUNT_W-1:0]     wr_free_count,
  output logic                   wr_free_ready,
  input  logic                   rd_free_valid,
  input  logic [DESC_W-1:0]      rd_free_desc,
  input  logic [PAGE_W-1:0]      rd_free_page,
  input  logic [COUNT_W-1:0]     rd_free_count,
  output logic                   rd_free_ready,

  output logic                   pool_low,
  output logic                   busy
);

  localparam int GROUP_W     = 64;
  localparam int NUM_GROUPS  = NUM_PAGES / GROUP_W;
  localparam int DESC_BYTES  = NUM_DESCS / 8;
  localparam int LOW_PAGES   = 48;
  localparam int LOW_DESCS   = 4;
  localparam int QUEUE_DEPTH = 4;

  // FIND-FIRST HELPERS
  // Each bit sees a separate OR tree of the bits below it, so no chain is built.
  function automatic logic [7:0] first_of_8(input logic [7:0] bits);
    logic [7:0] lower;
    for (int i = 0; i < 8; i++) begin
      lower[i] = |(bits & ((8'd1 << i) - 8'd1));
    end
    return bits & ~lower;
  endfunction

  function automatic logic [15:0] first_of_16(input logic [15:0] bits);
    logic [15:0] lower;
    for (int i = 0; i < 16; i++) begin
      lower[i] = |(bits & ((16'd1 << i) - 16'd1));
    end
    return bits & ~lower;
  endfunction

  function automatic logic [2:0] index_of_8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{onehot[i]}} & 3'(i));
    end
    return index;
  endfunction

  function automatic logic [3:0] index_of_16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // LINK PORT AND CHAIN WALK SIGNALS
  logic                port_valid_q;
  logic                port_reader_q;
  logic                port_follow_q;             // the walk needs this page's link
  logic [2:0]          port_group_q;
  logic [GROUP_W-1:0]  port_row_q;                // one-hot page within its group
  logic                page_freed;
  logic                walk_idle;
  logic                queue_pop;
  logic [DESC_W-1:0]   queue_head_desc;

  // A page goes back to the map when the walk puts it on the link port.
  assign page_freed = port_valid_q & ~port_reader_q;

  // FREE PAGE MAP
  // The candidate group is a copy of one group of the map that only loses the
  // pages it hands out, so it never holds a page that is not free. A page freed
  // into that group is seen at the next reload.
  logic [NUM_PAGES-1:0]  free_map_q;
  logic [NUM_GROUPS-1:0] group_any_q;             // one cycle behind the map
  logic [GROUP_W-1:0]    cand_q;
  logic [NUM_GROUPS-1:0] cand_group_q;            // one-hot
  logic [7:0]            cand_byte_any;
  logic [7:0]            cand_byte_first [8];
  logic [7:0]            cand_byte_sel;
  logic [GROUP_W-1:0]    cand_onehot;
  logic [5:0]            cand_offset;
  logic                  cand_any;
  logic [NUM_GROUPS-1:0] reload_group;
  logic [GROUP_W-1:0]    reload_bits;

  always_comb begin
    cand_offset = '0;
    for (int j = 0; j < 8; j++) begin
      cand_byte_any[j]   = |cand_q[8*j +: 8];
      cand_byte_first[j] = first_of_8(cand_q[8*j +: 8]);
    end
    cand_byte_sel = first_of_8(cand_byte_any);
    for (int j = 0; j < 8; j++) begin
      cand_onehot[8*j +: 8] = {8{cand_byte_sel[j]}} & cand_byte_first[j];
      cand_offset[2:0]      = cand_offset[2:0] | ({3{cand_byte_sel[j]}} & index_of_8(cand_byte_first[j]));
    end
    cand_offset[5:3] = index_of_8(cand_byte_sel);
    cand_any         = |cand_byte_any;
  end

  always_comb begin
    reload_group = first_of_8(group_any_q);
    reload_bits  = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      reload_bits = reload_bits | ({GROUP_W{reload_group[g]}} & free_map_q[GROUP_W*g +: GROUP_W]);
    end
  end

  // PAGE PREFETCH
  logic [1:0]              page_pf_valid_q;
  logic [PAGE_W-1:0]       page_pf_q [2];
  logic                    page_fill;
  logic                    page_fill_ctx;
  logic [NUM_PAGES-1:0]    page_clear;
  logic [NUM_PAGES-1:0]    page_set;

  assign page_fill     = cand_any & ~(&page_pf_valid_q);
  assign page_fill_ctx = page_pf_valid_q[0];

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      page_clear[GROUP_W*g +: GROUP_W] = {GROUP_W{page_fill & cand_group_q[g]}} & cand_onehot;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      page_set[GROUP_W*g +: GROUP_W] = {GROUP_W{page_freed & (port_group_q == 3'(g))}} & port_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map_q      <= '1;
      group_any_q     <= '0;
      cand_q          <= '0;
      page_pf_valid_q <= '0;
    end else begin
      free_map_q <= (free_map_q & ~page_clear) | page_set;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_any_q[g] <= |free_map_q[GROUP_W*g +: GROUP_W];
      end
      if (!cand_any) begin
        cand_q <= reload_bits;
      end else if (page_fill) begin
        cand_q <= cand_q & ~cand_onehot;
      end
      for (int x = 0; x < 2; x++) begin
        if (page_fill && page_fill_ctx == 1'(x)) begin
          page_pf_valid_q[x] <= 1'b1;
        end else if (page_take[x]) begin
          page_pf_valid_q[x] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cand_any) begin
      cand_group_q <= reload_group;
    end
    for (int x = 0; x < 2; x++) begin
      if (page_fill && page_fill_ctx == 1'(x)) begin
        page_pf_q[x] <= {index_of_8(cand_group_q), cand_offset};
      end
    end
  end

  // PAGE COUNTS
  // Takes are counted a cycle late because they arrive late from the writer.
  logic [PAGE_W:0] map_count_q;                   // pages in the map
  logic [PAGE_W:0] pages_used_q;                  // pages held by copies and packets
  logic [1:0]      page_take_q;
  logic [1:0]      desc_take_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_count_q  <= (PAGE_W+1)'(NUM_PAGES);
      pages_used_q <= '0;
      page_take_q  <= '0;
      desc_take_q  <= '0;
    end else begin
      map_count_q  <= map_count_q + (PAGE_W+1)'(page_freed) - (PAGE_W+1)'(page_fill);
      pages_used_q <= pages_used_q + (PAGE_W+1)'(page_take_q[0]) + (PAGE_W+1)'(page_take_q[1])
                    - (PAGE_W+1)'(page_freed);
      page_take_q  <= page_take;
      desc_take_q  <= desc_take;
    end
  end

  // DESCRIPTOR MAP AND PREFETCH
  logic [NUM_DESCS-1:0]  desc_map_q;
  logic [DESC_BYTES-1:0] desc_byte_any;
  logic [7:0]            desc_byte_first [DESC_BYTES];
  logic [DESC_BYTES-1:0] desc_byte_sel;
  logic [NUM_DESCS-1:0]  desc_onehot;
  logic [DESC_W-1:0]     desc_found;
  logic                  desc_any;
  logic [1:0]            desc_pf_valid_q;
  logic [DESC_W-1:0]     desc_pf_q [2];
  logic                  desc_fill;
  logic                  desc_fill_ctx;
  logic [NUM_DESCS-1:0]  desc_set;

  always_comb begin
    desc_found = '0;
    for (int j = 0; j < DESC_BYTES; j++) begin
      desc_byte_any[j]   = |desc_map_q[8*j +: 8];
      desc_byte_first[j] = first_of_8(desc_map_q[8*j +: 8]);
    end
    desc_byte_sel = first_of_16(desc_byte_any);
    for (int j = 0; j < DESC_BYTES; j++) begin
      desc_onehot[8*j +: 8] = {8{desc_byte_sel[j]}} & desc_byte_first[j];
      desc_found[2:0]       = desc_found[2:0] | ({3{desc_byte_sel[j]}} & index_of_8(desc_byte_first[j]));
    end
    desc_found[DESC_W-1:3] = index_of_16(desc_byte_sel);
    desc_any               = |desc_byte_any;
  end

  assign desc_fill     = desc_any & ~(&desc_pf_valid_q);
  assign desc_fill_ctx = desc_pf_valid_q[0];

  always_comb begin
    for (int d = 0; d < NUM_DESCS; d++) begin
      desc_set[d] = queue_pop & (queue_head_desc == DESC_W'(d));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_map_q      <= '1;
      desc_pf_valid_q <= '0;
    end else begin
      desc_map_q <= (desc_map_q & ~({NUM_DESCS{desc_fill}} & desc_onehot)) | desc_set;
      for (int x = 0; x < 2; x++) begin
        if (desc_fill && desc_fill_ctx == 1'(x)) begin
          desc_pf_valid_q[x] <= 1'b1;
        end else if (desc_take[x]) begin
          desc_pf_valid_q[x] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (desc_fill && desc_fill_ctx == 1'(x)) begin
        desc_pf_q[x] <= desc_found;
      end
    end
  end

  // DESCRIPTOR COUNTS
  logic [DESC_W:0] desc_count_q;
  logic [DESC_W:0] descs_used_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_count_q <= (DESC_W+1)'(NUM_DESCS);
      descs_used_q <= '0;
    end else begin
      desc_count_q <= desc_count_q + (DESC_W+1)'(queue_pop) - (DESC_W+1)'(desc_fill);
      descs_used_q <= descs_used_q + (DESC_W+1)'(desc_take_q[0]) + (DESC_W+1)'(desc_take_q[1])
                    - (DESC_W+1)'(queue_pop);
    end
  end

  // PREFETCH OUTPUTS
  for (genvar x = 0; x < 2; x++) begin : g_prefetch
    assign page_valid[x] = page_pf_valid_q[x];
    assign page_index[x] = page_pf_q[x];
    assign desc_valid[x] = desc_pf_valid_q[x];
    assign desc_index[x] = desc_pf_q[x];
  end

  assign page_empty = (map_count_q == '0);
  assign desc_empty = (desc_count_q == '0);

  // NEXT-PAGE TABLE
  // The link write is registered first, because its enable comes late from the
  // writer's bank grant. No chain is walked or read before its copy has ended,
  // so the extra cycle is never seen.
  logic [PAGE_W-1:0] link_q [NUM_PAGES];
  logic [PAGE_W-1:0] link_rd_next_q;
  logic              link_wr_en_q;
  logic [PAGE_W-1:0] link_wr_page_q;
  logic [PAGE_W-1:0] link_wr_next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_wr_en_q <= 1'b0;
    end else begin
      link_wr_en_q <= link_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (link_wr_en) begin
      link_wr_page_q <= link_wr_page;
      link_wr_next_q <= link_wr_next;
    end
    if (link_wr_en_q) begin
      link_q[link_wr_page_q] <= link_wr_next_q;
    end
  end

  // LINK PORT
  // The 512:1 read is split over two cycles, a 64:1 select inside each group
  // of 64 pages into a register and then an 8:1 select of the groups. The
  // row within the group is held one-hot, so each select bit drives only one
  // row of every group instead of a 2,300-load mux select. The reader has the
  // port first, and a walk pauses for that cycle.
  logic [PAGE_W-1:0]   group_read [NUM_GROUPS];
  logic                group_valid_q;
  logic                group_reader_q;
  logic                group_follow_q;
  logic [PAGE_W-1:0]   group_next_q [NUM_GROUPS];
  logic [2:0]          group_sel_q;
  logic [PAGE_W-1:0]   port_next;
  logic                link_rd_done_q;
  logic                walk_issue;
  logic                walk_follow;
  logic [PAGE_W-1:0]   walk_issue_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q   <= 1'b0;
      group_valid_q  <= 1'b0;
      link_rd_done_q <= 1'b0;
    end else begin
      port_valid_q   <= link_rd_req | walk_issue;
      group_valid_q  <= port_valid_q;
      link_rd_done_q <= group_valid_q & group_reader_q;
    end
  end

  always_ff @(posedge clk) begin
    if (link_rd_req) begin
      port_group_q  <= link_rd_page[PAGE_W-1:6];
      port_row_q    <= GROUP_W'(1) << link_rd_page[5:0];
      port_reader_q <= 1'b1;
      port_follow_q <= 1'b0;
    end else if (walk_issue) begin
      port_group_q  <= walk_issue_page[PAGE_W-1:6];
      port_row_q    <= GROUP_W'(1) << walk_issue_page[5:0];
      port_reader_q <= 1'b0;
      port_follow_q <= walk_follow;
    end
    if (port_valid_q) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_next_q[g] <= group_read[g];
      end
      group_sel_q    <= port_group_q;
      group_reader_q <= port_reader_q;
      group_follow_q <= port_follow_q;
    end
    if (group_valid_q && group_reader_q) begin
      link_rd_next_q <= port_next;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_read[g] = '0;
      for (int r = 0; r < GROUP_W; r++) begin
        group_read[g] = group_read[g] | ({PAGE_W{port_row_q[r]}} & link_q[GROUP_W*g + r]);
      end
    end
  end

  assign port_next    = group_next_q[group_sel_q];
  assign link_rd_next = link_rd_next_q;
  assign link_rd_done = link_rd_done_q;

  // FREE REQUEST QUEUE
  logic [DESC_W-1:0]  queue_desc_q  [QUEUE_DEPTH];
  logic [PAGE_W-1:0]  queue_page_q  [QUEUE_DEPTH];
  logic [COUNT_W-1:0] queue_count_q [QUEUE_DEPTH];
  logic [1:0]         queue_head_q;
  logic [1:0]         queue_tail_q;
  logic [2:0]         queue_fill_q;
  logic               queue_full;
  logic               queue_push;

  assign queue_full      = (queue_fill_q == 3'(QUEUE_DEPTH));
  assign wr_free_ready   = ~queue_full;
  assign rd_free_ready   = ~queue_full & ~wr_free_valid;
  assign queue_push      = (wr_free_valid | rd_free_valid) & ~queue_full;
  assign queue_pop       = (queue_fill_q != '0) & walk_idle & ~link_rd_req;
  assign queue_head_desc = queue_desc_q[queue_head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_fill_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_fill_q <= queue_fill_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_desc_q[queue_tail_q]  <= wr_free_valid ? wr_free_desc : rd_free_desc;
      queue_page_q[queue_tail_q]  <= wr_free_valid ? wr_free_page : rd_free_page;
      queue_count_q[queue_tail_q] <= wr_free_valid ? wr_free_count : rd_free_count;
    end
  end

  // CHAIN WALK
  // A walk puts one page on the link port every second cycle, using the link
  // read of the page before. The descriptor goes back when its request leaves
  // the queue.
  logic               walk_saved_q;               // next page held while the reader had the port
  logic [PAGE_W-1:0]  walk_page_q;
  logic [COUNT_W-1:0] walk_left_q;                // pages of the chain not yet freed
  logic               walk_result;
  logic               walk_start;
  logic [COUNT_W-1:0] head_count;

  assign walk_idle   = (walk_left_q == '0);
  assign walk_result = group_valid_q & ~group_reader_q & group_follow_q;
  assign head_count  = queue_count_q[queue_head_q];
  assign walk_start  = queue_pop & (head_count != '0);

  always_comb begin
    walk_issue      = 1'b0;
    walk_issue_page = walk_page_q;
    walk_follow     = (walk_left_q > COUNT_W'(1));
    if (!link_rd_req) begin
      if (walk_saved_q) begin
        walk_issue = 1'b1;
      end else if (walk_result) begin
        walk_issue      = 1'b1;
        walk_issue_page = port_next;
      end else if (walk_start) begin
        walk_issue      = 1'b1;
        walk_issue_page = queue_page_q[queue_head_q];
        walk_follow     = (head_count > COUNT_W'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_saved_q <= 1'b0;
      walk_left_q  <= '0;
    end else begin
      if (walk_start) begin
        walk_left_q <= head_count - COUNT_W'(1);
      end else if (walk_issue) begin
        walk_left_q <= walk_left_q - COUNT_W'(1);
      end
      if (link_rd_req && walk_result) begin
        walk_saved_q <= 1'b1;
      end else if (walk_issue) begin
        walk_saved_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_rd_req && walk_result) begin
      walk_page_q <= port_next;
    end
  end

  // POOL STATUS
  logic pool_low_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_low_q <= 1'b0;
    end else begin
      pool_low_q <= (pages_used_q > (PAGE_W+1)'(NUM_PAGES - LOW_PAGES))
                  | (descs_used_q > (DESC_W+1)'(NUM_DESCS - LOW_DESCS));
    end
  end

  assign pool_low = pool_low_q;
  assign busy     = (pages_used_q != '0) | (descs_used_q != '0);

endmodule
