// -----------------------------------------------------------------------------
// bmrx_regs_bus.sv  AHB-Lite slave and fabric-side registers
// -----------------------------------------------------------------------------

module bmrx_regs_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  // AHB-Lite slave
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

  // fabric-side registers
  output logic [3:0]  lane_enable,
  input  logic        rx_up,

  // request to the core side, held while req is high
  output logic        req,
  output logic        req_write,
  output logic [4:0]  req_index,
  output logic [31:0] req_wdata,
  output logic [73:0] req_profile,
  output logic [1:0]  req_port,
  output logic [7:0]  req_onu,
  output logic [16:0] req_eqd,
  output logic [1:0]  req_eqd_profile,

  // acknowledge from the core side, synchronized
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic [63:0] ack_context
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [4:0] REG_ID          = 5'd0;
  localparam logic [4:0] REG_CTRL        = 5'd1;
  localparam logic [4:0] REG_STATUS      = 5'd2;
  localparam logic [4:0] REG_FRAME_LEN   = 5'd3;
  localparam logic [4:0] REG_PROF_DLO    = 5'd4;
  localparam logic [4:0] REG_PROF_DHI    = 5'd5;
  localparam logic [4:0] REG_PROF_CFG    = 5'd6;
  localparam logic [4:0] REG_PROF_COMMIT = 5'd7;
  localparam logic [4:0] REG_CTX_ADDR    = 5'd8;
  localparam logic [4:0] REG_CTX_CFG     = 5'd9;
  localparam logic [4:0] REG_CTX_CMD     = 5'd10;
  localparam logic [4:0] REG_CTX_DLO     = 5'd11;
  localparam logic [4:0] REG_CTX_DHI     = 5'd12;
  localparam logic [4:0] REG_PORT_STAT0  = 5'd16;
  localparam logic [4:0] REG_RELEASED    = 5'd20;

  localparam logic [31:0] ID_VALUE = 32'h424D_5258;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       address_phase;
  logic [4:0] index;
  logic       mapped;
  logic       read_only;
  logic       core_side;
  logic       bad_access;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign index         = ahb_haddr[6:2];

  always_comb begin
    mapped    = ahb_haddr[11:7] == 5'd0 && ahb_haddr[1:0] == 2'd0
             && (index <= REG_CTX_DHI || (index >= REG_PORT_STAT0 && index <= REG_RELEASED));
    read_only = index == REG_ID || index == REG_STATUS || index == REG_CTX_DLO
             || index == REG_CTX_DHI || index >= REG_PORT_STAT0;
    core_side = index == REG_FRAME_LEN || index == REG_PROF_COMMIT || index == REG_CTX_CMD
             || index >= REG_PORT_STAT0;
  end

  assign bad_access = ahb_hsize != 3'b010 || !mapped || (ahb_hwrite && read_only);

  // ---------------------------------------------------------------------------
  // Core link state
  // ---------------------------------------------------------------------------

  // The core link reset clears asynchronously, so the transfer state sees it
  // only through this synchronizer. The request is reset by the link reset
  // at once and raised only while core_up is 1, so an access that sees
  // core_up fall has no request outstanding. The synchronizer has no reset of
  // its own, so that it still shows the core link after a fabric reset.
  logic core_up;

  bmrx_sync #(.WIDTH(1), .STAGES(2)) u_core_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (link_rst_n),
    .q     (core_up)
  );

  // ---------------------------------------------------------------------------
  // Fabric-side registers
  // ---------------------------------------------------------------------------

  // A write lands at the end of its data phase. The next values feed the read
  // mux, so a read right behind a write returns the new value.
  logic        write_pending;
  logic [4:0]  write_index;

  logic [31:0] delimiter_low;
  logic [31:0] delimiter_high;
  logic [4:0]  threshold;
  logic [3:0]  window;
  logic        fec;
  logic [63:0] context_word;

  logic [3:0]  lane_enable_next;
  logic [31:0] delimiter_low_next;
  logic [31:0] delimiter_high_next;
  logic [4:0]  threshold_next;
  logic [3:0]  window_next;
  logic        fec_next;
  logic [1:0]  port_next;
  logic [7:0]  onu_next;
  logic [16:0] eqd_next;
  logic [1:0]  eqd_profile_next;

  always_comb begin
    lane_enable_next    = lane_enable;
    delimiter_low_next  = delimiter_low;
    delimiter_high_next = delimiter_high;
    threshold_next      = threshold;
    window_next         = window;
    fec_next            = fec;
    port_next           = req_port;
    onu_next            = req_onu;
    eqd_next            = req_eqd;
    eqd_profile_next    = req_eqd_profile;
    if (write_pending) begin
      case (write_index)
        REG_CTRL: begin
          lane_enable_next = ahb_hwdata[3:0];
        end
        REG_PROF_DLO: begin
          delimiter_low_next = ahb_hwdata;
        end
        REG_PROF_DHI: begin
          delimiter_high_next = ahb_hwdata;
        end
        REG_PROF_CFG: begin
          threshold_next = ahb_hwdata[4:0];
          window_next    = ahb_hwdata[11:8];
          fec_next       = ahb_hwdata[16];
        end
        REG_CTX_ADDR: begin
          onu_next  = ahb_hwdata[7:0];
          port_next = ahb_hwdata[9:8];
        end
        REG_CTX_CFG: begin
          eqd_next         = ahb_hwdata[16:0];
          eqd_profile_next = ahb_hwdata[18:17];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable     <= 4'd0;
      delimiter_low   <= 32'd0;
      delimiter_high  <= 32'd0;
      threshold       <= 5'd0;
      window          <= 4'd0;
      fec             <= 1'b0;
      req_port        <= 2'd0;
      req_onu         <= 8'd0;
      req_eqd         <= 17'd0;
      req_eqd_profile <= 2'd0;
    end else begin
      lane_enable     <= lane_enable_next;
      delimiter_low   <= delimiter_low_next;
      delimiter_high  <= delimiter_high_next;
      threshold       <= threshold_next;
      window          <= window_next;
      fec             <= fec_next;
      req_port        <= port_next;
      req_onu         <= onu_next;
      req_eqd         <= eqd_next;
      req_eqd_profile <= eqd_profile_next;
    end
  end

  assign req_profile = {fec, window, threshold, delimiter_high, delimiter_low};

  logic [31:0] read_value;

  always_comb begin
    case (index)
      REG_ID:       read_value = ID_VALUE;
      REG_CTRL:     read_value = {28'd0, lane_enable_next};
      REG_STATUS:   read_value = {30'd0, rx_up, core_up};
      REG_PROF_DLO: read_value = delimiter_low_next;
      REG_PROF_DHI: read_value = delimiter_high_next;
      REG_PROF_CFG: read_value = {15'd0, fec_next, 4'd0, window_next, 3'd0, threshold_next};
      REG_CTX_ADDR: read_value = {22'd0, port_next, onu_next};
      REG_CTX_CFG:  read_value = {13'd0, eqd_profile_next, eqd_next};
      REG_CTX_DLO:  read_value = context_word[31:0];
      REG_CTX_DHI:  read_value = context_word[63:32];
      default:      read_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    CORE_WAIT,
    CORE_BUSY
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      write_pending <= 1'b0;
      write_index   <= REG_ID;
      req_write     <= 1'b0;
      req_index     <= REG_ID;
      req_wdata     <= 32'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      context_word  <= 64'd0;
    end else begin
      write_pending <= 1'b0;
      case (state)
        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state         <= IDLE;
        end

        CORE_WAIT: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (!ack) begin
            req_wdata <= ahb_hwdata;
            state     <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (ack) begin
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= ack_rdata;
            if (req_write && req_index == REG_CTX_CMD && req_wdata == 32'd1) begin
              context_word <= ack_context;
            end
            state <= IDLE;
          end
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (address_phase) begin
            if (bad_access) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ERROR;
            end else if (core_side) begin
              ahb_hreadyout <= 1'b0;
              req_write     <= ahb_hwrite;
              req_index     <= index;
              state         <= CORE_WAIT;
            end else if (ahb_hwrite) begin
              write_pending <= 1'b1;
              write_index   <= index;
            end else begin
              ahb_hrdata <= read_value;
            end
          end
        end
      endcase
    end
  end

  // request level, cleared by either reset
  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      req <= 1'b0;
    end else if (state == CORE_WAIT && !ack && core_up) begin
      req <= 1'b1;
    end else if (state == CORE_BUSY && ack) begin
      req <= 1'b0;
    end
  end

endmodule
