// ---------------------------------------------------------------------------
// reset_port_checker.sv  Port values around one domain's reset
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
  input  int   pass,
  input  int   reset_index,
  input  logic rehearsing,
  input  logic judged,
  output int   errors,
  output logic window
);

  localparam int      LEAVE_EDGE = 4;
  localparam realtime CLEAR_NS   = 0.25;
  localparam realtime TOLERANCE  = 0.0005;

  int         count         = 0;
  realtime    last_edge     = 0.0;
  realtime    previous_edge = 0.0;
  realtime    asserted_at   = 0.0;
  realtime    lead          = 0.0;
  int         since_assert  = 0;
  int         since_release = 0;
  int         index         = 0;
  bit         released      = 1'b1;
  bit         rehearsal     = 1'b0;
  bit         clear         = 1'b1;
  bit         stored        = 1'b0;
  logic       in_window     = 1'b0;
  logic [3:0] samples       = 'x;

  // Records by reset index. Sample 0 is the value in the cycle of the
  // assertion and sample k the value after edge k.
  logic [3:0] observed        [int];
  logic [3:0] rehearsed       [int];
  bit         observed_clear  [int];
  bit         rehearsed_clear [int];
  realtime    observed_lead   [int];

  assign errors = count;
  assign window = in_window;

  function automatic void complain(string message);
    count++;
    $display("ERROR [%0.3f ns] %s: %s", $realtime, NAME, message);
  endfunction

  function automatic void store();
    if (stored)
      return;
    stored = 1'b1;
    if (rehearsal) begin
      rehearsed[index]       = samples;
      rehearsed_clear[index] = clear;
    end else if (judged) begin
      observed[index]       = samples;
      observed_clear[index] = clear;
      observed_lead[index]  = lead;
    end
  endfunction

  always @(pass) begin
    in_window     = 1'b0;
    released      = 1'b1;
    since_assert  = 0;
    since_release = 0;
    stored        = 1'b1;
    last_edge     = $realtime;
  end

  // A port changes only just after an edge of its own clock
  always @(port)
    if (EDGES && armed && judged && !bypass && $realtime != last_edge)
      complain($sformatf("changed to %b at %0.3f ns, %0.3f ns after the last edge", port, $realtime,
                         $realtime - last_edge));

  // Window from the assertion to the edge at which the domain leaves reset.
  // A rehearsal asserts the bench's level alone and leaves the pin high.
  always @(negedge rst_n)
    if (armed) begin
      if (in_window)
        store();
      in_window     = 1'b1;
      released      = 1'b0;
      since_assert  = 0;
      since_release = 0;
      asserted_at   = $realtime;
      previous_edge = last_edge;
      index         = reset_index;
      rehearsal     = rehearsing;
      stored        = 1'b0;
      samples       = 'x;
    end

  always @(posedge rst_n)
    if (in_window) begin
      released      = 1'b1;
      since_release = 0;
    end

  // Sample 0 is read at edge 1 before the edge acts. An assertion is clear of
  // an edge when it comes after one and at least CLEAR_NS before the next.
  always @(posedge clk) begin
    if (in_window) begin
      if (since_assert == 0) begin
        samples[0] = port;
        lead       = $realtime - asserted_at;
        clear      = asserted_at > previous_edge && lead >= CLEAR_NS - TOLERANCE;
      end
      since_assert++;
      if (released)
        since_release++;
    end
    last_edge = $realtime;
  end

  // Sampled at the falling edge, so the value is the one just after the
  // rising edge. A clear assertion gates the port from edge 2, and any other
  // from edge 3 at the latest.
  always @(negedge clk)
    if (in_window) begin
      if (since_assert >= 1 && since_assert <= 3)
        samples[since_assert] = port;
      if (since_assert == 2 && rehearsal)
        store();
      if (since_assert == 3)
        store();
      if (judged && !rehearsal && since_assert >= (clear ? 2 : 3) && port !== 1'b0
          && !(released && (bypass || since_release >= LEAVE_EDGE)))
        complain($sformatf("%b after edge %0d from the assertion at %0.3f ns%s, expected low", port, since_assert,
                           asserted_at, released ? $sformatf(" and edge %0d from the release", since_release) : ""));
      if (released && since_release >= LEAVE_EDGE) begin
        store();
        in_window = 1'b0;
      end
    end

  // ---------------------------------------------------------------------------
  // Verdict against the rehearsal
  // ---------------------------------------------------------------------------
  function automatic bit has_observation(int k);
    return observed.exists(k);
  endfunction

  function automatic bit has_rehearsal(int k);
    return rehearsed.exists(k);
  endfunction

  function automatic logic high_without_reset(int k, int sample);
    return rehearsed.exists(k) ? rehearsed[k][sample] : 1'bx;
  endfunction

  function automatic logic seen_with_reset(int k, int sample);
    return observed.exists(k) ? observed[k][sample] : 1'bx;
  endfunction

  // Up to edge 2 the port is what the block drives without the reset. After
  // edge 2 it is low, or for an assertion that is not clear of edge 1 either
  // low or the value without the reset.
  function automatic void judge(int k, string what);
    logic [3:0] seen;
    logic [3:0] alone;
    if (!observed.exists(k) || !rehearsed.exists(k)) begin
      complain($sformatf("%s has no %s", what, observed.exists(k) ? "rehearsal" : "record"));
      return;
    end
    seen  = observed[k];
    alone = rehearsed[k];
    if (observed_clear[k] != rehearsed_clear[k])
      complain($sformatf("%s is %sclear of edge 1 in its rehearsal and %sclear in the run", what,
                         rehearsed_clear[k] ? "" : "not ", observed_clear[k] ? "" : "not "));
    if (seen[0] !== alone[0])
      complain($sformatf("%b in the cycle of %s, %b without the reset", seen[0], what, alone[0]));
    if (seen[1] !== alone[1])
      complain($sformatf("%b after edge 1 of %s, %b without the reset", seen[1], what, alone[1]));
    if (!observed_clear[k] && seen[2] !== 1'b0 && seen[2] !== alone[2])
      complain($sformatf("%b after edge 2 of %s, expected low or %b as without the reset", seen[2], what,
                         alone[2]));
  endfunction

  function automatic string level(logic value);
    if (value === 1'b1)
      return "high";
    if (value === 1'b0)
      return "low";
    return "unknown";
  endfunction

  // One phrase for the summary of a reset
  function automatic string describe(int k);
    logic [3:0] seen;
    logic [3:0] alone;
    string      text;
    string      change;
    if (!observed.exists(k) || !rehearsed.exists(k))
      return {NAME, " not recorded"};
    seen  = observed[k];
    alone = rehearsed[k];
    text  = {NAME, " ", level(seen[0])};
    for (int e = 1; e <= 3; e++)
      if (seen[e] !== seen[e - 1]) begin
        change = seen[e] === 1'b1 ? "rose" : seen[e] === 1'b0 ? "fell" : "went unknown";
        text   = {text, $sformatf(", %s after edge %0d", change, e)};
        if (e == 1 && seen[1] === alone[1])
          text = {text, " as without the reset"};
      end
    if (!observed_clear[k])
      text = {text, $sformatf(" (asserted %0.3f ns before edge 1, not clear of it)", observed_lead[k])};
    return text;
  endfunction

endmodule
