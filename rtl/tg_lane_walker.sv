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
  output logic       from_line,
  output logic [3:0] first_select,
  output logic [4:0] second_select,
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
  logic       along_next;
  logic       row_term_next;

  // Build each start point from shifted parameters
  // The start points are (4, 8 LANE + 4) for the grid, (1, 4) for the timing row and
  // (8 cols - 4, 1) for the timing column, reached by adding a, b and 8 b or 8 a terms after c.
  // Each select bit adds one operand: first_select[k] adds a << k, second_select[k] adds b << k
  // and second_select[4] adds the row step 8 LANES b.
  function automatic logic [3:0] first_term(input sequence_t sequence_kind);
    return sequence_kind == TIMING_ROW ? 4'b0001 : 4'b0100;
  endfunction

  function automatic logic [4:0] second_term(input sequence_t sequence_kind);
    case (sequence_kind)
      TIMING_ROW:    return 5'b00100;
      TIMING_COLUMN: return 5'b00001;
      default:       return 5'b00100;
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

  // Decide the next step along the sequence or down to a new grid row
  assign along_next = advance && ((kind == GRID) ? col != 5'd0 : index != 8'd0);
  assign row_term_next = advance && kind == GRID && col == 5'd0 && row != 5'(LANE);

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
  // The operand selects are one-hot and registered apart from the clock enables, so that stage 0
  // is an AND-OR in front of the adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      walk <= 1'b0;
      along_step <= 1'b0;
      add_term <= 1'b0;
      clear <= 1'b0;
      from_line <= 1'b0;
      first_select <= '0;
      second_select <= '0;
      tag <= '0;
    end else begin
      valid <= advance;
      walk <= kind == GRID;
      along_step <= along_next;
      add_term <= state == TERM_FIRST || state == TERM_SECOND
          || (state == REPEAT && (kind != GRID || repeat_count <= 5'(LANE))) || row_term_next;
      clear <= state == CLEAR;
      from_line <= state != CLEAR && !along_next;
      first_select <= '0;
      second_select <= '0;
      case (state)
        TERM_FIRST: begin
          first_select <= first_term(kind);
        end
        TERM_SECOND: begin
          second_select <= second_term(kind);
        end
        REPEAT: begin
          if (kind == GRID && repeat_count <= 5'(LANE)) begin
            second_select <= 5'b01000;
          end else if (kind != GRID) begin
            first_select <= 4'b1000;
          end
        end
        RUN: begin
          if (kind == GRID) begin
            first_select <= {along_next, 3'b000};
            second_select <= {row_term_next, 4'b0000};
            tag <= {row, col};
          end else if (kind == TIMING_COLUMN) begin
            second_select <= {3'b000, along_next, 1'b0};
            tag <= {1'b1, index == index_last, index};
          end else begin
            first_select <= {2'b00, along_next, 1'b0};
            tag <= {1'b0, index == index_last, index};
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
