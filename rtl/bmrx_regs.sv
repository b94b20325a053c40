// -----------------------------------------------------------------------------
// bmrx_regs.sv  Register block with fabric-to-core handshake
// -----------------------------------------------------------------------------

module bmrx_regs (
  // fabric side
  input  logic             clk_fab,
  input  logic             fab_rst_n,
  input  logic             fab_link_rst_n,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  output logic [3:0]       lane_enable,
  input  logic             rx_up,

  // core side
  input  logic             clk_core,
  input  logic             core_link_rst_n,

  output logic [16:0]      frame_len,
  output logic [3:0][73:0] profiles,

  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic [1:0]       cmd_op,
  output logic [1:0]       cmd_port,
  output logic [7:0]       cmd_onu,
  output logic [16:0]      cmd_eqd,
  output logic [1:0]       cmd_profile,
  input  logic             cmd_done,
  input  logic [63:0]      cmd_data,

  input  logic [3:0]       burst_done,
  input  logic [3:0]       late,
  input  logic [3:0]       lost,
  input  logic             released
);

  logic        req;
  logic        req_core;
  logic        req_write;
  logic [4:0]  req_index;
  logic [31:0] req_wdata;
  logic [73:0] req_profile;
  logic [1:0]  req_port;
  logic [7:0]  req_onu;
  logic [16:0] req_eqd;
  logic [1:0]  req_eqd_profile;

  logic        ack;
  logic        ack_fab;
  logic [31:0] ack_rdata;
  logic [63:0] ack_context;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  logic fab_handshake_rst_n;

  assign fab_handshake_rst_n = fab_rst_n & fab_link_rst_n;

  bmrx_regs_bus u_bus (
    .clk             (clk_fab),
    .rst_n           (fab_rst_n),
    .link_rst_n      (fab_link_rst_n),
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
    .rx_up           (rx_up),
    .req             (req),
    .req_write       (req_write),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .req_profile     (req_profile),
    .req_port        (req_port),
    .req_onu         (req_onu),
    .req_eqd         (req_eqd),
    .req_eqd_profile (req_eqd_profile),
    .ack             (ack_fab),
    .ack_rdata       (ack_rdata),
    .ack_context     (ack_context)
  );

  // ---------------------------------------------------------------------------
  // Handshake synchronizers
  // ---------------------------------------------------------------------------

  bmrx_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (req),
    .q     (req_core)
  );

  bmrx_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (clk_fab),
    .rst_n (fab_handshake_rst_n),
    .d     (ack),
    .q     (ack_fab)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  bmrx_regs_core u_core (
    .clk             (clk_core),
    .rst_n           (core_link_rst_n),
    .req             (req_core),
    .req_write       (req_write),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .req_profile     (req_profile),
    .req_port        (req_port),
    .req_onu         (req_onu),
    .req_eqd         (req_eqd),
    .req_eqd_profile (req_eqd_profile),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_context     (ack_context),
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

endmodule
