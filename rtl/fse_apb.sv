// ============================================================================
// fse_apb.sv  APB3 slave, APB end of the register handshake
// ============================================================================

module fse_apb (
  input  logic        apb_pclk,
  input  logic        rst,
  input  logic        core_rst,

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Handshake with the core end
  output logic        req,
  output logic [11:2] req_addr,
  output logic [20:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic        ack_sync;
  logic        settled;
  logic        setup;
  logic        orphan;
  logic        candidate;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        failed;
  logic        hold;
  logic        busy;
  logic        lost;
  logic        done;
  logic        error;
  logic [31:0] rdata;

  // Acknowledge synchronizer
  fse_sync u_ack_sync (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Transfer decode
  // After a reset of this end alone, req may differ from the core's
  // acknowledge for a few cycles. A new transfer is held until the two agree.
  // A setup phase seen during the reset is dropped, so its access phase
  // arrives without a setup phase seen. Such an access phase may belong to a
  // transfer started before the reset, so it is answered with an error once
  // the reset ends and is never started.
  assign settled   = (ack_sync == req);
  assign setup     = psel & ~penable;
  assign orphan    = psel & penable & ~busy & ~hold & ~done;
  assign candidate = setup | (hold & psel);
  assign start     = candidate & settled & ~core_rst;
  assign refuse    = (candidate & core_rst) | orphan;
  assign finish    = busy & settled;
  assign failed    = finish & (lost | core_rst);

  // Transfer state
  // A transfer in flight that sees the core reset still waits for the
  // acknowledge, then ends with an error, so that no request is left in
  // flight behind it.
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      hold  <= 1'b0;
      busy  <= 1'b0;
      lost  <= 1'b0;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      hold  <= candidate & ~settled & ~core_rst;
      busy  <= start | (busy & ~finish);
      lost  <= busy & ~finish & (lost | core_rst);
      done  <= refuse | finish;
      error <= refuse | failed;
    end
  end

  // Request and held transfer
  // Reset clears the held transfer together with req. The core end may still
  // take that change of req as a transfer, which is then a read of 0x000 and
  // has no effect.
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      req       <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
      req_write <= 1'b0;
    end else if (start) begin
      req       <= ~req;
      req_addr  <= paddr[11:2];
      req_wdata <= pwdata[20:0];
      req_write <= pwrite;
    end
  end

  // Read data
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      rdata <= '0;
    end else if (finish & ~failed & ~req_write) begin
      rdata <= ack_rdata;
    end else begin
      rdata <= '0;
    end
  end

  // APB outputs
  assign pready  = done & ~rst;
  assign pslverr = error & ~rst;
  assign prdata  = rdata & {32{~rst}};

endmodule
