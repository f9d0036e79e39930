// ============================================================================
// fvt_regs.sv : core-domain control and status registers
// ============================================================================

module fvt_regs
  import fvt_pkg::*;
#(
  parameter int COUNTERS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Access from the bus front end, four-phase handshake
  input  logic                       access_request,
  input  logic [11:0]                access_address,
  input  logic                       access_write,
  input  logic [2:0]                 access_size,
  input  logic [31:0]                access_write_data,
  output logic                       access_acknowledge,
  output logic [31:0]                access_read_data,
  output logic                       access_error,

  // Status
  input  logic [3:0]                 clear_done,
  input  logic [3:0]                 sweep_blocked,
  input  logic [3:0][5:0]            window_occupancy,
  input  logic [7:0]                 tick_now,
  input  logic [COUNTERS-1:0][31:0]  count_low,
  input  logic [COUNTERS-1:0][15:0]  count_high,

  // Configuration
  output logic                       sweep_en,
  output logic [31:0]                tick_prescale,
  output logic                       tick_restart,
  output logic [7:0]                 sweep_interval,
  output logic [7:0]                 idle_timeout,
  output logic [15:0]                reinspect_bytes,
  output logic [2:0]                 miss_verdict,
  output logic                       counter_clear,
  output logic [COUNTERS-1:0]        counter_snapshot,
  output logic                       core_ready,
  output logic                       access_start
);

  // Word addresses
  localparam logic [9:0] A_CTRL            = 10'h000;
  localparam logic [9:0] A_STATUS          = 10'h001;
  localparam logic [9:0] A_TICK_PRESCALE   = 10'h002;
  localparam logic [9:0] A_SWEEP_INTERVAL  = 10'h003;
  localparam logic [9:0] A_IDLE_TIMEOUT    = 10'h004;
  localparam logic [9:0] A_REINSPECT_BYTES = 10'h005;
  localparam logic [9:0] A_MISS_VERDICT    = 10'h006;
  localparam logic [9:0] A_WINDOW_OCC      = 10'h007;
  localparam logic [9:0] A_TICK_NOW        = 10'h008;
  localparam logic [9:0] A_COUNTER_BASE    = 10'h040;

  // Handshake state, kept through a core reset
  logic        request_seen;
  logic        pending;
  logic        acknowledge_q;
  logic [11:0] command_address;
  logic        command_write;
  logic [2:0]  command_size;
  logic [31:0] command_data;
  logic [31:0] read_data_q;
  logic        error_q;

  logic        start;
  logic [9:0]  word;
  logic        counter_range;
  logic [2:0]  counter_index;
  logic        counter_high_word;
  logic        mapped;
  logic        writable;
  logic        value_legal;
  logic        refused;
  logic        write_now;
  logic [31:0] read_value;

  // Registers
  logic        sweep_en_q;
  logic [31:0] tick_prescale_q;
  logic [7:0]  sweep_interval_q;
  logic [7:0]  idle_timeout_q;
  logic [15:0] reinspect_bytes_q;
  logic [2:0]  miss_verdict_q;

  assign core_ready = rst_n && (&clear_done);

  // Request synchronizer. It is never reset, so that an access seen
  // during a core reset still gets its answer.
  fvt_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (access_request),
    .q    (request_seen)
  );

  assign start = request_seen && !acknowledge_q && !pending;

  assign access_start = start;

  always_ff @(posedge clk) begin
    pending <= start;
  end

  always_ff @(posedge clk) begin
    acknowledge_q <= pending || (acknowledge_q && request_seen);
  end

  // The bus payload is stable while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      command_address <= access_address;
      command_write   <= access_write;
      command_size    <= access_size;
      command_data    <= access_write_data;
    end
  end

  // Decode
  assign word              = command_address[11:2];
  assign counter_range     = (word[9:4] == A_COUNTER_BASE[9:4]);
  assign counter_index     = word[3:1];
  assign counter_high_word = word[0];

  always_comb begin
    mapped      = 1'b1;
    writable    = 1'b0;
    value_legal = 1'b1;
    read_value  = '0;
    if (counter_range) begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (counter_index == 3'(k)) begin
          read_value = counter_high_word ? 32'(count_high[k]) : count_low[k];
        end
      end
    end else begin
      case (word)
        A_CTRL: begin
          writable   = 1'b1;
          read_value = {31'd0, sweep_en_q};
        end
        A_STATUS: begin
          read_value = {23'd0, core_ready, sweep_blocked, clear_done};
        end
        A_TICK_PRESCALE: begin
          writable    = 1'b1;
          value_legal = (command_data >= {21'd0, sweep_interval_q, 3'd0});
          read_value  = tick_prescale_q;
        end
        A_SWEEP_INTERVAL: begin
          writable    = 1'b1;
          value_legal = (command_data[7:0] != 8'd0) && (tick_prescale_q >= {21'd0, command_data[7:0], 3'd0});
          read_value  = {24'd0, sweep_interval_q};
        end
        A_IDLE_TIMEOUT: begin
          writable    = 1'b1;
          value_legal = (command_data[7:0] != 8'd0) && !command_data[7];
          read_value  = {24'd0, idle_timeout_q};
        end
        A_REINSPECT_BYTES: begin
          writable   = 1'b1;
          read_value = {16'd0, reinspect_bytes_q};
        end
        A_MISS_VERDICT: begin
          writable    = 1'b1;
          value_legal = (command_data[2:0] <= V_INSPECT);
          read_value  = {29'd0, miss_verdict_q};
        end
        A_WINDOW_OCC: begin
          read_value = {2'd0, window_occupancy[3], 2'd0, window_occupancy[2], 2'd0, window_occupancy[1], 2'd0, window_occupancy[0]};
        end
        A_TICK_NOW: begin
          read_value = {24'd0, tick_now};
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign refused   = !core_ready || (command_size != 3'd2) || (command_address[1:0] != 2'd0) || !mapped
                  || (command_write && (!writable || !value_legal));
  assign write_now = pending && command_write && !refused;

  // Answer, changed only while the acknowledge is low
  always_ff @(posedge clk) begin
    if (pending) begin
      read_data_q <= (refused || command_write) ? 32'd0 : read_value;
      error_q     <= refused;
    end
  end

  assign access_acknowledge = acknowledge_q;
  assign access_read_data   = read_data_q;
  assign access_error       = error_q;

  // Counter controls
  assign counter_clear = write_now && (word == A_CTRL) && command_data[1];

  for (genvar k = 0; k < COUNTERS; k++) begin : g_snapshot
    assign counter_snapshot[k] = pending && !command_write && !refused && counter_range
                              && !counter_high_word && (counter_index == 3'(k));
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_en_q <= 1'b1;
    end else if (write_now && (word == A_CTRL)) begin
      sweep_en_q <= command_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_prescale_q <= 32'd1024;
    end else if (write_now && (word == A_TICK_PRESCALE)) begin
      tick_prescale_q <= command_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_interval_q <= 8'd16;
    end else if (write_now && (word == A_SWEEP_INTERVAL)) begin
      sweep_interval_q <= command_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_timeout_q <= 8'd64;
    end else if (write_now && (word == A_IDLE_TIMEOUT)) begin
      idle_timeout_q <= command_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinspect_bytes_q <= 16'd1500;
    end else if (write_now && (word == A_REINSPECT_BYTES)) begin
      reinspect_bytes_q <= command_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_verdict_q <= V_INSPECT;
    end else if (write_now && (word == A_MISS_VERDICT)) begin
      miss_verdict_q <= command_data[2:0];
    end
  end

  assign sweep_en        = sweep_en_q;
  assign tick_prescale   = tick_prescale_q;
  assign tick_restart    = write_now && (word == A_TICK_PRESCALE) && (command_data < tick_prescale_q);
  assign sweep_interval  = sweep_interval_q;
  assign idle_timeout    = idle_timeout_q;
  assign reinspect_bytes = reinspect_bytes_q;
  assign miss_verdict    = miss_verdict_q;

endmodule
