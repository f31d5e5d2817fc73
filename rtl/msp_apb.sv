// -----------------------------------------------------------------------------
// msp_apb.sv  APB register block and its clock-domain crossings
// -----------------------------------------------------------------------------

module msp_apb (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration, clk domain
  input  logic        clk,
  input  logic        rst,
  output logic [31:0] cfg_clear_colour,
  output logic [3:0]  cfg_watermark,
  output logic        cfg_loaded,
  output logic        cfg_load,

  // Status, clk domain
  input  logic [2:0]  stat_state,
  input  logic        stat_flush_req,
  input  logic [15:0] stat_tile_count,
  input  logic [15:0] stat_flush_count,
  input  logic [15:0] stat_stray_count
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CLEAR_COLOR = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_TILE_COUNT  = 12'h010;
  localparam logic [11:0] ADDR_FLUSH_COUNT = 12'h014;
  localparam logic [11:0] ADDR_STRAY_COUNT = 12'h018;

  localparam logic [31:0] ID_VALUE         = 32'h4D53_5000;

  // ===========================================================================
  // Reset and ready
  // ===========================================================================

  logic prst;
  logic ready_q;

  msp_reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_n_raw (presetn),
    .rst       (prst)
  );

  always_ff @(posedge pclk) begin
    ready_q <= ~prst;
  end

  // The pin drops ready at once, ahead of the synchronized reset
  assign apb_pready = presetn & ready_q;

  // ===========================================================================
  // Access decode
  // ===========================================================================

  logic access;
  logic offset_valid;
  logic write_clear;
  logic write_phase;
  logic write_phase_q;
  logic pin_low_q;
  logic launch_hold;

  // A transfer completes only at an edge where apb_pready is high, and
  // apb_pready falls with presetn at once, so the decode takes it from the
  // pin. A write that presetn abandons in its access phase changes nothing.
  assign access       = apb_psel & apb_penable & apb_pready;
  assign offset_valid = (apb_paddr[1:0] == 2'b00) && (apb_paddr <= ADDR_STRAY_COUNT);
  assign write_clear  = access & apb_pwrite & (apb_paddr == ADDR_CLEAR_COLOR);

  // presetn falls asynchronously. When it falls close to the edge that ends
  // a write, the register's flops may each see it differently, so the write
  // may land in part; the synchronized reset clears the register two or three
  // edges later, and no read completes in between. The crossing launches
  // only from flops: not at the edge after a write's access phase, whether or
  // not the write completed, and not at an edge after one where the pin was
  // sampled low. A register that a write reached in part is thus never sent,
  // and every launch takes whole values that have stood for at least one edge.
  assign write_phase = apb_psel & apb_penable & ready_q & apb_pwrite;
  assign launch_hold = write_phase_q | pin_low_q;

  always_ff @(posedge pclk) begin
    pin_low_q     <= ~presetn;
    write_phase_q <= write_phase;
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic [31:0] clear_colour_q;
  logic [31:0] clear_colour_next;

  assign clear_colour_next = write_clear ? apb_pwdata : clear_colour_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      clear_colour_q <= '0;
    end else begin
      clear_colour_q <= clear_colour_next;
    end
  end

  // ===========================================================================
  // Crossings
  // ===========================================================================

  logic        cfg_loaded_int;
  logic [52:0] status_clk;
  logic [52:0] status_pclk;

  msp_cfg_cdc #(
    .WIDTH (32)
  ) u_cfg_cdc (
    .pclk       (pclk),
    .prst       (prst),
    .value      (clear_colour_q),
    .update     (write_clear),
    .hold       (launch_hold),
    .clk        (clk),
    .rst        (rst),
    .cfg_data   (cfg_clear_colour),
    .cfg_load   (cfg_load),
    .cfg_loaded (cfg_loaded_int)
  );

  // The watermark field is reserved in this revision
  assign cfg_watermark = 4'd0;
  assign cfg_loaded    = cfg_loaded_int;

  assign status_clk = {cfg_loaded_int, stat_flush_req, stat_state, stat_stray_count, stat_flush_count, stat_tile_count};

  msp_status_cdc #(
    .WIDTH (53)
  ) u_status_cdc (
    .clk      (clk),
    .rst      (rst),
    .status   (status_clk),
    .pclk     (pclk),
    .prst     (prst),
    .snapshot (status_pclk)
  );

  // ===========================================================================
  // Read data and error
  // ===========================================================================

  logic        snap_cfg_loaded;
  logic        snap_flush_req;
  logic [2:0]  snap_state;
  logic [15:0] snap_stray_count;
  logic [15:0] snap_flush_count;
  logic [15:0] snap_tile_count;
  logic [31:0] read_value;
  logic        open_transfer;
  logic [31:0] prdata_q;
  logic        pslverr_q;

  assign {snap_cfg_loaded, snap_flush_req, snap_state, snap_stray_count, snap_flush_count, snap_tile_count} = status_pclk;

  always_comb begin
    case (apb_paddr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = 32'd0;
      ADDR_CLEAR_COLOR: read_value = clear_colour_q;
      ADDR_STATUS:      read_value = {26'd0, snap_cfg_loaded, snap_flush_req, 1'b0, snap_state};
      ADDR_TILE_COUNT:  read_value = {16'd0, snap_tile_count};
      ADDR_FLUSH_COUNT: read_value = {16'd0, snap_flush_count};
      ADDR_STRAY_COUNT: read_value = {16'd0, snap_stray_count};
      default:          read_value = 32'd0;
    endcase
  end

  // Both outputs are registered in the setup phase and held until the transfer ends
  assign open_transfer = apb_psel & ~access;

  always_ff @(posedge pclk) begin
    if (prst) begin
      prdata_q  <= '0;
      pslverr_q <= 1'b0;
    end else begin
      prdata_q  <= (open_transfer & ~apb_pwrite) ? read_value : 32'd0;
      pslverr_q <= open_transfer & ~offset_valid;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pslverr = pslverr_q;

endmodule
