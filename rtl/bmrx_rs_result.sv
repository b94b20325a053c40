// -----------------------------------------------------------------------------
// bmrx_rs_result.sv  In-order decoder results and correction slots
// -----------------------------------------------------------------------------
module bmrx_rs_result (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             order_push,
  input  logic             order_decoded,
  input  logic             order_dropped,
  input  logic [5:0]       order_tag,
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
  output logic [5:0]       res_tag,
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
  logic [ORDER_DEPTH-1:0][5:0] order_tags;
  logic [ORDER_DEPTH-1:0]      order_decodes;
  logic [ORDER_DEPTH-1:0]      order_drops;
  logic [3:0]                  order_write;
  logic [3:0]                  order_read;
  logic [4:0]                  order_count;
  logic                        head_decoded;
  logic                        head_dropped;
  logic [5:0]                  head_tag;
  logic                        retire;

  assign order_room   = order_count != 5'(ORDER_DEPTH);
  assign head_decoded = order_decodes[order_read];
  assign head_dropped = order_drops[order_read];
  assign head_tag     = order_tags[order_read];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_tags[order_write]    <= order_tag;
      order_decodes[order_write] <= order_decoded;
      order_drops[order_write]   <= order_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      if (retire) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + 5'(order_push) - 5'(retire);
    end
  end

  // ---------------------------------------------------------------------------
  // Correction sets, claimed when a codeword enters the Chien search
  // ---------------------------------------------------------------------------
  logic [SETS-1:0][SLOTS-1:0]      slot_valid;
  logic [SETS-1:0][SLOTS-1:0][4:0] slot_word;
  logic [SETS-1:0][SLOTS-1:0][2:0] slot_lane;
  logic [SETS-1:0][SLOTS-1:0][7:0] slot_value;
  logic [SETS-1:0]                 set_full;
  logic [SETS-1:0]                 set_corrected;
  logic [SETS-1:0][4:0]            set_count;
  logic                            write_set;
  logic                            read_set;
  logic [1:0]                      claimed;
  logic                            release_set;

  assign claim_room  = claimed != 2'(SETS);
  assign release_set = retire && head_decoded;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic selected;

    assign selected = write_set == 1'(set);

    always_ff @(posedge clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (selected && fix_write[s]) begin
          slot_word[set][s]  <= fix_word[s];
          slot_lane[set][s]  <= fix_lane[s];
          slot_value[set][s] <= fix_value[s];
        end
      end
      if (selected && fix_done) begin
        set_corrected[set] <= fix_corrected;
        set_count[set]     <= fix_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      set_full   <= '0;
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
        set_full[write_set] <= 1'b1;
        write_set           <= !write_set;
      end
      if (release_set) begin
        set_full[read_set] <= 1'b0;
        read_set           <= !read_set;
      end
      claimed <= claimed + 2'(claim) - 2'(release_set);
    end
  end

  // ---------------------------------------------------------------------------
  // Head result
  // ---------------------------------------------------------------------------
  logic       head_corrected;
  logic [1:0] head_status;

  assign res_valid = (order_count != '0) && (!head_decoded || set_full[read_set]);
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

  assign res_tag    = res_valid ? head_tag : '0;
  assign res_status = res_valid ? head_status : STATUS_CLEAN;
  assign res_count  = (res_valid && head_corrected) ? set_count[read_set] : '0;

  // Correction mask of the requested data word
  logic [SLOTS-1:0]      head_valid;
  logic [SLOTS-1:0][4:0] head_word;
  logic [SLOTS-1:0][2:0] head_lane;
  logic [SLOTS-1:0][7:0] head_value;

  assign head_valid = slot_valid[read_set];
  assign head_word  = slot_word[read_set];
  assign head_lane  = slot_lane[read_set];
  assign head_value = slot_value[read_set];

  logic [SLOTS-1:0] head_match;

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign head_match[s] = head_valid[s] && (head_word[s] == res_word) && res_valid && head_corrected;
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
