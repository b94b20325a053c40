// -----------------------------------------------------------------------------
// bmrx_lane_tb.sv  Lane phase-lock and first-word latency bench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module bmrx_lane_tb;
  import bmrx_bench_pkg::*;

  localparam int LOCK_LIMIT    = 6;
  localparam int DATA_LIMIT    = 5;
  localparam int ARM_TIME      = 24;
  localparam int PAYLOAD_WORDS = 3;
  localparam int THRESHOLD     = 4;
  localparam int WINDOW        = 4;

  // ===========================================================================
  // Lane under test
  // ===========================================================================
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [31:0]  samples     = '0;
  logic         enable      = 1'b1;
  logic         frame_start = 1'b0;
  logic         grant_valid = 1'b0;
  logic [127:0] grant_data  = '0;
  logic         grant_pop;
  logic         rxf_push;
  logic [17:0]  rxf_data;

  always #0.80375 clk = ~clk;

  bmrx_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .samples     (samples),
    .enable      (enable),
    .frame_start (frame_start),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_waits (2'd0),
    .grant_pop   (grant_pop),
    .rxf_push    (rxf_push),
    .rxf_data    (rxf_data),
    .rxf_full    (1'b0)
  );

  // ===========================================================================
  // Line of the current trial
  // ===========================================================================
  longint      cycle = 0;
  longint      burst_first = -100000;
  int          burst_phase;
  logic [63:0] burst_delimiter;
  logic [63:0] burst_mask;
  logic [63:0] burst_payload [PAYLOAD_WORDS];
  int          errors = 0;

  function automatic bit guard_bit(longint position);
    logic [63:0] hash;
    hash = 64'(position) * 64'h9E37_79B9_7F4A_7C15;
    return hash[40];
  endfunction

  function automatic bit line_bit(longint position);
    longint      n;
    int          index;
    logic [63:0] word;
    n = position - burst_first;
    if (n < 0 || n >= PREAMBLE_BITS + 64 + 64 * PAYLOAD_WORDS)
      return guard_bit(position);
    if (n < PREAMBLE_BITS)
      return ~n[0];
    n -= PREAMBLE_BITS;
    if (n < 64)
      return burst_delimiter[63 - n] ^ burst_mask[63 - n];
    index = int'(n) - 64;
    word = burst_payload[index / 64];
    return word[63 - index % 64] ^ key_stream[index];
  endfunction

  // Clean samples on the burst phase, random samples at bit edges on the other
  function automatic logic [31:0] samples_of(longint at_cycle);
    logic [31:0] value;
    logic [31:0] noise;
    bit          current;
    bit          previous;
    bit          following;
    longint      position;
    noise = rand32();
    for (int i = 0; i < 16; i++) begin
      position  = at_cycle * 16 + i;
      current   = line_bit(position);
      previous  = line_bit(position - 1);
      following = line_bit(position + 1);
      if (burst_phase == 0) begin
        value[31 - 2*i] = current;
        value[30 - 2*i] = (current != following) ? noise[i] : current;
      end
      else begin
        value[30 - 2*i] = current;
        value[31 - 2*i] = (current != previous) ? noise[i] : current;
      end
    end
    return value;
  endfunction

  // ===========================================================================
  // One receive cycle: observe the cycle that ends, drive the next
  // ===========================================================================
  longint lock_cycle;
  longint data_cycle;
  longint end_cycle;
  logic [15:0] data_seen [$];
  logic [15:0] start_seen [$];
  logic [15:0] end_entry;

  task automatic tick();
    logic popped;
    @(posedge clk);
    popped = grant_pop;
    if (dut.phase_lock && lock_cycle < 0)
      lock_cycle = cycle;
    if (rxf_push)
      case (rxf_data[17:16])
        2'd0: begin
          if (data_cycle < 0)
            data_cycle = cycle;
          data_seen.push_back(rxf_data[15:0]);
        end
        2'd1: start_seen.push_back(rxf_data[15:0]);
        2'd2: begin
          end_cycle = cycle;
          end_entry = rxf_data[15:0];
        end
        default: begin
          $display("ERROR cycle %0d: entry of kind 3", cycle);
          errors++;
        end
      endcase
    // Inputs change a little after the edge, never on it
    #0.1;
    if (popped)
      grant_valid <= 1'b0;
    cycle++;
    samples <= samples_of(cycle);
  endtask

  // ===========================================================================
  // One burst at a bit offset and phase
  // ===========================================================================
  int frame_count = 0;
  int worst_lock  = -100;
  int worst_data  = -100;

  task automatic trial(int phase, int offset, int delimiter_errors);
    logic [63:0] word0;
    longint      last_64th;
    longint      last_delimiter;
    int          lock_latency;
    int          data_latency;
    int          placed;
    int          position;

    if (dut.phase_lock)
      $display("ERROR phase_lock still set before the burst");
    lock_cycle = -1;
    data_cycle = -1;
    end_cycle  = -1;
    data_seen.delete();
    start_seen.delete();

    // Burst content
    burst_phase     = phase;
    burst_delimiter = DELIMITER[offset % 4];
    burst_mask      = '0;
    placed = 0;
    while (placed < delimiter_errors) begin
      position = rand_range(0, 63);
      if (!burst_mask[position]) begin
        burst_mask[position] = 1'b1;
        placed++;
      end
    end
    foreach (burst_payload[i])
      burst_payload[i] = rand64();

    // Frame start and grant in the same cycle; the lane counts the frame first
    tick();
    frame_count = (frame_count + 1) % 4;
    word0 = {4'(WINDOW), 5'(THRESHOLD), 1'b0, 14'(1000 + offset), 8'(offset), 13'(PAYLOAD_WORDS),
             2'(frame_count), 17'(ARM_TIME)};
    frame_start <= 1'b1;
    grant_valid <= 1'b1;
    grant_data  <= {burst_delimiter, word0};

    // Timer is zero in the next cycle, the preamble follows two cycles after the arm time
    burst_first = (cycle + 1 + ARM_TIME + 2) * 16 + offset;
    tick();
    frame_start <= 1'b0;
    while (end_cycle < 0 && cycle < burst_first / 16 + 200)
      tick();
    repeat (4)
      tick();

    // Latencies
    last_64th      = (burst_first + 63) / 16;
    last_delimiter = (burst_first + PREAMBLE_BITS + 63) / 16;
    if (lock_cycle < 0 || data_cycle < 0 || end_cycle < 0) begin
      $display("ERROR phase %0d offset %0d: lock %0d, first word %0d, end %0d (cycles, -1 not seen)",
               phase, offset, lock_cycle, data_cycle, end_cycle);
      errors++;
      return;
    end
    lock_latency = int'(lock_cycle - last_64th);
    data_latency = int'(data_cycle - last_delimiter);
    if (lock_latency > worst_lock)
      worst_lock = lock_latency;
    if (data_latency > worst_data)
      worst_data = data_latency;

    // Entries
    if (start_seen.size() != 4 || {start_seen[0], start_seen[1], start_seen[2], start_seen[3]} !== word0) begin
      $display("ERROR phase %0d offset %0d: START entries do not carry the grant", phase, offset);
      errors++;
    end
    if (data_seen.size() != 4 * PAYLOAD_WORDS) begin
      $display("ERROR phase %0d offset %0d: %0d DATA entries, expected %0d", phase, offset, data_seen.size(), 4 * PAYLOAD_WORDS);
      errors++;
    end
    else
      for (int i = 0; i < 4 * PAYLOAD_WORDS; i++)
        if (data_seen[i] !== burst_payload[i / 4][63 - 16 * (i % 4) -: 16]) begin
          $display("ERROR phase %0d offset %0d: DATA %0d is %h, expected %h",
                   phase, offset, i, data_seen[i], burst_payload[i / 4][63 - 16 * (i % 4) -: 16]);
          errors++;
        end
    if (end_entry !== {7'(delimiter_errors), 1'(phase), 5'b00000, 3'd0}) begin
      $display("ERROR phase %0d offset %0d: END %h, expected status 0, phase %0d, %0d mismatches",
               phase, offset, end_entry, phase, delimiter_errors);
      errors++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    rng_seed(7);
    key_init();
    repeat (4)
      tick();
    rst_n <= 1'b1;
    repeat (8)
      tick();
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset < 16; offset++)
        trial(phase, offset, (offset * 3 + phase) % (THRESHOLD + 1));
    $display("lane phase lock: worst %0d receive cycles after the 64th preamble bit (limit %0d)", worst_lock, LOCK_LIMIT);
    $display("lane first word: worst %0d receive cycles after the last delimiter bit (limit %0d)", worst_data, DATA_LIMIT);
    if (worst_lock > LOCK_LIMIT) begin
      $display("ERROR phase lock latency %0d over %0d", worst_lock, LOCK_LIMIT);
      errors++;
    end
    if (worst_data > DATA_LIMIT) begin
      $display("ERROR first word latency %0d over %0d", worst_data, DATA_LIMIT);
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
