// -----------------------------------------------------------------------------
// bmrx_grant_align.sv  Bandwidth-map intake and grant builder
// -----------------------------------------------------------------------------

module bmrx_grant_align (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic             rx_ready,
  input  logic             init_done,
  input  logic [16:0]      frame_len,
  input  logic [3:0][73:0] profiles,

  // bandwidth map
  input  logic             bwmap_valid,
  output logic [3:0]       bwmap_ready,
  input  logic [1:0]       bwmap_port,
  input  logic [7:0]       bwmap_onu,
  input  logic [63:0]      bwmap_alloc,
  input  logic             bwmap_frame_start,

  // frame start toggle to the receive side
  output logic             frame_toggle,

  // context lookup
  output logic             lookup_valid,
  input  logic             lookup_ready,
  output logic [1:0]       lookup_port,
  output logic [7:0]       lookup_onu,
  input  logic             lookup_done,
  input  logic [16:0]      lookup_eqd,
  input  logic [1:0]       lookup_profile,

  // grant FIFO write sides
  output logic [3:0]       grant_valid,
  input  logic [3:0]       grant_ready,
  output logic [127:0]     grant_data
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        in_accept;
  logic [1:0]  in_port;
  logic [7:0]  in_onu;
  logic [16:0] in_start;
  logic [12:0] in_length;
  logic [13:0] in_alloc_id;
  logic        in_frame_start;

  assign accept = bwmap_valid && bwmap_ready[bwmap_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_accept      <= 1'b0;
      in_frame_start <= 1'b0;
    end else begin
      in_accept      <= accept;
      in_frame_start <= bwmap_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    in_port     <= bwmap_port;
    in_onu      <= bwmap_onu;
    in_start    <= bwmap_alloc[16:0];
    in_length   <= bwmap_alloc[29:17];
    in_alloc_id <= bwmap_alloc[43:30];
  end

  // ---------------------------------------------------------------------------
  // Frame count and toggle
  // ---------------------------------------------------------------------------

  // Frame starts count only while the receive side is ready, so that both
  // sides see the same frames after either reset.
  logic       frame_step;
  logic [1:0] frame_count;
  logic [1:0] frame_now;

  assign frame_step = in_frame_start && rx_ready;
  assign frame_now  = frame_count + {1'b0, frame_step};

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      frame_count  <= 2'd0;
      frame_toggle <= 1'b0;
    end else if (frame_step) begin
      frame_count  <= frame_now;
      frame_toggle <= !frame_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending queue
  // ---------------------------------------------------------------------------

  // Each port has at most one allocation in flight, so four entries never
  // overflow. An entry is marked for drop when the receive crossing resets
  // under it, because its frame tag no longer matches the lanes.
  logic [1:0]  queue_port     [4];
  logic [7:0]  queue_onu      [4];
  logic [16:0] queue_start    [4];
  logic [12:0] queue_length   [4];
  logic [13:0] queue_alloc_id [4];
  logic [1:0]  queue_frame    [4];
  logic [3:0]  queue_drop;

  logic [2:0] write_ptr;
  logic [2:0] issue_ptr;
  logic [2:0] done_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      issue_ptr <= 3'd0;
      done_ptr  <= 3'd0;
    end else begin
      if (in_accept) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (lookup_valid && lookup_ready) begin
        issue_ptr <= issue_ptr + 3'd1;
      end
      if (lookup_done) begin
        done_ptr <= done_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      queue_port[write_ptr[1:0]]     <= in_port;
      queue_onu[write_ptr[1:0]]      <= in_onu;
      queue_start[write_ptr[1:0]]    <= in_start;
      queue_length[write_ptr[1:0]]   <= in_length;
      queue_alloc_id[write_ptr[1:0]] <= in_alloc_id;
      queue_frame[write_ptr[1:0]]    <= frame_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!link_rst_n) begin
        queue_drop[i] <= 1'b1;
      end else if (in_accept && write_ptr[1:0] == 2'(i)) begin
        queue_drop[i] <= 1'b0;
      end
    end
  end

  assign lookup_valid = issue_ptr != write_ptr;
  assign lookup_port  = queue_port[issue_ptr[1:0]];
  assign lookup_onu   = queue_onu[issue_ptr[1:0]];

  // ---------------------------------------------------------------------------
  // Delay add and profile copy
  // ---------------------------------------------------------------------------

  logic        s1_valid;
  logic        s1_drop;
  logic [1:0]  s1_port;
  logic [7:0]  s1_onu;
  logic [12:0] s1_length;
  logic [13:0] s1_alloc_id;
  logic [1:0]  s1_frame;
  logic [17:0] s1_sum;
  logic [73:0] s1_profile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_port  <= 2'd0;
    end else begin
      s1_valid <= lookup_done;
      s1_port  <= queue_port[done_ptr[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    s1_drop     <= queue_drop[done_ptr[1:0]] || !link_rst_n;
    s1_onu      <= queue_onu[done_ptr[1:0]];
    s1_length   <= queue_length[done_ptr[1:0]];
    s1_alloc_id <= queue_alloc_id[done_ptr[1:0]];
    s1_frame    <= queue_frame[done_ptr[1:0]];
    s1_sum      <= {1'b0, queue_start[done_ptr[1:0]]} + {1'b0, lookup_eqd};
    s1_profile  <= profiles[lookup_profile];
  end

  // ---------------------------------------------------------------------------
  // Frame wrap and grant word
  // ---------------------------------------------------------------------------

  logic [16:0] wrapped;
  logic        wrap;
  logic [16:0] arm_time;
  logic [1:0]  frame_tag;

  assign wrapped   = s1_sum[16:0] - frame_len;
  assign wrap      = s1_sum >= {1'b0, frame_len};
  assign arm_time  = wrap ? wrapped : s1_sum[16:0];
  assign frame_tag = s1_frame + (wrap ? 2'd2 : 2'd1);

  logic        s2_valid;
  logic        s2_drop;
  logic [1:0]  s2_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_port  <= 2'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_port  <= s1_port;
    end
  end

  // word 1 (delimiter) above word 0
  always_ff @(posedge clk) begin
    s2_drop    <= s1_drop || !link_rst_n;
    grant_data <= {s1_profile[63:0],
                   s1_profile[72:69],
                   s1_profile[68:64],
                   s1_profile[73],
                   s1_alloc_id,
                   s1_onu,
                   s1_length,
                   frame_tag,
                   arm_time};
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_valid[p] = s2_valid && !s2_drop && s2_port == 2'(p);
    end
  end

  // ---------------------------------------------------------------------------
  // Per-port ready
  // ---------------------------------------------------------------------------

  // A port takes a new allocation only when none of its own is in flight, so
  // the free slot that grant_ready shows is still free at the write. Ready
  // stays low in the write cycle too, because grant_ready shows that write
  // only one cycle later. All ports wait for the receive side to report ready,
  // so the status register shows it up soon after the grant path opens.
  logic [3:0] in_flight;
  logic [3:0] taken;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      taken[p] = accept && bwmap_port == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight   <= 4'd0;
      bwmap_ready <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (taken[p]) begin
          in_flight[p] <= 1'b1;
        end else if (s2_valid && s2_port == 2'(p)) begin
          in_flight[p] <= 1'b0;
        end
      end
      bwmap_ready <= grant_ready & ~in_flight & ~taken & {4{init_done && link_rst_n && rx_ready}};
    end
  end

endmodule
