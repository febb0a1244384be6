// ---------------------------------------------------------------------------
// axis_protocol_checker.sv  AXI4-Stream handshake rules on one port
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module axis_protocol_checker #(
  parameter int    WIDTH = 64,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             armed,
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  int               count   = 0;
  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held    = '0;

  assign errors = count;

  // A beat offered and not taken must stay, unchanged, until it is taken
  always @(posedge clk) begin
    if (!rst_n || !armed) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !tvalid) begin
        count++;
        $display("ERROR [%0.3f ns] %s: tvalid fell before the beat was taken", $realtime, NAME);
      end else if (waiting && payload != held) begin
        count++;
        $display("ERROR [%0.3f ns] %s: the beat changed while tvalid was high and tready low", $realtime, NAME);
      end
      waiting <= tvalid && !tready;
      held    <= payload;
    end
  end

endmodule
