// ---------------------------------------------------------------------------
// register_port_checker.sv  Four-phase register handshake rules
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module register_port_checker (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        reset_window,
  input  logic        armed,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output int          errors,
  output int          acknowledges
);

  int          count         = 0;
  int          rises         = 0;
  int          core_resets   = 0;
  int          resets_seen   = 0;
  logic        last_req      = 1'b0;
  logic        last_ack      = 1'b0;
  logic        last_write    = 1'b0;
  logic [7:0]  last_addr     = '0;
  logic [31:0] last_wdata    = '0;
  logic [31:0] last_rdata    = '0;

  assign errors       = count;
  assign acknowledges = rises;

  function automatic void complain(string message);
    count++;
    $display("ERROR [%0.3f ns] register port: %s", $realtime, message);
  endfunction

  always @(negedge rst_n) core_resets++;

  // Handshake rules, judged at every reg_clk edge
  // A reset forces cfg_ack low under a raised request, so no rule is judged
  // from its assertion until the port leaves reset four edges after the
  // release, and the history restarts there.
  always @(posedge reg_clk) begin
    if (!armed || !reg_rst_n || !rst_n || reset_window || core_resets != resets_seen) begin
      resets_seen <= core_resets;
    end else begin
      if (cfg_ack && !last_ack) begin
        rises++;
        if (!cfg_req)
          complain("cfg_ack rose without a request");
      end
      if (!cfg_ack && last_ack && cfg_req)
        complain("cfg_ack fell while cfg_req was high");
      if (cfg_req && !last_req && cfg_ack)
        complain("cfg_req rose while cfg_ack was high");
      if (!cfg_req && last_req && !last_ack)
        complain("cfg_req fell before cfg_ack");
      if (cfg_req && last_req && (cfg_write != last_write || cfg_addr != last_addr || cfg_wdata != last_wdata))
        complain("the request changed while cfg_req was high");
      if (cfg_ack && last_ack && !cfg_write && cfg_rdata != last_rdata)
        complain("cfg_rdata changed while cfg_ack was high");
    end
    last_req   <= cfg_req;
    last_ack   <= cfg_ack;
    last_write <= cfg_write;
    last_addr  <= cfg_addr;
    last_wdata <= cfg_wdata;
    last_rdata <= cfg_rdata;
  end

endmodule
