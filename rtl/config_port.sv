// ---------------------------------------------------------------------------
// config_port.sv  Four-phase register port and its clock crossing
// ---------------------------------------------------------------------------

module config_port (
  // Register clock domain
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_reset_reg_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  // Core clock domain
  input  logic        clk,
  input  logic        rst,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        irq
);

  // ---------------------------------------------------------------------------
  // Front end on reg_clk
  // ---------------------------------------------------------------------------
  // A core reset also returns the front end to idle and clears the acknowledge
  // synchronizer, so a request still raised afterwards is served once more,
  // against reset values.
  logic        reg_reset;
  logic        front_end_reset;
  logic        request_in;
  logic        request_level;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        idle;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        acknowledge_level;

  assign reg_reset       = !reg_reset_n;
  assign front_end_reset = !(reg_reset_n && core_reset_reg_n);
  assign idle            = !request_level && !acknowledge;

  always_ff @(posedge reg_clk) begin
    request_in <= cfg_req;
  end

  // Request fields, held from the request until the access is over
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (idle),
    .reset       (front_end_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write   <= cfg_write;
    held_address <= cfg_addr;
    held_data    <= cfg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (front_end_reset) begin
      request_level <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      if (idle && request_in && !acknowledge_sync) begin
        request_level <= 1'b1;
      end else if (request_level && acknowledge_sync) begin
        request_level <= 1'b0;
      end
      if (request_level && acknowledge_sync) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_in) begin
        acknowledge <= 1'b0;
      end
    end
  end

  synchronizer u_acknowledge_sync (
    .clk      (reg_clk),
    .rst      (front_end_reset),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // Read data, qualified by the synchronized acknowledge of a read
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (request_level && acknowledge_sync && !held_write),
    .reset       (front_end_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (front_end_reset) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  assign cfg_ack = acknowledge && reg_reset_n && core_reset_reg_n;

  synchronizer u_irq_sync (
    .clk      (reg_clk),
    .rst      (reg_reset),
    .data_in  (irq),
    .data_out (cfg_irq)
  );

  // ---------------------------------------------------------------------------
  // Access on clk
  // ---------------------------------------------------------------------------
  // After a core reset no access starts until the front end has entered and
  // left the reset too. A short reset ends in clk before it reaches the front
  // end, and a request raised in between would otherwise be served, then
  // dropped by the front end's reset and served again. The front end leaves a
  // core reset several reg_clk cycles after clk does, so clk always sees it.
  // In test_mode the front end can miss a short core reset, because the
  // synchronizers are bypassed, so the access side stops waiting.
  logic request_sync;
  logic request_seen;
  logic front_end_ready;
  logic front_end_reset_seen;
  logic front_end_wait;
  logic waiting;
  logic start;
  logic access_done;

  synchronizer u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  synchronizer u_front_end_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (core_reset_reg_n),
    .data_out (front_end_ready)
  );

  assign waiting = front_end_wait && !test_mode;
  assign start   = request_sync && !request_seen && !waiting;

  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_write   <= 1'b0;
      access_address <= 8'd0;
      access_data    <= 32'd0;
    end else begin
      access_write   <= held_write;
      access_address <= held_address;
      access_data    <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen         <= 1'b0;
      front_end_reset_seen <= 1'b0;
      front_end_wait       <= 1'b1;
      access               <= 1'b0;
      access_done          <= 1'b0;
      acknowledge_level    <= 1'b0;
    end else begin
      request_seen         <= request_sync && !waiting;
      front_end_reset_seen <= front_end_reset_seen || !front_end_ready;
      front_end_wait       <= waiting && !(front_end_reset_seen && front_end_ready);
      access               <= start;
      access_done          <= access;
      acknowledge_level    <= request_sync && (acknowledge_level || access_done);
    end
  end

endmodule
