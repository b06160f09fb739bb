// Geometry solver
module tg_solver #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Loader and configuration
  output logic [1:0]            corner_pick,
  input  logic [35:0]           corner_word,
  input  logic                  region_ready,
  input  logic                  corners_ready,
  input  logic                  ctrl_enable,
  input  logic [5:0]            cols_cfg,
  input  logic [5:0]            rows_cfg,
  input  logic [1:0]            refine_cfg,
  output logic                  accept,
  output logic                  job_start,
  output logic                  busy,

  // Edge finder
  input  logic [8:0]            edge_count,
  input  logic [7:0]            edge_count_row,
  input  logic                  edge_busy,
  output logic                  edge_read_en,
  output logic [7:0]            edge_read_addr,
  input  logic [31:0]           edge_read_data,
  output logic                  round_start,

  // Lanes and output packer
  input  logic [LANES-1:0]      lane_busy,
  input  logic [LANES-1:0]      lane_issue,
  input  logic                  outpack_done,
  input  logic                  conflict,
  output logic [7:0][31:0]      h,
  output logic [5:0]            cols,
  output logic [5:0]            rows,
  output logic                  lane_start,
  output logic                  lane_mode,
  output logic                  walk_start,

  // Events and counters
  output logic                  ev_done,
  output logic                  ev_corners,
  output logic                  ev_pivot,
  output logic                  ev_edges,
  output logic [15:0]           job_count,
  output logic [15:0]           conflict_count,
  output logic [15:0]           walk_cycles
);

  localparam logic signed [11:0] MOMENT_WINDOW = -12'sd44;
  localparam logic signed [11:0] BACK_WINDOW = -12'sd40;
  localparam logic signed [11:0] PIVOT_SHIFT = 12'sd16;
  localparam logic signed [9:0]  EXPONENT_ZERO = -10'sd512;

  // Pass products that feed later slots are always X or Y times U or V
  localparam logic signed [11:0] PRODUCT_EXPONENT = -12'sd22;

  typedef enum logic [3:0] {
    FIT_IDLE,
    FIT_CORNERS,
    FIT_TURN,
    FIT_MOMENT,
    FIT_CROSS,
    FIT_ROW,
    FIT_PIVOT,
    FIT_RECIPROCAL,
    FIT_FORWARD,
    FIT_SCALE,
    FIT_BACK,
    FIT_COMMIT,
    FIT_FINISH
  } phase_t;

  typedef enum logic [1:0] {
    STEP_READ,
    STEP_DRAIN,
    STEP_RESULT,
    STEP_STORE
  } step_t;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_ZERO,
    TAG_INIT,
    TAG_A,
    TAG_B,
    TAG_COMMIT
  } tag_t;

  typedef enum logic [3:0] {
    SOURCE_X,
    SOURCE_Y,
    SOURCE_U,
    SOURCE_V,
    SOURCE_ONE,
    SOURCE_T0,
    SOURCE_T1,
    SOURCE_PRODUCT,
    SOURCE_READ,
    SOURCE_ZERO
  } source_t;

  typedef enum logic [2:0] {
    KIND_SINGLE,
    KIND_CHAIN,
    KIND_SQUARE,
    KIND_LINEAR,
    KIND_CROSS
  } kind_t;

  typedef struct packed {
    kind_t   kind;
    source_t first;
    source_t second;
    source_t third;
    logic [3:0] period;
  } moment_t;

  typedef struct packed {
    logic    valid;
    source_t a;
    source_t b;
    logic    high;
    logic    accumulate;
    logic [1:0] capture;
  } step_op_t;

  // Sequencer and fit handshake
  logic        fit_start;
  logic        fit_corners;
  logic        fit_done;
  logic        fit_corner_fail;
  logic        fit_pivot_fail;

  // Fit engine state
  phase_t      phase;
  step_t       step;
  logic [4:0]  index_i;
  logic [2:0]  index_j;
  logic [3:0]  read_count;
  logic [3:0]  drain;
  logic [8:0]  edges;
  logic [8:0]  points;

  // Accumulation pass
  moment_t     moment_next;
  moment_t     moment;
  step_op_t    pass_op;
  logic [8:0]  fetch_count;
  logic [7:0]  edge_address;
  logic [2:0]  fetch_timer;
  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_edge;
  logic [2:0][1:0] fetch_corner;
  logic        fetch_now;
  logic        slot_active;
  logic [2:0]  slot;
  logic        pass_fresh;
  logic        point_clk;
  logic signed [17:0] point_x;
  logic signed [17:0] point_y;
  logic [6:0]  point_u;
  logic [6:0]  point_v;
  logic signed [17:0] corner_x;
  logic signed [17:0] corner_y;
  logic        corners_next;
  logic        corner_store_x;
  logic        corner_store_y;
  logic [34:0] corner_wdata;

  // Dot product description
  logic [2:0]  term_total;
  logic [2:0]  term;
  logic [2:0]  back_row;
  logic        init_present;
  logic        init_negative;
  logic [5:0]  init_address;
  logic [5:0]  a_address;
  logic [5:0]  b_address;
  logic        term_negative;
  logic        single;
  logic signed [11:0] dot_window;
  logic signed [11:0] dot_window_q;
  logic signed [9:0]  diagonal_i;
  logic signed [9:0]  diagonal_j;
  logic signed [9:0]  exponent_one;
  logic signed [9:0]  exponent_uu;
  logic signed [9:0]  exponent_vv;
  logic signed [9:0]  exponent_quu;
  logic signed [9:0]  exponent_qvv;

  // Memory requests and returning tags
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_addr;
  logic [34:0] memory_wdata;
  // The macro is 64 bits wide and a word uses the low 35
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] memory_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [34:0] read_word;
  tag_t        request_tag;
  logic        request_read;
  logic [5:0]  request_addr;
  logic        request_write;
  logic [34:0] request_wdata;
  tag_t [2:0]  tag;
  logic [2:0]  tag_negative;
  logic [2:0]  tag_single;
  logic [2:0][2:0] tag_index;
  logic        low_pending;
  logic        low_negative;
  logic        low_single;

  // Operand registers shared by the pass and the dot products
  logic               hold_0_load;
  logic               hold_1_load;
  logic               hold_0_clk;
  logic               hold_1_clk;
  logic signed [24:0] hold_0_mantissa;
  logic signed [11:0] hold_0_exponent;
  logic signed [24:0] hold_1_mantissa;
  logic signed [11:0] hold_1_exponent;

  // Multiply-accumulate interface
  logic               issue;
  source_t            a_source;
  source_t            b_source;
  logic               b_high;
  logic signed [24:0] a_mantissa;
  logic signed [11:0] a_exponent;
  logic signed [24:0] b_mantissa;
  logic signed [11:0] b_exponent;
  logic signed [13:0] b_limb;
  logic signed [11:0] b_limb_exponent;
  logic signed [11:0] window;
  logic               clear;
  logic               single_issue;
  logic               subtract;
  logic               accumulate;
  logic [1:0]         capture;
  logic signed [24:0] product_mantissa;
  logic [1:0]         product_capture;
  logic               overflow_clear;
  logic               overflow;
  // The store and the range check read the accumulator from bit 12 up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [55:0] accumulator;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] result_mantissa;
  logic signed [9:0]  result_exponent;
  logic               result_positive;

  // Pivot reciprocal
  logic               divide_start;
  logic               divide_done;
  logic [23:0]        quotient;
  logic signed [9:0]  pivot_exponent;

  tg_job_control #(
    .LANES (LANES)
  ) job_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_enable     (ctrl_enable),
    .cols_cfg        (cols_cfg),
    .rows_cfg        (rows_cfg),
    .refine_cfg      (refine_cfg),
    .region_ready    (region_ready),
    .corners_ready   (corners_ready),
    .accept          (accept),
    .job_start       (job_start),
    .busy            (busy),
    .cols            (cols),
    .rows            (rows),
    .fit_start       (fit_start),
    .fit_corners     (fit_corners),
    .fit_done        (fit_done),
    .fit_corner_fail (fit_corner_fail),
    .fit_pivot_fail  (fit_pivot_fail),
    .edge_count      (edge_count),
    .edge_busy       (edge_busy),
    .round_start     (round_start),
    .lane_busy       (lane_busy),
    .lane_issue      (lane_issue),
    .lane_start      (lane_start),
    .lane_mode       (lane_mode),
    .walk_start      (walk_start),
    .outpack_done    (outpack_done),
    .conflict        (conflict),
    .ev_done         (ev_done),
    .ev_corners      (ev_corners),
    .ev_pivot        (ev_pivot),
    .ev_edges        (ev_edges),
    .job_count       (job_count),
    .conflict_count  (conflict_count),
    .walk_cycles     (walk_cycles)
  );

  function automatic logic [5:0] slot_address(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd0: base = 6'd23;
      3'd1: base = 6'd24;
      3'd2: base = 6'd26;
      3'd3: base = 6'd29;
      3'd4: base = 6'd33;
      3'd5: base = 6'd38;
      3'd6: base = 6'd44;
      default: base = 6'd51;
    endcase
    return base + 6'(column);
  endfunction

  // Scratch words hold one row's L D products; rows 6 and 7 reuse two dead moments
  function automatic logic [5:0] scratch_address(input logic [2:0] column);
    case (column)
      3'd5: return 6'd0;
      3'd6: return 6'd1;
      default: return 6'd59 + 6'(column);
    endcase
  endfunction

  // Upper triangle of M as {present, negative, moment}
  function automatic logic [6:0] matrix_entry(input logic [2:0] row, input logic [2:0] column);
    logic [2:0] low;
    logic [2:0] high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    case ({low, high})
      {3'd0, 3'd0}, {3'd3, 3'd3}: return {2'b10, 5'd3};
      {3'd0, 3'd1}, {3'd3, 3'd4}: return {2'b10, 5'd4};
      {3'd0, 3'd2}, {3'd3, 3'd5}: return {2'b10, 5'd1};
      {3'd1, 3'd1}, {3'd4, 3'd4}: return {2'b10, 5'd5};
      {3'd1, 3'd2}, {3'd4, 3'd5}: return {2'b10, 5'd2};
      {3'd2, 3'd2}, {3'd5, 3'd5}: return {2'b10, 5'd0};
      {3'd0, 3'd6}: return {2'b11, 5'd6};
      {3'd0, 3'd7}, {3'd1, 3'd6}: return {2'b11, 5'd7};
      {3'd1, 3'd7}: return {2'b11, 5'd8};
      {3'd2, 3'd6}: return {2'b11, 5'd15};
      {3'd2, 3'd7}: return {2'b11, 5'd16};
      {3'd3, 3'd6}: return {2'b11, 5'd9};
      {3'd3, 3'd7}, {3'd4, 3'd6}: return {2'b11, 5'd10};
      {3'd4, 3'd7}: return {2'b11, 5'd11};
      {3'd5, 3'd6}: return {2'b11, 5'd18};
      {3'd5, 3'd7}: return {2'b11, 5'd19};
      {3'd6, 3'd6}: return {2'b10, 5'd12};
      {3'd6, 3'd7}: return {2'b10, 5'd13};
      {3'd7, 3'd7}: return {2'b10, 5'd14};
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic signed [9:0] diagonal_exponent(input logic [2:0] row);
    case (row)
      3'd0, 3'd3: return exponent_uu;
      3'd1, 3'd4: return exponent_vv;
      3'd2, 3'd5: return exponent_one;
      3'd6: return exponent_quu;
      default: return exponent_qvv;
    endcase
  endfunction

  // Describe each moment's pass
  always_comb begin
    moment_next = '{KIND_SINGLE, SOURCE_ONE, SOURCE_ONE, SOURCE_ONE, 4'd1};
    case (index_i)
      5'd1: moment_next = '{KIND_SINGLE, SOURCE_ONE, SOURCE_U, SOURCE_ONE, 4'd1};
      5'd2: moment_next = '{KIND_SINGLE, SOURCE_ONE, SOURCE_V, SOURCE_ONE, 4'd1};
      5'd3: moment_next = '{KIND_SINGLE, SOURCE_U, SOURCE_U, SOURCE_ONE, 4'd1};
      5'd4: moment_next = '{KIND_SINGLE, SOURCE_U, SOURCE_V, SOURCE_ONE, 4'd1};
      5'd5: moment_next = '{KIND_SINGLE, SOURCE_V, SOURCE_V, SOURCE_ONE, 4'd1};
      5'd6: moment_next = '{KIND_CHAIN, SOURCE_X, SOURCE_U, SOURCE_U, 4'd4};
      5'd7: moment_next = '{KIND_CHAIN, SOURCE_X, SOURCE_U, SOURCE_V, 4'd4};
      5'd8: moment_next = '{KIND_CHAIN, SOURCE_X, SOURCE_V, SOURCE_V, 4'd4};
      5'd9: moment_next = '{KIND_CHAIN, SOURCE_Y, SOURCE_U, SOURCE_U, 4'd4};
      5'd10: moment_next = '{KIND_CHAIN, SOURCE_Y, SOURCE_U, SOURCE_V, 4'd4};
      5'd11: moment_next = '{KIND_CHAIN, SOURCE_Y, SOURCE_V, SOURCE_V, 4'd4};
      5'd12: moment_next = '{KIND_SQUARE, SOURCE_X, SOURCE_U, SOURCE_ONE, 4'd7};
      5'd13: moment_next = '{KIND_CROSS, SOURCE_X, SOURCE_U, SOURCE_ONE, 4'd8};
      5'd14: moment_next = '{KIND_SQUARE, SOURCE_X, SOURCE_V, SOURCE_ONE, 4'd7};
      5'd15: moment_next = '{KIND_SINGLE, SOURCE_X, SOURCE_U, SOURCE_ONE, 4'd1};
      5'd16: moment_next = '{KIND_SINGLE, SOURCE_X, SOURCE_V, SOURCE_ONE, 4'd1};
      5'd17: moment_next = '{KIND_SINGLE, SOURCE_X, SOURCE_ONE, SOURCE_ONE, 4'd1};
      5'd18: moment_next = '{KIND_SINGLE, SOURCE_Y, SOURCE_U, SOURCE_ONE, 4'd1};
      5'd19: moment_next = '{KIND_SINGLE, SOURCE_Y, SOURCE_V, SOURCE_ONE, 4'd1};
      5'd20: moment_next = '{KIND_SINGLE, SOURCE_Y, SOURCE_ONE, SOURCE_ONE, 4'd1};
      5'd21: moment_next = '{KIND_LINEAR, SOURCE_X, SOURCE_U, SOURCE_ONE, 4'd7};
      5'd22: moment_next = '{KIND_LINEAR, SOURCE_X, SOURCE_V, SOURCE_ONE, 4'd7};
      default: ;
    endcase
  end

  // Register the description, which changes only between passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment <= '{KIND_SINGLE, SOURCE_ONE, SOURCE_ONE, SOURCE_ONE, 4'd1};
    end else begin
      moment <= moment_next;
    end
  end

  // Pick the operation of each slot
  // A product is back three cycles after issue and lands in a hold register at the end
  // of that cycle, so each slot below reads a product or hold register that is ready.
  always_comb begin
    pass_op = '{1'b0, SOURCE_ZERO, SOURCE_ZERO, 1'b0, 1'b0, 2'b00};
    case (moment.kind)
      KIND_SINGLE: begin
        pass_op = '{1'b1, moment.first, moment.second, 1'b0, 1'b1, 2'b00};
      end
      KIND_CHAIN: begin
        if (slot == 3'd0) begin
          pass_op = '{1'b1, moment.first, moment.second, 1'b0, 1'b0, 2'b00};
        end else if (slot == 3'd3) begin
          pass_op = '{1'b1, SOURCE_PRODUCT, moment.third, 1'b0, 1'b1, 2'b00};
        end
      end
      KIND_SQUARE: begin
        case (slot)
          3'd0: pass_op = '{1'b1, SOURCE_X, moment.second, 1'b0, 1'b0, 2'b01};
          3'd1: pass_op = '{1'b1, SOURCE_Y, moment.second, 1'b0, 1'b0, 2'b10};
          3'd3: pass_op = '{1'b1, SOURCE_PRODUCT, SOURCE_PRODUCT, 1'b1, 1'b1, 2'b00};
          3'd4: pass_op = '{1'b1, SOURCE_T0, SOURCE_T0, 1'b0, 1'b1, 2'b00};
          3'd5: pass_op = '{1'b1, SOURCE_T1, SOURCE_T1, 1'b1, 1'b1, 2'b00};
          3'd6: pass_op = '{1'b1, SOURCE_T1, SOURCE_T1, 1'b0, 1'b1, 2'b00};
          default: ;
        endcase
      end
      KIND_LINEAR: begin
        case (slot)
          3'd0: pass_op = '{1'b1, SOURCE_X, moment.second, 1'b0, 1'b0, 2'b01};
          3'd1: pass_op = '{1'b1, SOURCE_Y, moment.second, 1'b0, 1'b0, 2'b10};
          3'd3: pass_op = '{1'b1, SOURCE_X, SOURCE_PRODUCT, 1'b1, 1'b1, 2'b00};
          3'd4: pass_op = '{1'b1, SOURCE_X, SOURCE_T0, 1'b0, 1'b1, 2'b00};
          3'd5: pass_op = '{1'b1, SOURCE_Y, SOURCE_T1, 1'b1, 1'b1, 2'b00};
          3'd6: pass_op = '{1'b1, SOURCE_Y, SOURCE_T1, 1'b0, 1'b1, 2'b00};
          default: ;
        endcase
      end
      default: begin
        case (slot)
          3'd0: pass_op = '{1'b1, SOURCE_X, SOURCE_U, 1'b0, 1'b0, 2'b01};
          3'd1: pass_op = '{1'b1, SOURCE_X, SOURCE_V, 1'b0, 1'b0, 2'b10};
          3'd2: pass_op = '{1'b1, SOURCE_Y, SOURCE_U, 1'b0, 1'b0, 2'b01};
          3'd3: pass_op = '{1'b1, SOURCE_Y, SOURCE_V, 1'b0, 1'b0, 2'b10};
          3'd4: pass_op = '{1'b1, SOURCE_T0, SOURCE_PRODUCT, 1'b1, 1'b1, 2'b00};
          3'd5: pass_op = '{1'b1, SOURCE_T0, SOURCE_T1, 1'b0, 1'b1, 2'b00};
          3'd6: pass_op = '{1'b1, SOURCE_T0, SOURCE_PRODUCT, 1'b1, 1'b1, 2'b00};
          3'd7: pass_op = '{1'b1, SOURCE_T0, SOURCE_T1, 1'b0, 1'b1, 2'b00};
          default: ;
        endcase
      end
    endcase
  end

  // Select a corner for the point loader and the corner store
  // The pick and the store selects are registered from the next phase and count, so that the corner word
  // crosses to the loader and back with only its own mux on the way.
  assign corners_next = (phase == FIT_IDLE && fit_start && fit_corners)
                     || (phase == FIT_CORNERS && read_count != 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_pick <= '0;
      corner_store_x <= 1'b0;
      corner_store_y <= 1'b0;
    end else begin
      corner_pick <= fetch_corner[1];
      corner_store_x <= 1'b0;
      corner_store_y <= 1'b0;
      if (corners_next) begin
        corner_pick <= (phase == FIT_CORNERS) ? 2'((read_count + 4'd1) >> 1) : 2'd0;
        corner_store_x <= (phase != FIT_CORNERS) || read_count[0];
        corner_store_y <= (phase == FIT_CORNERS) && !read_count[0];
      end
    end
  end

  assign corner_x = corner_word[17:0];
  assign corner_y = corner_word[35:18];

  // Form the corner store word apart from the other requests
  assign corner_wdata = {(corner_store_x | corner_store_y) ? -10'sd23 : 10'sd0,
                         (corner_x & {18{corner_store_x}}) | (corner_y & {18{corner_store_y}}),
                         7'd0};

  // Map the point count onto the edge list
  // Row edges sit from address 0 and column edges from 128.
  assign edge_address = fetch_count < 9'(edge_count_row) ? fetch_count[7:0] : fetch_count[7:0] - edge_count_row + 8'd128;

  // Fetch one point every period: edges first, then the four corners
  assign fetch_now = phase == FIT_MOMENT && step == STEP_READ && fetch_count != points
                     && fetch_timer == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_read_en <= 1'b0;
      edge_read_addr <= '0;
      fetch_valid <= '0;
      fetch_edge <= '0;
      fetch_corner <= '0;
    end else begin
      edge_read_en <= fetch_now && fetch_count < edges;
      edge_read_addr <= edge_address;
      fetch_valid <= {fetch_valid[1:0], fetch_now};
      fetch_edge <= {fetch_edge[1:0], fetch_count < edges};
      fetch_corner <= {fetch_corner[1:0], 2'(fetch_count - edges)};
    end
  end

  // Load the point, in units of 1/64 module and 1/65536 of x' and y'
  tg_clock_gate point_gate (
    .clk         (clk),
    .enable      (fetch_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_x <= '0;
      point_y <= '0;
      point_u <= '0;
      point_v <= '0;
    end else begin
      if (fetch_edge[2]) begin
        point_x <= {2'b00, edge_read_data[12:0], 3'b000};
        point_y <= {2'b00, edge_read_data[25:13], 3'b000};
        if (edge_read_data[31]) begin
          point_u <= {cols, 1'b0} - 7'd1;
          point_v <= {1'b0, edge_read_data[30:26], 1'b0};
        end else begin
          point_u <= {1'b0, edge_read_data[30:26], 1'b0};
          point_v <= 7'd1;
        end
      end else begin
        point_x <= corner_x;
        point_y <= corner_y;
        point_u <= (fetch_corner[2] == 2'd1 || fetch_corner[2] == 2'd2) ? {cols, 1'b0} : 7'd0;
        point_v <= fetch_corner[2][1] ? {rows, 1'b0} : 7'd0;
      end
    end
  end

  // Step through the slots of the loaded point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot <= '0;
      pass_fresh <= 1'b0;
    end else begin
      if (fetch_valid[2]) begin
        slot_active <= 1'b1;
        slot <= '0;
      end else if (slot_active) begin
        if (slot == 3'(moment.period - 4'd1)) begin
          slot_active <= 1'b0;
        end else begin
          slot <= slot + 3'd1;
        end
      end
      if (phase == FIT_MOMENT && step == STEP_RESULT) begin
        pass_fresh <= 1'b1;
      end else if (phase != FIT_MOMENT) begin
        pass_fresh <= 1'b1;
      end else if (slot_active && pass_op.valid && pass_op.accumulate) begin
        pass_fresh <= 1'b0;
      end
    end
  end

  // Describe the dot product of the current phase and term
  assign term = 3'((read_count - 4'd1) >> 1);
  assign back_row = index_i[2:0] + 3'd1 + term;
  assign diagonal_i = diagonal_exponent(index_i[2:0]);
  assign diagonal_j = diagonal_exponent((phase == FIT_PIVOT) ? index_i[2:0] : index_j);

  always_comb begin
    logic [6:0]  entry;
    logic [1:0]  turn_a;
    logic [1:0]  turn_b;
    logic [1:0]  turn_c;
    logic signed [11:0] pair_sum;
    entry = matrix_entry(index_i[2:0], (phase == FIT_PIVOT) ? index_i[2:0] : index_j);
    turn_a = index_i[1:0];
    turn_b = index_i[1:0] + 2'd1;
    turn_c = index_i[1:0] + 2'd2;
    pair_sum = 12'(diagonal_i) + 12'(diagonal_j) + 12'sd1;
    term_total = '0;
    init_present = 1'b0;
    init_negative = 1'b0;
    init_address = '0;
    a_address = '0;
    b_address = '0;
    term_negative = 1'b1;
    single = 1'b0;
    dot_window = MOMENT_WINDOW;
    case (phase)
      FIT_TURN: begin
        term_total = 3'd6;
        term_negative = term[0];
        case (term)
          3'd0: begin
            a_address = 6'd23 + {3'd0, turn_b, 1'b0};
            b_address = 6'd24 + {3'd0, turn_c, 1'b0};
          end
          3'd1: begin
            a_address = 6'd23 + {3'd0, turn_a, 1'b0};
            b_address = 6'd24 + {3'd0, turn_c, 1'b0};
          end
          3'd2: begin
            a_address = 6'd23 + {3'd0, turn_a, 1'b0};
            b_address = 6'd24 + {3'd0, turn_b, 1'b0};
          end
          3'd3: begin
            a_address = 6'd23 + {3'd0, turn_c, 1'b0};
            b_address = 6'd24 + {3'd0, turn_b, 1'b0};
          end
          3'd4: begin
            a_address = 6'd23 + {3'd0, turn_c, 1'b0};
            b_address = 6'd24 + {3'd0, turn_a, 1'b0};
          end
          default: begin
            a_address = 6'd23 + {3'd0, turn_b, 1'b0};
            b_address = 6'd24 + {3'd0, turn_a, 1'b0};
          end
        endcase
      end
      FIT_CROSS: begin
        term_total = index_j;
        init_present = entry[6];
        init_negative = entry[5];
        init_address = {1'b0, entry[4:0]};
        a_address = scratch_address(term);
        b_address = slot_address(index_j, term);
        dot_window = 12'(pair_sum >>> 1) - 12'sd27;
      end
      FIT_ROW: begin
        term_total = 3'd1;
        a_address = scratch_address(index_j);
        b_address = slot_address(index_j, index_j);
        term_negative = 1'b0;
        single = 1'b1;
      end
      FIT_PIVOT: begin
        term_total = index_i[2:0];
        init_present = 1'b1;
        init_address = {1'b0, entry[4:0]};
        a_address = scratch_address(term);
        b_address = slot_address(index_i[2:0], term);
        dot_window = 12'(pair_sum >>> 1) - 12'sd27;
      end
      FIT_FORWARD: begin
        term_total = index_i[2:0];
        init_present = 1'b1;
        init_negative = index_i[2:0] >= 3'd6;
        init_address = 6'd15 + 6'(index_i[2:0]);
        a_address = slot_address(index_i[2:0], term);
        b_address = {3'd0, term};
        dot_window = 12'((12'(diagonal_i) + 12'sd1) >>> 1) - 12'sd34;
      end
      FIT_SCALE: begin
        term_total = 3'd1;
        a_address = {3'd0, index_i[2:0]};
        b_address = slot_address(index_i[2:0], index_i[2:0]);
        term_negative = 1'b0;
        single = 1'b1;
      end
      FIT_BACK: begin
        term_total = 3'd7 - index_i[2:0];
        init_present = 1'b1;
        init_address = {3'd0, index_i[2:0]};
        a_address = slot_address(back_row, index_i[2:0]);
        b_address = {3'd0, back_row};
        dot_window = BACK_WINDOW;
      end
      default: ;
    endcase
  end

  // Request reads and writes for the memory, registered next to the macro
  always_comb begin
    request_tag = TAG_NONE;
    request_read = 1'b0;
    request_addr = '0;
    request_write = 1'b0;
    request_wdata = '0;
    case (phase)
      FIT_CORNERS: begin
        request_write = 1'b1;
        request_addr = 6'd23 + {2'd0, read_count[2:0]};
      end
      FIT_MOMENT: begin
        if (step == STEP_RESULT) begin
          request_write = 1'b1;
          request_addr = {1'b0, index_i};
          request_wdata = {result_exponent, result_mantissa};
        end
      end
      FIT_COMMIT: begin
        if (step == STEP_READ) begin
          request_read = 1'b1;
          request_tag = TAG_COMMIT;
          request_addr = slot_address(read_count[2:0], read_count[2:0]);
        end
      end
      FIT_RECIPROCAL: begin
        if (divide_done) begin
          request_write = 1'b1;
          request_addr = slot_address(index_i[2:0], index_i[2:0]);
          request_wdata = {10'(-10'sd47 - pivot_exponent), 1'b0, quotient};
        end
      end
      FIT_TURN, FIT_CROSS, FIT_ROW, FIT_PIVOT, FIT_FORWARD, FIT_SCALE, FIT_BACK: begin
        if (step == STEP_READ) begin
          if (read_count == 4'd0) begin
            request_read = init_present;
            request_tag = TAG_ZERO;
            if (init_present) begin
              request_tag = TAG_INIT;
            end
            request_addr = init_address;
          end else begin
            request_read = 1'b1;
            request_tag = TAG_B;
            if (read_count[0]) begin
              request_tag = TAG_A;
            end
            request_addr = read_count[0] ? a_address : b_address;
          end
        end else if (step == STEP_RESULT) begin
          case (phase)
            FIT_CROSS: begin
              request_write = 1'b1;
              request_addr = scratch_address(index_j);
              request_wdata = {result_exponent, result_mantissa};
            end
            FIT_ROW: begin
              request_write = 1'b1;
              request_addr = slot_address(index_i[2:0], index_j);
              request_wdata = {result_exponent, result_mantissa};
            end
            FIT_FORWARD, FIT_SCALE, FIT_BACK: begin
              request_write = 1'b1;
              request_addr = {3'd0, index_i[2:0]};
              request_wdata = {result_exponent, result_mantissa};
            end
            default: ;
          endcase
        end else if (step == STEP_STORE) begin
          request_write = 1'b1;
          request_addr = slot_address(index_i[2:0], index_i[2:0]);
          request_wdata = {3'd0, accumulator[43:12]};
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_addr <= '0;
      memory_wdata <= '0;
      tag <= '{TAG_NONE, TAG_NONE, TAG_NONE};
      tag_negative <= '0;
      tag_single <= '0;
      tag_index <= '0;
    end else begin
      memory_enable <= request_read | request_write;
      memory_write <= request_write;
      memory_addr <= request_addr;
      memory_wdata <= request_wdata | corner_wdata;
      tag <= {tag[1:0], request_tag};
      tag_negative <= {tag_negative[1:0], (read_count == 4'd0) ? init_negative : term_negative};
      tag_single <= {tag_single[1:0], single};
      tag_index <= {tag_index[1:0], read_count[2:0]};
    end
  end

  tg_sram_64x64 memory (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (memory_enable),
    .write   (memory_write),
    .addr    (memory_addr),
    .wdata   ({29'd0, memory_wdata}),
    .rdata   (memory_rdata)
  );

  // Register the macro output before any use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= memory_rdata[34:0];
    end
  end

  // Hold operands: pass products by capture, dot terms by the returning tags
  assign hold_0_load = product_capture[0] || tag[2] == TAG_A;
  assign hold_1_load = product_capture[1] || tag[2] == TAG_B;

  tg_clock_gate hold_0_gate (
    .clk         (clk),
    .enable      (hold_0_load),
    .test_enable (scan_en),
    .gated_clk   (hold_0_clk)
  );

  tg_clock_gate hold_1_gate (
    .clk         (clk),
    .enable      (hold_1_load),
    .test_enable (scan_en),
    .gated_clk   (hold_1_clk)
  );

  always_ff @(posedge hold_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_0_mantissa <= '0;
      hold_0_exponent <= '0;
    end else if (product_capture[0]) begin
      hold_0_mantissa <= product_mantissa;
      hold_0_exponent <= PRODUCT_EXPONENT;
    end else begin
      hold_0_mantissa <= read_word[24:0];
      hold_0_exponent <= 12'(signed'(read_word[34:25]));
    end
  end

  always_ff @(posedge hold_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_1_mantissa <= '0;
      hold_1_exponent <= '0;
    end else if (product_capture[1]) begin
      hold_1_mantissa <= product_mantissa;
      hold_1_exponent <= PRODUCT_EXPONENT;
    end else begin
      hold_1_mantissa <= read_word[24:0];
      hold_1_exponent <= 12'(signed'(read_word[34:25]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pending <= 1'b0;
      low_negative <= 1'b0;
      low_single <= 1'b0;
    end else begin
      low_pending <= tag[2] == TAG_B;
      low_negative <= tag_negative[2];
      low_single <= tag_single[2];
    end
  end

  // Register the window of the dot product, ready long before its first issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_window_q <= '0;
    end else begin
      dot_window_q <= dot_window;
    end
  end

  // Choose the operation to issue
  always_comb begin
    issue = 1'b0;
    a_source = SOURCE_ZERO;
    b_source = SOURCE_ONE;
    b_high = 1'b0;
    clear = 1'b0;
    subtract = 1'b0;
    accumulate = 1'b1;
    capture = 2'b00;
    window = dot_window_q;
    single_issue = 1'b0;
    if (phase == FIT_MOMENT) begin
      issue = slot_active & pass_op.valid;
      a_source = pass_op.a;
      b_source = pass_op.b;
      b_high = pass_op.high;
      accumulate = pass_op.accumulate;
      capture = pass_op.capture;
      clear = pass_fresh;
      window = MOMENT_WINDOW;
    end else if (low_pending) begin
      issue = 1'b1;
      a_source = SOURCE_T0;
      b_source = SOURCE_T1;
      subtract = low_negative;
      single_issue = low_single;
      window = low_single ? (hold_0_exponent + hold_1_exponent - 12'sd5) : dot_window_q;
    end else begin
      case (tag[2])
        TAG_ZERO: begin
          issue = 1'b1;
          clear = 1'b1;
        end
        TAG_INIT: begin
          issue = 1'b1;
          a_source = SOURCE_READ;
          clear = 1'b1;
          subtract = tag_negative[2];
        end
        TAG_B: begin
          issue = 1'b1;
          a_source = SOURCE_T0;
          b_source = SOURCE_READ;
          b_high = 1'b1;
          subtract = tag_negative[2];
          single_issue = tag_single[2];
          window = tag_single[2] ? (hold_0_exponent + 12'(signed'(read_word[34:25])) - 12'sd5)
                                 : dot_window_q;
        end
        default: ;
      endcase
    end
  end

  // Form the operands in their floating formats
  always_comb begin
    case (a_source)
      SOURCE_X: begin
        a_mantissa = {point_x, 7'd0};
        a_exponent = -12'sd23;
      end
      SOURCE_Y: begin
        a_mantissa = {point_y, 7'd0};
        a_exponent = -12'sd23;
      end
      SOURCE_U: begin
        a_mantissa = {1'b0, point_u, 17'd0};
        a_exponent = -12'sd23;
      end
      SOURCE_V: begin
        a_mantissa = {1'b0, point_v, 17'd0};
        a_exponent = -12'sd23;
      end
      SOURCE_ONE: begin
        a_mantissa = 25'sh80_0000;
        a_exponent = -12'sd23;
      end
      SOURCE_T0: begin
        a_mantissa = hold_0_mantissa;
        a_exponent = hold_0_exponent;
      end
      SOURCE_T1: begin
        a_mantissa = hold_1_mantissa;
        a_exponent = hold_1_exponent;
      end
      SOURCE_PRODUCT: begin
        a_mantissa = product_mantissa;
        a_exponent = PRODUCT_EXPONENT;
      end
      SOURCE_READ: begin
        a_mantissa = read_word[24:0];
        a_exponent = 12'(signed'(read_word[34:25]));
      end
      default: begin
        a_mantissa = '0;
        a_exponent = 12'(EXPONENT_ZERO);
      end
    endcase
    case (b_source)
      SOURCE_U: begin
        b_mantissa = {12'd0, point_u, 6'd0};
        b_exponent = -12'sd12;
      end
      SOURCE_V: begin
        b_mantissa = {12'd0, point_v, 6'd0};
        b_exponent = -12'sd12;
      end
      SOURCE_T0: begin
        b_mantissa = hold_0_mantissa;
        b_exponent = hold_0_exponent;
      end
      SOURCE_T1: begin
        b_mantissa = hold_1_mantissa;
        b_exponent = hold_1_exponent;
      end
      SOURCE_PRODUCT: begin
        b_mantissa = product_mantissa;
        b_exponent = PRODUCT_EXPONENT;
      end
      SOURCE_READ: begin
        b_mantissa = read_word[24:0];
        b_exponent = 12'(signed'(read_word[34:25]));
      end
      default: begin
        b_mantissa = 25'sd4096;
        b_exponent = -12'sd12;
      end
    endcase
    if (b_high) begin
      b_limb = {{2{b_mantissa[24]}}, b_mantissa[24:13]};
      b_limb_exponent = b_exponent + 12'sd13;
    end else begin
      b_limb = {1'b0, b_mantissa[12:0]};
      b_limb_exponent = b_exponent;
    end
  end

  tg_solver_mac mac (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue            (issue),
    .a_mantissa       (a_mantissa),
    .a_exponent       (a_exponent),
    .b_limb           (b_limb),
    .b_exponent       (b_limb_exponent),
    .window           (window),
    .clear            (clear),
    .subtract         (subtract),
    .accumulate       (accumulate),
    .capture          (capture),
    .single           (single_issue),
    .high             (b_high),
    .product_mantissa (product_mantissa),
    .product_capture  (product_capture),
    .overflow_clear   (overflow_clear),
    .overflow         (overflow),
    .accumulator      (accumulator),
    .result_mantissa  (result_mantissa),
    .result_exponent  (result_exponent)
  );

  assign result_positive = !result_mantissa[24] && result_mantissa != '0;

  tg_divider divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .divisor  (result_mantissa[23:0]),
    .done     (divide_done),
    .quotient (quotient)
  );

  // Commit the fitted homography, one gated word at a time
  for (genvar word = 0; word < 8; word++) begin : commit
    logic        word_clk;
    logic [31:0] value;

    tg_clock_gate word_gate (
      .clk         (clk),
      .enable      (tag[2] == TAG_COMMIT && tag_index[2] == 3'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= read_word[31:0];
      end
    end

    assign h[word] = value;
  end

  // Run the fit phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= FIT_IDLE;
      step <= STEP_READ;
      index_i <= '0;
      index_j <= '0;
      read_count <= '0;
      drain <= '0;
      edges <= '0;
      points <= '0;
      fetch_count <= '0;
      fetch_timer <= '0;
      exponent_one <= '0;
      exponent_uu <= '0;
      exponent_vv <= '0;
      exponent_quu <= '0;
      exponent_qvv <= '0;
      pivot_exponent <= '0;
      divide_start <= 1'b0;
      overflow_clear <= 1'b0;
      fit_done <= 1'b0;
      fit_corner_fail <= 1'b0;
      fit_pivot_fail <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      overflow_clear <= 1'b0;
      fit_done <= 1'b0;
      case (phase)
        FIT_IDLE: begin
          if (fit_start) begin
            edges <= fit_corners ? 9'd0 : edge_count;
            points <= fit_corners ? 9'd4 : edge_count + 9'd4;
            fit_corner_fail <= 1'b0;
            fit_pivot_fail <= 1'b0;
            overflow_clear <= 1'b1;
            read_count <= '0;
            step <= STEP_READ;
            index_i <= '0;
            fetch_count <= '0;
            fetch_timer <= '0;
            if (fit_corners) begin
              phase <= FIT_CORNERS;
            end else begin
              phase <= FIT_MOMENT;
            end
          end
        end

        // Store the corner coordinates, then check the four turns
        FIT_CORNERS: begin
          read_count <= read_count + 4'd1;
          if (read_count == 4'd7) begin
            read_count <= '0;
            phase <= FIT_TURN;
          end
        end

        // Run one accumulation pass per moment
        FIT_MOMENT: begin
          case (step)
            STEP_READ: begin
              if (fetch_now) begin
                fetch_count <= fetch_count + 9'd1;
                fetch_timer <= 3'(moment_next.period - 4'd1);
              end else if (fetch_timer != 3'd0) begin
                fetch_timer <= fetch_timer - 3'd1;
              end
              if (fetch_count == points && fetch_valid == '0 && !slot_active) begin
                step <= STEP_DRAIN;
                drain <= 4'd6;
              end
            end
            STEP_DRAIN: begin
              drain <= drain - 4'd1;
              if (drain == 4'd0) begin
                step <= STEP_RESULT;
              end
            end
            default: begin
              case (index_i)
                5'd0: exponent_one <= result_exponent;
                5'd3: exponent_uu <= result_exponent;
                5'd5: exponent_vv <= result_exponent;
                5'd12: exponent_quu <= result_exponent;
                5'd14: exponent_qvv <= result_exponent;
                default: ;
              endcase
              step <= STEP_READ;
              fetch_count <= '0;
              fetch_timer <= '0;
              if (index_i == 5'd22) begin
                index_i <= '0;
                index_j <= '0;
                phase <= FIT_PIVOT;
              end else begin
                index_i <= index_i + 5'd1;
              end
            end
          endcase
        end

        // Wait for the reciprocal of the accepted pivot
        FIT_RECIPROCAL: begin
          if (divide_done) begin
            read_count <= '0;
            step <= STEP_READ;
            index_j <= '0;
            if (index_i[2:0] == 3'd7) begin
              index_i <= '0;
              phase <= FIT_FORWARD;
            end else begin
              index_i <= index_i + 5'd1;
              phase <= FIT_CROSS;
            end
          end
        end

        // Read the fitted words into the homography
        FIT_COMMIT: begin
          case (step)
            STEP_READ: begin
              read_count <= read_count + 4'd1;
              if (read_count == 4'd7) begin
                step <= STEP_DRAIN;
                drain <= 4'd2;
              end
            end
            default: begin
              drain <= drain - 4'd1;
              if (drain == 4'd0) begin
                phase <= FIT_FINISH;
              end
            end
          endcase
        end

        FIT_FINISH: begin
          fit_done <= 1'b1;
          phase <= FIT_IDLE;
        end

        // Run one dot product: reads, drain, then the result
        default: begin
          case (step)
            STEP_READ: begin
              read_count <= read_count + 4'd1;
              if (read_count == {term_total, 1'b0}) begin
                step <= STEP_DRAIN;
                drain <= 4'd10;
              end
            end
            STEP_DRAIN: begin
              drain <= drain - 4'd1;
              if (drain == 4'd0) begin
                step <= STEP_RESULT;
              end
            end
            STEP_RESULT: begin
              read_count <= '0;
              step <= STEP_READ;
              case (phase)
                FIT_TURN: begin
                  if (!result_positive) begin
                    fit_corner_fail <= 1'b1;
                    phase <= FIT_FINISH;
                  end else if (index_i == 5'd3) begin
                    index_i <= '0;
                    phase <= FIT_MOMENT;
                  end else begin
                    index_i <= index_i + 5'd1;
                  end
                end
                FIT_CROSS: begin
                  if (index_j == index_i[2:0] - 3'd1) begin
                    index_j <= '0;
                    phase <= FIT_ROW;
                  end else begin
                    index_j <= index_j + 3'd1;
                  end
                end
                FIT_ROW: begin
                  if (index_j == index_i[2:0] - 3'd1) begin
                    phase <= FIT_PIVOT;
                  end else begin
                    index_j <= index_j + 3'd1;
                  end
                end
                FIT_PIVOT: begin
                  if (!result_positive
                      || 12'(result_exponent) < 12'(diagonal_i) - PIVOT_SHIFT) begin
                    fit_pivot_fail <= 1'b1;
                    phase <= FIT_FINISH;
                  end else begin
                    pivot_exponent <= result_exponent;
                    divide_start <= 1'b1;
                    phase <= FIT_RECIPROCAL;
                  end
                end
                FIT_FORWARD: begin
                  if (index_i[2:0] == 3'd7) begin
                    index_i <= '0;
                    phase <= FIT_SCALE;
                  end else begin
                    index_i <= index_i + 5'd1;
                  end
                end
                FIT_SCALE: begin
                  if (index_i[2:0] == 3'd7) begin
                    phase <= FIT_BACK;
                  end else begin
                    index_i <= index_i + 5'd1;
                  end
                end
                default: begin
                  step <= STEP_STORE;
                end
              endcase
            end
            default: begin
              step <= STEP_READ;
              if (accumulator[55:43] != '0 && accumulator[55:43] != '1) begin
                fit_pivot_fail <= 1'b1;
                phase <= FIT_FINISH;
              end else if (index_i[2:0] != 3'd0) begin
                index_i <= index_i - 5'd1;
              end else if (overflow) begin
                fit_pivot_fail <= 1'b1;
                phase <= FIT_FINISH;
              end else begin
                phase <= FIT_COMMIT;
              end
            end
          endcase
        end
      endcase
    end
  end

endmodule
