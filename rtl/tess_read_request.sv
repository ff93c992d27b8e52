// Read request stage with a two-entry skid and the per-bank conflict pick.
module tess_read_request (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       vreq_valid,
  input  logic [87:0]      vreq_slot,
  output logic             vreq_ready,
  output logic [7:0]       lane_served,      // lanes picked this cycle
  output logic [7:0][3:0]  lane_bank,
  output logic [15:0]      read_enable,
  output logic [16*7-1:0]  read_address,
  output logic             conflict,         // request stage holds a partly served request
  input  logic [10:0]      alloc_ptr,
  input  logic [10:0]      rel_ptr
);

  logic [7:0]        pending;
  logic [87:0]       slot;             // lane k in bits [11k+10:11k]
  logic [1:0][7:0]   skid_valid;
  logic [1:0][87:0]  skid_slot;
  logic [1:0]        skid_count;

  logic              transfer;
  logic [87:0]       slot_next;
  logic [63:0]       same_bank;        // bit lane*8 + other, for other below lane
  logic [63:0]       same_word;
  logic [127:0]      slot_bank;        // bit lane*16 + bank, one-hot bank of each slot
  logic [15:0]       bank_enable;
  logic [16*7-1:0]   bank_address;
  logic [7:0]        lower_on_bank;
  logic [7:0]        leader_match;
  logic [7:0]        lane_lead;
  logic [127:0]      lead_bank;        // bit bank*8 + lane
  logic [7:0]        remaining;
  logic              drain;
  logic              skid_pop;
  logic              skid_push;
  logic [1:0]        skid_count_next;

  assign transfer = vreq_ready && (vreq_valid != 8'd0);

  // SLOT COMPARES
  assign slot_next = (skid_count != 2'd0) ? skid_slot[0] : vreq_slot;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        if (other < lane) begin
          same_bank[lane*8 + other] = (slot[other*11 +: 4] == slot[lane*11 +: 4]);
          same_word[lane*8 + other] = (slot[other*11 + 4 +: 7] == slot[lane*11 + 4 +: 7]);
        end else begin
          same_bank[lane*8 + other] = 1'b0;
          same_word[lane*8 + other] = 1'b0;
        end
      end
      for (int bank = 0; bank < 16; bank++) begin
        slot_bank[lane*16 + bank] = (slot[lane*11 +: 4] == 4'(bank));
      end
    end
  end

  // CONFLICT PICK
  // The lowest pending lane of each bank leads it. Every pending lane that names the
  // leader's slot is served with it, so duplicates of one slot go out together.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bank[lane] = slot[lane*11 +: 4];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lower_on_bank[lane] = 1'b0;
      leader_match[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        lower_on_bank[lane] = lower_on_bank[lane] | (pending[lower] & same_bank[lane*8 + lower]);
      end
      lane_lead[lane] = pending[lane] & ~lower_on_bank[lane];
      for (int leader = 0; leader < lane; leader++) begin
        leader_match[lane] = leader_match[lane] | (lane_lead[leader] & same_bank[lane*8 + leader] & same_word[lane*8 + leader]);
      end
      lane_served[lane] = pending[lane] & (~lower_on_bank[lane] | leader_match[lane]);
    end
  end

  assign remaining = pending & ~lane_served;
  assign drain = (remaining == 8'd0);

  // BANK ADDRESS BROADCAST
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 16; bank++) begin
        lead_bank[bank*8 + lane] = lane_lead[lane] & slot_bank[lane*16 + bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_enable[bank] = |lead_bank[bank*8 +: 8];
      bank_address[bank*7 +: 7] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        bank_address[bank*7 +: 7] = bank_address[bank*7 +: 7] | ({7{lead_bank[bank*8 + lane]}} & slot[lane*11 + 4 +: 7]);
      end
    end
  end

  // BANK ADDRESS REGISTER
  // The pick and the address select end in a register of their own, so the
  // broadcast to the bank row has the next cycle to itself. This stage makes
  // the read latency 5 cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      read_enable <= bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= bank_address;
  end

  // REQUEST REGISTER
  // The register is loaded straight from the pins when the stage and skid are empty,
  // so a request meets no added cycle. Slot registers of an empty stage or skid entry
  // load without looking at the pins' valid bits, to keep the pins off the wide enables.
  assign skid_pop = drain && (skid_count != 2'd0);
  assign skid_push = transfer && !(drain && (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (!drain) begin
      pending <= remaining;
    end else if (skid_count != 2'd0) begin
      pending <= skid_valid[0];
    end else begin
      pending <= vreq_valid & {8{vreq_ready}};
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      slot <= slot_next;
    end
  end

  // SKID
  // Ready is registered, so one request can arrive after the stage stalls. Ready stays
  // high while an entry is free after this edge, and the second entry takes that request.
  always_ff @(posedge clk) begin
    if (skid_pop || (skid_count == 2'd0)) begin
      if (skid_count == 2'd2) begin
        skid_valid[0] <= skid_valid[1];
        skid_slot[0] <= skid_slot[1];
      end else begin
        skid_valid[0] <= vreq_valid;
        skid_slot[0] <= vreq_slot;
      end
    end
    if ((skid_count == 2'd1) && !skid_pop) begin
      skid_valid[1] <= vreq_valid;
      skid_slot[1] <= vreq_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      vreq_ready <= 1'b0;
      conflict <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      vreq_ready <= (skid_count_next != 2'd2);
      conflict <= !drain;
    end
  end

  // LIVE SLOT CHECK
  // The engine releases a slot only after its data has returned, so every pending
  // slot must lie in [rel_ptr, alloc_ptr).
  for (genvar lane = 0; lane < 8; lane++) begin : live_check
    assert property (@(posedge clk) disable iff (rst)
      !pending[lane] || (11'(slot[lane*11 +: 11] - rel_ptr) < 11'(alloc_ptr - rel_ptr)));
    assert property (@(posedge clk) disable iff (rst)
      (skid_count == 2'd0) || !skid_valid[0][lane] || (11'(skid_slot[0][lane*11 +: 11] - rel_ptr) < 11'(alloc_ptr - rel_ptr)));
    assert property (@(posedge clk) disable iff (rst)
      (skid_count != 2'd2) || !skid_valid[1][lane] || (11'(skid_slot[1][lane*11 +: 11] - rel_ptr) < 11'(alloc_ptr - rel_ptr)));
  end

endmodule
