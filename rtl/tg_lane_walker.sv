// Lane grid walker

module tg_lane_walker #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       mode,
  input  logic [5:0] cols,
  input  logic [5:0] rows,
  input  logic [5:0] row_limit,

  output logic       active,
  output logic       grid,
  output logic       advance,

  output logic       valid,
  output logic       walk,
  output logic       along_step,
  output logic       add_term,
  output logic       clear,
  output logic       term_second,
  output logic [2:0] term_shift,
  output logic       along_second,
  output logic [9:0] tag
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    TERM_FIRST,
    TERM_SECOND,
    REPEAT,
    RUN
  } state_t;

  typedef enum logic [1:0] {
    GRID,
    TIMING_ROW,
    TIMING_COLUMN
  } sequence_t;

  state_t     state;
  sequence_t  kind;
  logic [4:0] repeat_count;
  logic [4:0] col;
  logic [4:0] row;
  logic [7:0] index;
  logic [7:0] index_last;
  logic       row_end;
  logic       grid_end;
  logic       run_end;

  // Build each start point from shifted parameters
  // The start points are (4, 8 LANE + 4) for the grid, (1, 4) for the timing row and
  // (8 cols - 4, 1) for the timing column, reached by adding a, b and 8 b or 8 a terms after c.
  function automatic logic [2:0] first_shift(input sequence_t sequence_kind);
    return sequence_kind == TIMING_ROW ? 3'd0 : 3'd2;
  endfunction

  function automatic logic [2:0] second_shift(input sequence_t sequence_kind);
    case (sequence_kind)
      TIMING_ROW:    return 3'd2;
      TIMING_COLUMN: return 3'd0;
      default:       return 3'd2;
    endcase
  endfunction

  // Pad every lane to LANES - 1 grid repeats
  // Lane LANE adds 8 b in the last LANE of them. Equal setup lengths make all lanes issue their first
  // grid index in the same cycle; a lane one cycle late meets bank conflicts on the workload geometry.
  function automatic logic [4:0] repeats(input sequence_t sequence_kind, input logic [5:0] columns);
    case (sequence_kind)
      TIMING_ROW:    return 5'd0;
      TIMING_COLUMN: return 5'(columns - 6'd1);
      default:       return 5'(LANES - 1);
    endcase
  endfunction

  // Pick the sequence a start opens
  function automatic sequence_t opening(input logic timing);
    if (!timing) begin
      return GRID;
    end
    return (LANE == 1) ? TIMING_COLUMN : TIMING_ROW;
  endfunction

  // Walk by row interleave
  // This lane takes rows LANE, LANE + LANES and so on, each left to right, and runs ahead of
  // the other lanes as far as the output window allows.
  assign row_end = 6'(col) == cols - 6'd1;
  assign grid_end = row_end && 6'(row) + 6'(LANES) >= rows;
  assign index_last = (kind == TIMING_ROW) ? 8'({cols, 2'b00} - 8'd1) : 8'({rows, 2'b00} - 8'd1);
  assign run_end = (kind == GRID) ? grid_end : index == index_last;

  // Issue a grid row only inside the output window
  assign advance = state == RUN && (kind != GRID || 6'(row) < row_limit);

  assign active = state != IDLE;
  assign grid = kind == GRID;

  // Step through setup and the sample sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= GRID;
      repeat_count <= '0;
      col <= '0;
      row <= '0;
      index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && (!mode || LANE < 2)) begin
            state <= CLEAR;
            kind <= opening(mode);
          end
        end
        CLEAR: begin
          state <= TERM_FIRST;
          repeat_count <= repeats(kind, cols);
        end
        TERM_FIRST: begin
          state <= TERM_SECOND;
        end
        TERM_SECOND: begin
          if (repeat_count == 5'd0) begin
            state <= RUN;
          end else begin
            state <= REPEAT;
          end
          col <= '0;
          row <= 5'(LANE);
          index <= '0;
        end
        REPEAT: begin
          repeat_count <= repeat_count - 5'd1;
          if (repeat_count == 5'd1) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (advance) begin
            index <= index + 8'd1;
            if (row_end) begin
              col <= '0;
              row <= row + 5'(LANES);
            end else begin
              col <= col + 5'd1;
            end
            if (run_end) begin
              state <= IDLE;
              if (LANES == 1 && kind == TIMING_ROW) begin
                state <= CLEAR;
                kind <= TIMING_COLUMN;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the stage 0 operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      walk <= 1'b0;
      along_step <= 1'b0;
      add_term <= 1'b0;
      clear <= 1'b0;
      term_second <= 1'b0;
      term_shift <= '0;
      along_second <= 1'b0;
      tag <= '0;
    end else begin
      valid <= advance;
      walk <= kind == GRID;
      along_step <= 1'b0;
      add_term <= state == TERM_FIRST || state == TERM_SECOND
          || (state == REPEAT && (kind != GRID || repeat_count <= 5'(LANE)));
      clear <= state == CLEAR;
      term_second <= state == TERM_SECOND || (state == REPEAT && kind == GRID);
      term_shift <= 3'd3;
      along_second <= kind == TIMING_COLUMN;
      case (state)
        TERM_FIRST: begin
          term_shift <= first_shift(kind);
        end
        TERM_SECOND: begin
          term_shift <= second_shift(kind);
        end
        RUN: begin
          term_second <= 1'b1;
          if (kind == GRID) begin
            along_step <= advance && col != 5'd0;
            add_term <= advance && col == 5'd0 && row != 5'(LANE);
            tag <= {row, col};
          end else begin
            along_step <= advance && index != 8'd0;
            tag <= {kind == TIMING_COLUMN, index == index_last, index};
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
