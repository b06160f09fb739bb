// Control and status registers

module tg_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lite_clk,
  input  logic             lite_rst_n,
  input  logic             core_hold,
  input  logic             lite_hold,

  // Let protection, byte offset and unmapped data bits go unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axil_awaddr,
  input  logic [2:0]       s_axil_awprot,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic [2:0]       s_axil_arprot,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             irq,

  output logic             core_enable,
  output logic             core_start,
  output logic             core_prio,
  output logic [5:0]       core_cols,
  output logic [5:0]       core_rows,
  output logic [1:0]       core_refine,

  input  logic             start_taken,
  input  logic             busy,
  input  logic [8:0]       edge_count,
  input  logic [15:0]      job_count,
  input  logic [15:0]      conflict_count,
  input  logic [15:0]      walk_cycles,
  input  logic [255:0]     h,

  input  logic             ev_done,
  input  logic             ev_corners,
  input  logic             ev_pivot,
  input  logic             ev_edges,
  input  logic             ev_last
);

  localparam logic [31:0] BLOCK_ID = 32'h5447_0001;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_IRQ_EN      = 10'h003;
  localparam logic [9:0] WORD_GRID        = 10'h004;
  localparam logic [9:0] WORD_REFINE      = 10'h005;
  localparam logic [9:0] WORD_EDGES       = 10'h006;
  localparam logic [9:0] WORD_JOBS        = 10'h007;
  localparam logic [9:0] WORD_CONFLICTS   = 10'h008;
  localparam logic [9:0] WORD_WALK_CYCLES = 10'h009;
  localparam logic [9:0] WORD_H0          = 10'h010;

  logic [6:1] event_pulse;
  logic [6:1] event_delayed;
  logic [6:1] event_stretched;
  logic [6:1] event_seen;

  logic       aw_held;
  logic [9:0] aw_word;
  logic       w_held;
  logic [13:0] w_data;
  logic [1:0] w_strb;

  logic       aw_fire;
  logic       w_fire;
  logic       ar_fire;
  logic       write_go;
  logic [9:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] write_strb;
  logic       aw_held_next;
  logic       w_held_next;
  logic       bvalid_next;
  logic       rvalid_next;

  logic       ctrl_enable;
  logic       ctrl_prio;
  logic       ctrl_start;
  logic [5:0] grid_cols;
  logic [5:0] grid_rows;
  logic [1:0] refine;
  logic [16:0] copy_first;
  logic [16:0] copy_second;
  logic       start_write;
  logic [6:1] status;
  logic [6:1] irq_enable;
  logic [6:1] status_clear;
  logic [31:0] core_value;
  logic [31:0] read_value;

  // Collect core events
  always_comb begin
    event_pulse = '0;
    event_pulse[1] = ev_done;
    event_pulse[2] = ev_corners;
    event_pulse[3] = ev_pivot;
    event_pulse[4] = ev_edges;
    event_pulse[6] = ev_last;
  end

  // Stretch each event to two clk cycles, so that exactly one lite_clk edge samples it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_delayed <= '0;
      event_stretched <= '0;
    end else begin
      event_delayed <= event_pulse;
      event_stretched <= event_pulse | event_delayed;
    end
  end

  // Drop core events while the core is held
  assign event_seen = event_stretched & {6{~core_hold}};

  // Carry the control registers to the core through two clk flip-flops
  // A write that lite_rst_n drops is taken at a lite_clk edge at most two clk edges ahead of the request,
  // so it reaches the second flip-flop only once the request blocks it below, and no value written then
  // reaches the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_first <= {1'b0, 1'b0, 1'b0, 6'd32, 6'd32, 2'd2};
      copy_second <= {1'b0, 1'b0, 1'b0, 6'd32, 6'd32, 2'd2};
    end else begin
      copy_first <= {ctrl_enable, ctrl_start, ctrl_prio, grid_cols, grid_rows, refine};
      copy_second <= copy_first;
    end
  end

  // Pass ENABLE and START to the core as 0 while the lite domain is held
  assign core_enable = copy_second[16] & ~lite_hold;
  assign core_start = copy_second[15] & ~lite_hold;
  assign core_cols = copy_second[13:8];
  assign core_rows = copy_second[7:2];
  assign core_refine = copy_second[1:0];

  // Keep the core copy of PRIO while the lite domain is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_prio <= 1'b0;
    end else if (!lite_hold) begin
      core_prio <= copy_second[14];
    end
  end

  // Pair write address and data
  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign write_go = (aw_held | aw_fire) & (w_held | w_fire);
  assign write_word = aw_held ? aw_word : s_axil_awaddr[11:2];
  assign write_data = w_held ? w_data : s_axil_wdata[13:0];
  assign write_strb = w_held ? w_strb : s_axil_wstrb[1:0];

  // Plan the handshakes of the next cycle
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign aw_held_next = (aw_held | aw_fire) & ~write_go;
  assign w_held_next = (w_held | w_fire) & ~write_go;
  assign bvalid_next = write_go | (s_axil_bvalid & ~s_axil_bready);
  assign rvalid_next = ar_fire | (s_axil_rvalid & ~s_axil_rready);

  // Register the channel handshakes
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      aw_held <= 1'b0;
      aw_word <= '0;
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (aw_fire) begin
        aw_word <= s_axil_awaddr[11:2];
      end
      if (w_fire) begin
        w_data <= s_axil_wdata[13:0];
        w_strb <= s_axil_wstrb[1:0];
      end
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_arready <= ~rvalid_next;
      s_axil_rvalid <= rvalid_next;
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Decode status clears
  always_comb begin
    status_clear = '0;
    if (write_go && write_word == WORD_STATUS && write_strb[0]) begin
      status_clear = write_data[6:1];
    end
  end

  // Write the control registers
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_prio <= 1'b0;
      irq_enable <= '0;
      grid_cols <= 6'd32;
      grid_rows <= 6'd32;
      refine <= 2'd2;
    end else if (write_go) begin
      if (write_word == WORD_CTRL && write_strb[0]) begin
        ctrl_enable <= write_data[0];
        ctrl_prio <= write_data[1];
      end
      if (write_word == WORD_IRQ_EN && write_strb[0]) begin
        irq_enable <= write_data[6:1];
      end
      if (write_word == WORD_GRID && write_strb[0] && write_data[5:0] >= 6'd8 && write_data[5:0] <= 6'd32) begin
        grid_cols <= write_data[5:0];
      end
      if (write_word == WORD_GRID && write_strb[1] && write_data[13:8] >= 6'd8 && write_data[13:8] <= 6'd32) begin
        grid_rows <= write_data[13:8];
      end
      if (write_word == WORD_REFINE && write_strb[0]) begin
        refine <= write_data[1:0];
      end
    end
  end

  // Hold START from a write of 1 until the core takes the corner word
  // The take wins over a write in the same cycle, because START still reads 1 then. A held core
  // drops its word, so START is cleared for as long as the hold lasts.
  assign start_write = write_go && write_word == WORD_CTRL && write_strb[0] && write_data[2];

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      ctrl_start <= 1'b0;
    end else if (core_hold || start_taken) begin
      ctrl_start <= 1'b0;
    end else if (start_write) begin
      ctrl_start <= 1'b1;
    end
  end

  // Set and clear status bits
  // A core event and a write of one to the same bit in one lite_clk cycle leave the bit set, so no
  // event is lost. Nothing sets STATUS.OUTSIDE in this revision.
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= event_seen | (status & ~status_clear);
      irq <= |(status & irq_enable);
    end
  end

  // Select the core value, read as 0 while the core is held
  always_comb begin
    core_value = '0;
    case (s_axil_araddr[11:2])
      WORD_STATUS: core_value[0] = busy;
      WORD_EDGES: core_value[8:0] = edge_count;
      WORD_JOBS: core_value[15:0] = job_count;
      WORD_CONFLICTS: core_value[15:0] = conflict_count;
      WORD_WALK_CYCLES: core_value[15:0] = walk_cycles;
      default: begin
        if (s_axil_araddr[11:5] == WORD_H0[9:3]) begin
          core_value = h[{s_axil_araddr[4:2], 5'b00000} +: 32];
        end
      end
    endcase
    if (core_hold) begin
      core_value = '0;
    end
  end

  // Select the read word
  always_comb begin
    read_value = core_value;
    case (s_axil_araddr[11:2])
      WORD_ID: read_value = BLOCK_ID;
      WORD_CTRL: read_value[2:0] = {ctrl_start, ctrl_prio, ctrl_enable};
      WORD_STATUS: read_value[6:1] = {status[6], 1'b0, status[4:1]};
      WORD_IRQ_EN: read_value[6:1] = irq_enable;
      WORD_GRID: read_value[13:0] = {grid_rows, 2'b00, grid_cols};
      WORD_REFINE: read_value[1:0] = refine;
      default: read_value = core_value;
    endcase
  end

  // Capture the read word
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      s_axil_rdata <= '0;
    end else if (ar_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
