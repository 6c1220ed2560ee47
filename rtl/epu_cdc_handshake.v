// Four-phase request/acknowledge crossing from the fabric domain to the core domain.
module epu_cdc_handshake #(
  parameter REQUEST_WIDTH  = 109,
  parameter RESPONSE_WIDTH = 97
) (
  // FABRIC HALF
  input                       fab_clk,
  input                       fab_rst_n,
  input                       start,           // pulse, loads request
  input  [REQUEST_WIDTH-1:0]  request,
  output                      busy,
  output                      done,            // pulse, handshake back to idle
  output                      failed,          // with done: core reset seen
  output [RESPONSE_WIDTH-1:0] response,

  // CORE HALF
  input                       core_clk,
  input                       core_rst_n,      // synchronized core reset
  output                      core_request_valid,
  output [REQUEST_WIDTH-1:0]  core_request,
  input                       core_response_valid,
  input  [RESPONSE_WIDTH-1:0] core_response
);

  // FABRIC HALF

  localparam [1:0] FABRIC_IDLE  = 2'd0;
  localparam [1:0] FABRIC_WAIT  = 2'd1;
  localparam [1:0] FABRIC_DRAIN = 2'd2;

  reg  [1:0]                fabric_state;
  reg                       fabric_request;
  reg                       fabric_error;
  reg                       fabric_done;
  reg                       fabric_failed;
  reg  [REQUEST_WIDTH-1:0]  fabric_payload;
  reg  [RESPONSE_WIDTH-1:0] fabric_answer;
  wire                      acknowledge_seen;
  wire                      core_running;
  reg                       core_acknowledge;
  reg  [RESPONSE_WIDTH-1:0] core_answer;

  epu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_seen)
  );

  // Reset value 1 so that the first access after a fabric reset is not refused
  // while the synchronizer fills. A core that is in fact in reset is seen two
  // cycles later, and the request is then withdrawn.
  epu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fabric_state   <= FABRIC_IDLE;
      fabric_request <= 1'b0;
      fabric_error   <= 1'b0;
      fabric_done    <= 1'b0;
      fabric_failed  <= 1'b0;
    end else begin
      fabric_done   <= 1'b0;
      fabric_failed <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          fabric_error <= 1'b0;
          if (start && !core_running) begin
            fabric_error <= 1'b1;
            fabric_state <= FABRIC_DRAIN;
          end else if (start) begin
            fabric_request <= 1'b1;
            fabric_state   <= FABRIC_WAIT;
          end
        end

        FABRIC_WAIT: begin
          if (!core_running) begin
            fabric_request <= 1'b0;
            fabric_error   <= 1'b1;
            fabric_state   <= FABRIC_DRAIN;
          end else if (acknowledge_seen) begin
            fabric_request <= 1'b0;
            fabric_state   <= FABRIC_DRAIN;
          end
        end

        // The access ends only after the return to zero, so the crossing is
        // idle whenever the bus is, and no stale acknowledge can meet the
        // next request.
        FABRIC_DRAIN: begin
          if (!core_running)
            fabric_error <= 1'b1;
          if (!acknowledge_seen) begin
            fabric_done   <= 1'b1;
            fabric_failed <= fabric_error | ~core_running;
            fabric_state  <= FABRIC_IDLE;
          end
        end

        default: begin
          fabric_state <= FABRIC_IDLE;
        end
      endcase
    end
  end

  // held request, stable while the request is up
  always @(posedge fab_clk) begin
    if (start && fabric_state == FABRIC_IDLE)
      fabric_payload <= request;
  end

  // answer capture, enabled by the synchronized acknowledge
  always @(posedge fab_clk) begin
    if (fabric_state == FABRIC_WAIT && acknowledge_seen && core_running)
      fabric_answer <= core_answer;
  end

  assign busy     = fabric_state != FABRIC_IDLE;
  assign done     = fabric_done;
  assign failed   = fabric_failed;
  assign response = fabric_answer;

  // CORE HALF

  localparam [1:0] CORE_IDLE        = 2'd0;
  localparam [1:0] CORE_EXECUTE     = 2'd1;
  localparam [1:0] CORE_ACKNOWLEDGE = 2'd2;

  reg  [1:0]               core_state;
  reg                      core_valid;
  reg  [REQUEST_WIDTH-1:0] core_capture;
  wire                     request_seen;
  wire                     fabric_running;

  epu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_request),
    .q     (request_seen)
  );

  epu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_fabric_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fab_rst_n),
    .q     (fabric_running)
  );

  wire capture = (core_state == CORE_IDLE) && request_seen && fabric_running;

  // A fabric reset drops the acknowledge and any command in flight, so the
  // fabric half finds the crossing idle when it leaves reset.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state       <= CORE_IDLE;
      core_valid       <= 1'b0;
      core_acknowledge <= 1'b0;
    end else if (!fabric_running) begin
      core_state       <= CORE_IDLE;
      core_valid       <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      core_valid <= capture;
      case (core_state)
        CORE_IDLE: begin
          if (capture)
            core_state <= CORE_EXECUTE;
        end

        CORE_EXECUTE: begin
          if (core_response_valid) begin
            core_acknowledge <= 1'b1;
            core_state       <= CORE_ACKNOWLEDGE;
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            core_acknowledge <= 1'b0;
            core_state       <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // request capture, enabled by the synchronized request
  always @(posedge core_clk) begin
    if (capture)
      core_capture <= fabric_payload;
  end

  // held answer, stable while the acknowledge is up
  always @(posedge core_clk) begin
    if (core_state == CORE_EXECUTE && core_response_valid)
      core_answer <= core_response;
  end

  assign core_request_valid = core_valid;
  assign core_request       = core_capture;

endmodule
