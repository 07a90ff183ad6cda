// APB register file: stream configuration, status and counter snapshot reads.
module apb_regs
  import djr_pkg::*;
#(
  parameter int NUM_STREAMS = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  apb_paddr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  // CONFIGURATION
  output logic [NUM_STREAMS-1:0]       cfg_enable,
  output logic [NUM_STREAMS*32-1:0]    cfg_ssrc,
  output logic [NUM_STREAMS*7-1:0]     cfg_pt,
  output logic [NUM_STREAMS*DELAY_W-1:0] cfg_delay,

  // STATUS FROM OTHER DOMAINS
  input  logic [NUM_STREAMS-1:0]       st_enabled,
  input  logic [NUM_STREAMS-1:0]       st_flushing,
  input  logic [NUM_STREAMS-1:0]       st_locked,
  input  logic                         core_in_reset,
  input  logic                         rx_a_in_reset,
  input  logic                         rx_b_in_reset,

  // COUNTER SNAPSHOTS
  output logic [5:0]                   snap_index,
  output logic                         snap_rx_a_req,
  input  logic                         snap_rx_a_ack,
  input  logic [31:0]                  snap_rx_a_value,
  output logic                         snap_rx_b_req,
  input  logic                         snap_rx_b_ack,
  input  logic [31:0]                  snap_rx_b_value,
  output logic                         snap_core_req,
  input  logic                         snap_core_ack,
  input  logic [31:0]                  snap_core_value
);

  localparam int NS            = NUM_STREAMS;
  localparam int RX_COUNTERS   = 6;
  localparam int CORE_COUNTERS = NS * 6 + 5;
  localparam logic [31:0] ID_VALUE = 32'h444A_5201;

  // PORT REGISTERS
  logic [11:2] paddr_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge clk) begin
    paddr_q   <= apb_paddr[11:2];
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    pwdata_q  <= apb_pwdata;
  end

  // STATUS SYNCHRONIZERS
  logic [NS-1:0] enabled_sync;
  logic [NS-1:0] flushing_sync;
  logic [NS-1:0] locked_sync;
  logic [2:0]    in_reset_sync;       // core, rx B, rx A
  logic [2:0]    ack_sync;
  logic [2:0]    in_reset_raw;
  logic [2:0]    ack_raw;

  assign in_reset_raw = {core_in_reset, rx_b_in_reset, rx_a_in_reset};
  assign ack_raw      = {snap_core_ack, snap_rx_b_ack, snap_rx_a_ack};

  for (genvar s = 0; s < NS; s++) begin : g_status_sync
    sync_2ff u_enabled_sync (
      .clk (clk),
      .d   (st_enabled[s]),
      .q   (enabled_sync[s])
    );

    sync_2ff u_flushing_sync (
      .clk (clk),
      .d   (st_flushing[s]),
      .q   (flushing_sync[s])
    );

    sync_2ff u_locked_sync (
      .clk (clk),
      .d   (st_locked[s]),
      .q   (locked_sync[s])
    );
  end

  for (genvar d = 0; d < 3; d++) begin : g_domain_sync
    sync_2ff u_reset_sync (
      .clk (clk),
      .d   (in_reset_raw[d]),
      .q   (in_reset_sync[d])
    );

    sync_2ff u_ack_sync (
      .clk (clk),
      .d   (ack_raw[d]),
      .q   (ack_sync[d])
    );
  end

  // ADDRESS DECODE
  // The setup phase is seen one cycle late, in the first access cycle, and
  // the answer is driven from registers in the second. An access phase with no
  // transfer behind it is taken as a new transfer, because its setup phase
  // fell in the reset and the master still waits for pready.
  logic       setup;
  logic       done_q;                 // the held access phase is answered
  logic       wait_q;                 // counter read in progress
  logic [3:0] stream_field;
  logic       is_stream;
  logic       is_counter;
  logic [1:0] counter_domain;         // 0 rx A, 1 rx B, 2 core
  logic [5:0] counter_index;

  assign setup        = psel_q & ~rst & (~penable_q | (~wait_q & ~done_q));
  assign stream_field = paddr_q[7:4];
  assign is_stream    = (paddr_q[11:8] == 4'h1) & (stream_field < 4'(NS));

  always_comb begin
    is_counter     = 1'b0;
    counter_domain = 2'd0;
    counter_index  = 6'(paddr_q[6:2]);
    if (paddr_q[11:7] == 5'b0100_0) begin
      is_counter = (paddr_q[6:2] < 5'(RX_COUNTERS));
    end else if (paddr_q[11:7] == 5'b0100_1) begin
      is_counter     = (paddr_q[6:2] < 5'(RX_COUNTERS));
      counter_domain = 2'd1;
    end else if (paddr_q[11:8] == 4'h5) begin
      is_counter     = (paddr_q[7:2] < 6'(CORE_COUNTERS));
      counter_domain = 2'd2;
      counter_index  = paddr_q[7:2];
    end
  end

  // CONFIGURATION REGISTERS
  logic [6:0]         pt_q    [NS];
  logic [31:0]        ssrc_q  [NS];
  logic [DELAY_W-1:0] delay_q [NS];
  logic [NS-1:0]      enable_q;
  logic [NS-1:0]      write_accept;
  logic [31:0]        stream_data [NS];

  for (genvar s = 0; s < NS; s++) begin : g_stream
    logic selected;

    assign selected = is_stream & (stream_field == 4'(s));

    // Only the enable bit may change while the stream is enabled.
    always_comb begin
      write_accept[s] = 1'b0;
      if (selected & pwrite_q) begin
        case (paddr_q[3:2])
          2'd0:    write_accept[s] = ~enable_q[s] | (pwdata_q[14:8] == pt_q[s]);
          2'd1:    write_accept[s] = ~enable_q[s];
          2'd2:    write_accept[s] = ~enable_q[s];
          default: write_accept[s] = 1'b0;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q[s] <= 1'b0;
        pt_q[s]     <= '0;
        ssrc_q[s]   <= '0;
        delay_q[s]  <= '0;
      end else if (setup & write_accept[s]) begin
        case (paddr_q[3:2])
          2'd0: begin
            enable_q[s] <= pwdata_q[0];
            pt_q[s]     <= pwdata_q[14:8];
          end
          2'd1: begin
            ssrc_q[s] <= pwdata_q;
          end
          default: begin
            delay_q[s] <= pwdata_q[DELAY_W-1:0];
          end
        endcase
      end
    end

    always_comb begin
      case (paddr_q[3:2])
        2'd0:    stream_data[s] = {17'd0, pt_q[s], 7'd0, enable_q[s]};
        2'd1:    stream_data[s] = ssrc_q[s];
        2'd2:    stream_data[s] = {{(32 - DELAY_W){1'b0}}, delay_q[s]};
        default: stream_data[s] = {29'd0, locked_sync[s], flushing_sync[s], enabled_sync[s]};
      endcase
    end

    assign cfg_enable[s]                   = enable_q[s];
    assign cfg_pt[7*s +: 7]                = pt_q[s];
    assign cfg_ssrc[32*s +: 32]            = ssrc_q[s];
    assign cfg_delay[DELAY_W*s +: DELAY_W] = delay_q[s];
  end

  // PLAIN READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (paddr_q[11:4] == 8'h00) begin
      case (paddr_q[3:2])
        2'd0:    read_data = ID_VALUE;
        2'd1:    read_data = 32'(NS);
        2'd2:    read_data = {29'd0, in_reset_sync[1], in_reset_sync[0], in_reset_sync[2]};
        default: read_data = '0;
      endcase
    end
    for (int s = 0; s < NS; s++) begin
      if (is_stream & (stream_field == 4'(s))) begin
        read_data = stream_data[s];
      end
    end
  end

  // COUNTER SNAPSHOT HANDSHAKE
  // A new request is issued only when no domain that is out of reset still
  // owes an acknowledge, because the three domains share snap_index.
  logic [2:0]  req_q;
  logic [2:0]  pending;
  logic        issue_ok;
  logic        issued_q;              // its request has been toggled
  logic [1:0]  domain_q;
  logic [5:0]  index_q;
  logic        start_counter;
  logic        start_plain;
  logic        target_in_reset;
  logic        issue;
  logic        answered;
  logic [31:0] snap_value;

  assign pending  = req_q ^ ack_sync;
  assign issue_ok = ~|(pending & ~in_reset_sync);

  assign start_counter   = setup & is_counter & ~pwrite_q;
  assign start_plain     = setup & ~start_counter;
  assign target_in_reset = in_reset_sync[wait_q ? domain_q : counter_domain];
  assign issue           = wait_q & ~issued_q & ~target_in_reset & issue_ok;
  assign answered        = wait_q & issued_q & ~pending[domain_q];

  always_comb begin
    case (domain_q)
      2'd0:    snap_value = snap_rx_a_value;
      2'd1:    snap_value = snap_rx_b_value;
      default: snap_value = snap_core_value;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q    <= '0;
      wait_q   <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      if (start_counter & ~target_in_reset) begin
        wait_q   <= 1'b1;
        issued_q <= 1'b0;
      end else if (wait_q & (target_in_reset | answered)) begin
        wait_q <= 1'b0;
      end else if (issue) begin
        issued_q         <= 1'b1;
        req_q[domain_q]  <= ~req_q[domain_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_counter) begin
      domain_q <= counter_domain;
      index_q  <= counter_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_index <= '0;
    end else if (issue) begin
      snap_index <= index_q;
    end
  end

  assign snap_rx_a_req = req_q[0];
  assign snap_rx_b_req = req_q[1];
  assign snap_core_req = req_q[2];

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else if (start_plain | (start_counter & target_in_reset) | (wait_q & target_in_reset) | answered) begin
      done_q <= 1'b1;
    end else if (~psel_q | ~penable_q) begin
      done_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      if (start_plain) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= pwrite_q & ~|write_accept;
        apb_prdata  <= pwrite_q ? 32'd0 : read_data;
      end else if (start_counter & target_in_reset) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (wait_q & target_in_reset) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (answered) begin
        apb_pready <= 1'b1;
        apb_prdata <= snap_value;
      end
    end
  end

endmodule
