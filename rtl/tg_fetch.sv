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
      for (int slot = 0; slot < 4; slot++) begin
        slot_live[lane][slot] = request_valid[lane] & request_slot_valid[lane][slot];
      end
    end
  end

  // Map slots onto banks
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 12; bank++) begin
        wants[lane][bank] = 1'b0;
        wanted_addr[lane][bank] = '0;
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_live[lane][slot] && request_bank[lane][slot] == 4'(bank)) begin
            wants[lane][bank] = 1'b1;
            wanted_addr[lane][bank] = wanted_addr[lane][bank] | request_addr[lane][slot];
          end
        end
      end
    end
  end

  // Compare every slot pair of two lanes
  // Slot pairs are compared directly rather than through the per-bank view above,
  // because this is the short path from the request registers to the stall.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        clash[lane][other] = 1'b0;
        if (lane != other) begin
          for (int slot = 0; slot < 4; slot++) begin
            for (int other_slot = 0; other_slot < 4; other_slot++) begin
              if (slot_live[lane][slot] && slot_live[other][other_slot]
                  && request_bank[lane][slot] == request_bank[other][other_slot]
                  && request_addr[lane][slot] != request_addr[other][other_slot]) begin
                clash[lane][other] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Flag a conflict cycle
  always_comb begin
    conflict = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        conflict = conflict | clash[lane][other];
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
    int earlier;
    granted = '0;
    for (int rank = 0; rank < LANES; rank++) begin
      lane = ranked(leader, rank);
      granted[lane] = 1'b1;
      for (int higher = 0; higher < rank; higher++) begin
        earlier = ranked(leader, higher);
        if (granted[earlier] && clash[lane][earlier]) begin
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
    for (int bank = 0; bank < 12; bank++) begin
      bank_read_en[bank] = 1'b0;
      bank_read_addr[bank] = '0;
      for (int rank = LANES - 1; rank >= 0; rank--) begin
        lane = ranked(leader, rank);
        if (wants[lane][bank] && (rank == 0 || rank == LANES - 1 || granted[lane])) begin
          bank_read_addr[bank] = wanted_addr[lane][bank];
        end
        if (wants[lane][bank] && granted[lane]) begin
          bank_read_en[bank] = 1'b1;
        end
      end
    end
  end

  // Delay and decode the bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_read <= '0;
      select_onehot <= '0;
    end else begin
      select_read <= request_bank;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int bank = 0; bank < 12; bank++) begin
            select_onehot[lane][slot][bank] <= select_read[lane][slot] == 4'(bank);
          end
        end
      end
    end
  end

  // Route bank words to the fetch slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          slot_data[lane][slot] <= route(select_onehot[lane][slot], bank_rdata);
        end
      end
    end
  end

  function automatic logic [63:0] route(input logic [11:0] select, input logic [11:0][63:0] words);
    logic [63:0] word;
    word = '0;
    for (int bank = 0; bank < 12; bank++) begin
      word = word | (words[bank] & {64{select[bank]}});
    end
    return word;
  endfunction

endmodule
