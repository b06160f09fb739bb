// Job sequencer
module tg_job_control #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // Configuration and loader levels
  input  logic             ctrl_enable,
  input  logic [5:0]       cols_cfg,
  input  logic [5:0]       rows_cfg,
  input  logic [1:0]       refine_cfg,
  input  logic             region_ready,
  input  logic             corners_ready,
  output logic             accept,
  output logic             job_start,
  output logic             busy,
  output logic [5:0]       cols,
  output logic [5:0]       rows,

  // Fit engine
  output logic             fit_start,
  output logic             fit_corners,
  input  logic             fit_done,
  input  logic             fit_corner_fail,
  input  logic             fit_pivot_fail,

  // Edge finder, lanes and output packer
  input  logic [8:0]       edge_count,
  input  logic             edge_busy,
  output logic             round_start,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_issue,
  output logic             lane_start,
  output logic             lane_mode,
  output logic             walk_start,
  input  logic             outpack_done,
  input  logic             conflict,

  // Events and counters
  output logic             ev_done,
  output logic             ev_corners,
  output logic             ev_pivot,
  output logic             ev_edges,
  output logic [15:0]      job_count,
  output logic [15:0]      conflict_count,
  output logic [15:0]      walk_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    CORNER_FIT,
    CORNER_WAIT,
    ROUND_OPEN,
    SAMPLE_START,
    SAMPLE_SETTLE,
    SAMPLE_WAIT,
    ROUND_FIT,
    ROUND_WAIT,
    WALK_START,
    WALK_WAIT
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] round;
  logic       settle;
  logic       quiet;
  logic       quiet_q;
  logic       issue_seen;
  logic [15:0] issue_span;

  // Wait for two quiet cycles in a row
  // A sample leaving a lane reaches the edge finder's busy flag a cycle later, so one
  // quiet cycle alone could fall between the two.
  assign quiet = !(|lane_busy) && !edge_busy;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (ctrl_enable && region_ready && corners_ready) begin
          state_next = CORNER_FIT;
        end
      end
      CORNER_FIT: begin
        state_next = CORNER_WAIT;
      end
      CORNER_WAIT: begin
        if (fit_done) begin
          if (fit_corner_fail || fit_pivot_fail) begin
            state_next = IDLE;
          end else if (refine_cfg == 2'd0) begin
            state_next = WALK_START;
          end else begin
            state_next = ROUND_OPEN;
          end
        end
      end
      ROUND_OPEN: begin
        state_next = SAMPLE_START;
      end
      SAMPLE_START: begin
        state_next = SAMPLE_SETTLE;
      end
      SAMPLE_SETTLE: begin
        if (settle) begin
          state_next = SAMPLE_WAIT;
        end
      end
      SAMPLE_WAIT: begin
        if (quiet && quiet_q) begin
          state_next = ROUND_FIT;
        end
      end
      ROUND_FIT: begin
        state_next = ROUND_WAIT;
      end
      ROUND_WAIT: begin
        if (fit_done) begin
          if (round == refine_cfg) begin
            state_next = WALK_START;
          end else begin
            state_next = ROUND_OPEN;
          end
        end
      end
      WALK_START: begin
        state_next = WALK_WAIT;
      end
      WALK_WAIT: begin
        if (outpack_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Run the job on the settings that the loader took with its corner word
  // They change only when the corner port takes a word, which it does only between jobs.
  assign cols = cols_cfg;
  assign rows = rows_cfg;

  // Step the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      accept <= 1'b0;
      busy <= 1'b0;
      round <= 2'd0;
      settle <= 1'b0;
      quiet_q <= 1'b0;
      lane_mode <= 1'b0;
    end else begin
      state <= state_next;
      accept <= ctrl_enable & (state_next == IDLE);
      busy <= state_next != IDLE;
      settle <= state == SAMPLE_START;
      quiet_q <= quiet && state == SAMPLE_WAIT;
      if (state == IDLE && state_next == CORNER_FIT) begin
        round <= 2'd0;
      end
      if (state == ROUND_OPEN) begin
        round <= round + 2'd1;
        lane_mode <= 1'b1;
      end
      if (state == WALK_START) begin
        lane_mode <= 1'b0;
      end
    end
  end

  // Pulse the unit controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      fit_start <= 1'b0;
      fit_corners <= 1'b0;
      round_start <= 1'b0;
      lane_start <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      job_start <= state == IDLE && state_next == CORNER_FIT;
      fit_start <= state == CORNER_FIT || state == ROUND_FIT;
      if (state == CORNER_FIT) begin
        fit_corners <= 1'b1;
      end else if (state == ROUND_FIT) begin
        fit_corners <= 1'b0;
      end
      round_start <= state == ROUND_OPEN;
      lane_start <= state == SAMPLE_START || state == WALK_START;
      walk_start <= state == WALK_START;
    end
  end

  // Raise the status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_done <= 1'b0;
      ev_corners <= 1'b0;
      ev_pivot <= 1'b0;
      ev_edges <= 1'b0;
      job_count <= '0;
    end else begin
      ev_done <= (state == CORNER_WAIT && state_next == IDLE) || (state == WALK_WAIT && outpack_done);
      ev_corners <= state == CORNER_WAIT && fit_done && (fit_corner_fail || fit_pivot_fail);
      ev_pivot <= state == ROUND_WAIT && fit_done && fit_pivot_fail;
      ev_edges <= state == ROUND_FIT && edge_count < 9'd4;
      if (state_next == IDLE && state != IDLE) begin
        job_count <= job_count + 16'd1;
      end
    end
  end

  // Count conflicts and the issue span of the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_count <= '0;
      walk_cycles <= '0;
      issue_seen <= 1'b0;
      issue_span <= '0;
    end else if (state == WALK_START) begin
      conflict_count <= '0;
      walk_cycles <= '0;
      issue_seen <= 1'b0;
      issue_span <= '0;
    end else if (state == WALK_WAIT) begin
      if (conflict && conflict_count != 16'hFFFF) begin
        conflict_count <= conflict_count + 16'd1;
      end
      if (issue_seen && issue_span != 16'hFFFF) begin
        issue_span <= issue_span + 16'd1;
      end
      if (|lane_issue) begin
        if (!issue_seen) begin
          issue_seen <= 1'b1;
          issue_span <= 16'd1;
          walk_cycles <= 16'd1;
        end else if (issue_span != 16'hFFFF) begin
          walk_cycles <= issue_span + 16'd1;
        end else begin
          walk_cycles <= 16'hFFFF;
        end
      end
    end
  end

endmodule
