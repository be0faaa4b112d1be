// Register ring node on the ring clock, with the ring side of the core crossing.
module ring_node
  import ibecc_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic              core_rst_in_ring,    // core reset, synchronized to ring_clk
  input  logic [7:0]        ring_node_id,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              request,
  output logic              request_write,
  output logic [2:0]        request_address,
  output logic [15:0]       request_data,
  input  logic              acknowledge,
  input  logic [31:0]       read_data
);

  localparam logic [31:0] ID_VALUE = 32'h1BEC_C001;
  localparam logic [31:0] CORE_RESET_VALUE = 32'hDEAD_0000;
  localparam logic [4:0] ID_ADDRESS = 5'd0;
  localparam logic [4:0] LAST_CORE_ADDRESS = 5'd6;

  typedef enum logic [1:0] {
    IDLE,
    DISPATCH,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic [7:0] node_id;                  // strap, static in operation
  logic out_valid;
  logic [RING_W-1:0] out_data;
  logic [4:0] held_address;
  logic acknowledge_sync;
  logic addressed;
  logic take;
  logic insert;
  logic core_register;
  logic resolve;
  logic resolved_error;
  logic [31:0] resolved_data;
  logic response_error;
  logic [31:0] response_data;
  logic [RING_W-1:0] response;

  // STRAP
  always_ff @(posedge ring_clk) begin
    node_id <= ring_node_id;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // Left without reset so that the ring side always sees the true level of
  // the acknowledge, also right after either reset.
  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // TAKE-OFF AND INSERTION
  // A request to this node is taken only when the node is idle. One that
  // arrives while the node is busy is forwarded, so the master sends it again.
  assign addressed = ring_in_valid & ~ring_in_data[47] & (ring_in_data[44:37] == node_id);
  assign take = addressed & (state == IDLE);
  assign insert = ~ring_in_valid & (state == RESPOND);

  // HELD REQUEST
  // Stable from take-off until the response is built, so the core side may
  // sample it whenever it sees the request high.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= ring_in_data[46];
      held_address <= ring_in_data[36:32];
      request_data <= ring_in_data[15:0];
    end
  end

  assign request_address = held_address[2:0];
  assign core_register = (held_address != ID_ADDRESS) & (held_address <= LAST_CORE_ADDRESS);

  // NODE CONTROL
  // A new request is raised only once the acknowledge of the previous one
  // reads low, which also covers an error completion during a core reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DISPATCH;
          end
        end
        DISPATCH: begin
          if (!core_register || core_rst_in_ring) begin
            state <= RESPOND;
          end else if (!acknowledge_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync || core_rst_in_ring) begin
            state <= RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          if (insert) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // The acknowledge wins over a core reset seen in the same cycle, because
  // the held read data was then taken before the reset.
  always_comb begin
    resolve = 1'b0;
    resolved_error = 1'b0;
    resolved_data = '0;
    if (state == DISPATCH) begin
      if (held_address == ID_ADDRESS) begin
        resolve = 1'b1;
        resolved_data = request_write ? '0 : ID_VALUE;
      end else if (!core_register) begin
        resolve = 1'b1;
        resolved_error = 1'b1;
      end else if (core_rst_in_ring) begin
        resolve = 1'b1;
        resolved_error = 1'b1;
        resolved_data = CORE_RESET_VALUE;
      end
    end else if (state == WAIT_ACK) begin
      if (acknowledge_sync) begin
        resolve = 1'b1;
        resolved_data = request_write ? '0 : read_data;
      end else if (core_rst_in_ring) begin
        resolve = 1'b1;
        resolved_error = 1'b1;
        resolved_data = CORE_RESET_VALUE;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (resolve) begin
      response_error <= resolved_error;
      response_data <= resolved_data;
    end
  end

  assign response = {1'b1, request_write, response_error, node_id, held_address, response_data};

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (ring_in_valid & ~take) | insert;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (insert) begin
      out_data <= response;
    end else begin
      out_data <= ring_in_data;
    end
  end

  // The valid is gated by the reset itself, so the port and the node logic
  // enter reset on the same edge.
  assign ring_out_valid = out_valid & ~ring_rst;
  assign ring_out_data = out_data;

endmodule
