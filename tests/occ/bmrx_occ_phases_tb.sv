// -----------------------------------------------------------------------------
// bmrx_occ_phases_tb.sv  Clock controller pulses over 64 trigger phases
// -----------------------------------------------------------------------------
`timescale 1ns/1fs

module bmrx_occ_phases_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RX_PERIOD_NS   = 1.6075;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  PHASES         = 64;
  localparam int  SHIFT_PULSES   = 4;
  localparam int  CAPTURE_CYCLES = 12;
  localparam real TOLERANCE_NS   = 0.001;

  // ===========================================================================
  // Clocks and test ports
  // ===========================================================================
  logic clk_core          = 1'b0;
  logic clk_rx            = 1'b0;
  logic scan_clk          = 1'b0;
  logic test_mode         = 1'b0;
  logic scan_en           = 1'b1;
  logic test_pulse_core   = 1'b0;
  logic test_pulse_rx     = 1'b0;
  logic test_pulse_double = 1'b0;

  initial begin
    #0.25;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.4;
    forever #(RX_PERIOD_NS / 2.0) clk_rx = ~clk_rx;
  end

  // ===========================================================================
  // Controllers
  // ===========================================================================
  wire core_clock;
  wire rx_clock;
  wire [3:0]  bwmap_ready;
  wire        mac_valid;
  wire [63:0] mac_data;
  wire [23:0] mac_sideband;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;

  bmrx_occ_cut dut (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .clk_fab           (1'b0),
    .scan_clk          (scan_clk),
    .rst_core_n        (1'b1),
    .rst_rx_n          (1'b1),
    .rst_fab_n         (1'b1),
    .lane0_samples     (32'h0),
    .lane1_samples     (32'h0),
    .lane2_samples     (32'h0),
    .lane3_samples     (32'h0),
    .bwmap_valid       (1'b0),
    .bwmap_ready       (bwmap_ready),
    .bwmap_port        (2'd0),
    .bwmap_onu         (8'd0),
    .bwmap_alloc       (64'h0),
    .bwmap_frame_start (1'b0),
    .mac_valid         (mac_valid),
    .mac_ready         (1'b0),
    .mac_data          (mac_data),
    .mac_sideband      (mac_sideband),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'h0),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (32'h0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .test_mode         (test_mode),
    .test_pulse_core   (test_pulse_core),
    .test_pulse_rx     (test_pulse_rx),
    .test_pulse_double (test_pulse_double),
    .scan_en           (scan_en),
    .scan_in           (16'h0),
    .scan_out          (scan_out),
    .cut_x             (1'bx),
    .occ_core_clock    (core_clock),
    .occ_rx_clock      (rx_clock)
  );

  bit active = 1'b0;

  bmrx_occ_pulse_monitor #(.PERIOD_NS(CORE_PERIOD_NS), .SCAN_HIGH_NS(SCAN_PERIOD_NS / 2.0),
                           .TOLERANCE_NS(TOLERANCE_NS))
    core_monitor (.clk(core_clock), .scan_en(scan_en), .active(active));

  bmrx_occ_pulse_monitor #(.PERIOD_NS(RX_PERIOD_NS), .SCAN_HIGH_NS(SCAN_PERIOD_NS / 2.0),
                           .TOLERANCE_NS(TOLERANCE_NS))
    rx_monitor (.clk(rx_clock), .scan_en(scan_en), .active(active));

  // ===========================================================================
  // Results
  // ===========================================================================
  // Indexed by controller (0 core, 1 rx) and program (1 or 2 pulses)
  int  trials      [2][3];
  int  passed      [2][3];
  int  pulses_min  [2][3];
  int  pulses_max  [2][3];
  int  short_total [2][3];
  int  long_total  [2][3];
  int  shift_fast  [2][3];
  int  returned    [2][3];
  int  idle_fast   [2][3];
  int  unknown     [2][3];
  real latency_min [2][3];
  real latency_max [2][3];
  real shortest    [2][3];
  int  misses = 0;

  // Patterns that program neither controller, with scan_clk pulsed in capture
  int  fab_trials = 0;
  int  fab_passed = 0;
  int  fab_fast   = 0;
  int  fab_scan   = 0;

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  // scan_en moves only while scan_clk is low, as the specification requires.
  task automatic shift_pulses(int count);
    for (int i = 0; i < count; i++) begin
      #2.0;
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0 - 2.0);
    end
  endtask

  task automatic clear_monitors();
    core_monitor.clear();
    rx_monitor.clear();
  endtask

  task automatic trial(int controller, int pulse_count, int phase);
    real period;
    real trigger;
    int  fast [2];
    int  shift_a_fast [2];
    int  shift_a_scan [2];
    int  capture_scan [2];
    int  shorts [2];
    int  longs [2];
    int  unknowns [2];
    real first_rise;
    real second_rise;
    real narrowest [2];
    int  errors;
    string notes;

    period = controller == 0 ? CORE_PERIOD_NS : RX_PERIOD_NS;
    errors = 0;
    notes  = "";

    // Program, static through the pattern
    test_pulse_core   = controller == 0;
    test_pulse_rx     = controller == 1;
    test_pulse_double = pulse_count == 2;

    // Shift before the trigger
    clear_monitors();
    active = 1'b1;
    shift_pulses(SHIFT_PULSES);
    shift_a_fast[0] = core_monitor.fast_shift + core_monitor.fast_capture;
    shift_a_fast[1] = rx_monitor.fast_shift + rx_monitor.fast_capture;
    shift_a_scan[0] = core_monitor.scan_shift;
    shift_a_scan[1] = rx_monitor.scan_shift;
    shorts[0]    = core_monitor.short_pulses;
    shorts[1]    = rx_monitor.short_pulses;
    longs[0]     = core_monitor.long_pulses;
    longs[1]     = rx_monitor.long_pulses;
    unknowns[0]  = core_monitor.unknown;
    unknowns[1]  = rx_monitor.unknown;
    narrowest[0] = core_monitor.shortest;
    narrowest[1] = rx_monitor.shortest;

    // Trigger at the phase, a whole number of periods after a rising edge
    clear_monitors();
    if (controller == 0)
      @(posedge clk_core);
    else
      @(posedge clk_rx);
    #(2.0 * period + phase * period / PHASES);
    trigger = $realtime;
    scan_en = 1'b0;
    #(CAPTURE_CYCLES * period);
    fast[0]         = core_monitor.fast_capture + core_monitor.fast_shift;
    fast[1]         = rx_monitor.fast_capture + rx_monitor.fast_shift;
    capture_scan[0] = core_monitor.scan_capture + core_monitor.scan_shift;
    capture_scan[1] = rx_monitor.scan_capture + rx_monitor.scan_shift;
    shorts[0]      += core_monitor.short_pulses;
    shorts[1]      += rx_monitor.short_pulses;
    longs[0]       += core_monitor.long_pulses;
    longs[1]       += rx_monitor.long_pulses;
    unknowns[0]    += core_monitor.unknown;
    unknowns[1]    += rx_monitor.unknown;
    if (core_monitor.shortest < narrowest[0])
      narrowest[0] = core_monitor.shortest;
    if (rx_monitor.shortest < narrowest[1])
      narrowest[1] = rx_monitor.shortest;
    if (controller == 0) begin
      first_rise  = core_monitor.fast_rise[0];
      second_rise = core_monitor.fast_rise[1];
    end else begin
      first_rise  = rx_monitor.fast_rise[0];
      second_rise = rx_monitor.fast_rise[1];
    end

    // Return to shift, its first scan_clk pulse 2 ns after scan_en rises
    clear_monitors();
    #0.5;
    scan_en = 1'b1;
    shift_pulses(SHIFT_PULSES);
    shorts[0]   += core_monitor.short_pulses;
    shorts[1]   += rx_monitor.short_pulses;
    longs[0]    += core_monitor.long_pulses;
    longs[1]    += rx_monitor.long_pulses;
    unknowns[0] += core_monitor.unknown;
    unknowns[1] += rx_monitor.unknown;
    if (core_monitor.shortest < narrowest[0])
      narrowest[0] = core_monitor.shortest;
    if (rx_monitor.shortest < narrowest[1])
      narrowest[1] = rx_monitor.shortest;
    active = 1'b0;

    // Verdict, for the controller under test and for the idle one
    trials[controller][pulse_count]++;
    if (fast[controller] != pulse_count) begin
      errors++;
      notes = {notes, $sformatf(" %0d pulses", fast[controller])};
    end
    if (fast[1 - controller] != 0) begin
      errors++;
      notes = {notes, $sformatf(" %0d pulses on the idle controller", fast[1 - controller])};
    end
    if (pulse_count == 2 && fast[controller] == 2 &&
        !(second_rise - first_rise > period - TOLERANCE_NS && second_rise - first_rise < period + TOLERANCE_NS)) begin
      errors++;
      notes = {notes, $sformatf(" pulses %0.4f ns apart", second_rise - first_rise)};
    end
    for (int c = 0; c < 2; c++) begin
      if (shift_a_fast[c] != 0 || core_monitor.fast_shift + core_monitor.fast_capture != 0 && c == 0 ||
          rx_monitor.fast_shift + rx_monitor.fast_capture != 0 && c == 1) begin
        errors++;
        notes = {notes, $sformatf(" fast pulse in shift on %0s", c == 0 ? "core" : "rx")};
        shift_fast[controller][pulse_count]++;
      end
      if (shift_a_scan[c] != SHIFT_PULSES) begin
        errors++;
        notes = {notes, $sformatf(" %0d of %0d shift pulses before the trigger on %0s", shift_a_scan[c],
                                  SHIFT_PULSES, c == 0 ? "core" : "rx")};
      end
      if (capture_scan[c] != 0) begin
        errors++;
        notes = {notes, $sformatf(" scan pulse in capture on %0s", c == 0 ? "core" : "rx")};
      end
      if (shorts[c] != 0 || longs[c] != 0) begin
        errors++;
        notes = {notes, $sformatf(" %0d short and %0d long pulses on %0s, narrowest %0.4f ns", shorts[c], longs[c],
                                  c == 0 ? "core" : "rx", narrowest[c])};
      end
      if (unknowns[c] != 0) begin
        errors++;
        notes = {notes, $sformatf(" unknown output on %0s", c == 0 ? "core" : "rx")};
      end
    end
    if ((controller == 0 ? core_monitor.scan_shift : rx_monitor.scan_shift) == SHIFT_PULSES &&
        (controller == 0 ? rx_monitor.scan_shift : core_monitor.scan_shift) == SHIFT_PULSES) begin
      returned[controller][pulse_count]++;
    end else begin
      errors++;
      notes = {notes, $sformatf(" %0d and %0d of %0d shift pulses after the return", core_monitor.scan_shift,
                                rx_monitor.scan_shift, SHIFT_PULSES)};
    end

    // Figures
    if (fast[controller] < pulses_min[controller][pulse_count])
      pulses_min[controller][pulse_count] = fast[controller];
    if (fast[controller] > pulses_max[controller][pulse_count])
      pulses_max[controller][pulse_count] = fast[controller];
    short_total[controller][pulse_count] += shorts[0] + shorts[1];
    long_total[controller][pulse_count]  += longs[0] + longs[1];
    unknown[controller][pulse_count]     += unknowns[0] + unknowns[1];
    idle_fast[controller][pulse_count]   += fast[1 - controller];
    if (narrowest[controller] < shortest[controller][pulse_count])
      shortest[controller][pulse_count] = narrowest[controller];
    if (fast[controller] > 0) begin
      if ((first_rise - trigger) / period < latency_min[controller][pulse_count])
        latency_min[controller][pulse_count] = (first_rise - trigger) / period;
      if ((first_rise - trigger) / period > latency_max[controller][pulse_count])
        latency_max[controller][pulse_count] = (first_rise - trigger) / period;
    end
    if (errors == 0) begin
      passed[controller][pulse_count]++;
    end else begin
      misses++;
      $display("MISS %0s program %0d phase %0d:%0s", controller == 0 ? "u_occ_core" : "u_occ_rx", pulse_count, phase, notes);
    end
  endtask

  // A clk_fab pattern leaves both controllers unprogrammed and pulses scan_clk
  // once in capture for the clk_fab domain. Neither controller may pass that
  // pulse or any fast pulse, and both must shift again afterwards.
  task automatic fab_trial(int phase);
    int  loaded [2];
    int  fast [2];
    int  capture_scan [2];
    int  unloaded [2];
    int  faults [2];
    int  errors;
    string notes;

    errors = 0;
    notes  = "";
    test_pulse_core   = 1'b0;
    test_pulse_rx     = 1'b0;
    test_pulse_double = phase % 2;

    clear_monitors();
    active = 1'b1;
    shift_pulses(SHIFT_PULSES);
    loaded[0] = core_monitor.scan_shift;
    loaded[1] = rx_monitor.scan_shift;
    fast[0]   = core_monitor.fast_shift + core_monitor.fast_capture;
    fast[1]   = rx_monitor.fast_shift + rx_monitor.fast_capture;
    faults[0] = core_monitor.short_pulses + core_monitor.long_pulses + core_monitor.unknown;
    faults[1] = rx_monitor.short_pulses + rx_monitor.long_pulses + rx_monitor.unknown;

    clear_monitors();
    @(posedge clk_core);
    #(2.0 * CORE_PERIOD_NS + phase * CORE_PERIOD_NS / PHASES);
    scan_en = 1'b0;
    shift_pulses(1);
    #(CAPTURE_CYCLES * CORE_PERIOD_NS);
    fast[0]        += core_monitor.fast_shift + core_monitor.fast_capture;
    fast[1]        += rx_monitor.fast_shift + rx_monitor.fast_capture;
    capture_scan[0] = core_monitor.scan_capture + core_monitor.scan_shift;
    capture_scan[1] = rx_monitor.scan_capture + rx_monitor.scan_shift;
    faults[0]      += core_monitor.short_pulses + core_monitor.long_pulses + core_monitor.unknown;
    faults[1]      += rx_monitor.short_pulses + rx_monitor.long_pulses + rx_monitor.unknown;

    clear_monitors();
    #0.5;
    scan_en = 1'b1;
    shift_pulses(SHIFT_PULSES);
    unloaded[0] = core_monitor.scan_shift;
    unloaded[1] = rx_monitor.scan_shift;
    fast[0]    += core_monitor.fast_shift + core_monitor.fast_capture;
    fast[1]    += rx_monitor.fast_shift + rx_monitor.fast_capture;
    faults[0]  += core_monitor.short_pulses + core_monitor.long_pulses + core_monitor.unknown;
    faults[1]  += rx_monitor.short_pulses + rx_monitor.long_pulses + rx_monitor.unknown;
    active      = 1'b0;

    fab_trials++;
    for (int c = 0; c < 2; c++) begin
      if (fast[c] != 0) begin
        errors++;
        notes = {notes, $sformatf(" %0d fast pulses on %0s", fast[c], c == 0 ? "core" : "rx")};
      end
      if (capture_scan[c] != 0) begin
        errors++;
        notes = {notes, $sformatf(" capture scan_clk pulse passed on %0s", c == 0 ? "core" : "rx")};
      end
      if (loaded[c] != SHIFT_PULSES || unloaded[c] != SHIFT_PULSES) begin
        errors++;
        notes = {notes, $sformatf(" %0d and %0d of %0d shift pulses on %0s", loaded[c], unloaded[c], SHIFT_PULSES,
                                  c == 0 ? "core" : "rx")};
      end
      if (faults[c] != 0) begin
        errors++;
        notes = {notes, $sformatf(" %0d malformed or unknown pulses on %0s", faults[c], c == 0 ? "core" : "rx")};
      end
    end
    fab_fast += fast[0] + fast[1];
    fab_scan += capture_scan[0] + capture_scan[1];
    if (errors == 0) begin
      fab_passed++;
    end else begin
      misses++;
      $display("MISS clk_fab pattern phase %0d:%0s", phase, notes);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    for (int c = 0; c < 2; c++) begin
      for (int p = 1; p <= 2; p++) begin
        trials[c][p]      = 0;
        passed[c][p]      = 0;
        pulses_min[c][p]  = 1000;
        pulses_max[c][p]  = -1;
        short_total[c][p] = 0;
        long_total[c][p]  = 0;
        shift_fast[c][p]  = 0;
        returned[c][p]    = 0;
        idle_fast[c][p]   = 0;
        unknown[c][p]     = 0;
        latency_min[c][p] = 1.0e9;
        latency_max[c][p] = -1.0;
        shortest[c][p]    = 1.0e9;
      end
    end

    // Functional mode first, then test mode with scan_clk arming the test side
    #20.0;
    test_mode = 1'b1;
    #3.0;
    shift_pulses(3);

    for (int c = 0; c < 2; c++)
      for (int p = 1; p <= 2; p++)
        for (int phase = 0; phase < PHASES; phase++)
          trial(c, p, phase);
    for (int phase = 0; phase < PHASES; phase++)
      fab_trial(phase);

    $display("controller  domain    program   phases  passed  pulses  short  long  in shift  idle pulses  return  latency cycles  narrowest ns");
    for (int c = 0; c < 2; c++) begin
      for (int p = 1; p <= 2; p++) begin
        string latency;
        if (latency_max[c][p] < 0.0)
          latency = "none";
        else
          latency = $sformatf("%0.3f-%0.3f", latency_min[c][p], latency_max[c][p]);
        $display("%-10s  %-8s  %0d pulse%0s  %6d  %6d  %3d-%0d  %5d  %4d  %8d  %11d  %3d/%0d  %14s  %12.4f",
                 c == 0 ? "u_occ_core" : "u_occ_rx", c == 0 ? "clk_core" : "clk_rx", p, p == 1 ? " " : "s",
                 trials[c][p], passed[c][p], pulses_min[c][p], pulses_max[c][p], short_total[c][p],
                 long_total[c][p], shift_fast[c][p], idle_fast[c][p], returned[c][p], trials[c][p],
                 latency, shortest[c][p]);
      end
    end
    $display("clk_fab pattern, neither controller programmed, scan_clk pulsed once in capture: %0d of %0d phases passed, %0d fast pulses, %0d scan_clk pulses passed",
             fab_passed, fab_trials, fab_fast, fab_scan);
    $display("FIGURE occ_trials %0d", 5 * PHASES);
    $display("FIGURE occ_misses %0d", misses);
    if (misses == 0 && trials[0][1] == PHASES && trials[0][2] == PHASES && trials[1][1] == PHASES && trials[1][2] == PHASES &&
        fab_trials == PHASES)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
