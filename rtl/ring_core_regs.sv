// Core-clock registers of the register ring, with the core side of the crossing.
module ring_core_regs
  import ibecc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              ring_rst_in_core,   // ring reset, synchronized to clk
  input  logic              err_valid,
  input  logic              err_uncorrectable,
  input  logic [2:0]        err_nbytes,
  input  logic [LINE_W-1:0] err_line,
  input  logic              request,
  input  logic              request_write,
  input  logic [2:0]        request_address,
  input  logic [15:0]       request_data,
  output logic              acknowledge,
  output logic [31:0]       read_data
);

  localparam logic [2:0] CONTROL = 3'd1;
  localparam logic [2:0] CORRECTED_LINES = 3'd2;
  localparam logic [2:0] UNCORRECTABLE_LINES = 3'd3;
  localparam logic [2:0] CORRECTED_BYTES = 3'd4;
  localparam logic [2:0] LAST_ERROR_LINE = 3'd5;
  localparam logic [2:0] LAST_ERROR_INFO = 3'd6;

  logic request_sync;
  logic handshake_rst;
  logic seen_low;
  logic serve;
  logic write_control;
  logic write_corrected_lines;
  logic write_uncorrectable_lines;
  logic write_corrected_bytes;
  logic write_info;
  logic event_valid;
  logic event_uncorrectable;
  logic [2:0] event_nbytes;
  logic [LINE_W-1:0] event_line;
  logic count_corrected;
  logic count_uncorrectable;
  logic count_enable;
  logic [15:0] corrected_lines;
  logic [15:0] uncorrectable_lines;
  logic [15:0] corrected_bytes;
  logic [16:0] corrected_bytes_sum;
  logic log_valid;
  logic log_uncorrectable;
  logic [2:0] log_nbytes;
  logic [LINE_W-1:0] log_line;
  logic [31:0] register_value;

  // REQUEST SYNCHRONIZER
  // Left without reset so that a request still high across a core reset is
  // seen as high, and is not served a second time.
  sync_cell u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // After either reset a request is served only once it has been seen low,
  // because a request still high then was already answered or failed.
  assign handshake_rst = rst | ring_rst_in_core;
  assign serve = request_sync & seen_low & ~acknowledge;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      seen_low <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        seen_low <= 1'b1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ACCESS DECODE
  assign write_control = serve & request_write & (request_address == CONTROL);
  assign write_corrected_lines = serve & request_write & (request_address == CORRECTED_LINES);
  assign write_uncorrectable_lines = serve & request_write & (request_address == UNCORRECTABLE_LINES);
  assign write_corrected_bytes = serve & request_write & (request_address == CORRECTED_BYTES);
  assign write_info = serve & request_write & (request_address == LAST_ERROR_INFO);

  always_comb begin
    case (request_address)
      CONTROL: register_value = {31'd0, count_enable};
      CORRECTED_LINES: register_value = {16'd0, corrected_lines};
      UNCORRECTABLE_LINES: register_value = {16'd0, uncorrectable_lines};
      CORRECTED_BYTES: register_value = {16'd0, corrected_bytes};
      LAST_ERROR_LINE: register_value = {{(32 - LINE_W){1'b0}}, log_line};
      LAST_ERROR_INFO: register_value = {log_valid, log_uncorrectable, 27'd0, log_nbytes};
      default: register_value = '0;
    endcase
  end

  // Held while the acknowledge is high, for the ring side to sample.
  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= register_value;
    end
  end

  // ERROR EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_uncorrectable <= err_uncorrectable;
    event_nbytes <= err_nbytes;
    event_line <= err_line;
  end

  assign count_corrected = event_valid & ~event_uncorrectable & count_enable;
  assign count_uncorrectable = event_valid & event_uncorrectable & count_enable;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
    end else if (write_control) begin
      count_enable <= request_data[0];
    end
  end

  // COUNTERS
  // A ring write in the same cycle as an event takes precedence, and the
  // event is not counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_lines <= '0;
    end else if (write_corrected_lines) begin
      corrected_lines <= request_data;
    end else if (count_corrected && !(&corrected_lines)) begin
      corrected_lines <= corrected_lines + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uncorrectable_lines <= '0;
    end else if (write_uncorrectable_lines) begin
      uncorrectable_lines <= request_data;
    end else if (count_uncorrectable && !(&uncorrectable_lines)) begin
      uncorrectable_lines <= uncorrectable_lines + 16'd1;
    end
  end

  assign corrected_bytes_sum = {1'b0, corrected_bytes} + {14'd0, event_nbytes};

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_bytes <= '0;
    end else if (write_corrected_bytes) begin
      corrected_bytes <= request_data;
    end else if (count_corrected) begin
      corrected_bytes <= corrected_bytes_sum[16] ? 16'hFFFF : corrected_bytes_sum[15:0];
    end
  end

  // ERROR LOG
  // The log keeps the first error until a write to LAST_ERROR_INFO clears
  // it, so that the line and the information read by two ring accesses
  // always belong to the same event.
  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_nbytes <= '0;
      log_line <= '0;
    end else if (write_info) begin
      log_valid <= 1'b0;
    end else if (event_valid && !log_valid) begin
      log_valid <= 1'b1;
      log_uncorrectable <= event_uncorrectable;
      log_nbytes <= event_uncorrectable ? 3'd0 : event_nbytes;
      log_line <= event_line;
    end
  end

endmodule
