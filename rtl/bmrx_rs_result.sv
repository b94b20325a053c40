// -----------------------------------------------------------------------------
// bmrx_rs_result.sv  In-order decoder results and correction slots
// -----------------------------------------------------------------------------
module bmrx_rs_result (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             order_push,
  input  logic             order_decoded,
  input  logic             order_dropped,
  input  logic [1:0]       order_port,
  output logic             order_room,

  input  logic             claim,
  output logic             claim_room,

  input  logic             fix_start,
  input  logic [15:0]      fix_write,
  input  logic [15:0][4:0] fix_word,
  input  logic [15:0][2:0] fix_lane,
  input  logic [15:0][7:0] fix_value,
  input  logic             fix_done,
  input  logic             fix_corrected,
  input  logic [4:0]       fix_count,

  output logic             res_valid,
  input  logic             res_pop,
  output logic [1:0]       res_port,
  output logic [1:0]       res_status,
  output logic [4:0]       res_count,
  input  logic [4:0]       res_word,
  output logic [63:0]      res_fix
);

  localparam int ORDER_DEPTH = 16;
  localparam int SETS        = 2;
  localparam int SLOTS       = 16;

  localparam logic [1:0] STATUS_CLEAN     = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_FAILED    = 2'd2;
  localparam logic [1:0] STATUS_DROPPED   = 2'd3;

  // ---------------------------------------------------------------------------
  // Order queue, one entry per codeword in completion order
  // ---------------------------------------------------------------------------
  logic [ORDER_DEPTH-1:0][1:0] order_ports;
  logic [ORDER_DEPTH-1:0]      order_decodes;
  logic [ORDER_DEPTH-1:0]      order_drops;
  logic [3:0]                  order_write;
  logic [3:0]                  order_read;
  logic [3:0]                  order_read_next;
  logic [4:0]                  order_count;
  logic [4:0]                  order_count_next;
  logic                        order_busy;
  logic                        head_decoded;
  logic                        head_dropped;
  logic [1:0]                  head_port;
  logic                        retire;

  assign order_room      = order_count != 5'(ORDER_DEPTH);
  assign order_read_next  = order_read + 4'(retire);
  assign order_count_next = order_count + 5'(order_push) - 5'(retire);

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_ports[order_write]   <= order_port;
      order_decodes[order_write] <= order_decoded;
      order_drops[order_write]   <= order_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      order_busy  <= 1'b0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      order_read  <= order_read_next;
      order_count <= order_count_next;
      order_busy  <= order_count_next != '0;
    end
  end

  // The head entry is kept in registers, so the result outputs do not wait
  // for the queue read. An entry pushed into an emptying queue is forwarded.
  always_ff @(posedge clk) begin
    if (order_push && order_write == order_read_next) begin
      head_decoded <= order_decoded;
      head_dropped <= order_dropped;
      head_port    <= order_port;
    end else begin
      head_decoded <= order_decodes[order_read_next];
      head_dropped <= order_drops[order_read_next];
      head_port    <= order_ports[order_read_next];
    end
  end

  // ---------------------------------------------------------------------------
  // Correction sets, claimed when a codeword enters the Chien search
  // ---------------------------------------------------------------------------
  // Every slot is written at most once per codeword, so each slot of each set
  // has its own clock gate instead of a hold multiplexer.
  logic [SETS-1:0][SLOTS-1:0]       slot_valid;
  logic [SETS-1:0][SLOTS-1:0][15:0] slot_entry;
  logic [SETS-1:0]                  set_full;
  logic [SETS-1:0]                  set_corrected;
  logic [SETS-1:0][4:0]             set_count;
  logic                             write_set;
  logic                             read_set;
  logic [1:0]                       claimed;
  logic                             release_set;
  logic [SETS-1:0]                  set_full_next;
  logic                             read_set_next;
  logic                             head_full;

  assign claim_room  = claimed != 2'(SETS);
  assign release_set = retire && head_decoded;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic selected;

    assign selected = write_set == 1'(set);

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic       slot_clock;
      logic [15:0] entry;

      bmrx_clock_gate u_gate (
        .clk         (clk),
        .enable      (selected && fix_write[s]),
        .test_enable (test_en),
        .gclk        (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        entry <= {fix_word[s], fix_lane[s], fix_value[s]};
      end

      assign slot_entry[set][s] = entry;
    end

    always_ff @(posedge clk) begin
      if (selected && fix_done) begin
        set_corrected[set] <= fix_corrected;
        set_count[set]     <= fix_count;
      end
    end
  end

  always_comb begin
    set_full_next = set_full;
    if (fix_done) begin
      set_full_next[write_set] = 1'b1;
    end
    if (release_set) begin
      set_full_next[read_set] = 1'b0;
    end
  end

  assign read_set_next = read_set ^ release_set;

  // head_full is a copy of set_full[read_set], kept in a register of its own
  // to take the set pointer's multiplexer off the result-valid path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      set_full   <= '0;
      head_full  <= 1'b0;
      write_set  <= 1'b0;
      read_set   <= 1'b0;
      claimed    <= '0;
    end else begin
      if (fix_start) begin
        slot_valid[write_set] <= fix_write;
      end else begin
        slot_valid[write_set] <= slot_valid[write_set] | fix_write;
      end
      if (fix_done) begin
        write_set <= !write_set;
      end
      set_full  <= set_full_next;
      head_full <= set_full_next[read_set_next];
      read_set  <= read_set_next;
      claimed   <= claimed + 2'(claim) - 2'(release_set);
    end
  end

  head_full_copy: assert property (@(posedge clk) disable iff (!rst_n) head_full == set_full[read_set]);
  order_busy_copy: assert property (@(posedge clk) disable iff (!rst_n) order_busy == (order_count != '0));

  // ---------------------------------------------------------------------------
  // Head result
  // ---------------------------------------------------------------------------
  logic       head_corrected;
  logic [1:0] head_status;

  assign res_valid = order_busy && (!head_decoded || head_full);
  assign retire    = res_valid && res_pop;

  assign head_corrected = head_decoded && set_corrected[read_set];

  always_comb begin
    if (head_decoded) begin
      head_status = set_corrected[read_set] ? STATUS_CORRECTED : STATUS_FAILED;
    end else if (head_dropped) begin
      head_status = STATUS_DROPPED;
    end else begin
      head_status = STATUS_CLEAN;
    end
  end

  assign res_port   = res_valid ? head_port : '0;
  assign res_status = res_valid ? head_status : STATUS_CLEAN;
  assign res_count  = (res_valid && head_corrected) ? set_count[read_set] : '0;

  // ---------------------------------------------------------------------------
  // Correction mask of the requested data word
  // ---------------------------------------------------------------------------
  // Every quarter of the slots reads the head set through its own copy of the
  // set pointer, which toggles on its own so that synthesis keeps it.
  localparam int QUARTERS = 4;

  logic                  head_enable;
  logic [SLOTS-1:0]      head_match;
  logic [SLOTS-1:0]      head_valid;
  logic [SLOTS-1:0][4:0] head_word;
  logic [SLOTS-1:0][2:0] head_lane;
  logic [SLOTS-1:0][7:0] head_value;

  assign head_enable = res_valid && head_corrected;

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    logic quarter_set;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quarter_set <= 1'b0;
      end else if (release_set) begin
        quarter_set <= !quarter_set;
      end
    end

    for (genvar s = quarter * SLOTS / QUARTERS; s < (quarter + 1) * SLOTS / QUARTERS; s++) begin : g_match
      logic [15:0] entry;

      assign head_valid[s] = quarter_set ? slot_valid[1][s] : slot_valid[0][s];
      assign entry         = quarter_set ? slot_entry[1][s] : slot_entry[0][s];
      assign head_word[s]  = entry[15:11];
      assign head_lane[s]  = entry[10:8];
      assign head_value[s] = entry[7:0];
      assign head_match[s] = head_valid[s] && (head_word[s] == res_word) && head_enable;
    end
  end

  always_comb begin
    res_fix = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int lane = 0; lane < 8; lane++) begin
        res_fix[8*lane +: 8] = res_fix[8*lane +: 8] | ({8{head_match[s] && (head_lane[s] == 3'(lane))}} & head_value[s]);
      end
    end
  end

endmodule
