// Concealment of lost precincts in the coefficient return to the inverse DWT.
module conceal
  import djr_pkg::*;
#(
  parameter int NUM_STREAMS = 4
) (
  input  logic        clk,                // gated concealment branch
  input  logic        clk_port,           // always-on branch
  input  logic        rst,
  input  logic        test_mode,

  // COEFFICIENTS FROM THE DECODER
  input  logic [63:0] s_coef_tdata,
  input  logic        s_coef_tvalid,
  output logic        s_coef_tready,
  input  logic [7:0]  s_coef_tuser,

  // COEFFICIENTS TO THE INVERSE DWT
  output logic [63:0] m_coef_tdata,
  output logic        m_coef_tvalid,
  output logic [7:0]  m_coef_tuser,

  output logic        busy
);

  localparam int NS          = NUM_STREAMS;
  localparam int REGION      = 512 / NS;              // row-store beats per stream
  localparam int INDEX_W     = $clog2(REGION + 1);
  localparam int ADDR_W      = 9;
  localparam int SUM_W       = 20;
  localparam int HOLD_CYCLES = 4;

  // READY
  // Ready follows the root gate hold of the core reset, so that no beat is
  // taken before the gated branch has seen its reset.
  logic [2:0] ready_count_q;

  always_ff @(posedge clk_port) begin
    if (rst) begin
      ready_count_q <= 3'(HOLD_CYCLES);
      s_coef_tready <= 1'b0;
    end else if (ready_count_q != 3'd0) begin
      ready_count_q <= ready_count_q - 3'd1;
      s_coef_tready <= (ready_count_q == 3'd1);
    end
  end

  // INPUT PORT REGISTERS
  logic [63:0] in_data_q;
  logic [7:0]  in_user_q;
  logic        in_valid_q;
  logic        in_ready_q;                // tready as seen by the beat in the port register
  logic        in_taken;

  always_ff @(posedge clk_port) begin
    in_data_q  <= s_coef_tdata;
    in_user_q  <= s_coef_tuser;
    in_valid_q <= s_coef_tvalid;
  end

  always_ff @(posedge clk_port) begin
    if (rst) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= s_coef_tready;
    end
  end

  assign in_taken = in_valid_q & in_ready_q;

  // BEAT INDEX AND ROW-STORE ADDRESS
  logic [STREAM_W-1:0] in_stream;
  logic                in_known;
  logic                in_low;
  logic                in_sop;
  logic [INDEX_W-1:0]  in_count;
  logic [INDEX_W-1:0]  in_index;
  logic                in_stored;
  logic [INDEX_W-1:0]  in_next_count;
  logic [ADDR_W-1:0]   in_addr;
  logic [INDEX_W-1:0]  index_count_q [NS];

  assign in_stream = in_user_q[CU_STR_LSB +: STREAM_W];
  assign in_known  = (in_stream < STREAM_W'(NS));
  assign in_low    = in_user_q[CU_LOW] & in_known;
  assign in_sop    = in_user_q[CU_SOP];

  always_comb begin
    in_count = '0;
    for (int s = 0; s < NS; s++) begin
      if (in_stream == STREAM_W'(s)) begin
        in_count = index_count_q[s];
      end
    end
  end

  assign in_index      = in_sop ? '0 : in_count;
  assign in_stored     = (in_index < INDEX_W'(REGION));
  assign in_next_count = in_stored ? in_index + INDEX_W'(1) : in_index;
  assign in_addr       = ADDR_W'(in_stream) * ADDR_W'(REGION) + ADDR_W'(in_index);

  // The counters sit on the always-on branch because they advance at the
  // first edge after the port register, before the gated branch can open.
  for (genvar s = 0; s < NS; s++) begin : g_index
    always_ff @(posedge clk_port) begin
      if (rst) begin
        index_count_q[s] <= '0;
      end else if (in_taken && in_stream == STREAM_W'(s) && (in_low || in_sop)) begin
        index_count_q[s] <= in_low ? in_next_count : in_index;
      end
    end
  end

  // INDEX STAGE (ALWAYS-ON)
  // A beat taken after idle reaches the gated branch two edges later, when
  // the gate enable registered from busy has opened it.
  logic              ix_valid_q;
  logic [63:0]       ix_data_q;
  logic [7:0]        ix_user_q;
  logic              ix_low_q;
  logic              ix_store_q;
  logic              ix_read_q;
  logic [ADDR_W-1:0] ix_addr_q;

  always_ff @(posedge clk_port) begin
    if (rst) begin
      ix_valid_q <= 1'b0;
    end else begin
      ix_valid_q <= in_taken;
    end
  end

  always_ff @(posedge clk_port) begin
    if (in_taken) begin
      ix_data_q  <= in_data_q;
      ix_user_q  <= in_user_q;
      ix_low_q   <= in_low;
      ix_store_q <= in_low & in_stored;
      ix_read_q  <= in_user_q[CU_LOST] & in_low & in_stored & ~in_user_q[CU_FROW];
      ix_addr_q  <= in_addr;
    end
  end

  // ROW STORE
  // A beat reads at the edge after the index stage and writes back at the
  // edge after its output, four edges later. Both banks have one write queue.
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [1:0]        bank_pending;
  logic [63:0]       bank_data [2];
  logic              wb_valid_q;
  logic              wb_store_q;
  logic [ADDR_W-1:0] wb_addr_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b]  = ix_valid_q & ix_read_q & (ix_addr_q[0] == 1'(b));
    assign bank_write[b] = wb_valid_q & wb_store_q & (wb_addr_q[0] == 1'(b));

    row_store_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .read_en    (bank_read[b]),
      .read_row   (ix_addr_q[ADDR_W-1:1]),
      .read_data  (bank_data[b]),
      .write_en   (bank_write[b]),
      .write_row  (wb_addr_q[ADDR_W-1:1]),
      .write_data (m_coef_tdata),
      .pending    (bank_pending[b])
    );
  end

  // FETCH STAGE
  logic              fe_valid_q;
  logic [63:0]       fe_data_q;
  logic [7:0]        fe_user_q;
  logic              fe_low_q;
  logic              fe_store_q;
  logic              fe_read_q;
  logic [ADDR_W-1:0] fe_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_valid_q <= 1'b0;
    end else begin
      fe_valid_q <= ix_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ix_valid_q) begin
      fe_data_q  <= ix_data_q;
      fe_user_q  <= ix_user_q;
      fe_low_q   <= ix_low_q;
      fe_store_q <= ix_store_q;
      fe_read_q  <= ix_read_q;
      fe_addr_q  <= ix_addr_q;
    end
  end

  // ABOVE STAGE
  // The macro output goes straight into a register, as nothing else fits
  // behind its access time.
  logic              ab_valid_q;
  logic [63:0]       ab_data_q;
  logic [7:0]        ab_user_q;
  logic              ab_low_q;
  logic              ab_store_q;
  logic              ab_read_q;
  logic [ADDR_W-1:0] ab_addr_q;
  logic [63:0]       ab_above_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ab_valid_q <= 1'b0;
    end else begin
      ab_valid_q <= fe_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_valid_q) begin
      ab_data_q  <= fe_data_q;
      ab_user_q  <= fe_user_q;
      ab_low_q   <= fe_low_q;
      ab_store_q <= fe_store_q;
      ab_read_q  <= fe_read_q;
      ab_addr_q  <= fe_addr_q;
      ab_above_q <= fe_addr_q[0] ? bank_data[1] : bank_data[0];
    end
  end

  // PARTIAL SUMS OF THE ROW ABOVE
  // Lane i of a rebuilt beat is (sum over j <= i of 2^j * above_j + left)
  // >>> (i + 1), which is the lane-by-lane mean with every floor kept. The
  // operands are reduced in carry-save form ahead of one adder per lane.
  logic [3:0][SUM_W-1:0] above_lane;
  logic [SUM_W-1:0]      save2_sum;
  logic [SUM_W-1:0]      save2_carry;
  logic [SUM_W-1:0]      save3_sum;
  logic [SUM_W-1:0]      save3_carry;
  logic [SUM_W-1:0]      save4_sum;
  logic [SUM_W-1:0]      save4_carry;
  logic [3:0][SUM_W-1:0] ab_partial;
  logic [STREAM_W-1:0]   ab_stream;
  logic                  ab_rebuild;

  for (genvar i = 0; i < 4; i++) begin : g_above
    assign above_lane[i] = SUM_W'(signed'(ab_above_q[16*i +: 16])) << i;
  end

  assign save2_sum   = above_lane[2] ^ above_lane[1] ^ above_lane[0];
  assign save2_carry = ((above_lane[2] & above_lane[1]) | (above_lane[2] & above_lane[0]) | (above_lane[1] & above_lane[0])) << 1;
  assign save3_sum   = above_lane[3] ^ above_lane[2] ^ above_lane[1];
  assign save3_carry = ((above_lane[3] & above_lane[2]) | (above_lane[3] & above_lane[1]) | (above_lane[2] & above_lane[1])) << 1;
  assign save4_sum   = save3_sum ^ save3_carry ^ above_lane[0];
  assign save4_carry = ((save3_sum & save3_carry) | (save3_sum & above_lane[0]) | (save3_carry & above_lane[0])) << 1;

  assign ab_partial[0] = above_lane[0];
  assign ab_partial[1] = above_lane[1] + above_lane[0];
  assign ab_partial[2] = save2_sum + save2_carry;
  assign ab_partial[3] = save4_sum + save4_carry;

  assign ab_stream  = ab_user_q[CU_STR_LSB +: STREAM_W];
  assign ab_rebuild = ab_user_q[CU_LOST] & ab_low_q;

  // LEFT VALUE
  // The stored left value of the stream is selected here, a stage ahead of
  // the loop. Only when the beat just ahead is of the same stream does the
  // loop take lane 3 of that beat from its own register instead, so the loop
  // sees one AND-OR ahead of its adder whatever the stream count.
  logic [15:0]   left_q [NS];
  logic [NS-1:0] pa_left_load_q;
  logic [15:0]   ab_left;
  logic          ab_bypass;

  always_comb begin
    ab_left = '0;
    for (int s = 0; s < NS; s++) begin
      if (ab_stream == STREAM_W'(s)) begin
        ab_left = left_q[s];
      end
    end
  end

  // PARTIAL STAGE
  logic                  pa_valid_q;
  logic [7:0]            pa_user_q;
  logic                  pa_store_q;
  logic [ADDR_W-1:0]     pa_addr_q;
  logic [63:0]           pa_pass_q;           // received beat, zero for a lost one
  logic [3:0][SUM_W-1:0] pa_partial_q;
  logic                  pa_use_sum_q;
  logic                  pa_use_left_q;
  logic [15:0]           pa_left_q;
  logic                  pa_bypass_q;

  assign ab_bypass = ~ab_user_q[CU_SOL] & (|pa_left_load_q) & (pa_user_q[CU_STR_LSB +: STREAM_W] == ab_stream);

  always_ff @(posedge clk) begin
    if (rst) begin
      pa_valid_q     <= 1'b0;
      pa_left_load_q <= '0;
    end else begin
      pa_valid_q <= ab_valid_q;
      for (int s = 0; s < NS; s++) begin
        pa_left_load_q[s] <= ab_valid_q & ab_low_q & (ab_stream == STREAM_W'(s));
      end
    end
  end

  // At the start of a line lane 0 takes the value above, or zero in the
  // first precinct row.
  always_ff @(posedge clk) begin
    if (ab_valid_q) begin
      pa_user_q     <= ab_user_q;
      pa_store_q    <= ab_store_q;
      pa_addr_q     <= ab_addr_q;
      pa_pass_q     <= ab_user_q[CU_LOST] ? '0 : ab_data_q;
      pa_partial_q  <= ab_partial;
      pa_use_sum_q  <= ab_rebuild & ab_read_q;
      pa_use_left_q <= ab_rebuild & ~ab_read_q;
      pa_bypass_q   <= ab_bypass;
      if (ab_user_q[CU_SOL]) begin
        pa_left_q <= ab_read_q ? ab_above_q[15:0] : 16'd0;
      end else begin
        pa_left_q <= ab_bypass ? 16'd0 : ab_left;
      end
    end
  end

  // REBUILD LOOP
  // Lane 3 of one beat is the left value of the next beat of its stream, so
  // last_lane_q to last_lane_q through one adder is the critical path. It is
  // a copy of the port register lane, kept on this branch and off the pins.
  logic [15:0]           last_lane_q;
  logic [15:0]           left_value;
  logic [3:0][SUM_W-1:0] lane_sum;
  logic [63:0]           lanes;

  assign left_value = pa_left_q | (pa_bypass_q ? last_lane_q : 16'd0);

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lane_sum[i] = pa_partial_q[i] + SUM_W'(signed'(left_value));
    assign lanes[16*i +: 16] = (pa_use_sum_q ? lane_sum[i][i+1 +: 16] : 16'd0)
                             | (pa_use_left_q ? left_value : 16'd0)
                             | pa_pass_q[16*i +: 16];
  end

  always_ff @(posedge clk) begin
    if (pa_valid_q) begin
      last_lane_q <= lanes[63:48];
    end
  end

  for (genvar s = 0; s < NS; s++) begin : g_left
    always_ff @(posedge clk) begin
      if (pa_left_load_q[s]) begin
        left_q[s] <= lanes[63:48];
      end
    end
  end

  // WRITE-BACK STAGE
  // The written word is taken from the output port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= pa_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pa_valid_q) begin
      wb_store_q <= pa_store_q;
      wb_addr_q  <= pa_addr_q;
    end
  end

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk_port) begin
    if (rst) begin
      m_coef_tvalid <= 1'b0;
    end else begin
      m_coef_tvalid <= pa_valid_q;
    end
  end

  always_ff @(posedge clk_port) begin
    if (pa_valid_q) begin
      m_coef_tdata <= lanes;
    end
  end

  always_ff @(posedge clk_port) begin
    if (rst) begin
      m_coef_tuser <= '0;
    end else if (pa_valid_q) begin
      m_coef_tuser <= pa_user_q;
    end
  end

  // BRANCH ACTIVITY
  // The write-back stage is left out: the edge that writes its beat also
  // reloads it, and that edge is opened by the partial stage.
  assign busy = in_taken
              | ix_valid_q
              | fe_valid_q
              | ab_valid_q
              | pa_valid_q
              | (|bank_pending);

endmodule
