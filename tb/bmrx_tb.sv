// -----------------------------------------------------------------------------
// bmrx_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module bmrx_tb;
  import bmrx_bench_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int GAP_CYCLES     = 24;    // line gap after a burst, rx cycles
  localparam int SYNC_CYCLES    = 3;     // frame start to lane timer zero, rx cycles
  localparam real DECODE_AHEAD  = 60.0;  // ns a codeword must be complete before its predecessor leaves

  // Empty bursts back to back for the counter carry
  localparam int COUNT_PREAMBLE  = 80;   // line bits, 79 always give lock
  localparam int COUNT_SPACING   = 14;   // rx cycles from one arm time to the next
  localparam int COUNT_FIRST_ARM = 48;   // above every equalization delay
  localparam int COUNT_PER_FRAME = 48;
  localparam int COUNT_FRAME_LEN = COUNT_FIRST_ARM + COUNT_PER_FRAME * COUNT_SPACING + 16;

  // A power-up reset is judged at the ports from the fourth clk_core edge. One
  // edge each goes to the controller's clock mux, which starts in any state,
  // to the reset synchronizer and to the port flops' synchronous reset. A later
  // reset is judged as soon as its first edge has passed.
  localparam int POWER_UP_EDGES = 3;

  // Longest MAC pause in the paced mode, where every pause of p cycles is
  // followed by ceil(12p/7) ready cycles, so the MAC takes at least 12 of 19
  localparam int MAC_PAUSE_LONGEST = 40;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real  core_period_ns;
  logic clk_core   = 1'b0;
  logic clk_rx     = 1'b0;
  logic clk_fab    = 1'b0;
  logic scan_clk   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n   = 1'b0;
  logic rst_fab_n  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    #0.25;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.4;
    forever #0.80375 clk_rx = ~clk_rx;
  end

  initial begin
    #0.7;
    forever #1.25 clk_fab = ~clk_fab;
  end

  initial begin
    #0.1;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // scan_clk reaches the block through this gate, moved only while scan_clk is low
  logic scan_gate = 1'b1;

  // Last rising edges, for raising the test inputs between edges
  real rx_rise_ns  = 0.0;
  real fab_rise_ns = 0.0;

  always @(posedge clk_rx)
    rx_rise_ns = $realtime;

  always @(posedge clk_fab)
    fab_rise_ns = $realtime;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic [31:0] lane_samples [4];
  logic        bwmap_valid       = 1'b0;
  logic [3:0]  bwmap_ready;
  logic [1:0]  bwmap_port        = '0;
  logic [7:0]  bwmap_onu         = '0;
  logic [63:0] bwmap_alloc       = '0;
  logic        bwmap_frame_start = 1'b0;
  logic        mac_valid;
  logic        mac_ready         = 1'b0;
  logic [63:0] mac_data;
  logic [23:0] mac_sideband;
  logic        ahb_hsel          = 1'b0;
  logic [11:0] ahb_haddr         = '0;
  logic [1:0]  ahb_htrans        = '0;
  logic        ahb_hwrite        = 1'b0;
  logic [2:0]  ahb_hsize         = 3'b010;
  logic [31:0] ahb_hwdata        = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;
  logic        test_mode         = 1'b0;
  logic        test_pulse_core   = 1'b0;
  logic        test_pulse_double = 1'b0;
  logic        scan_en           = 1'b0;

  initial
    foreach (lane_samples[p])
      lane_samples[p] = '0;

  bmrx dut (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .clk_fab           (clk_fab),
    .scan_clk          (scan_clk & scan_gate),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .rst_fab_n         (rst_fab_n),
    .lane0_samples     (lane_samples[0]),
    .lane1_samples     (lane_samples[1]),
    .lane2_samples     (lane_samples[2]),
    .lane3_samples     (lane_samples[3]),
    .bwmap_valid       (bwmap_valid),
    .bwmap_ready       (bwmap_ready),
    .bwmap_port        (bwmap_port),
    .bwmap_onu         (bwmap_onu),
    .bwmap_alloc       (bwmap_alloc),
    .bwmap_frame_start (bwmap_frame_start),
    .mac_valid         (mac_valid),
    .mac_ready         (mac_ready),
    .mac_data          (mac_data),
    .mac_sideband      (mac_sideband),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .test_mode         (test_mode),
    .test_pulse_core   (test_pulse_core),
    .test_pulse_rx     (1'b0),
    .test_pulse_double (test_pulse_double),
    .scan_en           (scan_en),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================
  int    error_count = 0;
  string test_name;

  int error_kinds [string];

  // Messages of one kind (numbers aside) are printed a few times, then counted
  function automatic string kind_of(string message);
    string kind;
    string token;
    bit    number;
    kind = "";
    token = "";
    number = 1'b0;
    for (int i = 0; i <= message.len(); i++) begin
      if (i == message.len() || message[i] == " ") begin
        kind = {kind, number ? "#" : token, " "};
        token = "";
        number = 1'b0;
      end
      else begin
        token = {token, string'(message[i])};
        if (message[i] >= "0" && message[i] <= "9")
          number = 1'b1;
      end
    end
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind;
    kind = kind_of(message);
    error_count++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 4)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int status_seen [8];
    int released;
    foreach (status_seen[i])
      status_seen[i] = 0;
    released = 0;
    foreach (finished[i]) begin
      status_seen[finished[i].status_seen]++;
      foreach (finished[i].seen_flags[j])
        if (finished[i].seen_flags[j] == 3'b001)
          released++;
    end
    note($sformatf("trailers by lane status 0..5: %0d %0d %0d %0d %0d %0d, codewords released %0d",
                   status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5],
                   released));
    foreach (error_kinds[kind])
      if (error_kinds[kind] > 4)
        $display("ERROR %0d times: %s", error_kinds[kind], kind);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // Watchdog, set per test
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #100;
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ===========================================================================
  // Models of what the device holds
  // ===========================================================================
  int          frame_len_model;
  logic [63:0] prof_delim     [4];
  int          prof_threshold [4];
  int          prof_window    [4];
  bit          prof_fec       [4];
  int          ctx_eqd        [4][256];
  int          ctx_profile    [4][256];
  int          ctx_bursts     [4][256];
  int          ctx_symbols    [4][256];
  int          ctx_failed     [4][256];
  bit          ctx_used       [4][256];
  int          stat_bursts    [4];
  int          stat_late      [4];
  int          stat_lost      [4];
  int          stat_slack     [4];
  int          released_total;
  int          released_slack;
  bit          lane_enable_model [4];
  bit          stat_window;

  // ONUs of each port, one per profile role
  int          onu_of    [4][4];
  int          eqd_of    [4][4];
  int          alloc_seq = 0;
  int          alloc_base;

  // Profile set of a run
  int          run_threshold [4] = '{6, 3, 8, 0};
  int          run_window    [4] = '{4, 4, 4, 4};
  bit          run_fec       [4] = '{1'b1, 1'b0, 1'b1, 1'b0};

  function automatic void model_profiles_zero();
    for (int e = 0; e < 4; e++) begin
      prof_delim[e]     = '0;
      prof_threshold[e] = 0;
      prof_window[e]    = 0;
      prof_fec[e]       = 1'b0;
    end
  endfunction

  function automatic void model_contexts_zero();
    for (int p = 0; p < 4; p++)
      for (int o = 0; o < 256; o++) begin
        ctx_eqd[p][o]     = 0;
        ctx_profile[p][o] = 0;
        ctx_bursts[p][o]  = 0;
        ctx_symbols[p][o] = 0;
        ctx_failed[p][o]  = 0;
      end
  endfunction

  function automatic void model_stats_zero();
    for (int p = 0; p < 4; p++) begin
      stat_bursts[p] = 0;
      stat_late[p]   = 0;
      stat_lost[p]   = 0;
      stat_slack[p]  = 0;
    end
    released_total = 0;
    released_slack = 0;
  endfunction

  // ===========================================================================
  // Shared traffic state
  // ===========================================================================
  burst   alloc_q   [4][$];     // allocations waiting for bwmap
  burst   expect_q  [4][$];     // accepted grants, per port in grant order
  burst   wait_q    [$];        // accepted, waiting for their frame to start
  burst   lane_q    [4][$];     // placed on the line, in line order
  burst   open_burst [4];       // burst between header and trailer at the MAC
  burst   presented;
  burst   finished  [$];        // every burst whose trailer was checked

  longint core_cycle    = 0;
  longint rx_cycle      = 0;
  int     frame_abs     = 0;    // accepted frame starts since time zero
  int     frame_count   = 0;    // accepted frame starts since the last reset
  int     fs_period     = 3300;
  bit     frames_on     = 1'b0;
  longint next_fs_cycle = 0;
  longint last_fs_cycle = -100;
  int     fs_notify_q [$];
  event   ev_frame;
  event   ev_trailer;

  int     mac_mode      = 0;    // 0 always ready, 1 random, 2 long stretches, 3 held low, 4 paced pauses
  int     mac_ready_pct = 85;
  int     mac_stretch   = 0;
  int     mac_pulses    = 0;    // ready cycles left in mode 3
  int     mac_pause     = 0;    // length of the current pause in mode 4
  int     mac_pause_min = 7;
  int     mac_pause_max = 7;
  bit     bwmap_hold    = 1'b0; // no new allocations presented
  bit     feeding       = 1'b0; // closed grants offered on ports 1 to 3
  bit     tester_owns   = 1'b0; // bwmap driven by a test task, not by the queues
  int     rr_port       = 0;

  // ===========================================================================
  // Grant acceptance
  // ===========================================================================
  function automatic void accept(burst b);
    int t;
    b.eqd       = ctx_eqd[b.port][b.onu];
    b.profile   = ctx_profile[b.port][b.onu];
    b.fec       = prof_fec[b.profile];
    b.delimiter = prof_delim[b.profile];
    b.threshold = prof_threshold[b.profile];
    b.window    = prof_window[b.profile];
    t = b.start_time + b.eqd;
    if (t >= frame_len_model) begin
      b.arm_time  = t - frame_len_model;
      b.frame_tag = (frame_count + 2) % 4;
      b.frame_abs = frame_abs + 2;
    end
    else begin
      b.arm_time  = t;
      b.frame_tag = (frame_count + 1) % 4;
      b.frame_abs = frame_abs + 1;
    end
    b.build();
    b.build_delimiter_mask();
    if (!lane_enable_model[b.port]) begin
      b.expect_status = ST_DISABLED;
      b.transmit      = 1'b0;
    end
    else if (b.planned_late) begin
      b.expect_status = ST_LATE;
      b.transmit      = 1'b0;
    end
    else if (!b.transmit || b.delimiter_errors > b.threshold)
      b.expect_status = ST_NO_DELIM;
    else
      b.expect_status = ST_COMPLETE;
    if (b.expect_status == ST_COMPLETE && b.window == 0)
      fail($sformatf("bench: grant alloc %0d on port %0d has a zero search window", b.alloc_id, b.port));
    expect_q[b.port].push_back(b);
    if (b.transmit)
      wait_q.push_back(b);
  endfunction

  // ===========================================================================
  // Core domain: frame starts, bandwidth map, MAC
  // ===========================================================================
  int     core_low_edges   = 0;
  int     rx_low_edges     = 0;
  longint core_up_cycles   = 1000000;
  longint rx_up_cycles     = 1000000;
  bit     core_power_up    = 1'b1;
  bit     rx_power_up      = 1'b1;
  bit     r6_seen          = 1'b0;
  logic        mac_valid_last  = 1'b0;
  logic        mac_ready_last  = 1'b0;
  logic [63:0] mac_data_last;
  logic [23:0] mac_sideband_last;

  always @(posedge clk_core) begin
    bit transferred;
    bit fs_driven;
    core_cycle++;

    // Reset rules at the ports
    if (!rst_core_n && core_low_edges >= (core_power_up ? POWER_UP_EDGES : 1)) begin
      if (mac_valid)
        fail("mac_valid high while the core domain is in reset");
      if (bwmap_ready != 4'h0)
        fail($sformatf("bwmap_ready %b while the core domain is in reset", bwmap_ready));
    end
    if (!rst_rx_n && rx_low_edges >= (rx_power_up ? POWER_UP_EDGES : 3) && bwmap_ready != 4'h0)
      fail($sformatf("bwmap_ready %b while the receive domain is in reset", bwmap_ready));
    if (rst_core_n && core_up_cycles < 256 && bwmap_ready != 4'h0)
      fail($sformatf("bwmap_ready %b %0d cycles after the core reset, before the context sweep can end",
                     bwmap_ready, core_up_cycles));
    if (rst_rx_n && rx_up_cycles < 2 && bwmap_ready != 4'h0)
      fail($sformatf("bwmap_ready %b in cycle %0d after the receive reset", bwmap_ready, rx_up_cycles));
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    rx_low_edges   = rst_rx_n ? 0 : rx_low_edges + 1;
    core_up_cycles = rst_core_n ? core_up_cycles + 1 : 0;
    rx_up_cycles   = rst_rx_n ? rx_up_cycles + 1 : 0;
    core_power_up  = core_power_up && !rst_core_n;
    rx_power_up    = rx_power_up && !rst_rx_n;

    // Frame start taken at this edge
    if (bwmap_frame_start) begin
      frame_abs++;
      frame_count++;
      last_fs_cycle = core_cycle;
      fs_notify_q.push_back(frame_abs);
      -> ev_frame;
    end

    // Allocation taken at this edge
    transferred = !tester_owns && bwmap_valid && bwmap_ready[bwmap_port];
    if (transferred) begin
      if (presented == null || alloc_q[bwmap_port].size() == 0 || alloc_q[bwmap_port][0] != presented)
        fail("bench: transferred allocation is not the presented one");
      else begin
        void'(alloc_q[bwmap_port].pop_front());
        accept(presented);
      end
      if (bwmap_port != 2'd0 && !bwmap_ready[0] && alloc_q[0].size() > 0)
        r6_seen = 1'b1;
    end

    // Output words
    if (mac_valid_last && !mac_ready_last && rst_core_n && core_low_edges == 0) begin
      if (!mac_valid)
        fail("mac_valid fell without mac_ready");
      else if (mac_data !== mac_data_last || mac_sideband !== mac_sideband_last)
        fail("mac_data or mac_sideband changed while mac_ready was low");
    end
    if (mac_valid && mac_ready && rst_core_n)
      consume(mac_data, mac_sideband);
    mac_valid_last    = mac_valid;
    mac_ready_last    = mac_ready;
    mac_data_last     = mac_data;
    mac_sideband_last = mac_sideband;

    // Drive frame start
    fs_driven = frames_on && core_cycle >= next_fs_cycle;
    bwmap_frame_start <= fs_driven;
    if (fs_driven)
      next_fs_cycle = core_cycle + fs_period;

    // Drive the next allocation, none close to a frame start unless meant for it
    if (!tester_owns)
      drive_allocation(fs_driven);

    // Drive mac_ready
    case (mac_mode)
      0: mac_ready <= 1'b1;
      1: mac_ready <= (rand_range(0, 99) < mac_ready_pct);
      3: begin
        mac_ready <= (mac_pulses > 0);
        if (mac_pulses > 0)
          mac_pulses--;
      end
      4: begin
        if (mac_stretch <= 0) begin
          if (mac_ready) begin
            mac_ready <= 1'b0;
            mac_pause = rand_range(mac_pause_min, mac_pause_max);
            mac_stretch = mac_pause;
          end
          else begin
            mac_ready <= 1'b1;
            mac_stretch = (12 * mac_pause + 6) / 7;
          end
        end
        mac_stretch--;
      end
      default: begin
        if (mac_stretch <= 0) begin
          mac_ready <= ~mac_ready;
          mac_stretch = mac_ready ? rand_range(200, 800) : rand_range(300, 600);
        end
        mac_stretch--;
      end
    endcase
  end

  task automatic drive_allocation(bit fs_now);
    int          chosen;
    int          port;
    bit          quiet;
    logic [31:0] spare;
    burst        b;
    quiet = bwmap_hold
         || fs_now
         || (frames_on && next_fs_cycle - core_cycle <= 4)
         || (core_cycle - last_fs_cycle < 3);
    chosen = -1;
    for (int k = 0; k < 4 && chosen < 0; k++) begin
      port = (rr_port + k) % 4;
      if (alloc_q[port].size() > 0 && alloc_q[port][0].at_frame_start && fs_now && !bwmap_hold)
        chosen = port;
    end
    if (!quiet) begin
      for (int k = 0; k < 4 && chosen < 0; k++) begin
        port = (rr_port + k) % 4;
        if (alloc_q[port].size() > 0 && !alloc_q[port][0].at_frame_start && bwmap_ready[port])
          chosen = port;
      end
      for (int k = 0; k < 4 && chosen < 0; k++) begin
        port = (rr_port + k) % 4;
        if (alloc_q[port].size() > 0 && !alloc_q[port][0].at_frame_start)
          chosen = port;
      end
    end
    if (chosen < 0) begin
      bwmap_valid <= 1'b0;
      presented = null;
      return;
    end
    rr_port = (chosen + 1) % 4;
    b = alloc_q[chosen][0];
    presented = b;
    bwmap_valid <= 1'b1;
    bwmap_port  <= 2'(chosen);
    bwmap_onu   <= 8'(b.onu);
    spare = rand32();
    bwmap_alloc <= {spare[19:0], 14'(b.alloc_id), 13'(b.length), 17'(b.start_time)};
  endtask

  // ===========================================================================
  // MAC checker
  // ===========================================================================
  int words_seen [4];

  function automatic burst find_expected(int port, int alloc_id, int onu);
    burst b;
    while (expect_q[port].size() > 0) begin
      b = expect_q[port][0];
      if (b.alloc_id == alloc_id && b.onu == onu) begin
        void'(expect_q[port].pop_front());
        return b;
      end
      if (!b.may_vanish)
        break;
      void'(expect_q[port].pop_front());
    end
    if (expect_q[port].size() == 0)
      fail($sformatf("port %0d: header for alloc %0d onu %0d with no grant outstanding", port, alloc_id, onu));
    else begin
      b = expect_q[port][0];
      fail($sformatf("port %0d: header for alloc %0d onu %0d, expected alloc %0d onu %0d",
                     port, alloc_id, onu, b.alloc_id, b.onu));
      foreach (expect_q[port][i])
        if (expect_q[port][i].alloc_id == alloc_id && expect_q[port][i].onu == onu) begin
          b = expect_q[port][i];
          expect_q[port].delete(i);
          return b;
        end
    end
    return null;
  endfunction

  function automatic void consume(logic [63:0] data, logic [23:0] sideband);
    int   kind;
    int   port;
    burst b;
    kind = sideband[23:22];
    port = sideband[21:20];
    case (kind)
      0: begin
        if (open_burst[port] != null) begin
          fail($sformatf("port %0d: header while alloc %0d is still open", port, open_burst[port].alloc_id));
          open_burst[port] = null;
        end
        b = find_expected(port, data[63:50], data[49:42]);
        if (b == null)
          return;
        check_header(b, data, sideband);
        b.seen_flags.delete();
        foreach (b.cw_first[j])
          b.seen_flags.push_back(-1);
        b.cw_out_ns.delete();
        foreach (b.cw_first[j])
          b.cw_out_ns.push_back(-1.0);
        b.seen_data.delete();
        open_burst[port] = b;
        words_seen[port] = 0;
      end
      1: begin
        b = open_burst[port];
        if (b == null) begin
          fail($sformatf("port %0d: payload word outside a burst", port));
          return;
        end
        check_payload(b, words_seen[port], data, sideband);
        words_seen[port]++;
      end
      2: begin
        b = open_burst[port];
        if (b == null) begin
          fail($sformatf("port %0d: trailer outside a burst", port));
          return;
        end
        check_trailer(b, words_seen[port], data, sideband);
        open_burst[port] = null;
        finished.push_back(b);
        -> ev_trailer;
      end
      default:
        fail($sformatf("port %0d: word of type 3", port));
    endcase
  endfunction

  function automatic void check_header(burst b, logic [63:0] data, logic [23:0] sideband);
    logic [63:0] want;
    want = {14'(b.alloc_id), 8'(b.onu), 2'(b.port), 13'(b.length), b.fec,
            17'(b.arm_time), 2'(b.frame_tag), 7'b0000000};
    if (data !== want)
      fail($sformatf("port %0d alloc %0d: header %h, expected %h", b.port, b.alloc_id, data, want));
    if (sideband !== {2'd0, 2'(b.port), 8'(b.onu), b.fec, 3'b000, 8'h00})
      fail($sformatf("port %0d alloc %0d: header sideband %h", b.port, b.alloc_id, sideband));
  endfunction

  function automatic void check_payload(burst b, int index, logic [63:0] data, logic [23:0] sideband);
    int          cw;
    int          flags;
    int          want_flags;
    logic [63:0] want;
    bit          release_ok;
    flags = sideband[10:8];
    if (index >= b.length) begin
      fail($sformatf("port %0d alloc %0d: payload word %0d beyond length %0d", b.port, b.alloc_id, index, b.length));
      return;
    end
    if (sideband[23:12] !== {2'd1, 2'(b.port), 8'(b.onu)} || sideband[11] !== b.fec || sideband[7:0] !== 8'(index))
      fail($sformatf("port %0d alloc %0d word %0d: sideband %h", b.port, b.alloc_id, index, sideband));
    if (!b.fec) begin
      if (flags != 0)
        fail($sformatf("port %0d alloc %0d word %0d: flags %03b on an unprotected burst", b.port, b.alloc_id, index, flags));
      // Dropped entries leave the words of a lane status 4 undefined, so the
      // data is judged once the trailer gives the status.
      if (b.may_overflow && !b.drop_whole) begin
        b.seen_data.push_back(data);
        return;
      end
      if (data !== b.data[index])
        fail($sformatf("port %0d alloc %0d word %0d: data %h, expected %h", b.port, b.alloc_id, index, data, b.data[index]));
      return;
    end
    cw = index / CW_DATA_WORDS;
    if (index % CW_DATA_WORDS == 0)
      b.cw_out_ns[cw] = $realtime;
    release_ok = b.allow_release || b.may_cut || b.drop_whole;
    if (flags == 3'b001 && release_ok) begin
      want_flags = 3'b001;
      want = b.raw[index];
    end
    else begin
      case (b.cw_result[cw])
        CW_CLEAN:   begin want_flags = 3'b000; want = b.data[index]; end
        CW_CORRECT: begin want_flags = 3'b100; want = b.data[index]; end
        default:    begin want_flags = 3'b010; want = b.raw[index]; end
      endcase
    end
    if (flags != want_flags)
      fail($sformatf("port %0d alloc %0d word %0d: flags %03b, expected %03b (codeword %0d, %0d errors)",
                     b.port, b.alloc_id, index, flags, want_flags, cw, b.cw_errors[cw]));
    if (data !== want)
      fail($sformatf("port %0d alloc %0d word %0d: data %h, expected %h (codeword %0d, %0d errors)",
                     b.port, b.alloc_id, index, data, want, cw, b.cw_errors[cw]));
    if (b.seen_flags[cw] < 0)
      b.seen_flags[cw] = flags;
    else if (b.seen_flags[cw] != flags)
      fail($sformatf("port %0d alloc %0d codeword %0d: flags change inside the codeword", b.port, b.alloc_id, cw));
  endfunction

  function automatic void check_trailer(burst b, int words, logic [63:0] data, logic [23:0] sideband);
    int  status;
    int  corrected;
    int  failed;
    int  released;
    int  symbols;
    bit  status_ok;
    bit  corrupted;
    status = data[50:48];
    b.status_seen = status;
    status_ok = (status == b.expect_status)
             || (b.may_disable && status == ST_DISABLED)
             || (b.may_cut && status == ST_CUT)
             || (b.may_overflow && status == ST_OVERFLOW)
             || (b.may_late && status == ST_LATE);
    if (!status_ok)
      fail($sformatf("port %0d alloc %0d: lane status %0d, expected %0d", b.port, b.alloc_id, status, b.expect_status));
    if (sideband !== {2'd2, 2'(b.port), 8'(b.onu), b.fec, 3'b000, 8'h00})
      fail($sformatf("port %0d alloc %0d: trailer sideband %h", b.port, b.alloc_id, sideband));
    if (data[63:51] != 13'(words))
      fail($sformatf("port %0d alloc %0d: trailer counts %0d words, %0d were sent", b.port, b.alloc_id, data[63:51], words));
    if (status == ST_COMPLETE && words != b.length)
      fail($sformatf("port %0d alloc %0d: %0d of %0d words delivered", b.port, b.alloc_id, words, b.length));
    if (status == ST_COMPLETE && b.may_overflow)
      foreach (b.seen_data[i])
        if (i < b.length && b.seen_data[i] !== b.data[i])
          fail($sformatf("port %0d alloc %0d word %0d: data %h, expected %h",
                         b.port, b.alloc_id, i, b.seen_data[i], b.data[i]));
    if ((status == ST_NO_DELIM || status == ST_LATE || status == ST_DISABLED) && words != 0)
      fail($sformatf("port %0d alloc %0d: %0d words delivered with lane status %0d", b.port, b.alloc_id, words, status));
    corrupted = (status != ST_COMPLETE) || (words != b.length);
    if (data[47] != corrupted)
      fail($sformatf("port %0d alloc %0d: corrupted flag %0d, expected %0d", b.port, b.alloc_id, data[47], corrupted));
    // A lost burst keeps the phase that the lane locked to, if it locked.
    if ((status == ST_LATE || status == ST_DISABLED) && data[46:39] != 8'h00)
      fail($sformatf("port %0d alloc %0d: phase and mismatches %h with lane status %0d", b.port, b.alloc_id, data[46:39], status));
    if (status == ST_NO_DELIM && (data[45:39] != 7'h00 || (data[46] && !b.phase[0])))
      fail($sformatf("port %0d alloc %0d: phase and mismatches %h with lane status %0d", b.port, b.alloc_id, data[46:39], status));
    if (status == ST_COMPLETE || status == ST_OVERFLOW) begin
      if (data[46] != b.phase[0])
        fail($sformatf("port %0d alloc %0d: phase %0d, sent on phase %0d", b.port, b.alloc_id, data[46], b.phase));
      if (data[45:39] != 7'(b.delimiter_errors))
        fail($sformatf("port %0d alloc %0d: %0d delimiter mismatches reported, %0d sent",
                       b.port, b.alloc_id, data[45:39], b.delimiter_errors));
    end

    if (b.drop_whole && b.fec && words > 0)
      check_cut_codewords(b, words);

    // Codeword counts from the flags seen
    corrected = 0;
    failed    = 0;
    released  = 0;
    symbols   = 0;
    foreach (b.seen_flags[j])
      case (b.seen_flags[j])
        3'b100: begin corrected++; symbols += b.cw_errors[j]; end
        3'b010: failed++;
        3'b001: released++;
        default: ;
      endcase
    if (data[38:31] != 8'(corrected > 255 ? 255 : corrected)
        || data[30:23] != 8'(failed > 255 ? 255 : failed)
        || data[22:15] != 8'(released > 255 ? 255 : released)
        || data[14:0] != 15'(symbols > 32767 ? 32767 : symbols))
      fail($sformatf("port %0d alloc %0d: trailer codewords corrected/failed/released/symbols %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d",
                     b.port, b.alloc_id, data[38:31], data[30:23], data[22:15], data[14:0],
                     corrected, failed, released, symbols));

    // Counters
    case (status)
      ST_COMPLETE, ST_OVERFLOW, ST_CUT: begin
        stat_bursts[b.port]++;
        ctx_bursts[b.port][b.onu] = (ctx_bursts[b.port][b.onu] + 1) % 65536;
        ctx_symbols[b.port][b.onu] += symbols;
        if (ctx_symbols[b.port][b.onu] > 65535)
          ctx_symbols[b.port][b.onu] = 65535;
        ctx_failed[b.port][b.onu] += failed + released;
        if (ctx_failed[b.port][b.onu] > 255)
          ctx_failed[b.port][b.onu] = 255;
        if (status == ST_CUT)
          released_slack += released;
        else
          released_total += released;
        if (stat_window)
          stat_slack[b.port]++;
      end
      ST_NO_DELIM: stat_lost[b.port]++;
      ST_LATE:     stat_late[b.port]++;
      default: ;
    endcase
  endfunction

  // Only the codeword that a drop leaves partial may be released. Its last
  // delivered word ends its data or lies inside it, so a codeword cut in its
  // parity may come either way.
  function automatic void check_cut_codewords(burst b, int words);
    int last;
    last = (words - 1) / CW_DATA_WORDS;
    foreach (b.seen_flags[j])
      if (b.seen_flags[j] == 3'b001 && j != last && !b.allow_release && !b.may_cut)
        fail($sformatf("port %0d alloc %0d codeword %0d: released, but the burst was cut in codeword %0d",
                       b.port, b.alloc_id, j, last));
    if (words < b.cw_first[last] + b.cw_words[last] && b.seen_flags[last] != 3'b001)
      fail($sformatf("port %0d alloc %0d codeword %0d: %0d of its %0d words delivered with flags %03b, expected released",
                     b.port, b.alloc_id, last, words - b.cw_first[last], b.cw_words[last], b.seen_flags[last]));
  endfunction

  // ===========================================================================
  // Receive domain: frame reference and line drivers
  // ===========================================================================
  bit line_now  [4][16];
  bit phase_now [4][16];
  bit line_next [4][16];
  bit phase_next [4][16];
  bit line_last [4];
  bit guard_phase [4];

  always @(posedge clk_rx) begin
    int frame;
    rx_cycle++;

    // Frames seen by the core at the last core edges
    while (fs_notify_q.size() > 0) begin
      frame = fs_notify_q.pop_front();
      release_bursts(frame);
    end

    for (int p = 0; p < 4; p++) begin
      logic [31:0] samples;
      logic [31:0] noise;
      bit          previous;
      bit          following;
      line_now[p]  = line_next[p];
      phase_now[p] = phase_next[p];
      mark_codewords(p);
      generate_bits(p, rx_cycle + 1);
      noise = rand32();
      for (int i = 0; i < 16; i++) begin
        previous  = (i == 0) ? line_last[p] : line_now[p][i-1];
        following = (i == 15) ? line_next[p][0] : line_now[p][i+1];
        if (phase_now[p][i] == 1'b0) begin
          samples[31 - 2*i] = line_now[p][i];
          samples[30 - 2*i] = (line_now[p][i] != following) ? noise[i] : line_now[p][i];
        end
        else begin
          samples[30 - 2*i] = line_now[p][i];
          samples[31 - 2*i] = (line_now[p][i] != previous) ? noise[i] : line_now[p][i];
        end
      end
      line_last[p] = line_now[p][15];
      lane_samples[p] <= samples;
    end
  end

  function automatic void release_bursts(int frame);
    burst   b;
    longint first_bit;
    int     k;
    k = 0;
    while (k < wait_q.size()) begin
      b = wait_q[k];
      if (b.frame_abs == frame) begin
        wait_q.delete(k);
        first_bit = (rx_cycle + SYNC_CYCLES + b.arm_time) * 16 + b.offset;
        b.place(first_bit);
        insert_line(b);
      end
      else if (b.frame_abs < frame) begin
        fail($sformatf("bench: burst alloc %0d missed its frame", b.alloc_id));
        wait_q.delete(k);
      end
      else
        k++;
    end
  endfunction

  function automatic void insert_line(burst b);
    int at;
    at = lane_q[b.port].size();
    while (at > 0 && lane_q[b.port][at-1].start_bit > b.start_bit)
      at--;
    if (at > 0 && lane_q[b.port][at-1].start_bit + lane_q[b.port][at-1].total_bits + 32 > b.start_bit)
      fail($sformatf("bench: burst alloc %0d overlaps alloc %0d on lane %0d",
                     b.alloc_id, lane_q[b.port][at-1].alloc_id, b.port));
    if (at < lane_q[b.port].size() && b.start_bit + b.total_bits + 32 > lane_q[b.port][at].start_bit)
      fail($sformatf("bench: burst alloc %0d overlaps alloc %0d on lane %0d",
                     b.alloc_id, lane_q[b.port][at].alloc_id, b.port));
    lane_q[b.port].insert(at, b);
  endfunction

  function automatic void generate_bits(int p, longint cycle);
    longint      position;
    burst        b;
    int          k;
    logic [31:0] guard;
    guard = rand32();

    // Keep a burst that ends inside this cycle queued for one more edge,
    // because mark_codewords must see its last bit on the pins.
    while (lane_q[p].size() > 0 && lane_q[p][0].start_bit + lane_q[p][0].total_bits <= cycle * 16)
      void'(lane_q[p].pop_front());

    k = 0;
    for (int i = 0; i < 16; i++) begin
      position = cycle * 16 + i;
      while (k < lane_q[p].size() && lane_q[p][k].start_bit + lane_q[p][k].total_bits <= position)
        k++;
      if (k < lane_q[p].size() && lane_q[p][k].start_bit <= position) begin
        b = lane_q[p][k];
        line_next[p][i]  = b.line_bit(position - b.start_bit);
        phase_next[p][i] = b.phase[0];
        guard_phase[p]   = b.phase[0];
      end
      else begin
        line_next[p][i]  = guard[i];
        phase_next[p][i] = (k < lane_q[p].size()) ? lane_q[p][k].phase[0] : guard_phase[p];
      end
    end
  endfunction

  // Time at which a past line bit was on the pins
  function automatic real line_bit_ns(longint position);
    return rx_rise_ns - real'(rx_cycle - position / 16) * 1.6075;
  endfunction

  // Time at which each codeword's last bit is on the pins
  function automatic void mark_codewords(int p);
    longint last;
    burst   b;
    last = rx_cycle * 16 + 15;
    for (int k = 0; k < lane_q[p].size() && lane_q[p][k].start_bit <= last; k++) begin
      b = lane_q[p][k];
      foreach (b.cw_end_bit[j])
        if (b.cw_done_ns[j] < 0.0 && b.cw_end_bit[j] <= last)
          b.cw_done_ns[j] = $realtime;
    end
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================
  ahb_request ahb_queue [$];
  event       ahb_kick;
  event       ahb_served;

  // Requests are served one at a time by the bus process below. Inputs change
  // 0.1 ns after a clock edge, never on it, because Verilator can let a
  // suspended process's nonblocking write reach logic clocked by that edge.
  task automatic ahb_run(ahb_request request);
    ahb_queue.push_back(request);
    -> ahb_kick;
    while (!request.done)
      @(ahb_served);
  endtask

  // The address phase is driven 0.1 ns after the call, so the caller sets its cycle
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_request request;
    request = new();
    request.kind    = AHB_SINGLE;
    request.write   = write;
    request.address = address;
    request.wdata   = wdata;
    request.size    = size;
    ahb_run(request);
    rdata = request.rdata;
    error = request.error;
  endtask

  initial begin
    ahb_request request;
    forever begin
      while (ahb_queue.size() == 0)
        @(ahb_kick);
      request = ahb_queue.pop_front();
      case (request.kind)
        AHB_SINGLE: bus_single(request);
        AHB_PAIR:   bus_pair(request);
        default:    bus_idle();
      endcase
      request.done = 1'b1;
      -> ahb_served;
    end
  end

  task automatic bus_single(ahb_request request);
    bit first_error;
    int waits;
    #0.1;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= request.address;
    ahb_hwrite <= request.write;
    ahb_hsize  <= request.size;
    do
      @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= request.wdata;
    first_error = 1'b0;
    waits = 0;
    forever begin
      @(posedge clk_fab);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (ahb_hresp === 1'b1)
        first_error = 1'b1;
      else if (first_error)
        fail("AHB: HRESP fell inside an ERROR response");
    end
    request.rdata = ahb_hrdata;
    request.error = ahb_hresp;
    if (request.error && !first_error)
      fail($sformatf("AHB: ERROR at %h without its first cycle", request.address));
    if (!request.error && first_error)
      fail($sformatf("AHB: OKAY at %h after an ERROR first cycle", request.address));
    if (!request.error && !core_side(request.address) && waits > 1)
      fail($sformatf("AHB: %0d wait states at fab-side register %h", waits, request.address));
    if (!request.error && core_side(request.address) && waits > 32 && core_up_cycles > 600)
      fail($sformatf("AHB: %0d wait states at core-side register %h", waits, request.address));
  endtask

  // Write then read of one register, the read issued in the write's data phase
  task automatic bus_pair(ahb_request request);
    #0.1;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= request.address;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= 3'b010;
    do
      @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hwdata <= request.wdata;
    ahb_hwrite <= 1'b0;
    do
      @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp)
      fail($sformatf("AHB write of %h in a pair: ERROR", request.address));
    #0.1;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    do
      @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp)
      fail($sformatf("AHB read of %h in a pair: ERROR", request.address));
    request.rdata = ahb_hrdata;
  endtask

  // IDLE transfers, then NONSEQ writes without HSEL
  task automatic bus_idle();
    #0.1;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= REG_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hwdata <= 32'h0;
    repeat (3) begin
      @(posedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("AHB: IDLE transfer not given a zero-wait OKAY");
    end
    #0.1;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b10;
    repeat (3) begin
      @(posedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("AHB: unselected transfer answered");
    end
    #0.1;
    ahb_htrans <= 2'b00;
    @(posedge clk_fab);
  endtask

  function automatic bit core_side(logic [11:0] address);
    return address == REG_FRAME_LEN || address == REG_PROF_COMMIT || address == REG_CTX_CMD
        || (address >= REG_PORT_STAT && address <= REG_RELEASED);
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1'b1, address, value, 3'b010, rdata, error);
    if (error)
      fail($sformatf("AHB write %h to %h: ERROR", value, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, value, error);
    if (error)
      fail($sformatf("AHB read of %h: ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, rdata, value, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size = 3'b010);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(write, address, 32'h0000_0000, size, rdata, error);
    if (!error)
      fail($sformatf("AHB %s of %h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  // Profile entry through the shadow
  task automatic prof_program(int entry, logic [63:0] delimiter, int threshold, int window, bit fec);
    logic [31:0] rdata;
    bit          error;
    reg_write(REG_PROF_DLO, delimiter[31:0]);
    reg_write(REG_PROF_DHI, delimiter[63:32]);
    reg_write(REG_PROF_CFG, {15'h0, fec, 4'h0, 4'(window), 3'h0, 5'(threshold)});
    ahb_transfer(1'b1, REG_PROF_COMMIT, 32'(entry), 3'b010, rdata, error);
    if (error)
      fail($sformatf("profile commit %0d: ERROR", entry));
    else begin
      prof_delim[entry]     = delimiter;
      prof_threshold[entry] = threshold;
      prof_window[entry]    = window;
      prof_fec[entry]       = fec;
    end
  endtask

  task automatic ctx_program(int port, int onu, int eqd, int profile);
    logic [31:0] rdata;
    bit          error;
    reg_write(REG_CTX_ADDR, {22'h0, 2'(port), 8'(onu)});
    reg_write(REG_CTX_CFG, {13'h0, 2'(profile), 17'(eqd)});
    ahb_transfer(1'b1, REG_CTX_CMD, 32'd2, 3'b010, rdata, error);
    if (error)
      fail($sformatf("context write port %0d onu %0d: ERROR", port, onu));
    else begin
      ctx_eqd[port][onu]     = eqd;
      ctx_profile[port][onu] = profile;
      ctx_used[port][onu]    = 1'b1;
    end
  endtask

  task automatic ctx_fetch(int port, int onu, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_CTX_ADDR, {22'h0, 2'(port), 8'(onu)});
    reg_write(REG_CTX_CMD, 32'd1);
    reg_read(REG_CTX_DLO, low);
    reg_read(REG_CTX_DHI, high);
    value = {high, low};
  endtask

  task automatic ctx_clear(int port, int onu);
    reg_write(REG_CTX_ADDR, {22'h0, 2'(port), 8'(onu)});
    reg_write(REG_CTX_CMD, 32'd3);
    ctx_bursts[port][onu]  = 0;
    ctx_symbols[port][onu] = 0;
    ctx_failed[port][onu]  = 0;
  endtask

  task automatic ctx_check(int port, int onu);
    logic [63:0] value;
    logic [63:0] want;
    ctx_fetch(port, onu, value);
    want = {16'(ctx_bursts[port][onu]), 16'(ctx_symbols[port][onu]), 8'(ctx_failed[port][onu]),
            5'h00, 2'(ctx_profile[port][onu]), 17'(ctx_eqd[port][onu])};
    if (value !== want)
      fail($sformatf("context port %0d onu %0d: %h, expected %h (bursts %0d symbols %0d failed %0d)",
                     port, onu, value, want, ctx_bursts[port][onu], ctx_symbols[port][onu], ctx_failed[port][onu]));
  endtask

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================
  task automatic wait_frame();
    @(ev_frame);
  endtask

  task automatic wait_rx(int cycles);
    repeat (cycles)
      @(posedge clk_rx);
  endtask

  task automatic wait_ready(logic [3:0] mask, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((bwmap_ready & mask) != mask && $realtime < deadline)
      @(posedge clk_core);
    if ((bwmap_ready & mask) != mask)
      fail($sformatf("bwmap_ready %b did not reach %b within %0.0f ns", bwmap_ready, mask, limit_ns));
  endtask

  task automatic wait_accepted(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((alloc_q[0].size() + alloc_q[1].size() + alloc_q[2].size() + alloc_q[3].size()) > 0 && $realtime < deadline)
      @(posedge clk_core);
    if ((alloc_q[0].size() + alloc_q[1].size() + alloc_q[2].size() + alloc_q[3].size()) > 0)
      fail("allocations not accepted in time");
  endtask

  function automatic void setup_onus();
    bit taken [256];
    int onu;
    alloc_base = rand_range(0, 16383);
    for (int p = 0; p < 4; p++) begin
      foreach (taken[i])
        taken[i] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        do
          onu = rand_range(0, 255);
        while (taken[onu]);
        if (p == 0 && r == 1)
          onu = onu_of[0][0] ^ 1;
        taken[onu] = 1'b1;
        onu_of[p][r] = onu;
        eqd_of[p][r] = rand_range(1, 40);
      end
    end

    // Port 0 keeps an even and an odd ONU of one pair with different delays
    if (eqd_of[0][1] == eqd_of[0][0])
      eqd_of[0][1] = eqd_of[0][0] + 1;
  endfunction

  function automatic int next_alloc_id(int onu);
    int id;
    do begin
      id = (alloc_base + alloc_seq * 1237) % 16384;
      alloc_seq++;
    end while (id == onu);
    return id;
  endfunction

  // Allocation for a port and profile role at an arm time in its frame
  function automatic burst make_burst(int port, int role, int arm, int length);
    burst b;
    b = new();
    b.port        = port;
    b.onu         = onu_of[port][role];
    b.alloc_id    = next_alloc_id(b.onu);
    b.start_time  = arm - ctx_eqd[port][b.onu];
    b.length      = length;
    b.phase       = rand_range(0, 1);
    b.offset      = rand_range(0, 15);
    return b;
  endfunction

  function automatic int cycles_of(int port, int role, int length);
    return (PREAMBLE_BITS + 64 + 64 * line_words_of(length, prof_fec[ctx_profile[port][onu_of[port][role]]]) + 15) / 16 + 2;
  endfunction

  // Next free arm time on a lane. A protected burst is followed by the next one
  // at least 80 rx cycles (1,280 line bits) later, within the sustained limit
  // of the decoder, so that no codeword may be released.
  function automatic int next_arm(int port, int role, int arm, int length);
    int next;
    next = arm + cycles_of(port, role, length) + GAP_CYCLES;
    if (prof_fec[ctx_profile[port][onu_of[port][role]]] && next < arm + 80)
      next = arm + 80;
    return next;
  endfunction

  function automatic void offer(burst b);
    if (b.start_time < 0 || b.start_time >= frame_len_model)
      fail($sformatf("bench: start time %0d of alloc %0d out of the frame", b.start_time, b.alloc_id));
    alloc_q[b.port].push_back(b);
  endfunction

  // Offers a burst and returns the next free arm time on its lane
  function automatic int offer_at(int port, int role, int arm, int length, int errors_max = 0);
    burst b;
    b = make_burst(port, role, arm, length);
    b.plan_random_max = errors_max;
    offer(b);
    return next_arm(port, role, arm, length);
  endfunction

  // Bursts back to back on every lane of a port mask, carried across frame
  // ends, each codeword with errors_min to errors_max symbol errors
  burst streamed [$];

  task automatic stream_bursts(logic [3:0] ports, int role, int count, int length_min, int length_max,
                               int errors_min, int errors_max, int gap);
    int   arm [4];
    int   sent [4];
    int   period;
    int   length;
    bit   more;
    burst b;
    streamed.delete();
    period = int'($floor(real'(fs_period) * core_period_ns / 1.6075));
    foreach (arm[p]) begin
      arm[p]  = 60;
      sent[p] = 0;
    end
    do begin
      wait_frame();
      more = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (!ports[p])
          continue;
        while (sent[p] < count && arm[p] < frame_len_model) begin
          length = rand_range(length_min, length_max);
          b = make_burst(p, role, arm[p], length);
          for (int j = 0; j < (length + CW_DATA_WORDS - 1) / CW_DATA_WORDS; j++)
            b.plan_errors.push_back(rand_range(errors_min, errors_max));
          offer(b);
          streamed.push_back(b);
          sent[p]++;
          arm[p] += cycles_of(p, role, length) + gap;
        end
        arm[p] = (arm[p] - period < 48) ? 48 : arm[p] - period;
        if (sent[p] < count)
          more = 1'b1;
      end
    end while (more);
  endtask

  function automatic void stream_outcome(string name);
    int dropped;
    int released;
    int codewords;
    dropped   = 0;
    released  = 0;
    codewords = 0;
    foreach (streamed[i]) begin
      if (streamed[i].status_seen == ST_OVERFLOW)
        dropped++;
      foreach (streamed[i].seen_flags[j]) begin
        codewords++;
        if (streamed[i].seen_flags[j] == 3'b001)
          released++;
      end
    end
    note($sformatf("%s: %0d bursts, %0d with lane status 4, %0d of %0d codewords released",
                   name, streamed.size(), dropped, released, codewords));
  endfunction

  task automatic start_frames(int frame_len);
    fs_period = int'($ceil(real'(frame_len) * 1.6075 / core_period_ns)) + 8;
    @(posedge clk_core);
    next_fs_cycle = core_cycle + 16;
    frames_on = 1'b1;
  endtask

  task automatic change_frame_len(int frame_len);
    frames_on = 1'b0;
    reg_write(REG_FRAME_LEN, 32'(frame_len));
    frame_len_model = frame_len;
    repeat (64)
      @(posedge clk_core);
    start_frames(frame_len);
  endtask

  task automatic configure(int frame_len);
    reg_write(REG_FRAME_LEN, 32'(frame_len));
    frame_len_model = frame_len;
    for (int e = 0; e < 4; e++)
      prof_program(e, DELIMITER[e], run_threshold[e], run_window[e], run_fec[e]);
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 4; r++)
        ctx_program(p, onu_of[p][r], eqd_of[p][r], r);
    reg_write(REG_CTRL, 32'hF);
    foreach (lane_enable_model[p])
      lane_enable_model[p] = 1'b1;
  endtask

  task automatic bring_up(int frame_len);
    logic [31:0] value;
    int          tries;
    model_profiles_zero();
    model_contexts_zero();
    model_stats_zero();
    frame_len_model = FRAME_LEN_RESET;
    foreach (lane_enable_model[p])
      lane_enable_model[p] = 1'b0;
    #40;
    @(posedge clk_fab);
    #0.1;
    rst_fab_n <= 1'b1;
    @(posedge clk_rx);
    #0.1;
    rst_rx_n <= 1'b1;
    @(posedge clk_core);
    #0.1;
    rst_core_n <= 1'b1;
    wait_ready(4'hF, 2000.0);
    reg_expect(REG_ID, ID_VALUE);
    tries = 0;
    do begin
      reg_read(REG_STATUS, value);
      tries++;
    end while (value[1:0] != 2'b11 && tries < 20);
    if (value[1:0] != 2'b11)
      fail($sformatf("STATUS %h after reset, expected both domains up", value));
    reg_expect(REG_FRAME_LEN, FRAME_LEN_RESET, 32'h0001_FFFF);
    configure(frame_len);
    start_frames(frame_len);
  endtask

  // Waits deadline every grant is answered and the line is quiet
  task automatic drain(real limit_ns);
    real deadline;
    bit  busy;
    deadline = $realtime + limit_ns;
    do begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int p = 0; p < 4; p++)
        if (alloc_q[p].size() > 0 || expect_q[p].size() > 0 || lane_q[p].size() > 0 || open_burst[p] != null)
          busy = 1'b1;
      if (wait_q.size() > 0)
        busy = 1'b1;
    end while (busy && $realtime < deadline);
    if (busy) begin
      for (int p = 0; p < 4; p++) begin
        if (open_burst[p] != null)
          fail($sformatf("port %0d: alloc %0d open at the MAC, %0d words seen", p, open_burst[p].alloc_id, words_seen[p]));
        foreach (expect_q[p][i])
          if (!expect_q[p][i].may_vanish)
            fail($sformatf("port %0d: no output for alloc %0d (arm %0d, status %0d expected)",
                           p, expect_q[p][i].alloc_id, expect_q[p][i].arm_time, expect_q[p][i].expect_status));
        if (alloc_q[p].size() > 0)
          fail($sformatf("port %0d: %0d allocations never accepted", p, alloc_q[p].size()));
      end
    end
    for (int p = 0; p < 4; p++)
      expect_q[p].delete();
    repeat (300)
      @(posedge clk_core);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_PORT_STAT + 12'(4 * p), value);
      if (value[15:0] > 16'(stat_bursts[p]) || value[15:0] < 16'(stat_bursts[p] - stat_slack[p])
          || value[23:16] != 8'((stat_late[p] > 255) ? 255 : stat_late[p])
          || value[31:24] != 8'((stat_lost[p] > 255) ? 255 : stat_lost[p]))
        fail($sformatf("PORT_STAT %0d: bursts %0d late %0d lost %0d, expected bursts %0d (-%0d) late %0d lost %0d",
                       p, value[15:0], value[23:16], value[31:24], stat_bursts[p], stat_slack[p], stat_late[p], stat_lost[p]));
    end
    reg_read(REG_RELEASED, value);
    if (value[15:0] < 16'(released_total) || value[15:0] > 16'(released_total + released_slack))
      fail($sformatf("RELEASED %0d, expected %0d (+%0d)", value[15:0], released_total, released_slack));
    for (int p = 0; p < 4; p++)
      for (int o = 0; o < 256; o++)
        if (ctx_used[p][o])
          ctx_check(p, o);
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================
  string       cases_dir = "tests/cases";
  logic [15:0] scrambler_mem [256];
  logic [63:0] rs_mem [64 * 160];
  int          rs_records;

  task automatic check_scrambler_file();
    int bad;
    foreach (scrambler_mem[i])
      scrambler_mem[i] = 16'h0000;
    $readmemh({cases_dir, "/scrambler.hex"}, scrambler_mem);
    bad = 0;
    for (int w = 0; w < 256; w++)
      for (int i = 0; i < 16; i++)
        if (scrambler_mem[w][15 - i] != key_stream[16 * w + i])
          bad++;
    if (bad > 0)
      fail($sformatf("keystream differs from %s/scrambler.hex in %0d bits", cases_dir, bad));
  endtask

  task automatic load_rs_cases();
    logic [63:0] block [$];
    logic [63:0] parity [4];
    int          words;
    int          clean;
    foreach (rs_mem[i])
      rs_mem[i] = '1;
    $readmemh({cases_dir, "/rs_cases.hex"}, rs_mem);
    rs_records = 0;
    while (rs_records < 160 && rs_mem[64 * rs_records] != '1)
      rs_records++;
    if (rs_records == 0 || rs_records == 160)
      fail($sformatf("%s/rs_cases.hex: %0d records, no end record", cases_dir, rs_records));
    clean = 0;
    for (int r = 0; r < rs_records; r++) begin
      words = rs_mem[64 * r][55:48];
      if (words < 1 || words > 27 || rs_mem[64 * r][39:32] > 2)
        fail($sformatf("rs_cases.hex record %0d: bad header %h", r, rs_mem[64 * r]));
      else if (rs_mem[64 * r][47:40] == 0) begin
        block.delete();
        for (int i = 0; i < words; i++)
          block.push_back(rs_mem[64 * r + 1 + i]);
        rs_encode(block, parity);
        for (int i = 0; i < 4; i++)
          if (parity[i] !== rs_mem[64 * r + 1 + words + i])
            fail($sformatf("rs_cases.hex record %0d: parity word %0d %h, own encoder gives %h",
                           r, i, rs_mem[64 * r + 1 + words + i], parity[i]));
        clean++;
      end
    end
    if (clean == 0)
      fail("rs_cases.hex has no clean record to check the encoder against");
    note($sformatf("rs_cases.hex: %0d records, %0d clean ones match the own encoder", rs_records, clean));
  endtask

  function automatic burst record_burst(int r, int port, int arm);
    burst b;
    int   words;
    b = make_burst(port, 0, arm, rs_mem[64 * r][55:48]);
    words = b.length;
    b.from_record = 1'b1;
    for (int i = 0; i < words; i++) begin
      b.data.push_back(rs_mem[64 * r + 32 + i]);
      b.raw.push_back(rs_mem[64 * r + 1 + i]);
    end
    for (int i = 0; i < words + 4; i++)
      b.coded.push_back(rs_mem[64 * r + 1 + i]);
    b.cw_first.push_back(0);
    b.cw_words.push_back(words);
    b.cw_errors.push_back(rs_mem[64 * r][47:40]);
    b.cw_result.push_back(rs_mem[64 * r][39:32]);
    return b;
  endfunction

  // ===========================================================================
  // Reset events as the bench sees them
  // ===========================================================================
  function automatic void forget_line_future();
    longint now_bit;
    int     k;
    now_bit = (rx_cycle + 1) * 16;
    for (int p = 0; p < 4; p++) begin
      k = 0;
      while (k < lane_q[p].size())
        if (lane_q[p][k].start_bit > now_bit)
          lane_q[p].delete(k);
        else
          k++;
    end
    wait_q.delete();
  endfunction

  function automatic void model_core_reset();
    for (int p = 0; p < 4; p++) begin
      alloc_q[p].delete();
      expect_q[p].delete();
      open_burst[p] = null;
    end
    forget_line_future();
    model_profiles_zero();
    model_contexts_zero();
    model_stats_zero();
    frame_len_model = FRAME_LEN_RESET;
    frame_count = 0;
  endfunction

  function automatic void model_rx_reset();
    for (int p = 0; p < 4; p++) begin
      foreach (expect_q[p][i]) begin
        expect_q[p][i].may_vanish = 1'b1;
        expect_q[p][i].may_cut    = 1'b1;
      end
      if (open_burst[p] != null)
        open_burst[p].may_cut = 1'b1;
    end
    forget_line_future();
    frame_count = 0;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================
  bit setup_done = 1'b0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("cases=%s", cases_dir));
    rng_seed(seed);
    rs_init();
    key_init();
    setup_onus();
    check_scrambler_file();
    #1;
    note($sformatf("test %s seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns));
    if (!(test_name inside {"workload", "regs", "fec", "bursts", "overload", "stall", "grantfull",
                            "profile", "frames", "rst_core", "rst_rx", "rst_fab"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    setup_done = 1'b1;
  end

  // One process per test keeps each test in a routine of its own, which
  // bounds the size of the generated code
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "fec") begin
      test_fec();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "bursts") begin
      test_bursts();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "overload") begin
      test_overload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "grantfull") begin
      test_grantfull();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "profile") begin
      test_profile();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "rst_core") begin
      test_rst_core();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "rst_rx") begin
      test_rst_rx();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "rst_fab") begin
      test_rst_fab();
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Sustained decoding on four ports
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int   arms [3] = '{100, 640, 1180};
    burst b;
    real  done [$];
    real  out [$];
    real  total;
    int   intervals;
    int   delivered;
    int   order [$];
    int   count;
    watchdog_ns = 20000.0;
    mac_mode = 0;
    bring_up(2000);
    wait_frame();
    for (int f = 0; f < 2; f++) begin
      foreach (arms[a])
        for (int p = 0; p < 4; p++)
          void'(offer_at(p, 0, arms[a], 108, 16));
      wait_frame();
    end
    drain(8000.0);

    // Codewords by their first word at the MAC
    delivered = 0;
    foreach (finished[i]) begin
      b = finished[i];
      foreach (b.cw_out_ns[j]) begin
        if (b.cw_words[j] == CW_DATA_WORDS && b.cw_out_ns[j] >= 0.0)
          delivered++;
        if (b.cw_out_ns[j] >= 0.0 && b.cw_done_ns[j] < 0.0)
          fail($sformatf("workload: port %0d alloc %0d codeword %0d at the MAC has no line end time",
                         b.port, b.alloc_id, j));
        if (b.cw_words[j] != CW_DATA_WORDS || b.cw_out_ns[j] < 0.0 || b.cw_done_ns[j] < 0.0
            || b.seen_flags[j] == 3'b001)
          continue;
        done.push_back(b.cw_done_ns[j]);
        out.push_back(b.cw_out_ns[j]);
      end
    end
    count = out.size();
    for (int i = 0; i < count; i++) begin
      int at;
      at = order.size();
      while (at > 0 && out[order[at-1]] > out[i])
        at--;
      order.insert(at, i);
    end
    total = 0.0;
    intervals = 0;
    for (int k = 1; k < count; k++)
      if (done[order[k]] <= out[order[k-1]] - DECODE_AHEAD) begin
        total += out[order[k]] - out[order[k-1]];
        intervals++;
      end
    if (delivered != 96)
      fail($sformatf("workload: %0d full codewords delivered, 96 sent", delivered));
    if (intervals < 24)
      fail($sformatf("workload: only %0d decoder-bound intervals", intervals));
    else begin
      note($sformatf("workload: %0d intervals, mean %0.3f ns", intervals, total / intervals));
      $display("FIGURE fec_gbps %0.2f", 1984.0 / (total / intervals));
    end
    if (released_total != 0)
      fail($sformatf("workload: %0d codewords released below the rated load", released_total));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    logic [11:0] unmapped [11] = '{12'h034, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h0FC, 12'h400, 12'hFFC,
                                   12'h005, 12'h00E, 12'h043};
    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_CTX_DLO, REG_CTX_DHI, REG_PORT_STAT,
                                   REG_PORT_STAT + 12'h4, REG_PORT_STAT + 12'h8, REG_PORT_STAT + 12'hC, REG_RELEASED};
    int          arm;
    watchdog_ns = 30000.0;
    mac_mode = 1;
    bring_up(2000);

    // Plain registers
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_CTRL, 32'hFFFF_FFF5);
    reg_expect(REG_CTRL, 32'h5);
    reg_write(REG_CTRL, 32'hF);
    reg_expect(REG_CTRL, 32'hF);
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    reg_write(REG_FRAME_LEN, 32'hFFFF_FFFF);
    reg_expect(REG_FRAME_LEN, 32'h0001_FFFF);
    reg_write(REG_FRAME_LEN, 32'd2000);
    reg_expect(REG_FRAME_LEN, 32'd2000);
    reg_write(REG_PROF_DLO, 32'h1234_5678);
    reg_write(REG_PROF_DHI, 32'h9ABC_DEF0);
    reg_write(REG_PROF_CFG, 32'hFFFF_FFFF);
    reg_expect(REG_PROF_DLO, 32'h1234_5678);
    reg_expect(REG_PROF_DHI, 32'h9ABC_DEF0);
    reg_expect(REG_PROF_CFG, 32'h0001_0F1F);
    reg_write(REG_CTX_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_ADDR, 32'h0000_03FF);
    reg_write(REG_CTX_CFG, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_CFG, 32'h0007_FFFF);

    // Back-to-back transfers, the read in the write's data phase
    ahb_pair(REG_CTRL, 32'h3, rdata);
    if (rdata[3:0] != 4'h3)
      fail($sformatf("CTRL read right after its write gives %h", rdata));
    ahb_pair(REG_PROF_DLO, 32'hA5A5_0F0F, rdata);
    if (rdata != 32'hA5A5_0F0F)
      fail($sformatf("PROF_DLO read right after its write gives %h", rdata));
    ahb_pair(REG_FRAME_LEN, 32'd2000, rdata);
    if (rdata != 32'd2000)
      fail($sformatf("FRAME_LEN read right after its write gives %h", rdata));
    reg_write(REG_CTRL, 32'hF);

    // ERROR responses
    for (int s = 0; s < 8; s++)
      if (s != 2) begin
        expect_error(1'b0, REG_ID, 3'(s));
        expect_error(1'b1, REG_CTRL, 3'(s));
      end
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i]);
      expect_error(1'b1, unmapped[i]);
    end
    foreach (read_only[i])
      expect_error(1'b1, read_only[i]);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'hF);
    reg_expect(REG_PROF_COMMIT, 32'h0);
    reg_expect(REG_CTX_CMD, 32'h0);

    // Idle and unselected cycles do nothing
    ahb_idle_cycles();
    reg_expect(REG_CTRL, 32'hF, 32'hF);

    // Some traffic for the counters
    wait_frame();
    for (int p = 0; p < 4; p++) begin
      arm = 100;
      for (int r = 0; r < 4; r++)
        arm = offer_at(p, r, arm, rand_range(1, 40), 12);
    end
    wait_frame();
    drain(8000.0);
    check_counters();

    // Context commands, command 0 does nothing
    reg_write(REG_CTX_ADDR, {22'h0, 2'd3, 8'(onu_of[3][1])});
    reg_write(REG_CTX_CFG, 32'h0006_0123);
    reg_write(REG_CTX_CMD, 32'd0);
    ctx_check(3, onu_of[3][1]);
    ctx_clear(1, onu_of[1][0]);
    ctx_check(1, onu_of[1][0]);
    ctx_program(2, 8'hE7 ^ onu_of[2][0], 1234, 3);
    ctx_check(2, 8'hE7 ^ onu_of[2][0]);
    ctx_program(2, 8'hE7 ^ onu_of[2][0], 77, 1);
    ctx_check(2, 8'hE7 ^ onu_of[2][0]);

    // Core accesses while the core domain is in reset
    frames_on = 1'b0;
    @(posedge clk_core);
    #0.1;
    rst_core_n <= 1'b0;
    model_core_reset();
    repeat (4)
      @(posedge clk_fab);
    expect_error(1'b0, REG_FRAME_LEN);
    expect_error(1'b1, REG_CTX_CMD);
    expect_error(1'b0, REG_PORT_STAT);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    @(posedge clk_core);
    #0.1;
    rst_core_n <= 1'b1;
    wait_ready(4'hF, 2000.0);
    reg_expect(REG_FRAME_LEN, FRAME_LEN_RESET, 32'h0001_FFFF);
    reg_expect(REG_STATUS, 32'h3, 32'h3);

    // Core reset inside the wait states of a core access
    reg_write(REG_CTX_ADDR, 32'h0000_0105);
    core_reset_during(REG_CTX_CMD, 1'b1);
    wait_ready(4'hF, 2000.0);
    core_reset_during(REG_PORT_STAT + 12'h4, 1'b0);
    wait_ready(4'hF, 2000.0);
    core_reset_during(REG_FRAME_LEN, 1'b1, 3);
    wait_ready(4'hF, 2000.0);
    reg_expect(REG_FRAME_LEN, FRAME_LEN_RESET, 32'h0001_FFFF);

    // Everything works again
    model_contexts_zero();
    configure(2000);
    start_frames(2000);
    wait_frame();
    for (int p = 0; p < 4; p++)
      void'(offer_at(p, p, 200, 20, 8));
    wait_frame();
    drain(6000.0);
    check_counters();
    burst_count_carry();
  endtask

  task automatic ahb_pair(logic [11:0] address, logic [31:0] value, output logic [31:0] rdata);
    ahb_request request;
    request = new();
    request.kind    = AHB_PAIR;
    request.address = address;
    request.wdata   = value;
    ahb_run(request);
    rdata = request.rdata;
  endtask

  task automatic ahb_idle_cycles();
    ahb_request request;
    request = new();
    request.kind = AHB_IDLE;
    ahb_run(request);
  endtask

  // A core access whose core domain enters reset before it can be acknowledged,
  // at the address phase or some wait states into the access
  task automatic core_reset_during(logic [11:0] address, bit write, int waits = 0);
    logic [31:0] rdata;
    bit          error;
    fork
      ahb_transfer(write, address, 32'd1, 3'b010, rdata, error);
      begin
        do
          @(posedge clk_fab);
        while (!(ahb_htrans == 2'b10 && ahb_hreadyout));
        repeat (waits)
          @(posedge clk_fab);
        if (waits > 0 && ahb_hreadyout !== 1'b0)
          fail($sformatf("access to %h: no wait state %0d cycles after its address phase", address, waits));
        #0.2;
        rst_core_n = 1'b0;
      end
    join
    model_core_reset();
    if (!error)
      fail($sformatf("access to %h with the core entering reset: OKAY, expected ERROR", address));
    #30;
    @(posedge clk_core);
    #0.1;
    rst_core_n <= 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Burst counters carried into bit 13
  // ---------------------------------------------------------------------------
  // Every port receives empty bursts of profile 1, narrowed to a one-unit
  // search window, until its PORT_STAT count reads 8,191 and then 8,192. Each
  // burst sends 80 preamble bits, the shortest that the lane always locks on,
  // so that one burst follows another every 14 receive cycles.
  task automatic burst_count_carry();
    watchdog_ns = $realtime + 250000.0;
    mac_mode = 0;
    wait_frame();
    frames_on = 1'b0;
    reg_write(REG_FRAME_LEN, 32'(COUNT_FRAME_LEN));
    frame_len_model = COUNT_FRAME_LEN;
    prof_program(1, DELIMITER[1], run_threshold[1], 1, run_fec[1]);
    repeat (64)
      @(posedge clk_core);
    start_frames(COUNT_FRAME_LEN);

    count_bursts_to(8191);
    count_bursts_to(8192);
    note($sformatf("counters: PORT_STAT bursts %0d %0d %0d %0d",
                   stat_bursts[0], stat_bursts[1], stat_bursts[2], stat_bursts[3]));
  endtask

  // Empty bursts on the four lanes, frame by frame, until each port has
  // received count of them, then the counters are read with the line quiet
  task automatic count_bursts_to(int count);
    int   planned [4];
    int   arm;
    bit   more;
    burst b;
    foreach (planned[p])
      planned[p] = stat_bursts[p];
    do begin
      wait_frame();
      more = 1'b0;
      for (int p = 0; p < 4; p++) begin
        arm = COUNT_FIRST_ARM;
        for (int k = 0; k < COUNT_PER_FRAME && planned[p] < count; k++) begin
          b = make_burst(p, 1, arm, 0);
          b.preamble_bits = COUNT_PREAMBLE;
          offer(b);
          planned[p]++;
          arm += COUNT_SPACING;
        end
        if (planned[p] < count)
          more = 1'b1;
      end
    end while (more);
    wait_frame();
    drain(4000.0);
    for (int p = 0; p < 4; p++)
      if (stat_bursts[p] != count)
        fail($sformatf("counters: port %0d received %0d bursts at the MAC, %0d planned", p, stat_bursts[p], count));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Decoder limits: model cases and own codewords
  // ---------------------------------------------------------------------------
  task automatic test_fec();
    int   arm [4];
    int   record;
    int   port;
    burst b;
    int   lengths [$];
    int   errors [$];
    int   places [$];
    watchdog_ns = 220000.0;
    mac_mode = 1;
    mac_ready_pct = 90;
    load_rs_cases();
    bring_up(2000);

    // Own codewords: 16, 17, 20 errors, parity only, shortened
    lengths = '{27, 27, 27, 27, 54, 30, 1, 1, 5, 2, 28, 27};
    errors  = '{16, 17, 16, 3, 16, 0, 16, 17, 20, 1, 17, 16};
    places  = '{ERR_ANY, ERR_ANY, ERR_PARITY, ERR_PARITY, ERR_ANY, ERR_ANY,
                ERR_ANY, ERR_ANY, ERR_ANY, ERR_PARITY, ERR_DATA, ERR_DATA};
    record = 0;
    for (int f = 0; f < 3; f++) begin
      wait_frame();
      foreach (arm[p])
        arm[p] = 80;
      for (int p = 0; p < 4; p++) begin
        while (record < rs_records && arm[p] + cycles_of(p, 0, rs_mem[64 * record][55:48]) < 1850) begin
          b = record_burst(record, p, arm[p]);
          offer(b);
          arm[p] = next_arm(p, 0, arm[p], b.length);
          record++;
        end
      end
      for (int k = 0; k < lengths.size(); k++) begin
        port = (k + f) % 4;
        if (arm[port] + cycles_of(port, 0, lengths[k]) >= 1850)
          continue;
        b = make_burst(port, (k % 2 == 0) ? 0 : 2, arm[port], lengths[k]);
        b.plan_errors.push_back(errors[k]);
        b.plan_errors.push_back((errors[k] + 1) % 18);
        b.plan_place = places[k];
        offer(b);
        arm[port] = next_arm(port, 0, arm[port], lengths[k]);
      end
      for (int p = 0; p < 4; p++)
        if (arm[p] + cycles_of(p, 1, 9) < 1850)
          void'(offer_at(p, 1, arm[p], 9));
    end
    if (record < rs_records)
      fail($sformatf("fec: only %0d of %0d model cases sent", record, rs_records));

    // A full codeword and a one-word codeword on four aligned ports, so that
    // eight codewords complete within about 40 cycles
    wait_frame();
    foreach (arm[p])
      arm[p] = 80;
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 4; p++)
        arm[p] = offer_at(p, 0, arm[p], 28, 16);
    wait_frame();
    drain(8000.0);
    check_counters();
    longest_burst();
    fec_paced_mac();
  endtask

  // ---------------------------------------------------------------------------
  // Rated load against a MAC at its least rate
  // ---------------------------------------------------------------------------
  // Four aligned lanes receive bursts of four full codewords back to back,
  // each codeword with 4 to 16 errors. The MAC first takes 12 of every 19
  // cycles in runs of 12, then the same share with pauses of up to
  // MAC_PAUSE_LONGEST cycles. Every codeword must be decoded and no word lost.
  task automatic fec_paced_mac();
    mac_mode = 0;
    change_frame_len(3000);

    note("fec_paced_mac: MAC ready in 12 of every 19 cycles");
    mac_pause_min = 7;
    mac_pause_max = 7;
    mac_mode = 4;
    stream_bursts(4'hF, 0, 12, 108, 108, 4, 16, 8);
    wait_frame();
    drain(10000.0);
    stream_outcome("fec_paced_mac 12 of 19");

    note($sformatf("fec_paced_mac: MAC pauses of %0d to %0d cycles",
                   (MAC_PAUSE_LONGEST + 1) / 2, MAC_PAUSE_LONGEST));
    mac_pause_min = (MAC_PAUSE_LONGEST + 1) / 2;
    mac_pause_max = MAC_PAUSE_LONGEST;
    stream_bursts(4'hF, 0, 12, 108, 108, 4, 16, 8);
    wait_frame();
    drain(10000.0);
    stream_outcome("fec_paced_mac longest pause");
    mac_mode = 0;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Burst of the greatest length, its trailer and context counts saturated
  // ---------------------------------------------------------------------------
  // 8,191 words make 304 codewords. The first 280 fail, so the trailer's
  // uncorrectable count and the ONU's counter both stop at 255, while the
  // other ports carry short bursts beside it.
  task automatic longest_burst();
    burst longest;
    int   arm;
    wait_frame();
    longest = make_burst(0, 0, 100, 8191);
    for (int j = 0; j < 280; j++)
      longest.plan_errors.push_back(17);
    longest.plan_random_max = 16;
    offer(longest);
    for (int f = 0; f < 19; f++) begin
      wait_frame();
      for (int p = 1; p < 4; p++) begin
        arm = 100 + 40 * p;
        for (int k = 0; k < 4; k++)
          arm = offer_at(p, rand_range(0, 3), arm, rand_range(1, 60), 16);
      end
    end
    wait_frame();
    drain(20000.0);
    if (longest.status_seen != ST_COMPLETE)
      fail($sformatf("fec: burst of 8191 words closed with lane status %0d", longest.status_seen));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Unprotected and shortened bursts, offsets, delimiter threshold
  // ---------------------------------------------------------------------------
  task automatic test_bursts();
    int   lengths [12] = '{0, 1, 2, 3, 7, 26, 27, 28, 40, 54, 55, 0};
    int   arm;
    int   role;
    burst b;
    watchdog_ns = 40000.0;
    mac_mode = 1;
    mac_ready_pct = 70;
    bring_up(2000);
    for (int f = 0; f < 3; f++) begin
      wait_frame();
      for (int p = 0; p < 4; p++) begin
        arm = 70;
        for (int k = 0; k < 12; k++) begin
          role = (k + p + f) % 4;
          if (arm + cycles_of(p, role, lengths[k]) >= 1900)
            break;
          b = make_burst(p, role, arm, lengths[k]);
          b.offset = (k + 5 * p + 3 * f) % 16;
          b.phase  = (k + p) % 2;
          b.plan_random_max = (k % 3 == 0) ? 0 : 10;
          case ((k + f) % 5)
            0: b.delimiter_errors = run_threshold[role];
            1: b.delimiter_errors = run_threshold[role] + 1;
            2: b.delimiter_errors = rand_range(0, run_threshold[role]);
            default: b.delimiter_errors = 0;
          endcase
          if (k == 4 && f == 1)
            b.transmit = 1'b0;
          offer(b);
          arm = next_arm(p, role, arm, lengths[k]);
        end
      end
    end
    wait_frame();
    drain(8000.0);
    check_counters();

    // Port 2: long unprotected and protected bursts whose lengths set bit 9
    // of the word count. Each runs past the end of its frame.
    wait_frame();
    b = make_burst(2, 1, 70, 520);
    offer(b);
    wait_frame();
    b = make_burst(2, 0, 400, 515);
    b.plan_random_max = 8;
    offer(b);
    wait_frame();
    wait_frame();
    drain(8000.0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Decoder overload: short protected bursts beyond the rated spacing
  // ---------------------------------------------------------------------------
  task automatic test_overload();
    burst b;
    watchdog_ns = 200000.0;
    mac_mode = 0;
    bring_up(2000);
    wait_frame();
    for (int k = 0; k < 36; k++)
      for (int p = 0; p < 4; p++) begin
        b = make_burst(p, 0, 80 + 48 * k, 1);
        b.plan_random_max = 16;
        b.allow_release = 1'b1;
        offer(b);
      end
    wait_frame();
    for (int k = 0; k < 10; k++)
      for (int p = 0; p < 4; p++) begin
        b = make_burst(p, 2, 80 + 176 * k, 28);
        b.plan_random_max = 16;
        b.allow_release = 1'b1;
        offer(b);
      end
    wait_frame();

    // Aligned ports end a burst with a full and a one-word codeword, then send
    // one-word bursts back to back, so that codewords pile up in the syndrome
    // queue while few headers wait
    for (int p = 0; p < 4; p++) begin
      b = make_burst(p, 0, 80, 28);
      b.plan_random_max = 16;
      b.allow_release = 1'b1;
      offer(b);
      for (int k = 0; k < 6; k++) begin
        b = make_burst(p, 0, 244 + 40 * k, 1);
        b.plan_random_max = 16;
        b.allow_release = 1'b1;
        offer(b);
      end
    end
    wait_frame();
    drain(10000.0);
    if (released_total == 0)
      fail("overload: no codeword was released, the overload path was not reached");
    else
      note($sformatf("overload: %0d codewords released", released_total));
    check_counters();
    overload_closed_grants();
    overload_short_behind();
    overload_late_result();
    overload_clean_behind();
    overload_silent_behind();
    overload_empty_behind();
    overload_back_to_back();
    overload_pool_full();
    overload_late_flood();
    overload_late_flood_all();
  endtask

  // ---------------------------------------------------------------------------
  // Closed grants of three lanes beside protected bursts on the fourth
  // ---------------------------------------------------------------------------
  // Lanes 1 to 3 are disabled and are offered an allocation whenever their
  // ready bit allows, at most one every 10 cycles each, which they close at
  // once. Lane 0 receives 30 protected bursts of 27 to 54 words back to back,
  // every codeword with 16 errors, one codeword per 200 ns. The MAC is always
  // ready, so no word may be dropped and no codeword released.
  task automatic overload_closed_grants();
    note("overload_closed_grants: lane 0 back to back with 16 errors a codeword, lanes 1 to 3 disabled");
    mac_mode = 0;
    reg_write(REG_CTRL, 32'h1);
    for (int p = 1; p < 4; p++)
      lane_enable_model[p] = 1'b0;
    wait_rx(20);
    feeding = 1'b1;
    fork
      while (feeding) begin
        for (int p = 1; p < 4; p++)
          if (alloc_q[p].size() < 2)
            offer(make_burst(p, 1, 100, 4));
        repeat (5)
          @(posedge clk_core);
      end
    join_none
    stream_bursts(4'b0001, 0, 30, 27, 54, 16, 16, 8);
    feeding = 1'b0;
    wait_frame();
    drain(10000.0);
    stream_outcome("overload_closed_grants");
    reg_write(REG_CTRL, 32'hF);
    foreach (lane_enable_model[p])
      lane_enable_model[p] = 1'b1;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Short bursts behind a codeword that waits for the decoder
  // ---------------------------------------------------------------------------
  // Every lane receives one protected burst of one full codeword with 8
  // errors, the four ending within 48 receive cycles of each other, and lane 0
  // then three unprotected one-word bursts, each after a 64-bit guard. Every
  // lane is far inside the sustained limit and the MAC is always ready, so each
  // codeword must be decoded and none released. Lane 0 ends 1 to 8 cycles
  // after the first lane, so that its codeword waits for the solver behind
  // that one while the short bursts' headers queue behind it.
  task automatic overload_short_behind();
    int   codeword_cycles;
    int   short_cycles;
    int   ending [4];
    int   first;
    int   arm;
    int   offset;
    int   released;
    int   decoded;
    int   codewords;
    int   hits;
    burst b;
    burst protected_q [$];
    note("overload_short_behind: lanes 0 to 3 end one codeword each, lane 0 then sends three one-word bursts");
    mac_mode = 0;
    codeword_cycles = (PREAMBLE_BITS + 64 + 64 * line_words_of(CW_DATA_WORDS, 1'b1)) / 16;
    short_cycles    = (PREAMBLE_BITS + 64 + 64 * line_words_of(1, 1'b0)) / 16;

    // Patterns, one a frame
    for (int k = 0; k < 6; k++) begin
      wait_frame();
      first = rand_range(1, 3);
      for (int p = 1; p < 4; p++)
        ending[p] = (p == first) ? 300 : rand_range(300, 348);
      ending[0] = 300 + rand_range(1, 8);
      offset = rand_range(0, 15);
      for (int p = 0; p < 4; p++) begin
        b = make_burst(p, 0, ending[p] - codeword_cycles, CW_DATA_WORDS);
        b.plan_errors.push_back(8);
        if (p == 0)
          b.offset = offset;
        offer(b);
        protected_q.push_back(b);
      end
      arm = ending[0] + 4;
      for (int j = 0; j < 3; j++) begin
        b = make_burst(0, 1, arm, 1);
        b.offset = offset;
        offer(b);
        arm += short_cycles + 4;
      end
    end
    wait_frame();
    drain(10000.0);

    // Outcome per pattern
    released  = 0;
    decoded   = 0;
    codewords = 0;
    hits      = 0;
    for (int k = 0; k < protected_q.size(); k += 4) begin
      bit hit;
      hit = 1'b0;
      for (int p = 0; p < 4; p++)
        foreach (protected_q[k + p].seen_flags[j]) begin
          codewords++;
          if (protected_q[k + p].seen_flags[j] == 3'b001) begin
            released++;
            hit = 1'b1;
          end
          if (protected_q[k + p].seen_flags[j] == 3'b100)
            decoded++;
        end
      hits += hit;
    end
    if (released > 0)
      fail($sformatf("overload_short_behind: %0d of %0d codewords released in %0d of %0d patterns, inside the sustained limit",
                     released, codewords, hits, protected_q.size() / 4));
    if (decoded != protected_q.size())
      fail($sformatf("overload_short_behind: %0d of %0d codewords decoded", decoded, protected_q.size()));
    note($sformatf("overload_short_behind: %0d patterns, %0d of %0d codewords decoded, %0d released",
                   protected_q.size() / 4, decoded, codewords, released));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Short bursts behind a codeword solved after the other ports'
  // ---------------------------------------------------------------------------
  // The four lanes end a protected burst together, every codeword with 16
  // errors. The victim lane ends 8 bits after the others, so that its last
  // codeword reaches the solver after theirs, and then receives one-word
  // unprotected bursts, each behind a guard of exactly 64 bits, which fill its
  // queues while that codeword waits. Every lane stays within the sustained
  // limit and the MAC is always ready, so no codeword may be released and no
  // word dropped. Each pattern has a frame of its own.
  //
  // Patterns 3 to 5 send 12 one-word bursts with 80-bit preambles, 272 line
  // bits apart, which is more than the 10 that the victim's queues, token
  // register and receive FIFO hold. In patterns 3 and 4 the victim's short
  // codeword is the last of eight in the syndrome queue and is read out about
  // 249 cycles after it completes, in which about 9 such bursts arrive. In
  // pattern 5 its only codeword is the last of four and waits about 160 cycles.
  localparam int LATE_PATTERNS = 6;

  int   late_victim   [LATE_PATTERNS] = '{1,  2,   3,  0,  3,  2};
  int   late_length   [LATE_PATTERNS] = '{27, 29,  27, 29, 29, 27};
  int   late_count    [LATE_PATTERNS] = '{4,  3,   6,  12, 12, 12};
  int   late_preamble [LATE_PATTERNS] = '{80, 160, 80, 80, 80, 80};
  burst late_bursts   [$];
  int   late_pattern  [$];

  task automatic late_result_pattern(int k);
    longint start;
    burst   b;
    for (int p = 0; p < 4; p++) begin
      b = make_burst(p, 0, 60, late_length[k]);
      if (p == late_victim[k])
        b.offset = 8;
      else
        b.offset = 0;
      for (int j = 0; j < (late_length[k] + CW_DATA_WORDS - 1) / CW_DATA_WORDS; j++)
        b.plan_errors.push_back(16);
      offer(b);
      late_bursts.push_back(b);
      late_pattern.push_back(k);
    end
    start = 60 * 16 + 8 + PREAMBLE_BITS + 64 + 64 * line_words_of(late_length[k], 1'b1);
    for (int j = 0; j < late_count[k]; j++) begin
      start += 64;
      b = make_burst(late_victim[k], 1, int'(start / 16), 1);
      b.offset        = int'(start % 16);
      b.preamble_bits = late_preamble[k];
      offer(b);
      late_bursts.push_back(b);
      late_pattern.push_back(k);
      start += late_preamble[k] + 64 + 64;
    end

    // Whole pattern inside its frame
    if (start / 16 + 3 >= frame_len_model)
      fail($sformatf("bench: late pattern %0d ends in rx cycle %0d, beyond the frame of %0d",
                     k, start / 16, frame_len_model));
  endtask

  task automatic overload_late_result();
    int   released;
    int   decoded;
    int   codewords;
    int   cut;
    int   arrived;
    int   total_released;
    int   total_cut;
    int   last;
    real  wait_ns;
    burst victim;
    note("overload_late_result: four lanes end protected bursts together, one lane then sends one-word bursts");
    mac_mode = 0;
    change_frame_len(600);
    for (int k = 0; k < LATE_PATTERNS; k++) begin
      wait_frame();
      late_result_pattern(k);
    end
    wait_frame();
    wait_frame();
    drain(4000.0);

    total_released = 0;
    total_cut      = 0;
    for (int k = 0; k < LATE_PATTERNS; k++) begin
      released  = 0;
      decoded   = 0;
      codewords = 0;
      cut       = 0;
      arrived   = 0;

      // Victim's last codeword, from its last bit to its first word at the MAC
      foreach (late_bursts[i])
        if (late_pattern[i] == k && late_bursts[i].port == late_victim[k] && late_bursts[i].fec)
          victim = late_bursts[i];
      last    = victim.cw_first.size() - 1;
      wait_ns = victim.cw_out_ns[last] - line_bit_ns(victim.cw_end_bit[last]);

      foreach (late_bursts[i]) begin
        if (late_pattern[i] != k)
          continue;
        if (late_bursts[i].status_seen != ST_COMPLETE)
          cut++;
        if (!late_bursts[i].fec
            && line_bit_ns(late_bursts[i].start_bit + late_bursts[i].total_bits - 1) < victim.cw_out_ns[last])
          arrived++;
        foreach (late_bursts[i].seen_flags[j]) begin
          codewords++;
          if (late_bursts[i].seen_flags[j] == 3'b001)
            released++;
          if (late_bursts[i].seen_flags[j] == 3'b100)
            decoded++;
        end
      end
      note($sformatf("overload_late_result: victim %0d, bursts of %0d words, %0d one-word bursts with %0d-bit preambles: %0d of %0d codewords decoded, %0d released, %0d bursts not complete; victim's last codeword out %0.1f ns after its last bit, %0d one-word bursts received by then",
                     late_victim[k], late_length[k], late_count[k], late_preamble[k], decoded, codewords, released, cut,
                     wait_ns, arrived));
      total_released += released;
      total_cut      += cut;
    end
    if (total_released > 0)
      fail($sformatf("overload_late_result: %0d codewords released inside the sustained limit", total_released));
    if (total_cut > 0)
      fail($sformatf("overload_late_result: %0d bursts not complete with the MAC always ready", total_cut));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Items queued behind a codeword that waits for the solver
  // ---------------------------------------------------------------------------
  // Lanes 1 to 3 arm a protected burst with 16 errors a codeword in cycle 80
  // and lane 0 two cycles later, so that lane 0's last codeword is solved
  // last. Lane 0 then receives protected, silent or empty grants close behind
  // it. In the four-lane variants every lane does so behind its own codeword
  // for BEHIND_NS, which loads the shared pool as well as each descriptor
  // queue. Every lane stays within the sustained limit and the MAC is always
  // ready, so every codeword must be decoded, none released and no word
  // dropped. A case burst is placed by its first preamble bit, counted in line
  // bits from cycle 0 of its frame, and arms in the cycle before that bit's.
  burst queued [$];

  localparam real BEHIND_NS = 300.0;   // wait of the last of eight codewords, rounded up

  function automatic burst case_burst(int port, int role, longint first_bit, int length, int preamble, int lead = 1);
    burst b;
    b = make_burst(port, role, int'(first_bit / 16) - lead, length);
    b.offset        = 16 * lead + int'(first_bit % 16);
    b.preamble_bits = preamble;
    b.status_seen   = -1;
    return b;
  endfunction

  function automatic longint last_bit_of(burst b, longint first_bit);
    return first_bit + b.preamble_bits + 64 + 64 * line_words_of(b.length, prof_fec[ctx_profile[b.port][b.onu]]) - 1;
  endfunction

  // Step one of the cases, each lane's last line bit. Lanes arm in cycle 80
  // and the late lane in its own cycle.
  function automatic void lanes_ahead(int length, output longint last [4], input int late = 0, input int late_arm = 82);
    burst   b;
    longint first_bit;
    for (int p = 0; p < 4; p++) begin
      first_bit = longint'((p == late) ? late_arm + 1 : 81) * 16;
      b = case_burst(p, 0, first_bit, length, PREAMBLE_BITS);
      for (int j = 0; j < (length + CW_DATA_WORDS - 1) / CW_DATA_WORDS; j++)
        b.plan_errors.push_back(16);
      offer(b);
      queued.push_back(b);
      last[p] = last_bit_of(b, first_bit);
    end
  endfunction

  function automatic longint late_lane_ahead(int length);
    longint last [4];
    lanes_ahead(length, last);
    return last[0];
  endfunction

  // Lane 0's last codeword, from its last bit to its first word at the MAC
  function automatic real late_wait_ns();
    int last;
    last = queued[0].cw_end_bit.size() - 1;
    if (last < 0 || queued[0].cw_out_ns.size() <= last)
      return -1.0;
    return queued[0].cw_out_ns[last] - line_bit_ns(queued[0].cw_end_bit[last]);
  endfunction

  // Verdict of one pattern, within the limit unless beyond is set
  function automatic void queued_outcome(string name, bit beyond);
    int codewords;
    int decoded;
    int released;
    int dropped;
    int wrong;
    int missing;
    int want;
    codewords = 0;
    decoded   = 0;
    released  = 0;
    dropped   = 0;
    wrong     = 0;
    missing   = 0;
    foreach (queued[i]) begin
      if (queued[i].status_seen < 0)
        missing++;
      else if (queued[i].status_seen == ST_OVERFLOW)
        dropped++;
      else if (queued[i].status_seen != queued[i].expect_status)
        wrong++;
      if (!queued[i].transmit || !queued[i].fec)
        continue;
      foreach (queued[i].cw_result[j]) begin
        codewords++;
        case (queued[i].cw_result[j])
          CW_CLEAN:   want = 3'b000;
          CW_CORRECT: want = 3'b100;
          default:    want = 3'b010;
        endcase
        if (j < queued[i].seen_flags.size() && queued[i].seen_flags[j] == 3'b001)
          released++;
        else if (j < queued[i].seen_flags.size() && queued[i].seen_flags[j] == want)
          decoded++;
      end
    end
    note($sformatf("%s: %0d grants, %0d of %0d codewords decoded, %0d released, %0d with lane status 4, %0d with another wrong status, %0d without trailer",
                   name, queued.size(), decoded, codewords, released, dropped, wrong, missing));
    if (!beyond && released > 0)
      fail($sformatf("%s: %0d of %0d codewords released inside the sustained limit", name, released, codewords));
    if (!beyond && decoded + released < codewords)
      fail($sformatf("%s: %0d of %0d codewords decoded", name, decoded, codewords));
    if (dropped > 0)
      fail($sformatf("%s: %0d bursts with lane status 4 with the MAC %s", name, dropped,
                     (mac_mode == 0) ? "always ready" : "at its least rate"));
    if (wrong + missing > 0)
      fail($sformatf("%s: %0d grants closed with a wrong lane status, %0d without trailer", name, wrong, missing));
    queued.delete();
  endfunction

  // Lane 0 receives one-word protected bursts without errors, whose codewords
  // do not count against the limit, each behind a 64-bit guard
  task automatic overload_clean_behind();
    int     preamble [2] = '{160, 80};
    int     count    [2] = '{4, 8};
    longint last;
    longint first_bit;
    burst   b;
    note("overload_clean_behind: lane 0 ends its codeword last, then sends clean one-word protected bursts");
    prof_program(0, DELIMITER[0], 0, 3, 1'b1);
    for (int k = 0; k < 2; k++) begin
      wait_frame();
      last = late_lane_ahead(29);
      for (int j = 0; j < count[k]; j++) begin
        first_bit = last + 65;
        b = case_burst(0, 0, first_bit, 1, preamble[k]);
        b.plan_errors.push_back(0);
        offer(b);
        queued.push_back(b);
        last = last_bit_of(b, first_bit);
      end
      wait_frame();
      wait_frame();
      drain(4000.0);
      queued_outcome($sformatf("overload_clean_behind: %0d bursts with %0d-bit preambles", count[k], preamble[k]),
                     1'b0);
    end
    check_counters();
  endtask

  // Lane 0 is granted to an ONU of a protected profile that sends nothing,
  // each grant arming as soon as the previous one has closed with status 1,
  // then to an unprotected ONU that sends eight words. A grant of window 0
  // closes 11 cycles after its arm cycle, the densest spacing of all.
  task automatic overload_silent_behind();
    int     window  [2] = '{1, 2};
    int     spacing [2] = '{18, 20};
    int     length  [2] = '{27, 29};
    int     count   [2] = '{4, 6};
    int     arm;
    int     grants;
    longint last;
    longint ends [4];
    burst   b;
    note("overload_silent_behind: lane 0 ends its codeword last, then closes silent protected grants");
    for (int k = 0; k < 2; k++) begin
      wait_frame();
      prof_program(2, DELIMITER[2], run_threshold[2], window[k], 1'b1);
      last = late_lane_ahead(length[k]);
      arm = int'(last / 16) + 4;
      for (int j = 0; j < count[k]; j++) begin
        b = case_burst(0, 2, longint'(arm + 1) * 16, 27, PREAMBLE_BITS);
        b.transmit = 1'b0;
        offer(b);
        queued.push_back(b);
        arm += spacing[k];
      end
      b = case_burst(0, 1, longint'(arm + 1) * 16, 8, PREAMBLE_BITS);
      offer(b);
      queued.push_back(b);
      wait_frame();
      wait_frame();
      drain(4000.0);
      queued_outcome($sformatf("overload_silent_behind: window %0d, %0d grants %0d cycles apart", window[k], count[k],
                               spacing[k]), 1'b0);
    end

    // Every lane behind its own codeword, window 0
    wait_frame();
    prof_program(2, DELIMITER[2], run_threshold[2], 0, 1'b1);
    lanes_ahead(29, ends);
    for (int p = 0; p < 4; p++) begin
      arm    = int'(ends[p] / 16) + 3;
      grants = 0;
      while (real'(arm - ends[p] / 16) * 1.6075 < BEHIND_NS) begin
        b = case_burst(p, 2, longint'(arm + 1) * 16, 27, PREAMBLE_BITS);
        b.transmit = 1'b0;
        offer(b);
        queued.push_back(b);
        arm += 11;
        grants++;
      end
      b = case_burst(p, 1, longint'(arm + 1) * 16, 8, PREAMBLE_BITS);
      offer(b);
      queued.push_back(b);
    end
    wait_frame();
    wait_frame();
    drain(4000.0);
    note($sformatf("overload_silent_behind: four lanes, lane 0's last codeword out %0.1f ns after its last bit",
                   late_wait_ns()));
    queued_outcome($sformatf("overload_silent_behind: four lanes, window 0, %0d grants 11 cycles apart on each", grants),
                   1'b0);
    prof_program(2, DELIMITER[2], run_threshold[2], run_window[2], run_fec[2]);
    check_counters();
  endtask

  // Lane 0 receives unprotected bursts of length 0 with 80-bit preambles, each
  // arming in the fourth cycle after the previous delimiter's last bit and
  // starting 64 to 80 line bits after it
  task automatic overload_empty_behind();
    int     count [2] = '{10, 16};
    int     highest;
    int     bursts;
    longint last;
    longint ends [4];
    longint first_bit;
    burst   b;
    note("overload_empty_behind: lane 0 ends its codeword last, then sends bursts of length 0");
    for (int k = 0; k < 2; k++) begin
      wait_frame();
      last = late_lane_ahead(29);
      for (int j = 0; j <= count[k]; j++) begin
        highest = (last % 16 == 15) ? 15 : int'(last % 16) + 1;
        first_bit = (last / 16 + 5) * 16 + rand_range(0, highest);
        b = case_burst(0, 1, first_bit, (j == count[k]) ? 8 : 0, 80);
        offer(b);
        queued.push_back(b);
        last = last_bit_of(b, first_bit);
      end
      wait_frame();
      wait_frame();
      drain(4000.0);
      queued_outcome($sformatf("overload_empty_behind: %0d bursts of length 0", count[k]), 1'b0);
    end

    // Every lane behind its own codeword, each preamble starting in its arm
    // cycle to give the shortest guard, 48 to 63 bits
    wait_frame();
    lanes_ahead(29, ends);
    for (int p = 0; p < 4; p++) begin
      last   = ends[p];
      bursts = 0;
      do begin
        first_bit = (last / 16 + 4) * 16;
        b = case_burst(p, 1, first_bit, (real'(first_bit / 16 - ends[p] / 16) * 1.6075 < BEHIND_NS) ? 0 : 8, 80, 0);
        offer(b);
        queued.push_back(b);
        last = last_bit_of(b, first_bit);
        bursts += (b.length == 0);
      end while (b.length == 0);
    end
    wait_frame();
    wait_frame();
    drain(4000.0);
    note($sformatf("overload_empty_behind: four lanes, lane 0's last codeword out %0.1f ns after its last bit",
                   late_wait_ns()));
    queued_outcome($sformatf("overload_empty_behind: four lanes, %0d bursts of length 0 on each", bursts), 1'b0);
    prof_program(0, DELIMITER[0], run_threshold[0], run_window[0], run_fec[0]);
    check_counters();
  endtask

  // Beyond the limit: every lane receives bursts back to back, each arming
  // six cycles after the previous one's last bit with an 80-bit preamble. Most
  // carry one short codeword, the rest up to 30 unprotected words. Codewords
  // may be released, but every word must be delivered.
  task automatic overload_back_to_back();
    int     errors [5] = '{1, 4, 10, 16, 20};
    longint first_bit;
    burst   b;
    note("overload_back_to_back: every lane back to back with one-codeword bursts beyond the sustained limit");
    change_frame_len(2000);
    wait_frame();
    for (int p = 0; p < 4; p++) begin
      first_bit = 81 * 16;
      while (first_bit < (frame_len_model - 70) * 16) begin
        if (rand_range(0, 99) < 85) begin
          b = case_burst(p, 0, first_bit, rand_range(1, 3), 80);
          b.plan_errors.push_back(errors[rand_range(0, 4)]);
          b.allow_release = 1'b1;
        end
        else
          b = case_burst(p, 1, first_bit, rand_range(0, 30), 80);
        offer(b);
        queued.push_back(b);
        first_bit = (last_bit_of(b, first_bit) / 16 + 7) * 16;
      end
    end
    wait_frame();
    wait_frame();
    drain(4000.0);
    queued_outcome("overload_back_to_back", 1'b1);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Pool filled by the last data words
  // ---------------------------------------------------------------------------
  // Lanes 0 to 2 receive three one-word protected bursts, then a full codeword
  // followed by one of 24 or 27 words. Lane 3 receives seven one-word bursts,
  // then one codeword of 24 words. Every codeword has 16 errors, so the
  // one-word codewords keep the solver about five runs behind and the full
  // codewords wait while the second ones arrive. Their last data words fill
  // the pool while every port's head waits for its result, and the words that
  // follow fit the open blocks or are parity words and trailers. No word for
  // the pool waits for a block, so no codeword may be released, although the
  // case is beyond the sustained limit.
  task automatic overload_pool_full();
    int     singles [4] = '{3, 3, 3, 7};
    int     length  [4] = '{51, 51, 54, 24};
    int     codewords;
    int     released;
    longint first_bit;
    burst   b;
    note("overload_pool_full: one-word bursts hold the solver back while long codewords fill the pool");
    wait_frame();
    for (int p = 0; p < 4; p++) begin
      first_bit = 81 * 16;
      for (int j = 0; j <= singles[p]; j++) begin
        b = case_burst(p, 0, first_bit, (j < singles[p]) ? 1 : length[p], 80);
        repeat (2)
          b.plan_errors.push_back(16);
        offer(b);
        queued.push_back(b);
        first_bit = (last_bit_of(b, first_bit) / 16 + 7) * 16;
      end
    end
    wait_frame();
    wait_frame();
    drain(4000.0);

    // Releases, counted before the verdict clears the list
    codewords = 0;
    released  = 0;
    foreach (queued[i])
      foreach (queued[i].seen_flags[j]) begin
        codewords++;
        if (queued[i].seen_flags[j] == 3'b001)
          released++;
      end
    if (released > 0)
      fail($sformatf("overload_pool_full: %0d of %0d codewords released while no word for the pool waited for a block",
                     released, codewords));
    queued_outcome("overload_pool_full", 1'b1);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Late grants behind a codeword that waits for the solver
  // ---------------------------------------------------------------------------
  // Every lane arms a burst of a full and a two-word codeword, each with 16
  // errors, in cycle 80, and the late lane in cycle 83, so that the late lane's
  // short codeword is solved last. A flooded lane then gets grants of the
  // unprotected ONU armed in consecutive cycles from 20 cycles into its own
  // burst. The lane closes each of them as late once the burst has ended, one
  // every 8 receive cycles, and then receives a burst of 16 words armed right
  // after the last of them. The MAC pauses for 40 cycles and is ready for the
  // next 69, its least rate, from the case's first allocation to its last
  // trailer. One such group a frame is far inside the sustained limit, so
  // every codeword must be decoded, none released and no word dropped.
  //
  // The group is repeated in six frames. Each frame moves the MAC's pauses by
  // 29 cycles against the group, because the outcome depends on where a pause
  // falls in the codeword's wait.
  localparam int FLOOD_CLOSE_CYCLES = 8;
  localparam int FLOOD_FRAMES       = 6;

  // Late grants that a flooded lane closed before its last codeword left, the
  // first in the third cycle after the burst's last bit
  function automatic int flood_closed(burst ahead, int count);
    longint last_cycle;
    real    out_ns;
    int     closed;
    last_cycle = (ahead.start_bit + ahead.total_bits - 1) / 16;
    out_ns = ahead.cw_out_ns[ahead.cw_out_ns.size() - 1];
    closed = 0;
    for (int j = 0; j < count; j++)
      if (out_ns < 0.0 || line_bit_ns(16 * (last_cycle + 3 + FLOOD_CLOSE_CYCLES * j)) < out_ns)
        closed++;
    return closed;
  endfunction

  task automatic late_flood(string name, int late, int count [4], int last_arm [4]);
    int     arm;
    int     cw;
    int     closed;
    int     closed_min;
    int     closed_max;
    real    wait_ns;
    real    wait_min;
    real    wait_max;
    int     first [$];
    longint ends [4];
    burst   ahead;
    burst   b;
    prof_program(0, DELIMITER[0], 0, 3, 1'b1);
    mac_pause_min = MAC_PAUSE_LONGEST;
    mac_pause_max = MAC_PAUSE_LONGEST;
    mac_mode = 4;
    for (int f = 0; f < FLOOD_FRAMES; f++) begin
      wait_frame();
      first.push_back(queued.size());
      lanes_ahead(29, ends, late, 83);
      for (int p = 0; p < 4; p++) begin
        if (count[p] == 0)
          continue;
        arm = ((p == late) ? 83 : 80) + 20;
        for (int j = 0; j < count[p]; j++) begin
          b = case_burst(p, 1, longint'(arm + j + 1) * 16, rand_range(1, 20), PREAMBLE_BITS);
          b.planned_late = 1'b1;
          offer(b);
          queued.push_back(b);
        end
        b = case_burst(p, 1, longint'(last_arm[p] + 1) * 16, 16, PREAMBLE_BITS);
        offer(b);
        queued.push_back(b);
      end
    end
    wait_frame();
    drain(4000.0);

    // Wait of each flooded lane's last codeword, and the late grants behind it
    for (int p = 0; p < 4; p++) begin
      if (count[p] == 0)
        continue;
      wait_min   = 1.0e9;
      wait_max   = 0.0;
      closed_min = count[p];
      closed_max = 0;
      foreach (first[f]) begin
        ahead   = queued[first[f] + p];
        cw      = ahead.cw_end_bit.size() - 1;
        wait_ns = ahead.cw_out_ns[cw] - line_bit_ns(ahead.cw_end_bit[cw]);
        closed  = flood_closed(ahead, count[p]);
        wait_min   = (wait_ns < wait_min) ? wait_ns : wait_min;
        wait_max   = (wait_ns > wait_max) ? wait_ns : wait_max;
        closed_min = (closed < closed_min) ? closed : closed_min;
        closed_max = (closed > closed_max) ? closed : closed_max;
      end
      note($sformatf("%s: lane %0d's last codeword out %0.1f to %0.1f ns after its last bit, %0d to %0d of its %0d late grants closed by then",
                     name, p, wait_min, wait_max, closed_min, closed_max, count[p]));
    end
    queued_outcome($sformatf("%s: %0d frames", name, FLOOD_FRAMES), 1'b0);
    mac_mode = 0;
    prof_program(0, DELIMITER[0], run_threshold[0], run_window[0], run_fec[0]);
    check_counters();
  endtask

  // Lane 2 alone is flooded with 22 late grants
  task automatic overload_late_flood();
    int count    [4] = '{0, 0, 22, 0};
    int last_arm [4] = '{0, 0, 426, 0};
    note("overload_late_flood: lane 2 ends its codeword last, then closes late grants, the MAC at its least rate");
    change_frame_len(3200);
    late_flood("overload_late_flood", 2, count, last_arm);
  endtask

  // Every lane is flooded behind its own codeword, which loads the pool too
  task automatic overload_late_flood_all();
    int count    [4] = '{20, 20, 23, 24};
    int last_arm [4] = '{410, 406, 431, 440};
    note("overload_late_flood_all: every lane closes late grants behind its codeword, the MAC at its least rate");
    late_flood("overload_late_flood_all", 0, count, last_arm);
  endtask

  // ---------------------------------------------------------------------------
  // MAC back-pressure in long stretches
  // ---------------------------------------------------------------------------
  task automatic test_stall();
    int arm;
    watchdog_ns = 70000.0;
    mac_mode = 2;
    bring_up(2000);
    for (int f = 0; f < 3; f++) begin
      wait_frame();
      for (int p = 0; p < 4; p++) begin
        arm = 100 + 120 * p;
        for (int k = 0; k < 3; k++) begin
          burst b;
          b = make_burst(p, (k + p) % 4, arm, rand_range(1, 30));
          b.plan_random_max = 12;
          b.allow_release = 1'b1;
          offer(b);
          arm += 560;
        end
      end
    end
    wait_frame();
    drain(12000.0);
    check_counters();
    stall_full();
    stall_trickle();
    stall_truncate();
  endtask

  // ---------------------------------------------------------------------------
  // Bursts cut in whole words by full receive FIFOs
  // ---------------------------------------------------------------------------
  // The first burst of every lane fills the stores while the MAC is held off
  // for 1.5 us. Lane 0's has 300 words and runs through the whole stall, so
  // its FIFO turns full and free again inside one burst. Lanes 1 to 3 each
  // take a second grant whose START entries wait for room, and whose burst
  // is still on the line when the MAC returns. Bursts of 10 to 100 words
  // follow back to back, on ports 2 and 3 every second one protected. A burst
  // that loses words must deliver its first words unchanged and in order.
  task automatic stall_truncate();
    int   stall_from   = 100;
    int   stall_cycles = 933;
    burst b;
    int   arm;
    int   length;
    int   role;
    int   seen;
    int   dropped;
    note("stall_truncate: four lanes, MAC held off for 1.5 us");
    mac_mode = 0;
    wait_frame();
    seen = finished.size();
    for (int p = 0; p < 4; p++) begin
      arm = 60;
      for (int k = 0; arm < 1900; k++) begin
        if (p >= 2 && k % 2 == 1)
          role = 0;
        else
          role = 1 + 2 * (k % 2);
        if (p == 0 && k == 0)
          length = 300;
        else if (k < 2)
          length = 100;
        else
          length = rand_range(10, 100);
        b = make_burst(p, role, arm, length);
        b.plan_random_max = 12;
        b.drop_whole   = 1'b1;
        b.may_overflow = 1'b1;
        b.may_late     = 1'b1;
        offer(b);
        if (k == 0 && p > 0)
          arm = stall_from + stall_cycles - 300 + 24 * p;
        else
          arm = next_arm(p, role, arm, length);
      end
    end
    wait_accepted(1000.0);
    wait_frame();
    wait_rx(stall_from);
    mac_mode = 3;
    wait_rx(stall_cycles);
    mac_mode = 0;
    wait_frame();
    drain(8000.0);

    dropped = 0;
    for (int i = seen; i < finished.size(); i++)
      if (finished[i].status_seen == ST_OVERFLOW)
        dropped++;
    if (dropped == 0)
      fail("stall_truncate: no burst lost words, the receive FIFOs never filled");
    note($sformatf("stall_truncate: %0d of %0d bursts cut", dropped, finished.size() - seen));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Short bursts back to back against a trickling MAC
  // ---------------------------------------------------------------------------
  // The MAC takes about one word in ten cycles, well below what the bursts
  // bring, so the lane FIFOs fill and drain a few entries at a time. Grants
  // that find their lane still writing START entries are late, and in the
  // second frame bursts of one or two words also lose payload entries.
  task automatic stall_trickle();
    burst b;
    int   late;
    int   whole;
    int   seen;
    mac_mode = 0;
    wait_frame();
    seen = finished.size();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 40; k++) begin
        b = make_burst(p, (p + k) % 4, 100 + 20 * k, 0);
        b.may_late = 1'b1;
        offer(b);
      end
    wait_accepted(1000.0);
    mac_mode = 1;
    mac_ready_pct = 10;
    wait_frame();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 45; k++) begin
        b = make_burst(p, 1 + 2 * (k % 2), 100 + 40 * k, (k + p) % 3);
        b.may_late = 1'b1;
        b.may_overflow = 1'b1;
        offer(b);
      end
    wait_frame();
    wait_frame();
    mac_mode = 0;
    drain(6000.0);
    late = 0;
    whole = 0;
    for (int i = seen; i < finished.size(); i++)
      if (finished[i].may_late)
        case (finished[i].status_seen)
          ST_LATE:     late++;
          ST_COMPLETE: whole++;
          default: ;
        endcase
    if (late == 0)
      fail("stall: no burst behind the trickling MAC was late, the lane FIFOs never filled");
    note($sformatf("stall: %0d bursts complete and %0d late behind the trickling MAC", whole, late));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // MAC held off for a frame: pool, overflow buffer and lane FIFOs fill
  // ---------------------------------------------------------------------------
  task automatic stall_full();
    burst first;
    burst filled;
    burst behind;
    burst b;
    int   arm;
    int   dropped;
    int   late;
    mac_mode = 0;
    wait_frame();

    // Port 3 fills 7 of the 30 blocks while every store has room, so its
    // burst must arrive whole. Ports 0 and 2 then bring 300 words against
    // the 127 left, and port 1 a run of empty bursts whose START and END
    // entries find its FIFO full.
    first = make_burst(3, 1, 100, 60);
    offer(first);
    b = make_burst(0, 1, 400, 150);
    b.may_overflow = 1'b1;
    offer(b);
    b = make_burst(2, 3, 400, 150);
    b.may_overflow = 1'b1;
    offer(b);
    arm = 1100;
    while (arm < 1900) begin
      b = make_burst(1, 1, arm, 0);
      b.may_late = 1'b1;
      offer(b);
      arm = next_arm(1, 1, arm, 0);
    end

    // Port 3 then loses words of a burst to the full FIFO, and an empty burst
    // right behind it must still close whole
    filled = make_burst(3, 1, 1000, 100);
    filled.may_overflow = 1'b1;
    offer(filled);
    behind = make_burst(3, 1, next_arm(3, 1, 1000, 100), 0);
    offer(behind);
    wait_accepted(1000.0);
    mac_mode = 3;
    wait_frame();
    wait_frame();
    mac_mode = 0;
    drain(12000.0);

    dropped = 0;
    late = 0;
    foreach (finished[i]) begin
      if (finished[i].may_overflow && finished[i].status_seen == ST_OVERFLOW)
        dropped++;
      if (finished[i].may_late && finished[i].status_seen == ST_LATE)
        late++;
    end
    if (first.status_seen != ST_COMPLETE)
      fail($sformatf("stall: first burst closed with lane status %0d", first.status_seen));
    if (filled.status_seen != ST_OVERFLOW)
      fail($sformatf("stall: port 3 burst into the full FIFO closed with lane status %0d", filled.status_seen));
    if (dropped == 0)
      fail("stall: no payload was dropped, the stores never filled");
    note($sformatf("stall: %0d bursts dropped payload, %0d empty bursts were late", dropped, late));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // One port's grant FIFO full while the others run
  // ---------------------------------------------------------------------------
  task automatic test_grantfull();
    int arm;
    watchdog_ns = 40000.0;
    mac_mode = 1;
    bring_up(2600);
    wait_frame();
    for (int k = 0; k < 68; k++)
      void'(offer_at(0, 1, 60 + 34 * k, 1));
    for (int f = 0; f < 3; f++) begin
      for (int p = 1; p < 4; p++) begin
        arm = 90 + 30 * p;
        for (int k = 0; k < 5; k++)
          arm = offer_at(p, (k + p) % 4, arm, rand_range(2, 30), 8);
      end
      wait_frame();
    end
    drain(10000.0);
    if (!r6_seen)
      fail("grantfull: no allocation of another port was taken while port 0 was full");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Profile rewrite in mid-traffic, register write against counter update
  // ---------------------------------------------------------------------------
  task automatic test_profile();
    int   arm;
    int   onu_y;
    int   eqd_y;
    burst b;
    logic [63:0] value;
    watchdog_ns = 40000.0;
    mac_mode = 1;
    bring_up(2000);
    onu_y = onu_of[1][0];
    wait_frame();

    // Grants under the old profile 2, and a run of short bursts for one ONU
    arm = 100;
    for (int k = 0; k < 6; k++)
      arm = offer_at(0, 2, arm, rand_range(10, 40), 10);
    arm = 100;
    for (int k = 0; k < 16; k++)
      arm = offer_at(1, 0, arm, 3, 8);
    for (int p = 2; p < 4; p++) begin
      arm = 150;
      for (int k = 0; k < 4; k++)
        arm = offer_at(p, k % 3, arm, rand_range(5, 30), 8);
    end
    wait_frame();
    wait_accepted(500.0);
    fork
      begin
        wait_rx(600);
        prof_program(2, DELIMITER_SPARE, 4, 4, 1'b0);
        prof_program(3, ~DELIMITER[3], 2, 4, 1'b1);
      end
      begin
        for (int k = 0; k < 40; k++) begin
          eqd_y = 10 + (k % 7);
          ctx_program(1, onu_y, eqd_y, 0);
          if (k % 5 == 0)
            ctx_fetch(1, onu_y, value);
        end
      end
    join
    eqd_of[1][0] = eqd_y;

    // New grants see the new profiles
    arm = 100;
    for (int k = 0; k < 5; k++)
      arm = offer_at(0, 2, arm, rand_range(1, 40));
    for (int p = 1; p < 4; p++) begin
      arm = 120;
      for (int k = 0; k < 4; k++)
        arm = offer_at(p, 3 - (k % 2), arm, rand_range(1, 30), 6);
    end
    wait_frame();
    drain(10000.0);
    check_counters();
    write_against_update();
  endtask

  // ---------------------------------------------------------------------------
  // Delay writes of one ONU against its counter updates, cycle by cycle
  // ---------------------------------------------------------------------------
  // The MAC is held off while empty bursts of the ONU queue up. Each step
  // moves one trailer out, which lets the next trailer in and so releases one
  // counter update, and a context write is issued 0 to 27 clk_core cycles
  // before that. Two batches of 15 bursts stay inside the stores, but a
  // START that finds the lane's FIFO full would still make a grant late.
  task automatic write_against_update();
    int          onu;
    int          arm;
    burst        b;
    onu = onu_of[1][1];
    mac_mode = 0;
    wait_frame();
    reg_write(REG_CTX_ADDR, {22'h0, 2'd1, 8'(onu)});
    for (int batch = 0; batch < 2; batch++) begin
      arm = 100;
      for (int k = 0; k < 15; k++) begin
        b = make_burst(1, 1, arm, 0);
        b.may_late = 1'b1;
        offer(b);
        arm = next_arm(1, 1, arm, 0);
      end
      wait_accepted(1000.0);
      mac_mode = 3;
      wait_frame();
      wait_rx(arm + 100);
      for (int step = 0; step < 14; step++)
        write_at_update(onu, 14 * batch + step);
    end
    mac_mode = 0;
    drain(4000.0);
    check_counters();
  endtask

  task automatic write_at_update(int onu, int delay);
    int          eqd;
    logic [31:0] rdata;
    bit          error;
    mac_until_trailer(1);
    eqd = 50 + delay;
    reg_write(REG_CTX_CFG, {13'h0, 2'd1, 17'(eqd)});
    fork
      ahb_transfer(1'b1, REG_CTX_CMD, 32'd2, 3'b010, rdata, error);
      begin
        repeat (delay)
          @(posedge clk_core);
        #0.1;
        mac_pulses = 1;
      end
    join
    if (error)
      fail($sformatf("context write port 1 onu %0d against an update: ERROR", onu));
    ctx_eqd[1][onu] = eqd;
    eqd_of[1][1]    = eqd;
    repeat (3)
      @(posedge clk_core);
  endtask

  // Single MAC cycles until a trailer of the port waits at the output
  task automatic mac_until_trailer(int port);
    real deadline;
    deadline = $realtime + 500.0;
    @(posedge clk_core);
    #0.1;
    while (!(mac_valid && mac_sideband[23:22] == 2'd2 && mac_sideband[21:20] == 2'(port)) && $realtime < deadline) begin
      mac_pulses = 1;
      repeat (3)
        @(posedge clk_core);
      #0.1;
    end
    if (!(mac_valid && mac_sideband[23:22] == 2'd2 && mac_sideband[21:20] == 2'(port)))
      fail($sformatf("no trailer of port %0d at the MAC output", port));
  endtask

  // ---------------------------------------------------------------------------
  // Late grants, arm times past the frame end, disabled lane, lost bursts
  // ---------------------------------------------------------------------------
  task automatic test_frames();
    burst b;
    int   arm;
    real  deadline;
    watchdog_ns = 60000.0;
    mac_mode = 1;
    bring_up(2000);
    wait_frame();

    // Port 0: grant inside a running burst, then a burst at the last timer value
    void'(offer_at(0, 1, 100, 50));
    b = make_burst(0, 0, 150, 10);
    b.planned_late = 1'b1;
    offer(b);
    void'(offer_at(0, 0, 400, 10, 8));
    void'(offer_at(0, 1, 1999, 2));

    // Port 1: burst across the frame start, the next grant found a frame late
    void'(offer_at(1, 1, 1700, 80));
    b = make_burst(1, 0, 1760, 5);
    b.planned_late = 1'b1;
    offer(b);

    // Port 2: arm time past the frame end
    void'(offer_at(2, 0, 300, 5, 4));
    b = make_burst(2, 0, 0, 6);
    b.start_time = 1999;
    b.plan_random_max = 4;
    offer(b);

    // Port 3: arm time exactly at the frame length
    void'(offer_at(3, 2, 500, 20, 16));
    b = make_burst(3, 1, 0, 4);
    b.start_time = 2000 - ctx_eqd[3][b.onu];
    offer(b);
    wait_frame();

    // Next frame: recovery, lost bursts and threshold, and an allocation taken
    // with the frame start, which belongs to the frame after
    void'(offer_at(0, 0, 100, 12, 4));
    b = make_burst(0, 0, 1500, 7);
    b.at_frame_start = 1'b1;
    b.plan_random_max = 5;
    offer(b);
    arm = offer_at(1, 3, 200, 8);
    b = make_burst(1, 0, arm, 8);
    b.delimiter_errors = run_threshold[0] + 1;
    offer(b);
    arm = next_arm(1, 0, arm, 8);
    b = make_burst(1, 0, arm, 8);
    b.delimiter_errors = run_threshold[0];
    offer(b);
    arm = offer_at(2, 2, 300, 10, 3);
    b = make_burst(2, 0, 800, 4);
    b.transmit = 1'b0;
    offer(b);
    void'(offer_at(3, 0, 150, 6, 2));
    wait_frame();

    // Disabled lane 3: grants answered at once
    wait_rx(400);
    reg_write(REG_CTRL, 32'h7);
    lane_enable_model[3] = 1'b0;
    wait_rx(20);
    for (int k = 0; k < 3; k++)
      void'(offer_at(3, k, 300 + 100 * k, 5));
    void'(offer_at(2, 0, 300, 5, 2));
    wait_accepted(500.0);
    deadline = $realtime + 1000.0;
    while (expect_q[3].size() > 0 && $realtime < deadline)
      @(posedge clk_core);
    if (expect_q[3].size() > 0)
      fail("frames: grants of the disabled lane were not answered at once");
    reg_write(REG_CTRL, 32'hF);
    lane_enable_model[3] = 1'b1;
    wait_rx(20);
    void'(offer_at(3, 0, 1200, 5, 2));
    wait_frame();
    wait_frame();
    drain(8000.0);

    // Lanes 0 to 2 disabled with no grant pending, lane 3 enabled
    reg_write(REG_CTRL, 32'h8);
    for (int p = 0; p < 3; p++)
      lane_enable_model[p] = 1'b0;
    wait_rx(20);
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < 2; k++)
        void'(offer_at(p, k + p % 2, 300 + 200 * k, 4));
    wait_accepted(500.0);
    deadline = $realtime + 1000.0;
    while (expect_q[0].size() + expect_q[1].size() + expect_q[2].size() > 0 && $realtime < deadline)
      @(posedge clk_core);
    if (expect_q[0].size() + expect_q[1].size() + expect_q[2].size() > 0)
      fail("frames: grants of the disabled lanes 0 to 2 were not answered at once");
    reg_write(REG_CTRL, 32'hF);
    for (int p = 0; p < 3; p++)
      lane_enable_model[p] = 1'b1;
    drain(2000.0);
    check_counters();
    frames_alias();
    frames_three_starts();
  endtask

  // ---------------------------------------------------------------------------
  // Grants that reach their lane two or more frames late
  // ---------------------------------------------------------------------------
  // Frames of 600 receive cycles keep both cases short. In the first, a burst
  // of four frames keeps lane 0 busy, and the grant behind it comes from the
  // burst's own frame. In the second, lane 2 is held for three frames by
  // START entries that wait for room while the MAC is off. Either late grant
  // must close at once with status 2, and a grant four frames later, with the
  // same frame tag and its burst at the same arm time, must receive it.
  task automatic frames_alias();
    burst long_burst;
    burst behind;
    burst ahead;
    burst held;
    burst stale;
    burst later;
    burst b;
    mac_mode = 0;
    change_frame_len(600);

    note("frames_alias: lane 0 busy with a burst of 620 words for four frame starts");
    wait_frame();
    long_burst = make_burst(0, 1, 100, 620);
    offer(long_burst);
    behind = make_burst(0, 1, 450, 4);
    behind.planned_late = 1'b1;
    offer(behind);
    repeat (4)
      wait_frame();
    ahead = make_burst(0, 1, 450, 4);
    offer(ahead);
    wait_frame();
    wait_frame();
    drain(4000.0);
    note($sformatf("frames_alias: lane 0 late grant status %0d, grant four frames on status %0d",
                   behind.status_seen, ahead.status_seen));

    note("frames_alias: lane 2 held by START entries while the MAC is off for three frames");
    wait_frame();
    for (int p = 0; p < 4; p++) begin
      b = make_burst(p, 1, 50, 100);
      b.may_overflow = 1'b1;
      b.may_late     = 1'b1;
      offer(b);
    end
    wait_accepted(500.0);
    mac_mode = 3;
    wait_frame();
    held = make_burst(2, 1, 100, 20);
    held.may_overflow = 1'b1;
    held.may_late     = 1'b1;
    offer(held);
    stale = make_burst(2, 1, 400, 4);
    stale.planned_late = 1'b1;
    offer(stale);
    repeat (3)
      wait_frame();
    wait_rx(50);
    mac_mode = 0;
    wait_frame();
    later = make_burst(2, 1, 400, 4);
    offer(later);
    wait_frame();
    wait_frame();
    drain(4000.0);
    note($sformatf("frames_alias: lane 2 held grant status %0d, late grant status %0d, grant four frames on status %0d",
                   held.status_seen, stale.status_seen, later.status_seen));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Grant that waits through three frame starts behind a burst
  // ---------------------------------------------------------------------------
  // Frames of 80 receive cycles. Lane 1 receives a burst of 34 words from
  // cycle 41 of frame k into frame k+2, and grant B of frame k waits behind
  // it through the frame starts of k, k+1 and k+2. Its tag then reads two
  // frames ahead, so B must be closed at once as late, before the next frame
  // start. A grant of frame k+2 behind it and one of frame k+4, with B's tag
  // and arm time, must receive their bursts.
  task automatic frames_three_starts();
    burst long_burst;
    burst waiting;
    burst following;
    burst same_tag;
    bit   closed;
    mac_mode = 0;
    change_frame_len(80);

    note("frames_three_starts: lane 1 busy with a burst of 34 words through two frame starts");
    wait_frame();
    long_burst = make_burst(1, 1, 41, 34);
    long_burst.offset = 0;
    offer(long_burst);
    waiting = make_burst(1, 1, 50, 2);
    waiting.planned_late = 1'b1;
    offer(waiting);
    wait_frame();
    wait_frame();
    following = make_burst(1, 1, 50, 2);
    offer(following);
    wait_frame();
    wait_frame();
    closed = 1'b0;
    foreach (finished[i])
      if (finished[i] == waiting)
        closed = 1'b1;
    if (!closed)
      fail("frames_three_starts: grant that waited through three frame starts still open at the next frame start");
    same_tag = make_burst(1, 1, 50, 2);
    offer(same_tag);
    wait_frame();
    wait_frame();
    drain(2000.0);
    if (same_tag.frame_tag != waiting.frame_tag)
      fail($sformatf("frames_three_starts: bench tags %0d and %0d differ", waiting.frame_tag, same_tag.frame_tag));
    note($sformatf("frames_three_starts: waiting grant status %0d, next grant status %0d, same tag four frames on status %0d",
                   waiting.status_seen, following.status_seen, same_tag.status_seen));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Plain traffic for one frame on every port
  // ---------------------------------------------------------------------------
  task automatic offer_frame(int first_arm, int last_arm);
    int arm;
    for (int p = 0; p < 4; p++) begin
      arm = first_arm + 20 * p;
      while (arm + cycles_of(p, 0, 40) < last_arm)
        arm = offer_at(p, rand_range(0, 3), arm, rand_range(1, 40), 10);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_rst_core();
    burst        held;
    logic [31:0] rdata;
    bit          error;
    watchdog_ns = 40000.0;
    mac_mode = 1;
    bring_up(2000);
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    wait_rx(700);

    // Reset with an allocation held on the bus
    frames_on = 1'b0;
    @(posedge clk_core);
    #0.1;
    rst_core_n <= 1'b0;
    model_core_reset();
    held = make_burst(2, 0, 1500, 3);
    held.transmit = 1'b0;
    offer(held);
    repeat (3)
      @(posedge clk_fab);
    reg_expect(REG_ID, ID_VALUE);
    expect_error(1'b0, REG_FRAME_LEN);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    #20;

    // Release with a core access in the first fabric cycle
    @(posedge clk_fab);
    #0.1;
    rst_core_n <= 1'b1;
    ahb_transfer(1'b0, REG_FRAME_LEN, 32'h0, 3'b010, rdata, error);
    if (!error && rdata[16:0] != 17'(FRAME_LEN_RESET))
      fail($sformatf("FRAME_LEN right after the core reset reads %h with OKAY", rdata));
    wait_ready(4'hF, 2000.0);
    wait_accepted(200.0);
    if (held.expect_status != ST_NO_DELIM || held.fec || held.arm_time != 1500 || held.frame_tag != 1)
      fail("rst_core: held allocation not taken against the reset context and profile");

    configure(2000);
    start_frames(2000);
    wait_frame();
    offer_frame(100, 1400);
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    drain(8000.0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Receive reset alone, after an odd number of frame starts
  // ---------------------------------------------------------------------------
  task automatic test_rst_rx();
    burst        held;
    logic [31:0] value;
    watchdog_ns = 60000.0;
    mac_mode = 1;
    bring_up(2000);
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    if (frame_count % 2 != 1)
      fail("bench: receive reset not after an odd number of frame starts");
    wait_rx(700);

    frames_on = 1'b0;
    @(posedge clk_rx);
    #0.1;
    rst_rx_n <= 1'b0;
    model_rx_reset();
    held = make_burst(1, 0, 300, 12);
    held.plan_random_max = 6;
    offer(held);
    repeat (8)
      @(posedge clk_fab);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    #20;
    @(posedge clk_rx);
    #0.1;
    rst_rx_n <= 1'b1;
    wait_ready(4'hF, 2000.0);
    wait_accepted(200.0);
    start_frames(2000);
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    wait_frame();
    offer_frame(600, 1900);
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    drain(8000.0);
    check_counters();
    rx_reset_stalled();
    controllers_on_entry();
  endtask

  // ---------------------------------------------------------------------------
  // Receive reset while the MAC holds the stores full
  // ---------------------------------------------------------------------------
  // Ports 0 and 2 bring more words than the pool and the overflow buffer hold
  // while the MAC takes nothing, so their bursts wait in the core across the
  // whole reset. Both must close with status 5, and the bursts after the
  // reset must keep their own headers and words.
  task automatic rx_reset_stalled();
    burst stalled [$];
    burst b;
    wait_frame();
    b = make_burst(3, 1, 100, 60);
    b.may_overflow = 1'b1;
    stalled.push_back(b);
    b = make_burst(0, 1, 300, 150);
    b.may_overflow = 1'b1;
    stalled.push_back(b);
    b = make_burst(2, 0, 300, 150);
    b.plan_random_max = 8;
    stalled.push_back(b);
    foreach (stalled[i])
      offer(stalled[i]);
    wait_accepted(1000.0);
    mac_mode = 3;
    wait_frame();
    wait_rx(1000);

    frames_on = 1'b0;
    @(posedge clk_rx);
    #0.1;
    rst_rx_n <= 1'b0;
    model_rx_reset();
    note("rst_rx_n low with the MAC held and ports 0 and 2 waiting on full stores");
    repeat (8)
      @(posedge clk_fab);
    #20;
    @(posedge clk_rx);
    #0.1;
    rst_rx_n <= 1'b1;
    note("rst_rx_n released");
    wait_ready(4'hF, 2000.0);
    start_frames(2000);
    wait_frame();
    mac_mode = 1;
    note("MAC released");
    offer_frame(100, 1900);
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    drain(8000.0);
    for (int i = 1; i < 3; i++)
      if (stalled[i].status_seen != ST_CUT)
        fail($sformatf("rst_rx: burst alloc %0d held in the core at the reset closed with lane status %0d, expected %0d",
                       stalled[i].alloc_id, stalled[i].status_seen, ST_CUT));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Clock controllers on the way into test
  // ---------------------------------------------------------------------------
  // The arming scan_clk pulse after test_mode rises must reach no register, so
  // an allocation put to the stopped core must not transfer on it. With
  // rst_rx_n low at entry, clk_rx must not bring the receive side up while
  // controller B is not programmed, so capture pulses on clk_core must leave
  // bwmap_ready at 0. No shift pulse is given, because the RTL has no chains
  // and a shift would clock the receive side.
  function automatic logic [126:0] port_outputs();
    return {bwmap_ready, mac_valid, mac_data, mac_sideband, ahb_hreadyout, ahb_hresp, ahb_hrdata};
  endfunction

  task automatic enter_test();
    @(negedge scan_clk);
    scan_gate = 1'b0;

    // Raised away from rising edges, so that no scan flop of the netlist
    // takes a functional edge with scan_en high
    do begin
      @(negedge clk_core);
      #0.05;
    end while ($realtime - rx_rise_ns > 1.3 || $realtime - fab_rise_ns > 2.2);
    scan_en = 1'b1;
    #0.05;
    test_mode = 1'b1;
    #10;
  endtask

  task automatic scan_pulse();
    @(negedge scan_clk);
    scan_gate = 1'b1;
    @(negedge scan_clk);
    scan_gate = 1'b0;
  endtask

  // Leaves with every reset asserted, once the functional clocks pass again
  task automatic leave_test();
    test_pulse_core   = 1'b0;
    test_pulse_double = 1'b0;
    #20;
    scan_en = 1'b0;
    #5;
    test_mode = 1'b0;
    repeat (4)
      @(posedge clk_core);
    #0.1;
    rst_core_n <= 1'b0;
    rst_rx_n   <= 1'b0;
    rst_fab_n  <= 1'b0;
    model_core_reset();
    model_rx_reset();
  endtask

  task automatic controllers_on_entry();
    logic [126:0] held;
    frames_on = 1'b0;
    repeat (20)
      @(posedge clk_core);
    wait_ready(4'hF, 500.0);
    tester_owns = 1'b1;
    @(posedge clk_core);

    // Arming pulse with an allocation waiting
    enter_test();
    held = port_outputs();
    bwmap_valid <= 1'b1;
    bwmap_port  <= 2'd0;
    bwmap_onu   <= 8'(onu_of[0][0]);
    bwmap_alloc <= {20'd0, 14'(alloc_base), 13'd4, 17'd500};
    #2;
    scan_pulse();
    #2;
    if (port_outputs() !== held)
      fail($sformatf("test entry: outputs moved on the arming scan_clk pulse, bwmap_ready %b, was %b",
                     bwmap_ready, held[126:123]));
    bwmap_valid <= 1'b0;
    leave_test();
    note("test entry with an allocation waiting: no transfer on the arming pulse");

    // Capture on clk_core with the receive side in reset
    #20;
    @(posedge clk_fab);
    #0.1;
    rst_fab_n <= 1'b1;
    @(posedge clk_core);
    #0.1;
    rst_core_n <= 1'b1;
    repeat (400)
      @(posedge clk_core);
    enter_test();
    scan_pulse();
    test_pulse_core   = 1'b1;
    test_pulse_double = 1'b1;
    #20;
    repeat (2) begin
      scan_en = 1'b0;
      #20;
      scan_en = 1'b1;
      #10;
    end
    if (bwmap_ready !== 4'h0)
      fail($sformatf("test entry: bwmap_ready %b after clk_core capture with rst_rx_n low", bwmap_ready));
    leave_test();
    note("clk_core capture with rst_rx_n low: receive side stayed down");

    @(negedge scan_clk);
    scan_gate   = 1'b1;
    tester_owns = 1'b0;
    bring_up(2000);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_rst_fab();
    logic [31:0] rdata;
    bit          error;
    watchdog_ns = 40000.0;
    mac_mode = 1;
    bring_up(2000);
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    offer_frame(100, 1900);
    wait_rx(500);

    // Reset while grants wait in the FIFOs
    wait_accepted(500.0);
    fab_reset_begin();
    fab_access_in_reset(1'b1, REG_CTRL);
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'b010, rdata, error);
    if (error || rdata != ID_VALUE)
      fail($sformatf("ID in the first cycle after the fabric reset: %h, ERROR %0d", rdata, error));
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_FRAME_LEN, FRAME_LEN_RESET);
    reg_expect(REG_PROF_CFG, 32'h0);
    reg_write(REG_CTRL, 32'hF);
    foreach (lane_enable_model[p])
      lane_enable_model[p] = 1'b1;
    fab_reset_end();
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    drain(8000.0);
    check_counters();

    // Second reset, a write in the first cycle
    fab_reset_begin();
    fab_access_in_reset(1'b0, REG_ID);
    ahb_transfer(1'b1, REG_CTRL, 32'hF, 3'b010, rdata, error);
    if (error)
      fail("CTRL write in the first cycle after the fabric reset: ERROR");
    foreach (lane_enable_model[p])
      lane_enable_model[p] = 1'b1;
    reg_expect(REG_CTRL, 32'hF);
    fab_reset_end();
    wait_frame();
    offer_frame(100, 1900);
    wait_frame();
    drain(8000.0);
    check_counters();
  endtask

  // An access in the first edge after rst_fab_n rises, still inside the reset synchronizer
  task automatic fab_access_in_reset(bit write, logic [11:0] address);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(write, address, 32'hF, 3'b010, rdata, error);
    if (error || rdata != 32'h0)
      fail($sformatf("access to %h inside the fabric reset: read data %h, ERROR %0d, expected an ignored OKAY",
                     address, rdata, error));
  endtask

  // Asserts rst_fab_n and releases it at a fabric edge, leaving the first cycle to the caller
  task automatic fab_reset_begin();
    for (int p = 0; p < 4; p++)
      foreach (expect_q[p][i])
        expect_q[p][i].may_disable = 1'b1;
    bwmap_hold = 1'b1;
    stat_window = 1'b1;
    @(posedge clk_fab);
    #0.1;
    rst_fab_n <= 1'b0;
    foreach (lane_enable_model[p])
      lane_enable_model[p] = 1'b0;
    model_profiles_zero();
    model_stats_zero();
    frame_len_model = FRAME_LEN_RESET;
    repeat (12)
      @(posedge clk_fab);
    #0.1;
    rst_fab_n <= 1'b1;
  endtask

  task automatic fab_reset_end();
    reg_write(REG_FRAME_LEN, 32'd2000);
    frame_len_model = 2000;
    for (int e = 0; e < 4; e++)
      prof_program(e, DELIMITER[e], run_threshold[e], run_window[e], run_fec[e]);
    #200;
    stat_window = 1'b0;
    for (int p = 0; p < 4; p++)
      foreach (expect_q[p][i])
        expect_q[p][i].may_disable = 1'b1;
    bwmap_hold = 1'b0;
  endtask

endmodule
