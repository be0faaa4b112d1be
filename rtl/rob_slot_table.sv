// Slot state of the read reorder buffer: references, arrival flags and free slots.
module rob_slot_table
  import ibecc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // ARRIVALS
  input  logic               write_valid,
  input  logic [TAG_W:0]     write_beat,     // 2 x slot + beat
  output logic [2*ROB_SLOTS-1:0] arrived,

  // HOST PUSH
  // A push takes the offered slots: free_slot0 and free_slot1 with two allocations,
  // free_slot0 as slot 1 with one.
  input  logic               push_valid,
  input  logic [1:0]         push_alloc,
  input  logic               push_share,
  input  logic               push_noaccess,
  input  logic [TAG_W-1:0]   push_slot1,
  input  logic               cand_drop,

  // READ-MODIFY-WRITE SLOTS
  input  logic               rmw_push,
  output logic               rmw_slots_free,

  // RELEASE BY THE ASSEMBLER
  input  logic               drop_valid,
  input  logic               drop_rmw,
  input  logic [TAG_W-1:0]   drop_slot0,
  input  logic [TAG_W-1:0]   drop_slot1,

  // FREE SLOTS
  output logic               free_two,
  output logic [TAG_W-1:0]   free_slot0,
  output logic [TAG_W-1:0]   free_slot1
);

  // The host slots are 0 to ROB_HOST_SLOTS - 1. Slots from there up to the
  // reserved pair have no state and are never offered.
  localparam int HOST_SLOTS = ROB_HOST_SLOTS;
  localparam int LOW_SLOTS = (HOST_SLOTS + 1) / 2;
  localparam int HIGH_SLOTS = HOST_SLOTS - LOW_SLOTS;
  localparam int INDEX_W = $clog2(LOW_SLOTS);

  logic [HOST_SLOTS-1:0] first_ref;     // held by the line that uses the slot as burst b+1
  logic [HOST_SLOTS-1:0] second_ref;    // held by the candidate or the line that uses it as burst b
  logic [HOST_SLOTS-1:0] idle;
  logic [HOST_SLOTS-1:0] freed;
  logic                  cand_valid;
  logic [TAG_W-1:0]      cand_slot;
  logic                  rmw_busy;
  logic [TAG_W-1:0]      out0_slot;     // offered as free_slot0
  logic [TAG_W-1:0]      out1_slot;     // offered as free_slot1

  function automatic logic [ROB_SLOTS-1:0] decode(input logic [TAG_W-1:0] slot);
    logic [7:0]  high;
    logic [15:0] low;
    high = '0;
    low = '0;
    high[slot[6:4]] = 1'b1;
    low[slot[3:0]] = 1'b1;
    for (int i = 0; i < ROB_SLOTS; i++) begin
      decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  // CANDIDATE
  // A push that shares the candidate takes over its reference, so only a push
  // without sharing (or an explicit drop) releases the old candidate.
  logic access_push;
  logic cand_release;
  logic take_slot0;
  logic take_slot1;
  logic drop_host;

  assign access_push = push_valid && !push_noaccess;
  assign cand_release = cand_valid && (access_push ? !push_share : cand_drop);
  assign take_slot1 = push_valid && push_alloc != 2'd0;
  assign take_slot0 = push_valid && push_alloc == 2'd2;
  assign drop_host = drop_valid && !drop_rmw;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (access_push) begin
      cand_valid <= 1'b1;
    end else if (cand_drop) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_push) begin
      cand_slot <= push_slot1;
    end
  end

  // REFERENCES
  // A slot has at most two references, so each is kept as its own flag.
  // The allocated slots are decoded from the output slot registers rather than from the
  // pushed slot numbers, which follow the late share decision, so the push only gates
  // decodes that are ready early in the cycle.
  logic [ROB_SLOTS-1:0]  out0_decoded;
  logic [ROB_SLOTS-1:0]  out1_decoded;
  logic [ROB_SLOTS-1:0]  alloc_first;
  logic [ROB_SLOTS-1:0]  alloc_second;
  logic [ROB_SLOTS-1:0]  release_first;
  logic [ROB_SLOTS-1:0]  release_second;
  logic [HOST_SLOTS-1:0] first_next;
  logic [HOST_SLOTS-1:0] second_next;

  assign out0_decoded = decode(out0_slot);
  assign out1_decoded = decode(out1_slot);
  assign alloc_first = take_slot0 ? out1_decoded : out0_decoded & {ROB_SLOTS{take_slot1}};
  assign alloc_second = (out0_decoded & {ROB_SLOTS{take_slot1}}) | (out1_decoded & {ROB_SLOTS{take_slot0}});
  assign release_first = decode(drop_slot1) & {ROB_SLOTS{drop_host}};
  assign release_second = (decode(drop_slot0) & {ROB_SLOTS{drop_host}})
                        | (decode(cand_slot) & {ROB_SLOTS{cand_release}});
  assign first_next = alloc_first[HOST_SLOTS-1:0] | (first_ref & ~release_first[HOST_SLOTS-1:0]);
  assign second_next = alloc_second[HOST_SLOTS-1:0] | (second_ref & ~release_second[HOST_SLOTS-1:0]);
  assign freed = (first_ref | second_ref) & ~(first_next | second_next);

  // Read-modify-write slots are released as a pair by the busy flag below.
  logic [1:0] unused_release;

  assign unused_release = release_first[ROB_RMW_SLOT1:ROB_RMW_SLOT0] | release_second[ROB_RMW_SLOT1:ROB_RMW_SLOT0];

  // Decoded slots above the host slots name no host slot.
  logic [ROB_RMW_SLOT0-HOST_SLOTS-1:0] unused_gap;

  assign unused_gap = alloc_first[ROB_RMW_SLOT0-1:HOST_SLOTS]
                    | alloc_second[ROB_RMW_SLOT0-1:HOST_SLOTS]
                    | release_first[ROB_RMW_SLOT0-1:HOST_SLOTS]
                    | release_second[ROB_RMW_SLOT0-1:HOST_SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_ref <= '0;
      second_ref <= '0;
    end else begin
      first_ref <= first_next;
      second_ref <= second_next;
    end
  end

  // ARRIVAL FLAGS
  // Flags are cleared when a slot is allocated, not when it is freed: the
  // unused last beat of a burst can still arrive after its line has finished.
  logic [ROB_SLOTS-1:0] allocated;
  logic [ROB_SLOTS-1:0] write_slot;

  always_comb begin
    allocated = alloc_second;
    allocated[ROB_RMW_SLOT0] = rmw_push;
    allocated[ROB_RMW_SLOT1] = rmw_push;
  end

  assign write_slot = decode(write_beat[TAG_W:1]) & {ROB_SLOTS{write_valid}};

  // Slots between the host slots and the reserved pair keep no flags.
  for (genvar s = 0; s < ROB_SLOTS; s++) begin : g_arrived
    logic [1:0] flags;

    if (s < HOST_SLOTS || s >= ROB_RMW_SLOT0) begin : g_kept
      always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
          if (rst) begin
            flags[b] <= 1'b0;
          end else if (allocated[s]) begin
            flags[b] <= 1'b0;
          end else if (write_slot[s] && write_beat[0] == 1'(b)) begin
            flags[b] <= 1'b1;
          end
        end
      end
    end else begin : g_gap
      assign flags = 2'b00;
    end

    assign arrived[2*s +: 2] = flags;
  end

  // READ-MODIFY-WRITE SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_busy <= 1'b0;
    end else if (rmw_push) begin
      rmw_busy <= 1'b1;
    end else if (drop_valid && drop_rmw) begin
      rmw_busy <= 1'b0;
    end
  end

  assign rmw_slots_free = !rmw_busy;

  // FREE SLOT SEARCH
  // Two finders, one per half of the host slots, each hand one idle slot a
  // cycle to a holding register. The low finder, which offers first and
  // so needs the larger half, takes the upper slots from HIGH_SLOTS on, an
  // odd slot, so the two bursts of a line that shares no burst use
  // different bank pairs.
  logic [LOW_SLOTS-1:0]  low_idle;
  logic [HIGH_SLOTS-1:0] high_idle;
  logic [LOW_SLOTS-1:0]  low_first;
  logic [HIGH_SLOTS-1:0] high_first;
  logic [INDEX_W-1:0]    low_index;
  logic [INDEX_W-1:0]    high_index;

  assign low_idle = idle[HOST_SLOTS-1:HIGH_SLOTS];
  assign high_idle = idle[HIGH_SLOTS-1:0];
  assign low_first = low_idle & (~low_idle + 1'b1);
  assign high_first = high_idle & (~high_idle + 1'b1);

  always_comb begin
    low_index = '0;
    high_index = '0;
    for (int i = 0; i < LOW_SLOTS; i++) begin
      if (low_first[i]) begin
        low_index = low_index | INDEX_W'(i);
      end
    end
    for (int i = 0; i < HIGH_SLOTS; i++) begin
      if (high_first[i]) begin
        high_index = high_index | INDEX_W'(i);
      end
    end
  end

  // HOLDING AND OUTPUT SLOTS
  logic             low_valid;
  logic [TAG_W-1:0] low_slot;
  logic             high_valid;
  logic [TAG_W-1:0] high_slot;
  logic             out0_valid;
  logic             out1_valid;
  logic             use_out0;
  logic             use_out1;
  logic             need_out0;
  logic             need_out1;
  logic             out0_from_low;
  logic             out0_from_high;
  logic             out1_from_low;
  logic             out1_from_high;
  logic             low_load;
  logic             high_load;

  // Every access push takes output slot 0, and one with two allocations also takes slot 1
  assign use_out0 = take_slot1;
  assign use_out1 = take_slot0;
  assign need_out0 = !out0_valid || use_out0;
  assign need_out1 = !out1_valid || use_out1;
  assign out0_from_low = need_out0 && low_valid;
  assign out0_from_high = need_out0 && !low_valid && high_valid;
  assign out1_from_low = need_out1 && low_valid && !out0_from_low;
  assign out1_from_high = need_out1 && !out1_from_low && high_valid && !out0_from_high;
  assign low_load = !low_valid || out0_from_low || out1_from_low;
  assign high_load = !high_valid || out0_from_high || out1_from_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      out0_valid <= 1'b0;
      out1_valid <= 1'b0;
    end else begin
      if (low_load) begin
        low_valid <= |low_idle;
      end
      if (high_load) begin
        high_valid <= |high_idle;
      end
      if (need_out0) begin
        out0_valid <= out0_from_low || out0_from_high;
      end
      if (need_out1) begin
        out1_valid <= out1_from_low || out1_from_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (low_load) begin
      low_slot <= TAG_W'(low_index) + TAG_W'(HIGH_SLOTS);
    end
    if (high_load) begin
      high_slot <= TAG_W'(high_index);
    end
    if (out0_from_low) begin
      out0_slot <= low_slot;
    end else if (out0_from_high) begin
      out0_slot <= high_slot;
    end
    if (out1_from_low) begin
      out1_slot <= low_slot;
    end else if (out1_from_high) begin
      out1_slot <= high_slot;
    end
  end

  // IDLE SLOTS
  logic [HOST_SLOTS-1:0] taken;

  assign taken = {low_first & {LOW_SLOTS{low_load}}, high_first & {HIGH_SLOTS{high_load}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= '1;
    end else begin
      idle <= (idle & ~taken) | freed;
    end
  end

  // free_two leads the remap stall, which holds every remap stage and the
  // read access register of the AXI slave. It is a register of its own, so
  // the long wire to the remap starts at a flop instead of behind a gate.
  logic out0_next;
  logic out1_next;

  assign out0_next = need_out0 ? out0_from_low || out0_from_high : out0_valid;
  assign out1_next = need_out1 ? out1_from_low || out1_from_high : out1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_two <= 1'b0;
    end else begin
      free_two <= out0_next && out1_next;
    end
  end

  assign free_slot0 = out0_slot;
  assign free_slot1 = out1_slot;

endmodule
