// ============================================================================
// fvt_skid.sv : two-entry skid register with registered ready
// ============================================================================

module fvt_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             accept_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;

  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;

  assign in_fire    = in_valid && in_ready;
  assign main_free  = !main_valid || out_ready;
  assign main_load  = main_free && (spare_valid || in_fire);
  assign spare_load = !main_free && in_fire;

  // Main register drives the outputs. Its valid and the ready register take
  // port_rst_n, which may lead rst_n by a cycle, so that a port closes before
  // the registers behind it are cleared.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid || in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_data <= '0;
    end else if (main_load) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare register catches the transfer taken while the main one stalls
  assign spare_valid_next = main_free ? 1'b0 : (spare_valid || in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (spare_load) begin
      spare_data <= in_data;
    end
  end

  // Ready is high only while the spare register is empty
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_en && !spare_valid_next;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
