// ============================================================================
// fvt_ahb_slave.sv : AHB-Lite register slave on the fabric clock
// ============================================================================

module fvt_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Four-phase handshake to the core domain
  output logic        access_request,
  output logic [11:0] access_address,
  output logic        access_write,
  output logic [2:0]  access_size,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_WAIT,
    S_ERROR,
    S_LAST
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] read_data_q;
  logic        request_q;
  logic        acknowledge_seen;

  logic [11:0] phase_address;
  logic        phase_write;
  logic [2:0]  phase_size;

  logic [11:0] payload_address;
  logic        payload_write;
  logic [2:0]  payload_size;
  logic [31:0] payload_data;

  logic        transfer;
  logic        launch;
  logic        answer;

  fvt_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (access_acknowledge),
    .q    (acknowledge_seen)
  );

  // Address phase of a NONSEQ or SEQ transfer
  assign transfer = hsel && htrans[1] && hready && ((state == S_IDLE) || (state == S_LAST));

  // A new request waits until the previous acknowledge has fallen
  assign launch = (state == S_DATA) && !acknowledge_seen;
  assign answer = (state == S_WAIT) && acknowledge_seen;

  // Transfer state and registered response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= S_IDLE;
      ready_q <= 1'b1;
      resp_q  <= 1'b0;
    end else begin
      case (state)
        S_IDLE, S_LAST: begin
          state   <= transfer ? S_DATA : S_IDLE;
          ready_q <= !transfer;
          resp_q  <= 1'b0;
        end
        S_DATA: begin
          if (launch) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (answer) begin
            state   <= access_error ? S_ERROR : S_LAST;
            ready_q <= !access_error;
            resp_q  <= access_error;
          end
        end
        S_ERROR: begin
          state   <= S_LAST;
          ready_q <= 1'b1;
        end
        default: begin
          state   <= S_IDLE;
          ready_q <= 1'b1;
          resp_q  <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_address <= '0;
      phase_write   <= 1'b0;
      phase_size    <= '0;
    end else if (transfer) begin
      phase_address <= haddr;
      phase_write   <= hwrite;
      phase_size    <= hsize;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (launch || answer) begin
      request_q <= launch;
    end
  end

  // Payload is not reset, so that a fabric reset during an access never
  // changes what the core domain may be sampling
  always_ff @(posedge clk) begin
    if (launch) begin
      payload_address <= phase_address;
      payload_write   <= phase_write;
      payload_size    <= phase_size;
      payload_data    <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (answer) begin
      read_data_q <= access_read_data;
    end
  end

  assign hrdata            = read_data_q;
  // The bus sees an idle slave from the first edge of a reset, one cycle
  // before the state registers are cleared
  assign hreadyout         = ready_q || !rst_n;
  assign hresp             = resp_q && rst_n;
  assign access_request    = request_q;
  assign access_address    = payload_address;
  assign access_write      = payload_write;
  assign access_size       = payload_size;
  assign access_write_data = payload_data;

endmodule
