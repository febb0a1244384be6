// ---------------------------------------------------------------------------
// reset_port_checker.sv  Port timing around one domain's reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_port_checker #(
  parameter string NAME  = "port",
  parameter bit    EDGES = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic armed,
  input  logic bypass,
  input  logic port,
  output int   errors,
  output logic window,
  output int   fell_after
);

  localparam int LOW_FROM   = 3;
  localparam int LEAVE_EDGE = 4;

  int      count         = 0;
  realtime last_edge     = 0.0;
  realtime asserted_at   = 0.0;
  int      since_assert  = 0;
  int      since_release = 0;
  bit      released      = 1'b1;
  bit      high_at_reset = 1'b0;
  logic    in_window     = 1'b0;

  assign errors = count;
  assign window = in_window;

  function automatic void complain(string message);
    count++;
    $display("ERROR [%0.3f ns] %s: %s", $realtime, NAME, message);
  endfunction

  always @(posedge clk)
    last_edge = $realtime;

  // Changes only at an edge of its own clock. A fall in the window is
  // counted in edges from the assertion.
  always @(port) begin
    if (EDGES && armed && !bypass && $realtime != last_edge)
      complain($sformatf("changed to %b at %0.3f ns, %0.3f ns after the last edge", port, $realtime,
                         $realtime - last_edge));
    if (in_window && fell_after == -2 && port !== 1'b1)
      fell_after = since_assert;
  end

  // Window from the assertion to the edge at which the domain leaves reset.
  // fell_after is -1 for a port already low at the assertion and -2 until a
  // high port falls.
  always @(negedge rst_n)
    if (armed) begin
      in_window     = 1'b1;
      released      = 1'b0;
      since_assert  = 0;
      since_release = 0;
      asserted_at   = $realtime;
      high_at_reset = port === 1'b1;
      fell_after    = high_at_reset ? -2 : -1;
    end

  always @(posedge rst_n)
    if (in_window) begin
      released      = 1'b1;
      since_release = 0;
    end

  always @(posedge clk)
    if (in_window) begin
      since_assert++;
      if (released)
        since_release++;
    end

  // Sampled at the falling edge, so the value is the one just after the rising edge
  always @(negedge clk)
    if (in_window) begin
      if (since_assert >= LOW_FROM && port !== 1'b0 && !(released && (bypass || since_release >= LEAVE_EDGE)))
        complain($sformatf("%b after edge %0d from the assertion at %0.3f ns%s, expected low", port, since_assert,
                           asserted_at, released ? $sformatf(" and edge %0d from the release", since_release) : ""));
      if (released && since_release >= LEAVE_EDGE)
        in_window = 1'b0;
    end

  initial
    fell_after = -1;

endmodule
