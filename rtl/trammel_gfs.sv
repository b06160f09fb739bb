// Trammel-GFS top level

module trammel_gfs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  input  logic [63:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  output logic         s_axis_pix_tready,
  input  logic         s_axis_pix_tlast,

  input  logic [143:0] corner_data,
  input  logic         corner_valid,
  output logic         corner_ready,

  output logic [31:0]  m_axis_mod_tdata,
  output logic         m_axis_mod_tvalid,
  input  logic         m_axis_mod_tready,
  output logic         m_axis_mod_tlast,
  output logic         m_axis_mod_tuser,

  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // The back end stitches the chains, so the RTL leaves scan_in unread and ties scan_out low
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int BANKS = 12;

  // Resets and holds
  logic                         core_rst_n;
  logic                         lite_domain_rst_n;
  logic                         core_hold;
  logic                         lite_hold;

  // Configuration
  logic                         ctrl_enable;
  logic                         ctrl_start;
  logic                         ctrl_prio;
  logic [5:0]                   grid_cols;
  logic [5:0]                   grid_rows;
  logic [1:0]                   refine;
  logic [5:0]                   job_cols;
  logic [5:0]                   job_rows;
  logic [1:0]                   job_refine;
  logic                         start_taken;

  // Loader to banks, tile copies and solver
  logic [BANKS-1:0]             load_we;
  logic [8:0]                   load_addr;
  logic [63:0]                  load_wdata;
  logic                         tile_we;
  logic [7:0]                   tile_addr;
  logic [15:0]                  tile_wdata;
  logic                         region_ready;
  logic                         corners_ready;
  logic [1:0]                   corner_pick;
  logic [35:0]                  corner_word;
  logic                         accept;
  logic                         job_start;

  // Banks and fetch
  logic [BANKS-1:0]             bank_read_en;
  logic [BANKS-1:0][8:0]        bank_read_addr;
  logic [BANKS-1:0][63:0]       bank_rdata;
  logic [LANES-1:0]             request_valid;
  logic [LANES-1:0][3:0]        request_slot_valid;
  logic [LANES-1:0][3:0][3:0]   request_bank;
  logic [LANES-1:0][3:0][8:0]   request_addr;
  logic [LANES-1:0]             stall;
  logic                         conflict;
  logic [LANES-1:0][3:0][63:0]  slot_data;

  // Lanes
  logic [7:0][31:0]             h;
  logic [5:0]                   cols;
  logic [5:0]                   rows;
  logic                         lane_start;
  logic                         lane_mode;
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             lane_issue;
  logic [LANES-1:0]             sample_valid;
  logic [LANES-1:0][15:0]       sample_value;
  logic [LANES-1:0][8:0]        sample_threshold;
  logic [LANES-1:0][19:0]       sample_x;
  logic [LANES-1:0][19:0]       sample_y;
  logic [LANES-1:0][7:0]        sample_index;
  logic [LANES-1:0]             sample_axis;
  logic [LANES-1:0]             sample_last;
  logic [LANES-1:0]             module_valid;
  logic [LANES-1:0]             module_bit;
  logic [LANES-1:0][4:0]        module_row;
  logic [LANES-1:0][4:0]        module_col;
  logic [5:0]                   row_limit;

  // Edge finder and solver
  logic [8:0]                   edge_count;
  // Leave the per-axis edge counts unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                   edge_count_row;
  logic [7:0]                   edge_count_column;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         edge_busy;
  logic                         edge_read_en;
  logic [7:0]                   edge_read_addr;
  logic [31:0]                  edge_read_data;
  logic                         round_start;
  logic                         walk_start;
  logic                         walk_done;
  logic                         busy;

  // Events and counters
  logic                         ev_done;
  logic                         ev_corners;
  logic                         ev_pivot;
  logic                         ev_edges;
  logic                         ev_last;
  logic [15:0]                  job_count;
  logic [15:0]                  conflict_count;
  logic [15:0]                  walk_cycles;

  assign scan_out = '0;

  // Reset synchronizers
  tg_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n),
    .hold      (core_hold)
  );

  tg_reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_n_in  (lite_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lite_domain_rst_n),
    .hold      (lite_hold)
  );

  // Loader
  tg_loader u_loader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lite_hold         (lite_hold),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .corner_data       (corner_data),
    .corner_valid      (corner_valid),
    .corner_ready      (corner_ready),
    .accept            (accept),
    .start             (ctrl_start),
    .grid_cols         (grid_cols),
    .grid_rows         (grid_rows),
    .refine            (refine),
    .job_start         (job_start),
    .load_we           (load_we),
    .load_addr         (load_addr),
    .load_wdata        (load_wdata),
    .tile_we           (tile_we),
    .tile_addr         (tile_addr),
    .tile_wdata        (tile_wdata),
    .region_ready      (region_ready),
    .corners_ready     (corners_ready),
    .corner_pick       (corner_pick),
    .corner_word       (corner_word),
    .job_cols          (job_cols),
    .job_rows          (job_rows),
    .job_refine        (job_refine),
    .start_taken       (start_taken),
    .ev_last           (ev_last)
  );

  // Pixel banks
  for (genvar index = 0; index < BANKS; index++) begin : bank
    tg_bank u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .load_we    (load_we[index]),
      .load_addr  (load_addr),
      .load_wdata (load_wdata),
      .read_en    (bank_read_en[index]),
      .read_addr  (bank_read_addr[index]),
      .rdata      (bank_rdata[index])
    );
  end

  // Bank arbiter and crossbar
  tg_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prio               (ctrl_prio),
    .request_valid      (request_valid),
    .request_slot_valid (request_slot_valid),
    .request_bank       (request_bank),
    .request_addr       (request_addr),
    .bank_read_en       (bank_read_en),
    .bank_read_addr     (bank_read_addr),
    .stall              (stall),
    .conflict           (conflict),
    .bank_rdata         (bank_rdata),
    .slot_data          (slot_data)
  );

  // Sample lanes
  for (genvar index = 0; index < LANES; index++) begin : lane
    tg_lane #(
      .LANE  (index),
      .LANES (LANES)
    ) u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .h                  (h),
      .cols               (cols),
      .rows               (rows),
      .start              (lane_start),
      .mode               (lane_mode),
      .busy               (lane_busy[index]),
      .request_valid      (request_valid[index]),
      .request_slot_valid (request_slot_valid[index]),
      .request_bank       (request_bank[index]),
      .request_addr       (request_addr[index]),
      .stall              (stall[index]),
      .slot_data          (slot_data[index]),
      .tile_we            (tile_we),
      .tile_addr          (tile_addr),
      .tile_wdata         (tile_wdata),
      .sample_valid       (sample_valid[index]),
      .sample_value       (sample_value[index]),
      .sample_threshold   (sample_threshold[index]),
      .sample_x           (sample_x[index]),
      .sample_y           (sample_y[index]),
      .sample_index       (sample_index[index]),
      .sample_axis        (sample_axis[index]),
      .sample_last        (sample_last[index]),
      .module_valid       (module_valid[index]),
      .module_bit         (module_bit[index]),
      .module_row         (module_row[index]),
      .module_col         (module_col[index]),
      .row_limit          (row_limit),
      .issue              (lane_issue[index])
    );
  end

  // Edge finder
  tg_edge #(
    .LANES (LANES)
  ) u_edge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cols              (cols),
    .rows              (rows),
    .round_start       (round_start),
    .sample_valid      (sample_valid),
    .sample_value      (sample_value),
    .sample_threshold  (sample_threshold),
    .sample_x          (sample_x),
    .sample_y          (sample_y),
    .sample_index      (sample_index),
    .sample_axis       (sample_axis),
    .sample_last       (sample_last),
    .edge_count        (edge_count),
    .edge_count_row    (edge_count_row),
    .edge_count_column (edge_count_column),
    .edge_busy         (edge_busy),
    .edge_read_en      (edge_read_en),
    .edge_read_addr    (edge_read_addr),
    .edge_read_data    (edge_read_data)
  );

  // Geometry solver and job sequencer
  tg_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .corner_pick    (corner_pick),
    .corner_word    (corner_word),
    .region_ready   (region_ready),
    .corners_ready  (corners_ready),
    .ctrl_enable    (ctrl_enable),
    .cols_cfg       (job_cols),
    .rows_cfg       (job_rows),
    .refine_cfg     (job_refine),
    .accept         (accept),
    .job_start      (job_start),
    .busy           (busy),
    .edge_count     (edge_count),
    .edge_count_row (edge_count_row),
    .edge_busy      (edge_busy),
    .edge_read_en   (edge_read_en),
    .edge_read_addr (edge_read_addr),
    .edge_read_data (edge_read_data),
    .round_start    (round_start),
    .lane_busy      (lane_busy),
    .lane_issue     (lane_issue),
    .outpack_done   (walk_done),
    .conflict       (conflict),
    .h              (h),
    .cols           (cols),
    .rows           (rows),
    .lane_start     (lane_start),
    .lane_mode      (lane_mode),
    .walk_start     (walk_start),
    .ev_done        (ev_done),
    .ev_corners     (ev_corners),
    .ev_pivot       (ev_pivot),
    .ev_edges       (ev_edges),
    .job_count      (job_count),
    .conflict_count (conflict_count),
    .walk_cycles    (walk_cycles)
  );

  // Output packer
  tg_outpack #(
    .LANES (LANES)
  ) u_outpack (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .walk_start        (walk_start),
    .cols              (cols),
    .rows              (rows),
    .module_valid      (module_valid),
    .module_bit        (module_bit),
    .module_row        (module_row),
    .module_col        (module_col),
    .row_limit         (row_limit),
    .m_axis_mod_tdata  (m_axis_mod_tdata),
    .m_axis_mod_tvalid (m_axis_mod_tvalid),
    .m_axis_mod_tready (m_axis_mod_tready),
    .m_axis_mod_tlast  (m_axis_mod_tlast),
    .m_axis_mod_tuser  (m_axis_mod_tuser),
    .done              (walk_done)
  );

  // Registers
  tg_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_domain_rst_n),
    .core_hold      (core_hold),
    .lite_hold      (lite_hold),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .core_enable    (ctrl_enable),
    .core_start     (ctrl_start),
    .core_prio      (ctrl_prio),
    .core_cols      (grid_cols),
    .core_rows      (grid_rows),
    .core_refine    (refine),
    .start_taken    (start_taken),
    .busy           (busy),
    .edge_count     (edge_count),
    .job_count      (job_count),
    .conflict_count (conflict_count),
    .walk_cycles    (walk_cycles),
    .h              (h),
    .ev_done        (ev_done),
    .ev_corners     (ev_corners),
    .ev_pivot       (ev_pivot),
    .ev_edges       (ev_edges),
    .ev_last        (ev_last)
  );

endmodule
