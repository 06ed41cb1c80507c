// APB4 slave bridge
module vpf_apb_bridge (
  input  logic        pclk,
  input  logic        rst,
  input  logic        rst_sync_n,

  // APB4 slave
  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // request held for the register file
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,

  // response and status from the core
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_rst,
  input  logic        core_irq
);

  logic core_in_reset;
  logic ack_seen;
  logic irq_seen;
  logic respond;
  logic access_pending;
  logic start_request;
  logic start_error;
  logic finish_ack;
  logic finish_error;
  logic finish;

  // bring the core signals into pclk
  vpf_sync u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  vpf_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  vpf_sync u_irq_sync (
    .clk (pclk),
    .d   (core_irq),
    .q   (irq_seen)
  );

  // An access is pending whenever psel is high while the bridge is idle: its setup phase,
  // or its access phase while the previous acknowledge is still falling. penable adds nothing.
  assign access_pending = apb_psel & ~req & ~respond;

  // start a request, or refuse the access while the core is in reset
  assign start_request = access_pending & ~core_in_reset & ~ack_seen;
  assign start_error = access_pending & core_in_reset;

  // end a request on its acknowledge, else on a core reset
  assign finish_ack = req & ack_seen;
  assign finish_error = req & ~ack_seen & core_in_reset;
  assign finish = start_error | finish_ack | finish_error;

  // four-phase handshake and ready pulse
  always_ff @(posedge pclk) begin
    if (rst) begin
      req <= 1'b0;
      respond <= 1'b0;
    end else begin
      req <= start_request | (req & ~ack_seen & ~core_in_reset);
      respond <= finish;
    end
  end

  // Held for the core while req is high. No reset: the load enable is the start of a
  // request alone, which a reset neither forces nor blocks.
  always_ff @(posedge pclk) begin
    if (start_request) begin
      req_addr <= apb_paddr;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
      req_strb <= apb_pstrb;
    end
  end

  // register the response
  always_ff @(posedge pclk) begin
    if (finish) begin
      apb_prdata <= finish_ack ? ack_rdata : '0;
      apb_pslverr <= ~finish_ack | ack_error;
    end
  end

  // register the interrupt
  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_seen;
    end
  end

  // ready falls at once with presetn
  assign apb_pready = respond & rst_sync_n;

endmodule
