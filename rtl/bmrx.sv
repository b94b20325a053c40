// -----------------------------------------------------------------------------
// bmrx.sv  Four-port burst-mode receiver top level
// -----------------------------------------------------------------------------

module bmrx (
  input  logic        clk_core,
  input  logic        clk_rx,
  input  logic        clk_fab,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,
  input  logic        rst_fab_n,

  input  logic [31:0] lane0_samples,
  input  logic [31:0] lane1_samples,
  input  logic [31:0] lane2_samples,
  input  logic [31:0] lane3_samples,

  input  logic        bwmap_valid,
  output logic [3:0]  bwmap_ready,
  input  logic [1:0]  bwmap_port,
  input  logic [7:0]  bwmap_onu,
  input  logic [63:0] bwmap_alloc,
  input  logic        bwmap_frame_start,

  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [63:0] mac_data,
  output logic [23:0] mac_sideband,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_mode,
  input  logic        test_pulse_core,
  input  logic        test_pulse_rx,
  input  logic        test_pulse_double,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clock;
  logic rx_clock;
  logic fab_clock;

  bmrx_occ u_occ_core (
    .func_clk     (clk_core),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .pulse_en     (test_pulse_core),
    .pulse_double (test_pulse_double),
    .clk_out      (core_clock)
  );

  bmrx_occ u_occ_rx (
    .func_clk     (clk_rx),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .pulse_en     (test_pulse_rx),
    .pulse_double (test_pulse_double),
    .clk_out      (rx_clock)
  );

  bmrx_clock_mux u_fab_mux (
    .clk0    (clk_fab),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (fab_clock)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each crossing is reset on both sides by the AND of the two resets,
  // released in the side's own clock.
  logic core_rx_arst_n;
  logic fab_core_arst_n;
  logic fab_rx_arst_n;

  assign core_rx_arst_n  = rst_core_n & rst_rx_n;
  assign fab_core_arst_n = rst_fab_n & rst_core_n;
  assign fab_rx_arst_n   = rst_fab_n & rst_rx_n;

  logic core_rst_n;
  logic core_rx_rst_n;
  logic core_fab_rst_n;
  logic rx_rst_n;
  logic rx_fab_rst_n;
  logic fab_rst_n;
  logic fab_core_rst_n;
  logic fab_rx_rst_n;

  bmrx_reset_sync u_rst_core (
    .clk       (core_clock),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  bmrx_reset_sync u_rst_core_rx (
    .clk       (core_clock),
    .arst_n    (core_rx_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_rx_rst_n)
  );

  bmrx_reset_sync u_rst_core_fab (
    .clk       (core_clock),
    .arst_n    (fab_core_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_fab_rst_n)
  );

  // every clk_rx flop sits on the receive-to-core crossing
  bmrx_reset_sync u_rst_rx (
    .clk       (rx_clock),
    .arst_n    (core_rx_arst_n),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n)
  );

  bmrx_reset_sync u_rst_rx_fab (
    .clk       (rx_clock),
    .arst_n    (fab_rx_arst_n),
    .test_mode (test_mode),
    .rst_n     (rx_fab_rst_n)
  );

  bmrx_reset_sync u_rst_fab (
    .clk       (fab_clock),
    .arst_n    (rst_fab_n),
    .test_mode (test_mode),
    .rst_n     (fab_rst_n)
  );

  // The fabric side of the register handshake ANDs this with fab_rst_n, so
  // that a fabric reset alone leaves the core-up indication steady
  bmrx_reset_sync u_rst_fab_core (
    .clk       (fab_clock),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (fab_core_rst_n)
  );

  bmrx_reset_sync u_rst_fab_rx (
    .clk       (fab_clock),
    .arst_n    (fab_rx_arst_n),
    .test_mode (test_mode),
    .rst_n     (fab_rx_rst_n)
  );

  // The receive crossing's reset clears asynchronously, so the core datapath,
  // which that reset does not reset, sees it only through this synchronizer.
  logic rx_up;

  bmrx_sync #(.WIDTH(1), .STAGES(2)) u_rx_up_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .d     (core_rx_rst_n),
    .q     (rx_up)
  );

  // ---------------------------------------------------------------------------
  // Level crossings
  // ---------------------------------------------------------------------------

  logic       frame_ready;
  logic       frame_ready_core;
  logic       frame_ready_fab;
  logic [3:0] lane_enable;
  logic [3:0] lane_enable_rx;

  bmrx_sync #(.WIDTH(1), .STAGES(2)) u_ready_core_sync (
    .clk   (core_clock),
    .rst_n (core_rx_rst_n),
    .d     (frame_ready),
    .q     (frame_ready_core)
  );

  bmrx_sync #(.WIDTH(1), .STAGES(2)) u_ready_fab_sync (
    .clk   (fab_clock),
    .rst_n (fab_rx_rst_n),
    .d     (frame_ready),
    .q     (frame_ready_fab)
  );

  bmrx_sync #(.WIDTH(4), .STAGES(2)) u_enable_sync (
    .clk   (rx_clock),
    .rst_n (rx_fab_rst_n),
    .d     (lane_enable),
    .q     (lane_enable_rx)
  );

  // ---------------------------------------------------------------------------
  // Frame start
  // ---------------------------------------------------------------------------

  logic frame_toggle;
  logic frame_start;

  bmrx_frame_sync u_frame_sync (
    .clk         (rx_clock),
    .rst_n       (rx_rst_n),
    .toggle      (frame_toggle),
    .frame_start (frame_start),
    .ready       (frame_ready)
  );

  // ---------------------------------------------------------------------------
  // Grant path
  // ---------------------------------------------------------------------------

  logic [3:0]        grant_wr_valid;
  logic [3:0]        grant_wr_ready;
  logic [127:0]      grant_wr_data;
  logic [3:0]        grant_valid;
  logic [3:0][127:0] grant_data;
  logic [3:0][1:0]   grant_waits;
  logic [3:0]        grant_pop;

  logic             lookup_valid;
  logic             lookup_ready;
  logic [1:0]       lookup_port;
  logic [7:0]       lookup_onu;
  logic             lookup_done;
  logic [16:0]      lookup_eqd;
  logic [1:0]       lookup_profile;

  logic             ctx_init_done;
  logic [16:0]      frame_len;
  logic [3:0][73:0] profiles;

  bmrx_grant_align u_grant_align (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .link_rst_n        (core_rx_rst_n),
    .rx_ready          (frame_ready_core),
    .init_done         (ctx_init_done),
    .frame_len         (frame_len),
    .profiles          (profiles),
    .bwmap_valid       (bwmap_valid),
    .bwmap_ready       (bwmap_ready),
    .bwmap_port        (bwmap_port),
    .bwmap_onu         (bwmap_onu),
    .bwmap_alloc       (bwmap_alloc),
    .bwmap_frame_start (bwmap_frame_start),
    .frame_toggle      (frame_toggle),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_port       (lookup_port),
    .lookup_onu        (lookup_onu),
    .lookup_done       (lookup_done),
    .lookup_eqd        (lookup_eqd),
    .lookup_profile    (lookup_profile),
    .grant_valid       (grant_wr_valid),
    .grant_ready       (grant_wr_ready),
    .grant_data        (grant_wr_data)
  );

  bmrx_grant_fifo u_grant0 (
    .wr_clk   (core_clock),
    .wr_rst_n (core_rx_rst_n),
    .wr_valid (grant_wr_valid[0]),
    .wr_ready (grant_wr_ready[0]),
    .wr_data  (grant_wr_data),
    .rd_clk   (rx_clock),
    .rd_rst_n (rx_rst_n),
    .rd_frame (frame_start),
    .rd_valid (grant_valid[0]),
    .rd_data  (grant_data[0]),
    .rd_waits (grant_waits[0]),
    .rd_pop   (grant_pop[0])
  );

  bmrx_grant_fifo u_grant1 (
    .wr_clk   (core_clock),
    .wr_rst_n (core_rx_rst_n),
    .wr_valid (grant_wr_valid[1]),
    .wr_ready (grant_wr_ready[1]),
    .wr_data  (grant_wr_data),
    .rd_clk   (rx_clock),
    .rd_rst_n (rx_rst_n),
    .rd_frame (frame_start),
    .rd_valid (grant_valid[1]),
    .rd_data  (grant_data[1]),
    .rd_waits (grant_waits[1]),
    .rd_pop   (grant_pop[1])
  );

  bmrx_grant_fifo u_grant2 (
    .wr_clk   (core_clock),
    .wr_rst_n (core_rx_rst_n),
    .wr_valid (grant_wr_valid[2]),
    .wr_ready (grant_wr_ready[2]),
    .wr_data  (grant_wr_data),
    .rd_clk   (rx_clock),
    .rd_rst_n (rx_rst_n),
    .rd_frame (frame_start),
    .rd_valid (grant_valid[2]),
    .rd_data  (grant_data[2]),
    .rd_waits (grant_waits[2]),
    .rd_pop   (grant_pop[2])
  );

  bmrx_grant_fifo u_grant3 (
    .wr_clk   (core_clock),
    .wr_rst_n (core_rx_rst_n),
    .wr_valid (grant_wr_valid[3]),
    .wr_ready (grant_wr_ready[3]),
    .wr_data  (grant_wr_data),
    .rd_clk   (rx_clock),
    .rd_rst_n (rx_rst_n),
    .rd_frame (frame_start),
    .rd_valid (grant_valid[3]),
    .rd_data  (grant_data[3]),
    .rd_waits (grant_waits[3]),
    .rd_pop   (grant_pop[3])
  );

  // ---------------------------------------------------------------------------
  // Lanes and receive FIFOs
  // ---------------------------------------------------------------------------

  logic [3:0]       rxf_push;
  logic [3:0][17:0] rxf_wdata;
  logic [3:0]       rxf_full;
  logic [3:0]       rxf_valid;
  logic [3:0][17:0] rxf_rdata;
  logic [3:0]       rxf_pop;

  bmrx_lane u_lane0 (
    .clk         (rx_clock),
    .rst_n       (rx_rst_n),
    .samples     (lane0_samples),
    .enable      (lane_enable_rx[0]),
    .frame_start (frame_start),
    .grant_valid (grant_valid[0]),
    .grant_data  (grant_data[0]),
    .grant_waits (grant_waits[0]),
    .grant_pop   (grant_pop[0]),
    .rxf_push    (rxf_push[0]),
    .rxf_data    (rxf_wdata[0]),
    .rxf_full    (rxf_full[0])
  );

  bmrx_lane u_lane1 (
    .clk         (rx_clock),
    .rst_n       (rx_rst_n),
    .samples     (lane1_samples),
    .enable      (lane_enable_rx[1]),
    .frame_start (frame_start),
    .grant_valid (grant_valid[1]),
    .grant_data  (grant_data[1]),
    .grant_waits (grant_waits[1]),
    .grant_pop   (grant_pop[1]),
    .rxf_push    (rxf_push[1]),
    .rxf_data    (rxf_wdata[1]),
    .rxf_full    (rxf_full[1])
  );

  bmrx_lane u_lane2 (
    .clk         (rx_clock),
    .rst_n       (rx_rst_n),
    .samples     (lane2_samples),
    .enable      (lane_enable_rx[2]),
    .frame_start (frame_start),
    .grant_valid (grant_valid[2]),
    .grant_data  (grant_data[2]),
    .grant_waits (grant_waits[2]),
    .grant_pop   (grant_pop[2]),
    .rxf_push    (rxf_push[2]),
    .rxf_data    (rxf_wdata[2]),
    .rxf_full    (rxf_full[2])
  );

  bmrx_lane u_lane3 (
    .clk         (rx_clock),
    .rst_n       (rx_rst_n),
    .samples     (lane3_samples),
    .enable      (lane_enable_rx[3]),
    .frame_start (frame_start),
    .grant_valid (grant_valid[3]),
    .grant_data  (grant_data[3]),
    .grant_waits (grant_waits[3]),
    .grant_pop   (grant_pop[3]),
    .rxf_push    (rxf_push[3]),
    .rxf_data    (rxf_wdata[3]),
    .rxf_full    (rxf_full[3])
  );

  bmrx_rx_fifo u_rx_fifo0 (
    .wr_clk   (rx_clock),
    .wr_rst_n (rx_rst_n),
    .push     (rxf_push[0]),
    .wdata    (rxf_wdata[0]),
    .full     (rxf_full[0]),
    .rd_clk   (core_clock),
    .rd_rst_n (core_rx_rst_n),
    .valid    (rxf_valid[0]),
    .rdata    (rxf_rdata[0]),
    .pop      (rxf_pop[0]),
    .test_en  (scan_en)
  );

  bmrx_rx_fifo u_rx_fifo1 (
    .wr_clk   (rx_clock),
    .wr_rst_n (rx_rst_n),
    .push     (rxf_push[1]),
    .wdata    (rxf_wdata[1]),
    .full     (rxf_full[1]),
    .rd_clk   (core_clock),
    .rd_rst_n (core_rx_rst_n),
    .valid    (rxf_valid[1]),
    .rdata    (rxf_rdata[1]),
    .pop      (rxf_pop[1]),
    .test_en  (scan_en)
  );

  bmrx_rx_fifo u_rx_fifo2 (
    .wr_clk   (rx_clock),
    .wr_rst_n (rx_rst_n),
    .push     (rxf_push[2]),
    .wdata    (rxf_wdata[2]),
    .full     (rxf_full[2]),
    .rd_clk   (core_clock),
    .rd_rst_n (core_rx_rst_n),
    .valid    (rxf_valid[2]),
    .rdata    (rxf_rdata[2]),
    .pop      (rxf_pop[2]),
    .test_en  (scan_en)
  );

  bmrx_rx_fifo u_rx_fifo3 (
    .wr_clk   (rx_clock),
    .wr_rst_n (rx_rst_n),
    .push     (rxf_push[3]),
    .wdata    (rxf_wdata[3]),
    .full     (rxf_full[3]),
    .rd_clk   (core_clock),
    .rd_rst_n (core_rx_rst_n),
    .valid    (rxf_valid[3]),
    .rdata    (rxf_rdata[3]),
    .pop      (rxf_pop[3]),
    .test_en  (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Decoder path
  // ---------------------------------------------------------------------------

  logic        cw_we;
  logic [6:0]  cw_waddr;
  logic [63:0] cw_wdata;
  logic        cw_re;
  logic [6:0]  cw_raddr;
  logic [63:0] cw_rdata;

  logic        dec_in_valid;
  logic [1:0]  dec_in_port;
  logic [63:0] dec_in_data;
  logic        dec_in_first;
  logic        dec_in_last;
  logic [4:0]  dec_in_words;
  logic        dec_in_ready;
  logic        dec_drop;
  logic        dec_drop_possible;
  logic [3:0]  dec_drop_ports;
  logic        dec_res_valid;
  logic        dec_res_pop;
  logic [1:0]  dec_res_port;
  logic [1:0]  dec_res_status;
  logic [4:0]  dec_res_count;
  logic [4:0]  dec_res_word;
  logic [63:0] dec_res_fix;

  logic        word_valid;
  logic        word_ready;
  logic [1:0]  word_kind;
  logic [1:0]  word_port;
  logic [63:0] word_data;
  logic [1:0]  word_status;
  logic        word_last;
  logic [4:0]  word_symbols;

  bmrx_fec_in u_fec_in (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .rx_up         (rx_up),
    .rxf_valid     (rxf_valid),
    .rxf_data      (rxf_rdata),
    .rxf_pop       (rxf_pop),
    .cw_we         (cw_we),
    .cw_waddr      (cw_waddr),
    .cw_wdata      (cw_wdata),
    .cw_re         (cw_re),
    .cw_raddr      (cw_raddr),
    .cw_rdata      (cw_rdata),
    .in_valid      (dec_in_valid),
    .in_port       (dec_in_port),
    .in_data       (dec_in_data),
    .in_first      (dec_in_first),
    .in_last       (dec_in_last),
    .in_words      (dec_in_words),
    .in_ready      (dec_in_ready),
    .drop          (dec_drop),
    .drop_possible (dec_drop_possible),
    .drop_ports    (dec_drop_ports),
    .res_valid     (dec_res_valid),
    .res_pop       (dec_res_pop),
    .res_port      (dec_res_port),
    .res_status    (dec_res_status),
    .res_count     (dec_res_count),
    .res_word      (dec_res_word),
    .res_fix       (dec_res_fix),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_kind     (word_kind),
    .word_port     (word_port),
    .word_data     (word_data),
    .word_status   (word_status),
    .word_last     (word_last),
    .word_symbols  (word_symbols)
  );

  bmrx_tpram_128x64 u_cw (
    .wclk  (core_clock),
    .we    (cw_we),
    .waddr (cw_waddr),
    .wdata (cw_wdata),
    .rclk  (core_clock),
    .re    (cw_re),
    .raddr (cw_raddr),
    .rdata (cw_rdata)
  );

  bmrx_rs_dec #(.FEC_SYMBOLS(8)) u_rs_dec (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .in_valid      (dec_in_valid),
    .in_port       (dec_in_port),
    .in_data       (dec_in_data),
    .in_first      (dec_in_first),
    .in_last       (dec_in_last),
    .in_words      (dec_in_words),
    .in_ready      (dec_in_ready),
    .drop          (dec_drop),
    .drop_possible (dec_drop_possible),
    .drop_ports    (dec_drop_ports),
    .res_valid     (dec_res_valid),
    .res_pop       (dec_res_pop),
    .res_port      (dec_res_port),
    .res_status    (dec_res_status),
    .res_count     (dec_res_count),
    .res_word      (dec_res_word),
    .res_fix       (dec_res_fix)
  );

  // ---------------------------------------------------------------------------
  // Output formatter
  // ---------------------------------------------------------------------------

  logic        upd_valid;
  logic        upd_ready;
  logic [1:0]  upd_port;
  logic [7:0]  upd_onu;
  logic [15:0] upd_corrected;
  logic [7:0]  upd_uncorrectable;

  logic [3:0]  burst_done;
  logic [3:0]  late;
  logic [3:0]  lost;
  logic        released;

  bmrx_formatter u_formatter (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_kind         (word_kind),
    .word_port         (word_port),
    .word_data         (word_data),
    .word_status       (word_status),
    .word_last         (word_last),
    .word_symbols      (word_symbols),
    .mac_valid         (mac_valid),
    .mac_ready         (mac_ready),
    .mac_data          (mac_data),
    .mac_sideband      (mac_sideband),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_port          (upd_port),
    .upd_onu           (upd_onu),
    .upd_corrected     (upd_corrected),
    .upd_uncorrectable (upd_uncorrectable),
    .burst_done        (burst_done),
    .late              (late),
    .lost              (lost),
    .released          (released)
  );

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------

  logic             cmd_valid;
  logic             cmd_ready;
  logic [1:0]       cmd_op;
  logic [1:0]       cmd_port;
  logic [7:0]       cmd_onu;
  logic [16:0]      cmd_eqd;
  logic [1:0]       cmd_profile;
  logic             cmd_done;
  logic [63:0]      cmd_data;

  logic [3:0]       ctx_ce;
  logic [3:0]       ctx_we;
  logic [3:0][7:0]  ctx_addr;
  logic [3:0][63:0] ctx_wdata;
  logic [3:0][63:0] ctx_rdata;

  bmrx_ctx_arb u_ctx_arb (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .init_done         (ctx_init_done),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_port       (lookup_port),
    .lookup_onu        (lookup_onu),
    .lookup_done       (lookup_done),
    .lookup_eqd        (lookup_eqd),
    .lookup_profile    (lookup_profile),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_port          (upd_port),
    .upd_onu           (upd_onu),
    .upd_corrected     (upd_corrected),
    .upd_uncorrectable (upd_uncorrectable),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_port          (cmd_port),
    .cmd_onu           (cmd_onu),
    .cmd_eqd           (cmd_eqd),
    .cmd_profile       (cmd_profile),
    .cmd_done          (cmd_done),
    .cmd_data          (cmd_data),
    .ctx_ce            (ctx_ce),
    .ctx_we            (ctx_we),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_rdata         (ctx_rdata)
  );

  bmrx_spram_256x64 u_ctx0 (
    .clk   (core_clock),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (ctx_addr[0]),
    .wdata (ctx_wdata[0]),
    .rdata (ctx_rdata[0])
  );

  bmrx_spram_256x64 u_ctx1 (
    .clk   (core_clock),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (ctx_addr[1]),
    .wdata (ctx_wdata[1]),
    .rdata (ctx_rdata[1])
  );

  bmrx_spram_256x64 u_ctx2 (
    .clk   (core_clock),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (ctx_addr[2]),
    .wdata (ctx_wdata[2]),
    .rdata (ctx_rdata[2])
  );

  bmrx_spram_256x64 u_ctx3 (
    .clk   (core_clock),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (ctx_addr[3]),
    .wdata (ctx_wdata[3]),
    .rdata (ctx_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  bmrx_regs u_regs (
    .clk_fab         (fab_clock),
    .fab_rst_n       (fab_rst_n),
    .fab_link_rst_n  (fab_core_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .lane_enable     (lane_enable),
    .rx_up           (frame_ready_fab),
    .clk_core        (core_clock),
    .core_link_rst_n (core_fab_rst_n),
    .frame_len       (frame_len),
    .profiles        (profiles),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_port        (cmd_port),
    .cmd_onu         (cmd_onu),
    .cmd_eqd         (cmd_eqd),
    .cmd_profile     (cmd_profile),
    .cmd_done        (cmd_done),
    .cmd_data        (cmd_data),
    .burst_done      (burst_done),
    .late            (late),
    .lost            (lost),
    .released        (released)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
