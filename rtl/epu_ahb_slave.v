// AHB-Lite slave with the fabric-side registers and the interrupt.
module epu_ahb_slave #(
  parameter LANES = 2
) (
  input          clk,             // fab_clk
  input          rst_n,           // ahb_hresetn

  // AHB-LITE
  input          hsel,
  input  [15:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input  [23:0]  hwdata,          // registers are at most 24 bits wide
  input          hready,
  output         hreadyout,
  output         hresp,
  output [31:0]  hrdata,
  output         irq,

  // CORE DOMAIN
  output         run,             // CTRL.RUN
  input  [3:1]   core_status,     // sticky STATUS bits

  // CROSSING
  output         cross_start,
  output [108:0] cross_request,   // write, select, command bits, table data
  input          cross_done,
  input          cross_failed,
  input  [96:0]  cross_response   // error, read data
);

  localparam [31:0] ID_VALUE = 32'h4550_5500 + LANES;

  localparam [15:0] OFFSET_ID         = 16'h0000;
  localparam [15:0] OFFSET_CTRL       = 16'h0004;
  localparam [15:0] OFFSET_STATUS     = 16'h0008;
  localparam [15:0] OFFSET_IRQ_ENABLE = 16'h000C;
  localparam [15:0] OFFSET_COUNT      = 16'h0010;
  localparam [15:0] OFFSET_DATA0      = 16'h0020;
  localparam [15:0] OFFSET_DATA1      = 16'h0024;
  localparam [15:0] OFFSET_DATA2      = 16'h0028;
  localparam [15:0] OFFSET_DATA3      = 16'h002C;
  localparam [15:0] OFFSET_COMMAND    = 16'h0030;

  localparam [1:0] SELECT_STATUS = 2'd0;
  localparam [1:0] SELECT_COUNT  = 2'd1;
  localparam [1:0] SELECT_TABLE  = 2'd2;

  localparam [1:0] TRANS_NONSEQ = 2'b10;
  localparam [1:0] TRANS_SEQ    = 2'b11;

  localparam [2:0] STATE_IDLE       = 3'd0;
  localparam [2:0] STATE_DECODE     = 3'd1;
  localparam [2:0] STATE_ISSUE      = 3'd2;
  localparam [2:0] STATE_CROSS      = 3'd3;
  localparam [2:0] STATE_ERROR      = 3'd4;
  localparam [2:0] STATE_ERROR_LAST = 3'd5;

  reg [2:0]  state;
  reg        ready_out;
  reg        error_out;
  reg [31:0] read_out;
  reg        irq_out;

  // ADDRESS PHASE
  reg [15:0] address;
  reg        write;
  reg [2:0]  size;
  reg [23:0] write_data;

  wire accept = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ) && (state == STATE_IDLE || state == STATE_ERROR_LAST);

  always @(posedge clk) begin
    if (!rst_n) begin
      address <= 16'd0;
      write   <= 1'b0;
      size    <= 3'd0;
    end else if (accept) begin
      address <= haddr;
      write   <= hwrite;
      size    <= hsize;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_DECODE)
      write_data <= hwdata;
  end

  // DECODE
  wire fabric_target = address == OFFSET_ID || address == OFFSET_CTRL || address == OFFSET_IRQ_ENABLE
                    || address == OFFSET_DATA0 || address == OFFSET_DATA1
                    || address == OFFSET_DATA2 || address == OFFSET_DATA3;
  wire core_target = address == OFFSET_STATUS || address == OFFSET_COUNT || address == OFFSET_COMMAND;
  wire legal = size == 3'd2 && (fabric_target || core_target);

  reg [1:0] select;

  always @(*) begin
    case (address)
      OFFSET_STATUS: select = SELECT_STATUS;
      OFFSET_COUNT:  select = SELECT_COUNT;
      default:       select = SELECT_TABLE;
    endcase
  end

  // FABRIC REGISTERS
  reg        ctrl_run;
  reg [3:1]  irq_enable;
  reg [23:0] table_data0;
  reg [23:0] table_data1;
  reg [23:0] table_data2;
  reg [23:0] table_data3;
  reg        write_pending;

  wire table_readback = state == STATE_CROSS && cross_done && !cross_failed && !cross_response[96]
                     && write && select == SELECT_TABLE && !write_data[9];

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_run      <= 1'b0;
      irq_enable    <= 3'b000;
      table_data0   <= 24'd0;
      table_data1   <= 24'd0;
      table_data2   <= 24'd0;
      table_data3   <= 24'd0;
    end else if (write_pending) begin
      case (address)
        OFFSET_CTRL:       ctrl_run      <= write_data[0];
        OFFSET_IRQ_ENABLE: irq_enable    <= write_data[3:1];
        OFFSET_DATA0:      table_data0   <= write_data[23:0];
        OFFSET_DATA1:      table_data1   <= write_data[23:0];
        OFFSET_DATA2:      table_data2   <= write_data[23:0];
        OFFSET_DATA3:      table_data3   <= write_data[23:0];
        default: ;
      endcase
    end else if (table_readback) begin
      table_data0 <= cross_response[23:0];
      table_data1 <= cross_response[47:24];
      table_data2 <= cross_response[71:48];
      table_data3 <= cross_response[95:72];
    end
  end

  reg [31:0] fabric_read;

  always @(*) begin
    case (address)
      OFFSET_ID:         fabric_read = ID_VALUE;
      OFFSET_CTRL:       fabric_read = {31'd0, ctrl_run};
      OFFSET_IRQ_ENABLE: fabric_read = {28'd0, irq_enable, 1'b0};
      OFFSET_DATA0:      fabric_read = {{8{table_data0[23]}}, table_data0};
      OFFSET_DATA1:      fabric_read = {{8{table_data1[23]}}, table_data1};
      OFFSET_DATA2:      fabric_read = {{8{table_data2[23]}}, table_data2};
      OFFSET_DATA3:      fabric_read = {{8{table_data3[23]}}, table_data3};
      default:           fabric_read = 32'd0;
    endcase
  end

  // TRANSFER CONTROL
  // The write data is registered in the first data-phase cycle, so a fabric
  // register takes it one edge later, at the end of the data phase.
  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      ready_out     <= 1'b1;
      error_out     <= 1'b0;
      read_out      <= 32'd0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      case (state)
        STATE_IDLE, STATE_ERROR_LAST: begin
          error_out <= 1'b0;
          if (accept) begin
            ready_out <= 1'b0;
            state     <= STATE_DECODE;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_DECODE: begin
          if (!legal) begin
            error_out <= 1'b1;
            state     <= STATE_ERROR;
          end else if (core_target) begin
            state <= STATE_ISSUE;
          end else begin
            if (write)
              write_pending <= 1'b1;
            else
              read_out <= fabric_read;
            ready_out <= 1'b1;
            state     <= STATE_IDLE;
          end
        end

        STATE_ISSUE: begin
          state <= STATE_CROSS;
        end

        STATE_CROSS: begin
          if (cross_done) begin
            if (cross_failed || cross_response[96]) begin
              error_out <= 1'b1;
              state     <= STATE_ERROR;
            end else begin
              if (!write)
                read_out <= cross_response[31:0];
              ready_out <= 1'b1;
              state     <= STATE_IDLE;
            end
          end
        end

        // second cycle of the ERROR response
        STATE_ERROR: begin
          ready_out <= 1'b1;
          state     <= STATE_ERROR_LAST;
        end

        default: begin
          ready_out <= 1'b1;
          error_out <= 1'b0;
          state     <= STATE_IDLE;
        end
      endcase
    end
  end

  assign hreadyout = ready_out;
  assign hresp     = error_out;
  assign hrdata    = read_out;

  // CROSSING REQUEST
  assign cross_start   = state == STATE_ISSUE;
  assign cross_request = {write, select, write_data[9:0], table_data3, table_data2, table_data1, table_data0};

  // INTERRUPT
  wire [3:1] status_seen;

  epu_sync #(.WIDTH(3), .RESET_VALUE(3'b000)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_status),
    .q     (status_seen)
  );

  always @(posedge clk) begin
    if (!rst_n)
      irq_out <= 1'b0;
    else
      irq_out <= |(status_seen & irq_enable);
  end

  assign irq = irq_out;
  assign run = ctrl_run;

endmodule
