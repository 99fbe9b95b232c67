// AHB-Lite slave in the fabric clock domain
//
// Each word access to the register block is passed to the core domain by a four-phase
// request/acknowledge handshake, with HREADYOUT low until the answer returns. The request holds
// address, direction and write data stable while it is high, and the answer is taken only once the
// synchronised acknowledge is seen. Bad transfers and accesses during a core reset end with the
// two-cycle ERROR response, and IDLE or BUSY transfers get a zero-wait OKAY.
module rtm_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR
  } state_t;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // After a fabric reset we keep the request low for this many more cycles. An
  // acknowledge that the core raised just before it saw the old request fall is then
  // gone from our synchroniser before a new request can go out.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  state_t     state;
  logic [2:0] settle_count;
  logic       ack_sync;
  logic       core_reset_sync;
  logic       transfer;
  logic       bad_transfer;

  // Answers and core reset from the core domain
  rtm_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  rtm_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_sync (
    .clk (hclk),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  // Address phase
  assign transfer = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign bad_transfer = (hsize != SIZE_WORD) || (haddr[1:0] != 2'b00);

  // Transfer control. The request's address, direction and data have no reset, so
  // they stay as they were while a request that falls in a reset is still seen.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      settle_count <= SETTLE_CYCLES;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      req <= 1'b0;
    end else begin
      if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end

      case (state)
        // Also the second cycle of an ERROR response
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            hreadyout <= 1'b0;
            if (bad_transfer || core_reset_sync) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= REQUEST;
              req_addr <= haddr[11:2];
              req_write <= hwrite;
            end
          end
        end

        // Write data is valid from the first data-phase cycle and the master holds it
        REQUEST: begin
          if (core_reset_sync) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (settle_count == '0 && !ack_sync) begin
            state <= WAIT;
            req <= 1'b1;
            req_wdata <= hwdata;
          end
        end

        WAIT: begin
          if (core_reset_sync) begin
            state <= ERROR;
            req <= 1'b0;
            hresp <= 1'b1;
          end else if (ack_sync) begin
            req <= 1'b0;
            hrdata <= ack_rdata;
            if (ack_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end

        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
