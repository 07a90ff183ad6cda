`timescale 1ns/1ps

module reset_x_tb;

  import djr_pkg::*;

  localparam int NS = 4;

  // CLOCKS
  // The four functional clocks run from time zero with unrelated phases.
  // scan_clk stays low, as allowed in functional mode.
  logic clk_core = 1'b0;
  logic rx_clk_a = 1'b0;
  logic rx_clk_b = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #0.444 clk_core = ~clk_core;
  initial begin
    #0.31;
    forever #1.28 rx_clk_a = ~rx_clk_a;
  end
  initial begin
    #1.77;
    forever #1.28 rx_clk_b = ~rx_clk_b;
  end
  initial begin
    #2.9;
    forever #5.0 pclk = ~pclk;
  end

  // PINS
  logic         rst_core_n = 1'b1;
  logic         rx_rst_a_n = 1'b1;
  logic         rx_rst_b_n = 1'b1;
  logic         presetn    = 1'b1;

  logic [63:0]  s_axis_a_tdata  = '0;
  logic [7:0]   s_axis_a_tkeep  = '0;
  logic         s_axis_a_tvalid = 1'b0;
  logic         s_axis_a_tlast  = 1'b0;
  logic         s_axis_a_tuser  = 1'b0;
  logic [63:0]  s_axis_b_tdata  = '0;
  logic [7:0]   s_axis_b_tkeep  = '0;
  logic         s_axis_b_tvalid = 1'b0;
  logic         s_axis_b_tlast  = 1'b0;
  logic         s_axis_b_tuser  = 1'b0;

  logic [127:0] m_pkt_tdata;
  logic [15:0]  m_pkt_tkeep;
  logic         m_pkt_tvalid;
  logic         m_pkt_tready = 1'b1;
  logic         m_pkt_tlast;
  logic [3:0]   m_pkt_tuser;

  logic [63:0]  s_coef_tdata  = '0;
  logic         s_coef_tvalid = 1'b0;
  logic         s_coef_tready;
  logic [7:0]   s_coef_tuser  = '0;

  logic [63:0]  m_coef_tdata;
  logic         m_coef_tvalid;
  logic [7:0]   m_coef_tuser;

  logic [47:0]  ptp_time_ns = 48'h0000_0100_0000;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // PTP time advances in real time, off the clock edges
  initial begin
    #0.5;
    forever #1.0 ptp_time_ns = ptp_time_ns + 48'd1;
  end

  // DESIGN
  borneo_djr #(.NUM_STREAMS(NS)) dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rx_clk_a        (rx_clk_a),
    .rx_rst_a_n      (rx_rst_a_n),
    .s_axis_a_tdata  (s_axis_a_tdata),
    .s_axis_a_tkeep  (s_axis_a_tkeep),
    .s_axis_a_tvalid (s_axis_a_tvalid),
    .s_axis_a_tlast  (s_axis_a_tlast),
    .s_axis_a_tuser  (s_axis_a_tuser),
    .rx_clk_b        (rx_clk_b),
    .rx_rst_b_n      (rx_rst_b_n),
    .s_axis_b_tdata  (s_axis_b_tdata),
    .s_axis_b_tkeep  (s_axis_b_tkeep),
    .s_axis_b_tvalid (s_axis_b_tvalid),
    .s_axis_b_tlast  (s_axis_b_tlast),
    .s_axis_b_tuser  (s_axis_b_tuser),
    .m_pkt_tdata     (m_pkt_tdata),
    .m_pkt_tkeep     (m_pkt_tkeep),
    .m_pkt_tvalid    (m_pkt_tvalid),
    .m_pkt_tready    (m_pkt_tready),
    .m_pkt_tlast     (m_pkt_tlast),
    .m_pkt_tuser     (m_pkt_tuser),
    .s_coef_tdata    (s_coef_tdata),
    .s_coef_tvalid   (s_coef_tvalid),
    .s_coef_tready   (s_coef_tready),
    .s_coef_tuser    (s_coef_tuser),
    .m_coef_tdata    (m_coef_tdata),
    .m_coef_tvalid   (m_coef_tvalid),
    .m_coef_tuser    (m_coef_tuser),
    .ptp_time_ns     (ptp_time_ns),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN OPTIONS
  // Minimum reset length from the Interface document: 34 clk_core, 12 rx_clk
  // and 3 pclk cycles, met together by 30.7 ns.
  real   reset_ns     = 30.7;
  int    settle_edges = 6;
  string drop_reset   = "";

  // OUTPUT CHECKS
  localparam int NUM_CONTROL = 10;
  localparam int NUM_DATA    = 3;

  string control_name [NUM_CONTROL] = '{
    "m_pkt_tvalid", "m_pkt_tlast", "m_pkt_tuser", "m_pkt_tkeep", "m_coef_tvalid",
    "m_coef_tuser", "s_coef_tready", "apb_pready", "apb_pslverr", "scan_out"
  };
  string data_name [NUM_DATA] = '{"m_pkt_tdata", "m_coef_tdata", "apb_prdata"};

  int    control_count [NUM_CONTROL];
  int    control_valid [NUM_CONTROL];     // of those, while its valid is high
  real   control_first [NUM_CONTROL];
  real   control_last  [NUM_CONTROL];
  string control_phase [NUM_CONTROL];
  int    data_count    [NUM_DATA];        // unknown while its valid is low
  int    data_bad      [NUM_DATA];        // unknown while its valid is high
  real   data_first    [NUM_DATA];
  real   data_last     [NUM_DATA];
  string data_phase    [NUM_DATA];
  int    samples;
  bit    checking = 1'b0;
  string phase    = "power-up";
  int    phases_checked;

  int    pkt_beats;
  int    loss_beats;
  int    coef_beats;
  int    stuck_errors;

  function automatic bit control_unknown(int i);
    case (i)
      0: return $isunknown(m_pkt_tvalid);
      1: return $isunknown(m_pkt_tlast);
      2: return $isunknown(m_pkt_tuser);
      3: return $isunknown(m_pkt_tkeep);
      4: return $isunknown(m_coef_tvalid);
      5: return $isunknown(m_coef_tuser);
      6: return $isunknown(s_coef_tready);
      7: return $isunknown(apb_pready);
      8: return $isunknown(apb_pslverr);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic bit control_qualified(int i);
    case (i)
      1, 2, 3: return m_pkt_tvalid === 1'b1;
      5:       return m_coef_tvalid === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit pkt_data_unknown();
    for (int k = 0; k < 16; k++) begin
      if (m_pkt_tkeep[k] !== 1'b0 && $isunknown(m_pkt_tdata[8*k +: 8])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note_data(int i, bit unknown, bit qualified);
    if (!unknown) begin
      return;
    end
    if (qualified) begin
      if (data_bad[i] == 0) begin
        $display("[%0t] ERROR %s unknown while valid (%s)", $realtime, data_name[i], phase);
        case (i)
          0: $display("  m_pkt_tdata 0x%032h tkeep %016b tuser %04b", m_pkt_tdata, m_pkt_tkeep,
                      m_pkt_tuser);
          1: $display("  m_coef_tdata 0x%016h tuser %08b", m_coef_tdata, m_coef_tuser);
          default: $display("  apb_prdata 0x%08h paddr 0x%03h", apb_prdata, apb_paddr);
        endcase
      end
      data_bad[i]++;
    end else begin
      data_count[i]++;
    end
    data_last[i] = $realtime;
    if (data_first[i] < 0.0) begin
      data_first[i] = $realtime;
      data_phase[i] = phase;
    end
  endfunction

  // Outputs are sampled on the falling edges, away from the register updates.
  task automatic sample_outputs();
    samples++;
    for (int i = 0; i < NUM_CONTROL; i++) begin
      if (control_unknown(i)) begin
        if (control_count[i] == 0) begin
          $display("[%0t] ERROR %s unknown (%s)", $realtime, control_name[i], phase);
        end
        control_count[i]++;
        control_valid[i] += control_qualified(i);
        control_last[i] = $realtime;
        if (control_first[i] < 0.0) begin
          control_first[i] = $realtime;
          control_phase[i] = phase;
        end
      end
    end
    note_data(0, pkt_data_unknown(), m_pkt_tvalid === 1'b1);
    note_data(1, $isunknown(m_coef_tdata), m_coef_tvalid === 1'b1);
    note_data(2, $isunknown(apb_prdata),
              apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1);
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  // Traffic counts, to show that the design ran between the resets
  always @(posedge clk_core) begin
    if (m_pkt_tvalid === 1'b1 && m_pkt_tready) begin
      if (m_pkt_tuser[0] === 1'b1) begin
        loss_beats++;
      end else begin
        pkt_beats++;
      end
    end
    if (m_coef_tvalid === 1'b1) begin
      coef_beats++;
    end
  end

  // The first few stuck handshakes are shown, all are counted.
  function automatic void stuck(string message);
    if (stuck_errors < 5) begin
      $display("[%0t] ERROR %s (%s)", $realtime, message, phase);
    end
    stuck_errors++;
  endfunction

  // RESETS
  function automatic bit dropped(string name);
    return drop_reset == name;
  endfunction

  // Assert the chosen pins together, off every clock edge, for the given length
  task automatic pulse_resets(bit core, bit rx_a, bit rx_b, bit apb);
    #0.137;
    if (core && !dropped("core")) begin
      rst_core_n = 1'b0;
    end
    if (rx_a && !dropped("rx_a")) begin
      rx_rst_a_n = 1'b0;
    end
    if (rx_b && !dropped("rx_b")) begin
      rx_rst_b_n = 1'b0;
    end
    if (apb && !dropped("apb")) begin
      presetn = 1'b0;
    end
    #(reset_ns);
    rst_core_n = 1'b1;
    rx_rst_a_n = 1'b1;
    rx_rst_b_n = 1'b1;
    presetn    = 1'b1;
  endtask

  // A few rising edges of every clock after the release
  task automatic settle();
    fork
      repeat (settle_edges) @(posedge clk_core);
      repeat (settle_edges) @(posedge rx_clk_a);
      repeat (settle_edges) @(posedge rx_clk_b);
      repeat (settle_edges) @(posedge pclk);
    join
  endtask

  task automatic reset_phase(string name, bit core, bit rx_a, bit rx_b, bit apb);
    phase = {"reset ", name};
    pulse_resets(core, rx_a, rx_b, apb);
    settle();
    phase = {"after reset ", name};
    checking = 1'b1;
    phases_checked++;
    repeat (20) @(posedge pclk);
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        stuck($sformatf("APB access to 0x%03h never completes", addr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!write) begin
      $display("[%0t] APB read 0x%03h = 0x%08h pslverr %b", $realtime, addr, rdata, error);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, addr, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, '0, data, error);
  endtask

  // STREAM 0 TRAFFIC
  localparam logic [31:0] SSRC  = 32'h1234_5678;
  localparam logic [6:0]  PT    = 7'd98;
  localparam int          DELAY = 24;           // 8 ns units

  int next_seq = 16'h0100;

  task automatic configure();
    logic [31:0] value;
    apb_read(12'h000, value);
    apb_write(12'h104, SSRC);
    apb_write(12'h108, 32'(DELAY));
    apb_write(12'h100, {17'd0, PT, 7'd0, 1'b1});
    repeat (3) @(posedge pclk);
  endtask

  function automatic logic [127:0] header_word(int seq, logic [31:0] ssrc);
    logic [127:0] word = '0;
    logic [31:0]  stamp = 32'h0001_0000;
    word[7:0]     = 8'h80;
    word[15:8]    = {1'b0, PT};
    word[23:16]   = 8'(seq >> 8);
    word[31:24]   = 8'(seq);
    word[63:32]   = {stamp[7:0], stamp[15:8], stamp[23:16], stamp[31:24]};
    word[95:64]   = {ssrc[7:0], ssrc[15:8], ssrc[23:16], ssrc[31:24]};
    word[103:96]  = 8'h80;
    return word;
  endfunction

  // One packet of four words (64 bytes) on one link
  task automatic send_packet(bit link, int seq, logic [31:0] ssrc);
    logic [127:0] words [4];
    words[0] = header_word(seq, ssrc);
    for (int w = 1; w < 4; w++) begin
      words[w] = {4{32'(seq * 16 + w)}};
    end
    for (int b = 0; b < 8; b++) begin
      logic [63:0] data = b[0] ? words[b / 2][127:64] : words[b / 2][63:0];
      if (link) begin
        @(posedge rx_clk_b);
        #0.1;
        s_axis_b_tdata  = data;
        s_axis_b_tkeep  = 8'hFF;
        s_axis_b_tvalid = 1'b1;
        s_axis_b_tlast  = (b == 7);
      end else begin
        @(posedge rx_clk_a);
        #0.1;
        s_axis_a_tdata  = data;
        s_axis_a_tkeep  = 8'hFF;
        s_axis_a_tvalid = 1'b1;
        s_axis_a_tlast  = (b == 7);
      end
    end
    if (link) begin
      @(posedge rx_clk_b);
      #0.1;
      s_axis_b_tdata  = '0;
      s_axis_b_tkeep  = '0;
      s_axis_b_tvalid = 1'b0;
      s_axis_b_tlast  = 1'b0;
    end else begin
      @(posedge rx_clk_a);
      #0.1;
      s_axis_a_tdata  = '0;
      s_axis_a_tkeep  = '0;
      s_axis_a_tvalid = 1'b0;
      s_axis_a_tlast  = 1'b0;
    end
  endtask

  // A packet of another sender first brings a parser out of reset into frame.
  task automatic send_link(bit link, int first_seq, int count);
    send_packet(link, first_seq, ~SSRC);
    for (int n = 0; n < count; n++) begin
      send_packet(link, (first_seq + n) & 16'hFFFF, SSRC);
    end
  endtask

  // Coefficient beats of stream 0: a first precinct row, then a lost precinct
  // below it, each 16 low-band beats in lines of 8 followed by 8 high-band beats.
  task automatic send_coef();
    for (int n = 0; n < 48; n++) begin
      logic [7:0] user = '0;
      int         beat = n % 24;
      bit         taken = 1'b0;
      user[CU_LOW]  = (beat < 16);
      user[CU_LOST] = (n >= 24);
      user[CU_SOL]  = (beat % 8 == 0);
      user[CU_SOP]  = (beat == 0);
      user[CU_FROW] = (n < 24);
      @(posedge clk_core);
      #0.1;
      s_coef_tvalid = 1'b1;
      s_coef_tuser  = user;
      s_coef_tdata  = {4{16'(n * 37 - 500)}};
      for (int waits = 0; waits < 200 && !taken; waits++) begin
        @(posedge clk_core);
        taken = (s_coef_tready === 1'b1);
      end
      #0.1;
      s_coef_tvalid = 1'b0;
      s_coef_tuser  = '0;
      s_coef_tdata  = '0;
      if (!taken) begin
        stuck("s_coef beat never taken");
        break;
      end
    end
  endtask

  // Run the design for a while between resets, then return every input to idle
  task automatic run_traffic(bit reconfigure);
    logic [31:0] value;
    int          pkt_before  = pkt_beats;
    int          loss_before = loss_beats;
    int          coef_before = coef_beats;
    phase = {phase, ", traffic"};
    if (reconfigure) begin
      configure();
    end
    fork
      send_link(1'b0, next_seq, 4);
      send_link(1'b1, next_seq, 4);
      send_coef();
      begin
        apb_read(12'h008, value);
        apb_read(12'h500, value);
        apb_read(12'h400, value);
      end
    join
    next_seq = next_seq + 6;
    #2000;
    apb_read(12'h10C, value);
    $display("[%0t] traffic: m_pkt %0d packet beats, %0d loss beats; m_coef %0d beats", $realtime,
             pkt_beats - pkt_before, loss_beats - loss_before, coef_beats - coef_before);
    phase = {phase, " done"};
  endtask

  // A design stuck on unknown state must still end with a result.
  initial begin
    #200us;
    stuck("time limit reached");
    report();
    $finish;
  end

  // SEQUENCE
  initial begin
    string arg;
    for (int i = 0; i < NUM_CONTROL; i++) begin
      control_first[i] = -1.0;
    end
    for (int i = 0; i < NUM_DATA; i++) begin
      data_first[i] = -1.0;
    end
    if ($value$plusargs("drop_reset=%s", arg)) begin
      drop_reset = arg;
      if (arg != "core" && arg != "rx_a" && arg != "rx_b" && arg != "apb") begin
        $display("RESET_X FAIL: unknown +drop_reset=%s (core, rx_a, rx_b, apb)", arg);
        $finish(1);
      end
      $display("NOTE reset %s is dropped from every sequence", arg);
    end
    void'($value$plusargs("settle=%d", settle_edges));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    if ($test$plusargs("vcd")) begin
      $dumpfile("build/reset_x/reset_x.vcd");
      $dumpvars(0, reset_x_tb);
    end
    $timeformat(-9, 3, " ns", 0);
    $display("reset length %0.3f ns, settle %0d edges of each clock", reset_ns, settle_edges);

    // Every register starts unknown and the clocks run before the reset.
    #30;
    reset_phase("all", 1'b1, 1'b1, 1'b1, 1'b1);
    run_traffic(1'b1);

    reset_phase("rst_core_n", 1'b1, 1'b0, 1'b0, 1'b0);
    run_traffic(1'b0);
    reset_phase("rx_rst_a_n", 1'b0, 1'b1, 1'b0, 1'b0);
    run_traffic(1'b0);
    reset_phase("rx_rst_b_n", 1'b0, 1'b0, 1'b1, 1'b0);
    run_traffic(1'b0);
    reset_phase("presetn", 1'b0, 1'b0, 1'b0, 1'b1);
    run_traffic(1'b1);

    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failures = 0;
    $display("");
    $display("%-14s %8s %12s %11s %11s  %s", "output", "unknown", "while valid", "first (ns)",
             "last (ns)", "first seen");
    for (int i = 0; i < NUM_CONTROL; i++) begin
      if (control_count[i] != 0) begin
        failures++;
        $display("%-14s %8d %12d %11.3f %11.3f  %s", control_name[i], control_count[i],
                 control_valid[i], control_first[i], control_last[i], control_phase[i]);
      end else begin
        $display("%-14s %8d %12d %11s %11s", control_name[i], 0, 0, "-", "-");
      end
    end
    for (int i = 0; i < NUM_DATA; i++) begin
      failures += (data_bad[i] != 0);
      if (data_count[i] + data_bad[i] != 0) begin
        $display("%-14s %8d %12d %11.3f %11.3f  %s (information while idle)", data_name[i],
                 data_count[i] + data_bad[i], data_bad[i], data_first[i], data_last[i],
                 data_phase[i]);
      end else begin
        $display("%-14s %8d %12d %11s %11s", data_name[i], 0, 0, "-", "-");
      end
    end
    $display("");
    $display("%0d samples over %0d reset phases; m_pkt %0d packet beats, %0d loss beats; m_coef %0d beats",
             samples, phases_checked, pkt_beats, loss_beats, coef_beats);
    if (failures + stuck_errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d output(s) unknown, %0d handshake(s) stuck", failures,
               stuck_errors);
    end
  endtask

endmodule
