// Output packer

module tg_outpack #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  walk_start,
  input  logic [5:0]            cols,
  input  logic [5:0]            rows,

  input  logic [LANES-1:0]      module_valid,
  input  logic [LANES-1:0]      module_bit,
  input  logic [LANES-1:0][4:0] module_row,
  input  logic [LANES-1:0][4:0] module_col,
  output logic [5:0]            row_limit,

  output logic [31:0]           m_axis_mod_tdata,
  output logic                  m_axis_mod_tvalid,
  input  logic                  m_axis_mod_tready,
  output logic                  m_axis_mod_tlast,
  output logic                  m_axis_mod_tuser,

  output logic                  done
);

  localparam int WINDOW = 4;

  logic                        walking;
  logic [5:0]                  width;
  logic [5:0]                  last_row;
  logic [5:0]                  head_row;
  logic [WINDOW-1:0][31:0]     row_data;
  logic [WINDOW-1:0][5:0]      row_count;

  logic                        accept;
  logic                        last_accept;
  logic [LANES-1:0][5:0]       offset;
  logic [WINDOW:0][31:0]       merged_data;
  logic [WINDOW:0][5:0]        merged_count;
  logic [WINDOW-1:0][31:0]     next_data;
  logic [WINDOW-1:0][5:0]      next_count;
  logic [5:0]                  next_head;
  logic                        next_valid;
  logic                        next_last;
  logic                        hold_complete;
  logic                        shift_complete;
  logic                        hold_last;
  logic                        shift_last;

  // Hand the head beat over
  assign accept = m_axis_mod_tvalid & m_axis_mod_tready;
  assign last_accept = accept & m_axis_mod_tlast;

  // Place arriving bits by row distance from the head
  // Four rows are enough: a lane issues a row only below row_limit and the head never moves back, so every
  // bit in flight belongs to a row from the head to three rows past it.
  always_comb begin
    logic [31:0] row;
    row = '0;
    merged_data = '0;
    merged_count = '0;
    for (int position = 0; position < WINDOW; position++) begin
      merged_data[position] = row_data[position];
      merged_count[position] = row_count[position];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = {1'b0, module_row[lane]} - head_row;
      for (int position = 0; position < WINDOW; position++) begin
        if (module_valid[lane] && offset[lane] == 6'(position)) begin
          row = merged_data[position];
          row[module_col[lane]] = module_bit[lane];
          merged_data[position] = row;
          merged_count[position] = merged_count[position] + 6'd1;
        end
      end
    end
  end

  // Shift the window by one row on a handover
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      if (accept) begin
        next_data[position] = merged_data[position + 1];
        next_count[position] = merged_count[position + 1];
      end else begin
        next_data[position] = merged_data[position];
        next_count[position] = merged_count[position];
      end
    end
  end

  // Work out both outcomes of the handover ahead, so that tready only drives the last select of every
  // window flop; the port leaves 4.3 ns of the cycle outside the block.
  always_comb begin
    hold_complete = merged_count[0] == width;
    shift_complete = merged_count[1] == width;
    hold_last = head_row == last_row;
    shift_last = head_row + 6'd1 == last_row;
  end

  // Select the next beat's flags
  always_comb begin
    if (accept) begin
      next_head = head_row + 6'd1;
      next_valid = walking & ~m_axis_mod_tlast & shift_complete;
      next_last = walking & ~m_axis_mod_tlast & shift_complete & shift_last;
    end else begin
      next_head = head_row;
      next_valid = walking & hold_complete;
      next_last = walking & hold_complete & hold_last;
    end
  end

  // Register the window and the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      width <= 6'd32;
      last_row <= 6'd31;
      head_row <= '0;
      row_limit <= 6'(WINDOW);
      row_data <= '0;
      row_count <= '0;
      m_axis_mod_tvalid <= 1'b0;
      m_axis_mod_tlast <= 1'b0;
      m_axis_mod_tuser <= 1'b0;
      done <= 1'b0;
    end else if (walk_start) begin
      walking <= 1'b1;
      width <= cols;
      last_row <= rows - 6'd1;
      head_row <= '0;
      row_limit <= 6'(WINDOW);
      row_data <= '0;
      row_count <= '0;
      m_axis_mod_tvalid <= 1'b0;
      m_axis_mod_tlast <= 1'b0;
      m_axis_mod_tuser <= 1'b0;
      done <= 1'b0;
    end else if (last_accept) begin
      walking <= 1'b0;
      head_row <= '0;
      row_limit <= 6'(WINDOW);
      row_data <= '0;
      row_count <= '0;
      m_axis_mod_tvalid <= 1'b0;
      m_axis_mod_tlast <= 1'b0;
      m_axis_mod_tuser <= 1'b0;
      done <= 1'b1;
    end else begin
      head_row <= next_head;
      row_limit <= next_head + 6'(WINDOW);
      row_data <= next_data;
      row_count <= next_count;
      m_axis_mod_tvalid <= next_valid;
      m_axis_mod_tlast <= next_last;
      m_axis_mod_tuser <= next_valid;
      done <= 1'b0;
    end
  end

  assign m_axis_mod_tdata = row_data[0];

  // Check window bounds
  // The checks read the reset as a qualifier, not as flop data.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar lane = 0; lane < LANES; lane++) begin : check_lane
    window_hit: assert property (@(posedge clk) disable iff (!rst_n)
      !module_valid[lane] || (walking && offset[lane] < 6'(WINDOW) && module_row[lane] <= last_row[4:0]
        && {1'b0, module_col[lane]} < width))
      else $error("module bit of row %0d column %0d outside the window", module_row[lane], module_col[lane]);
  end

  for (genvar position = 0; position < WINDOW; position++) begin : check_row
    row_bound: assert property (@(posedge clk) disable iff (!rst_n) !walking || merged_count[position] <= width)
      else $error("row %0d received more than %0d bits", head_row + 6'(position), width);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
