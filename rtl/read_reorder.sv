// Read reorder buffer: stores returned bursts and assembles aligned codewords.
module read_reorder
  import ibecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_mode,

  // SCHEDULER RETURN AND DFI READ DATA
  input  logic                  sch_rtag_valid,
  input  logic [TAG_W-1:0]      sch_rtag,
  input  logic [255:0]          dfi_rddata,
  input  logic                  dfi_rddata_valid,

  // FREE SLOTS
  output logic                  free_two,
  output logic [TAG_W-1:0]      free_slot0,
  output logic [TAG_W-1:0]      free_slot1,

  // HOST DESCRIPTORS
  input  logic                  hdesc_valid,
  output logic                  hdesc_ready,
  input  logic                  hdesc_share,
  input  logic [TAG_W-1:0]      hdesc_slot0,
  input  logic [TAG_W-1:0]      hdesc_slot1,
  input  logic [1:0]            hdesc_alloc,
  input  logic                  hdesc_noaccess,
  input  logic [2:0]            hdesc_pos,
  input  logic [LINE_W-1:0]     hdesc_line,
  input  logic [RMETA_W-1:0]    hdesc_meta,
  input  logic                  cand_drop,

  // READ-MODIFY-WRITE DESCRIPTORS
  output logic                  rmw_slots_free,
  input  logic                  rdesc_valid,
  output logic                  rdesc_ready,
  input  logic [2:0]            rdesc_pos,
  input  logic [LINE_W-1:0]     rdesc_line,
  input  logic [RMW_ID_W-1:0]   rdesc_id,

  // R BUFFER CREDITS
  input  logic                  credit_return,

  // CODEWORD
  output logic                  cw_valid,
  input  logic                  cw_ready,
  output logic [575:0]          cw_data,
  output logic                  cw_rmw,
  output logic [CMETA_W-1:0]    cw_meta
);

  localparam int HOST_QUEUE_DEPTH = 32;         // 33 lines with the head: 74 cycles of read latency at 2.25 cycles a line
  localparam int HOST_DESC_W = 1 + 2 * TAG_W + LINE_W + RMETA_W;
  localparam int RMW_DESC_W = LINE_W + RMW_ID_W;

  // The position field carries the low line bits.
  logic [5:0] unused_line_bits;

  assign unused_line_bits = {hdesc_line[2:0], rdesc_line[2:0]};

  // RETURN TAG PIPELINE
  // The tag register sits next to the pins. Two more stages line the tag up
  // with beat 0 and beat 1 at the DFI pins.
  logic             tag_valid_q;
  logic [TAG_W-1:0] tag_q;
  logic             beat0_valid;
  logic [TAG_W-1:0] beat0_slot;
  logic             beat1_valid;
  logic [TAG_W-1:0] beat1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 1'b0;
      beat0_valid <= 1'b0;
      beat1_valid <= 1'b0;
    end else begin
      tag_valid_q <= sch_rtag_valid;
      beat0_valid <= tag_valid_q;
      beat1_valid <= beat0_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= sch_rtag;
    beat0_slot <= tag_q;
    beat1_slot <= beat0_slot;
  end

  // DFI INPUT REGISTER
  // Data without an announced tag is dropped here.
  logic           dfi_valid_q;
  logic [TAG_W:0] dfi_beat_next;
  logic [TAG_W:0] dfi_beat_q;
  logic [255:0]   dfi_data_q;

  assign dfi_beat_next = beat0_valid ? {beat0_slot, 1'b0} : {beat1_slot, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_valid_q <= 1'b0;
    end else begin
      dfi_valid_q <= dfi_rddata_valid && (beat0_valid || beat1_valid);
    end
  end

  always_ff @(posedge clk) begin
    dfi_data_q <= dfi_rddata;
    dfi_beat_q <= dfi_beat_next;
  end

  // DESCRIPTOR QUEUES
  logic                   host_push;
  logic                   host_valid;
  logic                   host_pop;
  logic [HOST_DESC_W-1:0] host_desc;
  logic                   rmw_push;
  logic                   rmw_valid;
  logic                   rmw_pop;
  logic [RMW_DESC_W-1:0]  rmw_desc;

  assign host_push = hdesc_valid && hdesc_ready;
  assign rmw_push = rdesc_valid && rdesc_ready;

  rob_desc_queue #(
    .WIDTH(HOST_DESC_W),
    .DEPTH(HOST_QUEUE_DEPTH)
  ) u_host_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (hdesc_valid),
    .push_ready (hdesc_ready),
    .push_data  ({hdesc_share, hdesc_slot0, hdesc_slot1, hdesc_line[LINE_W-1:3], hdesc_pos, hdesc_meta}),
    .head_valid (host_valid),
    .pop        (host_pop),
    .head_data  (host_desc)
  );

  rob_desc_queue #(
    .WIDTH(RMW_DESC_W),
    .DEPTH(1)
  ) u_rmw_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (rdesc_valid),
    .push_ready (rdesc_ready),
    .push_data  ({rdesc_line[LINE_W-1:3], rdesc_pos, rdesc_id}),
    .head_valid (rmw_valid),
    .pop        (rmw_pop),
    .head_data  (rmw_desc)
  );

  // SLOT STATE
  logic [2*ROB_SLOTS-1:0] arrived;
  logic                   drop_valid;
  logic                   drop_rmw;
  logic [TAG_W-1:0]       drop_slot0;
  logic [TAG_W-1:0]       drop_slot1;

  rob_slot_table u_slots (
    .clk            (clk),
    .rst            (rst),
    .write_valid    (dfi_valid_q),
    .write_beat     (dfi_beat_q),
    .arrived        (arrived),
    .push_valid     (host_push),
    .push_alloc     (hdesc_alloc),
    .push_share     (hdesc_share),
    .push_noaccess  (hdesc_noaccess),
    .push_slot1     (hdesc_slot1),
    .cand_drop      (cand_drop),
    .rmw_push       (rmw_push),
    .rmw_slots_free (rmw_slots_free),
    .drop_valid     (drop_valid),
    .drop_rmw       (drop_rmw),
    .drop_slot0     (drop_slot0),
    .drop_slot1     (drop_slot1),
    .free_two       (free_two),
    .free_slot0     (free_slot0),
    .free_slot1     (free_slot1)
  );

  // ASSEMBLER
  logic          read_valid;
  logic [1:0]    read_bank;
  logic [5:0]    read_entry;
  logic [1023:0] bank_rdata;

  rob_assembler u_assembler (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .host_valid    (host_valid),
    .host_pop      (host_pop),
    .host_share    (host_desc[HOST_DESC_W-1]),
    .host_slot0    (host_desc[HOST_DESC_W-2 -: TAG_W]),
    .host_slot1    (host_desc[HOST_DESC_W-2-TAG_W -: TAG_W]),
    .host_line     (host_desc[RMETA_W +: LINE_W]),
    .host_meta     (host_desc[RMETA_W-1:0]),
    .rmw_valid     (rmw_valid),
    .rmw_pop       (rmw_pop),
    .rmw_line      (rmw_desc[RMW_ID_W +: LINE_W]),
    .rmw_id        (rmw_desc[RMW_ID_W-1:0]),
    .credit_return (credit_return),
    .dfi_valid     (dfi_valid_q),
    .dfi_beat      (dfi_beat_q),
    .dfi_beat_next (dfi_beat_next),
    .dfi_data      (dfi_data_q),
    .arrived       (arrived),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_entry    (read_entry),
    .bank_rdata    (bank_rdata),
    .drop_valid    (drop_valid),
    .drop_rmw      (drop_rmw),
    .drop_slot0    (drop_slot0),
    .drop_slot1    (drop_slot1),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_data       (cw_data),
    .cw_rmw        (cw_rmw),
    .cw_meta       (cw_meta)
  );

  // BANKS
  // Beat e lives in bank e mod 4 at entry e / 4. The assembler never reads
  // the bank that is written in the same cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write_hit;
    logic       read_hit;
    logic [5:0] address;

    assign write_hit = dfi_valid_q && dfi_beat_q[1:0] == 2'(b);
    assign read_hit = read_valid && read_bank == 2'(b);
    assign address = write_hit ? dfi_beat_q[TAG_W:2] : read_entry;

    sram_64x256 u_bank (
      .clk   (clk),
      .ce    (write_hit || read_hit),
      .we    (write_hit),
      .addr  (address),
      .wdata (dfi_data_q),
      .rdata (bank_rdata[256*b +: 256])
    );
  end

endmodule
