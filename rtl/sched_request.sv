// Burst request port to the scheduler, with read, write and read-modify-write sources.
module sched_request
  import ibecc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // HOST READS
  input  logic                    rreq_valid,
  output logic                    rreq_ready,
  input  logic [BURST_ADDR_W-1:0] rreq_addr,
  input  logic                    rreq_first,
  input  logic [TAG_W-1:0]        rreq_slot0,
  input  logic [TAG_W-1:0]        rreq_slot1,
  input  logic                    dec_valid,
  input  logic [BURST_ADDR_W-1:0] dec_addr,

  // READ-MODIFY-WRITE READS
  input  logic                    mreq_valid,
  input  logic [BURST_ADDR_W-1:0] mreq_addr,
  output logic                    mreq_done,

  // WRITES
  input  logic                    wcand_valid,
  input  logic [BURST_ADDR_W-1:0] wcand_addr,
  input  logic [TAG_W-1:0]        wcand_tag,
  output logic                    wcommit,
  output logic                    wcommit_valid,   // registered copy for the sharing candidate

  // SCHEDULER
  output logic                    sch_req_valid,
  input  logic                    sch_req_ready,
  output logic                    sch_req_write,
  output logic [BURST_ADDR_W-1:0] sch_req_addr,
  output logic [TAG_W-1:0]        sch_req_tag
);

  localparam int ITEM_W = 1 + BURST_ADDR_W + TAG_W;
  localparam logic [TAG_W-1:0] RMW_TAG0 = TAG_W'(ROB_RMW_SLOT0);
  localparam logic [TAG_W-1:0] RMW_TAG1 = TAG_W'(ROB_RMW_SLOT1);

  function automatic logic next_burst(input logic [BURST_ADDR_W-1:0] base,
                                      input logic [BURST_ADDR_W-1:0] target);
    return (base[BURST_ADDR_W-1:6] == target[BURST_ADDR_W-1:6])
           && ((base[5:0] + 6'd1) == target[5:0]);
  endfunction

  // READ QUEUE
  logic [BURST_ADDR_W-1:0] read_addr [2];
  logic                    read_first [2];
  logic [TAG_W-1:0]        read_slot0 [2];
  logic [TAG_W-1:0]        read_slot1 [2];
  logic                    read_head;
  logic                    read_tail;
  logic [1:0]              read_used;
  logic                    read_started;   // first burst of the head line is placed
  logic                    read_push;
  logic                    read_pop;

  assign rreq_ready = (read_used != 2'd2);
  assign read_push = rreq_valid & rreq_ready;

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_addr[read_tail] <= rreq_addr;
      read_first[read_tail] <= rreq_first;
      read_slot0[read_tail] <= rreq_slot0;
      read_slot1[read_tail] <= rreq_slot1;
    end
  end

  // WRITE HAZARD
  // From the cycle its decision stage can push it until its last burst is placed, a read line
  // holds back every write to its bursts, so the two bursts of the line are read from the same
  // data. A decision line that waits for a descriptor entry holds nothing back, because it looks
  // up staging again before it is pushed.
  // Each queue entry is compared where it sits, and the head pointer only qualifies the
  // results, so the pointer mux is not in front of the compares.
  logic                    write_blocked;

  always_comb begin
    write_blocked = dec_valid & ((dec_addr == wcand_addr) | next_burst(dec_addr, wcand_addr));
    for (int i = 0; i < 2; i++) begin
      logic head;
      logic live;
      logic first_pending;
      head = (read_head == 1'(i));
      live = head ? (read_used != 2'd0) : (read_used > 2'd1);
      first_pending = read_first[i] & ~(head & read_started);
      if (live) begin
        if (first_pending && (read_addr[i] == wcand_addr)) begin
          write_blocked = 1'b1;
        end
        if (next_burst(read_addr[i], wcand_addr)) begin
          write_blocked = 1'b1;
        end
      end
    end
  end

  // SELECTION
  // A started read goes first, then a read-modify-write read, then a write on its turn, and
  // otherwise a read. The turns are settled from registers, and the hazard compare enters
  // last as the choice between the write and the other item.
  logic                    spare_valid;
  logic                    push;
  logic [ITEM_W-1:0]       item;
  logic [ITEM_W-1:0]       write_item;
  logic [ITEM_W-1:0]       other_item;
  logic                    rmw_second;
  logic                    prefer_write;
  logic                    read_ready;
  logic                    read_turn;
  logic                    rmw_turn;
  logic                    write_turn;
  logic                    take_read;
  logic                    take_write;
  logic                    take_rmw;

  assign read_ready = (read_used != 2'd0);
  assign read_turn = ~spare_valid & read_ready & read_started;
  assign rmw_turn = ~spare_valid & ~read_turn & mreq_valid;
  assign write_turn = ~spare_valid & ~read_turn & ~mreq_valid & wcand_valid
                      & (prefer_write | ~read_ready);

  assign take_write = write_turn & ~write_blocked;
  assign take_rmw = rmw_turn;
  assign take_read = read_turn | (~spare_valid & read_ready & ~mreq_valid & ~take_write);

  assign push = take_read | take_write | take_rmw;
  assign read_pop = take_read & (read_started | ~read_first[read_head]);
  assign wcommit = take_write;
  assign mreq_done = take_rmw & rmw_second;

  assign write_item = {1'b1, wcand_addr, wcand_tag};

  always_comb begin
    if (rmw_turn) begin
      other_item = rmw_second ? {1'b0, mreq_addr[BURST_ADDR_W-1:6], mreq_addr[5:0] + 6'd1, RMW_TAG1}
                              : {1'b0, mreq_addr, RMW_TAG0};
    end else if (read_started || !read_first[read_head]) begin
      other_item = {1'b0, read_addr[read_head][BURST_ADDR_W-1:6], read_addr[read_head][5:0] + 6'd1,
                    read_slot1[read_head]};
    end else begin
      other_item = {1'b0, read_addr[read_head], read_slot0[read_head]};
    end
  end

  assign item = take_write ? write_item : other_item;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_head <= 1'b0;
      read_tail <= 1'b0;
      read_used <= 2'd0;
      read_started <= 1'b0;
      rmw_second <= 1'b0;
      prefer_write <= 1'b0;
      wcommit_valid <= 1'b0;
    end else begin
      if (read_push) begin
        read_tail <= ~read_tail;
      end
      if (read_pop) begin
        read_head <= ~read_head;
      end
      read_used <= read_used + {1'b0, read_push} - {1'b0, read_pop};
      if (take_read) begin
        read_started <= ~read_pop;
      end
      if (take_rmw) begin
        rmw_second <= ~rmw_second;
      end
      if (take_write) begin
        prefer_write <= 1'b0;
      end else if (read_pop) begin
        prefer_write <= 1'b1;
      end
      wcommit_valid <= take_write;
    end
  end

  // PORT REGISTERS
  // The scheduler's ready arrives late in the cycle, so it only enables the port register and
  // the spare entry behind it. A request placed here is final and is ordered against every
  // later request.
  logic [ITEM_W-1:0]       port_item;
  logic [ITEM_W-1:0]       spare_item;
  logic                    port_load;

  assign port_load = ~sch_req_valid | sch_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (port_load) begin
        sch_req_valid <= spare_valid | push;
      end
      spare_valid <= ~port_load & (spare_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_item <= spare_valid ? spare_item : item;
    end
    if (push && !port_load) begin
      spare_item <= item;
    end
  end

  assign sch_req_write = port_item[ITEM_W-1];
  assign sch_req_addr = port_item[TAG_W +: BURST_ADDR_W];
  assign sch_req_tag = port_item[TAG_W-1:0];

endmodule
