// -----------------------------------------------------------------------------
// bmrx_reset_tb.sv  Resets against skewed reset loads, netlist level
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module bmrx_reset_tb;

  int rx_trials   = 48;
  int core_trials = 32;
  localparam int   FRAME_LEN_RST = 77760;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_FRAME_LEN = 12'h00C;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_rx     = 1'b0;
  logic clk_fab    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n   = 1'b0;
  logic rst_fab_n  = 1'b0;

  initial begin
    #0.25;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    #0.4;
    forever #0.80375 clk_rx = ~clk_rx;
  end

  initial begin
    #0.7;
    forever #1.25 clk_fab = ~clk_fab;
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic        mac_valid;
  logic        mac_ready = 1'b1;
  logic [63:0] mac_data;
  logic [23:0] mac_sideband;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [3:0]  bwmap_ready;
  logic [15:0] scan_out;
  logic [3:0]  rxf_push = '0;
  logic [71:0] rxf_wdata = '0;
  logic [3:0]  rxf_full;

  bmrx dut (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .clk_fab           (clk_fab),
    .scan_clk          (1'b0),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .rst_fab_n         (rst_fab_n),
    .lane0_samples     (32'd0),
    .lane1_samples     (32'd0),
    .lane2_samples     (32'd0),
    .lane3_samples     (32'd0),
    .bwmap_valid       (1'b0),
    .bwmap_ready       (bwmap_ready),
    .bwmap_port        (2'd0),
    .bwmap_onu         (8'd0),
    .bwmap_alloc       (64'd0),
    .bwmap_frame_start (1'b0),
    .mac_valid         (mac_valid),
    .mac_ready         (mac_ready),
    .mac_data          (mac_data),
    .mac_sideband      (mac_sideband),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .test_mode         (1'b0),
    .test_pulse_core   (1'b0),
    .test_pulse_rx     (1'b0),
    .test_pulse_double (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .sim_rxf_push      (rxf_push),
    .sim_rxf_wdata     (rxf_wdata),
    .sim_rxf_full      (rxf_full)
  );

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %t: %s", $realtime, text);
  endtask

  // ---------------------------------------------------------------------------
  // Receive FIFO writers in place of the lanes
  // ---------------------------------------------------------------------------
  // Each writer sends the entries that a lane writes: four START entries with
  // grant word 0, four DATA entries per word and one END entry. Bursts are one
  // to three words long, so that START entries are frequent.
  bit   traffic_on = 1'b0;
  int   bursts_sent [4];
  event last_start [4];

  for (genvar p = 0; p < 4; p++) begin : g_writer
    logic [17:0] queue [$];
    int          settle;
    int          starts;

    always @(posedge clk_rx) begin
      logic [63:0] word;
      int          length;
      #0.1;
      rxf_push[p] = 1'b0;
      if (!rst_rx_n) begin
        queue.delete();
        settle = 8;
        starts = 0;
      end else if (settle > 0) begin
        settle--;
      end else begin
        if (queue.size() == 0 && traffic_on && $urandom_range(0, 3) == 0) begin
          length = $urandom_range(1, 3);
          word = {9'd0, 1'b0, 14'($urandom), 8'($urandom), 13'(length), 2'd1, 17'($urandom)};
          for (int i = 0; i < 4; i++)
            queue.push_back({2'd1, word[63 - 16 * i -: 16]});
          for (int w = 0; w < length; w++) begin
            word = {$urandom, $urandom};
            for (int i = 0; i < 4; i++)
              queue.push_back({2'd0, word[63 - 16 * i -: 16]});
          end
          queue.push_back({2'd2, 16'd0});
          bursts_sent[p]++;
        end
        if (queue.size() > 0 && !rxf_full[p]) begin
          rxf_push[p] = 1'b1;
          rxf_wdata[18 * p +: 18] = queue.pop_front();
          starts = (rxf_wdata[18 * p + 16 +: 2] == 2'd1) ? starts + 1 : 0;
          if (starts == 4)
            -> last_start[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MAC monitor
  // ---------------------------------------------------------------------------
  bit       open_burst [4];
  bit [7:0] open_onu [4];
  int       headers = 0;
  int       trailers = 0;
  int       cut_trailers = 0;

  always @(posedge clk_core) begin
    logic [1:0] kind;
    logic [1:0] port;
    logic [7:0] onu;
    if (!rst_core_n) begin
      foreach (open_burst[p])
        open_burst[p] = 1'b0;
    end else if (mac_valid && mac_ready) begin
      kind = mac_sideband[23:22];
      port = mac_sideband[21:20];
      onu  = mac_sideband[19:12];
      case (kind)
        2'd0: begin
          headers++;
          if (open_burst[port])
            fail($sformatf("port %0d: header of ONU %0d while the burst of ONU %0d has no trailer",
                           port, onu, open_onu[port]));
          open_burst[port] = 1'b1;
          open_onu[port]   = onu;
        end
        2'd1: begin
          if (!open_burst[port])
            fail($sformatf("port %0d: payload word without a header", port));
        end
        2'd2: begin
          trailers++;
          if (mac_data[50:48] == 3'd5)
            cut_trailers++;
          if (!open_burst[port])
            fail($sformatf("port %0d: trailer of ONU %0d without a header", port, onu));
          else if (onu != open_onu[port])
            fail($sformatf("port %0d: trailer of ONU %0d closes the burst of ONU %0d", port, onu, open_onu[port]));
          open_burst[port] = 1'b0;
        end
        default: fail($sformatf("word of type 3 on port %0d", port));
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master and response monitor
  // ---------------------------------------------------------------------------
  bit error_first = 1'b0;

  always @(posedge clk_fab) begin
    if (rst_fab_n) begin
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail("AHB: the first cycle of an ERROR response is not followed by its second cycle");
      if (!error_first && ahb_hresp && ahb_hreadyout)
        fail("AHB: ERROR response without its first cycle");
      error_first = ahb_hresp && !ahb_hreadyout;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input int reset_after = -1,
                            input real reset_phase = 0.0);
    int cycles;
    @(posedge clk_fab);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(posedge clk_fab);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    fork
      if (reset_after >= 0) begin
        repeat (reset_after)
          @(posedge clk_fab);
        #(2.5 - reset_phase);
        rst_core_n = 1'b0;
      end
    join_none
    do begin
      @(posedge clk_fab);
      cycles++;
    end while (!ahb_hreadyout && cycles < 400);
    if (cycles >= 400)
      fail($sformatf("AHB: access to 0x%03h not finished in 400 cycles", address));
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic wait_core_up();
    logic [31:0] value;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      ahb_access(1'b0, REG_STATUS, 32'd0, value, error);
      polls++;
    end while (!value[0] && polls < 200);
    if (!value[0])
      fail("STATUS bit 0 stays 0 after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  real phase;

  initial begin
    logic [31:0] value;
    logic [31:0] written;
    bit          error;
    int          okay_runs;
    int          error_runs;

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("rx_trials=%d", rx_trials));
    void'($value$plusargs("core_trials=%d", core_trials));
    #50;
    rst_fab_n  = 1'b1;
    rst_core_n = 1'b1;
    rst_rx_n   = 1'b1;
    wait_core_up();
    #300;

    // Receive resets in mid-traffic, each just before a clk_core edge. Every
    // other trial is timed from the write of a burst's last START entry, so
    // that the reset often meets the pop that completes the header.
    traffic_on = 1'b1;
    for (int trial = 0; trial < rx_trials; trial++) begin
      repeat ($urandom_range(60, 160))
        @(posedge clk_core);
      if (trial % 2 == 0) begin
        @(last_start[(trial / 2) % 4]);
        repeat (2 + (trial / 8) % 5)
          @(posedge clk_core);
      end
      phase = 0.02 + 0.96 * ((trial * 0.6180339887) - $floor(trial * 0.6180339887));
      #(1.0 - phase);
      rst_rx_n = 1'b0;
      #($urandom_range(10, 40));
      rst_rx_n = 1'b1;
      if (trial % 8 == 7)
        $display("info %t: %0d receive resets, %0d errors", $realtime, trial + 1, errors);
      $fflush();
    end
    traffic_on = 1'b0;
    #1000;
    foreach (open_burst[p])
      if (open_burst[p])
        fail($sformatf("port %0d: header of ONU %0d has no trailer at the end", p, open_onu[p]));
    $display("FIGURE reset_rx_trials %0d", rx_trials);
    $display("FIGURE reset_bursts_written %0d", bursts_sent[0] + bursts_sent[1] + bursts_sent[2] + bursts_sent[3]);
    $display("FIGURE reset_headers %0d", headers);
    $display("FIGURE reset_trailers %0d", trailers);
    $display("FIGURE reset_cut_trailers %0d", cut_trailers);

    // Core resets during core-side register reads, just before a clk_fab edge
    okay_runs  = 0;
    error_runs = 0;
    for (int trial = 0; trial < core_trials; trial++) begin
      written = 17'(1000 + 37 * trial);
      ahb_access(1'b1, REG_FRAME_LEN, written, value, error);
      if (error)
        fail("AHB: FRAME_LEN write refused with the core up");
      phase = 0.02 + 0.96 * ((trial * 0.6180339887) - $floor(trial * 0.6180339887));
      ahb_access(1'b0, REG_FRAME_LEN, 32'd0, value, error, trial % 5, phase);
      if (error) begin
        error_runs++;
      end else begin
        okay_runs++;
        if (value != written && value != FRAME_LEN_RST)
          fail($sformatf("AHB: FRAME_LEN read with OKAY returns 0x%08h, written 0x%08h", value, written));
      end
      wait (!rst_core_n);
      #($urandom_range(10, 30));
      rst_core_n = 1'b1;
      #100;
      wait_core_up();
      if (trial % 16 == 15)
        $display("info %t: %0d core resets, %0d errors", $realtime, trial + 1, errors);
      $fflush();
    end
    $display("FIGURE reset_core_trials %0d", core_trials);
    $display("FIGURE reset_core_okay %0d", okay_runs);
    $display("FIGURE reset_core_error %0d", error_runs);

    $display("FIGURE reset_errors %0d", errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
