// Core-side status registers and table command executor.
module epu_core_regs #(
  parameter LANES = 2
) (
  input              clk,
  input              rst_n,

  // CROSSING
  input              request_valid,
  input  [108:0]     request,          // write, select, command bits, table data
  output             response_valid,
  output [96:0]      response,         // error, read data

  // ENGINE
  input              fabric_run,       // CTRL.RUN, fabric domain
  output             run,
  input              core_idle,
  input              ct_marker_error,
  input              key_marker_error,
  input              product_done,
  output [3:1]       status_flags,     // sticky STATUS bits for the interrupt

  // TABLE PORTS
  output [LANES-1:0] tbl_req,
  output             tbl_write,
  output             tbl_sel,
  output [7:0]       tbl_addr,
  output [95:0]      tbl_wdata,
  input  [95:0]      tbl_rdata         // lane 0
);

  localparam [1:0] SELECT_STATUS = 2'd0;
  localparam [1:0] SELECT_COUNT  = 2'd1;
  localparam [1:0] SELECT_TABLE  = 2'd2;
  localparam [LANES-1:0] FIRST_LANE = 1;

  // REQUEST FIELDS
  wire        request_write = request[108];
  wire [1:0]  request_select = request[107:106];
  wire [9:0]  request_data = request[105:96];
  wire [95:0] request_table = request[95:0];

  wire status_write = request_valid && request_write && request_select == SELECT_STATUS;
  wire table_command = request_valid && request_write && request_select == SELECT_TABLE;
  wire command_write = request_data[9];
  wire table_refused = table_command && !core_idle;
  wire table_start = table_command && core_idle;

  // RUN SYNCHRONIZER
  epu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_run),
    .q     (run)
  );

  // STATUS AND COUNT
  reg  [3:1]  sticky;
  reg  [31:0] product_count;
  wire [3:1]  events = {product_done, key_marker_error, ct_marker_error};
  wire [3:1]  clear = status_write ? request_data[3:1] : 3'b000;

  // An event in the cycle of a clear wins, so that no event is lost.
  always @(posedge clk) begin
    if (!rst_n) begin
      sticky        <= 3'b000;
      product_count <= 32'd0;
    end else begin
      sticky <= (sticky & ~clear) | events;
      if (product_done)
        product_count <= product_count + 32'd1;
    end
  end

  assign status_flags = sticky;

  // REGISTER ANSWER
  reg        answer_valid;
  reg        answer_error;
  reg [31:0] answer_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      answer_valid <= request_valid && !(table_start && !command_write);
      answer_error <= table_refused;
    end
  end

  always @(posedge clk) begin
    if (request_valid) begin
      case (request_select)
        SELECT_STATUS: answer_data <= {28'd0, sticky, core_idle};
        SELECT_COUNT:  answer_data <= product_count;
        default:       answer_data <= 32'd0;
      endcase
    end
  end

  // TABLE PORT
  reg [LANES-1:0] table_request;
  reg             table_write;
  reg             table_select;
  reg [7:0]       table_address;
  reg [2:0]       read_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_request <= {LANES{1'b0}};
      table_write   <= 1'b0;
      table_select  <= 1'b0;
      table_address <= 8'd0;
      read_pending  <= 3'b000;
    end else begin
      read_pending <= {read_pending[1:0], table_start && !command_write};
      if (table_start) begin
        table_request <= command_write ? {LANES{1'b1}} : FIRST_LANE;
        table_write   <= command_write;
        table_select  <= request_data[8];
        table_address <= request_data[7:0];
      end else begin
        table_request <= {LANES{1'b0}};
      end
    end
  end

  assign tbl_req   = table_request;
  assign tbl_write = table_write;
  assign tbl_sel   = table_select;
  assign tbl_addr  = table_address;
  // The captured request holds the staged entry until the next command.
  assign tbl_wdata = request_table;

  // RESPONSE
  // Lane 0 returns its entry two cycles after the request cycle, which is
  // while read_pending[2] is set. The twiddle table has no entry B, so those
  // bits are forced to zero.
  wire [95:0] read_entry = table_select ? tbl_rdata : {48'd0, tbl_rdata[47:0]};

  assign response_valid = answer_valid || read_pending[2];
  assign response       = read_pending[2] ? {1'b0, read_entry} : {answer_error, 64'd0, answer_data};

endmodule
