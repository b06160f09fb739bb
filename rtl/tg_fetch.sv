// Bank arbiter and read crossbar

module tg_fetch #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          prio,

  input  logic [LANES-1:0]              request_valid,
  input  logic [LANES-1:0][3:0]         request_slot_valid,
  input  logic [LANES-1:0][3:0][3:0]    request_bank,
  input  logic [LANES-1:0][3:0][8:0]    request_addr,

  output logic [11:0]                   bank_read_en,
  output logic [11:0][8:0]              bank_read_addr,
  output logic [LANES-1:0]              stall,
  (* keep *)
  output logic                          conflict,

  input  logic [11:0][63:0]             bank_rdata,
  output logic [LANES-1:0][3:0][63:0]   slot_data
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANES-1:0][3:0]      slot_live;
  logic [LANES-1:0][11:0]     wants;
  logic [LANES-1:0][11:0][8:0] wanted_addr;
  logic [LANES-1:0][LANES-1:0] clash;
  logic                       leader;
  logic [LANES-1:0]           granted;
  logic [LANES-1:0][3:0][3:0] select_read;
  logic [LANES-1:0][3:0][11:0] select_onehot;

  // Qualify slots with the request
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_live[lane] = request_slot_valid[lane] & {4{request_valid[lane]}};
    end
  end

  // Map slots onto banks
  always_comb begin
    logic [3:0]       live;
    logic [3:0][3:0]  slot_bank;
    logic [3:0][8:0]  slot_addr;
    logic [11:0]      lane_wants;
    logic [11:0][8:0] lane_addr;
    for (int lane = 0; lane < LANES; lane++) begin
      live = slot_live[lane];
      slot_bank = request_bank[lane];
      slot_addr = request_addr[lane];
      lane_wants = '0;
      lane_addr = '0;
      for (int bank = 0; bank < 12; bank++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (live[slot] && slot_bank[slot] == 4'(bank)) begin
            lane_wants[bank] = 1'b1;
            lane_addr[bank] = lane_addr[bank] | slot_addr[slot];
          end
        end
      end
      wants[lane] = lane_wants;
      wanted_addr[lane] = lane_addr;
    end
  end

  // Compare every slot pair of two lanes
  // Slot pairs are compared directly rather than through the per-bank view above,
  // because this is the short path from the request registers to the stall.
  always_comb begin
    logic [3:0]       live;
    logic [3:0][3:0]  slot_bank;
    logic [3:0][8:0]  slot_addr;
    logic [3:0]       other_live;
    logic [3:0][3:0]  other_bank;
    logic [3:0][8:0]  other_addr;
    logic [LANES-1:0] lane_clash;
    for (int lane = 0; lane < LANES; lane++) begin
      live = slot_live[lane];
      slot_bank = request_bank[lane];
      slot_addr = request_addr[lane];
      lane_clash = '0;
      for (int other = 0; other < LANES; other++) begin
        other_live = slot_live[other];
        other_bank = request_bank[other];
        other_addr = request_addr[other];
        if (lane != other) begin
          for (int slot = 0; slot < 4; slot++) begin
            for (int other_slot = 0; other_slot < 4; other_slot++) begin
              if (live[slot] && other_live[other_slot]
                  && slot_bank[slot] == other_bank[other_slot]
                  && slot_addr[slot] != other_addr[other_slot]) begin
                lane_clash[other] = 1'b1;
              end
            end
          end
        end
      end
      clash[lane] = lane_clash;
    end
  end

  // Flag a conflict cycle
  always_comb begin
    logic [LANES-1:0] lane_clash;
    conflict = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clash = clash[lane];
      for (int other = lane + 1; other < LANES; other++) begin
        conflict = conflict | lane_clash[other];
      end
    end
  end

  // Rank the lanes, starting at prio and counting up
  function automatic int ranked(input logic head, input int rank);
    return (int'(head) + rank) % LANES;
  endfunction

  assign leader = prio & (LANES > 1);

  // Grant all or nothing in rank order
  always_comb begin
    int lane;
    logic [LANE_BITS-1:0] earlier;
    logic [LANES-1:0] lane_clash;
    granted = '0;
    for (int rank = 0; rank < LANES; rank++) begin
      lane = ranked(leader, rank);
      lane_clash = clash[lane];
      granted[lane] = 1'b1;
      for (int higher = 0; higher < rank; higher++) begin
        earlier = LANE_BITS'(ranked(leader, higher));
        if (granted[earlier] && lane_clash[earlier]) begin
          granted[lane] = 1'b0;
        end
      end
    end
  end

  // Hold every lane that lost
  assign stall = request_valid & ~granted;

  // Drive each bank from the first granted lane
  // The first and the last rank skip the grant term: the first is always granted, and
  // the last only fills a bank that no granted lane drives. With two lanes this keeps the
  // address pins off the conflict path.
  always_comb begin
    int lane;
    logic [11:0]      lane_wants;
    logic [11:0][8:0] lane_addr;
    for (int bank = 0; bank < 12; bank++) begin
      bank_read_en[bank] = 1'b0;
      bank_read_addr[bank] = '0;
      for (int rank = LANES - 1; rank >= 0; rank--) begin
        lane = ranked(leader, rank);
        lane_wants = wants[lane];
        lane_addr = wanted_addr[lane];
        if (lane_wants[bank] && (rank == 0 || rank == LANES - 1 || granted[lane])) begin
          bank_read_addr[bank] = lane_addr[bank];
        end
        if (lane_wants[bank] && granted[lane]) begin
          bank_read_en[bank] = 1'b1;
        end
      end
    end
  end

  // Decode each slot's bank select one-hot
  function automatic logic [3:0][11:0] decode(input logic [3:0][3:0] slot_bank);
    logic [3:0][11:0] onehot;
    logic [11:0]      decoded;
    for (int slot = 0; slot < 4; slot++) begin
      for (int bank = 0; bank < 12; bank++) begin
        decoded[bank] = slot_bank[slot] == 4'(bank);
      end
      onehot[slot] = decoded;
    end
    return onehot;
  endfunction

  // Pick each slot's word from the banks
  function automatic logic [3:0][63:0] route(input logic [3:0][11:0] select, input logic [11:0][63:0] words);
    logic [3:0][63:0] routed;
    logic [11:0]      slot_select;
    for (int slot = 0; slot < 4; slot++) begin
      slot_select = select[slot];
      routed[slot] = '0;
      for (int bank = 0; bank < 12; bank++) begin
        routed[slot] = routed[slot] | (words[bank] & {64{slot_select[bank]}});
      end
    end
    return routed;
  endfunction

  // Delay and decode the bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_read <= '0;
      select_onehot <= '0;
    end else begin
      select_read <= request_bank;
      for (int lane = 0; lane < LANES; lane++) begin
        select_onehot[lane] <= decode(select_read[lane]);
      end
    end
  end

  // Route bank words to the fetch slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_data[lane] <= route(select_onehot[lane], bank_rdata);
      end
    end
  end

endmodule
